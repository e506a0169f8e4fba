// ==============================================================
//  gdr.sv | range-gated depth reconstructor top level
// ==============================================================

module gdr #(
    parameter int N_LANES = 4
) (
    // Pixel port
    input  logic        clk_pix,
    input  logic        rst_pix_n,
    input  logic        pix_valid,
    input  logic [19:0] pix_data,
    input  logic [3:0]  pix_slice,
    input  logic        pix_sor,
    input  logic        pix_sof,

    // Core clock
    input  logic        clk_core,
    input  logic        rst_core_n,

    // DMA link
    output logic        dma_valid,
    output logic [63:0] dma_data,
    input  logic        dma_ready,

    // AHB-Lite
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_irq,

    // Test
    // The scan chains are stitched after synthesis, which connects
    // scan_in and drives scan_out.
    input  logic        clk_scan,
    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    assign scan_out = 10'd0;

    // ==========================================================
    //  Clock roots
    // ==========================================================

    logic pix_clk;
    logic core_clk;
    logic bus_clk;

    gdr_clock_mux u_clk_pix_mux (
        .clk_func  (clk_pix),
        .clk_scan  (clk_scan),
        .scan_mode (scan_mode),
        .clk_out   (pix_clk)
    );

    gdr_clock_mux u_clk_core_mux (
        .clk_func  (clk_core),
        .clk_scan  (clk_scan),
        .scan_mode (scan_mode),
        .clk_out   (core_clk)
    );

    gdr_clock_mux u_hclk_mux (
        .clk_func  (hclk),
        .clk_scan  (clk_scan),
        .scan_mode (scan_mode),
        .clk_out   (bus_clk)
    );

    // ==========================================================
    //  Resets and ready flags
    // ==========================================================

    logic pix_rst_n;
    logic core_rst_n;
    logic pix_ready;
    logic core_ready;
    logic bus_ready;

    gdr_reset_sync u_rst_pix_sync (
        .clk         (pix_clk),
        .rst_async_n (rst_pix_n),
        .scan_mode   (scan_mode),
        .rst_n       (pix_rst_n)
    );

    gdr_reset_sync u_rst_core_sync (
        .clk         (core_clk),
        .rst_async_n (rst_core_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    // Ready flags
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= 1'b1;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // hresetn is released synchronously to hclk by the bus, so it resets
    // the hclk domain directly and the first transfer after it is taken.
    always_ff @(posedge bus_clk or negedge hresetn) begin
        if (!hresetn) begin
            bus_ready <= 1'b0;
        end else begin
            bus_ready <= 1'b1;
        end
    end

    // ==========================================================
    //  Registers
    // ==========================================================

    logic       pix_cfg_request;
    logic [1:0] pix_cfg_data;
    logic       pix_cfg_acknowledge;
    logic       core_cfg_request;
    logic [9:0] core_cfg_data;
    logic       core_cfg_acknowledge;
    logic       proto_error_toggle;
    logic       dropped_toggle;
    logic       done_event_toggle;
    logic       parity_error_toggle;

    gdr_regs #(
        .N_LANES (N_LANES)
    ) u_regs (
        .clk                        (bus_clk),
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
        .proto_error_toggle_async   (proto_error_toggle),
        .dropped_toggle_async       (dropped_toggle),
        .done_toggle_async          (done_event_toggle),
        .parity_error_toggle_async  (parity_error_toggle)
    );

    // ==========================================================
    //  clk_pix domain
    // ==========================================================

    logic         pix_cfg_valid;
    logic [1:0]   pix_cfg;
    logic         word_valid;
    logic [31:0]  word_data;
    logic [8:0]   word_column;
    logic [1:0]   word_index;
    logic         row_start;
    logic         row_frame_start;
    logic         row_last;
    logic         row_abort;
    logic         ev_proto_error;
    logic [7:0]   sram_wen;
    logic [71:0]  sram_waddr;
    logic [255:0] sram_wdata;
    logic         done_toggle;
    logic         done_bank;
    logic         done_frame_start;
    logic         done_dropped;
    logic [1:0]   release_toggle;
    logic         ev_rg_done;
    logic         ev_rg_dropped;

    // Configuration copy
    gdr_cfg_rx #(
        .WIDTH       (2),
        .RESET_VALUE (2'b00)
    ) u_pix_cfg_rx (
        .clk                (pix_clk),
        .rst_n              (pix_rst_n),
        .request_async      (pix_cfg_request),
        .request_data_async (pix_cfg_data),
        .ready_async        (bus_ready),
        .cfg_valid          (pix_cfg_valid),
        .cfg_data           (pix_cfg),
        .acknowledge        (pix_cfg_acknowledge)
    );

    logic pix_core_ready;

    gdr_sync u_core_ready_pix_sync (
        .clk   (pix_clk),
        .rst_n (pix_rst_n),
        .d     (core_ready),
        .q     (pix_core_ready)
    );

    gdr_pix_capture u_pix_capture (
        .clk             (pix_clk),
        .rst_n           (pix_rst_n),
        .cfg_valid       (pix_cfg_valid),
        .cfg_enable      (pix_cfg[0]),
        .cfg_par_inject  (pix_cfg[1]),
        .core_ready      (pix_core_ready),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .pix_slice       (pix_slice),
        .pix_sor         (pix_sor),
        .pix_sof         (pix_sof),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_column     (word_column),
        .word_index      (word_index),
        .row_start       (row_start),
        .row_frame_start (row_frame_start),
        .row_last        (row_last),
        .row_abort       (row_abort),
        .ev_proto_error  (ev_proto_error)
    );

    gdr_lb_write u_lb_write (
        .clk                  (pix_clk),
        .rst_n                (pix_rst_n),
        .word_valid           (word_valid),
        .word_data            (word_data),
        .word_column          (word_column),
        .word_index           (word_index),
        .row_start            (row_start),
        .row_frame_start      (row_frame_start),
        .row_last             (row_last),
        .row_abort            (row_abort),
        .sram_wen             (sram_wen),
        .sram_waddr           (sram_waddr),
        .sram_wdata           (sram_wdata),
        .done_toggle          (done_toggle),
        .done_bank            (done_bank),
        .done_frame_start     (done_frame_start),
        .done_dropped         (done_dropped),
        .release_toggle_async (release_toggle),
        .core_ready_async     (core_ready),
        .ev_rg_done           (ev_rg_done),
        .ev_rg_dropped        (ev_rg_dropped)
    );

    // Status events to hclk
    // Protocol errors can come in every cycle and only set a sticky bit,
    // so they are merged. Drops can come as fast with a broken pixel
    // stream and are counted, so they wait in a queue of 15.
    gdr_event_tx #(
        .SPACING     (3),
        .QUEUE_WIDTH (1)
    ) u_proto_error_tx (
        .clk         (pix_clk),
        .rst_n       (pix_rst_n),
        .event_pulse (ev_proto_error),
        .ready_async (bus_ready),
        .toggle      (proto_error_toggle)
    );

    gdr_event_tx #(
        .SPACING     (3),
        .QUEUE_WIDTH (4)
    ) u_dropped_tx (
        .clk         (pix_clk),
        .rst_n       (pix_rst_n),
        .event_pulse (ev_rg_dropped),
        .ready_async (bus_ready),
        .toggle      (dropped_toggle)
    );

    gdr_event_tx #(
        .SPACING     (3),
        .QUEUE_WIDTH (1)
    ) u_done_tx (
        .clk         (pix_clk),
        .rst_n       (pix_rst_n),
        .event_pulse (ev_rg_done),
        .ready_async (bus_ready),
        .toggle      (done_event_toggle)
    );

    // ==========================================================
    //  Line-buffer stripes
    // ==========================================================

    logic [7:0]   sram_ren;
    logic [71:0]  sram_raddr;
    logic [255:0] sram_rdata;

    for (genvar k = 0; k < 8; k++) begin : stripe
        gdr_sram u_sram (
            .wclk  (pix_clk),
            .wen   (sram_wen[k]),
            .waddr (sram_waddr[9*k +: 9]),
            .wdata (sram_wdata[32*k +: 32]),
            .rclk  (core_clk),
            .ren   (sram_ren[k]),
            .raddr (sram_raddr[9*k +: 9]),
            .rdata (sram_rdata[32*k +: 32])
        );
    end

    // ==========================================================
    //  clk_core domain
    // ==========================================================

    logic                  core_cfg_valid;
    logic [9:0]            core_amp_min;
    logic [N_LANES-1:0]    lane_start;
    logic [29:0]           issue_word;
    logic [3:0]            issue_flags;
    logic [9:0]            lane_amp_min;
    logic                  record_pop;
    logic                  ev_parity_error;
    logic [N_LANES-1:0]    result_valid;
    logic [N_LANES*64-1:0] result_record;

    // Configuration copy
    gdr_cfg_rx #(
        .WIDTH       (10),
        .RESET_VALUE (10'h040)
    ) u_core_cfg_rx (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .request_async      (core_cfg_request),
        .request_data_async (core_cfg_data),
        .ready_async        (bus_ready),
        .cfg_valid          (core_cfg_valid),
        .cfg_data           (core_amp_min),
        .acknowledge        (core_cfg_acknowledge)
    );

    gdr_lb_read #(
        .N_LANES (N_LANES)
    ) u_lb_read (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .cfg_valid         (core_cfg_valid),
        .cfg_amp_min       (core_amp_min),
        .done_toggle_async (done_toggle),
        .done_bank         (done_bank),
        .done_frame_start  (done_frame_start),
        .done_dropped      (done_dropped),
        .pix_ready_async   (pix_ready),
        .release_toggle    (release_toggle),
        .sram_ren          (sram_ren),
        .sram_raddr        (sram_raddr),
        .sram_rdata        (sram_rdata),
        .lane_start        (lane_start),
        .issue_word        (issue_word),
        .issue_flags       (issue_flags),
        .lane_amp_min      (lane_amp_min),
        .record_pop        (record_pop),
        .ev_parity_error   (ev_parity_error)
    );

    for (genvar i = 0; i < N_LANES; i++) begin : lane
        gdr_fit_lane #(
            .N_LANES (N_LANES)
        ) u_fit_lane (
            .clk           (core_clk),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .start         (lane_start[i]),
            .issue_word    (issue_word),
            .issue_flags   (issue_flags),
            .amp_min       (lane_amp_min),
            .result_valid  (result_valid[i]),
            .result_record (result_record[64*i +: 64])
        );
    end

    gdr_out_pack #(
        .N_LANES (N_LANES)
    ) u_out_pack (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .result_valid  (result_valid),
        .result_record (result_record),
        .dma_valid     (dma_valid),
        .dma_data      (dma_data),
        .dma_ready     (dma_ready),
        .record_pop    (record_pop)
    );

    // Parity events come at most once a slot, so no queue is needed
    gdr_event_tx #(
        .SPACING     (4),
        .QUEUE_WIDTH (1)
    ) u_parity_error_tx (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .event_pulse (ev_parity_error),
        .ready_async (bus_ready),
        .toggle      (parity_error_toggle)
    );

endmodule
