// ----------------------------------------------------------------------------
// reference_path.sv : transmit reference delay and alignment partition
// ----------------------------------------------------------------------------

module reference_path (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tx_valid,
    input  logic [31:0] tx_data,

    input  logic        cfg_enable,
    input  logic [7:0]  cfg_coarse_delay,
    input  logic [5:0]  cfg_fine_delay,

    output logic        ref_valid,
    output logic [31:0] ref_data,
    output logic        stat_running,

    // Scan ports are connected by scan insertion after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // ========================================================================
    // Port registers
    // ========================================================================

    logic        tx_valid_q;
    logic [31:0] tx_data_q;
    logic        enable_q;
    logic [7:0]  coarse_delay_q;
    logic [5:0]  fine_delay_q;

    // The reset pin feeds a register like every other port, so that the
    // reset's fan-out starts at a flop inside the partition.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tx_valid_q <= 1'b0;
        end else begin
            tx_valid_q <= tx_valid;
        end
    end

    // Configuration is static while the unit is enabled, so these follow the
    // station without a reset and hold a valid enable on reset release.
    always_ff @(posedge clk) begin
        tx_data_q      <= tx_data;
        enable_q       <= cfg_enable;
        coarse_delay_q <= cfg_coarse_delay;
        fine_delay_q   <= cfg_fine_delay;
    end

    assign scan_out = 4'd0;

    // ========================================================================
    // Unit control
    // ========================================================================

    logic       clearing;
    logic       running;
    logic       active;
    logic [7:0] clear_address;

    assign active       = running && enable_q;
    assign stat_running = running;

    always_ff @(posedge clk) begin
        if (!reset_n || !enable_q) begin
            clearing <= 1'b0;
            running  <= 1'b0;
        end else if (clearing) begin
            if (clear_address == 8'd255) begin
                clearing <= 1'b0;
                running  <= 1'b1;
            end
        end else if (!running) begin
            clearing <= 1'b1;
        end
    end

    // Running starts with the address back at 0, so it holds while running
    always_ff @(posedge clk) begin
        if (!running) begin
            if (clearing) begin
                clear_address <= clear_address + 8'd1;
            end else begin
                clear_address <= 8'd0;
            end
        end
    end

    // ========================================================================
    // Sample slots
    // ========================================================================

    logic       accept;
    logic       emit;
    logic       count_enable;
    logic [3:0] slot_wait;
    logic [7:0] write_pointer;
    logic [7:0] accepted_count;

    assign accept = tx_valid_q && active && (slot_wait == 4'd0);
    assign emit   = accepted_count >= coarse_delay_q;

    always_ff @(posedge clk) begin
        if (!active) begin
            slot_wait <= 4'd0;
        end else if (accept) begin
            slot_wait <= 4'd8;
        end else if (slot_wait != 4'd0) begin
            slot_wait <= slot_wait - 4'd1;
        end
    end

    assign count_enable = !active || accept;

    // accepted_count stops at 255, which still covers every COARSE
    always_ff @(posedge clk) begin
        if (count_enable) begin
            if (!active) begin
                write_pointer  <= 8'd0;
                accepted_count <= 8'd0;
            end else begin
                write_pointer <= write_pointer + 8'd1;
                if (accepted_count != 8'd255) begin
                    accepted_count <= accepted_count + 8'd1;
                end
            end
        end
    end

    // ========================================================================
    // Delay line
    // ========================================================================

    // Slot cycle 0 writes the sample, cycle 1 reads the delayed one. With
    // COARSE = 0 the read returns the word written one edge before.
    logic [3:1]  read_stage;
    logic [7:0]  read_address;
    logic        address_enable;
    logic        read_enable;
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [31:0] sram_write_data;
    logic [31:0] sram_read_data;
    logic [31:0] read_data_q;

    always_ff @(posedge clk) begin
        if (!active) begin
            read_stage <= 3'd0;
        end else begin
            read_stage <= {read_stage[2:1], accept};
        end
    end

    // The write pointer moves on accept and COARSE only while the path is
    // stopped, so the difference is taken in the cycle after either.
    assign address_enable = !active || read_stage[1];

    always_ff @(posedge clk) begin
        if (address_enable) begin
            read_address <= write_pointer - coarse_delay_q;
        end
    end

    assign sram_enable     = clearing || accept || read_stage[1];
    assign sram_write      = clearing || accept;
    assign sram_write_data = clearing ? 32'd0 : tx_data_q;

    always_comb begin
        if (clearing) begin
            sram_address = clear_address;
        end else if (accept) begin
            sram_address = write_pointer;
        end else begin
            sram_address = read_address;
        end
    end

    sram_256x32 u_delay_line (
        .clk          (clk),
        .enable       (sram_enable),
        .write_enable (sram_write),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
    );

    // Macro output goes straight into a register. The macro holds its read
    // data between reads, so the register loads in the cycle after each.
    assign read_enable = !active || read_stage[2];

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_data_q <= sram_read_data;
        end
    end

    // ========================================================================
    // Sample window
    // ========================================================================

    logic [31:0] window_a;
    logic [31:0] window_b;
    logic [31:0] window_c;
    logic [31:0] window_d;
    logic        window_enable;

    // The enable is open while stopped so that the clear reaches the window
    assign window_enable = !active || read_stage[3];

    always_ff @(posedge clk) begin
        if (window_enable) begin
            if (!active) begin
                window_a <= 32'd0;
                window_b <= 32'd0;
                window_c <= 32'd0;
                window_d <= 32'd0;
            end else begin
                window_a <= read_data_q;
                window_b <= window_a;
                window_c <= window_b;
                window_d <= window_c;
            end
        end
    end

    // ========================================================================
    // Fractional delay
    // ========================================================================

    logic [15:0] sample_i;
    logic [15:0] sample_q;
    logic [9:1]  emit_stage;
    logic [4:0]  farrow_enable;

    // Each interpolator stage loads in the cycle after the stage before it,
    // and throughout a stop. The window holds zeros until the first emitted
    // sample, because earlier reads return cleared words, so the stages need
    // to follow emitted samples only.
    assign farrow_enable = {5{!active}} | emit_stage[8:4];

    farrow_lane u_farrow_i (
        .clk          (clk),
        .stage_enable (farrow_enable),
        .fine_delay   (fine_delay_q),
        .node_a       (window_a[31:16]),
        .node_b       (window_b[31:16]),
        .node_c       (window_c[31:16]),
        .node_d       (window_d[31:16]),
        .sample       (sample_i)
    );

    farrow_lane u_farrow_q (
        .clk          (clk),
        .stage_enable (farrow_enable),
        .fine_delay   (fine_delay_q),
        .node_a       (window_a[15:0]),
        .node_b       (window_b[15:0]),
        .node_c       (window_c[15:0]),
        .node_d       (window_d[15:0]),
        .sample       (sample_q)
    );

    // ========================================================================
    // Output register
    // ========================================================================

    // Valid runs beside the data, from slot cycle 1 to the output in cycle 10
    always_ff @(posedge clk) begin
        if (!active) begin
            emit_stage <= 9'd0;
        end else begin
            emit_stage <= {emit_stage[8:1], accept && emit};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ref_valid <= 1'b0;
        end else begin
            ref_valid <= active && emit_stage[9];
        end
    end

    // The output data stays on the ungated tree with the other port
    // registers. Behind a gate its later clock moves the port registers'
    // mean arrival, from which the port budgets count. It loads under the
    // valid's own condition, so that a sample due on the edge on which the
    // reset clears the valid is not left on ref_data.
    always_ff @(posedge clk) begin
        if (reset_n && active && emit_stage[9]) begin
            ref_data <= {sample_i, sample_q};
        end else begin
            ref_data <= 32'd0;
        end
    end

endmodule
