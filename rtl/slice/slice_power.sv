// ----------------------------------------------------------------------------
// slice_power.sv : window power, normalization and reciprocal
// ----------------------------------------------------------------------------

module slice_power (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               running,
    input  logic               clear,
    input  logic [31:0]        epsilon,
    input  logic               oldest_load,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]        history_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic               start,
    input  logic signed [17:0] newest_i,
    input  logic signed [17:0] newest_q,
    output logic               done,
    output logic [16:0]        quotient,
    output logic [5:0]         exponent
);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [9:0] step;
    logic       dividing;
    logic [4:0] division_count;

    always_ff @(posedge clk) begin
        if (!rst_n || !running) begin
            step           <= '0;
            dividing       <= 1'b0;
            division_count <= '0;
            done           <= 1'b0;
        end else begin
            step           <= {step[8:0], start};
            done           <= dividing && division_count == 5'd16;
            if (step[9]) begin
                dividing       <= 1'b1;
                division_count <= '0;
            end else if (dividing) begin
                dividing       <= division_count != 5'd16;
                division_count <= division_count + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Squares of the newest and the leaving sample
    // ------------------------------------------------------------------------

    logic signed [17:0] oldest_i;
    logic signed [17:0] oldest_q;
    logic signed [17:0] operand;
    logic signed [35:0] square;
    logic               square_enable;

    always_ff @(posedge clk) begin
        if (oldest_load) begin
            oldest_i <= history_data[49:32];
            oldest_q <= history_data[17:0];
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            operand <= newest_i;
        end else if (step[0]) begin
            operand <= newest_q;
        end else if (step[1]) begin
            operand <= oldest_i;
        end else if (step[2]) begin
            operand <= oldest_q;
        end
    end

    // The four operands enter in steps 0 to 3 and their squares leave in
    // steps 3 to 6, so the multiplier moves only in steps 0 to 5.
    assign square_enable = step[0] || step[1] || step[2] || step[3] || step[4] || step[5];

    three_stage_multiplier #(.A_WIDTH(18), .B_WIDTH(18)) u_square (
        .clk          (clk),
        .enable       (square_enable),
        .multiplicand (operand),
        .multiplier   (operand),
        .product      (square)
    );

    // ------------------------------------------------------------------------
    // Running power
    // ------------------------------------------------------------------------

    // The two squares are added before the two leaving squares are taken
    // off, so the sum never goes below zero.
    logic [41:0] power;
    logic        power_enable;

    assign power_enable = clear || step[3] || step[4] || step[5] || step[6];

    always_ff @(posedge clk) begin
        if (power_enable) begin
            if (clear) begin
                power <= '0;
            end else if (step[3] || step[4]) begin
                power <= power + 42'(unsigned'(square));
            end else begin
                power <= power - 42'(unsigned'(square));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------

    logic [41:0] denominator;
    logic [41:0] denominator_sum;
    logic [5:0]  leading_zeros;
    logic [5:0]  leading_zeros_count;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [41:0] normalized;
    /* verilator lint_on UNUSEDSIGNAL */

    assign denominator_sum = 42'(epsilon) + power;

    always_comb begin
        leading_zeros_count = 6'd41;
        for (int i = 0; i < 42; i++) begin
            if (denominator[i]) begin
                leading_zeros_count = 6'(41 - i);
            end
        end
    end

    assign normalized = denominator << leading_zeros;

    // A zero denominator is replaced by 1.
    always_ff @(posedge clk) begin
        if (step[7]) begin
            denominator <= denominator_sum == '0 ? 42'd1 : denominator_sum;
        end
        if (step[8]) begin
            leading_zeros <= leading_zeros_count;
        end
        if (step[9]) begin
            exponent <= 6'd41 - leading_zeros;
        end
    end

    // ------------------------------------------------------------------------
    // Reciprocal floor(2^31 / m)
    // ------------------------------------------------------------------------

    // Restoring division, one quotient bit per cycle from bit 16 down. The
    // remainder starts at 2^31 >> 17, which is below every mantissa.
    logic [15:0] divisor;
    logic [15:0] remainder;
    logic [16:0] trial;
    logic        division_enable;

    assign trial           = {remainder, 1'b0};
    assign division_enable = step[9] || dividing;

    always_ff @(posedge clk) begin
        if (step[9]) begin
            divisor <= normalized[41:26];
        end
    end

    always_ff @(posedge clk) begin
        if (division_enable) begin
            if (step[9]) begin
                remainder <= 16'h4000;
                quotient  <= '0;
            end else if (trial >= 17'(divisor)) begin
                remainder <= 16'(trial - 17'(divisor));
                quotient  <= {quotient[15:0], 1'b1};
            end else begin
                remainder <= trial[15:0];
                quotient  <= {quotient[15:0], 1'b0};
            end
        end
    end

endmodule
