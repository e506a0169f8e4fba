// ==============================================================
//  gdr_residual.sv | residual pass and running maximum
// ==============================================================

module gdr_residual (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic [119:0]       samples,
    input  logic               clipped,
    input  logic [3:0]         run_start,
    input  logic [3:0]         run_end,
    input  logic [3:0]         fit_index,
    input  logic [11:0]        log_low,
    input  logic [11:0]        log_centre,
    input  logic [11:0]        log_high,
    input  logic signed [12:0] numerator,
    input  logic signed [13:0] denominator,
    input  logic signed [13:0] denominator_next,
    input  logic [11:0]        pulse,
    output logic signed [19:0] pulse_exponent,
    output logic [119:0]       residual,
    output logic [9:0]         peak,
    output logic [3:0]         peak_index
);

    // ----------------------------------------------------------
    //  Slice order
    // ----------------------------------------------------------

    // Slices run up from the start index to 11 and then down from the
    // start index less one to 0. The model starts at the fit index and the
    // clearing mode at the first peak index.
    logic       model;
    logic       model_next;
    logic       walking;
    logic [3:0] count;
    logic [3:0] start_index;
    logic [3:0] index;
    logic       down;
    logic       turn;

    assign model_next = !clipped && (denominator_next > 14'sd0);
    assign turn       = !down && (index == 4'd11);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
            count   <= 4'd0;
        end else if (load) begin
            walking <= 1'b1;
            count   <= 4'd0;
        end else if (walking) begin
            walking <= (count != 4'd11);
            count   <= count + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            model       <= model_next;
            start_index <= model_next ? fit_index : run_start;
            index       <= model_next ? fit_index : run_start;
            down        <= 1'b0;
        end else if (walking) begin
            if (turn) begin
                index <= start_index - 4'd1;
                down  <= 1'b1;
            end else if (down) begin
                index <= index - 4'd1;
            end else begin
                index <= index + 4'd1;
            end
        end
    end

    // ----------------------------------------------------------
    //  Pulse exponent by forward differences
    // ----------------------------------------------------------

    // E = 2b + N s - D s^2 with s = i - k, in units of 2^-9. Going up, E
    // starts at 2b and its difference at N - D = 2(c - b). Going down, E
    // restarts at 2a and the difference is kept as E(s) - E(s-1), starting
    // at N + 3D and subtracted, so no negated constant is needed. Every
    // slice moves the difference by 2D.
    logic signed [20:0] level;
    logic signed [19:0] difference;
    logic [20:0]        level_next;
    logic [19:0]        difference_next;
    logic [19:0]        up_difference;
    logic [19:0]        down_difference;
    logic [19:0]        twice_denominator;
    logic [19:0]        partial_sum;
    logic [19:0]        partial_carry;

    assign twice_denominator = 20'(denominator) <<< 1;

    gdr_add #(
        .WIDTH (20)
    ) u_up_difference (
        .a         ({7'd0, log_high, 1'b0}),
        .b         (~{7'd0, log_centre, 1'b0}),
        .carry_in  (1'b1),
        .sum       (up_difference),
        .carry_out ()
    );

    // N + D + 2D through one carry-save level
    assign partial_sum   = 20'(numerator) ^ 20'(denominator) ^ twice_denominator;
    assign partial_carry = ((20'(numerator) & 20'(denominator))
                          | (20'(numerator) & twice_denominator)
                          | (20'(denominator) & twice_denominator)) << 1;

    gdr_add #(
        .WIDTH (20)
    ) u_down_difference (
        .a         (partial_sum),
        .b         (partial_carry),
        .carry_in  (1'b0),
        .sum       (down_difference),
        .carry_out ()
    );

    gdr_add #(
        .WIDTH (21)
    ) u_level (
        .a         (level),
        .b         (21'(difference) ^ {21{down}}),
        .carry_in  (down),
        .sum       (level_next),
        .carry_out ()
    );

    gdr_add #(
        .WIDTH (20)
    ) u_difference (
        .a         (difference),
        .b         (twice_denominator ^ {20{!down}}),
        .carry_in  (!down),
        .sum       (difference_next),
        .carry_out ()
    );

    always_ff @(posedge clk) begin
        if (load) begin
            level      <= 21'({log_centre, 1'b0});
            difference <= up_difference;
        end else if (walking) begin
            if (turn) begin
                level      <= 21'({log_low, 1'b0});
                difference <= down_difference;
            end else begin
                level      <= level_next;
                difference <= difference_next;
            end
        end
    end

    // The clearing mode drives a negative exponent, so the pulse reads zero.
    assign pulse_exponent = model ? 20'(level >>> 1) : -20'sd1;

    // ----------------------------------------------------------
    //  Sample fetch and clearing decision
    // ----------------------------------------------------------

    logic       fetched_valid;
    logic [3:0] fetched_index;
    logic       fetched_down;
    logic       fetched_first;
    logic       fetched_turn;
    logic [9:0] fetched_sample;
    logic [9:0] previous_sample;
    logic [9:0] start_sample;
    logic       falling;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_valid <= 1'b0;
        end else begin
            fetched_valid <= walking;
        end
    end

    always_ff @(posedge clk) begin
        fetched_index  <= index;
        fetched_down   <= down;
        fetched_first  <= (count == 4'd0);
        fetched_turn   <= down && (index == start_index - 4'd1);
        fetched_sample <= samples[10*index +: 10];
    end

    // A sample is cleared inside the run and while the samples keep falling
    // away from it. The fall restarts from the run at the first downward step.
    logic       in_run;
    logic       chain;
    logic [9:0] neighbour;
    logic       not_below;
    logic       clear;

    assign in_run    = !fetched_down && (fetched_index <= run_end);
    assign chain     = fetched_turn || falling;
    assign neighbour = fetched_turn ? start_sample : previous_sample;

    gdr_compare #(
        .WIDTH (10)
    ) u_fall (
        .a        (fetched_sample),
        .b        (neighbour),
        .at_least (not_below)
    );

    assign clear = !model && (in_run || (chain && !not_below));

    logic       kept_valid;
    logic [3:0] kept_index;
    logic       kept_down;
    logic       kept_first;
    logic [9:0] kept_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_valid <= 1'b0;
        end else begin
            kept_valid <= fetched_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (fetched_valid) begin
            falling         <= clear;
            previous_sample <= fetched_sample;
            if (fetched_first) begin
                start_sample <= fetched_sample;
            end
        end
        kept_index  <= fetched_index;
        kept_down   <= fetched_down;
        kept_first  <= fetched_first;
        kept_sample <= clear ? 10'd0 : fetched_sample;
    end

    // ----------------------------------------------------------
    //  Residual loop and running maximum
    // ----------------------------------------------------------

    // The pulse arrives registered from the exp2 table. Going down, every
    // earlier slice has a higher index, so an equal value takes the lower
    // index as the first maximum.
    logic [12:0] excess;
    logic [9:0]  value;
    logic        at_least;
    logic        equal;
    logic        better;

    gdr_add #(
        .WIDTH (13)
    ) u_excess (
        .a         ({3'b000, kept_sample}),
        .b         (~{1'b0, pulse}),
        .carry_in  (1'b1),
        .sum       (excess),
        .carry_out ()
    );

    assign value = excess[12] ? 10'd0 : excess[9:0];

    gdr_compare #(
        .WIDTH (10)
    ) u_compare (
        .a        (value),
        .b        (peak),
        .at_least (at_least)
    );

    assign equal  = (value == peak);
    assign better = kept_first || (at_least && !equal) || (kept_down && equal);

    // Each slice decodes its own write enable instead of taking an indexed
    // part-select write. Yosys writes that as a negative shift which reads
    // outside a 10-bit vector, and Verilator loses the shifted bits there.
    always_ff @(posedge clk) begin
        if (kept_valid) begin
            for (int slice = 0; slice < 12; slice++) begin
                if (kept_index == 4'(slice)) begin
                    residual[10*slice +: 10] <= value;
                end
            end
            if (better) begin
                peak       <= value;
                peak_index <= kept_index;
            end
        end
    end

endmodule
