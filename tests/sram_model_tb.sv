`timescale 1ns/1ps

module sram_model_tb;

    logic        clk = 1'b0;
    logic        csb0 = 1'b1;
    logic        web0 = 1'b1;
    logic [3:0]  wmask0 = 4'h0;
    logic [8:0]  addr0 = 9'd0;
    logic [31:0] din0 = 32'd0;
    logic        csb1 = 1'b1;
    logic [8:0]  addr1 = 9'd0;
    logic [31:0] dout0;
    logic [31:0] dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (web0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

    always #5 clk = ~clk;

    int errors = 0;
    int same_cycle = 0;
    int as_before = 0;
    int as_written = 0;
    int other = 0;

    // inputs change after the falling edge and are taken at the next rising edge; read data
    // is caught at the rising edge after the read, as the design's flops catch it
    task automatic cycle(input logic write, input logic [3:0] mask, input logic [8:0] write_address,
                         input logic [31:0] data, input logic read, input logic [8:0] read_address);
        @(negedge clk);
        #1;
        csb0 = ~write;
        web0 = ~write;
        wmask0 = mask;
        addr0 = write_address;
        din0 = data;
        csb1 = ~read;
        addr1 = read_address;
    endtask

    task automatic idle();
        cycle(1'b0, 4'h0, 9'd0, 32'd0, 1'b0, 9'd0);
    endtask

    function automatic logic [31:0] merge(logic [31:0] stored, logic [31:0] data, logic [3:0] mask);
        for (int b = 0; b < 4; b++)
            if (mask[b])
                stored[8*b +: 8] = data[8*b +: 8];
        return stored;
    endfunction

    initial begin
        for (int mask = 1; mask < 16; mask++) begin
            logic [8:0]  address;
            logic [31:0] stored;
            logic [31:0] data;
            logic [31:0] seen;

            address = 9'(3 * mask + 17);
            stored = {8'(16 * mask + 4), 8'(16 * mask + 3), 8'(16 * mask + 2), 8'(16 * mask + 1)};
            data = ~stored;

            // the word as stored, then a masked write and a read of it in one cycle
            cycle(1'b1, 4'hF, address, stored, 1'b0, 9'd0);
            cycle(1'b1, 4'(mask), address, data, 1'b1, address);
            same_cycle++;
            idle();
            @(posedge clk);
            seen = dout1;
            $display("SRAMCHECK mask %b: read %h in the cycle of the write, stored %h, written %h", 4'(mask), seen,
                     stored, data);
            for (int b = 0; b < 4; b++) begin
                if (!mask[b]) begin
                    if (seen[8*b +: 8] !== stored[8*b +: 8]) begin
                        errors++;
                        $display("SRAMCHECK ERROR mask %b: unwritten byte %0d read %h, stored %h", 4'(mask), b,
                                 seen[8*b +: 8], stored[8*b +: 8]);
                    end
                end else if (seen[8*b +: 8] === stored[8*b +: 8]) begin
                    as_before++;
                end else if (seen[8*b +: 8] === data[8*b +: 8]) begin
                    as_written++;
                end else begin
                    other++;
                end
            end

            // the write itself took effect
            cycle(1'b0, 4'h0, 9'd0, 32'd0, 1'b1, address);
            idle();
            @(posedge clk);
            if (dout1 !== merge(stored, data, 4'(mask))) begin
                errors++;
                $display("SRAMCHECK ERROR mask %b: read %h after the write, expected %h", 4'(mask), dout1,
                         merge(stored, data, 4'(mask)));
            end
        end

        $display("SRAMCHECK written bytes read in the cycle of their write: %0d as before the write, %0d as written, %0d other",
                 as_before, as_written, other);
        $display("SRAMCHECK DONE %0d same-cycle reads, %0d errors", same_cycle, errors);
        $finish;
    end

endmodule
