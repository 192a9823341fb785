// ----------------------------------------------------------------------------
// slice_filter.sv : adaptive FIR pass and residual
// ----------------------------------------------------------------------------

module slice_filter (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               running,
    input  logic               start,
    input  logic [5:0]         frame_index,
    input  logic               frame_window,
    input  logic [31:0]        frame_receive,
    output logic               tap_read_enable,
    output logic [5:0]         tap_read_address,
    // Only the upper 18 bits of each tap and the 18-bit history fields are read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]        tap_read_data,
    input  logic               tap_write_enable,
    input  logic [63:0]        tap_write_data,
    output logic               history_read_enable,
    output logic [5:0]         history_read_address,
    input  logic [63:0]        history_read_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               delayed_write_enable,
    output logic [5:0]         delayed_write_address,
    output logic [63:0]        delayed_write_data,
    output logic               residual_ready,
    output logic [31:0]        residual
);

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    logic       reading;
    logic [4:0] tap_index;
    logic [5:0] history_base;
    logic       pass_window;
    logic       capture_valid;
    logic       capture_first;
    logic       capture_last;
    logic [4:0] capture_index;
    logic       write_valid;
    logic       write_first;
    logic       write_last;
    logic [4:0] write_index;
    logic       combine_valid;
    logic       combine_first;
    logic       combine_last;
    logic       product_valid;
    logic       product_first;
    logic       product_last;
    logic       pair_valid;
    logic       pair_first;
    logic       pair_last;
    logic       accumulate_valid;
    logic       accumulate_last;

    always_ff @(posedge clk) begin
        if (!rst_n || !running) begin
            reading          <= 1'b0;
            tap_index        <= '0;
            capture_valid    <= 1'b0;
            write_valid      <= 1'b0;
            combine_valid    <= 1'b0;
            product_valid    <= 1'b0;
            pair_valid       <= 1'b0;
            accumulate_valid <= 1'b0;
            residual_ready   <= 1'b0;
        end else begin
            if (start) begin
                reading   <= 1'b1;
                tap_index <= '0;
            end else if (reading) begin
                reading   <= tap_index != 5'd31;
                tap_index <= tap_index + 5'd1;
            end
            capture_valid    <= reading;
            write_valid      <= capture_valid;
            combine_valid    <= write_valid;
            product_valid    <= combine_valid;
            pair_valid       <= product_valid;
            accumulate_valid <= pair_valid;
            residual_ready   <= accumulate_valid && accumulate_last;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            history_base <= frame_index;
            pass_window  <= frame_window;
        end
        capture_first    <= tap_index == 5'd0;
        capture_last     <= tap_index == 5'd31;
        capture_index    <= tap_index;
        write_first      <= capture_first;
        write_last       <= capture_last;
        write_index      <= capture_index;
        combine_first    <= write_first;
        combine_last     <= write_last;
        product_first    <= combine_first;
        product_last     <= combine_last;
        pair_first       <= product_first;
        pair_last        <= product_last;
        accumulate_last  <= pair_last;
    end

    // ------------------------------------------------------------------------
    // Memory reads
    // ------------------------------------------------------------------------

    assign tap_read_enable      = reading;
    assign tap_read_address     = {1'b0, tap_index};
    assign history_read_enable  = reading;
    assign history_read_address = history_base - 6'(tap_index);

    // ------------------------------------------------------------------------
    // Operand capture and bypass
    // ------------------------------------------------------------------------

    // A tap that the update writes in this cycle reaches the read port one
    // cycle late, so its new value is taken from the write data instead.
    logic signed [17:0] tap_i;
    logic signed [17:0] tap_q;
    logic signed [17:0] sample_i;
    logic signed [17:0] sample_q;

    always_ff @(posedge clk) begin
        if (tap_write_enable) begin
            tap_i <= tap_write_data[63:46];
            tap_q <= tap_write_data[31:14];
        end else begin
            tap_i <= tap_read_data[63:46];
            tap_q <= tap_read_data[31:14];
        end
        sample_i <= history_read_data[49:32];
        sample_q <= history_read_data[17:0];
    end

    // ------------------------------------------------------------------------
    // Delayed window write
    // ------------------------------------------------------------------------

    assign delayed_write_enable  = write_valid;
    assign delayed_write_address = {pass_window, write_index};
    assign delayed_write_data    = {{14{sample_i[17]}}, sample_i, {14{sample_q[17]}}, sample_q};

    // ------------------------------------------------------------------------
    // Complex multiply-accumulate
    // ------------------------------------------------------------------------

    logic signed [35:0] product_ii;
    logic signed [35:0] product_qq;
    logic signed [35:0] product_iq;
    logic signed [35:0] product_qi;

    three_stage_multiplier #(.A_WIDTH(18), .B_WIDTH(18)) u_multiplier_ii (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (tap_i),
        .multiplier   (sample_i),
        .product      (product_ii)
    );

    three_stage_multiplier #(.A_WIDTH(18), .B_WIDTH(18)) u_multiplier_qq (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (tap_q),
        .multiplier   (sample_q),
        .product      (product_qq)
    );

    three_stage_multiplier #(.A_WIDTH(18), .B_WIDTH(18)) u_multiplier_iq (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (tap_i),
        .multiplier   (sample_q),
        .product      (product_iq)
    );

    three_stage_multiplier #(.A_WIDTH(18), .B_WIDTH(18)) u_multiplier_qi (
        .clk          (clk),
        .enable       (1'b1),
        .multiplicand (tap_q),
        .multiplier   (sample_i),
        .product      (product_qi)
    );

    // Cross terms first, so that the accumulate adds one operand
    logic signed [36:0] pair_i;
    logic signed [36:0] pair_q;

    always_ff @(posedge clk) begin
        pair_i <= 37'(product_ii) - 37'(product_qq);
        pair_q <= 37'(product_iq) + 37'(product_qi);
    end

    // The accumulator starts from d 2^16 + 2^16 - 1 and subtracts, so that
    // its upper bits are d - (A >>> 16) with no subtract after the pass. It
    // is preset one cycle ahead of the first term, which keeps the frame
    // start off the adder.
    logic signed [41:0] sum_i;
    logic signed [41:0] sum_q;

    always_ff @(posedge clk) begin
        if (pair_valid && pair_first) begin
            sum_i <= {{10{frame_receive[31]}}, frame_receive[31:16], 16'hFFFF};
            sum_q <= {{10{frame_receive[15]}}, frame_receive[15:0], 16'hFFFF};
        end else if (accumulate_valid) begin
            sum_i <= sum_i - 42'(pair_i);
            sum_q <= sum_q - 42'(pair_q);
        end
    end

    // ------------------------------------------------------------------------
    // Residual
    // ------------------------------------------------------------------------

    function automatic logic [15:0] saturate_16(input logic signed [25:0] value);
        if (value[25:15] != {11{value[25]}}) begin
            return value[25] ? 16'h8000 : 16'h7FFF;
        end
        return value[15:0];
    endfunction

    assign residual = {saturate_16(sum_i[41:16]), saturate_16(sum_q[41:16])};

endmodule
