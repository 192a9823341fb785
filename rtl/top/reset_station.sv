// ----------------------------------------------------------------------------
// reset_station.sv : reset distribution register for one partition
// ----------------------------------------------------------------------------

module reset_station (
    input  logic clk,
    input  logic in_rst_n,
    output logic out_rst_n
);

    // Every partition gets its own station, so synthesis must not merge them
    (* keep *)
    always_ff @(posedge clk) begin
        out_rst_n <= in_rst_n;
    end

endmodule
