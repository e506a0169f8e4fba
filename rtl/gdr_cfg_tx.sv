// ==============================================================
//  gdr_cfg_tx.sv | configuration request sender
// ==============================================================

module gdr_cfg_tx #(
    parameter int WIDTH = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             written,
    input  logic [WIDTH-1:0] value,
    input  logic             acknowledge_async,
    input  logic             ready_async,
    output logic             request,
    output logic [WIDTH-1:0] request_data
);

    logic partner_ready;
    logic acknowledged;
    logic busy;
    logic pending;
    logic start;

    gdr_event_sync u_acknowledge_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .toggle_async  (acknowledge_async),
        .ready_async   (ready_async),
        .partner_ready (partner_ready),
        .event_pulse   (acknowledged)
    );

    // Request state
    // A partner that is not ready abandons the transfer, and the value is
    // sent again once it is ready.
    assign start = partner_ready && pending && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            busy    <= 1'b0;
            pending <= 1'b1;
        end else if (!partner_ready) begin
            request <= 1'b0;
            busy    <= 1'b0;
            pending <= 1'b1;
        end else begin
            if (start) begin
                request <= !request;
                busy    <= 1'b1;
            end else if (acknowledged) begin
                busy <= 1'b0;
            end

            pending <= written || (pending && !start);
        end
    end

    // Held data
    // It has no reset, so a reset of this domain never changes it while a
    // receiver may be sampling it.
    always_ff @(posedge clk) begin
        if (start) begin
            request_data <= value;
        end
    end

endmodule
