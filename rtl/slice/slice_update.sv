// ----------------------------------------------------------------------------
// slice_update.sv : NLMS tap increment and accumulate
// ----------------------------------------------------------------------------

module slice_update (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               running,
    input  logic               clear,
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
    logic       combine_valid;
    logic       product_valid;
    logic       increment_valid;
    logic [4:0] fetch_index;
    logic [4:0] multiply_index;
    logic [4:0] combine_index;
    logic [4:0] product_index;
    logic [4:0] increment_index;

    always_ff @(posedge clk) begin
        if (!rst_n || !running) begin
            reading          <= 1'b0;
            read_index       <= '0;
            fetch_valid      <= 1'b0;
            multiply_valid   <= 1'b0;
            combine_valid    <= 1'b0;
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
            combine_valid    <= multiply_valid;
            product_valid    <= combine_valid;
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
        combine_index     <= multiply_index;
        product_index     <= combine_index;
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

    three_stage_multiplier #(.A_WIDTH(24), .B_WIDTH(18)) u_multiplier_ii (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (gain_i),
        .multiplier   (delayed_i),
        .product      (product_ii)
    );

    three_stage_multiplier #(.A_WIDTH(24), .B_WIDTH(18)) u_multiplier_qq (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (gain_q),
        .multiplier   (delayed_q),
        .product      (product_qq)
    );

    three_stage_multiplier #(.A_WIDTH(24), .B_WIDTH(18)) u_multiplier_qi (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (gain_q),
        .multiplier   (delayed_i),
        .product      (product_qi)
    );

    three_stage_multiplier #(.A_WIDTH(24), .B_WIDTH(18)) u_multiplier_iq (
        .clk          (clk),
        .enable       (1'b1),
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
    // Increment limit
    // ------------------------------------------------------------------------

    // An increment of magnitude 2^32 or more saturates whatever the tap is,
    // so the accumulate adds only 33 bits. Overflow has the sign of the
    // increment, which fixes the limit value from the register alone.
    localparam logic [31:0] TAP_MAX = 32'h7FFFFFFF;
    localparam logic [31:0] TAP_MIN = 32'h80000000;

    logic large_i;
    logic large_q;
    logic negative_i;
    logic negative_q;

    assign large_i    = increment_i[34:32] != {3{increment_i[34]}};
    assign large_q    = increment_q[34:32] != {3{increment_q[34]}};
    assign negative_i = increment_i[34];
    assign negative_q = increment_q[34];

    // ------------------------------------------------------------------------
    // Tap accumulate
    // ------------------------------------------------------------------------

    // This add runs from the read port of the tap copy to the write ports of
    // both tap memories in one cycle, with the filter's bypass behind it.
    // Clearing forces the limit path to zero, which keeps the clear off the
    // sum.
    logic [31:0] limit_i;
    logic [31:0] limit_q;
    logic [31:0] accumulated_i;
    logic [31:0] accumulated_q;

    assign limit_i = clear ? '0 : negative_i ? TAP_MIN : TAP_MAX;
    assign limit_q = clear ? '0 : negative_q ? TAP_MIN : TAP_MAX;

    tap_accumulator u_accumulator_i (
        .tap         (tap_read_data[63:32]),
        .increment   (increment_i[32:0]),
        .force_limit (clear || large_i),
        .limit       (limit_i),
        .result      (accumulated_i)
    );

    tap_accumulator u_accumulator_q (
        .tap         (tap_read_data[31:0]),
        .increment   (increment_q[32:0]),
        .force_limit (clear || large_q),
        .limit       (limit_q),
        .result      (accumulated_q)
    );

    assign tap_write_data = {accumulated_i, accumulated_q};

endmodule
