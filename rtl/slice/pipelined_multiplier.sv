// ----------------------------------------------------------------------------
// pipelined_multiplier.sv : signed two-stage multiplier
// ----------------------------------------------------------------------------

module pipelined_multiplier #(
    parameter int A_WIDTH   = 18,
    parameter int B_WIDTH   = 18,
    parameter int LOW_WIDTH = 9
) (
    input  logic                               clk,
    input  logic                               partial_enable,
    input  logic                               product_enable,
    input  logic signed [A_WIDTH-1:0]          multiplicand,
    input  logic signed [B_WIDTH-1:0]          multiplier,
    output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

    // Partial products
    always_ff @(posedge clk) begin
        if (partial_enable) begin
            partial_low  <= multiplicand * $signed({1'b0, multiplier[LOW_WIDTH-1:0]});
            partial_high <= multiplicand * $signed(multiplier[B_WIDTH-1:LOW_WIDTH]);
        end
    end

    // Recombination
    always_ff @(posedge clk) begin
        if (product_enable) begin
            product <= $signed({partial_high, {LOW_WIDTH{1'b0}}}) + (A_WIDTH+B_WIDTH)'(partial_low);
        end
    end

endmodule
