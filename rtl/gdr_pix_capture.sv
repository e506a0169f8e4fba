// ==============================================================
//  gdr_pix_capture.sv | pixel port, sequence check, word packing
// ==============================================================

module gdr_pix_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_valid,
    input  logic        cfg_enable,
    input  logic        cfg_par_inject,
    input  logic        core_ready,
    input  logic        pix_valid,
    input  logic [19:0] pix_data,
    input  logic [3:0]  pix_slice,
    input  logic        pix_sor,
    input  logic        pix_sof,
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic [8:0]  word_column,
    output logic [1:0]  word_index,
    output logic        row_start,
    output logic        row_frame_start,
    output logic        row_last,
    output logic        row_abort,
    output logic        ev_proto_error
);

    typedef enum logic [1:0] {
        WAIT_FRAME = 2'd0,
        IN_ROW     = 2'd1,
        START_DUE  = 2'd2,
        DISCARD    = 2'd3
    } capture_state_t;

    // ----------------------------------------------------------
    //  Port registers
    // ----------------------------------------------------------

    logic        beat_valid;
    logic        beat_sor;
    logic        beat_sof;
    logic [19:0] beat_data;
    logic [3:0]  beat_slice;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_sor   <= 1'b0;
            beat_sof   <= 1'b0;
        end else begin
            beat_valid <= pix_valid;
            beat_sor   <= pix_sor;
            beat_sof   <= pix_sof;
        end
    end

    always_ff @(posedge clk) begin
        beat_data  <= pix_data;
        beat_slice <= pix_slice;
    end

    // ----------------------------------------------------------
    //  Sequence check
    // ----------------------------------------------------------

    capture_state_t state;
    logic           enable;
    logic           par_inject;
    logic [2:0]     beat_count;
    logic [8:0]     column;
    logic           frame_flag;

    logic           beat_row_start;
    logic           enable_next;
    logic           slice_in_order;
    logic           slice_first;
    logic           begin_row;
    logic           open_row;
    logic           take_beat;
    logic           use_beat;
    logic           sequence_error;
    logic [2:0]     beat_index;
    capture_state_t state_next;

    assign beat_row_start = beat_sor || beat_sof;
    assign enable_next    = (beat_sof && cfg_valid) ? cfg_enable : enable;
    assign slice_in_order = beat_slice == {beat_count, 1'b0};
    assign slice_first    = beat_slice == 4'd0;

    always_comb begin
        state_next     = state;
        begin_row      = 1'b0;
        take_beat      = 1'b0;
        sequence_error = 1'b0;

        if (beat_valid) begin
            case (state)
                WAIT_FRAME: begin
                    begin_row = beat_sof;
                end
                IN_ROW: begin
                    if (beat_row_start) begin
                        begin_row      = 1'b1;
                        sequence_error = 1'b1;
                    end else if (slice_in_order) begin
                        take_beat = 1'b1;
                        if (beat_count == 3'd5 && column == 9'd511) begin
                            state_next = START_DUE;
                        end
                    end else begin
                        sequence_error = 1'b1;
                        state_next     = DISCARD;
                    end
                end
                START_DUE: begin
                    if (beat_row_start) begin
                        begin_row = 1'b1;
                    end else begin
                        sequence_error = 1'b1;
                        state_next     = DISCARD;
                    end
                end
                default: begin
                    begin_row = beat_row_start;
                end
            endcase

            // Row start
            if (begin_row) begin
                if (!enable_next) begin
                    state_next = WAIT_FRAME;
                end else if (slice_first) begin
                    state_next = IN_ROW;
                end else begin
                    sequence_error = 1'b1;
                    state_next     = DISCARD;
                end
            end
        end

        // A reset of clk_core abandons the row group, and capture then
        // waits for the next frame start without flagging an error.
        if (!core_ready) begin
            state_next     = WAIT_FRAME;
            begin_row      = 1'b0;
            take_beat      = 1'b0;
            sequence_error = 1'b0;
        end
    end

    assign open_row   = begin_row && enable_next && slice_first;
    assign use_beat   = open_row || take_beat;
    assign beat_index = open_row ? 3'd0 : beat_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= WAIT_FRAME;
            enable     <= 1'b0;
            par_inject <= 1'b0;
            beat_count <= 3'd0;
            column     <= 9'd0;
            frame_flag <= 1'b0;
        end else begin
            state <= state_next;

            // Configuration at each frame start
            if (beat_valid && beat_sof && cfg_valid) begin
                enable     <= cfg_enable;
                par_inject <= cfg_par_inject;
            end

            // Beat and column position
            if (open_row) begin
                beat_count <= 3'd1;
                column     <= 9'd0;
                frame_flag <= beat_sof;
            end else if (take_beat) begin
                if (beat_count == 3'd5) begin
                    beat_count <= 3'd0;
                    column     <= column + 9'd1;
                end else begin
                    beat_count <= beat_count + 3'd1;
                end
            end
        end
    end

    // ----------------------------------------------------------
    //  Word packing
    // ----------------------------------------------------------

    // Beats 0 and 3 are held whole, beats 1 and 4 close a word and hold
    // their upper sample, beats 2 and 5 close a word from that sample.
    logic [19:0] hold;
    logic        word_ready;
    logic        word_from_hold;
    logic [29:0] samples;
    logic [1:0]  index_next;

    assign word_from_hold = (beat_index == 3'd1) || (beat_index == 3'd4);
    assign word_ready     = use_beat && (word_from_hold || beat_index == 3'd2 || beat_index == 3'd5);

    always_comb begin
        if (word_from_hold) begin
            samples = {beat_data[9:0], hold[19:10], hold[9:0]};
        end else begin
            samples = {beat_data[19:10], beat_data[9:0], hold[9:0]};
        end
    end

    always_comb begin
        case (beat_index)
            3'd1:    index_next = 2'd0;
            3'd2:    index_next = 2'd1;
            3'd4:    index_next = 2'd2;
            default: index_next = 2'd3;
        endcase
    end

    always_ff @(posedge clk) begin
        if (use_beat && (beat_index == 3'd0 || beat_index == 3'd3)) begin
            hold <= beat_data;
        end else if (use_beat && word_from_hold) begin
            hold[9:0] <= beat_data[19:10];
        end
    end

    // Parity bits, bit 30 inverted under injection
    always_ff @(posedge clk) begin
        if (word_ready) begin
            word_data[29:0] <= samples;
            word_data[30]   <= (^samples[14:0]) ^ par_inject;
            word_data[31]   <= ^samples[29:15];
            word_column     <= column;
            word_index      <= index_next;
        end
    end

    // ----------------------------------------------------------
    //  Word and row markers
    // ----------------------------------------------------------

    // Every protocol error loses a row group, whether it was open, cut
    // short, or never opened for want of a good row start. row_abort
    // marks each loss, and row_frame_start with it says that the lost
    // row group began a frame, so the writer can carry both flags on.
    logic row_last_next;
    logic row_start_next;
    logic lost_frame_start;

    assign row_start_next   = word_ready && beat_index == 3'd1 && column == 9'd0;
    assign row_last_next    = word_ready && beat_index == 3'd5 && column == 9'd511;
    assign lost_frame_start = (state == IN_ROW && frame_flag) || (begin_row && enable_next && !slice_first && beat_sof);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid      <= 1'b0;
            row_start       <= 1'b0;
            row_frame_start <= 1'b0;
            row_last        <= 1'b0;
            row_abort       <= 1'b0;
            ev_proto_error  <= 1'b0;
        end else begin
            word_valid      <= word_ready;
            row_start       <= row_start_next;
            row_frame_start <= (row_start_next && frame_flag) || (sequence_error && lost_frame_start);
            row_last        <= row_last_next;
            row_abort       <= sequence_error;
            ev_proto_error  <= sequence_error;
        end
    end

endmodule
