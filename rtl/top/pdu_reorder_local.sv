module pdu_reorder_local (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cor_valid,
    output logic         cor_ready,
    input  logic         cor_keep,
    input  logic [31:0]  cor_data,
    input  logic         cor_last,

    input  logic [459:0] dirty,
    input  logic         issue_valid,
    input  logic [8:0]   issue_address,

    output logic         head_valid,
    output logic         head_record,
    output logic         head_mark,
    output logic         head_dirty,
    output logic [8:0]   head_address,
    output logic [11:0]  head_mask,
    output logic [2:0]   head_slot,
    input  logic         take
);

    function automatic logic [8:0] slot_base(input logic [2:0] slot);
        case (slot)
            3'd0:    slot_base = 9'd0;
            3'd1:    slot_base = 9'd92;
            3'd2:    slot_base = 9'd184;
            3'd3:    slot_base = 9'd276;
            default: slot_base = 9'd368;
        endcase
    endfunction

    function automatic logic [2:0] slot_after(input logic [2:0] slot);
        slot_after = (slot == 3'd4) ? 3'd0 : slot + 3'd1;
    endfunction

    // The word position is decoded where the beat is registered, as one-hot rows and {basis, half} lanes,
    // so that the dirty lookup at the head is an AND-OR. Rows above 22 get no line.
    function automatic logic [22:0] row_lines(input logic [4:0] row);
        for (int r = 0; r < 23; r++) begin
            row_lines[r] = row == 5'(r);
        end
    endfunction

    function automatic logic [3:0] lane_lines(input logic basis, input logic half);
        lane_lines = 4'b0001 << {basis, half};
    endfunction

    function automatic logic dirty_bit(input logic [459:0] bits, input logic [2:0] slot, input logic [22:0] rows,
                                       input logic [3:0] lanes);
        logic [7:0] by_slot;
        by_slot = 8'd0;
        for (int s = 0; s < 5; s++) begin
            for (int r = 0; r < 23; r++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    by_slot[s] = by_slot[s] | (bits[92*s + 46*(lane/2) + 2*r + lane%2] & rows[r] & lanes[lane]);
                end
            end
        end
        dirty_bit = by_slot[slot];
    endfunction

    // landing skid, the channel-crossing register
    logic        landing_valid;
    logic [20:0] landing_beat;
    logic [22:0] landing_rows;
    logic [3:0]  landing_lanes;
    logic        skid_valid;
    logic [20:0] skid_beat;
    logic [20:0] arriving_beat;
    logic [20:0] loading_beat;
    logic        landing_pop;
    logic        accept;

    // only the fields that the reorder uses are kept
    assign arriving_beat = {cor_last, cor_keep, cor_data[25:19], cor_data[11:0]};
    assign cor_ready = ~skid_valid;
    assign accept = cor_valid & ~skid_valid;
    assign landing_pop = landing_valid & (~head_valid | take);
    assign loading_beat = skid_valid ? skid_beat : arriving_beat;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landing_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!landing_valid || landing_pop) begin
            landing_valid <= skid_valid | accept;
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if ((!landing_valid || landing_pop) && (skid_valid || accept)) begin
            landing_beat <= loading_beat;
            landing_rows <= row_lines(loading_beat[17:13]);
            landing_lanes <= lane_lines(loading_beat[18], loading_beat[12]);
        end
        if (landing_valid && !landing_pop && accept) begin
            skid_beat <= arriving_beat;
        end
    end

    // round pointer, one step per correction last mark
    logic [2:0] round_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_slot <= 3'd0;
        end else if (head_valid && take && head_mark) begin
            round_slot <= slot_after(round_slot);
        end
    end

    // prepare the landing beat
    // A beat behind a waiting last mark belongs to the next slot.
    logic        landing_last;
    logic        landing_keep;
    logic        landing_basis;
    logic [4:0]  landing_row;
    logic        landing_half;
    logic [11:0] landing_mask;
    logic [2:0]  prepare_slot;
    logic [6:0]  prepare_word;
    logic [8:0]  prepare_address;

    assign landing_last = landing_beat[20];
    assign landing_keep = landing_beat[19];
    assign landing_basis = landing_beat[18];
    assign landing_row = landing_beat[17:13];
    assign landing_half = landing_beat[12];
    assign landing_mask = {landing_beat[11] & ~landing_half, landing_beat[10:0]};
    assign prepare_slot = (head_valid && head_mark) ? slot_after(round_slot) : round_slot;
    assign prepare_word = (landing_basis ? 7'd46 : 7'd0) + {1'b0, landing_row, landing_half};
    assign prepare_address = slot_base(prepare_slot) + {2'b00, prepare_word};

    // head
    // The stored dirty bit was read one edge back, so the record issued at that edge is added to it.
    logic head_dirty_stored;

    assign head_dirty = head_dirty_stored | (issue_valid & (issue_address == head_address));
    assign head_slot = round_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (!head_valid || take) begin
            head_valid <= landing_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!head_valid || take) begin
            if (landing_valid) begin
                head_record <= landing_keep & (landing_row <= 5'd22);
                head_mark <= landing_last;
                head_address <= prepare_address;
                head_mask <= landing_mask;
                head_dirty_stored <= dirty_bit(dirty, prepare_slot, landing_rows, landing_lanes);
            end
        end else begin
            head_dirty_stored <= head_dirty;
        end
    end

endmodule
