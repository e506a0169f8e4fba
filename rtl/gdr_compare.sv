// ==============================================================
//  gdr_compare.sv | unsigned greater-or-equal by a carry tree
// ==============================================================

// The carry of a - b is formed by a binary tree of group terms, kept for
// the same reason as in gdr_add.
module gdr_compare #(
    parameter int WIDTH = 10
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic             at_least
);

    localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
    localparam int SPAN   = 1 << LEVELS;

    // Bit i of a + ~b + 1 generates when a > b there and propagates when
    // they are equal. Padding bits propagate.
    (* keep *) logic [SPAN-1:0] group_generate [LEVELS+1];
    logic [SPAN-1:0] group_propagate [LEVELS+1];

    always_comb begin
        group_generate[0]  = '0;
        group_propagate[0] = '1;
        for (int position = 0; position < WIDTH; position++) begin
            group_generate[0][position]  = a[position] && !b[position];
            group_propagate[0][position] = a[position] == b[position];
        end
        for (int level = 0; level < LEVELS; level++) begin
            group_generate[level+1]  = '0;
            group_propagate[level+1] = '0;
            for (int node = 0; node < SPAN / 2; node++) begin
                if (node < (SPAN >> (level + 1))) begin
                    group_generate[level+1][node] = group_generate[level][2*node+1]
                        || (group_propagate[level][2*node+1] && group_generate[level][2*node]);
                    group_propagate[level+1][node] = group_propagate[level][2*node+1]
                        && group_propagate[level][2*node];
                end
            end
        end
    end

    assign at_least = group_generate[LEVELS][0] || group_propagate[LEVELS][0];

endmodule
