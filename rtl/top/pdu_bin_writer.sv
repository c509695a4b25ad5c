module pdu_bin_writer #(
    parameter int BIN = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   mrg_valid,
    input  logic [127:0] mrg_record,
    output logic         sram_write_enable,
    output logic [3:0]   sram_write_mask,
    output logic [8:0]   sram_write_address,
    output logic [31:0]  sram_write_data
);

    localparam logic       SOUTH = BIN / 4 != 0;
    localparam logic [1:0] COLUMN = 2'(BIN % 4);
    localparam logic [4:0] FIRST_COLUMN = 5'(6 * (BIN % 4));

    // lanes of this bin and their site index in the bin
    logic [3:0]      lane_hit;
    logic [3:0][6:0] lane_byte;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            logic [4:0] y;
            logic [4:0] x;
            logic [1:0] column;
            logic [3:0] local_y;
            logic [2:0] local_x;
            y = mrg_record[32*l+20 +: 5];
            x = mrg_record[32*l+15 +: 5];
            if (x < 5'd6) begin
                column = 2'd0;
            end else if (x < 5'd12) begin
                column = 2'd1;
            end else if (x < 5'd18) begin
                column = 2'd2;
            end else begin
                column = 2'd3;
            end
            local_y = SOUTH ? 4'(y - 5'd12) : y[3:0];
            local_x = 3'(x - FIRST_COLUMN);
            lane_hit[l] = mrg_valid[l] & ((y >= 5'd12) == SOUTH) & (column == COLUMN);
            lane_byte[l] = 7'({local_y, 2'b00}) + 7'({local_y, 1'b0}) + 7'(local_x);
        end
    end

    // transport register
    logic [3:0]      carried;
    logic [3:0][6:0] carried_byte;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carried <= 4'd0;
        end else begin
            carried <= lane_hit;
        end
    end

    always_ff @(posedge clk) begin
        carried_byte <= lane_byte;
    end

    // write combining: bytes past the end of the word wait one cycle
    logic [10:0]     pointer;
    logic [3:0]      held_mask;
    logic [3:0][6:0] held_byte;
    logic [3:0][2:0] slot;
    logic [2:0]      arriving;
    logic [3:0]      word_mask;
    logic [3:0][6:0] word_byte;
    logic [3:0]      next_mask;
    logic [3:0][6:0] next_byte;

    always_comb begin
        arriving = 3'd0;
        for (int l = 0; l < 4; l++) begin
            slot[l] = {1'b0, pointer[1:0]} + arriving;
            arriving += {2'd0, carried[l]};
        end

        word_mask = held_mask;
        word_byte = held_byte;
        next_mask = 4'd0;
        next_byte = '0;
        for (int p = 0; p < 4; p++) begin
            for (int l = 0; l < 4; l++) begin
                if (carried[l] && slot[l] == 3'(p)) begin
                    word_mask[p] = 1'b1;
                    word_byte[p] |= carried_byte[l];
                end
                if (carried[l] && slot[l] == 3'(p + 4)) begin
                    next_mask[p] = 1'b1;
                    next_byte[p] |= carried_byte[l];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 11'd0;
            held_mask <= 4'd0;
            held_byte <= '0;
        end else begin
            pointer <= pointer + 11'(arriving);
            held_mask <= next_mask;
            held_byte <= next_byte;
        end
    end

    assign sram_write_enable = |word_mask;
    assign sram_write_mask = word_mask;
    assign sram_write_address = pointer[10:2];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            sram_write_data[8*p +: 8] = {1'b0, word_byte[p]};
        end
    end

endmodule
