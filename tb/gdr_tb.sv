// ==============================================================
//  gdr_tb.sv | self-checking top-level testbench of gdr
// ==============================================================

`timescale 1ns/1ps

module gdr_tb;

    // ==========================================================
    //  Constants
    // ==========================================================

    localparam int COLUMNS      = 512;
    localparam int BEATS        = 6;
    localparam int DATA_GROUPS  = 6;
    localparam int ALL_GROUPS   = 8;
    localparam int BUDGET       = 4266;
    localparam int SLOT_CYCLES  = 8;
    localparam int DRAIN_CYCLES = 24;
    localparam int MAX_ERRORS   = 25;

    localparam logic [11:0] ID_REG       = 12'h000;
    localparam logic [11:0] CTRL_REG     = 12'h004;
    localparam logic [11:0] AMP_MIN_REG  = 12'h008;
    localparam logic [11:0] STATUS_REG   = 12'h00C;
    localparam logic [11:0] IRQ_EN_REG   = 12'h010;
    localparam logic [11:0] CNT_DONE_REG = 12'h014;
    localparam logic [11:0] CNT_DROP_REG = 12'h018;
    localparam logic [11:0] CNT_PAR_REG  = 12'h01C;

    localparam logic [31:0] ID_VALUE     = 32'h6D72_0104;

    localparam logic [31:0] PROTO_ERR    = 32'h1;
    localparam logic [31:0] DROPPED      = 32'h2;
    localparam logic [31:0] PARITY_ERR   = 32'h4;

    localparam int PARITY_BIT      = 60;
    localparam int ROW_START_BIT   = 61;
    localparam int FRAME_START_BIT = 62;
    localparam int DROPPED_BIT     = 63;

    // Fate of a row group sent to the pixel port
    //   MUST      delivered whole
    //   MAY_DROP  delivered whole, or dropped with the dropped flag on the next
    //   DROP      never delivered, dropped flag and frame start carried on
    //   TRUNCATE  cut by a reset: an exact prefix of it, possibly empty
    //   ABSENT    never captured, so never delivered
    typedef enum int {MUST, MAY_DROP, DROP, TRUNCATE, ABSENT} fate_t;

    // ==========================================================
    //  Ports and design
    // ==========================================================

    logic        clk_pix    = 1'b0;
    logic        rst_pix_n  = 1'b0;
    logic        pix_valid  = 1'b0;
    logic [19:0] pix_data   = '0;
    logic [3:0]  pix_slice  = '0;
    logic        pix_sor    = 1'b0;
    logic        pix_sof    = 1'b0;
    logic        clk_core   = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        dma_valid;
    logic [63:0] dma_data;
    logic        dma_ready  = 1'b0;
    logic        hclk       = 1'b0;
    logic        hresetn    = 1'b0;
    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = '0;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize  = 3'b010;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready = 1'b1;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        ahb_irq;
    logic        clk_scan   = 1'b0;
    logic        scan_mode  = 1'b0;
    logic        scan_en    = 1'b0;
    logic [9:0]  scan_in    = '0;
    logic [9:0]  scan_out;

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
    //  Run options
    // ==========================================================

    string   test_name   = "workload";
    string   case_folder = "tests/cases";
    int      seed        = 1;
    real     core_period = 12.0;
    real     pix_period  = 16.666;
    real     bus_period  = 20.0;
    real     scan_period = 40.0;

    // Reset sweep windows in ns. The done toggle moves 8 clk_pix cycles
    // after the last beat of a row group and reaches clk_core 2 or 3
    // cycles later. The release toggle moves about 53 clk_core cycles
    // before the last record of its row group and reaches clk_pix 3 or 4
    // cycles later.
    real     done_from    = 96.0;
    real     done_to      = 200.0;
    real     release_from = 540.0;
    real     release_to   = 680.0;
    real     sweep_step   = 8.0;

    // ==========================================================
    //  Random numbers
    // ==========================================================

    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    function automatic real random_real(real low, real high);
        return low + (high - low) * real'(random32() % 100000) / 100000.0;
    endfunction

    // ==========================================================
    //  Reporting
    // ==========================================================

    int errors  = 0;
    bit verbose = 1'b0;

    function automatic string now();
        return $sformatf("%0.3f ns", $realtime);
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("ERROR at %s [%s] %s", now(), test_name, message);
        end
        if (errors == MAX_ERRORS) begin
            $display("BENCH FAIL: %0d errors in %s, stopped", errors, test_name);
            $finish;
        end
    endtask

    task automatic note(input string message);
        $display("note  at %s [%s] %s", now(), test_name, message);
    endtask

    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        end
        $finish;
    endtask

    // ==========================================================
    //  Clocks
    // ==========================================================

    real  core_phase;
    real  pix_phase;
    real  bus_phase;
    bit   functional_clocks = 1'b1;
    real  input_delay       = 1.0;
    logic pix_timing;
    logic core_timing;
    logic bus_timing;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
        repeat (4) void'(random32());
        void'($value$plusargs("period_ns=%f", core_period));
        core_phase = random_real(0.0, core_period);
        pix_phase  = random_real(0.0, pix_period);
        bus_phase  = random_real(0.0, bus_period);
    end

    initial begin
        #(0.001);
        #(core_phase);
        forever begin
            clk_core = functional_clocks;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #(0.001);
        #(pix_phase);
        forever begin
            clk_pix = functional_clocks;
            #(pix_period / 2.0);
            clk_pix = 1'b0;
            #(pix_period / 2.0);
        end
    end

    initial begin
        #(0.001);
        #(bus_phase);
        forever begin
            hclk = functional_clocks;
            #(bus_period / 2.0);
            hclk = 1'b0;
            #(bus_period / 2.0);
        end
    end

    initial begin
        forever begin
            #(scan_period / 2.0);
            clk_scan = ~clk_scan;
        end
    end

    // Clocks that time the bench. clk_scan drives every domain in the
    // scan modes, and the functional clocks are then held low.
    assign pix_timing  = scan_mode ? clk_scan : clk_pix;
    assign core_timing = scan_mode ? clk_scan : clk_core;
    assign bus_timing  = scan_mode ? clk_scan : hclk;

    longint core_cycle = 0;

    always @(posedge core_timing) begin
        core_cycle <= core_cycle + 1;
    end

    // ==========================================================
    //  Workload and expected records
    // ==========================================================

    logic [119:0] pixel_memory   [0:ALL_GROUPS*COLUMNS-1];
    logic [63:0]  records_a64    [0:DATA_GROUPS*COLUMNS-1];
    logic [63:0]  records_a200   [0:DATA_GROUPS*COLUMNS-1];

    task automatic load_cases();
        for (int i = 0; i < DATA_GROUPS * COLUMNS; i++) begin
            records_a64[i]  = '1;
            records_a200[i] = '1;
            pixel_memory[i] = 'x;
        end
        $readmemh({case_folder, "/workload.pix.hex"}, pixel_memory, 0, DATA_GROUPS * COLUMNS - 1);
        $readmemh({case_folder, "/workload_a64.rec.hex"}, records_a64);
        $readmemh({case_folder, "/workload_a200.rec.hex"}, records_a200);

        // A short or missing file leaves the fill values in place
        for (int i = 0; i < DATA_GROUPS * COLUMNS; i++) begin
            if ($isunknown(pixel_memory[i]) || records_a64[i][63:60] != 4'd0 || records_a200[i][63:60] != 4'd0) begin
                fail($sformatf("test case files in %s are missing or short at line %0d", case_folder, i));
                finish_bench();
            end
        end
    endtask

    function automatic logic [63:0] model_record(int data, int amp, int column);
        int index = data * COLUMNS + column;
        bit exact;
        if (data >= DATA_GROUPS) begin
            return clearing_record(pixel_memory[index], amp, exact);
        end
        return (amp == 200) ? records_a200[index] : records_a64[index];
    endfunction

    // ==========================================================
    //  Clearing-mode profiles
    // ==========================================================

    // Row groups from DATA_GROUPS on are built here. In each profile the
    // first return is clipped or has D <= 0, so the residual is cleared,
    // and the samples fall away from the run and then tie or rise at a
    // chosen slice. What is left holds at most one nonzero sample, and
    // every logarithm that the record needs is exact, so the fit rules
    // give the record without the tables. Each profile fills four
    // columns in a row, one for each lane.
    localparam int FULL_SCALE = 1023;

    int           shape [12];
    logic [119:0] profiles [$];

    function automatic int exact_log(int x, inout bit exact);
        if (x == 0 || x == 1) begin
            return 0;
        end
        if (x == 513) begin
            return 2304;
        end
        for (int e = 1; e < 10; e++) begin
            if (x == (1 << e)) begin
                return 256 * e;
            end
        end
        exact = 1'b0;
        return 0;
    endfunction

    // The lowest logarithm with the leading one of x
    function automatic int least_log(int x);
        int e = 0;
        while ((x >> (e + 1)) != 0) begin
            e++;
        end
        return 256 * e;
    endfunction

    // X(256 e) = 2^e, since TX[0] = 2,048
    function automatic int power_of(int exponent, inout bit exact);
        if (exponent < 0 || exponent % 256 != 0 || exponent > 256 * 11) begin
            exact = 1'b0;
            return 0;
        end
        return 1 << (exponent / 256);
    endfunction

    function automatic logic [63:0] clearing_record(logic [119:0] samples, int amp, output bit exact);
        int y [12];
        int r [12];
        int first;
        int last;
        int fit;
        int centre;
        int peak;
        int range1;
        int amp1;
        int range2;
        int amp2;
        bit valid1;
        bit valid2;
        bit edge1;
        bit edge2;
        exact = 1'b1;
        for (int i = 0; i < 12; i++) begin
            y[i] = int'(samples[10*i +: 10]);
        end

        // First fit, clipped or with D <= 0
        first = 0;
        for (int i = 1; i < 12; i++) begin
            if (y[i] > y[first]) begin
                first = i;
            end
        end
        last = first;
        if (y[first] == FULL_SCALE) begin
            while (last < 11 && y[last + 1] == FULL_SCALE) begin
                last++;
            end
            range1 = (first + last) * 2048;
            amp1   = 4095;
            edge1  = first == 0 || last == 11;
        end else begin
            fit    = (first < 1) ? 1 : (first > 10) ? 10 : first;
            centre = exact_log(y[fit], exact);
            if (2 * centre - least_log(y[fit - 1]) - least_log(y[fit + 1]) > 0) begin
                exact = 1'b0;
            end
            range1 = 4096 * fit;
            amp1   = power_of(centre, exact);
            edge1  = first == 0 || first == 11;
        end
        valid1 = y[first] != 0 && y[first] >= amp;

        // Residual: the run and the samples falling away from it
        r = y;
        for (int i = first; i <= last; i++) begin
            r[i] = 0;
        end
        for (int i = last + 1; i < 12 && y[i] < y[i - 1]; i++) begin
            r[i] = 0;
        end
        for (int i = first - 1; i >= 0 && y[i] < y[i + 1]; i--) begin
            r[i] = 0;
        end

        // Second fit of one nonzero sample. At an edge slice N = -D and
        // b = 0, so the amplitude is X(0) = 1.
        peak = 0;
        for (int i = 1; i < 12; i++) begin
            if (r[i] > r[peak]) begin
                peak = i;
            end
        end
        for (int i = 0; i < 12; i++) begin
            if (i != peak && r[i] != 0) begin
                exact = 1'b0;
            end
        end
        if (peak == 0 || peak == 11) begin
            range2 = (peak == 0) ? 4096 : 40960;
            amp2   = 1;
            edge2  = 1'b1;
        end else begin
            range2 = 4096 * peak;
            amp2   = power_of(exact_log(r[peak], exact), exact);
            edge2  = 1'b0;
        end
        valid2 = r[peak] != 0 && r[peak] >= amp;

        return {4'd0, valid2 && edge2, valid1 && edge1, valid2, valid1,
                valid2 ? 12'(amp2) : 12'd0, valid2 ? 16'(range2) : 16'd0,
                valid1 ? 12'(amp1) : 12'd0, valid1 ? 16'(range1) : 16'd0};
    endfunction

    // Samples falling by step from slice from outwards, then a tie
    // (ending 0) or a rise (ending 1) to spike, or no spike (ending 2).
    // Slices past the edge are left out.
    task automatic fall_away(int from, int direction, int length, int ending, int spike, int rise, int step);
        int low = (ending == 1) ? spike - rise : spike;
        int at;
        for (int t = 0; t < length; t++) begin
            at = from + direction * t;
            if (at >= 0 && at < 12) begin
                shape[at] = low + (length - 1 - t) * step;
            end
        end
        at = from + direction * length;
        if (ending != 2 && at >= 0 && at < 12) begin
            shape[at] = spike;
        end
    endtask

    task automatic new_shape();
        for (int i = 0; i < 12; i++) begin
            shape[i] = 0;
        end
    endtask

    task automatic add_shape();
        logic [119:0] value;
        bit           exact_low;
        bit           exact_high;
        for (int i = 0; i < 12; i++) begin
            value[10*i +: 10] = 10'(shape[i]);
        end
        void'(clearing_record(value, 64, exact_low));
        void'(clearing_record(value, 200, exact_high));
        if (!exact_low || !exact_high) begin
            fail($sformatf("bench: profile %h has no exact record", value));
        end
        profiles.push_back(value);
    endtask

    task automatic make_profiles();
        int spikes     [5] = '{64, 128, 256, 512, 513};
        int neighbours [6] = '{0, 1, 2, 4, 8, 16};
        int count = 0;
        int length;
        int run;
        int first;
        int last;
        int peak;
        int direction;
        int spike;

        for (int round = 0; round < 2; round++) begin

            // Clipped runs, the spike above (side 0) or below (side 1)
            for (int side = 0; side < 2; side++) begin
                for (int spot = 0; spot < 12; spot++) begin
                    for (int ending = 0; ending < 2; ending++) begin
                        count++;
                        length = 1 + (count + round) % 3;
                        run    = 1 + (count / 3 + round) % 3;
                        length = (side == 0) ? ((length < spot - 1) ? length : spot - 1)
                                             : ((length < 10 - spot) ? length : 10 - spot);
                        if (length < 1) begin
                            continue;
                        end
                        if (side == 0) begin
                            last  = spot - 1 - length;
                            first = (last - run + 1 > 0) ? last - run + 1 : 0;
                        end else begin
                            first = spot + 1 + length;
                            last  = (first + run - 1 < 11) ? first + run - 1 : 11;
                        end
                        new_shape();
                        for (int i = first; i <= last; i++) begin
                            shape[i] = FULL_SCALE;
                        end
                        direction = (side == 0) ? 1 : -1;
                        fall_away((side == 0) ? last + 1 : first - 1, direction, length, ending,
                                  spikes[count % 5], 1 + count % 4, 29 + 12 * (count % 5));

                        // The other side falls once and stays at zero, or falls to the edge
                        if (round == 0) begin
                            fall_away((side == 0) ? first - 1 : last + 1, -direction, 1, 2, 90 + 53 * (count % 17), 0, 0);
                        end else begin
                            fall_away((side == 0) ? first - 1 : last + 1, -direction, 12, 2, 7 + count % 5, 0, 7);
                        end
                        add_shape();
                    end
                end
            end

            // D = 0 around an interior peak of 513 between two of 512
            for (peak = 1; peak <= 10; peak++) begin
                for (int variant = 0; variant < 4; variant++) begin
                    count++;
                    length = 1 + (count + round) % 3;
                    spike  = spikes[count % 3];
                    new_shape();
                    shape[peak]     = 513;
                    shape[peak - 1] = 512;
                    shape[peak + 1] = (variant == 0) ? 513 : 512;
                    case (variant)
                        1:       fall_away(peak + 2, 1, length, count % 2, spike, 1 + count % 4, 31 + 10 * (count % 4));
                        2:       fall_away(peak - 2, -1, length, count % 2, spike, 1 + count % 4, 31 + 10 * (count % 4));
                        3:       fall_away(peak - 2, -1, 0, 0, 512, 0, 0);
                        default: ;
                    endcase
                    add_shape();
                end
            end

            // D < 0 at an edge peak of 512 with a small neighbour
            for (int top = 0; top < 2; top++) begin
                for (int pick = 0; pick < 6; pick++) begin
                    for (int variant = 0; variant < 2; variant++) begin
                        count++;
                        peak      = (top == 0) ? 0 : 11;
                        direction = (top == 0) ? 1 : -1;
                        new_shape();
                        shape[peak] = 512;
                        shape[peak + direction] = neighbours[pick];
                        length = (neighbours[pick] == 0) ? 1 : (variant + round) % (neighbours[pick] < 3 ? neighbours[pick] + 1 : 3);
                        for (int t = 0; t < length; t++) begin
                            shape[peak + direction * (2 + t)] = (neighbours[pick] == 0) ? 0 : neighbours[pick] - 1 - t;
                        end
                        shape[peak + direction * (2 + length + (count % 4) * variant)] = spikes[count % 3];
                        add_shape();
                    end
                end
            end
        end

        // A clipped run with 1,022 just below it. The downward walk clears
        // that sample only against the first sample of the run.
        for (first = 1; first <= 9; first++) begin
            last = first + first % 2;
            new_shape();
            for (int i = first; i <= last; i++) begin
                shape[i] = FULL_SCALE;
            end
            shape[first - 1] = FULL_SCALE - 1;
            fall_away(last + 1, 1, 1, 0, spikes[first % 5], 0, 0);
            add_shape();
        end

        // Four columns for each profile, so that every lane takes it
        for (int group = 0; group < ALL_GROUPS - DATA_GROUPS; group++) begin
            for (int column = 0; column < COLUMNS; column++) begin
                pixel_memory[(DATA_GROUPS + group) * COLUMNS + column] =
                    profiles[(group * COLUMNS / 4 + column / 4) % profiles.size()];
            end
        end
    endtask

    // ==========================================================
    //  Row-group ledger
    // ==========================================================

    class RowGroup;
        int      serial;
        int      data;
        int      amp;
        bit      parity;
        bit      frame_start;
        fate_t   fate;
        real     last_beat_time;
        longint  last_beat_cycle;
        int      received;
        logic [63:0] first_record;
        real     first_record_time;
        longint  first_record_cycle;
        longint  previous_record_cycle;
        longint  last_record_cycle;
    endclass

    RowGroup ledger [$];

    // ==========================================================
    //  Configuration as written
    // ==========================================================

    bit  config_enable = 1'b0;
    bit  config_parity = 1'b0;
    int  config_amp    = 64;
    real config_time   = 0.0;
    real reset_time    = 0.0;

    // ==========================================================
    //  Pixel stream
    // ==========================================================

    typedef struct {
        int    data;
        bit    sof;
        bit    sor;
        int    columns;
        int    last_beats;
        int    bad_column;
        int    bad_beat;
        int    bad_slice;
        int    gaps;
        fate_t fate;
        bit    fixed;
        int    amp;
    } job_t;

    job_t jobs [$];

    bit  awaiting_frame = 1'b1;
    bit  frame_enabled  = 1'b0;
    bit  frame_parity   = 1'b0;
    int  frame_amp      = 64;
    int  stream_serial  = -1;
    int  stream_column  = 0;
    bit  stream_busy    = 1'b0;

    function automatic job_t row_job(int data, bit sof);
        job_t job;
        job.data       = data % DATA_GROUPS;
        job.sof        = sof;
        job.sor        = 1'b1;
        job.columns    = COLUMNS;
        job.last_beats = BEATS;
        job.bad_column = -1;
        job.bad_beat   = 2;
        job.bad_slice  = 8;
        job.gaps       = 0;
        job.fate       = MUST;
        job.fixed      = 1'b0;
        job.amp        = 64;
        return job;
    endfunction

    // A frame whose fate and AMP_MIN the caller knows from exact timing,
    // without parity injection
    function automatic job_t fixed_job(int data, int columns, int bad_column, fate_t fate, int amp);
        job_t job = row_job(data, 1'b1);
        job.columns    = columns;
        job.bad_column = bad_column;
        job.fate       = fate;
        job.fixed      = 1'b1;
        job.amp        = amp;
        return job;
    endfunction

    task automatic push_frame(int first_data, int count, int gaps = 0);
        for (int i = 0; i < count; i++) begin
            jobs.push_back(row_job(first_data + i, i == 0));
            jobs[jobs.size() - 1].gaps = gaps;
        end
    endtask

    function automatic RowGroup open_row_group(job_t job);
        RowGroup group = new();
        group.serial          = ledger.size();
        group.data            = job.data;
        group.last_beat_time  = 0.0;
        group.received        = 0;
        if (job.sof) begin
            frame_enabled = job.fixed ? job.fate != ABSENT : config_enable;
            frame_parity  = job.fixed ? 1'b0 : config_parity;
            frame_amp     = job.fixed ? job.amp : config_amp;
            awaiting_frame = !frame_enabled;
        end
        group.amp         = frame_amp;
        group.parity      = frame_parity;
        group.frame_start = job.sof;
        group.fate        = job.fate;
        if (job.fixed) begin
            ledger.push_back(group);
            return group;
        end
        if (awaiting_frame || !frame_enabled || rst_pix_n == 1'b0 || rst_core_n == 1'b0 || !(job.sor || job.sof)) begin
            group.fate = ABSENT;
        end else if (job.bad_column >= 0 || job.columns < COLUMNS) begin
            group.fate = DROP;
        end
        ledger.push_back(group);
        return group;
    endfunction

    task automatic check_frame_start_spacing();
        if ($realtime - config_time < 2000.0) begin
            fail("bench: configuration changed less than 2 us before a frame start");
        end
        if ($realtime - reset_time < 2000.0) begin
            fail("bench: a frame start less than 2 us after a reset");
        end
    endtask

    task automatic pixel_stream();
        RowGroup pending = null;
        RowGroup group;
        job_t    job;
        logic [119:0] samples;
        int      slice;

        forever begin
            @(posedge pix_timing);
            if (pending != null) begin
                pending.last_beat_time  = $realtime;
                pending.last_beat_cycle = core_cycle;
                pending = null;
            end
            #(input_delay);
            pix_valid = 1'b0;
            pix_sor   = 1'b0;
            pix_sof   = 1'b0;
            if (jobs.size() == 0) begin
                stream_busy = 1'b0;
                continue;
            end

            stream_busy = 1'b1;
            job = jobs.pop_front();
            if (job.sof && !job.fixed) begin
                check_frame_start_spacing();
            end
            group = open_row_group(job);
            stream_serial = group.serial;
            for (int column = 0; column < job.columns; column++) begin
                stream_column = column;
                samples = pixel_memory[job.data * COLUMNS + column];
                for (int beat = 0; beat < ((column == job.columns - 1) ? job.last_beats : BEATS); beat++) begin
                    if (column != 0 || beat != 0) begin
                        @(posedge pix_timing);
                        #(input_delay);

                        // Idle cycles between beats, gaps in a hundred
                        while (random_range(0, 99) < job.gaps) begin
                            pix_valid = 1'b0;
                            pix_sor   = 1'b0;
                            pix_sof   = 1'b0;
                            @(posedge pix_timing);
                            #(input_delay);
                        end
                    end
                    slice     = 2 * beat;
                    pix_valid = 1'b1;
                    pix_slice = (column == job.bad_column && beat == job.bad_beat) ? 4'(job.bad_slice) : slice[3:0];
                    pix_data  = {samples[10*(slice+1) +: 10], samples[10*slice +: 10]};
                    pix_sor   = (column == 0 && beat == 0) ? job.sor : 1'b0;
                    pix_sof   = (column == 0 && beat == 0) ? job.sof : 1'b0;
                end
            end
            if (job.columns == COLUMNS) begin
                pending = group;
            end
        end
    endtask

    task automatic wait_stream_at(int serial, int column);
        while (stream_serial < serial || (stream_serial == serial && stream_column < column)) begin
            @(posedge pix_timing);
        end
    endtask

    task automatic wait_stream_idle();
        while (stream_busy || jobs.size() != 0) begin
            @(posedge pix_timing);
        end
    endtask

    // ==========================================================
    //  DMA link: ready patterns
    // ==========================================================

    // 0 high, 1 short random bursts, 2 long random stalls within a budget
    int ready_mode   = 0;
    int stall_cycles = 0;
    int stall_armed  = 0;
    int burst_left   = 0;
    int stall_budget = 0;
    int window_low   = 0;
    bit low_history [0:BUDGET-1];
    int history_at   = 0;
    longint ready_low_cycles = 0;
    longint last_low_cycle   = 0;

    initial begin
        for (int i = 0; i < BUDGET; i++) begin
            low_history[i] = 1'b0;
        end
    end

    function automatic int burst_length(int low, int high);
        int length = random_range(low, high);
        if (length % 8 == 0) begin
            length = length + 1;
        end
        return length;
    endfunction

    always @(posedge core_timing) begin
        bit low;
        #(input_delay);
        low = 1'b0;
        if (stall_cycles > 0) begin
            low = 1'b1;
            stall_cycles--;
        end else if (ready_mode == 1) begin
            if (burst_left == 0 && random_range(0, 99) < 12) begin
                burst_left = burst_length(1, 13);
            end
            if (burst_left > 0) begin
                low = 1'b1;
                burst_left--;
            end
        end else if (ready_mode == 2) begin
            if (burst_left == 0 && random_range(0, 999) < 3) begin
                burst_left = burst_length(1, 120);
                if (window_low + burst_left > stall_budget) begin
                    burst_left = 0;
                end
            end
            if (burst_left > 0) begin
                low = 1'b1;
                burst_left--;
            end
        end

        // Low cycles in the last 4,266, so that random stalls stay within the slack
        window_low = window_low - int'(low_history[history_at]) + int'(low);
        low_history[history_at] = low;
        history_at = (history_at + 1) % BUDGET;
        if (low) begin
            ready_low_cycles++;
            last_low_cycle = core_cycle + 1;
        end
        dma_ready = !low;
    end

    // ==========================================================
    //  DMA link: monitor and scoreboard
    // ==========================================================

    bit      checks_on      = 1'b0;
    bit      held_valid     = 1'b0;
    logic [63:0] held_data;
    int      next_candidate = 0;
    RowGroup current        = null;
    bit      carry_dropped  = 1'b0;
    bit      carry_frame    = 1'b0;
    bit      free_dropped   = 1'b0;
    bit      free_frame     = 1'b0;
    longint  records_seen   = 0;
    int      worst_cycles   = 0;

    function automatic logic [63:0] expected_record(RowGroup group, int column);
        logic [63:0] value = model_record(group.data, group.amp, column);
        value[PARITY_BIT]    = group.parity;
        value[ROW_START_BIT] = (column == 0);
        return value;
    endfunction

    function automatic bit first_matches(RowGroup group, logic [63:0] record);
        logic [63:0] value = expected_record(group, 0);
        return value[61:0] == record[61:0];
    endfunction

    function automatic string describe(RowGroup group);
        return $sformatf("row group #%0d (data %0d, AMP_MIN %0d, fate %s)", group.serial, group.data, group.amp, group.fate.name());
    endfunction

    // Which sent row group a stray first record belongs to, for the report
    function automatic string identify(logic [63:0] record);
        for (int i = ledger.size() - 1; i >= 0; i--) begin
            if (first_matches(ledger[i], record)) begin
                return describe(ledger[i]);
            end
        end
        for (int data = 0; data < DATA_GROUPS; data++) begin
            if (model_record(data, 64, 0) == {4'd0, record[59:0]} || model_record(data, 200, 0) == {4'd0, record[59:0]}) begin
                return $sformatf("workload row group %0d", data);
            end
        end
        return "no row group sent";
    endfunction

    task automatic skip_row_group(RowGroup group);
        if (group.fate == DROP || group.fate == MAY_DROP) begin
            carry_dropped = 1'b1;
            carry_frame   = carry_frame | group.frame_start;
        end else begin
            free_dropped = 1'b1;
            free_frame   = free_frame | group.frame_start;
        end
    endtask

    task automatic accept_record(logic [63:0] record, longint cycle);
        logic [63:0] expected;
        logic [63:0] care;
        RowGroup     pick;
        records_seen++;
        care = '1;

        if (record[ROW_START_BIT]) begin

            // Close the row group in progress
            if (current != null) begin
                if (current.received < COLUMNS) begin
                    if (current.fate != TRUNCATE) begin
                        fail($sformatf("%s stopped after %0d records", describe(current), current.received));
                    end
                    free_dropped = 1'b1;
                end
            end

            // Find the row group this one must be
            pick = null;
            while (next_candidate < ledger.size() && pick == null) begin
                RowGroup group = ledger[next_candidate];
                next_candidate++;
                if (group.fate == MUST) begin
                    pick = group;
                end else if ((group.fate == MAY_DROP || group.fate == TRUNCATE) && first_matches(group, record)) begin
                    pick = group;
                end else begin
                    skip_row_group(group);
                end
            end
            if (pick == null) begin
                fail($sformatf("a row group arrived that was not expected: record %h, looks like %s", record, identify(record)));
                current = null;
                return;
            end
            if (!first_matches(pick, record)) begin
                fail($sformatf("expected %s, got a first record %h that looks like %s", describe(pick), record, identify(record)));
            end

            expected = expected_record(pick, 0);
            expected[FRAME_START_BIT] = pick.frame_start | carry_frame;
            expected[DROPPED_BIT]     = carry_dropped;
            if (free_dropped && !carry_dropped) begin
                care[DROPPED_BIT] = 1'b0;
            end
            if (free_frame && !expected[FRAME_START_BIT]) begin
                care[FRAME_START_BIT] = 1'b0;
            end
            carry_dropped = 1'b0;
            carry_frame   = 1'b0;
            free_dropped  = 1'b0;
            free_frame    = 1'b0;
            current = pick;
            current.first_record          = record;
            current.first_record_time     = $realtime;
            current.first_record_cycle    = cycle;
            current.previous_record_cycle = cycle;
        end else begin
            if (current == null) begin
                fail($sformatf("record %h without a row start, with no row group open", record));
                return;
            end
            if (current.received >= COLUMNS) begin
                fail($sformatf("record %h without a row start, after %s", record, describe(current)));
                return;
            end
            expected = expected_record(current, current.received);

            // Every lane has the same latency, so with dma_ready high since
            // before the row group began the records leave one slot apart
            if (last_low_cycle + DRAIN_CYCLES < current.first_record_cycle && cycle - current.previous_record_cycle != SLOT_CYCLES) begin
                fail($sformatf("%s column %0d left %0d cycles after the one before, with dma_ready high, expected %0d",
                               describe(current), current.received, int'(cycle - current.previous_record_cycle), SLOT_CYCLES));
            end
            current.previous_record_cycle = cycle;
        end

        if ((record & care) !== (expected & care)) begin
            fail($sformatf("%s column %0d: expected %h, got %h (differs in %h)", describe(current), current.received,
                           expected, record, (record ^ expected) & care));
        end
        current.received++;
        if (current.received == COLUMNS) begin
            current.last_record_cycle = cycle;
            if (verbose) begin
                note($sformatf("%s whole: last beat %0.3f ns, first record %0.3f ns, %0d cycles", describe(current),
                               current.last_beat_time, current.first_record_time, int'(cycle - current.last_beat_cycle)));
            end
            if (current.last_beat_time > 0.0) begin
                int cycles = int'(cycle - current.last_beat_cycle);
                if (cycles > worst_cycles) begin
                    worst_cycles = cycles;
                end
            end
        end
    endtask

    always @(negedge core_timing) begin
        if (checks_on) begin
            if (!rst_core_n) begin
                if (dma_valid !== 1'b0) begin
                    fail("dma_valid is not low while rst_core_n is asserted");
                end
                held_valid = 1'b0;
            end else begin
                if ($isunknown(dma_valid) || (dma_valid && $isunknown(dma_data))) begin
                    fail($sformatf("DMA link unknown: dma_valid %b, dma_data %h", dma_valid, dma_data));
                end
                if (held_valid && (dma_valid !== 1'b1 || dma_data !== held_data)) begin
                    fail($sformatf("record %h withdrawn or changed to %b/%h before it was taken", held_data, dma_valid, dma_data));
                end
                if (dma_valid && dma_ready) begin
                    accept_record(dma_data, core_cycle + 1);

                    // A stall starts in the cycle after a transfer, so
                    // that it meets the issue slots in one phase
                    if (stall_armed != 0) begin
                        stall_cycles = stall_armed;
                        stall_armed  = 0;
                    end
                end
                held_valid = dma_valid && !dma_ready;
                held_data  = dma_data;
            end
        end
    end

    // Row groups that must still arrive
    function automatic int outstanding();
        int count = 0;
        for (int i = 0; i < ledger.size(); i++) begin
            if (ledger[i].fate == MUST && ledger[i].received < COLUMNS) begin
                count++;
            end
        end
        return count;
    endfunction

    task automatic wait_drained(input real limit_ns);
        real start;
        wait_stream_idle();
        start = $realtime;
        while (outstanding() != 0) begin
            if ($realtime - start > limit_ns) begin
                fail($sformatf("%0d row groups still outstanding after %0.0f ns", outstanding(), limit_ns));
                return;
            end
            #1000;
        end
        // A little longer, so that a stray record shows
        #2000;
    endtask

    task automatic final_ledger_check();
        if (current != null) begin
            if (current.received < COLUMNS && current.fate != TRUNCATE) begin
                fail($sformatf("%s ended after %0d records", describe(current), current.received));
            end
        end
        for (int i = next_candidate; i < ledger.size(); i++) begin
            if (ledger[i].fate == MUST) begin
                fail($sformatf("%s was never delivered", describe(ledger[i])));
            end
        end
    endtask

    // ==========================================================
    //  AHB-Lite master
    // ==========================================================

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        logic [2:0]  size;
        logic [1:0]  trans;
    } transfer_t;

    logic [31:0] read_data [$];
    bit          bus_open   = 1'b0;
    bit          read_phase = 1'b0;

    function automatic transfer_t write_op(logic [11:0] address, logic [31:0] data);
        transfer_t op;
        op.write   = 1'b1;
        op.address = address;
        op.data    = data;
        op.size    = 3'b010;
        op.trans   = 2'b10;
        return op;
    endfunction

    function automatic transfer_t read_op(logic [11:0] address);
        transfer_t op = write_op(address, 32'h0);
        op.write = 1'b0;
        return op;
    endfunction

    task automatic drive_address(transfer_t op);
        ahb_hsel   = 1'b1;
        ahb_haddr  = op.address;
        ahb_htrans = op.trans;
        ahb_hwrite = op.write;
        ahb_hsize  = op.size;
    endtask

    task automatic drive_idle();
        ahb_hsel   = 1'b0;
        ahb_haddr  = 12'h0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize  = 3'b010;
    endtask

    // Shadow of what the design takes, for the frame expectations
    task automatic note_write(transfer_t op);
        if (op.write && op.trans[1]) begin
            case (op.address[11:2])
                CTRL_REG[11:2]: begin
                    config_enable = op.data[0];
                    config_parity = op.data[1];
                    config_time   = $realtime;
                end
                AMP_MIN_REG[11:2]: begin
                    config_amp  = int'(op.data[9:0]);
                    config_time = $realtime;
                end
                default: ;
            endcase
        end
    endtask

    // Transfers back to back, the first address phase in the next hclk
    // cycle. With release set, hresetn rises with that address phase.
    task automatic ahb_run(input transfer_t ops [$], input bit release_bus = 1'b0);
        int count = ops.size();
        read_data.delete();
        if (bus_open) begin
            fail("bench: two AHB sequences at once");
        end
        bus_open = 1'b1;
        for (int i = 0; i <= count; i++) begin
            @(posedge bus_timing);
            #(input_delay);
            if (i == 0 && release_bus) begin
                hresetn = 1'b1;
                reset_time = $realtime;
            end
            if (i < count) begin
                drive_address(ops[i]);
            end else begin
                drive_idle();
            end
            read_phase = i > 0 && !ops[i-1].write && ops[i-1].trans[1];
            if (i > 0) begin
                ahb_hwdata = ops[i-1].write ? ops[i-1].data : 32'h0;
                @(negedge bus_timing);
                if (!ops[i-1].write && ops[i-1].trans[1]) begin
                    read_data.push_back(ahb_hrdata);
                end
                note_write(ops[i-1]);
            end
        end
        bus_open = 1'b0;
        @(posedge bus_timing);
        #(input_delay);
        read_phase = 1'b0;
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] data);
        transfer_t ops [$];
        ops.push_back(write_op(address, data));
        ahb_run(ops);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        transfer_t ops [$];
        ops.push_back(read_op(address));
        ahb_run(ops);
        data = read_data[0];
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
        logic [31:0] value;
        ahb_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register %03h reads %h, expected %h", what, address, value, expected));
        end
    endtask

    always @(negedge bus_timing) begin
        if (checks_on && hresetn) begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                fail($sformatf("ahb_hreadyout %b and ahb_hresp %b: the slave must answer OKAY with no wait", ahb_hreadyout, ahb_hresp));
            end
            if ($isunknown(ahb_irq)) begin
                fail("ahb_irq is unknown");
            end
            if (!read_phase && ahb_hrdata !== 32'h0) begin
                fail($sformatf("ahb_hrdata is %h outside the data phase of a read", ahb_hrdata));
            end
        end
    end

    // ==========================================================
    //  Resets
    // ==========================================================

    // Row groups that a reset of clk_pix or clk_core may cut. Those not
    // yet whole at the port are abandoned, the rest may leave in part.
    task automatic cut_ledger();
        for (int i = (next_candidate > 0 ? next_candidate - 1 : 0); i < ledger.size(); i++) begin
            RowGroup group = ledger[i];
            if (group.received < COLUMNS && group.fate != ABSENT) begin
                group.fate = (group.last_beat_time > 0.0) ? TRUNCATE : ABSENT;
            end
        end
        awaiting_frame = 1'b1;
    endtask

    task automatic assert_resets(bit pix, bit core, bit bus);
        if (pix) begin
            rst_pix_n = 1'b0;
        end
        if (core) begin
            rst_core_n = 1'b0;
        end
        if (bus) begin
            hresetn = 1'b0;
            drive_idle();
            config_enable = 1'b0;
            config_parity = 1'b0;
            config_amp    = 64;
            config_time   = $realtime;
        end
        if (pix || core) begin
            cut_ledger();
        end
        reset_time = $realtime;
    endtask

    // Resets held for the minimum length. hresetn rises together with
    // the address phase of the first transfer of ops.
    task automatic pulse_resets(bit pix, bit core, bit bus, input transfer_t ops [$]);
        assert_resets(pix, core, bus);
        #100;
        if (pix) begin
            rst_pix_n = 1'b1;
        end
        if (core) begin
            rst_core_n = 1'b1;
        end
        reset_time = $realtime;
        if (bus) begin
            if (ops.size() == 0) begin
                ops.push_back(read_op(ID_REG));
            end
            ahb_run(ops, 1'b1);
        end else if (ops.size() != 0) begin
            ahb_run(ops);
        end
    endtask

    task automatic start_design();
        transfer_t ops [$];
        rst_pix_n  = 1'b0;
        rst_core_n = 1'b0;
        hresetn    = 1'b0;
        #200;
        checks_on  = 1'b1;
        rst_pix_n  = 1'b1;
        #(random_real(0.0, 20.0));
        rst_core_n = 1'b1;
        ops.push_back(read_op(ID_REG));
        ahb_run(ops, 1'b1);
        if (read_data[0] !== ID_VALUE) begin
            fail($sformatf("ID reads %h in the first cycle after hresetn, expected %h", read_data[0], ID_VALUE));
        end
        #500;
    endtask

    task automatic configure(bit enable, bit parity, int amp);
        transfer_t ops [$];
        ops.push_back(write_op(AMP_MIN_REG, amp));
        ops.push_back(write_op(CTRL_REG, {30'd0, parity, enable}));
        ahb_run(ops);
    endtask

    task automatic clear_status();
        transfer_t ops [$];
        ops.push_back(write_op(STATUS_REG, 32'h7));
        ops.push_back(write_op(CNT_DONE_REG, 32'h0));
        ops.push_back(write_op(CNT_DROP_REG, 32'h0));
        ops.push_back(write_op(CNT_PAR_REG, 32'h0));
        ahb_run(ops);
    endtask

    // Row groups handed to clk_core between two times, as a range, since
    // one near either end or cut by a reset may or may not count
    function automatic void done_range(real from, real to, output int low, output int high);
        low  = 0;
        high = 0;
        for (int i = 0; i < ledger.size(); i++) begin
            RowGroup group = ledger[i];
            if (group.last_beat_time == 0.0 || group.fate == ABSENT || group.fate == DROP) begin
                continue;
            end
            if (group.last_beat_time > from + 1000.0 && group.last_beat_time < to - 1000.0 && group.fate == MUST) begin
                low++;
                high++;
            end else if (group.last_beat_time > from - 1000.0 && group.last_beat_time < to + 1000.0) begin
                high++;
            end
        end
    endfunction

    task automatic expect_done_count(real from, string what);
        logic [31:0] value;
        int          low;
        int          high;
        ahb_read(CNT_DONE_REG, value);
        done_range(from, $realtime, low, high);
        if (value < low || value > high) begin
            fail($sformatf("%s: CNT_DONE reads %0d, expected %0d to %0d", what, value, low, high));
        end
    endtask

    // ==========================================================
    //  Stale toggles
    // ==========================================================

    // A reset while the block is quiet must leave STATUS clear and the
    // counters as they were, or at zero after hresetn, whatever state the
    // status toggles were left in.
    task automatic quiet_reset_check(bit pix, bit core, bit bus, string what);
        transfer_t   ops [$];
        logic [31:0] done_count;
        logic [31:0] drop_count;
        logic [31:0] parity_count;
        ahb_write(STATUS_REG, 32'h7);
        ahb_read(CNT_DONE_REG, done_count);
        ahb_read(CNT_DROP_REG, drop_count);
        ahb_read(CNT_PAR_REG, parity_count);
        note($sformatf("%s with CNT_DONE %0d, CNT_DROP %0d, CNT_PARITY %0d", what, done_count, drop_count, parity_count));
        if (bus) begin
            ops.push_back(write_op(CTRL_REG, {30'd0, config_parity, config_enable}));
            ops.push_back(write_op(AMP_MIN_REG, config_amp));
            done_count   = 0;
            drop_count   = 0;
            parity_count = 0;
        end
        #(random_real(0.0, 20.0));
        pulse_resets(pix, core, bus, ops);
        #3000;
        expect_register(STATUS_REG, 32'h0, $sformatf("STATUS after %s", what));
        expect_register(CNT_DONE_REG, done_count, $sformatf("CNT_DONE after %s", what));
        expect_register(CNT_DROP_REG, drop_count, $sformatf("CNT_DROP after %s", what));
        expect_register(CNT_PAR_REG, parity_count, $sformatf("CNT_PARITY after %s", what));
    endtask

    // A row group with injected parity errors cut by rst_pix_n in its
    // read: every pixel issued leaves, each counted once. Tried until the
    // count is odd, which leaves the parity toggle at 1.
    task automatic odd_parity_count();
        logic [31:0] value;
        int          first;
        for (int attempt = 0; attempt < 4; attempt++) begin
            ahb_write(CNT_PAR_REG, 32'h0);
            ahb_write(CTRL_REG, 32'h3);
            #2500;
            first = ledger.size();
            push_frame(attempt, 1);
            wait_first_record(first);
            #(random_real(1000.0, 40000.0));
            pulse_resets(1'b1, 1'b0, 1'b0, {write_op(CTRL_REG, 32'h1)});
            wait_stream_idle();
            #3000;
            ahb_read(CNT_PAR_REG, value);
            if (value != ledger[first].received) begin
                fail($sformatf("CNT_PARITY reads %0d after a row group cut at %0d records with parity errors", value, ledger[first].received));
            end
            if (value % 2 == 1) begin
                return;
            end
        end
        note("no odd parity count in four attempts");
    endtask

    // ==========================================================
    //  Test: workload
    // ==========================================================

    task automatic test_workload();
        int frames = 2;
        void'($value$plusargs("frames=%d", frames));
        start_design();
        configure(1'b1, 1'b0, 64);
        clear_status();
        #2500;
        for (int frame = 0; frame < frames; frame++) begin
            push_frame(0, DATA_GROUPS);
        end
        wait_drained(3.0 * BUDGET * core_period);
        note($sformatf("%0d row groups, %0d records, worst %0d clk_core cycles from last beat to last record",
                       ledger.size(), records_seen, worst_cycles));
        if (worst_cycles > BUDGET) begin
            fail($sformatf("a row group took %0d clk_core cycles, over the %0d the sensor allows", worst_cycles, BUDGET));
        end
        $display("FIGURE rowgroup_cycles %0d", worst_cycles);
        expect_register(STATUS_REG, 32'h0, "workload status");
        expect_register(CNT_DONE_REG, frames * DATA_GROUPS, "workload row groups done");
        expect_register(CNT_DROP_REG, 32'h0, "workload drops");
        expect_register(CNT_PAR_REG, 32'h0, "workload parity errors");
    endtask

    // ==========================================================
    //  Test: backpressure
    // ==========================================================

    // Each trial sends a frame x, y and then a frame z, z2, and holds
    // dma_ready low during y, while x is read. The bank of x must then be
    // released before the row start of z. Its last issue is seen from
    // outside as the transfer of its last record, lane_latency + 3
    // cycles later, and the done event 8 clk_pix cycles and 2 or 3
    // clk_core cycles after its last beat. So z must be delivered when x
    // took at most safe cycles from its last beat to its last record, and
    // dropped when it took drop cycles or more. The lane latency L is that
    // of the lane schedule with four lanes.
    int lane_latency  = 45;
    int issue_safe    = 4260;
    int issue_drop    = 4262;
    int stall_slack;

    task automatic stall_trial(int stall, int data, input int drops_before, output int drops_after);
        int      first;
        int      cycles;
        int      safe;
        int      drop;
        bit      lost;
        RowGroup x;
        RowGroup z;

        safe = int'($floor(8.0 * pix_period / core_period)) + 2 + issue_safe + lane_latency + 3 - 1;
        drop = int'($ceil(8.0 * pix_period / core_period)) + 4 + issue_drop + lane_latency + 4;
        first = ledger.size();
        push_frame(data, 2);
        push_frame(data + 2, 2);
        jobs[jobs.size() - 2].fate = MAY_DROP;
        wait_stream_at(first + 1, 256);
        stall_armed = stall;
        wait_drained(4.0 * BUDGET * core_period);

        x = ledger[first];
        z = ledger[first + 2];
        cycles = int'(x.last_record_cycle - x.last_beat_cycle);
        lost   = (z.received == 0);
        drops_after = drops_before + int'(lost);
        note($sformatf("stall of %0d cycles: x took %0d cycles (safe up to %0d, dropping from %0d), z %s",
                       stall, cycles, safe, drop, lost ? "dropped" : "delivered"));
        if (lost && cycles <= safe) begin
            fail($sformatf("a stall of %0d cycles dropped a row group, though the one read took only %0d cycles", stall, cycles));
        end
        if (!lost && cycles >= drop) begin
            fail($sformatf("a stall of %0d cycles dropped nothing, though the row group read took %0d cycles", stall, cycles));
        end
        expect_register(CNT_DROP_REG, drops_after, $sformatf("drops after a stall of %0d cycles", stall));
    endtask

    task automatic test_backpressure();
        int drops = 0;
        int low   = 208;
        int high  = 256;
        void'($value$plusargs("lane_latency=%d", lane_latency));
        void'($value$plusargs("stall_low=%d", low));
        void'($value$plusargs("stall_high=%d", high));
        start_design();
        configure(1'b1, 1'b0, 64);
        ahb_write(IRQ_EN_REG, 32'h2);
        clear_status();
        #2500;

        // Below the slack the first frame start is kept, above it is
        // dropped and carried to the next row group with the dropped flag
        stall_trial(low, 0, drops, drops);
        if (drops != 0) begin
            fail($sformatf("a stall of %0d cycles, within the slack, dropped a row group", low));
        end
        stall_trial(high, 1, drops, drops);
        if (drops != 1) begin
            fail($sformatf("a stall of %0d cycles, over the slack, dropped no row group", high));
        end
        expect_register(STATUS_REG, DROPPED, "after a drop");
        if (ahb_irq !== 1'b1) begin
            fail("ahb_irq is low with STATUS.DROPPED and its enable set");
        end
        ahb_write(STATUS_REG, DROPPED);
        repeat (3) @(posedge bus_timing);
        if (ahb_irq !== 1'b0) begin
            fail("ahb_irq stays high after STATUS.DROPPED was cleared");
        end

        // Stalls across the slack. A stall delays the issue by about its
        // length less the credit not in use, 8 x (16 - ceil((L + 5) / 8))
        // cycles, rounded to whole slots.
        stall_slack = issue_safe - 4101 + 8 * (16 - (lane_latency + 5 + 7) / 8);
        void'($value$plusargs("slack=%d", stall_slack));
        for (int stall = stall_slack - 8; stall <= stall_slack + 8; stall += 4) begin
            stall_trial(stall, stall, drops, drops);
        end

        // Random stalls that are no multiple of the slot, within the slack
        clear_status();
        stall_budget = low - 80;
        ready_mode = 2;
        push_frame(1, 3);
        wait_stream_at(ledger.size() - 1, 0);
        ready_mode = 1;
        wait_drained(4.0 * BUDGET * core_period);
        ready_mode = 0;
        note($sformatf("dma_ready was low for %0d cycles in all", ready_low_cycles));
        expect_register(STATUS_REG, 32'h0, "random stalls");
        expect_register(CNT_DROP_REG, 32'h0, "random stalls");
        quiet_reset_check(1'b0, 1'b0, 1'b1, "hresetn after the stall trials");
    endtask

    // ==========================================================
    //  Test: protocol errors
    // ==========================================================

    task automatic test_protocol();
        job_t job;
        start_design();

        // Beats while capture is not enabled, then from mid-frame
        job = row_job(5, 1'b0);
        job.columns = 40;
        jobs.push_back(job);
        wait_stream_idle();
        configure(1'b1, 1'b0, 64);
        #2500;
        job = row_job(4, 1'b0);
        job.columns = 60;
        jobs.push_back(job);
        push_frame(0, 1);
        wait_drained(3.0 * BUDGET * core_period);
        expect_register(STATUS_REG, 32'h0, "beats before enable and before the first pix_sof");

        // A beat out of sequence in mid-row
        job = row_job(1, 1'b0);
        job.bad_column = 200;
        jobs.push_back(job);
        jobs.push_back(row_job(2, 1'b0));

        // A row start before column 511 is complete
        job = row_job(3, 1'b0);
        job.columns = 300;
        jobs.push_back(job);
        jobs.push_back(row_job(4, 1'b0));

        // No row start where one is due
        jobs.push_back(row_job(5, 1'b0));
        jobs[jobs.size() - 1].sor = 1'b0;
        jobs.push_back(row_job(0, 1'b0));

        // The first row group of a frame abandoned: frame start carried on
        job = row_job(1, 1'b1);
        job.bad_column = 10;
        jobs.push_back(job);
        jobs.push_back(row_job(2, 1'b0));

        // An early row start by pix_sof alone
        job = row_job(3, 1'b0);
        job.columns = 100;
        jobs.push_back(job);
        job = row_job(4, 1'b1);
        job.sor = 1'b0;
        jobs.push_back(job);

        // A row start whose first beat is not slice 0, at a frame start
        // (frame start carried on) and at a row start
        job = row_job(0, 1'b1);
        job.bad_column = 0;
        job.bad_beat   = 0;
        jobs.push_back(job);
        jobs.push_back(row_job(1, 1'b0));
        job = row_job(2, 1'b0);
        job.bad_column = 0;
        job.bad_beat   = 0;
        jobs.push_back(job);
        jobs.push_back(row_job(3, 1'b0));

        // Four normal row groups
        for (int i = 0; i < 4; i++) begin
            jobs.push_back(row_job(5 + i, 1'b0));
        end
        wait_drained(4.0 * BUDGET * core_period);
        expect_register(STATUS_REG, PROTO_ERR, "after protocol errors");
        expect_register(CNT_DROP_REG, 32'h0, "after protocol errors");
        ahb_write(STATUS_REG, PROTO_ERR);
        expect_register(STATUS_REG, 32'h0, "after clearing PROTO_ERR");

        // Seven errors leave the protocol-error toggle at 1: hresetn, then
        // one more error and rst_pix_n
        quiet_reset_check(1'b0, 1'b0, 1'b1, "hresetn after seven protocol errors");
        job = row_job(3, 1'b0);
        job.bad_column = 7;
        jobs.push_back(job);
        jobs.push_back(row_job(4, 1'b0));
        wait_drained(3.0 * BUDGET * core_period);
        expect_register(STATUS_REG, PROTO_ERR, "after one more protocol error");
        quiet_reset_check(1'b1, 1'b0, 1'b0, "rst_pix_n after one more protocol error");

        // Frame starts lost while the writer waits after a reset
        lost_frame_trials();
    endtask

    // ==========================================================
    //  Test: parity
    // ==========================================================

    task automatic test_parity();
        int first;
        start_design();
        configure(1'b1, 1'b1, 64);
        ahb_write(IRQ_EN_REG, 32'h4);
        clear_status();
        #2500;
        if (ahb_irq !== 1'b0) begin
            fail("ahb_irq is high before any parity error");
        end

        // Frame with injected parity errors, then a clean one
        first = ledger.size();
        push_frame(0, 2);
        while (ledger.size() <= first || ledger[first].received == 0) begin
            #1000;
        end
        ahb_write(CTRL_REG, 32'h1);
        #1000;
        if (ahb_irq !== 1'b1) begin
            fail("ahb_irq is low after parity errors with IRQ_ENABLE[2] set");
        end
        push_frame(2, 2, 30);
        wait_drained(4.0 * BUDGET * core_period);
        expect_register(STATUS_REG, PARITY_ERR, "after injected parity errors");
        expect_register(CNT_PAR_REG, 2 * COLUMNS, "records with a parity error");
        expect_register(CNT_DONE_REG, 4, "row groups done");

        // Interrupt follows the enable and the clear
        ahb_write(IRQ_EN_REG, 32'h3);
        repeat (3) @(posedge bus_timing);
        if (ahb_irq !== 1'b0) begin
            fail("ahb_irq is high with IRQ_ENABLE[2] clear");
        end
        ahb_write(IRQ_EN_REG, 32'h4);
        repeat (3) @(posedge bus_timing);
        if (ahb_irq !== 1'b1) begin
            fail("ahb_irq is low with STATUS.PARITY_ERR and IRQ_ENABLE[2] set");
        end
        ahb_write(STATUS_REG, PARITY_ERR);
        repeat (3) @(posedge bus_timing);
        if (ahb_irq !== 1'b0) begin
            fail("ahb_irq is high after STATUS.PARITY_ERR was cleared");
        end
        expect_register(STATUS_REG, 32'h0, "after clearing PARITY_ERR");
        ahb_write(CNT_PAR_REG, 32'h1234);
        expect_register(CNT_PAR_REG, 32'h0, "CNT_PARITY after a write");
    endtask

    // ==========================================================
    //  Test: registers
    // ==========================================================

    task automatic check_reset_values(string what);
        expect_register(ID_REG,       ID_VALUE, what);
        expect_register(CTRL_REG,     32'h0,    what);
        expect_register(AMP_MIN_REG,  32'h40,   what);
        expect_register(STATUS_REG,   32'h0,    what);
        expect_register(IRQ_EN_REG,   32'h0,    what);
        expect_register(CNT_DONE_REG, 32'h0,    what);
        expect_register(CNT_DROP_REG, 32'h0,    what);
        expect_register(CNT_PAR_REG,  32'h0,    what);
    endtask

    task automatic bus_reset_with(input transfer_t ops [$]);
        @(posedge bus_timing);
        #(random_real(2.0, 18.0));
        pulse_resets(1'b0, 1'b0, 1'b1, ops);
    endtask

    task automatic test_registers();
        transfer_t ops [$];
        transfer_t op;
        logic [31:0] value;
        int   trials;
        int   coincident;
        int   status_trials;
        int   status_coincident;
        int   first;
        longint total;

        // First cycle after hresetn: a read, then a write
        rst_pix_n  = 1'b0;
        rst_core_n = 1'b0;
        hresetn    = 1'b0;
        #200;
        checks_on  = 1'b1;
        rst_pix_n  = 1'b1;
        rst_core_n = 1'b1;
        ops.push_back(read_op(AMP_MIN_REG));
        ahb_run(ops, 1'b1);
        if (read_data[0] !== 32'h40) begin
            fail($sformatf("AMP_MIN reads %h in the first cycle after hresetn, expected 00000040", read_data[0]));
        end
        check_reset_values("reset value");

        ops.delete();
        ops.push_back(write_op(AMP_MIN_REG, 32'h0C8));
        bus_reset_with(ops);
        expect_register(AMP_MIN_REG, 32'h0C8, "write in the first cycle after hresetn");

        // A transfer whose address phase is still in reset is not taken
        @(posedge bus_timing);
        #(input_delay);
        hresetn = 1'b0;
        repeat (5) @(posedge bus_timing);
        #(input_delay);
        drive_address(write_op(AMP_MIN_REG, 32'h155));
        @(posedge bus_timing);
        #(input_delay);
        hresetn = 1'b1;
        drive_idle();
        ahb_hwdata = 32'h155;
        @(posedge bus_timing);
        #(input_delay);
        ahb_hwdata = 32'h0;
        expect_register(AMP_MIN_REG, 32'h40, "write with its address phase in reset");
        config_amp = 64;

        ops.delete();
        ops.push_back(read_op(ID_REG));
        ops.push_back(write_op(CTRL_REG, 32'h2));
        ops.push_back(read_op(CTRL_REG));
        ops.push_back(read_op(CTRL_REG));
        bus_reset_with(ops);
        if (read_data[0] !== ID_VALUE || read_data[1] !== 32'h0 || read_data[2] !== 32'h2) begin
            fail($sformatf("after hresetn: ID, CTRL, CTRL read %h %h %h, expected %h 00000000 00000002",
                           read_data[0], read_data[1], read_data[2], ID_VALUE));
        end

        // Read and write, with the unused bits
        expect_register(ID_REG, ID_VALUE, "ID");
        ahb_write(ID_REG, 32'hFFFF_FFFF);
        expect_register(ID_REG, ID_VALUE, "ID after a write");
        ahb_write(CTRL_REG, 32'hFFFF_FFFF);
        expect_register(CTRL_REG, 32'h3, "CTRL all ones");
        ahb_write(CTRL_REG, 32'h0);
        expect_register(CTRL_REG, 32'h0, "CTRL zero");
        ahb_write(AMP_MIN_REG, 32'hFFFF_FFFF);
        expect_register(AMP_MIN_REG, 32'h3FF, "AMP_MIN all ones");
        ahb_write(AMP_MIN_REG, 32'h2AA);
        expect_register(AMP_MIN_REG, 32'h2AA, "AMP_MIN 2AA");
        ahb_write(AMP_MIN_REG, 32'h155);
        expect_register(AMP_MIN_REG, 32'h155, "AMP_MIN 155");
        ahb_write(IRQ_EN_REG, 32'hFFFF_FFFF);
        expect_register(IRQ_EN_REG, 32'h7, "IRQ_ENABLE all ones");
        ahb_write(IRQ_EN_REG, 32'h5);
        expect_register(IRQ_EN_REG, 32'h5, "IRQ_ENABLE 5");
        ahb_write(STATUS_REG, 32'hFFFF_FFFF);
        expect_register(STATUS_REG, 32'h0, "STATUS after a write with nothing set");
        ahb_write(CNT_DONE_REG, 32'hFFFF);
        expect_register(CNT_DONE_REG, 32'h0, "CNT_DONE after a write");
        ahb_write(CNT_DROP_REG, 32'hFFFF);
        expect_register(CNT_DROP_REG, 32'h0, "CNT_DROP after a write");
        ahb_write(CNT_PAR_REG, 32'hFFFF);
        expect_register(CNT_PAR_REG, 32'h0, "CNT_PARITY after a write");
        if (ahb_irq !== 1'b0) begin
            fail("ahb_irq is high with STATUS clear");
        end

        // Unmapped addresses read zero and take no write
        for (int i = 0; i < 12; i++) begin
            logic [11:0] address;
            case (i)
                0:       address = 12'h020;
                1:       address = 12'h024;
                2:       address = 12'h03C;
                3:       address = 12'h100;
                4:       address = 12'h7FC;
                5:       address = 12'h800;
                6:       address = 12'h804;
                7:       address = 12'h808;
                8:       address = 12'hFFC;
                9:       address = 12'h404;
                10:      address = 12'h208;
                default: address = {random_range(8, 1023), 2'b00};
            endcase
            ahb_write(address, 32'hFFFF_FFFF);
            expect_register(address, 32'h0, "unmapped address");
        end
        expect_register(CTRL_REG, 32'h0, "CTRL after writes to unmapped addresses");
        expect_register(AMP_MIN_REG, 32'h155, "AMP_MIN after writes to unmapped addresses");
        expect_register(IRQ_EN_REG, 32'h5, "IRQ_ENABLE after writes to unmapped addresses");

        // Whole registers whatever the size, bits 1:0 of the address ignored
        op = write_op(12'h00A, 32'h0000_00C3);
        op.size = 3'b000;
        ops.delete();
        ops.push_back(op);
        op = read_op(12'h009);
        op.size = 3'b000;
        ops.push_back(op);
        ops.push_back(read_op(12'h008));
        ahb_run(ops);
        if (read_data[1] !== 32'h0C3) begin
            fail($sformatf("a byte write to 00A and read of 008 give %h, expected 000000c3", read_data[1]));
        end

        // IDLE and BUSY transfers and an unselected slave take no write
        ops.delete();
        op = write_op(AMP_MIN_REG, 32'h111);
        op.trans = 2'b00;
        ops.push_back(op);
        op.trans = 2'b01;
        ops.push_back(op);
        ops.push_back(read_op(AMP_MIN_REG));
        ahb_run(ops);
        if (read_data[0] !== 32'h0C3) begin
            fail($sformatf("AMP_MIN reads %h after IDLE and BUSY writes, expected 000000c3", read_data[0]));
        end
        @(posedge bus_timing);
        #(input_delay);
        drive_address(write_op(AMP_MIN_REG, 32'h222));
        ahb_hsel = 1'b0;
        @(posedge bus_timing);
        #(input_delay);
        drive_idle();
        ahb_hwdata = 32'h222;
        expect_register(AMP_MIN_REG, 32'h0C3, "write to an unselected slave");

        // An address phase held through a wait state of another slave
        // is taken once, when ahb_hready is high. The read in its data
        // phase shows a write taken early.
        @(posedge bus_timing);
        #(input_delay);
        drive_address(write_op(AMP_MIN_REG, 32'h1A5));
        ahb_hready = 1'b0;
        ahb_hwdata = 32'h3FF;
        @(posedge bus_timing);
        #(input_delay);
        ahb_hready = 1'b1;
        @(posedge bus_timing);
        #(input_delay);
        drive_address(read_op(AMP_MIN_REG));
        ahb_hwdata = 32'h1A5;
        @(posedge bus_timing);
        #(input_delay);
        drive_idle();
        ahb_hwdata = 32'h0;
        read_phase = 1'b1;
        @(negedge bus_timing);
        if (ahb_hrdata !== 32'h0C3) begin
            fail($sformatf("AMP_MIN reads %h in the data phase of a write held through a wait state, expected 000000c3", ahb_hrdata));
        end
        @(posedge bus_timing);
        #(input_delay);
        read_phase = 1'b0;
        expect_register(AMP_MIN_REG, 32'h1A5, "write held through a wait state");

        // Back to back: a read in the data phase of a write to the same
        // register returns the value before the write
        ops.delete();
        ops.push_back(write_op(AMP_MIN_REG, 32'h0AB));
        ops.push_back(read_op(AMP_MIN_REG));
        ops.push_back(read_op(AMP_MIN_REG));
        ops.push_back(write_op(IRQ_EN_REG, 32'h2));
        ops.push_back(write_op(AMP_MIN_REG, 32'h040));
        ops.push_back(read_op(IRQ_EN_REG));
        ops.push_back(read_op(AMP_MIN_REG));
        op = write_op(CTRL_REG, 32'h1);
        op.trans = 2'b11;
        ops.push_back(op);
        op = read_op(CTRL_REG);
        op.trans = 2'b11;
        ops.push_back(op);
        ops.push_back(read_op(CTRL_REG));
        ahb_run(ops);
        if (read_data[0] !== 32'h1A5 || read_data[1] !== 32'h0AB || read_data[2] !== 32'h2 || read_data[3] !== 32'h40
            || read_data[4] !== 32'h0 || read_data[5] !== 32'h1) begin
            fail($sformatf("back-to-back reads %h %h %h %h %h %h, expected 1a5 0ab 2 40 0 1", read_data[0], read_data[1],
                           read_data[2], read_data[3], read_data[4], read_data[5]));
        end

        // Events against reads and clears: two row groups with injected
        // parity errors give one event every 8 clk_core cycles
        configure(1'b1, 1'b1, 64);
        ahb_write(IRQ_EN_REG, 32'h0);
        clear_status();
        #2500;
        first = ledger.size();
        push_frame(2, 2);
        wait_first_record(first);
        ahb_write(CTRL_REG, 32'h1);
        total = 0;
        trials = 0;
        coincident = 0;
        status_trials = 0;
        status_coincident = 0;
        while (ledger[ledger.size() - 1].received < COLUMNS - 8) begin
            ops.delete();
            if (trials % 3 != 2) begin
                // Clear the counter between two reads. The read after the
                // clear shows an increment of the same cycle as 1.
                ops.push_back(write_op(CNT_PAR_REG, 32'h0));
                ops.push_back(read_op(CNT_PAR_REG));
                ops.push_back(read_op(CNT_PAR_REG));
                ahb_run(ops);
                total += read_data[0];
                if (read_data[1] > 1) begin
                    fail($sformatf("CNT_PARITY reads %0d in the cycle after its clear", read_data[1]));
                end
                coincident += (read_data[1] == 1);
            end else begin
                ops.push_back(write_op(STATUS_REG, PARITY_ERR));
                ops.push_back(read_op(STATUS_REG));
                ops.push_back(read_op(STATUS_REG));
                for (int i = 0; i < 4; i++) begin
                    ops.push_back(read_op(CNT_PAR_REG));
                end
                ahb_run(ops);
                status_trials++;
                status_coincident += (read_data[1] == PARITY_ERR);
                for (int i = 3; i < 6; i++) begin
                    if (read_data[i] < read_data[i-1] || read_data[i] > read_data[i-1] + 1) begin
                        fail($sformatf("CNT_PARITY steps from %0d to %0d in one cycle", read_data[i-1], read_data[i]));
                    end
                end
            end
            trials++;
            repeat (random_range(0, 9)) @(posedge bus_timing);
        end
        wait_drained(3.0 * BUDGET * core_period);
        ahb_read(CNT_PAR_REG, value);
        total += value;
        note($sformatf("%0d counter trials (%0d met an increment), %0d status trials (%0d met a set), %0d parity errors counted",
                       trials - status_trials, coincident, status_trials, status_coincident, total));
        if (total != 2 * COLUMNS) begin
            fail($sformatf("parity errors counted across clears: %0d, expected %0d", total, 2 * COLUMNS));
        end
        if (coincident == 0) begin
            fail("no counter clear met an increment in the same cycle, so that case was not tested");
        end
        if (status_coincident == 0) begin
            fail("no STATUS clear met a set in the same cycle (or the clear won)");
        end
        expect_register(STATUS_REG, PARITY_ERR, "STATUS after the parity frame");
        expect_register(CNT_DONE_REG, 32'h2, "row groups done");
        ahb_write(IRQ_EN_REG, 32'h4);
        repeat (3) @(posedge bus_timing);
        if (ahb_irq !== 1'b1) begin
            fail("ahb_irq is low with STATUS.PARITY_ERR and IRQ_ENABLE[2] set");
        end
        ahb_write(IRQ_EN_REG, 32'h3);
        repeat (3) @(posedge bus_timing);
        if (ahb_irq !== 1'b0) begin
            fail("ahb_irq is high with only IRQ_ENABLE[1:0] set and STATUS.PARITY_ERR");
        end
    endtask

    // ==========================================================
    //  Test: threshold and configuration after a reset
    // ==========================================================

    task automatic wait_first_record(int serial);
        while (ledger.size() <= serial || ledger[serial].received == 0) begin
            #500;
        end
    endtask

    task automatic reset_in_frame(bit pix, bit core, int serial, int column, input transfer_t ops [$]);
        job_t job;
        wait_stream_at(serial, column);
        #(random_real(0.0, 16.666));
        pulse_resets(pix, core, 1'b0, ops);
        job = row_job(0, 1'b0);
        job.columns = 90;
        jobs.push_back(job);
    endtask

    task automatic test_threshold();
        transfer_t ops [$];
        int first;
        start_design();
        configure(1'b1, 1'b0, 64);
        clear_status();
        #2500;

        // AMP_MIN = 200 is taken at the next frame start
        first = ledger.size();
        push_frame(0, 2);
        wait_first_record(first);
        ahb_write(AMP_MIN_REG, 200);
        push_frame(2, 2);

        // rst_core_n alone: the threshold stays 200
        ops.push_back(read_op(AMP_MIN_REG));
        reset_in_frame(1'b0, 1'b1, first + 3, 300, ops);
        if (read_data[0] !== 200) begin
            fail($sformatf("AMP_MIN reads %0d in the first cycle after rst_core_n, expected 200", read_data[0]));
        end
        wait_stream_idle();
        first = ledger.size();
        push_frame(4, 2, 20);
        wait_first_record(first);

        // The sensor cut the row group in progress with a frame start
        // after the reset, which the block waits for without an error
        expect_register(STATUS_REG, 32'h0, "STATUS after rst_core_n alone and a frame start in mid-row");
        ahb_write(STATUS_REG, 32'h7);

        // rst_pix_n alone: ENABLE and PAR_INJ stay in force
        ahb_write(CTRL_REG, 32'h3);
        #2000;
        wait_stream_idle();
        first = ledger.size();
        push_frame(1, 2);
        ops.delete();
        ops.push_back(write_op(AMP_MIN_REG, 64));
        reset_in_frame(1'b1, 1'b0, first + 1, 100, ops);
        wait_stream_idle();
        push_frame(3, 2);
        wait_drained(4.0 * BUDGET * core_period);
        expect_register(STATUS_REG, PARITY_ERR, "status after the threshold run");
        expect_register(CNT_DROP_REG, 32'h0, "drops in the threshold run");
    endtask

    // ==========================================================
    //  Test: resets in mid-traffic
    // ==========================================================

    // Each round sends a frame and asserts the reset in the done
    // handshake of its second row group, in the release handshake of its
    // first, or at a random point of the second. The windows are in ns
    // after the last beat of the second row group (done) and before the
    // last record of the first (release), and are swept in steps shorter
    // than either clock period, with a random part within each step.
    task automatic test_resets(bit pix, bit core, bit bus);
        transfer_t ops [$];
        int    rounds;
        int    done_points;
        int    release_points;
        int    first;
        real   target;
        real   cleared;
        string kind;

        void'($value$plusargs("done_from=%f", done_from));
        void'($value$plusargs("done_to=%f", done_to));
        void'($value$plusargs("release_from=%f", release_from));
        void'($value$plusargs("release_to=%f", release_to));
        void'($value$plusargs("step=%f", sweep_step));
        done_points    = int'($floor((done_to - done_from) / sweep_step)) + 1;
        release_points = int'($floor((release_to - release_from) / sweep_step)) + 1;
        rounds = done_points + release_points + 2;
        void'($value$plusargs("rounds=%d", rounds));
        kind = pix ? "rst_pix_n" : "";
        if (core) begin
            kind = {kind, kind.len() != 0 ? " and " : "", "rst_core_n"};
        end
        if (bus) begin
            kind = {kind, kind.len() != 0 ? " and " : "", "hresetn"};
        end

        start_design();
        configure(1'b1, 1'b0, 64);
        clear_status();
        #2500;
        for (int round = 0; round < rounds; round++) begin
            bit at_done;
            bit at_release;
            int point;

            at_done    = round < done_points;
            at_release = !at_done && round < done_points + release_points;
            point      = at_done ? round : round - done_points;
            cleared    = $realtime;
            first      = ledger.size();

            // Traffic goes on through a reset in the done handshake. A row
            // group cut short is a protocol error unless clk_pix is reset,
            // so it is whole for the other resets.
            push_frame(3 * round, 2);
            if (at_done) begin
                jobs.push_back(row_job(3 * round + 2, 1'b0));
                if (pix) begin
                    jobs[jobs.size() - 1].columns = 90;
                end
            end

            // Where the reset falls
            if (at_done) begin
                while (ledger.size() <= first + 1 || ledger[first + 1].last_beat_time == 0.0) begin
                    @(posedge pix_timing);
                end
                target = ledger[first + 1].last_beat_time + done_from + point * sweep_step + random_real(0.0, sweep_step);
            end else if (at_release) begin
                wait_first_record(first);
                target = ledger[first].first_record_time + (COLUMNS - 1) * 8.0 * core_period
                         - release_from - point * sweep_step - random_real(0.0, sweep_step);
            end else begin
                wait_stream_at(first + 1, 0);
                target = $realtime + random_real(1000.0, 48000.0);
            end
            if (target > $realtime) begin
                #(target - $realtime);
            end

            // A transfer in the first hclk cycle after the release
            ops.delete();
            if (bus) begin
                ops.push_back(write_op(CTRL_REG, 32'h1));
                ops.push_back(read_op(STATUS_REG));
            end else if (core) begin
                ops.push_back(write_op(AMP_MIN_REG, (round % 4 < 2) ? 200 : 64));
            end else begin
                ops.push_back(write_op(CTRL_REG, 32'h1));
            end
            pulse_resets(pix, core, bus, ops);
            if (bus) begin
                if (read_data[0] !== 32'h0) begin
                    fail($sformatf("round %0d: STATUS reads %h right after hresetn", round, read_data[0]));
                end
                cleared = $realtime;
            end

            // No phantom status or row group
            wait_stream_idle();
            #3000;
            expect_register(STATUS_REG, 32'h0, $sformatf("round %0d: status after %s", round, kind));
            expect_register(CNT_DROP_REG, 32'h0, $sformatf("round %0d: drops after %s", round, kind));
            expect_register(CNT_PAR_REG, 32'h0, $sformatf("round %0d: parity errors after %s", round, kind));
            expect_done_count(cleared, $sformatf("round %0d after %s", round, kind));
            clear_status();

            // After hresetn the frames go back to the reset AMP_MIN
            if (bus && round % 2 == 0) begin
                ahb_write(AMP_MIN_REG, 200);
            end
            #2500;
        end

        // A stale parity toggle at 1, then the reset while quiet
        if (!pix) begin
            odd_parity_count();
            quiet_reset_check(1'b0, core, bus, $sformatf("%s with the parity toggle at 1", kind));
        end

        // A last frame that must arrive whole
        push_frame(1, 2);
        wait_drained(4.0 * BUDGET * core_period);
        expect_register(STATUS_REG, 32'h0, "status after the last frame");
        note($sformatf("%0d rounds: %0d in the done handshake, %0d in the release handshake", rounds,
                       rounds < done_points ? rounds : done_points,
                       rounds < done_points ? 0 : (rounds - done_points < release_points ? rounds - done_points : release_points)));
    endtask

    // ==========================================================
    //  Test: frame start lost after a reset
    // ==========================================================

    task automatic expect_first_flags(RowGroup group, bit frame_start, bit dropped, string what);
        if (group.received != COLUMNS) begin
            fail($sformatf("%s: %s delivered %0d of %0d records", what, describe(group), group.received, COLUMNS));
        end else if (group.first_record[DROPPED_BIT:ROW_START_BIT] !== {dropped, frame_start, 1'b1}) begin
            fail($sformatf("%s: %s first record has dropped, frame_start, row_start %b, expected %b", what, describe(group),
                           group.first_record[DROPPED_BIT:ROW_START_BIT], {dropped, frame_start, 1'b1}));
        end
    endtask

    // While the writer waits for a frame after a reset, a frame start that
    // capture abandons before its first word still begins the frame. The
    // first pix_sor row group after it must then carry the frame start and
    // the dropped flag. A protocol error is no drop, so CNT_DROP and
    // STATUS.DROPPED stay clear.
    task automatic lost_frame_trial(bit pix, bit core, bit cut, int data);
        transfer_t ops [$];
        job_t      job;
        int        first;
        string     what;

        what = "power-up";
        if (pix) begin
            what = "rst_pix_n alone";
        end else if (core) begin
            what = "rst_core_n alone";
        end
        if (cut) begin
            what = {what, ", then a frame start cut by slice 6 on its second beat"};
        end else begin
            what = {what, ", then a frame start at slice 4"};
        end
        if (pix || core) begin
            pulse_resets(pix, core, 1'b0, ops);
        end
        clear_status();
        #2500;

        // Broken frame start
        first = ledger.size();
        job = row_job(data, 1'b1);
        job.columns    = 1;
        job.bad_column = 0;
        job.bad_beat   = cut ? 1 : 0;
        job.bad_slice  = cut ? 6 : 4;
        job.last_beats = job.bad_beat + 1;
        jobs.push_back(job);

        // Two row groups of its frame, then the next frame
        jobs.push_back(row_job(data + 1, 1'b0));
        jobs.push_back(row_job(data + 2, 1'b0));
        push_frame(data + 3, 1);
        wait_drained(3.0 * BUDGET * core_period);

        if (ledger[first].fate != DROP) begin
            fail($sformatf("bench: %s: the broken frame start is %s, expected DROP", what, ledger[first].fate.name()));
        end
        expect_first_flags(ledger[first + 1], 1'b1, 1'b1, what);
        expect_first_flags(ledger[first + 2], 1'b0, 1'b0, what);
        expect_first_flags(ledger[first + 3], 1'b1, 1'b0, what);
        expect_register(STATUS_REG, PROTO_ERR, what);
        expect_register(CNT_DONE_REG, 32'd3, what);
        expect_register(CNT_DROP_REG, 32'h0, what);
    endtask

    task automatic lost_frame_trials();
        lost_frame_trial(1'b1, 1'b0, 1'b1, 0);
        lost_frame_trial(1'b1, 1'b0, 1'b0, 1);
        lost_frame_trial(1'b0, 1'b1, 1'b1, 2);
        lost_frame_trial(1'b0, 1'b1, 1'b0, 3);
    endtask

    // The first frame start after power-up is lost too
    task automatic test_frame_after_reset();
        start_design();
        configure(1'b1, 1'b0, 64);
        lost_frame_trial(1'b0, 1'b0, 1'b1, 4);
        lost_frame_trials();
    endtask

    // ==========================================================
    //  Test: clearing-mode residual
    // ==========================================================

    task automatic push_clearing_frame();
        for (int group = 0; group < ALL_GROUPS - DATA_GROUPS; group++) begin
            jobs.push_back(row_job(0, group == 0));
            jobs[jobs.size() - 1].data = DATA_GROUPS + group;
        end
    endtask

    task automatic test_clearing();
        start_design();
        configure(1'b1, 1'b0, 64);
        clear_status();
        #2500;

        // The same profiles with AMP_MIN 64 and 200
        push_clearing_frame();
        wait_stream_idle();
        ahb_write(AMP_MIN_REG, 200);
        #2500;
        push_clearing_frame();
        wait_drained(3.0 * BUDGET * core_period);
        note($sformatf("%0d clearing-mode profiles, each in four columns", profiles.size()));
        if (verbose) begin
            for (int i = 0; i < profiles.size(); i++) begin
                bit exact;
                note($sformatf("profile %h records %h %h", profiles[i], clearing_record(profiles[i], 64, exact),
                               clearing_record(profiles[i], 200, exact)));
            end
        end
        expect_register(STATUS_REG, 32'h0, "clearing-mode status");
        expect_register(CNT_DONE_REG, 2 * (ALL_GROUPS - DATA_GROUPS), "clearing-mode row groups done");
        expect_register(CNT_DROP_REG, 32'h0, "clearing-mode drops");
    endtask

    // ==========================================================
    //  Test: capture mode on clk_scan
    // ==========================================================

    // With every domain on clk_scan the crossings resolve on known
    // edges, so the latencies of the interface document hold exactly.
    // Edges are counted by core_cycle, which here counts clk_scan.
    // Every trial starts just after a falling edge of clk_scan.

    // Edge counts after the write that ends its data phase at edge W,
    // at which a copy is in force: the request leaves at W + 1 and the
    // receiver takes the data at the fourth edge after that. The next
    // value leaves when the acknowledge, taken with the data, has
    // crossed back in four edges.
    localparam int COPY_EDGES = 5;
    localparam int NEXT_EDGES = 14;

    // Edges from the first edge after the release of a reset to the
    // first row start taken. The ready flag rises at that edge, clk_pix
    // sees the one of clk_core two edges later, and capture decides one
    // edge after the beat. After rst_pix_n the configuration is sent again
    // when hclk has seen the ready flag, two edges later, and is in force
    // COPY_EDGES after that.
    localparam int CORE_RELEASE_EDGES = 2;
    localparam int PIX_RELEASE_EDGES  = 2 + COPY_EDGES;

    // The row-group done event is high in the cycle that begins 8 edges
    // after the edge that takes the last beat. The sender in clk_pix
    // sees a release of hresetn two edges after its first edge high.
    localparam int DONE_EDGES = 8;

    task automatic wait_edge(longint edge_count);
        if (core_cycle > edge_count) begin
            fail($sformatf("bench: scan schedule at edge %0d is late, now %0d", edge_count, core_cycle));
        end
        while (core_cycle < edge_count) begin
            @(negedge clk_scan);
        end
    endtask

    function automatic longint next_slot_edge(longint from);
        return ((from + 31) / 32) * 32;
    endfunction

    // A row start taken delay edges after the first edge that follows the
    // release of rst_core_n or rst_pix_n, then a beat out of sequence. A
    // protocol error shows that capture took the row start.
    task automatic release_trial(bit pix, int delay);
        longint base;
        bit     taken = delay >= (pix ? PIX_RELEASE_EDGES : CORE_RELEASE_EDGES);
        string  kind  = pix ? "rst_pix_n" : "rst_core_n";
        @(negedge clk_scan);
        base = core_cycle;
        fork
            begin
                wait_edge(base + 4 + delay);
                jobs.push_back(fixed_job(1, 1, 0, taken ? DROP : ABSENT, 64));
            end
            begin
                @(posedge clk_scan);
                #(input_delay);
                assert_resets(pix, !pix, 1'b0);
                repeat (4) @(posedge clk_scan);
                #(input_delay);
                rst_pix_n  = 1'b1;
                rst_core_n = 1'b1;
                reset_time = $realtime;
            end
        join
        wait_stream_idle();
        repeat (40) @(posedge clk_scan);
        expect_register(STATUS_REG, taken ? PROTO_ERR : 32'h0,
                        $sformatf("row start %0d edges after the release of %s", delay, kind));
        ahb_write(STATUS_REG, 32'h7);
    endtask

    // CTRL written 0 and then 1 back to back. The row start is decided at
    // the given edge after the end of the first write's data phase, which
    // comes three edges after the trial starts.
    task automatic copy_trial(int delay);
        transfer_t ops [$];
        longint    base;
        bit        taken = delay <= COPY_EDGES || delay > NEXT_EDGES;
        ops.push_back(write_op(CTRL_REG, 32'h0));
        ops.push_back(write_op(CTRL_REG, 32'h1));
        @(negedge clk_scan);
        base = core_cycle;
        fork
            ahb_run(ops);
            begin
                wait_edge(base + delay);
                jobs.push_back(fixed_job(2, 1, 0, taken ? DROP : ABSENT, 64));
            end
        join
        wait_stream_idle();
        repeat (40) @(posedge clk_scan);
        expect_register(STATUS_REG, taken ? PROTO_ERR : 32'h0,
                        $sformatf("row start decided %0d edges after CTRL was written 0 and then 1", delay));
        ahb_write(STATUS_REG, 32'h7);
    endtask

    // One row group as a frame, its first beat taken two edges after
    // start. Returns its ledger entry once it has left.
    task automatic scan_frame(int data, int amp, longint start, output RowGroup group);
        int serial = ledger.size();
        wait_edge(start);
        jobs.push_back(fixed_job(data, COLUMNS, -1, MUST, amp));
        while (ledger.size() <= serial) begin
            @(negedge clk_scan);
        end
        group = ledger[serial];
    endtask

    // AMP_MIN written so that its data phase ends at the given edge
    // before the issue of the frame's first pixel
    task automatic threshold_trial(int data, int amp, int lead, int expected, longint start, longint issue);
        RowGroup group;
        scan_frame(data, expected, start, group);
        wait_edge(issue - lead - 3);
        ahb_write(AMP_MIN_REG, amp);
        wait_drained(2.0 * BUDGET * scan_period);
        if (group.received != COLUMNS) begin
            fail($sformatf("AMP_MIN %0d written %0d edges before the first issue: frame not delivered", amp, lead));
        end
    endtask

    // hresetn released so that its first edge high comes the given count
    // of edges after the last beat. The done event of that row group
    // counts only if clk_pix has seen the ready flag of hclk by then.
    task automatic done_trial(int data, int delay, longint start);
        RowGroup     group;
        transfer_t   ops [$];
        logic [31:0] value;
        longint      last_beat;
        bit          counted = delay + 2 <= DONE_EDGES;
        scan_frame(data, 64, start, group);
        last_beat = start + 1 + BEATS * COLUMNS;
        wait_edge(last_beat + delay - 6);
        @(posedge clk_scan);
        #(input_delay);
        assert_resets(1'b0, 1'b0, 1'b1);
        wait_edge(last_beat + delay - 2);
        ops.push_back(write_op(CTRL_REG, 32'h1));
        ahb_run(ops, 1'b1);
        repeat (40) @(posedge clk_scan);
        ahb_read(CNT_DONE_REG, value);
        if (value != 32'(counted)) begin
            fail($sformatf("hresetn high from %0d edges after the last beat: CNT_DONE %0d, expected %0d", delay, value, counted));
        end
    endtask

    task automatic test_scan();
        RowGroup calibration;
        longint  start;
        longint  issue_delay;
        int      issue_lead = lane_latency + 4;
        void'($value$plusargs("issue_lead=%d", issue_lead));

        // Registers on clk_scan, with hclk held low
        start_design();
        configure(1'b1, 1'b0, 64);
        clear_status();
        expect_register(CTRL_REG, 32'h1, "CTRL on clk_scan");
        repeat (40) @(posedge clk_scan);

        // Reset ports drive their domains directly
        for (int delay = 0; delay <= CORE_RELEASE_EDGES + 1; delay++) begin
            release_trial(1'b0, delay);
        end
        for (int delay = PIX_RELEASE_EDGES - 1; delay <= PIX_RELEASE_EDGES + 1; delay++) begin
            release_trial(1'b1, delay);
        end

        // Configuration copy and the sender's wait for its acknowledge
        copy_trial(COPY_EDGES);
        copy_trial(COPY_EDGES + 1);
        copy_trial(NEXT_EDGES);
        copy_trial(NEXT_EDGES + 1);

        // A row group on clk_scan places the first issue of a frame. The
        // issue follows the first beat by the same count of edges when the
        // start keeps the slot phase, and precedes the first record by
        // L + 4 edges.
        @(negedge clk_scan);
        start = next_slot_edge(core_cycle + 64);
        scan_frame(3, 64, start, calibration);
        wait_drained(2.0 * BUDGET * scan_period);
        issue_delay = calibration.first_record_cycle - issue_lead - start;
        note($sformatf("first issue %0d edges after the first beat", issue_delay - 2));

        // AMP_MIN in force COPY_EDGES after its write: one written COPY_EDGES + 1
        // edges before the issue applies, and one written COPY_EDGES before does not
        @(negedge clk_scan);
        start = next_slot_edge(core_cycle + 64);
        threshold_trial(4, 200, COPY_EDGES + 1, 200, start, start + issue_delay);
        @(negedge clk_scan);
        start = next_slot_edge(core_cycle + 64);
        threshold_trial(5, 64, COPY_EDGES, 200, start, start + issue_delay);

        // Row-group done against the release of hresetn. Row starts 4,096
        // edges apart find a free bank.
        @(negedge clk_scan);
        start = next_slot_edge(core_cycle + 64);
        for (int delay = DONE_EDGES - 4; delay <= DONE_EDGES - 1; delay++) begin
            done_trial(delay % DATA_GROUPS, delay, start);
            start += 4096;
        end
        wait_drained(3.0 * BUDGET * scan_period);
        expect_register(STATUS_REG, 32'h0, "status after the scan trials");
        expect_register(CNT_DROP_REG, 32'h0, "drops in the scan trials");
        note($sformatf("row starts after a release at %0d and %0d edges, copies in force at %0d and %0d edges, done event at %0d edges",
                       CORE_RELEASE_EDGES, PIX_RELEASE_EDGES, COPY_EDGES, NEXT_EDGES, DONE_EDGES));
    endtask

    // ==========================================================
    //  Main
    // ==========================================================

    real watchdog_ns;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_folder));
        verbose = $test$plusargs("verbose");
        if (test_name == "scan") begin
            scan_mode         = 1'b1;
            functional_clocks = 1'b0;
            input_delay       = 10.0;
        end
        #(0.002);
        load_cases();
        make_profiles();
        fork
            pixel_stream();
        join_none

        case (test_name)
            "workload":          watchdog_ns = 1.5e6;
            "backpressure":      watchdog_ns = 3.0e6;
            "protocol":          watchdog_ns = 2.5e6;
            "parity":            watchdog_ns = 1.0e6;
            "registers":         watchdog_ns = 1.0e6;
            "threshold":         watchdog_ns = 1.5e6;
            "clearing":          watchdog_ns = 1.0e6;
            "frame_after_reset": watchdog_ns = 1.5e6;
            "scan":              watchdog_ns = 3.0e6;
            default:             watchdog_ns = 7.0e6;
        endcase
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
                finish_bench();
            end
        join_none

        case (test_name)
            "workload":          test_workload();
            "backpressure":      test_backpressure();
            "protocol":          test_protocol();
            "parity":            test_parity();
            "registers":         test_registers();
            "threshold":         test_threshold();
            "clearing":          test_clearing();
            "frame_after_reset": test_frame_after_reset();
            "scan":              test_scan();
            "reset_pix":         test_resets(1'b1, 1'b0, 1'b0);
            "reset_core":        test_resets(1'b0, 1'b1, 1'b0);
            "reset_bus":         test_resets(1'b0, 1'b0, 1'b1);
            "reset_all":         test_resets(1'b1, 1'b1, 1'b1);
            default:             fail($sformatf("unknown test %s", test_name));
        endcase
        final_ledger_check();
        note($sformatf("%0d row groups sent, %0d records checked", ledger.size(), records_seen));
        finish_bench();
    end

endmodule
