// ----------------------------------------------------------------------------
// clock_gate_cell.v : behavioural kit clock gate for Icarus
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
