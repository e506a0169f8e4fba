// ==============================================================
//  sky130_fd_sc_hd__sdlclkp_2.sv | clock-gate cell model for benches
// ==============================================================

// Behaviour of the kit cell: the enable latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_2 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule
