// ==============================================================
//  gdr_cfg_rx.sv | configuration copy and acknowledge
// ==============================================================

module gdr_cfg_rx #(
    parameter int               WIDTH       = 2,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             request_async,
    input  logic [WIDTH-1:0] request_data_async,
    input  logic             ready_async,
    output logic             cfg_valid,
    output logic [WIDTH-1:0] cfg_data,
    output logic             acknowledge
);

    logic partner_ready;
    logic requested;

    gdr_event_sync u_request_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .toggle_async  (request_async),
        .ready_async   (ready_async),
        .partner_ready (partner_ready),
        .event_pulse   (requested)
    );

    // Copy in force
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_data  <= RESET_VALUE;
        end else if (requested) begin
            cfg_valid <= 1'b1;
            cfg_data  <= request_data_async;
        end
    end

    // Acknowledge toggle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (!partner_ready) begin
            acknowledge <= 1'b0;
        end else if (requested) begin
            acknowledge <= !acknowledge;
        end
    end

endmodule
