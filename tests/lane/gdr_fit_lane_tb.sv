// ==============================================================
//  gdr_fit_lane_tb.sv | fit-lane unit bench against model vectors
// ==============================================================

`timescale 1ns / 1ps

module gdr_fit_lane_tb;

    parameter int N_LANES = 4;

    localparam int PERIOD   = 8 * N_LANES;
    localparam int CAPACITY = 8192;

    // ----------------------------------------------------------
    //  Design under test
    // ----------------------------------------------------------

    logic        clk = 1'b0;
    logic        rst_n;
    logic        start;
    logic [29:0] issue_word;
    logic [3:0]  issue_flags;
    logic [9:0]  amp_min;
    logic        result_valid;
    logic [63:0] result_record;

    gdr_fit_lane #(
        .N_LANES (N_LANES)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .start         (start),
        .issue_word    (issue_word),
        .issue_flags   (issue_flags),
        .amp_min       (amp_min),
        .result_valid  (result_valid),
        .result_record (result_record)
    );

    always #6 clk = !clk;

    // ----------------------------------------------------------
    //  Vectors and expected records
    // ----------------------------------------------------------

    logic [255:0] vectors [CAPACITY];
    int           pixel_count;
    int           latency;
    int           seed;
    string        vector_file;
    string        test_name;

    longint unsigned expected_record [$];
    longint          expected_cycle  [$];
    longint          cycle;
    int              compared;
    int              mismatches;
    int              idle_slots;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ----------------------------------------------------------
    //  Result monitor
    // ----------------------------------------------------------

    always @(negedge clk) begin
        if (rst_n && result_valid) begin
            if (expected_record.size() == 0) begin
                $display("ERROR cycle %0d: result with no pixel in flight", cycle);
                mismatches++;
            end else begin
                if (cycle != expected_cycle[0]) begin
                    $display("ERROR pixel %0d: result at cycle %0d, expected %0d",
                             compared, cycle, expected_cycle[0]);
                    mismatches++;
                end else if (result_record != expected_record[0]) begin
                    $display("ERROR pixel %0d: record %016x, expected %016x",
                             compared, result_record, expected_record[0]);
                    mismatches++;
                end
                compared++;
                void'(expected_record.pop_front());
                void'(expected_cycle.pop_front());
            end
        end
        if ((expected_cycle.size() != 0) && (cycle > expected_cycle[0])) begin
            $display("ERROR pixel %0d: no result at cycle %0d", compared, expected_cycle[0]);
            mismatches++;
            compared++;
            void'(expected_record.pop_front());
            void'(expected_cycle.pop_front());
        end
    end

    // ----------------------------------------------------------
    //  Issue
    // ----------------------------------------------------------

    // Drive the shared issue bus with noise outside the pixel's own cycles,
    // as the other lanes' words pass on it.
    task automatic idle_cycle();
        @(negedge clk);
        start       = 1'b0;
        issue_word  = 30'($urandom());
        issue_flags = 4'($urandom());
        amp_min     = 10'($urandom());
    endtask

    task automatic issue_pixel(input int index);
        logic [255:0] entry;
        entry = vectors[index];
        @(negedge clk);
        expected_record.push_back({entry[135:132], entry[251:192]});
        expected_cycle.push_back(cycle + longint'(latency));
        start       = 1'b1;
        issue_word  = entry[29:0];
        issue_flags = entry[135:132];
        amp_min     = entry[129:120];
        for (int word = 1; word < 4; word++) begin
            @(negedge clk);
            start       = 1'b0;
            issue_word  = entry[30*word +: 30];
            issue_flags = 4'($urandom());
            amp_min     = 10'($urandom());
        end
        for (int filler = 4; filler < PERIOD; filler++) begin
            idle_cycle();
        end
    endtask

    // Mostly back-to-back slots, with skipped slots of one and two, and
    // now and then a long idle time that stops the lane's clock.
    function automatic int slots_skipped();
        int draw;
        draw = $urandom_range(0, 99);
        if (draw < 70) begin
            return 0;
        end else if (draw < 85) begin
            return 1;
        end else if (draw < 97) begin
            return 2;
        end else begin
            return $urandom_range(3, 12);
        end
    endfunction

    // ----------------------------------------------------------
    //  Main
    // ----------------------------------------------------------

    initial begin
        cycle      = 0;
        compared   = 0;
        mismatches = 0;
        idle_slots = 0;
        start       = 1'b0;
        issue_word  = '0;
        issue_flags = '0;
        amp_min     = '0;
        rst_n       = 1'b0;

        if (!$value$plusargs("latency=%d", latency)) begin
            $display("BENCH FAIL: +latency not given");
            $finish;
        end
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("BENCH FAIL: +vectors not given");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "vectors";
        end
        void'($urandom(seed));

        for (int index = 0; index < CAPACITY; index++) begin
            vectors[index] = '1;
        end
        $readmemh(vector_file, vectors);
        pixel_count = 0;
        while ((pixel_count < CAPACITY) && (vectors[pixel_count][191:136] == '0)) begin
            pixel_count++;
        end
        if (pixel_count == 0) begin
            $display("BENCH FAIL: no vectors in %s", vector_file);
            $finish;
        end

        // Reset, then a first start at a random cycle
        repeat (3) idle_cycle();
        rst_n = 1'b1;
        repeat ($urandom_range(1, 2 * PERIOD)) idle_cycle();

        if (test_name == "bad_spacing") begin
            // Two starts half a period apart must trip the lane's assertion.
            issue_pixel(0);
            repeat (PERIOD / 2) idle_cycle();
            issue_pixel(1);
            repeat (4 * latency) idle_cycle();
        end else begin
            for (int index = 0; index < pixel_count; index++) begin
                issue_pixel(index);
                repeat (slots_skipped()) begin
                    idle_slots++;
                    repeat (PERIOD) idle_cycle();
                end
            end
            repeat (latency + 2 * PERIOD) idle_cycle();
        end

        if (expected_record.size() != 0) begin
            $display("ERROR: %0d pixels never returned", expected_record.size());
            mismatches += expected_record.size();
        end
        $display("lane N_LANES=%0d L=%0d %s: %0d pixels compared, %0d skipped slots, %0d mismatches",
                 N_LANES, latency, vector_file, compared, idle_slots, mismatches);
        if ((mismatches == 0) && (compared == pixel_count)) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(12.0 * 64 * CAPACITY * PERIOD);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
