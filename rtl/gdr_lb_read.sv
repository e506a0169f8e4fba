// ==============================================================
//  gdr_lb_read.sv | line-buffer read, parity check, slot issue
// ==============================================================

module gdr_lb_read #(
    parameter int N_LANES = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               cfg_valid,
    input  logic [9:0]         cfg_amp_min,
    input  logic               done_toggle_async,
    input  logic               done_bank,
    input  logic               done_frame_start,
    input  logic               done_dropped,
    input  logic               pix_ready_async,
    output logic [1:0]         release_toggle,
    output logic [7:0]         sram_ren,
    output logic [71:0]        sram_raddr,
    input  logic [255:0]       sram_rdata,
    output logic [N_LANES-1:0] lane_start,
    output logic [29:0]        issue_word,
    output logic [3:0]         issue_flags,
    output logic [9:0]         lane_amp_min,
    input  logic               record_pop,
    output logic               ev_parity_error
);

    // ----------------------------------------------------------
    //  Row-group done from clk_pix
    // ----------------------------------------------------------

    logic pix_ready;
    logic done_event;

    gdr_event_sync u_done_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .toggle_async  (done_toggle_async),
        .ready_async   (pix_ready_async),
        .partner_ready (pix_ready),
        .event_pulse   (done_event)
    );

    // ----------------------------------------------------------
    //  Bank queue
    // ----------------------------------------------------------

    // Entry 0 is the row group being read and entry 1 the next one. The
    // writer owns only two banks, so a done never finds both taken.
    logic [1:0] queue_valid;
    logic [1:0] queue_bank;
    logic [1:0] queue_frame_start;
    logic [1:0] queue_dropped;

    logic       request;
    logic       request_last;
    logic       queue_pop;
    logic       queue_to_first;

    assign queue_pop      = request && request_last;
    assign queue_to_first = !queue_valid[0] || (queue_pop && !queue_valid[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid       <= 2'b00;
            queue_bank        <= 2'b00;
            queue_frame_start <= 2'b00;
            queue_dropped     <= 2'b00;
        end else if (!pix_ready) begin
            queue_valid <= 2'b00;
        end else begin
            if (queue_pop) begin
                queue_valid[0]       <= queue_valid[1];
                queue_bank[0]        <= queue_bank[1];
                queue_frame_start[0] <= queue_frame_start[1];
                queue_dropped[0]     <= queue_dropped[1];
                queue_valid[1]       <= 1'b0;
            end

            if (done_event && queue_to_first) begin
                queue_valid[0]       <= 1'b1;
                queue_bank[0]        <= done_bank;
                queue_frame_start[0] <= done_frame_start;
                queue_dropped[0]     <= done_dropped;
            end else if (done_event) begin
                queue_valid[1]       <= 1'b1;
                queue_bank[1]        <= done_bank;
                queue_frame_start[1] <= done_frame_start;
                queue_dropped[1]     <= done_dropped;
            end
        end
    end

    // ----------------------------------------------------------
    //  Read requests, one word per cycle
    // ----------------------------------------------------------

    // A pixel's words are requested only while fewer than two pixels are
    // requested and not yet issued. Its data then lands in the slot whose
    // pixel has been issued and streamed out at least four cycles before.
    logic [8:0] request_column;
    logic [1:0] request_word;
    logic [1:0] outstanding;
    logic       request_slot;
    logic       issue;

    assign request      = pix_ready && queue_valid[0] && (request_word != 2'd0 || outstanding != 2'd2);
    assign request_last = request_column == 9'd511 && request_word == 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_column <= 9'd0;
            request_word   <= 2'd0;
            outstanding    <= 2'd0;
        end else if (!pix_ready) begin
            request_column <= 9'd0;
            request_word   <= 2'd0;
            outstanding    <= 2'd0;
        end else begin
            if (request) begin
                request_word <= request_word + 2'd1;
                if (request_word == 2'd3) begin
                    request_column <= request_column + 9'd1;
                end
            end

            if (request && request_word == 2'd0 && !issue) begin
                outstanding <= outstanding + 2'd1;
            end else if (issue && !(request && request_word == 2'd0)) begin
                outstanding <= outstanding - 2'd1;
            end
        end
    end

    // ----------------------------------------------------------
    //  Request bus, one stage per macro column
    // ----------------------------------------------------------

    // Requests travel east one macro column per cycle and the read data
    // follows them east, so every stripe has the same latency.
    logic [3:0] read_valid;
    logic [3:0] read_last;
    logic [2:0] read_stripe  [4];
    logic [8:0] read_address [4];

    logic       stage_valid  [4];
    logic [2:0] stage_stripe [4];

    always_comb begin
        stage_valid[0]  = request;
        stage_stripe[0] = request_column[8:6];
        for (int column = 1; column < 4; column++) begin
            stage_valid[column]  = read_valid[column-1];
            stage_stripe[column] = read_stripe[column-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 4'b0000;
            read_last  <= 4'b0000;
            sram_ren   <= 8'h00;
        end else if (!pix_ready) begin
            read_valid <= 4'b0000;
            read_last  <= 4'b0000;
            sram_ren   <= 8'h00;
        end else begin
            read_valid <= {read_valid[2:0], request};
            read_last  <= {read_last[2:0], request && request_last};
            for (int stripe = 0; stripe < 8; stripe++) begin
                sram_ren[stripe] <= stage_valid[stripe%4] && stage_stripe[stripe%4] == 3'(stripe);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (request) begin
            read_stripe[0]  <= request_column[8:6];
            read_address[0] <= {queue_bank[0], request_column[5:0], request_word};
        end
        for (int column = 1; column < 4; column++) begin
            if (read_valid[column-1]) begin
                read_stripe[column]  <= read_stripe[column-1];
                read_address[column] <= read_address[column-1];
            end
        end
    end

    for (genvar stripe = 0; stripe < 8; stripe++) begin : read_pins
        assign sram_raddr[9*stripe +: 9] = read_address[stripe%4];
    end

    // ----------------------------------------------------------
    //  Read staging at the dout1 pins
    // ----------------------------------------------------------

    // The macro drives dout1 after the falling edge that follows the
    // read, so the staging register takes it on the next rising edge.
    logic [7:0]  macro_read;
    logic [7:0]  staged_valid;
    logic [31:0] staged [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_read   <= 8'h00;
            staged_valid <= 8'h00;
        end else if (!pix_ready) begin
            macro_read   <= 8'h00;
            staged_valid <= 8'h00;
        end else begin
            macro_read   <= sram_ren;
            staged_valid <= macro_read;
        end
    end

    always_ff @(posedge clk) begin
        for (int stripe = 0; stripe < 8; stripe++) begin
            if (macro_read[stripe]) begin
                staged[stripe] <= sram_rdata[32*stripe +: 32];
            end
        end
    end

    // ----------------------------------------------------------
    //  Collection bus, one stage per macro column
    // ----------------------------------------------------------

    logic [3:0]  collect_valid;
    logic [31:0] collect_data [4];
    logic [31:0] collect_next [4];
    logic [3:0]  collect_load;

    always_comb begin
        for (int column = 0; column < 4; column++) begin
            collect_load[column] = staged_valid[column] || staged_valid[column+4];
            if (staged_valid[column]) begin
                collect_next[column] = staged[column];
            end else if (staged_valid[column+4]) begin
                collect_next[column] = staged[column+4];
            end else if (column > 0) begin
                collect_next[column] = collect_data[column-1];
                collect_load[column] = collect_valid[column-1];
            end else begin
                collect_next[column] = staged[column];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_valid <= 4'b0000;
        end else if (!pix_ready) begin
            collect_valid <= 4'b0000;
        end else begin
            collect_valid <= collect_load;
        end
    end

    always_ff @(posedge clk) begin
        for (int column = 0; column < 4; column++) begin
            if (collect_load[column]) begin
                collect_data[column] <= collect_next[column];
            end
        end
    end

    // ----------------------------------------------------------
    //  Read-ahead buffer, two pixels
    // ----------------------------------------------------------

    logic [29:0] buffer [8];
    logic [1:0]  slot_ready;
    logic [1:0]  slot_parity;
    logic [1:0]  slot_row_start;
    logic [1:0]  slot_frame_start;
    logic [1:0]  slot_dropped;
    logic        write_slot;
    logic [1:0]  write_word;
    logic [2:0]  read_pointer;
    logic [1:0]  stream_left;
    logic        next_slot;
    logic        parity_error;
    logic [31:0] arriving;

    // Slot that issues next, past the pixel still streaming out
    assign next_slot = read_pointer[2] ^ (stream_left != 2'd0);

    assign arriving     = collect_data[3];
    assign parity_error = ((^arriving[14:0]) != arriving[30]) || ((^arriving[29:15]) != arriving[31]);

    always_ff @(posedge clk) begin
        if (collect_valid[3]) begin
            buffer[{write_slot, write_word}] <= arriving[29:0];
        end
    end

    // Slot flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot       <= 1'b0;
            write_word       <= 2'd0;
            request_slot     <= 1'b0;
            slot_ready       <= 2'b00;
            slot_parity      <= 2'b00;
            slot_row_start   <= 2'b00;
            slot_frame_start <= 2'b00;
            slot_dropped     <= 2'b00;
        end else if (!pix_ready) begin
            write_slot   <= next_slot;
            write_word   <= 2'd0;
            request_slot <= next_slot;
            slot_ready   <= 2'b00;
        end else begin
            if (request && request_word == 2'd0) begin
                request_slot                   <= !request_slot;
                slot_row_start[request_slot]   <= request_column == 9'd0;
                slot_frame_start[request_slot] <= request_column == 9'd0 && queue_frame_start[0];
                slot_dropped[request_slot]     <= request_column == 9'd0 && queue_dropped[0];
            end

            if (collect_valid[3]) begin
                write_word <= write_word + 2'd1;
                if (write_word == 2'd0) begin
                    slot_parity[write_slot] <= parity_error;
                end else begin
                    slot_parity[write_slot] <= slot_parity[write_slot] || parity_error;
                end
                if (write_word == 2'd3) begin
                    write_slot <= !write_slot;
                end
            end

            for (int slot = 0; slot < 2; slot++) begin
                if (collect_valid[3] && write_word == 2'd3 && write_slot == slot[0]) begin
                    slot_ready[slot] <= 1'b1;
                end else if (issue && read_pointer[2] == slot[0]) begin
                    slot_ready[slot] <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------
    //  Row-group release
    // ----------------------------------------------------------

    // The toggle moves one cycle after macro 7 took the last read, when
    // the word has left the array.
    logic release_pending;
    logic release_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_pending <= 1'b0;
            release_bank    <= 1'b0;
            release_toggle  <= 2'b00;
        end else if (!pix_ready) begin
            release_pending <= 1'b0;
            release_toggle  <= 2'b00;
        end else begin
            release_pending <= read_valid[3] && read_last[3];
            release_bank    <= read_address[3][8];
            if (release_pending) begin
                release_toggle[release_bank] <= !release_toggle[release_bank];
            end
        end
    end

    // ----------------------------------------------------------
    //  Slot issue
    // ----------------------------------------------------------

    logic [2:0]         phase;
    logic [N_LANES-1:0] slot_owner;
    logic [N_LANES-1:0] next_owner;
    logic [4:0]         credit;
    logic               issue_slot;

    assign issue_slot = read_pointer[2];
    assign next_owner = {slot_owner[N_LANES-2:0], slot_owner[N_LANES-1]};
    assign issue      = pix_ready
                     && phase == 3'd7
                     && slot_ready[issue_slot]
                     && credit != 5'd0
                     && (!slot_frame_start[issue_slot] || cfg_valid);

    // Free-running slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= 3'd0;
            slot_owner <= N_LANES'(1) << (N_LANES - 1);
        end else begin
            phase <= phase + 3'd1;
            if (phase == 3'd7) begin
                slot_owner <= next_owner;
            end
        end
    end

    // Credit for the record FIFO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 5'd16;
        end else if (issue && !record_pop) begin
            credit <= credit - 5'd1;
        end else if (record_pop && !issue) begin
            credit <= credit + 5'd1;
        end
    end

    // Issue and word stream
    // Words 1 to 3 follow word 0 even if clk_pix is reset meanwhile,
    // because the lane has already taken the start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer    <= 3'd0;
            stream_left     <= 2'd0;
            lane_start      <= '0;
            issue_flags     <= 4'd0;
            lane_amp_min    <= 10'd0;
            ev_parity_error <= 1'b0;
        end else begin
            lane_start      <= issue ? next_owner : '0;
            ev_parity_error <= issue && slot_parity[issue_slot];

            if (issue) begin
                read_pointer <= read_pointer + 3'd1;
                stream_left  <= 2'd3;
                issue_flags  <= {slot_dropped[issue_slot], slot_frame_start[issue_slot],
                                 slot_row_start[issue_slot], slot_parity[issue_slot]};
            end else if (stream_left != 2'd0) begin
                read_pointer <= read_pointer + 3'd1;
                stream_left  <= stream_left - 2'd1;
            end

            if (issue && slot_frame_start[issue_slot]) begin
                lane_amp_min <= cfg_amp_min;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue || stream_left != 2'd0) begin
            issue_word <= buffer[read_pointer];
        end
    end

endmodule
