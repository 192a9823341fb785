// ----------------------------------------------------------------------------
// slice_update.sv : NLMS tap increment and accumulate
// ----------------------------------------------------------------------------

module slice_update (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               running,
    input  logic               start,
    input  logic               frame_window,
    input  logic [1:0]         step_valid,
    input  logic signed [23:0] step_i [2],
    input  logic signed [23:0] step_q [2],
    output logic               delayed_read_enable,
    output logic [5:0]         delayed_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]        delayed_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0]        tap_read_data,
    output logic               tap_write_enable,
    output logic [5:0]         tap_write_address,
    output logic [63:0]        tap_write_data
);

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    logic       reading;
    logic [4:0] read_index;
    logic       update_window;
    logic       fetch_valid;
    logic       multiply_valid;
    logic       product_valid;
    logic       increment_valid;
    logic [4:0] fetch_index;
    logic [4:0] multiply_index;
    logic [4:0] product_index;
    logic [4:0] increment_index;

    always_ff @(posedge clk) begin
        if (!rst_n || !running) begin
            reading          <= 1'b0;
            read_index       <= '0;
            fetch_valid      <= 1'b0;
            multiply_valid   <= 1'b0;
            product_valid    <= 1'b0;
            increment_valid  <= 1'b0;
            tap_write_enable <= 1'b0;
        end else begin
            if (start) begin
                reading    <= step_valid[frame_window];
                read_index <= '0;
            end else if (reading) begin
                reading    <= read_index != 5'd31;
                read_index <= read_index + 5'd1;
            end
            fetch_valid      <= reading;
            multiply_valid   <= fetch_valid;
            product_valid    <= multiply_valid;
            increment_valid  <= product_valid;
            tap_write_enable <= increment_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            update_window <= frame_window;
        end
        fetch_index       <= read_index;
        multiply_index    <= fetch_index;
        product_index     <= multiply_index;
        increment_index   <= product_index;
        tap_write_address <= {1'b0, increment_index};
    end

    assign delayed_read_enable  = reading;
    assign delayed_read_address = {update_window, read_index};

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    logic signed [23:0] gain_i;
    logic signed [23:0] gain_q;
    logic signed [17:0] delayed_i;
    logic signed [17:0] delayed_q;

    always_ff @(posedge clk) begin
        if (start) begin
            gain_i <= step_i[frame_window];
            gain_q <= step_q[frame_window];
        end
        delayed_i <= delayed_read_data[49:32];
        delayed_q <= delayed_read_data[17:0];
    end

    // ------------------------------------------------------------------------
    // Increment g conj(x)
    // ------------------------------------------------------------------------

    logic signed [41:0] product_ii;
    logic signed [41:0] product_qq;
    logic signed [41:0] product_qi;
    logic signed [41:0] product_iq;

    pipelined_multiplier #(.A_WIDTH(24), .B_WIDTH(18), .LOW_WIDTH(9)) u_multiplier_ii (
        .clk          (clk),
        .multiplicand (gain_i),
        .multiplier   (delayed_i),
        .product      (product_ii)
    );

    pipelined_multiplier #(.A_WIDTH(24), .B_WIDTH(18), .LOW_WIDTH(9)) u_multiplier_qq (
        .clk          (clk),
        .multiplicand (gain_q),
        .multiplier   (delayed_q),
        .product      (product_qq)
    );

    pipelined_multiplier #(.A_WIDTH(24), .B_WIDTH(18), .LOW_WIDTH(9)) u_multiplier_qi (
        .clk          (clk),
        .multiplicand (gain_q),
        .multiplier   (delayed_i),
        .product      (product_qi)
    );

    pipelined_multiplier #(.A_WIDTH(24), .B_WIDTH(18), .LOW_WIDTH(9)) u_multiplier_iq (
        .clk          (clk),
        .multiplicand (gain_i),
        .multiplier   (delayed_q),
        .product      (product_iq)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [42:0] increment_sum_i;
    logic signed [42:0] increment_sum_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [34:0] increment_i;
    logic signed [34:0] increment_q;

    assign increment_sum_i = 43'(product_ii) + 43'(product_qq);
    assign increment_sum_q = 43'(product_qi) - 43'(product_iq);

    always_ff @(posedge clk) begin
        increment_i <= increment_sum_i[42:8];
        increment_q <= increment_sum_q[42:8];
    end

    // ------------------------------------------------------------------------
    // Tap accumulate
    // ------------------------------------------------------------------------

    // This add runs from the read port of the tap copy to the write ports of
    // both tap memories in one cycle, with the filter's bypass behind it.
    logic signed [35:0] tap_sum_i;
    logic signed [35:0] tap_sum_q;

    assign tap_sum_i = 36'($signed(tap_read_data[63:32])) + 36'(increment_i);
    assign tap_sum_q = 36'($signed(tap_read_data[31:0])) + 36'(increment_q);

    function automatic logic [31:0] saturate_32(input logic signed [35:0] value);
        if (value > 36'sh07FFFFFFF) begin
            return 32'h7FFFFFFF;
        end
        if (value < -36'sh080000000) begin
            return 32'h80000000;
        end
        return value[31:0];
    endfunction

    assign tap_write_data = {saturate_32(tap_sum_i), saturate_32(tap_sum_q)};

endmodule
