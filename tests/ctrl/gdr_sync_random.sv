// ==============================================================
//  gdr_sync_random.sv | synchronizer model with random resolution
// ==============================================================
`timescale 1ns/1ps

// An input that changed within the aperture before the edge resolves to
// a random value in the first stage.
module gdr_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    localparam real APERTURE = 2.0;

    logic    meta;
    realtime changed = -100.0;

    always @(posedge d or negedge d) changed = $realtime;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            q    <= 1'b0;
        end else begin
            if ($realtime - changed < APERTURE) begin
                meta <= 1'($urandom_range(0, 1));
            end else begin
                meta <= d;
            end
            q <= meta;
        end
    end

endmodule
