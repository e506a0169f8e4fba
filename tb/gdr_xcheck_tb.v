// ==============================================================
//  gdr_xcheck_tb.v | four-state output check after reset
// ==============================================================

`timescale 1ns/1ps

module gdr_xcheck_tb;

    // ==========================================================
    //  Settings
    // ==========================================================

    parameter real    CORE_PERIOD  = 12.0;
    parameter real    PIX_PERIOD   = 16.666;
    parameter real    BUS_PERIOD   = 20.0;
    parameter real    RESET_NS     = 100.0;
    parameter real    INPUT_DELAY  = 1.0;
    parameter real    POWER_UP_NS  = 50.0;
    parameter integer CHECK_CYCLES = 400;
    parameter real    LIMIT_NS     = 20000.0;

    // ==========================================================
    //  Ports and design
    // ==========================================================

    reg         clk_pix    = 1'b0;
    reg         rst_pix_n  = 1'b1;
    reg         pix_valid  = 1'b0;
    reg  [19:0] pix_data   = 20'd0;
    reg  [3:0]  pix_slice  = 4'd0;
    reg         pix_sor    = 1'b0;
    reg         pix_sof    = 1'b0;
    reg         clk_core   = 1'b0;
    reg         rst_core_n = 1'b1;
    wire        dma_valid;
    wire [63:0] dma_data;
    reg         dma_ready  = 1'b0;
    reg         hclk       = 1'b0;
    reg         hresetn    = 1'b1;
    reg         ahb_hsel   = 1'b0;
    reg  [11:0] ahb_haddr  = 12'd0;
    reg  [1:0]  ahb_htrans = 2'b00;
    reg         ahb_hwrite = 1'b0;
    reg  [2:0]  ahb_hsize  = 3'b010;
    reg  [31:0] ahb_hwdata = 32'd0;
    reg         ahb_hready = 1'b1;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire        ahb_irq;
    reg         clk_scan   = 1'b0;
    reg         scan_mode  = 1'b0;
    reg         scan_en    = 1'b0;
    reg  [9:0]  scan_in    = 10'd0;
    wire [9:0]  scan_out;

    gdr dut (
        .clk_pix       (clk_pix),
        .rst_pix_n     (rst_pix_n),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_slice     (pix_slice),
        .pix_sor       (pix_sor),
        .pix_sof       (pix_sof),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .dma_valid     (dma_valid),
        .dma_data      (dma_data),
        .dma_ready     (dma_ready),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .clk_scan      (clk_scan),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ==========================================================
    //  Clocks
    // ==========================================================

    // Start phases differ so that no two domains share an edge
    initial begin
        #(0.7);
        forever begin
            clk_core = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk_core = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    initial begin
        #(3.1);
        forever begin
            clk_pix = 1'b1;
            #(PIX_PERIOD / 2.0);
            clk_pix = 1'b0;
            #(PIX_PERIOD / 2.0);
        end
    end

    initial begin
        #(5.3);
        forever begin
            hclk = 1'b1;
            #(BUS_PERIOD / 2.0);
            hclk = 1'b0;
            #(BUS_PERIOD / 2.0);
        end
    end

    // ==========================================================
    //  Unknown bits of a bus
    // ==========================================================

    function integer unknown_bits;
        input [63:0] value;
        input integer width;
        integer i;
        begin
            unknown_bits = 0;
            for (i = 0; i < width; i = i + 1) begin
                if (value[i] === 1'bx || value[i] === 1'bz) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    // ==========================================================
    //  Checks on the falling edge of each output's clock
    // ==========================================================

    reg     checking = 1'b0;
    integer core_samples = 0;
    integer bus_samples  = 0;

    integer valid_bad     = 0;
    integer readyout_bad  = 0;
    integer resp_bad      = 0;
    integer irq_bad       = 0;
    real    valid_first   = 0.0;
    real    readyout_first = 0.0;
    real    resp_first    = 0.0;
    real    irq_first     = 0.0;

    integer data_unknown_most  = 0;
    integer rdata_unknown_most = 0;
    integer scan_unknown_most  = 0;

    always @(negedge clk_core) begin
        if (checking) begin
            core_samples = core_samples + 1;
            if (dma_valid !== 1'b0 && dma_valid !== 1'b1) begin
                if (valid_bad == 0) valid_first = $realtime;
                valid_bad = valid_bad + 1;
            end
            if (unknown_bits(dma_data, 64) > data_unknown_most) begin
                data_unknown_most = unknown_bits(dma_data, 64);
            end
            if (unknown_bits({54'd0, scan_out}, 10) > scan_unknown_most) begin
                scan_unknown_most = unknown_bits({54'd0, scan_out}, 10);
            end
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            bus_samples = bus_samples + 1;
            if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
                if (readyout_bad == 0) readyout_first = $realtime;
                readyout_bad = readyout_bad + 1;
            end
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
                if (resp_bad == 0) resp_first = $realtime;
                resp_bad = resp_bad + 1;
            end
            if (ahb_irq !== 1'b0 && ahb_irq !== 1'b1) begin
                if (irq_bad == 0) irq_first = $realtime;
                irq_bad = irq_bad + 1;
            end
            if (unknown_bits({32'd0, ahb_hrdata}, 32) > rdata_unknown_most) begin
                rdata_unknown_most = unknown_bits({32'd0, ahb_hrdata}, 32);
            end
        end
    end

    // ==========================================================
    //  Results
    // ==========================================================

    integer failures = 0;

    task report;
        input [8*16-1:0] name;
        input integer    bad;
        input integer    samples;
        input [8*8-1:0]  clock;
        input real       first;
        begin
            if (samples == 0) begin
                $display("FAIL  %-14s no sample taken on %0s", name, clock);
                failures = failures + 1;
            end else if (bad != 0) begin
                $display("FAIL  %-14s unknown in %0d of %0d samples on %0s, first at %0.3f ns", name, bad, samples, clock, first);
                failures = failures + 1;
            end else begin
                $display("PASS  %-14s known in all %0d samples on %0s", name, samples, clock);
            end
        end
    endtask

    // ==========================================================
    //  Sequence
    // ==========================================================

    // Every flop starts unknown and the clocks run before the resets are
    // asserted. All three resets fall 1 ns after an hclk edge and are
    // held for the minimum length, a whole number of hclk periods, so
    // hresetn also rises 1 ns after an hclk edge as the bus requires.
    initial begin
        #(POWER_UP_NS);
        @(posedge hclk);
        #(INPUT_DELAY);
        $display("info  before reset dma_valid %b, ahb_irq %b, dma_data %0d and ahb_hrdata %0d bits unknown",
                 dma_valid, ahb_irq, unknown_bits(dma_data, 64), unknown_bits({32'd0, ahb_hrdata}, 32));
        rst_pix_n  = 1'b0;
        rst_core_n = 1'b0;
        hresetn    = 1'b0;
        #(RESET_NS);
        rst_pix_n  = 1'b1;
        rst_core_n = 1'b1;
        hresetn    = 1'b1;
        $display("info  resets low from %0.3f ns to %0.3f ns", $realtime - RESET_NS, $realtime);
        checking = 1'b1;

        repeat (CHECK_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        #(0.1);
        checking = 1'b0;

        // Information only
        $display("info  dma_data       %0d of 64 bits unknown at the end, at most %0d after reset",
                 unknown_bits(dma_data, 64), data_unknown_most);
        $display("info  ahb_hrdata     %0d of 32 bits unknown at the end, at most %0d after reset",
                 unknown_bits({32'd0, ahb_hrdata}, 32), rdata_unknown_most);
        $display("info  scan_out       %0d of 10 bits unknown at the end, at most %0d after reset",
                 unknown_bits({54'd0, scan_out}, 10), scan_unknown_most);

        report("dma_valid", valid_bad, core_samples, "clk_core", valid_first);
        report("ahb_hreadyout", readyout_bad, bus_samples, "hclk", readyout_first);
        report("ahb_hresp", resp_bad, bus_samples, "hclk", resp_first);
        report("ahb_irq", irq_bad, bus_samples, "hclk", irq_first);

        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d control outputs unknown after reset", failures);
        end
        $finish;
    end

    initial begin
        #(LIMIT_NS);
        $display("XCHECK FAIL: no verdict after %0.0f ns", LIMIT_NS);
        $finish;
    end

endmodule
