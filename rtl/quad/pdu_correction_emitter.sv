module pdu_correction_emitter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic [1:0]   quadrant,
    input  logic         load,
    input  logic [143:0] load_main,
    input  logic [143:0] load_anti,
    input  logic [3:0]   load_tag,
    output logic         room,
    output logic         room_next,
    output logic         cor_valid,
    input  logic         cor_ready,
    output logic         cor_keep,
    output logic [31:0]  cor_data,
    output logic         cor_last
);

    localparam int DATA = 12;
    localparam int SLOTS = 2 * DATA;

    localparam logic IDLE = 1'b0;
    localparam logic SCAN = 1'b1;

    function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
        logic [SLOTS-1:0] result;
        logic             below;
        for (int i = 0; i < SLOTS; i++) begin
            below = 1'b0;
            for (int j = 0; j < i; j++) begin
                below = below | bits[j];
            end
            result[i] = bits[i] & ~below;
        end
        return result;
    endfunction

    function automatic logic more_than_one(input logic [SLOTS-1:0] bits);
        logic one;
        logic two;
        one = 1'b0;
        two = 1'b0;
        for (int i = 0; i < SLOTS; i++) begin
            two = two | (one & bits[i]);
            one = one | bits[i];
        end
        return two;
    endfunction

    function automatic logic [4:0] position(input logic [SLOTS-1:0] one_hot);
        logic [4:0] result;
        result = '0;
        for (int i = 0; i < SLOTS; i++) begin
            if (one_hot[i]) begin
                result = result | 5'(i);
            end
        end
        return result;
    endfunction

    // double buffer of decided rounds
    logic         round_ready;
    logic [291:0] round_data;
    logic         round_done;
    logic [3:0]   round_tag;
    logic [143:0] round_main;
    logic [143:0] round_anti;

    pdu_emit_buffer #(
        .WIDTH (292)
    ) u_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .load         (load),
        .load_data    ({load_tag, load_anti, load_main}),
        .room         (room),
        .room_next    (room_next),
        .read_full    (round_ready),
        .read_data    (round_data),
        .release_half (round_done)
    );

    assign round_tag = round_data[291:288];
    assign round_anti = round_data[287:144];
    assign round_main = round_data[143:0];

    // one slot per data row and basis, in record order
    logic                        parity;
    logic [SLOTS-1:0][DATA-1:0] slot_mask;
    logic [SLOTS-1:0]            slot_occupied;

    assign parity = quadrant[0] ^ quadrant[1];

    for (genvar j = 0; j < DATA; j++) begin : g_row
        for (genvar b = 0; b < 2; b++) begin : g_basis
            for (genvar i = 0; i < DATA; i++) begin : g_column
                // the main diagonal of data (i, j) joins sites of basis (i + j + e + s) mod 2
                localparam bit EVEN = ((i + j + b) % 2) == 0;
                logic main_basis;
                assign main_basis = EVEN ? ~parity : parity;
                assign slot_mask[2*j+b][i] = main_basis ? round_main[DATA*j+i] : round_anti[DATA*j+i];
            end
            assign slot_occupied[2*j+b] = |slot_mask[2*j+b];
        end
    end

    // slot pick
    logic             state;
    logic [SLOTS-1:0] slots_left;
    logic [SLOTS-1:0] pick;
    logic [DATA-1:0]  pick_mask;
    logic             slots_empty;
    logic             last;

    assign pick = lowest(slots_left);
    assign slots_empty = ~|slots_left;
    assign last = ~more_than_one(slots_left);

    always_comb begin
        pick_mask = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (pick[s]) begin
                pick_mask = pick_mask | slot_mask[s];
            end
        end
    end

    // beat register and output queue
    logic            beat_valid;
    logic            beat_keep;
    logic            beat_last;
    logic [3:0]      beat_tag;
    logic [4:0]      beat_slot;
    logic [DATA-1:0] beat_mask;
    logic            queue_accept;
    logic            advance;
    logic [4:0]      data_row;
    logic [11:0]     flip_mask;
    logic [31:0]     beat_data;

    assign advance = ~beat_valid | queue_accept;
    assign round_done = advance & (state == SCAN) & (slots_empty | last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            slots_left <= '0;
        end else if (state == IDLE) begin
            if (round_ready) begin
                slots_left <= slot_occupied;
                state <= SCAN;
            end
        end else if (advance) begin
            slots_left <= slots_left & ~pick;
            if (slots_empty || last) begin
                state <= IDLE;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_keep <= 1'b0;
            beat_last <= 1'b0;
            beat_tag <= '0;
            beat_slot <= '0;
            beat_mask <= '0;
        end else if (advance) begin
            beat_valid <= state == SCAN;
            beat_keep <= ~slots_empty;
            beat_last <= last;
            beat_tag <= round_tag;
            beat_slot <= position(pick);
            beat_mask <= pick_mask;
        end
    end

    // window data column 0 of an east quadrant is global column 11, which no local flip reaches
    assign data_row = {1'b0, beat_slot[4:1]} + (quadrant[1] ? 5'd11 : 5'd0);
    assign flip_mask = quadrant[0] ? {1'b0, beat_mask[DATA-1:1]} : beat_mask;
    assign beat_data = beat_keep ? {beat_tag, 2'b01, beat_slot[0], data_row, quadrant[0], 7'd0, flip_mask} : 32'd0;

    pdu_output_queue #(
        .WIDTH (34)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (beat_valid & queue_accept),
        .push_data ({beat_keep, beat_last, beat_data}),
        .accept    (queue_accept),
        .out_valid (cor_valid),
        .out_ready (cor_ready),
        .out_data  ({cor_keep, cor_last, cor_data})
    );

endmodule
