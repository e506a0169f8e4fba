// ==============================================================
//  gdr_mult.sv | 16 x 16 signed multiplier, two stages
// ==============================================================

module gdr_mult (
    input  logic               clk,
    input  logic signed [15:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic signed [31:0] product
);

    // ----------------------------------------------------------
    //  Stage 1: partial products and carry-save tree
    // ----------------------------------------------------------

    // Baugh-Wooley rows: a product bit that takes exactly one sign bit is
    // inverted, and the last row adds the constant 2^31 + 2^16 that the
    // inversions leave. Operands that are zero-extended reduce the array at
    // synthesis.
    localparam int ROWS   = 17;
    localparam int LEVELS = 6;

    function automatic int rows_at(input int level);
        rows_at = ROWS;
        for (int step = 0; step < level; step++) begin
            rows_at = 2 * (rows_at / 3) + rows_at % 3;
        end
    endfunction

    logic [31:0] tree [LEVELS+1][ROWS];

    always_comb begin
        for (int row = 0; row < ROWS; row++) begin
            tree[0][row] = 32'd0;
        end
        for (int j = 0; j < 16; j++) begin
            for (int i = 0; i < 16; i++) begin
                tree[0][j][i+j] = (multiplicand[i] && multiplier[j]) ^ ((i == 15) != (j == 15));
            end
        end
        tree[0][16] = 32'h8001_0000;

        // Each group of three rows becomes a sum row and a carry row.
        for (int level = 0; level < LEVELS; level++) begin
            for (int row = 0; row < ROWS; row++) begin
                tree[level+1][row] = 32'd0;
            end
            for (int group = 0; group < ROWS / 3; group++) begin
                if (group < rows_at(level) / 3) begin
                    tree[level+1][2*group] = tree[level][3*group]
                                           ^ tree[level][3*group+1]
                                           ^ tree[level][3*group+2];
                    tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                             | (tree[level][3*group] & tree[level][3*group+2])
                                             | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
                end
            end
            for (int rest = 0; rest < 2; rest++) begin
                if (rest < rows_at(level) % 3) begin
                    tree[level+1][2*(rows_at(level)/3)+rest] = tree[level][3*(rows_at(level)/3)+rest];
                end
            end
        end
    end

    logic [31:0] sum_q;
    logic [31:0] carry_q;

    always_ff @(posedge clk) begin
        sum_q   <= tree[LEVELS][0];
        carry_q <= tree[LEVELS][1];
    end

    // ----------------------------------------------------------
    //  Stage 2: carry-propagate add
    // ----------------------------------------------------------

    logic [31:0] total;

    gdr_add #(
        .WIDTH (32)
    ) u_final (
        .a         (sum_q),
        .b         (carry_q),
        .carry_in  (1'b0),
        .sum       (total),
        .carry_out ()
    );

    always_ff @(posedge clk) begin
        product <= $signed(total);
    end

endmodule
