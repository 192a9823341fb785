// ----------------------------------------------------------------------------
// residual_monitor.sv : windowed residual power of one slice
// ----------------------------------------------------------------------------

module residual_monitor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] window_length,
    input  logic        residual_valid,
    input  logic [31:0] residual_data,
    output logic [47:0] power,
    output logic [15:0] windows
);

    // ========================================================================
    // Sample energy
    // ========================================================================

    logic signed [15:0] residual_i;
    logic signed [15:0] residual_q;
    logic [30:0]        product_i;
    logic [30:0]        product_q;

    assign residual_i = residual_data[31:16];
    assign residual_q = residual_data[15:0];
    assign product_i  = 31'(residual_i) * 31'(residual_i);
    assign product_q  = 31'(residual_q) * 31'(residual_q);

    logic        square_valid;
    logic [30:0] square_i;
    logic [30:0] square_q;
    logic        energy_valid;
    logic [31:0] energy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            energy_valid <= 1'b0;
        end else begin
            square_valid <= residual_valid;
            energy_valid <= square_valid;
        end
    end

    // A square is at most 2^30, so 31 unsigned bits hold it
    always_ff @(posedge clk) begin
        square_i <= product_i;
        square_q <= product_q;
        energy   <= 32'(square_i) + 32'(square_q);
    end

    // ========================================================================
    // Window sum
    // ========================================================================

    logic [47:0] sum;
    logic [15:0] count;
    logic [15:0] count_next;
    logic [47:0] sum_next;

    assign count_next = count + 16'd1;
    assign sum_next   = sum + 48'(energy);

    // A shorter window written mid-window closes on the next sample
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum     <= 48'd0;
            count   <= 16'd0;
            power   <= 48'd0;
            windows <= 16'd0;
        end else if (window_length == 16'd0) begin
            sum   <= 48'd0;
            count <= 16'd0;
        end else if (energy_valid) begin
            if (count_next >= window_length) begin
                sum     <= 48'd0;
                count   <= 16'd0;
                power   <= sum_next;
                windows <= windows + 16'd1;
            end else begin
                sum   <= sum_next;
                count <= count_next;
            end
        end
    end

endmodule
