// ==============================================================
//  gdr_reset_sync.sv | reset release synchronizer with scan bypass
// ==============================================================

module gdr_reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic released;

    gdr_sync u_release_sync (
        .clk   (clk),
        .rst_n (rst_async_n),
        .d     (1'b1),
        .q     (released)
    );

    // The port drives the domain directly in the scan modes, so shifting
    // through the synchronizer never clears the domain.
    assign rst_n = scan_mode ? rst_async_n : released;

endmodule
