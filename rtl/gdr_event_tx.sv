// ==============================================================
//  gdr_event_tx.sv | event pulse to toggle sender
// ==============================================================

module gdr_event_tx #(
    parameter int SPACING     = 3,
    parameter int QUEUE_WIDTH = 1
) (
    input  logic clk,
    input  logic rst_n,
    input  logic event_pulse,
    input  logic ready_async,
    output logic toggle
);

    localparam logic [1:0]             HOLD_START = 2'(SPACING - 1);
    localparam logic [QUEUE_WIDTH-1:0] QUEUE_FULL = '1;

    logic                   partner_ready;
    logic [1:0]             hold;
    logic [QUEUE_WIDTH-1:0] waiting;
    logic                   send;

    gdr_sync u_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ready_async),
        .q     (partner_ready)
    );

    // Toggle pacing
    // Each toggle level is held for SPACING cycles so that the receiver
    // samples every level. Events that come faster wait in the queue, and
    // those beyond a full queue are merged.
    assign send = (hold == 2'd0) && ((waiting != '0) || event_pulse);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle  <= 1'b0;
            hold    <= HOLD_START;
            waiting <= '0;
        end else if (!partner_ready) begin
            toggle  <= 1'b0;
            hold    <= HOLD_START;
            waiting <= '0;
        end else begin
            if (send) begin
                toggle <= !toggle;
                hold   <= HOLD_START;
            end else if (hold != 2'd0) begin
                hold <= hold - 2'd1;
            end

            if (event_pulse && !send && (waiting != QUEUE_FULL)) begin
                waiting <= waiting + 1'b1;
            end else if (send && !event_pulse) begin
                waiting <= waiting - 1'b1;
            end
        end
    end

endmodule
