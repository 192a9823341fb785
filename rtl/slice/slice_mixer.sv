// ----------------------------------------------------------------------------
// slice_mixer.sv : NCO and complex mixer of the reference
// ----------------------------------------------------------------------------

module slice_mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               running,
    input  logic               clear,
    input  logic               sample_valid,
    input  logic [31:0]        sample_data,
    input  logic [31:0]        nco_step,
    output logic               mixed_load,
    output logic signed [16:0] mixed_i,
    output logic signed [16:0] mixed_q
);

    // ------------------------------------------------------------------------
    // Phase accumulator and table addresses
    // ------------------------------------------------------------------------

    // The phase register holds the phase of the next sample, so its sine and
    // cosine are looked up ahead of the sample. The upper half of the phase
    // takes the carry of the lower half one cycle later. The sine and cosine
    // of a sample are ready four cycles after the previous sample, well
    // inside the nine-cycle spacing of reference samples.
    logic [15:0] phase_low;
    logic [15:0] phase_high;
    logic        phase_carry;
    logic        high_update;
    logic        low_enable;
    logic        high_enable;
    logic [1:0]  quadrant;
    logic [7:0]  offset;

    assign quadrant    = phase_high[15:14];
    assign offset      = phase_high[13:6];
    assign low_enable  = clear || sample_valid;
    assign high_enable = clear || high_update;

    always_ff @(posedge clk) begin
        if (clear) begin
            high_update <= 1'b0;
        end else begin
            high_update <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (low_enable) begin
            if (clear) begin
                phase_low   <= '0;
                phase_carry <= 1'b0;
            end else begin
                {phase_carry, phase_low} <= 17'(phase_low) + 17'(nco_step[15:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (high_enable) begin
            if (clear) begin
                phase_high <= '0;
            end else begin
                phase_high <= phase_high + nco_step[31:16] + 16'(phase_carry);
            end
        end
    end

    // The addresses and the table outputs follow the upper phase by one and
    // two cycles, so their loads are the phase's own enable delayed.
    logic       address_update;
    logic       table_update;
    logic [8:0] sine_address;
    logic [8:0] cosine_address;
    logic       sine_negative;
    logic       cosine_negative;

    always_ff @(posedge clk) begin
        address_update <= high_enable;
        table_update   <= address_update;
    end

    always_ff @(posedge clk) begin
        if (address_update) begin
            sine_address    <= quadrant[0] ? 9'd256 - 9'(offset) : 9'(offset);
            cosine_address  <= quadrant[0] ? 9'(offset) : 9'd256 - 9'(offset);
            sine_negative   <= quadrant[1];
            cosine_negative <= quadrant[1] ^ quadrant[0];
        end
    end

    // ------------------------------------------------------------------------
    // Table lookup
    // ------------------------------------------------------------------------

    logic [14:0]        sine_magnitude;
    logic [14:0]        cosine_magnitude;
    logic signed [15:0] sine;
    logic signed [15:0] cosine;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    sine_table u_sine_table (
        .address (sine_address),
        .value   (sine_magnitude)
    );

    sine_table u_cosine_table (
        .address (cosine_address),
        .value   (cosine_magnitude)
    );

    always_ff @(posedge clk) begin
        if (table_update) begin
            sine   <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
            cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
        end
    end

    assign sample_i = sample_data[31:16];
    assign sample_q = sample_data[15:0];

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // The partial products load with the sample and the products one cycle
    // later, in step with the valid pipeline below.
    logic [1:0]         stage_valid;
    logic signed [31:0] product_ic;
    logic signed [31:0] product_qs;
    logic signed [31:0] product_qc;
    logic signed [31:0] product_is;

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_ic (
        .clk            (clk),
        .partial_enable (sample_valid),
        .product_enable (stage_valid[0]),
        .multiplicand   (sample_i),
        .multiplier     (cosine),
        .product        (product_ic)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_qs (
        .clk            (clk),
        .partial_enable (sample_valid),
        .product_enable (stage_valid[0]),
        .multiplicand   (sample_q),
        .multiplier     (sine),
        .product        (product_qs)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_qc (
        .clk            (clk),
        .partial_enable (sample_valid),
        .product_enable (stage_valid[0]),
        .multiplicand   (sample_q),
        .multiplier     (cosine),
        .product        (product_qc)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .LOW_WIDTH(8)) u_multiplier_is (
        .clk            (clk),
        .partial_enable (sample_valid),
        .product_enable (stage_valid[0]),
        .multiplicand   (sample_i),
        .multiplier     (sine),
        .product        (product_is)
    );

    // ------------------------------------------------------------------------
    // Rotation by exp(-j theta)
    // ------------------------------------------------------------------------

    // The low 15 bits are dropped by the scaling.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign sum_i = product_ic + product_qs;
    assign sum_q = product_qc - product_is;

    // The output register is the newest word of the decimator's delay line,
    // so it loads only on a sample and is cleared with the line.
    logic mixed_enable;

    assign mixed_enable = clear || mixed_load;

    always_ff @(posedge clk) begin
        if (mixed_enable) begin
            if (clear) begin
                mixed_i <= '0;
                mixed_q <= '0;
            end else begin
                mixed_i <= sum_i[31:15];
                mixed_q <= sum_q[31:15];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    assign mixed_load = stage_valid[1];

    always_ff @(posedge clk) begin
        if (!rst_n || !running) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[0], sample_valid};
        end
    end

endmodule
