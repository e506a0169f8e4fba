// ==============================================================
//  gdr_fit.sv | one Gaussian fit around a peak
// ==============================================================

module gdr_fit (
    input  logic               clk,
    input  logic [119:0]       values,
    input  logic [9:0]         peak,
    input  logic [3:0]         peak_index,
    input  logic [9:0]         amp_min,
    input  logic               select_first,
    input  logic               select_next,
    input  logic               take_low,
    input  logic               take_centre,
    input  logic               take_high,
    input  logic               take_quotient,
    input  logic               take_range,
    input  logic               take_exponent,
    input  logic [11:0]        logarithm,
    input  logic [13:0]        quotient,
    input  logic signed [31:0] product,
    output logic [11:0]        log_operand,
    output logic [3:0]         fit_index,
    output logic [11:0]        log_low,
    output logic [11:0]        log_centre,
    output logic signed [12:0] numerator,
    output logic [11:0]        magnitude,
    output logic signed [13:0] denominator,
    output logic signed [13:0] denominator_next,
    output logic [12:0]        exponent,
    output logic [15:0]        range,
    output logic               edge_flag,
    output logic               valid
);

    // ----------------------------------------------------------
    //  Peak test and log operands
    // ----------------------------------------------------------

    logic [3:0] clamped_index;
    logic [3:0] select_index;
    logic [3:0] operand_index;
    logic       peak_at_edge;

    assign clamped_index = (peak_index == 4'd0) ? 4'd1 : (peak_index >= 4'd11) ? 4'd10 : peak_index;
    assign operand_index = select_first ? clamped_index - 4'd1 : select_index;
    assign log_operand   = {2'b00, values[10*operand_index +: 10]};

    always_ff @(posedge clk) begin
        if (select_first) begin
            fit_index    <= clamped_index;
            select_index <= clamped_index;
            peak_at_edge <= (peak_index == 4'd0) || (peak_index == 4'd11);
            valid        <= (peak != 10'd0) && (peak >= amp_min);
        end else if (select_next) begin
            select_index <= select_index + 4'd1;
        end
    end

    // ----------------------------------------------------------
    //  Numerator and denominator
    // ----------------------------------------------------------

    logic signed [13:0] centre_twice_less_low;
    logic [13:0]        centre_twice_less_low_next;
    logic [12:0]        high_less_low;
    logic [12:0]        low_less_high;

    gdr_add #(
        .WIDTH (14)
    ) u_centre_twice_less_low (
        .a         ({1'b0, logarithm, 1'b0}),
        .b         (~{2'b00, log_low}),
        .carry_in  (1'b1),
        .sum       (centre_twice_less_low_next),
        .carry_out ()
    );

    gdr_add #(
        .WIDTH (13)
    ) u_high_less_low (
        .a         ({1'b0, logarithm}),
        .b         (~{1'b0, log_low}),
        .carry_in  (1'b1),
        .sum       (high_less_low),
        .carry_out ()
    );

    gdr_add #(
        .WIDTH (13)
    ) u_low_less_high (
        .a         ({1'b0, log_low}),
        .b         (~{1'b0, logarithm}),
        .carry_in  (1'b1),
        .sum       (low_less_high),
        .carry_out ()
    );

    gdr_add #(
        .WIDTH (14)
    ) u_denominator (
        .a         (centre_twice_less_low),
        .b         (~{2'b00, logarithm}),
        .carry_in  (1'b1),
        .sum       (denominator_next),
        .carry_out ()
    );

    always_ff @(posedge clk) begin
        if (take_low) begin
            log_low <= logarithm;
        end
        if (take_centre) begin
            log_centre            <= logarithm;
            centre_twice_less_low <= centre_twice_less_low_next;
        end
        if (take_high) begin
            numerator   <= high_less_low;
            magnitude   <= high_less_low[12] ? low_less_high[11:0] : high_less_low[11:0];
            denominator <= denominator_next;
        end
    end

    // ----------------------------------------------------------
    //  Offset, range and amplitude exponent
    // ----------------------------------------------------------

    // d takes the sign of N, so the product |N| * q equals N * d and is
    // never negative.
    logic [14:0]        offset_next;
    logic signed [14:0] offset;
    logic signed [16:0] position;
    logic               held;
    logic [12:0]        exponent_next;

    gdr_add #(
        .WIDTH (15)
    ) u_offset (
        .a         ({1'b0, quotient} ^ {15{numerator[12]}}),
        .b         (15'd0),
        .carry_in  (numerator[12]),
        .sum       (offset_next),
        .carry_out ()
    );

    // The position lies within -4,096 and 49,152, so it is held when it is
    // negative or has bits 15 and 14 both set.
    assign position = $signed({1'b0, fit_index, 12'd0}) + 17'(offset);
    assign held     = position[16] || (position[15:14] == 2'b11);

    gdr_add #(
        .WIDTH (13)
    ) u_exponent (
        .a         ({1'b0, log_centre}),
        .b         ({2'b00, product[24:14]}),
        .carry_in  (product[13]),
        .sum       (exponent_next),
        .carry_out ()
    );

    always_ff @(posedge clk) begin
        if (take_quotient) begin
            offset <= offset_next;
        end
        if (take_range) begin
            edge_flag <= peak_at_edge || held;
            if (position[16]) begin
                range <= 16'd0;
            end else if (held) begin
                range <= 16'd49151;
            end else begin
                range <= position[15:0];
            end
        end
        if (take_exponent) begin
            exponent <= exponent_next;
        end
    end

endmodule
