// ==============================================================
//  gdr_lb_write.sv | bank select, write bus, row-group done
// ==============================================================

module gdr_lb_write (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         word_valid,
    input  logic [31:0]  word_data,
    input  logic [8:0]   word_column,
    input  logic [1:0]   word_index,
    input  logic         row_start,
    input  logic         row_frame_start,
    input  logic         row_last,
    input  logic         row_abort,
    output logic [7:0]   sram_wen,
    output logic [71:0]  sram_waddr,
    output logic [255:0] sram_wdata,
    output logic         done_toggle,
    output logic         done_bank,
    output logic         done_frame_start,
    output logic         done_dropped,
    input  logic [1:0]   release_toggle_async,
    input  logic         core_ready_async,
    output logic         ev_rg_done,
    output logic         ev_rg_dropped
);

    // ----------------------------------------------------------
    //  Bank release from clk_core
    // ----------------------------------------------------------

    logic [1:0] release_event;
    logic [1:0] core_ready_seen;
    logic       core_ready;

    for (genvar bank = 0; bank < 2; bank++) begin : release_rx
        gdr_event_sync u_release_sync (
            .clk           (clk),
            .rst_n         (rst_n),
            .toggle_async  (release_toggle_async[bank]),
            .ready_async   (core_ready_async),
            .partner_ready (core_ready_seen[bank]),
            .event_pulse   (release_event[bank])
        );
    end

    // The two ready synchronizers may resolve a cycle apart, so the
    // partner counts as ready only once both see it.
    assign core_ready = &core_ready_seen;

    // ----------------------------------------------------------
    //  Bank select at each row start
    // ----------------------------------------------------------

    logic [1:0] bank_busy;
    logic       row_open;
    logic       open_bank;
    logic       open_frame_start;
    logic       open_dropped;
    logic       wait_frame;
    logic       pending_frame_start;
    logic       pending_dropped;

    logic [1:0] bank_free;
    logic       start_seen;
    logic       take_bank;
    logic       drop_row;
    logic       new_bank;
    logic       lost;
    logic       abandon;
    logic       accept;
    logic       word_bank;
    logic       finish;

    assign bank_free  = ~bank_busy | release_event;
    assign start_seen = word_valid && row_start && core_ready && (!wait_frame || row_frame_start);
    assign take_bank  = start_seen && (bank_free != 2'b00);
    assign drop_row   = start_seen && (bank_free == 2'b00);
    assign new_bank   = !bank_free[0];
    // A row group that carries the frame start and is lost before it
    // takes a bank still begins the frame, so it ends the wait.
    assign lost       = row_abort && core_ready && (!wait_frame || row_frame_start);
    assign abandon    = lost && row_open;
    assign accept     = take_bank || (word_valid && !row_start && row_open && core_ready);
    assign word_bank  = take_bank ? new_bank : open_bank;
    assign finish     = accept && row_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_busy           <= 2'b00;
            row_open            <= 1'b0;
            open_bank           <= 1'b0;
            open_frame_start    <= 1'b0;
            open_dropped        <= 1'b0;
            wait_frame          <= 1'b1;
            pending_frame_start <= 1'b0;
            pending_dropped     <= 1'b0;
            ev_rg_dropped       <= 1'b0;
        end else if (!core_ready) begin
            bank_busy           <= 2'b00;
            row_open            <= 1'b0;
            wait_frame          <= 1'b1;
            pending_frame_start <= 1'b0;
            pending_dropped     <= 1'b0;
            ev_rg_dropped       <= 1'b0;
        end else begin
            ev_rg_dropped <= drop_row;

            // Bank states
            for (int bank = 0; bank < 2; bank++) begin
                if (take_bank && new_bank == bank[0]) begin
                    bank_busy[bank] <= 1'b1;
                end else if (release_event[bank] || (abandon && open_bank == bank[0])) begin
                    bank_busy[bank] <= 1'b0;
                end
            end

            // Open row group
            if (take_bank) begin
                row_open   <= 1'b1;
                open_bank  <= new_bank;
                wait_frame <= 1'b0;
            end else if (finish || abandon) begin
                row_open <= 1'b0;
            end

            if (lost) begin
                wait_frame <= 1'b0;
            end

            // Frame-start and dropped flags owed to the next done
            if (take_bank) begin
                open_frame_start    <= pending_frame_start || row_frame_start;
                open_dropped        <= pending_dropped;
                pending_frame_start <= 1'b0;
                pending_dropped     <= 1'b0;
            end else if (drop_row) begin
                pending_frame_start <= pending_frame_start || row_frame_start;
                pending_dropped     <= 1'b1;
            end else if (abandon) begin
                pending_frame_start <= open_frame_start || row_frame_start;
                pending_dropped     <= 1'b1;
            end else if (lost) begin
                pending_frame_start <= pending_frame_start || row_frame_start;
                pending_dropped     <= 1'b1;
            end
        end
    end

    // ----------------------------------------------------------
    //  Write bus, one stage per macro column
    // ----------------------------------------------------------

    logic [3:0] bus_valid;
    logic [3:0] bus_last;
    logic [2:0] bus_stripe  [4];
    logic [8:0] bus_address [4];
    logic [31:0] bus_data   [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_valid <= 4'b0000;
            bus_last  <= 4'b0000;
        end else begin
            bus_valid <= {bus_valid[2:0], accept};
            bus_last  <= {bus_last[2:0], finish} & {4{core_ready}};
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            bus_stripe[0]  <= word_column[8:6];
            bus_address[0] <= {word_bank, word_column[5:0], word_index};
            bus_data[0]    <= word_data;
        end
        for (int column = 1; column < 4; column++) begin
            if (bus_valid[column-1]) begin
                bus_stripe[column]  <= bus_stripe[column-1];
                bus_address[column] <= bus_address[column-1];
                bus_data[column]    <= bus_data[column-1];
            end
        end
    end

    // ----------------------------------------------------------
    //  Staging registers at the macro pins
    // ----------------------------------------------------------

    // Stripe k sits in macro column k mod 4, south row for 0-3, north
    // row for 4-7.
    for (genvar stripe = 0; stripe < 8; stripe++) begin : staging
        localparam int COLUMN = stripe % 4;

        logic select;

        assign select = bus_valid[COLUMN] && bus_stripe[COLUMN] == 3'(stripe);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sram_wen[stripe] <= 1'b0;
            end else begin
                sram_wen[stripe] <= select;
            end
        end

        always_ff @(posedge clk) begin
            if (select) begin
                sram_waddr[9*stripe +: 9]  <= bus_address[COLUMN];
                sram_wdata[32*stripe +: 32] <= bus_data[COLUMN];
            end
        end
    end

    // ----------------------------------------------------------
    //  Row-group done
    // ----------------------------------------------------------

    // The toggle moves one cycle after the edge at which macro 7 takes
    // the last word, so the word is in the array before clk_core can
    // see the done. The fields change at finish, long before that.
    logic last_staged;
    logic last_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_staged      <= 1'b0;
            last_written     <= 1'b0;
            done_toggle      <= 1'b0;
            done_bank        <= 1'b0;
            done_frame_start <= 1'b0;
            done_dropped     <= 1'b0;
            ev_rg_done       <= 1'b0;
        end else if (!core_ready) begin
            last_staged  <= 1'b0;
            last_written <= 1'b0;
            done_toggle  <= 1'b0;
            ev_rg_done   <= 1'b0;
        end else begin
            last_staged  <= bus_valid[3] && bus_last[3];
            last_written <= last_staged;
            done_toggle  <= done_toggle ^ last_written;
            ev_rg_done   <= last_written;

            if (finish) begin
                done_bank        <= word_bank;
                done_frame_start <= open_frame_start;
                done_dropped     <= open_dropped;
            end
        end
    end

endmodule
