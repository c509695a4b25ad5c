module pdu_sram_512x32 (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [3:0]  write_mask,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] port0_data_unused;

    // port 0 only writes, port 1 only reads; read data is valid after the falling edge
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (write_mask),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (port0_data_unused),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
