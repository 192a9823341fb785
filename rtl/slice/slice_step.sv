// ----------------------------------------------------------------------------
// slice_step.sv : normalized step size of the tap update
// ----------------------------------------------------------------------------

module slice_step (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               running,
    input  logic               start,
    input  logic [16:0]        quotient,
    input  logic [5:0]         exponent,
    input  logic [15:0]        mu,
    input  logic               frame_adapt,
    input  logic               frame_window,
    input  logic signed [15:0] error_i,
    input  logic signed [15:0] error_q,
    output logic [1:0]         step_valid,
    output logic signed [23:0] step_i [2],
    output logic signed [23:0] step_q [2]
);

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic       scaling;
    logic       loading;
    logic       weighting;
    logic       shifting;
    logic       saturating;
    logic [3:0] bit_count;
    logic       last_bit;

    assign last_bit = bit_count == 4'd15;

    always_ff @(posedge clk) begin
        if (!rst_n || !running) begin
            scaling    <= 1'b0;
            loading    <= 1'b0;
            weighting  <= 1'b0;
            shifting   <= 1'b0;
            saturating <= 1'b0;
            bit_count  <= '0;
        end else begin
            loading    <= scaling && last_bit;
            shifting   <= weighting && last_bit;
            saturating <= shifting;
            if (start) begin
                scaling   <= 1'b1;
                bit_count <= '0;
            end else if (scaling) begin
                scaling   <= !last_bit;
                bit_count <= bit_count + 4'd1;
            end else if (loading) begin
                weighting <= 1'b1;
                bit_count <= '0;
            end else if (weighting) begin
                weighting <= !last_bit;
                bit_count <= bit_count + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame attributes
    // ------------------------------------------------------------------------

    logic [5:0] step_exponent;
    logic       step_adapt;
    logic       step_window;

    always_ff @(posedge clk) begin
        if (start) begin
            step_exponent <= exponent;
            step_adapt    <= frame_adapt;
            step_window   <= frame_window;
        end
    end

    // ------------------------------------------------------------------------
    // Scale MU * q
    // ------------------------------------------------------------------------

    logic [15:0] mu_shift;
    logic [32:0] quotient_shift;
    logic [32:0] scale;

    logic scale_enable;

    assign scale_enable = start || scaling;

    always_ff @(posedge clk) begin
        if (scale_enable) begin
            if (start) begin
                mu_shift       <= mu;
                quotient_shift <= 33'(quotient);
                scale          <= '0;
            end else begin
                mu_shift       <= mu_shift >> 1;
                quotient_shift <= quotient_shift << 1;
                if (mu_shift[0]) begin
                    scale <= scale + quotient_shift;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Product t = e * MU * q
    // ------------------------------------------------------------------------

    // Shift-and-add over the bits of e. Bit 15 carries the weight -2^15, so
    // the last partial product is subtracted.
    logic signed [48:0] scale_shift;
    logic [15:0]        error_shift_i;
    logic [15:0]        error_shift_q;
    logic signed [48:0] product_i;
    logic signed [48:0] product_q;
    logic               weight_enable;

    assign weight_enable = loading || weighting;

    always_ff @(posedge clk) begin
        if (weight_enable) begin
            if (loading) begin
                scale_shift   <= 49'(scale);
                error_shift_i <= error_i;
                error_shift_q <= error_q;
                product_i     <= '0;
                product_q     <= '0;
            end else begin
                scale_shift   <= scale_shift <<< 1;
                error_shift_i <= error_shift_i >> 1;
                error_shift_q <= error_shift_q >> 1;
                if (error_shift_i[0]) begin
                    product_i <= last_bit ? product_i - scale_shift : product_i + scale_shift;
                end
                if (error_shift_q[0]) begin
                    product_q <= last_bit ? product_q - scale_shift : product_q + scale_shift;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Exponent shift and saturation
    // ------------------------------------------------------------------------

    // (t << 7) >>> z covers both directions of the shift by z - 7 exactly.
    localparam logic signed [55:0] STEP_MAX = 56'sd8388607;
    localparam logic signed [55:0] STEP_MIN = -56'sd8388608;

    logic signed [55:0] shifted_i;
    logic signed [55:0] shifted_q;

    always_ff @(posedge clk) begin
        if (shifting) begin
            shifted_i <= $signed({product_i, 7'd0}) >>> step_exponent;
            shifted_q <= $signed({product_q, 7'd0}) >>> step_exponent;
        end
    end

    function automatic logic signed [23:0] saturate_24(input logic signed [55:0] value);
        if (value > STEP_MAX) begin
            return 24'sh7FFFFF;
        end
        if (value < STEP_MIN) begin
            return 24'sh800000;
        end
        return value[23:0];
    endfunction

    // ------------------------------------------------------------------------
    // Step slots
    // ------------------------------------------------------------------------

    // One slot per frame parity holds the step until the next-but-one frame
    // applies it.
    always_ff @(posedge clk) begin
        if (!rst_n || !running) begin
            step_valid <= '0;
        end else if (saturating) begin
            step_valid[step_window] <= step_adapt;
        end
    end

    always_ff @(posedge clk) begin
        if (saturating) begin
            step_i[step_window] <= saturate_24(shifted_i);
            step_q[step_window] <= saturate_24(shifted_q);
        end
    end

endmodule
