// ==============================================================
//  gdr_ctrl_tb.sv | registers and crossings unit bench
// ==============================================================
`timescale 1ns/1ps

module gdr_ctrl_tb;

    // ==========================================================
    //  Clocks and resets
    // ==========================================================

    localparam real HCLK_PERIOD = 20.0;
    localparam real PIX_PERIOD  = 16.666;
    localparam real CORE_PERIOD = 12.0;
    real            RESET_NS    = 100.0;

    initial void'($value$plusargs("reset_ns=%f", RESET_NS));

    logic hclk     = 1'b0;
    logic clk_pix  = 1'b0;
    logic clk_core = 1'b0;

    initial begin
        #3.7;
        forever #(HCLK_PERIOD / 2) hclk = !hclk;
    end

    initial begin
        #1.3;
        forever #(PIX_PERIOD / 2) clk_pix = !clk_pix;
    end

    initial begin
        #5.9;
        forever #(CORE_PERIOD / 2) clk_core = !clk_core;
    end

    logic hresetn    = 1'b0;
    logic rst_pix_n  = 1'b0;
    logic rst_core_n = 1'b0;

    // ==========================================================
    //  Harness: the control part of the top level
    // ==========================================================

    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize  = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        ahb_irq;

    logic pix_rst_n;
    logic core_rst_n;
    logic pix_ready;
    logic core_ready;
    logic bus_ready;

    gdr_reset_sync u_rst_pix_sync (
        .clk (clk_pix), .rst_async_n (rst_pix_n), .scan_mode (1'b0), .rst_n (pix_rst_n)
    );

    gdr_reset_sync u_rst_core_sync (
        .clk (clk_core), .rst_async_n (rst_core_n), .scan_mode (1'b0), .rst_n (core_rst_n)
    );

    always_ff @(posedge clk_pix or negedge pix_rst_n)
        if (!pix_rst_n) pix_ready <= 1'b0; else pix_ready <= 1'b1;

    always_ff @(posedge clk_core or negedge core_rst_n)
        if (!core_rst_n) core_ready <= 1'b0; else core_ready <= 1'b1;

    always_ff @(posedge hclk or negedge hresetn)
        if (!hresetn) bus_ready <= 1'b0; else bus_ready <= 1'b1;

    logic       pix_cfg_request;
    logic [1:0] pix_cfg_data;
    logic       pix_cfg_acknowledge;
    logic       core_cfg_request;
    logic [9:0] core_cfg_data;
    logic       core_cfg_acknowledge;
    logic       proto_toggle;
    logic       dropped_toggle;
    logic       done_toggle;
    logic       parity_toggle;

    gdr_regs #(.N_LANES (4)) u_regs (
        .clk                        (hclk),
        .rst_n                      (hresetn),
        .ahb_hsel                   (ahb_hsel),
        .ahb_haddr                  (ahb_haddr),
        .ahb_htrans                 (ahb_htrans),
        .ahb_hwrite                 (ahb_hwrite),
        .ahb_hsize                  (ahb_hsize),
        .ahb_hwdata                 (ahb_hwdata),
        .ahb_hready                 (ahb_hready),
        .ahb_hreadyout              (ahb_hreadyout),
        .ahb_hresp                  (ahb_hresp),
        .ahb_hrdata                 (ahb_hrdata),
        .ahb_irq                    (ahb_irq),
        .pix_ready_async            (pix_ready),
        .core_ready_async           (core_ready),
        .pix_cfg_request            (pix_cfg_request),
        .pix_cfg_data               (pix_cfg_data),
        .pix_cfg_acknowledge_async  (pix_cfg_acknowledge),
        .core_cfg_request           (core_cfg_request),
        .core_cfg_data              (core_cfg_data),
        .core_cfg_acknowledge_async (core_cfg_acknowledge),
        .proto_error_toggle_async   (proto_toggle),
        .dropped_toggle_async       (dropped_toggle),
        .done_toggle_async          (done_toggle),
        .parity_error_toggle_async  (parity_toggle)
    );

    logic       pix_cfg_valid;
    logic [1:0] pix_cfg;
    logic       core_cfg_valid;
    logic [9:0] core_cfg;

    gdr_cfg_rx #(.WIDTH (2), .RESET_VALUE (2'b00)) u_pix_cfg_rx (
        .clk (clk_pix), .rst_n (pix_rst_n),
        .request_async (pix_cfg_request), .request_data_async (pix_cfg_data),
        .ready_async (bus_ready),
        .cfg_valid (pix_cfg_valid), .cfg_data (pix_cfg), .acknowledge (pix_cfg_acknowledge)
    );

    gdr_cfg_rx #(.WIDTH (10), .RESET_VALUE (10'h040)) u_core_cfg_rx (
        .clk (clk_core), .rst_n (core_rst_n),
        .request_async (core_cfg_request), .request_data_async (core_cfg_data),
        .ready_async (bus_ready),
        .cfg_valid (core_cfg_valid), .cfg_data (core_cfg), .acknowledge (core_cfg_acknowledge)
    );

    logic ev_proto   = 1'b0;
    logic ev_dropped = 1'b0;
    logic ev_done    = 1'b0;
    logic ev_parity  = 1'b0;

    gdr_event_tx #(.SPACING (3), .QUEUE_WIDTH (1)) u_proto_tx (
        .clk (clk_pix), .rst_n (pix_rst_n), .event_pulse (ev_proto), .ready_async (bus_ready), .toggle (proto_toggle)
    );
    gdr_event_tx #(.SPACING (3), .QUEUE_WIDTH (4)) u_dropped_tx (
        .clk (clk_pix), .rst_n (pix_rst_n), .event_pulse (ev_dropped), .ready_async (bus_ready), .toggle (dropped_toggle)
    );
    gdr_event_tx #(.SPACING (3), .QUEUE_WIDTH (1)) u_done_tx (
        .clk (clk_pix), .rst_n (pix_rst_n), .event_pulse (ev_done), .ready_async (bus_ready), .toggle (done_toggle)
    );
    gdr_event_tx #(.SPACING (4), .QUEUE_WIDTH (1)) u_parity_tx (
        .clk (clk_core), .rst_n (core_rst_n), .event_pulse (ev_parity), .ready_async (bus_ready), .toggle (parity_toggle)
    );

    // ==========================================================
    //  Checks
    // ==========================================================

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %0t: %s", $time, message);
    endtask

    // Held configuration data must be stable for two receiver cycles
    // before the receiver takes it.
    realtime pix_data_changed  = 0;
    realtime core_data_changed = 0;

    logic [1:0] pix_data_last;
    logic [9:0] core_data_last;

    always @(pix_cfg_data) begin
        if (pix_cfg_data !== pix_data_last) pix_data_changed = $realtime;
        pix_data_last = pix_cfg_data;
    end

    always @(core_cfg_data) begin
        if (core_cfg_data !== core_data_last) core_data_changed = $realtime;
        core_data_last = core_cfg_data;
    end

    always @(negedge clk_pix)
        if (pix_rst_n && u_pix_cfg_rx.requested && ($realtime + PIX_PERIOD / 2 - pix_data_changed < 2 * PIX_PERIOD))
            fail("pix configuration taken while it moved");

    always @(negedge clk_core)
        if (core_rst_n && u_core_cfg_rx.requested && ($realtime + CORE_PERIOD / 2 - core_data_changed < 2 * CORE_PERIOD))
            fail("core configuration taken while it moved");

    // Acknowledge only for an open request
    always @(negedge hclk) begin
        if (hresetn && u_regs.u_pix_cfg_tx.acknowledged && !u_regs.u_pix_cfg_tx.busy)
            fail("pix acknowledge without request");
        if (hresetn && u_regs.u_core_cfg_tx.acknowledged && !u_regs.u_core_cfg_tx.busy)
            fail("core acknowledge without request");
    end

    // Toggle levels seen by hclk
    realtime proto_changed   = 0;
    realtime dropped_changed = 0;
    realtime done_changed    = 0;
    realtime parity_changed  = 0;

    always @(proto_toggle) begin
        if (pix_rst_n && bus_ready && $realtime - proto_changed < 2 * HCLK_PERIOD) fail("proto toggle level too short");
        proto_changed = $realtime;
    end
    always @(dropped_toggle) begin
        if (pix_rst_n && bus_ready && $realtime - dropped_changed < 2 * HCLK_PERIOD) fail("dropped toggle level too short");
        dropped_changed = $realtime;
    end
    always @(done_toggle) begin
        if (pix_rst_n && bus_ready && $realtime - done_changed < 2 * HCLK_PERIOD) fail("done toggle level too short");
        done_changed = $realtime;
    end
    always @(parity_toggle) begin
        if (core_rst_n && bus_ready && $realtime - parity_changed < 2 * HCLK_PERIOD) fail("parity toggle level too short");
        parity_changed = $realtime;
    end

    // Fixed response
    always @(posedge hclk)
        if (!ahb_hreadyout || ahb_hresp)
            fail("response not OKAY with zero wait states");

    // Interrupt
    always @(negedge hclk)
        if (hresetn && ahb_irq !== |(u_regs.status & u_regs.irq_enable))
            fail("ahb_irq differs from STATUS and IRQ_ENABLE");

    // Collisions reached
    int collide_status_clear = 0;
    int collide_count_clear  = 0;
    int collide_count_read   = 0;
    int collide_status_read  = 0;

    always @(negedge hclk) begin
        if (u_regs.write_status && u_regs.dropped_event && ahb_hwdata[1]) collide_status_clear++;
        if (u_regs.write_count_done && u_regs.done_event) collide_count_clear++;
        if (u_regs.access && !ahb_hwrite && ahb_haddr == 12'h014 && u_regs.done_event) collide_count_read++;
        if (u_regs.access && !ahb_hwrite && ahb_haddr == 12'h00C && u_regs.dropped_event) collide_status_read++;
    end

    // Events held and then dropped because the ready flag fell
    int held_dropped = 0;
    string phase = "start";

    always @(negedge hclk) begin
        if (u_regs.u_proto_error_sync.event_held && !u_regs.u_proto_error_sync.partner_ready) begin held_dropped++; $display("note: held proto at %0t", $time); end
        if (u_regs.u_dropped_sync.event_held && !u_regs.u_dropped_sync.partner_ready) begin held_dropped++; $display("note: held dropped at %0t in %s", $time, phase); end
        if (u_regs.u_done_sync.event_held && !u_regs.u_done_sync.partner_ready) begin held_dropped++; $display("note: held done at %0t in %s", $time, phase); end
        if (u_regs.u_parity_error_sync.event_held && !u_regs.u_parity_error_sync.partner_ready) begin held_dropped++; $display("note: held parity at %0t in %s", $time, phase); end
    end

    // ==========================================================
    //  Bus master
    // ==========================================================

    localparam logic [11:0] ID         = 12'h000;
    localparam logic [11:0] CTRL       = 12'h004;
    localparam logic [11:0] AMP_MIN    = 12'h008;
    localparam logic [11:0] STATUS     = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;
    localparam logic [11:0] CNT_DONE   = 12'h014;
    localparam logic [11:0] CNT_DROP   = 12'h018;
    localparam logic [11:0] CNT_PARITY = 12'h01C;

    typedef struct {
        logic        sel;
        logic [1:0]  trans;
        logic        write;
        logic [11:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        logic        ready;
    } transfer_t;

    function automatic transfer_t wr(input logic [11:0] addr, input logic [31:0] data);
        transfer_t t;
        t.sel = 1'b1; t.trans = 2'b10; t.write = 1'b1; t.addr = addr; t.size = 3'd2; t.wdata = data; t.ready = 1'b1;
        return t;
    endfunction

    function automatic transfer_t rd(input logic [11:0] addr);
        transfer_t t;
        t.sel = 1'b1; t.trans = 2'b10; t.write = 1'b0; t.addr = addr; t.size = 3'd2; t.wdata = '0; t.ready = 1'b1;
        return t;
    endfunction

    logic [31:0] read_back [$];

    // Runs transfers back to back from the current cycle: the address
    // phase of one is the data phase of the one before. The call must
    // start 1 ns after a rising edge of hclk and returns there.
    task automatic run(input transfer_t transfers [$]);
        transfer_t previous;
        bit        has_previous = 0;
        read_back.delete();
        for (int i = 0; i <= transfers.size(); i++) begin
            if (i < transfers.size()) begin
                ahb_hsel   = transfers[i].sel;
                ahb_htrans = transfers[i].trans;
                ahb_hwrite = transfers[i].write;
                ahb_haddr  = transfers[i].addr;
                ahb_hsize  = transfers[i].size;
                ahb_hready = transfers[i].ready;
            end else begin
                ahb_hsel   = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwrite = 1'b0;
                ahb_haddr  = 12'hFFC;
                ahb_hready = 1'b1;
            end
            ahb_hwdata = has_previous ? previous.wdata : 32'hDEAD_BEEF;
            @(negedge hclk);
            if (has_previous && previous.sel && previous.ready && previous.trans[1] && !previous.write)
                read_back.push_back(ahb_hrdata);
            @(posedge hclk);
            #1;
            if (i < transfers.size()) begin
                previous     = transfers[i];
                has_previous = 1;
            end
        end
        ahb_hwdata = 32'hDEAD_BEEF;
    endtask

    task automatic sync_bus;
        @(posedge hclk);
        #1;
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data);
        sync_bus();
        run('{wr(addr, data)});
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
        sync_bus();
        run('{rd(addr)});
        if (read_back[0] !== expected)
            fail($sformatf("%s: read %03h gave %08h, expected %08h", what, addr, read_back[0], expected));
    endtask

    task automatic idle_bus(input int cycles);
        repeat (cycles) @(posedge hclk);
        #1;
    endtask

    // ==========================================================
    //  Event sources
    // ==========================================================

    // A pulse every gap cycles, gap 1 being every cycle
    task automatic pix_pulses(input int which, input int count, input int gap);
        for (int n = 0; n < count; n++) begin
            @(posedge clk_pix);
            #1;
            case (which)
                0: ev_proto   = 1'b1;
                1: ev_dropped = 1'b1;
                default: ev_done = 1'b1;
            endcase
            if (gap > 1) begin
                @(posedge clk_pix);
                #1;
                ev_proto   = 1'b0;
                ev_dropped = 1'b0;
                ev_done    = 1'b0;
                repeat (gap - 2) @(posedge clk_pix);
            end
        end
        @(posedge clk_pix);
        #1;
        ev_proto   = 1'b0;
        ev_dropped = 1'b0;
        ev_done    = 1'b0;
    endtask

    task automatic core_pulses(input int count, input int gap);
        for (int n = 0; n < count; n++) begin
            @(posedge clk_core);
            #1;
            ev_parity = 1'b1;
            if (gap > 1) begin
                @(posedge clk_core);
                #1;
                ev_parity = 1'b0;
                repeat (gap - 2) @(posedge clk_core);
            end
        end
        @(posedge clk_core);
        #1;
        ev_parity = 1'b0;
    endtask

    // ==========================================================
    //  Resets
    // ==========================================================

    // hresetn leaves reset 1 ns after an hclk edge, as a bus reset
    // controller releases it. The other two are released at any time.
    task automatic reset_bus(input real length);
        hresetn = 1'b0;
        #(length);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    task automatic reset_pix(input real length);
        rst_pix_n = 1'b0;
        #(length);
        rst_pix_n = 1'b1;
    endtask

    task automatic reset_core(input real length);
        rst_core_n = 1'b0;
        #(length);
        rst_core_n = 1'b1;
    endtask

    task automatic reset_all(input real length);
        fork
            reset_bus(length);
            reset_pix(length);
            reset_core(length);
        join
    endtask

    task automatic settle;
        #2000;
        sync_bus();
    endtask

    task automatic expect_copies(input string what);
        if (!pix_cfg_valid || pix_cfg !== {u_regs.ctrl_par_inject, u_regs.ctrl_enable})
            fail($sformatf("%s: pix copy %0b/%02b against CTRL %02b", what, pix_cfg_valid, pix_cfg,
                 {u_regs.ctrl_par_inject, u_regs.ctrl_enable}));
        if (!core_cfg_valid || core_cfg !== u_regs.amp_min)
            fail($sformatf("%s: core copy %0b/%03h against AMP_MIN %03h", what, core_cfg_valid, core_cfg,
                 u_regs.amp_min));
    endtask

    // ==========================================================
    //  Tests
    // ==========================================================

    task automatic test_reset_values;
        expect_read(ID,         32'h6D72_0104, "ID");
        expect_read(CTRL,       32'h0000_0000, "CTRL reset");
        expect_read(AMP_MIN,    32'h0000_0040, "AMP_MIN reset");
        expect_read(STATUS,     32'h0000_0000, "STATUS reset");
        expect_read(IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE reset");
        expect_read(CNT_DONE,   32'h0000_0000, "CNT_DONE reset");
        expect_read(CNT_DROP,   32'h0000_0000, "CNT_DROP reset");
        expect_read(CNT_PARITY, 32'h0000_0000, "CNT_PARITY reset");
        if (ahb_irq) fail("irq after reset");
    endtask

    task automatic test_access;
        transfer_t t;

        // Read and write of the RW registers, write mask of each
        write(CTRL, 32'hFFFF_FFFF);
        expect_read(CTRL, 32'h3, "CTRL mask");
        write(AMP_MIN, 32'hFFFF_FFFF);
        expect_read(AMP_MIN, 32'h3FF, "AMP_MIN mask");
        write(IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_read(IRQ_ENABLE, 32'h7, "IRQ_ENABLE mask");
        write(IRQ_ENABLE, 32'h0);
        write(ID, 32'h0);
        expect_read(ID, 32'h6D72_0104, "ID is read-only");

        // Unmapped addresses and aliasing through the byte address
        write(12'h020, 32'h3);
        write(12'h804, 32'h0);
        expect_read(CTRL, 32'h3, "write to 0x804 ignored");
        expect_read(12'h020, 32'h0, "unmapped 0x020");
        expect_read(12'hFFC, 32'h0, "unmapped 0xFFC");
        expect_read(12'h006, 32'h3, "byte address 0x006 reads CTRL");

        // Transfer qualifiers
        t = wr(CTRL, 32'h0); t.trans = 2'b00; sync_bus(); run('{t});
        t = wr(CTRL, 32'h0); t.trans = 2'b01; sync_bus(); run('{t});
        t = wr(CTRL, 32'h0); t.sel = 1'b0;    sync_bus(); run('{t});
        t = wr(CTRL, 32'h0); t.ready = 1'b0;  sync_bus(); run('{t});
        expect_read(CTRL, 32'h3, "IDLE, BUSY, unselected and stalled writes ignored");
        t = wr(CTRL, 32'h1); t.trans = 2'b11; t.size = 3'd0; sync_bus(); run('{t});
        expect_read(CTRL, 32'h1, "SEQ byte write takes the whole word");
        t = rd(CTRL); t.trans = 2'b00; sync_bus(); run('{t, rd(CTRL)});
        if (read_back.size() != 1 || read_back[0] !== 32'h1) fail("read after IDLE");
        if (ahb_hrdata !== 32'h0) fail("hrdata not zero outside a read data phase");

        // Back to back: a read in the data phase of a write to the same
        // register shows the value before the write
        sync_bus();
        run('{wr(AMP_MIN, 32'h155), rd(AMP_MIN), rd(AMP_MIN), wr(CTRL, 32'h2), rd(CTRL), wr(AMP_MIN, 32'h0AA)});
        if (read_back[0] !== 32'h3FF) fail($sformatf("read under write gave %08h", read_back[0]));
        if (read_back[1] !== 32'h155) fail($sformatf("read after write gave %08h", read_back[1]));
        if (read_back[2] !== 32'h1)   fail($sformatf("CTRL read under write gave %08h", read_back[2]));
        expect_read(AMP_MIN, 32'h0AA, "AMP_MIN after burst");
        expect_read(CTRL, 32'h2, "CTRL after burst");
    endtask

    task automatic test_configuration;
        transfer_t burst [$];
        settle();
        expect_copies("after burst");

        // Writes faster than the handshake: the last value wins
        sync_bus();
        burst = '{wr(CTRL, 1), wr(CTRL, 3), wr(AMP_MIN, 10'h3FF), wr(CTRL, 0), wr(AMP_MIN, 10'h001), wr(CTRL, 2),
                  wr(AMP_MIN, 10'h123)};
        run(burst);
        settle();
        expect_copies("after fast writes");

        for (int n = 0; n < 20; n++) begin
            write(CTRL, $urandom_range(0, 3));
            idle_bus($urandom_range(0, 12));
            write(AMP_MIN, $urandom_range(0, 1023));
        end
        settle();
        expect_copies("after random writes");
    endtask

    task automatic test_status_and_counters;
        write(STATUS, 32'h7);
        write(CNT_DONE, 0);
        write(CNT_DROP, 0);
        write(CNT_PARITY, 0);
        expect_read(STATUS, 0, "STATUS clear");

        // Each event sets its bit and counts
        pix_pulses(0, 1, 1);
        settle();
        expect_read(STATUS, 32'h1, "PROTO_ERR");
        pix_pulses(1, 1, 1);
        settle();
        expect_read(STATUS, 32'h3, "DROPPED");
        expect_read(CNT_DROP, 1, "CNT_DROP one");
        core_pulses(1, 1);
        settle();
        expect_read(STATUS, 32'h7, "PARITY_ERR");
        expect_read(CNT_PARITY, 1, "CNT_PARITY one");
        pix_pulses(2, 5, 40);
        settle();
        expect_read(CNT_DONE, 5, "CNT_DONE five");
        expect_read(STATUS, 32'h7, "done sets no status");

        // Write one to clear, bit by bit
        write(STATUS, 32'h2);
        expect_read(STATUS, 32'h5, "W1C DROPPED");
        write(STATUS, 32'hFFFF_FFF8);
        expect_read(STATUS, 32'h5, "W1C of zeros");
        write(STATUS, 32'h5);
        expect_read(STATUS, 32'h0, "W1C rest");

        // Interrupt enables
        write(IRQ_ENABLE, 32'h2);
        pix_pulses(0, 1, 1);
        settle();
        if (ahb_irq) fail("irq from a disabled bit");
        pix_pulses(1, 1, 1);
        settle();
        if (!ahb_irq) fail("irq missing");
        write(STATUS, 32'h2);
        idle_bus(1);
        if (ahb_irq) fail("irq after clear");
        write(STATUS, 32'h7);
        write(IRQ_ENABLE, 32'h7);
        core_pulses(1, 1);
        settle();
        if (!ahb_irq) fail("irq from parity missing");
        write(STATUS, 32'h7);
        write(IRQ_ENABLE, 32'h0);

        // Event rates at the limit
        write(CNT_DROP, 0);
        write(CNT_PARITY, 0);
        write(CNT_DONE, 0);
        pix_pulses(1, 22, 1);
        settle();
        expect_read(CNT_DROP, 22, "22 drops in consecutive cycles");
        pix_pulses(1, 200, 3);
        settle();
        expect_read(CNT_DROP, 222, "drops three cycles apart");
        core_pulses(300, 8);
        settle();
        expect_read(CNT_PARITY, 300, "parity one slot apart");
        fork
            pix_pulses(2, 100, 3);
            pix_pulses(0, 300, 1);
        join
        settle();
        expect_read(CNT_DONE, 100, "done three cycles apart");
        expect_read(STATUS, 32'h7, "status after bursts");
        write(STATUS, 32'h7);

        // A burst beyond the queue is counted short, never over
        write(CNT_DROP, 0);
        pix_pulses(1, 60, 1);
        settle();
        sync_bus();
        run('{rd(CNT_DROP)});
        if (read_back[0] < 15 || read_back[0] > 60)
            fail($sformatf("drop burst of 60 counted %0d", read_back[0]));
        $display("note: a burst of 60 drops in consecutive cycles counted %0d", read_back[0]);
        write(STATUS, 32'h7);

        // Wrap at 16 bits
        write(CNT_DONE, 0);
        pix_pulses(2, 65537, 3);
        settle();
        expect_read(CNT_DONE, 1, "CNT_DONE wraps");
        write(CNT_DONE, 0);
    endtask

    // Waits until the hclk receiver of a done or dropped event has its
    // edge in the synchronized toggle, 1 ns after the rising edge. The
    // event pulse is then high two cycles later.
    task automatic wait_done_edge;
        do begin
            @(posedge hclk);
            #1;
        end while (u_regs.u_done_sync.toggle_sync == u_regs.u_done_sync.toggle_seen);
    endtask

    task automatic wait_dropped_edge;
        do begin
            @(posedge hclk);
            #1;
        end while (u_regs.u_dropped_sync.toggle_sync == u_regs.u_dropped_sync.toggle_seen);
    endtask

    task automatic test_collisions;
        write(STATUS, 32'h7);
        write(CNT_DONE, 0);
        write(CNT_DROP, 0);

        // Set and clear of STATUS.DROPPED in one cycle: the event wins
        fork
            pix_pulses(1, 1, 1);
            begin
                wait_dropped_edge();
                run('{wr(STATUS, 32'h2)});
            end
        join
        expect_read(STATUS, 32'h2, "set and clear in one cycle");
        expect_read(CNT_DROP, 1, "drop counted once");

        // A clear one cycle after the set clears
        fork
            pix_pulses(1, 1, 1);
            begin
                wait_dropped_edge();
                idle_bus(1);
                run('{wr(STATUS, 32'h2)});
            end
        join
        expect_read(STATUS, 32'h0, "clear after set");

        // Clear and increment of a counter in one cycle read 1
        pix_pulses(2, 3, 40);
        settle();
        expect_read(CNT_DONE, 3, "three done");
        fork
            pix_pulses(2, 1, 1);
            begin
                wait_done_edge();
                run('{wr(CNT_DONE, 32'h0)});
            end
        join
        expect_read(CNT_DONE, 1, "clear and increment in one cycle");

        // A read whose address phase meets the increment shows the old count
        fork
            pix_pulses(2, 1, 1);
            begin
                wait_done_edge();
                idle_bus(1);
                run('{rd(CNT_DONE), rd(CNT_DONE)});
            end
        join
        if (read_back[0] !== 32'h1 || read_back[1] !== 32'h2)
            fail($sformatf("read during increment gave %0d then %0d", read_back[0], read_back[1]));

        // A read whose address phase meets the set of a STATUS bit
        write(STATUS, 32'h7);
        fork
            pix_pulses(1, 1, 1);
            begin
                wait_dropped_edge();
                idle_bus(1);
                run('{rd(STATUS), rd(STATUS)});
            end
        join
        if (read_back[0] !== 32'h0 || read_back[1] !== 32'h2)
            fail($sformatf("STATUS read during set gave %0h then %0h", read_back[0], read_back[1]));
        write(STATUS, 32'h7);
        write(CNT_DONE, 0);
        write(CNT_DROP, 0);
        if (collide_status_clear != 1 || collide_count_clear != 1 || collide_count_read != 1 || collide_status_read != 1)
            fail($sformatf("collisions reached %0d %0d %0d %0d", collide_status_clear, collide_count_clear,
                 collide_count_read, collide_status_read));
    endtask

    // A reset of one domain alone, started at each offset from a
    // configuration write, with every event toggle left at 1 before it.
    task automatic reset_case(input int which, input real offset);
        int          done_before;
        logic [1:0]  ctrl_value;
        logic [9:0]  amp_value;
        phase = $sformatf("reset_case %0d %0.1f", which, offset);

        // Odd event counts leave every toggle at 1
        write(STATUS, 32'h7);
        write(CNT_DONE, 0);
        write(CNT_DROP, 0);
        write(CNT_PARITY, 0);
        fork
            pix_pulses(0, 1, 1);
            pix_pulses(1, 1, 1);
            pix_pulses(2, 1, 1);
            core_pulses(1, 1);
        join
        settle();
        write(STATUS, 32'h7);
        write(CNT_DONE, 0);
        write(CNT_DROP, 0);
        write(CNT_PARITY, 0);
        settle();

        ctrl_value = 2'($urandom);
        amp_value  = 10'($urandom);
        sync_bus();
        run('{wr(CTRL, 32'(ctrl_value)), wr(AMP_MIN, 32'(amp_value))});
        #(offset);
        case (which)
            0: reset_bus(RESET_NS);
            1: reset_pix(RESET_NS);
            2: reset_core(RESET_NS);
            default: reset_all(RESET_NS);
        endcase

        // First transfer after the end of hresetn
        if (which == 0 || which == 3) begin
            if ($urandom_range(0, 1) == 0) begin
                run('{wr(IRQ_ENABLE, 32'h5)});
                run('{rd(IRQ_ENABLE)});
                if (read_back[0] !== 32'h5) fail($sformatf("first write after hresetn lost at offset %0.1f", offset));
            end else begin
                run('{rd(ID)});
                if (read_back[0] !== 32'h6D72_0104) fail($sformatf("first read after hresetn lost at offset %0.1f", offset));
            end
            write(IRQ_ENABLE, 0);
        end

        settle();
        expect_copies($sformatf("reset %0d at %0.1f ns", which, offset));
        if (which == 0 || which == 3) begin
            if (u_regs.ctrl_enable || u_regs.amp_min != 10'h040) fail("hresetn left CTRL or AMP_MIN");
        end else if ({u_regs.ctrl_par_inject, u_regs.ctrl_enable} != ctrl_value || u_regs.amp_min != amp_value) begin
            fail("registers changed by a reset of another domain");
        end

        // No phantom event from the toggles that fell
        expect_read(STATUS, 0, $sformatf("phantom status after reset %0d at %0.1f ns", which, offset));
        expect_read(CNT_DONE, 0, "phantom done");
        expect_read(CNT_DROP, 0, "phantom drop");
        expect_read(CNT_PARITY, 0, "phantom parity");

        // The handshakes work again
        sync_bus();
        run('{wr(CTRL, 32'(~ctrl_value)), wr(AMP_MIN, 32'(~amp_value))});
        fork
            pix_pulses(2, 3, 5);
            core_pulses(2, 8);
        join
        settle();
        expect_copies("after reset, next write");
        done_before = 3;
        expect_read(CNT_DONE, 32'(done_before), "events after reset");
        expect_read(CNT_PARITY, 2, "parity after reset");
    endtask

    // An event in flight when a domain resets is either counted or lost,
    // never counted twice.
    task automatic reset_event_case(input int which, input real offset);
        phase = $sformatf("reset_event_case %0d %0.1f", which, offset);
        write(CNT_DONE, 0);
        write(CNT_PARITY, 0);
        settle();
        fork
            pix_pulses(2, 1, 1);
            core_pulses(1, 1);
            begin
                #(offset);
                case (which)
                    0: reset_bus(RESET_NS);
                    1: reset_pix(RESET_NS);
                    default: reset_core(RESET_NS);
                endcase
            end
        join
        settle();
        sync_bus();
        run('{rd(CNT_DONE), rd(CNT_PARITY)});
        if (read_back[0] > 1 || read_back[1] > 1)
            fail($sformatf("event in flight counted %0d/%0d at reset %0d, %0.1f ns", read_back[0], read_back[1],
                 which, offset));
        write(STATUS, 32'h7);
    endtask

    task automatic test_resets;
        for (int which = 0; which < 4; which++) begin
            for (int step = 0; step < 70; step++) begin
                reset_case(which, 3.7 * step);
            end
        end
        // Resets of the event senders just before an hclk edge, where the
        // toggle and the ready flag can resolve one cycle apart
        for (int step = 0; step < 240; step++) begin
            reset_case(1 + step % 2, 17.0 + 0.1 * (step % 30));
        end
        for (int which = 0; which < 3; which++) begin
            for (int step = 0; step < 70; step++) begin
                reset_event_case(which, 2.9 * step);
            end
        end
    endtask

    // A domain in reset takes no bus transfer
    task automatic test_transfer_in_reset;
        write(CTRL, 32'h1);
        hresetn = 1'b0;
        sync_bus();
        run('{wr(CTRL, 32'h3), wr(AMP_MIN, 32'h3FF)});
        #(RESET_NS);
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        expect_read(CTRL, 32'h0, "write during hresetn");
        expect_read(AMP_MIN, 32'h40, "write during hresetn");
        settle();
        expect_copies("after hresetn");
    endtask

    // Latency from the edge that ends a write's data phase to the copy,
    // and to the end of the handshake
    task automatic test_latency;
        realtime pix_min = 1e9, pix_max = 0, core_min = 1e9, core_max = 0, round_max = 0;
        realtime event_min = 1e9, event_max = 0, parity_min = 1e9, parity_max = 0;
        realtime written, now_ns;
        logic [1:0] ctrl_value;
        logic [9:0] amp_value;
        for (int n = 0; n < 60; n++) begin
            ctrl_value = pix_cfg + 2'd1;
            amp_value  = core_cfg + 10'd1;
            #($urandom_range(0, 40));
            sync_bus();
            run('{wr(CTRL, 32'(ctrl_value)), wr(AMP_MIN, 32'(amp_value))});
            written = $realtime - 1.0 - HCLK_PERIOD;
            fork
                begin
                    wait (pix_cfg == ctrl_value);
                    now_ns = $realtime - written;
                    if (now_ns < pix_min) pix_min = now_ns;
                    if (now_ns > pix_max) pix_max = now_ns;
                end
                begin
                    wait (core_cfg == amp_value);
                    now_ns = $realtime - (written + HCLK_PERIOD);
                    if (now_ns < core_min) core_min = now_ns;
                    if (now_ns > core_max) core_max = now_ns;
                end
            join
            wait (!u_regs.u_pix_cfg_tx.busy && !u_regs.u_core_cfg_tx.busy && !u_regs.u_pix_cfg_tx.pending
                  && !u_regs.u_core_cfg_tx.pending);
            now_ns = $realtime - written;
            if (now_ns > round_max) round_max = now_ns;
        end
        $display("note: write to copy in clk_pix %0.1f to %0.1f ns, in clk_core %0.1f to %0.1f ns, handshake done by %0.1f ns",
                 pix_min, pix_max, core_min, core_max, round_max);

        write(STATUS, 32'h7);
        for (int n = 0; n < 60; n++) begin
            #($urandom_range(0, 40));
            @(posedge clk_pix);
            #1;
            ev_dropped = 1'b1;
            written = $realtime - 1.0;
            @(posedge clk_pix);
            #1;
            ev_dropped = 1'b0;
            wait (u_regs.status[1]);
            now_ns = $realtime - (written + PIX_PERIOD);
            if (now_ns < event_min) event_min = now_ns;
            if (now_ns > event_max) event_max = now_ns;
            write(STATUS, 32'h2);

            #($urandom_range(0, 40));
            @(posedge clk_core);
            #1;
            ev_parity = 1'b1;
            written = $realtime - 1.0;
            @(posedge clk_core);
            #1;
            ev_parity = 1'b0;
            wait (u_regs.status[2]);
            now_ns = $realtime - (written + CORE_PERIOD);
            if (now_ns < parity_min) parity_min = now_ns;
            if (now_ns > parity_max) parity_max = now_ns;
            write(STATUS, 32'h4);
        end
        $display("note: event edge to STATUS: clk_pix %0.1f to %0.1f ns, clk_core %0.1f to %0.1f ns",
                 event_min, event_max, parity_min, parity_max);
        write(CNT_DROP, 0);
        write(CNT_PARITY, 0);
    endtask

    // ==========================================================
    //  Sequence
    // ==========================================================

    initial begin
        #(RESET_NS);
        rst_pix_n  = 1'b1;
        rst_core_n = 1'b1;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        settle();
        test_reset_values();
        expect_copies("after power-up");
        test_access();
        test_configuration();
        test_latency();
        test_status_and_counters();
        test_collisions();
        test_transfer_in_reset();
        test_resets();
        $display("note: %0d events held and dropped as the partner's ready flag fell", held_dropped);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #100ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
