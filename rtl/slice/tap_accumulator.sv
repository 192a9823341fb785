// ----------------------------------------------------------------------------
// tap_accumulator.sv : saturating tap add of the update
// ----------------------------------------------------------------------------

module tap_accumulator (
    input  logic [31:0] tap,
    input  logic [32:0] increment,
    input  logic        force_limit,
    input  logic [31:0] limit,
    output logic [31:0] result
);

    // The tap arrives late from the register file and the other inputs come
    // from registers. The sum is a carry-increment adder of four blocks, and
    // the overflow of the top block is formed for both block carries, so
    // that the block carry selects it as late as it selects the sum.

    // ------------------------------------------------------------------------
    // Operands, 34 bits
    // ------------------------------------------------------------------------

    localparam int BLOCKS = 4;
    localparam int LOW [BLOCKS]  = '{0, 8, 16, 24};
    localparam int HIGH [BLOCKS] = '{7, 15, 23, 33};

    logic [33:0]       augend;
    logic [33:0]       addend;
    logic [33:0]       partial_sum;
    logic [33:0]       carry_mask;
    logic [BLOCKS-1:0] block_carry;
    // The top block's carry out and its two extension bits are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0]       sum;
    logic [BLOCKS-1:0] block_generate;
    logic [BLOCKS-1:0] block_propagate;
    /* verilator lint_on UNUSEDSIGNAL */

    assign augend = {{2{tap[31]}}, tap};
    assign addend = {increment[32], increment};

    assign block_carry[0] = 1'b0;

    // ------------------------------------------------------------------------
    // Block sums with carry in 0
    // ------------------------------------------------------------------------

    for (genvar j = 0; j < BLOCKS; j++) begin : gen_block
        localparam int WIDTH = HIGH[j] - LOW[j] + 1;

        logic [WIDTH:0] block_sum;

        assign block_sum                   = (WIDTH+1)'(augend[HIGH[j]:LOW[j]]) + (WIDTH+1)'(addend[HIGH[j]:LOW[j]]);
        assign partial_sum[HIGH[j]:LOW[j]] = block_sum[WIDTH-1:0];
        assign block_generate[j]           = block_sum[WIDTH];
        assign block_propagate[j]          = &(augend[HIGH[j]:LOW[j]] ^ addend[HIGH[j]:LOW[j]]);

        if (j < BLOCKS - 1) begin : gen_carry
            assign block_carry[j+1] = block_generate[j] | (block_propagate[j] & block_carry[j]);
        end

        // Adding the block carry flips the trailing ones and the zero above them
        assign carry_mask[LOW[j]] = 1'b1;
        for (genvar i = LOW[j] + 1; i <= HIGH[j]; i++) begin : gen_mask
            assign carry_mask[i] = &partial_sum[i-1:LOW[j]];
        end

        assign sum[HIGH[j]:LOW[j]] = partial_sum[HIGH[j]:LOW[j]] ^ ({WIDTH{block_carry[j]}} & carry_mask[HIGH[j]:LOW[j]]);
    end

    // ------------------------------------------------------------------------
    // Overflow beside the top carry
    // ------------------------------------------------------------------------

    logic [2:0] top_without_carry;
    logic [2:0] top_with_carry;
    logic       overflow;

    assign top_without_carry = partial_sum[33:31];
    assign top_with_carry    = partial_sum[33:31] ^ carry_mask[33:31];
    assign overflow          = block_carry[BLOCKS-1]
                             ? top_with_carry != 3'b000 && top_with_carry != 3'b111
                             : top_without_carry != 3'b000 && top_without_carry != 3'b111;

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign result = force_limit || overflow ? limit : sum[31:0];

endmodule
