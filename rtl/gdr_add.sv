// ==============================================================
//  gdr_add.sv | parallel-prefix adder with carry in and out
// ==============================================================

// Sklansky prefix tree. Synthesis maps a + b, and any prefix tree that it
// may restructure, to a ripple carry of about 0.9 ns per bit at ss. The
// group terms are kept so that the tree reaches the netlist.
module gdr_add #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] generate_bit;
    (* keep *) logic [WIDTH-1:0] group_generate [LEVELS+1];
    (* keep *) logic [WIDTH-1:0] group_propagate [LEVELS+1];
    logic [WIDTH:0]   carry;

    assign propagate    = a ^ b;
    assign generate_bit = a & b;

    // Bit 0 takes the carry in, so each group generate is the carry out of
    // its group from bit 0 up.
    always_comb begin
        group_generate[0]     = generate_bit;
        group_propagate[0]    = propagate;
        group_generate[0][0]  = generate_bit[0] || (propagate[0] && carry_in);
        group_propagate[0][0] = 1'b0;
        for (int level = 0; level < LEVELS; level++) begin
            group_generate[level+1]  = group_generate[level];
            group_propagate[level+1] = group_propagate[level];
            for (int position = 0; position < WIDTH; position++) begin
                if (((position >> level) & 1) == 1) begin
                    group_generate[level+1][position] = group_generate[level][position]
                        || (group_propagate[level][position]
                            && group_generate[level][((position >> level) << level) - 1]);
                    group_propagate[level+1][position] = group_propagate[level][position]
                        && group_propagate[level][((position >> level) << level) - 1];
                end
            end
        end
    end

    assign carry     = {group_generate[LEVELS], carry_in};
    assign sum       = propagate ^ carry[WIDTH-1:0];
    assign carry_out = carry[WIDTH];

endmodule
