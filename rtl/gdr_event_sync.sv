// ==============================================================
//  gdr_event_sync.sv | toggle event receiver with partner ready
// ==============================================================

module gdr_event_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic toggle_async,
    input  logic ready_async,
    output logic partner_ready,
    output logic event_pulse
);

    logic toggle_sync;
    logic toggle_seen;
    logic event_held;

    gdr_sync u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle_async),
        .q     (toggle_sync)
    );

    gdr_sync u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ready_async),
        .q     (partner_ready)
    );

    // Edge register
    // It follows the toggle in every cycle, so no event is counted while
    // the partner is not ready. A detected edge is held for one cycle and
    // dropped if the ready flag falls then, because the two synchronizers
    // may resolve a partner's reset one cycle apart.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_seen <= 1'b0;
            event_held  <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
            event_held  <= (toggle_sync != toggle_seen) && partner_ready;
        end
    end

    assign event_pulse = event_held && partner_ready;

endmodule
