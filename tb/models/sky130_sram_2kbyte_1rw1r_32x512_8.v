// behavioural model of the 512x32 SRAM macro for simulation: inputs are taken at the rising edge,
// writes and reads happen at the falling edge, read data settles 3 ns after it
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    inout vccd1,
    inout vssd1,
`endif
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output reg [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output reg [31:0] dout1
);

    reg [31:0] mem [0:511];

    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [8:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [8:0]  addr1_reg;

    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
    end

    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
            if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
            if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= #3 mem[addr0_reg];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= #3 mem[addr1_reg];
        end
    end

endmodule
