// ==============================================================
//  gdr_radix4.sv | one restoring radix-4 division step
// ==============================================================

module gdr_radix4 (
    input  logic [14:0] partial,
    input  logic [12:0] divisor,
    input  logic [14:0] divisor_triple,
    output logic [1:0]  digit,
    output logic [12:0] remainder
);

    // The partial remainder is below four divisors, so each difference
    // that is not negative fits in 13 bits.
    logic [14:0] less_one;
    logic [14:0] less_two;
    logic [14:0] less_three;
    logic        fits_one;
    logic        fits_two;
    logic        fits_three;

    gdr_add #(
        .WIDTH (15)
    ) u_less_one (
        .a         (partial),
        .b         (~{2'b00, divisor}),
        .carry_in  (1'b1),
        .sum       (less_one),
        .carry_out (fits_one)
    );

    gdr_add #(
        .WIDTH (15)
    ) u_less_two (
        .a         (partial),
        .b         (~{1'b0, divisor, 1'b0}),
        .carry_in  (1'b1),
        .sum       (less_two),
        .carry_out (fits_two)
    );

    gdr_add #(
        .WIDTH (15)
    ) u_less_three (
        .a         (partial),
        .b         (~divisor_triple),
        .carry_in  (1'b1),
        .sum       (less_three),
        .carry_out (fits_three)
    );

    always_comb begin
        if (fits_three) begin
            digit     = 2'd3;
            remainder = less_three[12:0];
        end else if (fits_two) begin
            digit     = 2'd2;
            remainder = less_two[12:0];
        end else if (fits_one) begin
            digit     = 2'd1;
            remainder = less_one[12:0];
        end else begin
            digit     = 2'd0;
            remainder = partial[12:0];
        end
    end

endmodule
