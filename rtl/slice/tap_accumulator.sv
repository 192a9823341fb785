// ----------------------------------------------------------------------------
// tap_accumulator.sv : saturating tap add of the update
// ----------------------------------------------------------------------------

(* keep_hierarchy *)
module tap_accumulator (
    input  logic [31:0] tap,
    input  logic [32:0] increment,
    input  logic        force_limit,
    input  logic [31:0] limit,
    output logic [31:0] result
);

    // The tap arrives late from the register file and every other input
    // comes from a register. The sum is written out as a Kogge-Stone prefix
    // network, because synthesis maps a plain add here as a chain that does
    // not fit behind the macro's clock-to-output.

    localparam int WIDTH  = 34;
    localparam int LEVELS = 6;

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] augend;
    logic [WIDTH-1:0] addend;
    logic [WIDTH-1:0] half_sum;

    assign augend   = {{2{tap[31]}}, tap};
    assign addend   = {increment[32], increment};
    assign half_sum = augend ^ addend;

    // ------------------------------------------------------------------------
    // Prefix network
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] generate_level  [LEVELS+1];
    logic [WIDTH-1:0] propagate_level [LEVELS+1];

    assign generate_level[0]  = augend & addend;
    assign propagate_level[0] = half_sum;

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
        localparam int SPAN = 1 << level;

        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
            if (bit_index >= SPAN) begin : gen_combine
                assign generate_level[level+1][bit_index]  = generate_level[level][bit_index]
                                                           | (propagate_level[level][bit_index] & generate_level[level][bit_index-SPAN]);
                assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index] & propagate_level[level][bit_index-SPAN];
            end else begin : gen_pass
                assign generate_level[level+1][bit_index]  = generate_level[level][bit_index];
                assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum and overflow
    // ------------------------------------------------------------------------

    // The carry out of the top bit and the propagate terms of the last level
    // are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] carry_out;
    logic [WIDTH-1:0] last_propagate;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [WIDTH-1:0] sum;
    logic             overflow;

    assign carry_out      = generate_level[LEVELS];
    assign last_propagate = propagate_level[LEVELS];
    assign sum            = half_sum ^ {carry_out[WIDTH-2:0], 1'b0};
    assign overflow       = !(sum[33:31] == 3'b000 || sum[33:31] == 3'b111);

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign result = force_limit || overflow ? limit : sum[31:0];

endmodule
