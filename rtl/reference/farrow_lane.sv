// ----------------------------------------------------------------------------
// farrow_lane.sv : cubic Lagrange Farrow interpolator, one rail
// ----------------------------------------------------------------------------

module farrow_lane (
    input  logic               clk,
    input  logic [5:0]         fine_delay,
    input  logic signed [15:0] node_a,
    input  logic signed [15:0] node_b,
    input  logic signed [15:0] node_c,
    input  logic signed [15:0] node_d,
    output logic signed [15:0] sample
);

    // ------------------------------------------------------------------------
    // Horner step
    // ------------------------------------------------------------------------

    function automatic logic signed [21:0] horner_step(
        input logic signed [21:0] previous,
        input logic [5:0]         fraction,
        input logic signed [21:0] coefficient
    );
        logic signed [6:0]  weight;
        logic signed [27:0] product;
        weight  = {1'b0, fraction};
        product = 28'(previous) * 28'(weight);
        return 22'(product >>> 6) + coefficient;
    endfunction

    // ------------------------------------------------------------------------
    // Lagrange coefficients
    // ------------------------------------------------------------------------

    logic signed [21:0] wide_a;
    logic signed [21:0] wide_b;
    logic signed [21:0] wide_c;
    logic signed [21:0] wide_d;

    assign wide_a = 22'(node_a);
    assign wide_b = 22'(node_b);
    assign wide_c = 22'(node_c);
    assign wide_d = 22'(node_d);

    logic signed [19:0] coefficient_3;
    logic signed [19:0] coefficient_2;
    logic signed [19:0] coefficient_1;
    logic signed [19:0] coefficient_0;

    always_ff @(posedge clk) begin
        coefficient_3 <= 20'(wide_d - wide_a + 22'sd3 * (wide_b - wide_c));
        coefficient_2 <= 20'(22'sd3 * (wide_a + wide_c) - 22'sd6 * wide_b);
        coefficient_1 <= 20'(22'sd6 * wide_c - 22'sd2 * wide_a - 22'sd3 * wide_b - wide_d);
        coefficient_0 <= 20'(22'sd6 * wide_b);
    end

    // ------------------------------------------------------------------------
    // Horner chain
    // ------------------------------------------------------------------------

    // Bounds of the nodes give 21 bits for horner_2 and horner_1, 22 for horner_0.
    logic signed [20:0] horner_2;
    logic signed [20:0] horner_1;
    logic signed [21:0] horner_0;
    logic signed [19:0] coefficient_1_delayed;
    logic signed [19:0] coefficient_0_delayed;
    logic signed [19:0] coefficient_0_delayed_twice;

    always_ff @(posedge clk) begin
        horner_2                    <= 21'(horner_step(22'(coefficient_3), fine_delay, 22'(coefficient_2)));
        coefficient_1_delayed       <= coefficient_1;
        coefficient_0_delayed       <= coefficient_0;

        horner_1                    <= 21'(horner_step(22'(horner_2), fine_delay, 22'(coefficient_1_delayed)));
        coefficient_0_delayed_twice <= coefficient_0_delayed;

        horner_0                    <= horner_step(22'(horner_1), fine_delay, 22'(coefficient_0_delayed_twice));
    end

    // ------------------------------------------------------------------------
    // Scale by one sixth and saturate
    // ------------------------------------------------------------------------

    // 10923 / 65536 stands for 1/6, rounded by adding half of the last place.
    logic signed [36:0] scaled_sum;
    logic signed [20:0] scaled;

    assign scaled_sum = 37'(horner_0) * 37'sd10923 + 37'sd32768;

    always_ff @(posedge clk) begin
        scaled <= 21'(scaled_sum >>> 16);
    end

    always_comb begin
        if (scaled > 21'sd32767) begin
            sample = 16'sh7fff;
        end else if (scaled < -21'sd32768) begin
            sample = 16'sh8000;
        end else begin
            sample = scaled[15:0];
        end
    end

endmodule
