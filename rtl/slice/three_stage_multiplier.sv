// ----------------------------------------------------------------------------
// three_stage_multiplier.sv : signed multiplier in three register stages
// ----------------------------------------------------------------------------

module three_stage_multiplier #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18
) (
    input  logic                              clk,
    input  logic                              enable,
    input  logic signed [A_WIDTH-1:0]         multiplicand,
    input  logic signed [B_WIDTH-1:0]         multiplier,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    // Chunks of the multiplier, the upper one signed
    localparam int LOW_WIDTH    = B_WIDTH / 3;
    localparam int MIDDLE_WIDTH = B_WIDTH / 3;
    localparam int HIGH_WIDTH   = B_WIDTH - LOW_WIDTH - MIDDLE_WIDTH;
    localparam int SPLIT        = LOW_WIDTH + MIDDLE_WIDTH;

    logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;
    logic signed [A_WIDTH+MIDDLE_WIDTH:0] partial_middle;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

    // Partial products
    always_ff @(posedge clk) begin
        if (enable) begin
            partial_low    <= multiplicand * $signed({1'b0, multiplier[LOW_WIDTH-1:0]});
            partial_middle <= multiplicand * $signed({1'b0, multiplier[SPLIT-1:LOW_WIDTH]});
            partial_high   <= multiplicand * $signed(multiplier[B_WIDTH-1:SPLIT]);
        end
    end

    // Lower two chunks, the low bits passing straight through
    logic signed [A_WIDTH+SPLIT:0]        lower;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] upper;

    always_ff @(posedge clk) begin
        if (enable) begin
            lower[LOW_WIDTH-1:0]           <= partial_low[LOW_WIDTH-1:0];
            lower[A_WIDTH+SPLIT:LOW_WIDTH] <= (A_WIDTH+MIDDLE_WIDTH+1)'(partial_middle)
                                            + (A_WIDTH+MIDDLE_WIDTH+1)'($signed(partial_low[A_WIDTH+LOW_WIDTH:LOW_WIDTH]));
            upper                          <= partial_high;
        end
    end

    // Upper chunk
    always_ff @(posedge clk) begin
        if (enable) begin
            product[SPLIT-1:0]               <= lower[SPLIT-1:0];
            product[A_WIDTH+B_WIDTH-1:SPLIT] <= (A_WIDTH+HIGH_WIDTH)'(upper)
                                              + (A_WIDTH+HIGH_WIDTH)'($signed(lower[A_WIDTH+SPLIT:SPLIT]));
        end
    end

endmodule
