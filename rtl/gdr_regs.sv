// ==============================================================
//  gdr_regs.sv | AHB-Lite registers, configuration and status
// ==============================================================

module gdr_regs #(
    parameter int N_LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    // AHB-Lite slave
    // Every access is a whole word, so the size, the byte address and the
    // sequential bit are not read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_irq,

    // Partner ready flags
    input  logic        pix_ready_async,
    input  logic        core_ready_async,

    // Configuration to clk_pix and clk_core
    output logic        pix_cfg_request,
    output logic [1:0]  pix_cfg_data,
    input  logic        pix_cfg_acknowledge_async,
    output logic        core_cfg_request,
    output logic [9:0]  core_cfg_data,
    input  logic        core_cfg_acknowledge_async,

    // Status events
    input  logic        proto_error_toggle_async,
    input  logic        dropped_toggle_async,
    input  logic        done_toggle_async,
    input  logic        parity_error_toggle_async
);

    // ==========================================================
    //  Register map
    // ==========================================================

    localparam logic [2:0]  INDEX_ID         = 3'd0;
    localparam logic [2:0]  INDEX_CTRL       = 3'd1;
    localparam logic [2:0]  INDEX_AMP_MIN    = 3'd2;
    localparam logic [2:0]  INDEX_STATUS     = 3'd3;
    localparam logic [2:0]  INDEX_IRQ_ENABLE = 3'd4;
    localparam logic [2:0]  INDEX_CNT_DONE   = 3'd5;
    localparam logic [2:0]  INDEX_CNT_DROP   = 3'd6;
    localparam logic [2:0]  INDEX_CNT_PARITY = 3'd7;

    localparam logic [31:0] ID_VALUE         = {16'h6D72, 8'h01, 4'h0, 4'(N_LANES)};
    localparam logic [9:0]  AMP_MIN_RESET    = 10'h040;

    logic        ctrl_enable;
    logic        ctrl_par_inject;
    logic [9:0]  amp_min;
    logic [2:0]  status;
    logic [2:0]  irq_enable;
    logic [15:0] count_done;
    logic [15:0] count_dropped;
    logic [15:0] count_parity;

    // ==========================================================
    //  Address phase
    // ==========================================================

    logic        access;
    logic        mapped;
    logic [2:0]  index;
    logic [31:0] read_value;
    logic        write_phase;
    logic [2:0]  write_index;
    logic [31:0] read_data;

    assign access = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign mapped = (ahb_haddr[11:5] == 7'd0);
    assign index  = ahb_haddr[4:2];

    // Read mux
    always_comb begin
        read_value = 32'd0;
        case (index)
            INDEX_ID:         read_value = ID_VALUE;
            INDEX_CTRL:       read_value = {30'd0, ctrl_par_inject, ctrl_enable};
            INDEX_AMP_MIN:    read_value = {22'd0, amp_min};
            INDEX_STATUS:     read_value = {29'd0, status};
            INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
            INDEX_CNT_DONE:   read_value = {16'd0, count_done};
            INDEX_CNT_DROP:   read_value = {16'd0, count_dropped};
            INDEX_CNT_PARITY: read_value = {16'd0, count_parity};
            default:          read_value = 32'd0;
        endcase
    end

    // Read data is taken at the end of the address phase, so a read shows
    // the register before any write or event of that same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_phase <= 1'b0;
            write_index <= 3'd0;
            read_data   <= 32'd0;
        end else begin
            write_phase <= access && ahb_hwrite && mapped;
            write_index <= index;
            read_data   <= (access && !ahb_hwrite && mapped) ? read_value : 32'd0;
        end
    end

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;
    assign ahb_hrdata    = read_data;

    // ==========================================================
    //  Data phase writes
    // ==========================================================

    logic write_ctrl;
    logic write_amp_min;
    logic write_status;
    logic write_irq_enable;
    logic write_count_done;
    logic write_count_dropped;
    logic write_count_parity;

    assign write_ctrl          = write_phase && (write_index == INDEX_CTRL);
    assign write_amp_min       = write_phase && (write_index == INDEX_AMP_MIN);
    assign write_status        = write_phase && (write_index == INDEX_STATUS);
    assign write_irq_enable    = write_phase && (write_index == INDEX_IRQ_ENABLE);
    assign write_count_done    = write_phase && (write_index == INDEX_CNT_DONE);
    assign write_count_dropped = write_phase && (write_index == INDEX_CNT_DROP);
    assign write_count_parity  = write_phase && (write_index == INDEX_CNT_PARITY);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable     <= 1'b0;
            ctrl_par_inject <= 1'b0;
            amp_min         <= AMP_MIN_RESET;
            irq_enable      <= 3'd0;
        end else begin
            if (write_ctrl) begin
                ctrl_enable     <= ahb_hwdata[0];
                ctrl_par_inject <= ahb_hwdata[1];
            end

            if (write_amp_min) begin
                amp_min <= ahb_hwdata[9:0];
            end

            if (write_irq_enable) begin
                irq_enable <= ahb_hwdata[2:0];
            end
        end
    end

    // ==========================================================
    //  Status events
    // ==========================================================

    logic proto_error_event;
    logic dropped_event;
    logic done_event;
    logic parity_error_event;

    // Each receiver synchronizes its partner's ready flag for itself
    /* verilator lint_off PINCONNECTEMPTY */
    gdr_event_sync u_proto_error_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .toggle_async  (proto_error_toggle_async),
        .ready_async   (pix_ready_async),
        .partner_ready (),
        .event_pulse   (proto_error_event)
    );

    gdr_event_sync u_dropped_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .toggle_async  (dropped_toggle_async),
        .ready_async   (pix_ready_async),
        .partner_ready (),
        .event_pulse   (dropped_event)
    );

    gdr_event_sync u_done_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .toggle_async  (done_toggle_async),
        .ready_async   (pix_ready_async),
        .partner_ready (),
        .event_pulse   (done_event)
    );

    gdr_event_sync u_parity_error_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .toggle_async  (parity_error_toggle_async),
        .ready_async   (core_ready_async),
        .partner_ready (),
        .event_pulse   (parity_error_event)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Sticky status and counters
    // An event in the cycle of a clear wins, so no event is ever lost.
    logic [2:0] status_set;
    logic [2:0] status_clear;

    assign status_set   = {parity_error_event, dropped_event, proto_error_event};
    assign status_clear = write_status ? ahb_hwdata[2:0] : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status        <= 3'd0;
            count_done    <= 16'd0;
            count_dropped <= 16'd0;
            count_parity  <= 16'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;

            if (write_count_done) begin
                count_done <= {15'd0, done_event};
            end else if (done_event) begin
                count_done <= count_done + 16'd1;
            end

            if (write_count_dropped) begin
                count_dropped <= {15'd0, dropped_event};
            end else if (dropped_event) begin
                count_dropped <= count_dropped + 16'd1;
            end

            if (write_count_parity) begin
                count_parity <= {15'd0, parity_error_event};
            end else if (parity_error_event) begin
                count_parity <= count_parity + 16'd1;
            end
        end
    end

    assign ahb_irq = |(status & irq_enable);

    // ==========================================================
    //  Configuration senders
    // ==========================================================

    gdr_cfg_tx #(
        .WIDTH (2)
    ) u_pix_cfg_tx (
        .clk               (clk),
        .rst_n             (rst_n),
        .written           (write_ctrl),
        .value             ({ctrl_par_inject, ctrl_enable}),
        .acknowledge_async (pix_cfg_acknowledge_async),
        .ready_async       (pix_ready_async),
        .request           (pix_cfg_request),
        .request_data      (pix_cfg_data)
    );

    gdr_cfg_tx #(
        .WIDTH (10)
    ) u_core_cfg_tx (
        .clk               (clk),
        .rst_n             (rst_n),
        .written           (write_amp_min),
        .value             (amp_min),
        .acknowledge_async (core_cfg_acknowledge_async),
        .ready_async       (core_ready_async),
        .request           (core_cfg_request),
        .request_data      (core_cfg_data)
    );

endmodule
