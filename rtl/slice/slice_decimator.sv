// ----------------------------------------------------------------------------
// slice_decimator.sv : decimate-by-4 FIR of the mixed reference
// ----------------------------------------------------------------------------

module slice_decimator (
    input  logic               clk,
    input  logic               clear,
    input  logic               mixed_load,
    input  logic signed [16:0] mixed_i,
    input  logic signed [16:0] mixed_q,
    input  logic               result_load,
    output logic signed [17:0] decimated_i,
    output logic signed [17:0] decimated_q
);

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    // Word 0 of the line is the mixer's output register, which loads and
    // clears with the same enable.
    logic signed [16:0] line_i [16];
    logic signed [16:0] line_q [16];
    logic               line_enable;

    assign line_i[0]   = mixed_i;
    assign line_q[0]   = mixed_q;
    assign line_enable = clear || mixed_load;

    always_ff @(posedge clk) begin
        if (line_enable) begin
            for (int i = 1; i < 16; i++) begin
                if (clear) begin
                    line_i[i] <= '0;
                    line_q[i] <= '0;
                end else begin
                    line_i[i] <= line_i[i-1];
                    line_q[i] <= line_q[i-1];
                end
            end
        end
    end

    // The pre-adds follow the line by one cycle and the groups by two, so
    // each loads only in its own cycle after the line has moved.
    logic fold_update;
    logic group_update;

    always_ff @(posedge clk) begin
        fold_update  <= line_enable;
        group_update <= fold_update;
    end

    // ------------------------------------------------------------------------
    // Symmetric pre-add
    // ------------------------------------------------------------------------

    logic signed [17:0] folded_i [8];
    logic signed [17:0] folded_q [8];

    always_ff @(posedge clk) begin
        if (fold_update) begin
            for (int i = 0; i < 8; i++) begin
                folded_i[i] <= 18'(line_i[i]) + 18'(line_i[15-i]);
                folded_q[i] <= 18'(line_q[i]) + 18'(line_q[15-i]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Weighted groups
    // ------------------------------------------------------------------------

    // Coefficients -1, -3, -6, -6, 10, 46, 91, 125 in signed-digit form,
    // split into four groups of four to six shifted terms each.
    function automatic logic signed [26:0] group_low(input logic signed [17:0] s0, input logic signed [17:0] s1, input logic signed [17:0] s2);
        logic signed [26:0] a0;
        logic signed [26:0] a1;
        logic signed [26:0] a2;
        a0 = 27'(s0);
        a1 = 27'(s1);
        a2 = 27'(s2);
        return -a0 - (a1 <<< 2) + a1 - (a2 <<< 3) + (a2 <<< 1);
    endfunction

    function automatic logic signed [26:0] group_middle(input logic signed [17:0] s3, input logic signed [17:0] s4);
        logic signed [26:0] a3;
        logic signed [26:0] a4;
        a3 = 27'(s3);
        a4 = 27'(s4);
        return -(a3 <<< 3) + (a3 <<< 1) + (a4 <<< 3) + (a4 <<< 1);
    endfunction

    function automatic logic signed [26:0] group_outer(input logic signed [17:0] s5, input logic signed [17:0] s7);
        logic signed [26:0] a5;
        logic signed [26:0] a7;
        a5 = 27'(s5);
        a7 = 27'(s7);
        return (a5 <<< 5) + (a5 <<< 4) - (a5 <<< 1) + (a7 <<< 7) - (a7 <<< 1) - a7;
    endfunction

    function automatic logic signed [26:0] group_centre(input logic signed [17:0] s6);
        logic signed [26:0] a6;
        a6 = 27'(s6);
        return (a6 <<< 7) - (a6 <<< 5) - (a6 <<< 2) - a6;
    endfunction

    logic signed [26:0] group_i [4];
    logic signed [26:0] group_q [4];

    always_ff @(posedge clk) begin
        if (group_update) begin
            group_i[0] <= group_low(folded_i[0], folded_i[1], folded_i[2]);
            group_i[1] <= group_middle(folded_i[3], folded_i[4]);
            group_i[2] <= group_outer(folded_i[5], folded_i[7]);
            group_i[3] <= group_centre(folded_i[6]);
            group_q[0] <= group_low(folded_q[0], folded_q[1], folded_q[2]);
            group_q[1] <= group_middle(folded_q[3], folded_q[4]);
            group_q[2] <= group_outer(folded_q[5], folded_q[7]);
            group_q[3] <= group_centre(folded_q[6]);
        end
    end

    // ------------------------------------------------------------------------
    // Sum and scale
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] total_i;
    logic signed [26:0] total_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign total_i = group_i[0] + group_i[1] + group_i[2] + group_i[3];
    assign total_q = group_q[0] + group_q[1] + group_q[2] + group_q[3];

    always_ff @(posedge clk) begin
        if (result_load) begin
            decimated_i <= total_i[26:9];
            decimated_q <= total_q[26:9];
        end
    end

endmodule
