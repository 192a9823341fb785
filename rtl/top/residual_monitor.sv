// ----------------------------------------------------------------------------
// residual_monitor.sv : windowed residual power of one slice
// ----------------------------------------------------------------------------

module residual_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] window_length,
    input  logic        residual_valid,
    input  logic [31:0] residual_data,
    output logic [47:0] power,
    output logic [15:0] windows
);

    // ========================================================================
    // Carry-save arithmetic
    // ========================================================================

    // Synthesis maps every long carry chain as a ripple, so the window sum is
    // kept in carry-save form and resolved twelve bits per cycle. A sample
    // takes ten cycles, and samples are at least 36 cycles apart.
    localparam int STEP_BITS      = 3;
    localparam int MULTIPLY_STEPS = 15 / STEP_BITS;
    localparam int RESOLVE_STEPS  = 4;
    localparam int SEGMENT        = 48 / RESOLVE_STEPS;

    function automatic logic [1:0][47:0] carry_save(
        input logic [47:0] first,
        input logic [47:0] second,
        input logic [47:0] third
    );
        logic [1:0][47:0] rows;
        rows[0] = first ^ second ^ third;
        rows[1] = ((first & second) | (first & third) | (second & third)) << 1;
        return rows;
    endfunction

    // Eight rows to two in four levels
    function automatic logic [1:0][47:0] add_rows(input logic [7:0][47:0] rows);
        logic [1:0][47:0] level_a;
        logic [1:0][47:0] level_b;
        logic [1:0][47:0] level_c;
        logic [1:0][47:0] level_d;
        logic [1:0][47:0] level_e;
        logic [1:0][47:0] level_f;
        level_a = carry_save(rows[0], rows[1], rows[2]);
        level_b = carry_save(rows[3], rows[4], rows[5]);
        level_c = carry_save(level_a[0], level_a[1], level_b[0]);
        level_d = carry_save(level_b[1], rows[6], rows[7]);
        level_e = carry_save(level_c[0], level_c[1], level_d[0]);
        level_f = carry_save(level_e[0], level_e[1], level_d[1]);
        return level_f;
    endfunction

    // ========================================================================
    // Window decision
    // ========================================================================

    // Taken from registered counts, which move only when a sample commits,
    // so the decision is settled long before the next sample arrives.
    logic [15:0] count;
    logic [15:0] count_next;
    logic [15:0] windows_next;
    logic        stopped;
    logic        closing;

    always_ff @(posedge clk) begin
        count_next   <= count + 16'd1;
        windows_next <= windows + 16'd1;
        stopped      <= window_length == 16'd0;
        closing      <= count_next >= window_length;
    end

    // ========================================================================
    // Sample steps
    // ========================================================================

    // The window length is applied as the sample arrives and the decision
    // travels with it, so a MON_WINDOW write after the sample, including a
    // stop, does not reach it.
    logic                      accepted;
    logic [MULTIPLY_STEPS-1:0] multiply_step;
    logic [RESOLVE_STEPS-1:0]  resolve_step;
    logic                      closes;
    logic                      busy;
    logic                      resolving;
    logic                      committing;

    assign accepted = residual_valid && !stopped;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiply_step <= '0;
            resolve_step  <= '0;
        end else begin
            multiply_step <= {multiply_step[MULTIPLY_STEPS-2:0], accepted};
            resolve_step  <= {resolve_step[RESOLVE_STEPS-2:0], multiply_step[MULTIPLY_STEPS-1]};
        end
    end

    always_ff @(posedge clk) begin
        if (accepted) begin
            closes <= closing;
        end
    end

    assign busy       = |multiply_step || |resolve_step;
    assign resolving  = |resolve_step;
    assign committing = resolve_step[RESOLVE_STEPS-1];

    // ========================================================================
    // Magnitudes
    // ========================================================================

    // A negative component x is taken as m = ~x, so x^2 = m^2 + 2m + 1. The
    // 2m + 1 row is added when the sample arrives, and m^2 in the steps.
    logic        sign_i;
    logic        sign_q;
    logic [14:0] magnitude_i;
    logic [14:0] magnitude_q;
    logic [47:0] correction_i;
    logic [47:0] correction_q;

    assign sign_i       = accepted && residual_data[31];
    assign sign_q       = accepted && residual_data[15];
    assign magnitude_i  = residual_data[30:16] ^ {15{residual_data[31]}};
    assign magnitude_q  = residual_data[14:0] ^ {15{residual_data[15]}};
    assign correction_i = sign_i ? 48'({magnitude_i, 1'b1}) : 48'd0;
    assign correction_q = sign_q ? 48'({magnitude_q, 1'b1}) : 48'd0;

    // ========================================================================
    // Multiplier bits and shifted magnitudes
    // ========================================================================

    // The multiplier bits are all shifted out by the last step, so the rows
    // are 0 between samples.
    logic [14:0] digits_i;
    logic [14:0] digits_q;
    logic [28:0] shifted_i;
    logic [28:0] shifted_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            digits_i <= 15'd0;
            digits_q <= 15'd0;
        end else if (accepted) begin
            digits_i <= magnitude_i;
            digits_q <= magnitude_q;
        end else begin
            digits_i <= digits_i >> STEP_BITS;
            digits_q <= digits_q >> STEP_BITS;
        end
    end

    always_ff @(posedge clk) begin
        if (accepted) begin
            shifted_i <= 29'(magnitude_i);
            shifted_q <= 29'(magnitude_q);
        end else begin
            shifted_i <= shifted_i << STEP_BITS;
            shifted_q <= shifted_q << STEP_BITS;
        end
    end

    // ========================================================================
    // Row sum
    // ========================================================================

    // The correction rows share the first product rows, which are 0 in the
    // cycle a sample arrives. With every other row 0 the sum passes unchanged.
    logic [47:0]      sum_bits;
    logic [47:0]      sum_carries;
    logic [7:0][47:0] rows;
    logic [1:0][47:0] row_sum;

    always_comb begin
        rows[0] = sum_bits;
        rows[1] = sum_carries;
        for (int k = 0; k < STEP_BITS; k++) begin
            rows[2 + k] = digits_i[k] ? 48'(shifted_i) << k : 48'd0;
            rows[2 + STEP_BITS + k] = digits_q[k] ? 48'(shifted_q) << k : 48'd0;
        end
        rows[2] = rows[2] | correction_i;
        rows[2 + STEP_BITS] = rows[2 + STEP_BITS] | correction_q;
    end

    assign row_sum = add_rows(rows);

    // ========================================================================
    // Resolution
    // ========================================================================

    // The sum rotates right by one segment per step, so the adder always
    // works on the low segment and the total is aligned after the last.
    logic             resolve_carry;
    logic [SEGMENT:0] segment_sum;
    logic [47:0]      rotated_bits;
    logic [47:0]      rotated_carries;

    assign segment_sum     = (SEGMENT+1)'(sum_bits[SEGMENT-1:0])
                           + (SEGMENT+1)'(sum_carries[SEGMENT-1:0])
                           + (SEGMENT+1)'(resolve_carry);
    assign rotated_bits    = {segment_sum[SEGMENT-1:0], sum_bits[47:SEGMENT]};
    assign rotated_carries = {SEGMENT'(0), sum_carries[47:SEGMENT]};

    always_ff @(posedge clk) begin
        resolve_carry <= resolving && !committing && segment_sum[SEGMENT];
    end

    // ========================================================================
    // Window sum
    // ========================================================================

    // A stopped monitor is cleared only once a sample that arrived before
    // the stop has committed. A stop that comes while a sample is in the
    // steps is held until then, since MON_WINDOW may be written with W > 0
    // again before the sample commits.
    logic stop_held;
    logic stopping;
    logic clearing;

    always_ff @(posedge clk) begin
        if (!rst_n || !busy) begin
            stop_held <= 1'b0;
        end else if (stopped) begin
            stop_held <= 1'b1;
        end
    end

    assign stopping = (stopped || stop_held) && !busy;
    assign clearing = stopping || (committing && closes);

    always_ff @(posedge clk) begin
        if (!rst_n || clearing) begin
            sum_bits    <= 48'd0;
            sum_carries <= 48'd0;
        end else if (resolving) begin
            sum_bits    <= rotated_bits;
            sum_carries <= rotated_carries;
        end else begin
            sum_bits    <= row_sum[0];
            sum_carries <= row_sum[1];
        end
    end

    // ========================================================================
    // Results
    // ========================================================================

    // A shorter window written mid-window closes on the next sample
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count   <= 16'd0;
            power   <= 48'd0;
            windows <= 16'd0;
        end else if (committing && closes) begin
            count   <= 16'd0;
            power   <= rotated_bits;
            windows <= windows_next;
        end else if (committing) begin
            count <= count_next;
        end else if (stopping) begin
            count <= 16'd0;
        end
    end

endmodule
