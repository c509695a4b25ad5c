module pdu_event_emitter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic [1:0]   quadrant,
    input  logic         load,
    input  logic [168:0] load_events,
    input  logic [3:0]   load_tag,
    output logic         room,
    output logic         room_next,
    output logic         evt_valid,
    input  logic         evt_ready,
    output logic [1:0]   evt_keep,
    output logic [63:0]  evt_data,
    output logic         evt_last
);

    localparam int SIZE = 13;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] FIRST = 2'd1;
    localparam logic [1:0] EMIT = 2'd2;

    function automatic logic [SIZE-1:0] lowest(input logic [SIZE-1:0] bits);
        logic [SIZE-1:0] result;
        logic            below;
        for (int i = 0; i < SIZE; i++) begin
            below = 1'b0;
            for (int j = 0; j < i; j++) begin
                below = below | bits[j];
            end
            result[i] = bits[i] & ~below;
        end
        return result;
    endfunction

    function automatic logic [SIZE-1:0] second_lowest(input logic [SIZE-1:0] bits);
        logic [SIZE-1:0] result;
        logic            one_below;
        logic            two_below;
        for (int i = 0; i < SIZE; i++) begin
            one_below = 1'b0;
            two_below = 1'b0;
            for (int j = 0; j < i; j++) begin
                two_below = two_below | (one_below & bits[j]);
                one_below = one_below | bits[j];
            end
            result[i] = bits[i] & one_below & ~two_below;
        end
        return result;
    endfunction

    function automatic logic more_than_one(input logic [SIZE-1:0] bits);
        logic one;
        logic two;
        one = 1'b0;
        two = 1'b0;
        for (int i = 0; i < SIZE; i++) begin
            two = two | (one & bits[i]);
            one = one | bits[i];
        end
        return two;
    endfunction

    function automatic logic [3:0] position(input logic [SIZE-1:0] one_hot);
        logic [3:0] result;
        result = '0;
        for (int i = 0; i < SIZE; i++) begin
            if (one_hot[i]) begin
                result = result | 4'(i);
            end
        end
        return result;
    endfunction

    function automatic logic [SIZE-1:0] select_row(input logic [SIZE-1:0][SIZE-1:0] rows,
                                                   input logic [SIZE-1:0] one_hot);
        logic [SIZE-1:0] result;
        result = '0;
        for (int r = 0; r < SIZE; r++) begin
            if (one_hot[r]) begin
                result = result | rows[r];
            end
        end
        return result;
    endfunction

    function automatic logic [31:0] record(input logic [1:0] quadrant_bits, input logic [3:0] tag,
                                           input logic [3:0] row, input logic [SIZE-1:0] column);
        logic [4:0] x;
        logic [4:0] y;
        x = {1'b0, position(column)} + (quadrant_bits[0] ? 5'd11 : 5'd0);
        y = {1'b0, row} + (quadrant_bits[1] ? 5'd11 : 5'd0);
        return {tag, 2'b00, x[0] ^ y[0], y, x, 15'd0};
    endfunction

    // double buffer of decided rounds
    logic          round_ready;
    logic [172:0]  round_data;
    logic          round_done;
    logic [3:0]    round_tag;
    logic [SIZE-1:0][SIZE-1:0] round_rows;
    logic [SIZE-1:0] row_occupied;

    pdu_emit_buffer #(
        .WIDTH (173)
    ) u_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .load         (load),
        .load_data    ({load_tag, load_events}),
        .room         (room),
        .room_next    (room_next),
        .read_full    (round_ready),
        .read_data    (round_data),
        .release_half (round_done)
    );

    assign round_tag = round_data[172:169];
    assign round_rows = round_data[168:0];

    for (genvar r = 0; r < SIZE; r++) begin : g_row
        assign row_occupied[r] = |round_rows[r];
    end

    // row pick: slot a holds the current row, slot b the next occupied row,
    // rows_left the occupied rows not yet in a slot
    logic [1:0]      state;
    logic [SIZE-1:0] rows_left;
    logic [SIZE-1:0] a_mask;
    logic [3:0]      a_row;
    logic [SIZE-1:0] b_mask;
    logic [3:0]      b_row;
    logic            b_valid;

    logic [SIZE-1:0] next_pick;
    logic [SIZE-1:0] after_pick;
    logic [SIZE-1:0] next_mask;
    logic [SIZE-1:0] after_mask;
    logic            after_valid;
    logic            rows_empty;

    assign next_pick = lowest(rows_left);
    assign after_pick = second_lowest(rows_left);
    assign next_mask = select_row(round_rows, next_pick);
    assign after_mask = select_row(round_rows, after_pick);
    assign after_valid = more_than_one(rows_left);
    assign rows_empty = ~|rows_left;

    // column pick
    logic [SIZE-1:0] a_first;
    logic [SIZE-1:0] a_second;
    logic [SIZE-1:0] b_first;
    logic            a_two;
    logic            a_three;
    logic            b_two;
    logic            refill_both;
    logic            lane1_valid;
    logic            last;

    assign a_first = lowest(a_mask);
    assign a_second = second_lowest(a_mask);
    assign a_two = more_than_one(a_mask);
    assign a_three = |(a_mask & ~a_first & ~a_second);
    assign b_first = lowest(b_mask);
    assign b_two = more_than_one(b_mask);

    assign refill_both = ~a_two & ~(b_valid & b_two);
    assign lane1_valid = a_two | b_valid;
    assign last = ~a_three & (a_two ? ~b_valid : (~b_valid | (~b_two & rows_empty)));

    // beat register and output queue
    logic            beat_valid;
    logic [1:0]      beat_keep;
    logic            beat_last;
    logic [3:0]      beat_tag;
    logic [3:0]      lane0_row;
    logic [SIZE-1:0] lane0_column;
    logic [3:0]      lane1_row;
    logic [SIZE-1:0] lane1_column;
    logic            queue_accept;
    logic            advance;
    logic            produce;
    logic [63:0]     beat_data;

    assign advance = ~beat_valid | queue_accept;
    assign produce = advance & ((state == FIRST & rows_empty) | state == EMIT);
    assign round_done = advance & ((state == FIRST & rows_empty) | (state == EMIT & last));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            rows_left <= '0;
            a_mask <= '0;
            a_row <= '0;
            b_mask <= '0;
            b_row <= '0;
            b_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (round_ready) begin
                        rows_left <= row_occupied;
                        state <= FIRST;
                    end
                end
                FIRST: begin
                    if (!rows_empty) begin
                        a_mask <= next_mask;
                        a_row <= position(next_pick);
                        b_mask <= after_mask;
                        b_row <= position(after_pick);
                        b_valid <= after_valid;
                        rows_left <= rows_left & ~next_pick & ~after_pick;
                        state <= EMIT;
                    end else if (advance) begin
                        state <= IDLE;
                    end
                end
                EMIT: begin
                    if (advance) begin
                        if (a_three) begin
                            a_mask <= a_mask & ~a_first & ~a_second;
                        end else if (refill_both) begin
                            a_mask <= next_mask;
                            a_row <= position(next_pick);
                            b_mask <= after_mask;
                            b_row <= position(after_pick);
                            b_valid <= after_valid;
                            rows_left <= rows_left & ~next_pick & ~after_pick;
                        end else begin
                            a_mask <= a_two ? b_mask : b_mask & ~b_first;
                            a_row <= b_row;
                            b_mask <= next_mask;
                            b_row <= position(next_pick);
                            b_valid <= ~rows_empty;
                            rows_left <= rows_left & ~next_pick;
                        end
                        if (last) begin
                            state <= IDLE;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_keep <= '0;
            beat_last <= 1'b0;
            beat_tag <= '0;
            lane0_row <= '0;
            lane0_column <= '0;
            lane1_row <= '0;
            lane1_column <= '0;
        end else if (advance) begin
            beat_valid <= produce;
            beat_tag <= round_tag;
            lane0_row <= a_row;
            lane0_column <= a_first;
            lane1_row <= a_two ? a_row : b_row;
            lane1_column <= a_two ? a_second : b_first;
            if (state == EMIT) begin
                beat_keep <= {lane1_valid, 1'b1};
                beat_last <= last;
            end else begin
                beat_keep <= 2'b00;
                beat_last <= 1'b1;
            end
        end
    end

    assign beat_data[31:0] = beat_keep[0] ? record(quadrant, beat_tag, lane0_row, lane0_column) : 32'd0;
    assign beat_data[63:32] = beat_keep[1] ? record(quadrant, beat_tag, lane1_row, lane1_column) : 32'd0;

    pdu_output_queue #(
        .WIDTH (67)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (beat_valid & queue_accept),
        .push_data ({beat_keep, beat_last, beat_data}),
        .accept    (queue_accept),
        .out_valid (evt_valid),
        .out_ready (evt_ready),
        .out_data  ({evt_keep, evt_last, evt_data})
    );

endmodule
