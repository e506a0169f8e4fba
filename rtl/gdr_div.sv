// ==============================================================
//  gdr_div.sv | radix-4 centroid divider, one digit per cycle
// ==============================================================

module gdr_div (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic [11:0]        magnitude,
    input  logic signed [13:0] denominator,
    output logic [13:0]        quotient
);

    // ----------------------------------------------------------
    //  Prepare: divisor multiples, saturation, first remainder
    // ----------------------------------------------------------

    // The dividend is magnitude * 2048, taken as 14 quotient bits over
    // seven radix-4 digits. Only its top three bits below the first
    // remainder are nonzero.
    logic        positive;
    logic        saturated;
    logic [12:0] divisor;

    logic [12:0] divisor_q;
    logic [14:0] divisor_triple_q;
    logic [12:0] remainder_q;
    logic [2:0]  dividend_q;
    logic [13:0] digits_q;
    logic        kill_q;
    logic        saturated_q;
    logic [2:0]  steps_q;

    logic [14:0] divisor_triple;

    assign positive = !denominator[13] && (denominator != 14'sd0);
    assign divisor  = denominator[12:0];

    gdr_compare #(
        .WIDTH (15)
    ) u_saturation (
        .a        ({3'b000, magnitude}),
        .b        ({divisor, 2'b00}),
        .at_least (saturated)
    );

    gdr_add #(
        .WIDTH (15)
    ) u_triple (
        .a         ({2'b00, divisor}),
        .b         ({1'b0, divisor, 1'b0}),
        .carry_in  (1'b0),
        .sum       (divisor_triple),
        .carry_out ()
    );

    // ----------------------------------------------------------
    //  Iterate: one radix-4 digit per cycle
    // ----------------------------------------------------------

    logic [12:0] remainder_next;
    logic [1:0]  digit;

    gdr_radix4 u_step (
        .partial        ({remainder_q, dividend_q[2:1]}),
        .divisor        (divisor_q),
        .divisor_triple (divisor_triple_q),
        .digit          (digit),
        .remainder      (remainder_next)
    );

    // ----------------------------------------------------------
    //  Registers
    // ----------------------------------------------------------

    always_ff @(posedge clk) begin
        if (start) begin
            divisor_q        <= divisor;
            divisor_triple_q <= divisor_triple;
            remainder_q      <= {4'd0, magnitude[11:3]};
            dividend_q       <= magnitude[2:0];
            kill_q           <= !positive || saturated;
            saturated_q      <= positive && saturated;
        end else if (steps_q != 3'd0) begin
            remainder_q <= remainder_next;
            dividend_q  <= {dividend_q[0], 2'b00};
            digits_q    <= {digits_q[11:0], digit & {2{!kill_q}}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_q <= 3'd0;
        end else if (start) begin
            steps_q <= 3'd7;
        end else if (steps_q != 3'd0) begin
            steps_q <= steps_q - 3'd1;
        end
    end

    // Below saturation the quotient is under 8,192, so digits_q[13] is zero.
    assign quotient = {saturated_q, digits_q[12:0]};

endmodule
