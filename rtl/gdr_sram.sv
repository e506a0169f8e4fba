// ==============================================================
//  gdr_sram.sv | line-buffer stripe macro, write and read ports
// ==============================================================

module gdr_sram (
    input  logic        wclk,
    input  logic        wen,
    input  logic [8:0]  waddr,
    input  logic [31:0] wdata,
    input  logic        rclk,
    input  logic        ren,
    input  logic [8:0]  raddr,
    output logic [31:0] rdata
);

    // port 0 is only ever written, always as a whole word
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (wclk),
        .csb0   (~wen),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (waddr),
        .din0   (wdata),
        .dout0  (),
        .clk1   (rclk),
        .csb1   (~ren),
        .addr1  (raddr),
        .dout1  (rdata)
    );

endmodule
