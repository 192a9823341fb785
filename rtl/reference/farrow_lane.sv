// ----------------------------------------------------------------------------
// farrow_lane.sv : cubic Lagrange Farrow interpolator, one rail
// ----------------------------------------------------------------------------

module farrow_lane (
    input  logic               clk,
    input  logic [4:0]         stage_enable,
    input  logic [5:0]         fine_delay,
    input  logic signed [15:0] node_a,
    input  logic signed [15:0] node_b,
    input  logic signed [15:0] node_c,
    input  logic signed [15:0] node_d,
    output logic signed [15:0] sample
);

    // ------------------------------------------------------------------------
    // Carry-save adder
    // ------------------------------------------------------------------------

    // Wide enough for the scaling sum. Narrower sums use the same adder and
    // synthesis drops the unused upper bits.
    localparam int WIDTH = 37;

    typedef struct packed {
        logic [WIDTH-1:0] carry;
        logic [WIDTH-1:0] sum;
    } redundant_t;

    function automatic redundant_t carry_save(
        input logic [WIDTH-1:0] first,
        input logic [WIDTH-1:0] second,
        input logic [WIDTH-1:0] third
    );
        redundant_t result;
        result.sum   = first ^ second ^ third;
        result.carry = ((first & second) | (first & third) | (second & third)) << 1;
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Horner step
    // ------------------------------------------------------------------------

    // The six partial products of FINE and the coefficient, shifted up by six
    // places, are reduced in carry-save form ahead of one carry-propagate add.
    // A multiply followed by a separate add does not fit the cycle. The shift
    // by six is taken from the exact sum, which gives the floor of the
    // product plus the coefficient.
    function automatic logic signed [21:0] horner_step(
        input logic signed [21:0] previous,
        input logic [5:0]         fraction,
        input logic signed [19:0] coefficient
    );
        logic signed [WIDTH-1:0] multiplicand;
        logic signed [WIDTH-1:0] addend;
        logic [WIDTH-1:0]        partial [6];
        redundant_t              level_1a;
        redundant_t              level_1b;
        redundant_t              level_2;
        redundant_t              level_3;
        redundant_t              level_4;
        logic [WIDTH-1:0]        total;

        // Partial products
        multiplicand = WIDTH'(previous);
        addend       = WIDTH'(coefficient);
        addend       = addend <<< 6;
        for (int k = 0; k < 6; k++) begin
            partial[k] = (multiplicand <<< k) & {WIDTH{fraction[k]}};
        end

        // Reduction, coefficient last
        level_1a = carry_save(partial[0], partial[1], partial[2]);
        level_1b = carry_save(partial[3], partial[4], partial[5]);
        level_2  = carry_save(level_1a.sum, level_1a.carry, level_1b.sum);
        level_3  = carry_save(level_2.sum, level_2.carry, level_1b.carry);
        level_4  = carry_save(level_3.sum, level_3.carry, addend);

        total = level_4.sum + level_4.carry;
        return 22'(total >> 6);
    endfunction

    // ------------------------------------------------------------------------
    // Lagrange coefficients
    // ------------------------------------------------------------------------

    logic signed [21:0] wide_a;
    logic signed [21:0] wide_b;
    logic signed [21:0] wide_c;
    logic signed [21:0] wide_d;

    assign wide_a = 22'(node_a);
    assign wide_b = 22'(node_b);
    assign wide_c = 22'(node_c);
    assign wide_d = 22'(node_d);

    logic signed [19:0] coefficient_3;
    logic signed [19:0] coefficient_2;
    logic signed [19:0] coefficient_1;
    logic signed [19:0] coefficient_0;

    always_ff @(posedge clk) begin
        if (stage_enable[0]) begin
            coefficient_3 <= 20'(wide_d - wide_a + 22'sd3 * (wide_b - wide_c));
            coefficient_2 <= 20'(22'sd3 * (wide_a + wide_c) - 22'sd6 * wide_b);
            coefficient_1 <= 20'(22'sd6 * wide_c - 22'sd2 * wide_a - 22'sd3 * wide_b - wide_d);
            coefficient_0 <= 20'(22'sd6 * wide_b);
        end
    end

    // ------------------------------------------------------------------------
    // Horner chain
    // ------------------------------------------------------------------------

    // Each step takes FINE from its own copy, since one register driving all
    // six steps of both lanes costs a buffer tree in the cycle. A copy loads
    // with the step that it feeds, whose enable is open while the path is
    // stopped. REF_DELAY changes only then, because it is protected while
    // the path is enabled and the path clears for 256 cycles after enable,
    // so the copies always hold FINE when a sample passes. keep stops
    // synthesis from merging them.
    logic [5:0] fraction_2;
    logic [5:0] fraction_1;
    logic [5:0] fraction_0;

    (* keep *)
    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            fraction_2 <= fine_delay;
        end
        if (stage_enable[2]) begin
            fraction_1 <= fine_delay;
        end
        if (stage_enable[3]) begin
            fraction_0 <= fine_delay;
        end
    end

    // Bounds of the nodes give 21 bits for horner_2 and horner_1, 22 for horner_0.
    logic signed [20:0] horner_2;
    logic signed [20:0] horner_1;
    logic signed [21:0] horner_0;
    logic signed [19:0] coefficient_1_delayed;
    logic signed [19:0] coefficient_0_delayed;
    logic signed [19:0] coefficient_0_delayed_twice;

    always_ff @(posedge clk) begin
        if (stage_enable[1]) begin
            horner_2                    <= 21'(horner_step(22'(coefficient_3), fraction_2, coefficient_2));
            coefficient_1_delayed       <= coefficient_1;
            coefficient_0_delayed       <= coefficient_0;
        end

        if (stage_enable[2]) begin
            horner_1                    <= 21'(horner_step(22'(horner_2), fraction_1, coefficient_1_delayed));
            coefficient_0_delayed_twice <= coefficient_0_delayed;
        end

        if (stage_enable[3]) begin
            horner_0                    <= horner_step(22'(horner_1), fraction_0, coefficient_0_delayed_twice);
        end
    end

    // ------------------------------------------------------------------------
    // Scale by one sixth and saturate
    // ------------------------------------------------------------------------

    // 10923 / 65536 stands for 1/6, rounded by adding half of the last place.
    // The eight set bits of 10923 give eight shifted copies of horner_0,
    // reduced in carry-save form together with the rounding constant.
    logic signed [WIDTH-1:0] scaled_sum;
    logic signed [20:0]      scaled;

    always_comb begin
        logic signed [WIDTH-1:0] multiplicand;
        logic [WIDTH-1:0]        rounding;
        redundant_t              level_1a;
        redundant_t              level_1b;
        redundant_t              level_1c;
        redundant_t              level_2a;
        redundant_t              level_2b;
        redundant_t              level_3;
        redundant_t              level_4;

        multiplicand = WIDTH'(horner_0);
        rounding     = WIDTH'(32768);

        level_1a = carry_save(multiplicand, multiplicand <<< 1, multiplicand <<< 3);
        level_1b = carry_save(multiplicand <<< 5, multiplicand <<< 7, multiplicand <<< 9);
        level_1c = carry_save(multiplicand <<< 11, multiplicand <<< 13, rounding);
        level_2a = carry_save(level_1a.sum, level_1a.carry, level_1b.sum);
        level_2b = carry_save(level_1b.carry, level_1c.sum, level_1c.carry);
        level_3  = carry_save(level_2a.sum, level_2a.carry, level_2b.sum);
        level_4  = carry_save(level_3.sum, level_3.carry, level_2b.carry);

        scaled_sum = level_4.sum + level_4.carry;
    end

    always_ff @(posedge clk) begin
        if (stage_enable[4]) begin
            scaled <= 21'(scaled_sum >>> 16);
        end
    end

    always_comb begin
        if (scaled > 21'sd32767) begin
            sample = 16'sh7fff;
        end else if (scaled < -21'sd32768) begin
            sample = 16'sh8000;
        end else begin
            sample = scaled[15:0];
        end
    end

endmodule
