// ----------------------------------------------------------------------------
// bus_station.sv : one register stage of a valid and data bus
// ----------------------------------------------------------------------------

module bus_station #(
    parameter int Width = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [Width-1:0] in_data,
    output logic             out_valid,
    output logic [Width-1:0] out_data
);

    // Stations that share an input are placed apart, one at each partition.
    // The keep attribute stops synthesis from merging them into one.
    //
    // The data is cleared with the valid. A partition registers its rst_n
    // pin, so it can still send a sample one edge after the station has
    // entered reset, and that sample must not pass with a low valid.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else begin
            out_valid <= in_valid;
            out_data  <= in_data;
        end
    end

endmodule
