// ==============================================================
//  gdr_xcheck_sram.v | four-state line-buffer macro model for Icarus
// ==============================================================

// The kit's model reads its array before declaring it, which Icarus
// rejects. This one keeps its timing: inputs registered on the rising
// edge, the write and the read on the falling edge, dout1 unknown from
// 1 ns after each rising edge of clk1 until the read lands 3 ns after the
// falling edge. The array starts unknown.

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    clk0, csb0, web0, wmask0, addr0, din0, dout0,
    clk1, csb1, addr1, dout1
);

    parameter READ_DELAY = 3;
    parameter HOLD_DELAY = 1;

    input         clk0;
    input         csb0;
    input         web0;
    input  [3:0]  wmask0;
    input  [8:0]  addr0;
    input  [31:0] din0;
    output [31:0] dout0;
    input         clk1;
    input         csb1;
    input  [8:0]  addr1;
    output [31:0] dout1;

    reg [31:0] memory [0:511];
    reg [31:0] dout0;
    reg [31:0] dout1;

    // ----------------------------------------------------------
    //  Port 0, read and write
    // ----------------------------------------------------------

    reg        select0;
    reg        write0;
    reg [3:0]  mask0;
    reg [8:0]  address0;
    reg [31:0] data0;
    integer    index0;

    always @(posedge clk0) begin
        select0  = !csb0;
        write0   = !web0;
        mask0    = wmask0;
        address0 = addr0;
        data0    = din0;
        #(HOLD_DELAY) dout0 = 32'bx;
    end

    always @(negedge clk0) begin
        if (select0 !== 1'b0 && write0 !== 1'b0) begin
            if (select0 === 1'b1 && write0 === 1'b1 && ^address0 !== 1'bx) begin
                if (mask0[0]) memory[address0][7:0]   = data0[7:0];
                if (mask0[1]) memory[address0][15:8]  = data0[15:8];
                if (mask0[2]) memory[address0][23:16] = data0[23:16];
                if (mask0[3]) memory[address0][31:24] = data0[31:24];
            end else begin
                // An unknown select, write enable or address spoils the word
                // or the whole array, as the cells would
                if (^address0 === 1'bx) begin
                    for (index0 = 0; index0 < 512; index0 = index0 + 1) memory[index0] = 32'bx;
                end else begin
                    memory[address0] = 32'bx;
                end
            end
        end
        if (select0 === 1'b1 && write0 === 1'b0) begin
            dout0 <= #(READ_DELAY) memory[address0];
        end
    end

    // ----------------------------------------------------------
    //  Port 1, read only
    // ----------------------------------------------------------

    reg       select1;
    reg [8:0] address1;

    always @(posedge clk1) begin
        select1  = !csb1;
        address1 = addr1;
        #(HOLD_DELAY) dout1 = 32'bx;
    end

    always @(negedge clk1) begin
        if (select1 === 1'b1) begin
            dout1 <= #(READ_DELAY) memory[address1];
        end
    end

endmodule
