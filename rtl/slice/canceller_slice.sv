// ----------------------------------------------------------------------------
// canceller_slice.sv : canceller slice of Duskwing
// ----------------------------------------------------------------------------

module canceller_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ref_valid,
    input  logic [31:0] ref_data,
    input  logic        rx_valid,
    input  logic [31:0] rx_data,
    output logic        cancel_valid,
    output logic [31:0] cancel_data,
    input  logic        cfg_enable,
    input  logic        cfg_adapt,
    input  logic [31:0] cfg_nco_step,
    input  logic [15:0] cfg_mu,
    input  logic [31:0] cfg_epsilon,
    output logic        stat_running,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // ========================================================================
    // Boundary registers
    // ========================================================================

    logic        enable;
    logic        adapt;
    logic [31:0] nco_step;
    logic [15:0] mu;
    logic [31:0] epsilon;
    logic        reference_valid;
    logic [31:0] reference_data;
    logic        receive_valid;
    logic [31:0] receive_data;

    // The reset pin feeds a register like every other port, so that the
    // reset's fan-out starts at a flop inside the partition.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enable          <= 1'b0;
            adapt           <= 1'b0;
            reference_valid <= 1'b0;
            receive_valid   <= 1'b0;
        end else begin
            enable          <= cfg_enable;
            adapt           <= cfg_adapt;
            reference_valid <= ref_valid;
            receive_valid   <= rx_valid;
        end
    end

    always_ff @(posedge clk) begin
        nco_step       <= cfg_nco_step;
        mu             <= cfg_mu;
        epsilon        <= cfg_epsilon;
        reference_data <= ref_data;
        receive_data   <= rx_data;
    end

    // Scan chains are stitched by the flow after synthesis.
    assign scan_out = '0;

    // ========================================================================
    // Initialization
    // ========================================================================

    typedef enum logic [1:0] {
        IDLE,
        CLEARING,
        RUNNING
    } slice_state_t;

    slice_state_t state;
    logic [5:0]   clear_address;
    logic         clearing;
    logic         running;

    always_ff @(posedge clk) begin
        if (!reset_n || !enable) begin
            state         <= IDLE;
            clear_address <= '0;
        end else begin
            unique case (state)
                IDLE: begin
                    state         <= CLEARING;
                    clear_address <= '0;
                end
                CLEARING: begin
                    clear_address <= clear_address + 6'd1;
                    if (clear_address == 6'd63) begin
                        state <= RUNNING;
                    end
                end
                default: begin
                    state <= RUNNING;
                end
            endcase
        end
    end

    assign clearing = state == CLEARING;
    assign running  = state == RUNNING && enable;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stat_running <= 1'b0;
        end else begin
            stat_running <= running;
        end
    end

    // ========================================================================
    // Frame schedule
    // ========================================================================

    // Receive samples closer than 36 cycles to the last accepted one are
    // dropped.
    logic [5:0]  receive_gap;
    logic        frame_start;
    logic [5:0]  frame_index;
    logic        frame_adapt;
    logic [31:0] frame_receive;
    logic [6:1]  frame_stage;

    assign frame_start = running && receive_valid && receive_gap == 6'd36;

    always_ff @(posedge clk) begin
        if (!reset_n || !running) begin
            receive_gap <= 6'd36;
            frame_stage <= '0;
        end else begin
            if (frame_start) begin
                receive_gap <= 6'd1;
            end else if (receive_gap != 6'd36) begin
                receive_gap <= receive_gap + 6'd1;
            end
            frame_stage <= {frame_stage[5:1], frame_start};
        end
    end

    // The index starts at 63 so that it reads 0 for the first frame.
    always_ff @(posedge clk) begin
        if (!reset_n || clearing) begin
            frame_index <= 6'h3F;
        end else if (frame_start) begin
            frame_index <= frame_index + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            frame_adapt   <= adapt;
            frame_receive <= receive_data;
        end
    end

    // ========================================================================
    // Reference mixer and decimator
    // ========================================================================

    logic               mixed_load;
    logic signed [16:0] mixed_i;
    logic signed [16:0] mixed_q;
    logic signed [17:0] decimated_i;
    logic signed [17:0] decimated_q;

    slice_mixer u_mixer (
        .clk          (clk),
        .rst_n        (reset_n),
        .running      (running),
        .clear        (clearing),
        .sample_valid (running && reference_valid),
        .sample_data  (reference_data),
        .nco_step     (nco_step),
        .mixed_load   (mixed_load),
        .mixed_i      (mixed_i),
        .mixed_q      (mixed_q)
    );

    slice_decimator u_decimator (
        .clk         (clk),
        .clear       (clearing),
        .mixed_load  (mixed_load),
        .mixed_i     (mixed_i),
        .mixed_q     (mixed_q),
        .result_load (frame_stage[5]),
        .decimated_i (decimated_i),
        .decimated_q (decimated_q)
    );

    // ========================================================================
    // Memories
    // ========================================================================

    logic        history_read_enable;
    logic [5:0]  history_read_address;
    logic [63:0] history_read_data;
    logic        history_write_enable;
    logic [5:0]  history_write_address;
    logic [63:0] history_write_data;
    logic        pass_history_read_enable;
    logic [5:0]  pass_history_read_address;

    logic        delayed_read_enable;
    logic [5:0]  delayed_read_address;
    logic [63:0] delayed_read_data;
    logic        delayed_write_enable;
    logic [5:0]  delayed_write_address;
    logic [63:0] delayed_write_data;
    logic        pass_delayed_write_enable;
    logic [5:0]  pass_delayed_write_address;
    logic [63:0] pass_delayed_write_data;

    logic        tap_read_enable;
    logic [5:0]  tap_read_address;
    logic [63:0] tap_work_read_data;
    logic [63:0] tap_next_read_data;
    logic        tap_write_enable;
    logic [5:0]  tap_write_address;
    logic [63:0] tap_write_data;
    logic        update_write_enable;
    logic [5:0]  update_write_address;
    logic [63:0] update_write_data;

    // History: word n mod 64 holds x[n]
    assign history_read_enable   = pass_history_read_enable || frame_stage[4];
    assign history_read_address  = frame_stage[4] ? {~frame_index[5], frame_index[4:0]} : pass_history_read_address;
    assign history_write_enable  = clearing || frame_stage[6];
    assign history_write_address = clearing ? clear_address : frame_index;
    assign history_write_data    = clearing ? '0 : {{14{decimated_i[17]}}, decimated_i, {14{decimated_q[17]}}, decimated_q};

    // Delayed windows: word {n mod 2, k} holds x[n-k] as frame n read it
    assign delayed_write_enable  = clearing || pass_delayed_write_enable;
    assign delayed_write_address = clearing ? clear_address : pass_delayed_write_address;
    assign delayed_write_data    = clearing ? '0 : pass_delayed_write_data;

    // Taps: both copies take every write, and the update drives zeros while
    // clearing so that no gate sits behind its accumulate.
    assign tap_write_enable  = clearing || update_write_enable;
    assign tap_write_address = clearing ? clear_address : update_write_address;
    assign tap_write_data    = update_write_data;

    regfile_64x64 u_history (
        .clk           (clk),
        .read_enable   (history_read_enable),
        .read_address  (history_read_address),
        .read_data     (history_read_data),
        .write_enable  (history_write_enable),
        .write_address (history_write_address),
        .write_data    (history_write_data)
    );

    regfile_64x64 u_delayed (
        .clk           (clk),
        .read_enable   (delayed_read_enable),
        .read_address  (delayed_read_address),
        .read_data     (delayed_read_data),
        .write_enable  (delayed_write_enable),
        .write_address (delayed_write_address),
        .write_data    (delayed_write_data)
    );

    regfile_64x64 u_taps_work (
        .clk           (clk),
        .read_enable   (tap_read_enable),
        .read_address  (tap_read_address),
        .read_data     (tap_work_read_data),
        .write_enable  (tap_write_enable),
        .write_address (tap_write_address),
        .write_data    (tap_write_data)
    );

    regfile_64x64 u_taps_next (
        .clk           (clk),
        .read_enable   (tap_read_enable),
        .read_address  (tap_read_address),
        .read_data     (tap_next_read_data),
        .write_enable  (tap_write_enable),
        .write_address (tap_write_address),
        .write_data    (tap_write_data)
    );

    // ========================================================================
    // Filter pass
    // ========================================================================

    logic        residual_ready;
    logic [31:0] residual;

    slice_filter u_filter (
        .clk                   (clk),
        .rst_n                 (reset_n),
        .running               (running),
        .start                 (frame_stage[6]),
        .frame_index           (frame_index),
        .frame_window          (frame_index[0]),
        .frame_receive         (frame_receive),
        .tap_read_enable       (tap_read_enable),
        .tap_read_address      (tap_read_address),
        .tap_read_data         (tap_work_read_data),
        .tap_write_enable      (update_write_enable),
        .tap_write_data        (update_write_data),
        .history_read_enable   (pass_history_read_enable),
        .history_read_address  (pass_history_read_address),
        .history_read_data     (history_read_data),
        .delayed_write_enable  (pass_delayed_write_enable),
        .delayed_write_address (pass_delayed_write_address),
        .delayed_write_data    (pass_delayed_write_data),
        .residual_ready        (residual_ready),
        .residual              (residual)
    );

    // ========================================================================
    // Cancelled output
    // ========================================================================

    logic signed [15:0] error_i;
    logic signed [15:0] error_q;
    logic               cancel_enable;

    // The data register holds zero whenever the valid is low, so it needs a
    // clock only in reset, with a residual and in the cycle after it. A
    // disable clears nothing else, since the data is zero unless the valid
    // is high.
    assign cancel_enable = !reset_n || residual_ready || cancel_valid;

    always_ff @(posedge clk) begin
        if (!reset_n || !running) begin
            cancel_valid <= 1'b0;
        end else begin
            cancel_valid <= residual_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (cancel_enable) begin
            if (!reset_n || !running) begin
                cancel_data <= '0;
            end else begin
                cancel_data <= residual_ready ? residual : '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (residual_ready) begin
            error_i <= residual[31:16];
            error_q <= residual[15:0];
        end
    end

    // ========================================================================
    // Normalization and step size
    // ========================================================================

    logic               power_done;
    logic [16:0]        quotient;
    logic [5:0]         exponent;
    logic [1:0]         step_valid;
    logic signed [23:0] step_i [2];
    logic signed [23:0] step_q [2];

    slice_power u_power (
        .clk          (clk),
        .rst_n        (reset_n),
        .running      (running),
        .clear        (clearing),
        .epsilon      (epsilon),
        .oldest_load  (frame_stage[5]),
        .history_data (history_read_data),
        .start        (frame_stage[6]),
        .newest_i     (decimated_i),
        .newest_q     (decimated_q),
        .done         (power_done),
        .quotient     (quotient),
        .exponent     (exponent)
    );

    slice_step u_step (
        .clk          (clk),
        .rst_n        (reset_n),
        .running      (running),
        .start        (power_done),
        .quotient     (quotient),
        .exponent     (exponent),
        .mu           (mu),
        .frame_adapt  (frame_adapt),
        .frame_window (frame_index[0]),
        .error_i      (error_i),
        .error_q      (error_q),
        .step_valid   (step_valid),
        .step_i       (step_i),
        .step_q       (step_q)
    );

    // ========================================================================
    // Tap update
    // ========================================================================

    slice_update u_update (
        .clk                  (clk),
        .rst_n                (reset_n),
        .running              (running),
        .clear                (clearing),
        .start                (frame_stage[1]),
        .frame_window         (frame_index[0]),
        .step_valid           (step_valid),
        .step_i               (step_i),
        .step_q               (step_q),
        .delayed_read_enable  (delayed_read_enable),
        .delayed_read_address (delayed_read_address),
        .delayed_read_data    (delayed_read_data),
        .tap_read_data        (tap_next_read_data),
        .tap_write_enable     (update_write_enable),
        .tap_write_address    (update_write_address),
        .tap_write_data       (update_write_data)
    );

    // ========================================================================
    // Assertions
    // ========================================================================

`ifndef SYNTHESIS

    // Checks start with the first reset, as a netlist may start from any state
    logic reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Residual to last updated tap
    logic [7:0] residual_age [2];
    logic [7:0] since_frame;
    logic [7:0] last_gap;
    logic [7:0] previous_gap;
    logic       update_regular;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            if (residual_ready && u_step.step_window == 1'(i)) begin
                residual_age[i] <= 8'd1;
            end else if (residual_age[i] != 8'hFF) begin
                residual_age[i] <= residual_age[i] + 8'd1;
            end
        end
        if (frame_start) begin
            since_frame  <= 8'd1;
            last_gap     <= since_frame;
            previous_gap <= last_gap;
        end else if (since_frame != 8'hFF) begin
            since_frame <= since_frame + 8'd1;
        end
        if (frame_stage[1]) begin
            update_regular <= last_gap == 8'd36 && previous_gap == 8'd36;
        end
    end

    assert property (@(posedge clk) disable iff (!reset_seen || !reset_n || !running)
        (update_write_enable && update_write_address == 6'd31 && update_regular)
            |-> residual_age[u_update.update_window] <= 8'd72);

    // Delayed window integrity
    logic [5:0]  delayed_writer [64];
    logic [35:0] delayed_shadow [64];
    logic [63:0] delayed_known;
    logic [5:0]  update_source;
    logic [35:0] delayed_expected;
    logic        expected_known;

    // Only words written since the slice started are checked, so that a
    // netlist started from random state is held to the same rule
    always_ff @(posedge clk) begin
        if (!reset_n || !running) begin
            delayed_known <= '0;
        end else if (pass_delayed_write_enable) begin
            delayed_known[pass_delayed_write_address] <= 1'b1;
        end
        expected_known <= delayed_read_enable && delayed_known[delayed_read_address];
    end

    always_ff @(posedge clk) begin
        if (pass_delayed_write_enable) begin
            delayed_writer[pass_delayed_write_address] <= u_filter.history_base;
            delayed_shadow[pass_delayed_write_address] <= {pass_delayed_write_data[49:32], pass_delayed_write_data[17:0]};
        end
        if (frame_stage[1]) begin
            update_source <= frame_index - 6'd2;
        end
        if (delayed_read_enable) begin
            delayed_expected <= delayed_shadow[delayed_read_address];
        end
    end

    assert property (@(posedge clk) disable iff (!reset_seen || !reset_n || !running)
        (delayed_read_enable && delayed_known[delayed_read_address])
            |-> delayed_writer[delayed_read_address] == update_source);

    assert property (@(posedge clk) disable iff (!reset_seen || !reset_n || !running)
        expected_known |-> {delayed_read_data[49:32], delayed_read_data[17:0]} == delayed_expected);

    // Tap bypass
    assert property (@(posedge clk) disable iff (!reset_seen || !reset_n || !running)
        (u_filter.capture_valid && update_write_enable) |-> update_write_address == {1'b0, u_filter.capture_index});

    assert property (@(posedge clk) disable iff (!reset_seen || !reset_n || !running)
        (u_filter.capture_valid && update_write_enable)
            |=> u_filter.tap_i == $past(update_write_data[63:46]) && u_filter.tap_q == $past(update_write_data[31:14]));

`endif

endmodule
