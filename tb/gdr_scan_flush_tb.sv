// ==============================================================
//  gdr_scan_flush_tb.sv | scan shift flush through every chain
// ==============================================================

`timescale 1ns/1ps

module gdr_scan_flush_tb;

    localparam int  CHAINS     = 10;
    localparam int  MARKER     = 6;
    localparam int  TAIL       = 64;
    localparam int  MAX_CYCLES = 4096;
    localparam real PERIOD     = 40.0;
    localparam real DRIVE      = 10.0;
    localparam real STROBE     = 28.0;

    // ==========================================================
    //  Tester side
    // ==========================================================

    logic       clk_scan = 1'b0;
    logic [9:0] scan_in  = '0;
    wire  [9:0] scan_out;

    always #(PERIOD / 2) clk_scan = ~clk_scan;

    // Functional clocks stand still and the resets are held high, so
    // only clk_scan moves the flops, through the three clock muxes.
    gdr u_dut (
        .clk_pix       (1'b0),
        .rst_pix_n     (1'b1),
        .pix_valid     (1'b0),
        .pix_data      (20'd0),
        .pix_slice     (4'd0),
        .pix_sor       (1'b0),
        .pix_sof       (1'b0),
        .clk_core      (1'b0),
        .rst_core_n    (1'b1),
        .dma_valid     (),
        .dma_data      (),
        .dma_ready     (1'b0),
        .hclk          (1'b0),
        .hresetn       (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .ahb_hrdata    (),
        .ahb_irq       (),
        .clk_scan      (clk_scan),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ==========================================================
    //  Pattern
    // ==========================================================

    // Bit t of chain k's stream: a marker 1, k in four bits and 0, then
    // 0011 repeated. No shifted copy of a stream matches it, and the
    // marker names the chain, so a short, long or crossed chain shows as
    // a mismatch.
    function automatic logic pattern_bit(input int chain, input int index);
        if (index == 0)
            return 1'b1;
        if (index <= 4)
            return chain[4 - index];
        if (index == 5)
            return 1'b0;
        return ((index - MARKER) % 4) >= 2;
    endfunction

    // ==========================================================
    //  Flush
    // ==========================================================

    int   length   [CHAINS];
    logic observed [CHAINS][MAX_CYCLES];
    int   longest;
    int   cycles;
    int   failures;

    initial begin
        failures = 0;
        longest  = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int given;
            given = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
                $display("chain %0d: no length given (+length%0d=N)", chain, chain);
                $display("BENCH FAIL");
                $finish;
            end
            length[chain] = given;
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = longest + MARKER + TAIL;
        if (cycles > MAX_CYCLES) begin
            $display("chain of %0d flops exceeds the bench's %0d cycles", longest, MAX_CYCLES);
            $display("BENCH FAIL");
            $finish;
        end

        // Inputs change DRIVE after the edge and outputs are strobed
        // STROBE after it, as the tester does. After edge c, scan_out
        // of a chain of L flops holds bit c - L of its stream.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk_scan);
            #(DRIVE);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern_bit(chain, cycle);
            #(STROBE - DRIVE);
            for (int chain = 0; chain < CHAINS; chain++)
                observed[chain][cycle] = scan_out[chain];
        end

        // Expected length, and the length that the stream shows
        $display("%-6s %8s %9s %6s %11s %8s  %s", "chain", "length", "measured", "bits", "mismatches", "unknown", "result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int mismatches;
            int unknown;
            int measured;
            mismatches = 0;
            unknown    = 0;
            for (int cycle = length[chain]; cycle < cycles; cycle++) begin
                if (observed[chain][cycle] !== 1'b0 && observed[chain][cycle] !== 1'b1)
                    unknown++;
                else if (observed[chain][cycle] !== pattern_bit(chain, cycle - length[chain]))
                    mismatches++;
            end
            measured = -1;
            for (int delay = 0; delay < cycles - MARKER && measured < 0; delay++) begin
                bit match;
                match = 1'b1;
                for (int cycle = delay; cycle < cycles && match; cycle++)
                    if (observed[chain][cycle] !== pattern_bit(chain, cycle - delay))
                        match = 1'b0;
                if (match)
                    measured = delay;
            end
            if (mismatches > 0 || unknown > 0 || measured != length[chain])
                failures++;
            $display("%-6d %8d %9d %6d %11d %8d  %s", chain, length[chain], measured, cycles - length[chain],
                     mismatches, unknown, (mismatches > 0 || unknown > 0 || measured != length[chain]) ? "FAIL" : "PASS");
        end

        $display("shifted %0d cycles of clk_scan at %0.1f ns", cycles, PERIOD);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // A stuck clock or a zero-delay loop ends the run as a failure.
    initial begin
        #(PERIOD * (MAX_CYCLES + 100));
        $display("time-out");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
