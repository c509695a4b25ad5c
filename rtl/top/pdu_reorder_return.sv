module pdu_reorder_return (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         e_cor_valid,
    output logic         e_cor_ready,
    input  logic [47:0]  e_cor_data,

    input  logic [3:0]   generation,
    input  logic [15:0]  table_valid,
    input  logic [47:0]  table_slot,
    input  logic [44:0]  open_bits,
    input  logic [459:0] dirty,
    input  logic         issue_valid,
    input  logic [8:0]   issue_address,
    input  logic         job_open,
    input  logic [3:0]   job_open_tag,
    input  logic [3:0]   job_open_kind,

    output logic         head_valid,
    output logic         head_stale,
    output logic         head_matched,
    output logic         head_record,
    output logic         head_done,
    output logic         head_dirty,
    output logic [8:0]   head_address,
    output logic [11:0]  head_mask,
    output logic [2:0]   head_slot,
    output logic [3:0]   head_kind,
    input  logic         take
);

    localparam logic [3:0] KIND_ESCALATED = 4'd8;

    function automatic logic [8:0] slot_base(input logic [2:0] slot);
        case (slot)
            3'd0:    slot_base = 9'd0;
            3'd1:    slot_base = 9'd92;
            3'd2:    slot_base = 9'd184;
            3'd3:    slot_base = 9'd276;
            default: slot_base = 9'd368;
        endcase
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

    // Every return beat is registered at the port with no logic in front, and moves to the
    // landing register or one of two skid registers at the next edge. e_cor_ready counts the
    // beat in the input register and the one that the port may still take, so that both fit.
    logic        input_valid;
    logic [32:0] input_beat;
    logic        landing_valid;
    logic [32:0] landing_beat;
    logic [22:0] landing_rows;
    logic [3:0]  landing_lanes;
    logic        skid_valid;
    logic [32:0] skid_beat;
    logic        spare_valid;
    logic [32:0] spare_beat;
    logic [32:0] loading_beat;
    logic        landing_pop;
    logic        landing_load;
    logic        accept;
    logic        landing_valid_next;
    logic        skid_valid_next;
    logic        spare_valid_next;

    // only the fields that the reorder uses are kept
    assign accept = e_cor_valid & e_cor_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        input_beat <= {e_cor_data[47:34], e_cor_data[25:19], e_cor_data[11:0]};
    end

    // landing, skid and spare registers, oldest first
    assign landing_pop = landing_valid & (~head_valid | take);
    assign landing_load = ~landing_valid | landing_pop;
    assign loading_beat = skid_valid ? skid_beat : input_beat;

    always_comb begin
        landing_valid_next = landing_valid;
        skid_valid_next = skid_valid;
        spare_valid_next = spare_valid;
        if (landing_load) begin
            landing_valid_next = skid_valid | input_valid;
            skid_valid_next = spare_valid | (skid_valid & input_valid);
            spare_valid_next = spare_valid & input_valid;
        end else if (input_valid) begin
            skid_valid_next = 1'b1;
            spare_valid_next = skid_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landing_valid <= 1'b0;
            skid_valid <= 1'b0;
            spare_valid <= 1'b0;
            e_cor_ready <= 1'b0;
        end else begin
            landing_valid <= landing_valid_next;
            skid_valid <= skid_valid_next;
            spare_valid <= spare_valid_next;
            e_cor_ready <= ~spare_valid_next & ~(skid_valid_next & accept);
        end
    end

    // A job opened after a beat's acceptance must not match it. A job's open is told one edge after
    // its first beat is accepted, which is the edge at which the beat leaves the input register, so
    // an open seen while a beat waits in the landing or skid registers counts against it.
    logic skid_late;
    logic spare_late;
    logic landing_late;
    logic skid_opens;
    logic spare_opens;
    logic landing_opens;
    logic skid_late_next;
    logic spare_late_next;
    logic landing_late_next;

    assign skid_opens = job_open & (job_open_tag == skid_beat[32:29])
                      & (job_open_kind == (skid_beat[28] ? KIND_ESCALATED : {1'b0, skid_beat[27:25]}));
    assign spare_opens = job_open & (job_open_tag == spare_beat[32:29])
                       & (job_open_kind == (spare_beat[28] ? KIND_ESCALATED : {1'b0, spare_beat[27:25]}));
    assign landing_opens = job_open & (job_open_tag == landing_beat[32:29])
                         & (job_open_kind == (landing_beat[28] ? KIND_ESCALATED : {1'b0, landing_beat[27:25]}));
    assign skid_late_next = skid_late | skid_opens;
    assign spare_late_next = spare_late | spare_opens;
    assign landing_late_next = landing_late | landing_opens;

    always_ff @(posedge clk) begin
        if (landing_load && (skid_valid || input_valid)) begin
            landing_late <= skid_valid & skid_late_next;
        end else begin
            landing_late <= landing_late_next;
        end
        if (landing_load && spare_valid) begin
            skid_late <= spare_late_next;
        end else if ((landing_load && skid_valid) || (!landing_load && !skid_valid && input_valid)) begin
            skid_late <= 1'b0;
        end else begin
            skid_late <= skid_late_next;
        end
        if (spare_valid_next && !(spare_valid && !landing_load)) begin
            spare_late <= 1'b0;
        end else begin
            spare_late <= spare_late_next;
        end
    end

    always_ff @(posedge clk) begin
        if (landing_load && (skid_valid || input_valid)) begin
            landing_beat <= loading_beat;
            landing_rows <= row_lines(loading_beat[17:13]);
            landing_lanes <= lane_lines(loading_beat[18], loading_beat[12]);
        end
        if (landing_load && spare_valid) begin
            skid_beat <= spare_beat;
        end else if ((landing_load && skid_valid) || (!landing_load && !skid_valid && input_valid)) begin
            skid_beat <= input_beat;
        end
        if (spare_valid_next && !(spare_valid && !landing_load)) begin
            spare_beat <= input_beat;
        end
    end

    // prepare the landing beat
    logic [3:0]   landing_tag;
    logic         landing_escalated;
    logic [2:0]   landing_bin;
    logic [3:0]   landing_kind;
    logic         landing_basis;
    logic [4:0]   landing_row;
    logic         landing_half;
    logic [11:0]  landing_mask;
    logic [2:0]   prepare_slot;
    logic [8:0]   prepare_open;
    logic [6:0]   prepare_word;
    logic [8:0]   prepare_address;

    assign landing_tag = landing_beat[32:29];
    assign landing_escalated = landing_beat[28];
    assign landing_bin = landing_beat[27:25];
    assign landing_kind = landing_escalated ? KIND_ESCALATED : {1'b0, landing_bin};
    assign landing_basis = landing_beat[18];
    assign landing_row = landing_beat[17:13];
    assign landing_half = landing_beat[12];
    assign landing_mask = {landing_beat[11] & ~landing_half, landing_beat[10:0]};
    assign prepare_slot = table_slot[3*landing_tag +: 3];
    always_comb begin
        case (prepare_slot)
            3'd0:    prepare_open = open_bits[0 +: 9];
            3'd1:    prepare_open = open_bits[9 +: 9];
            3'd2:    prepare_open = open_bits[18 +: 9];
            3'd3:    prepare_open = open_bits[27 +: 9];
            default: prepare_open = open_bits[36 +: 9];
        endcase
    end
    assign prepare_word = (landing_basis ? 7'd46 : 7'd0) + {1'b0, landing_row, landing_half};
    assign prepare_address = slot_base(prepare_slot) + {2'b00, prepare_word};

    // open bits set or cleared at the last edge, applied to the stored lookup
    logic       opened;
    logic [3:0] opened_tag;
    logic [3:0] opened_kind;
    logic       closed;
    logic [3:0] closed_tag;
    logic [3:0] closed_kind;
    logic [3:0] head_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            opened <= 1'b0;
            closed <= 1'b0;
        end else begin
            opened <= job_open;
            closed <= head_valid & take & head_matched & head_done;
        end
    end

    always_ff @(posedge clk) begin
        opened_tag <= job_open_tag;
        opened_kind <= job_open_kind;
        closed_tag <= head_tag;
        closed_kind <= head_kind;
    end

    // head
    logic head_present;
    logic head_row_legal;
    logic head_listed;
    logic head_open_stored;
    logic head_open;
    logic head_dirty_stored;
    logic head_late;
    logic head_opens;

    assign head_opens = job_open & (job_open_tag == head_tag) & (job_open_kind == head_kind);
    assign head_open = (head_open_stored | (opened & (opened_tag == head_tag) & (opened_kind == head_kind)))
                     & ~(closed & (closed_tag == head_tag) & (closed_kind == head_kind));
    assign head_matched = ~head_stale & head_listed & head_open & ~head_late;
    assign head_record = head_matched & head_present & head_row_legal;
    assign head_dirty = head_dirty_stored | (issue_valid & (issue_address == head_address));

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
                head_tag <= landing_tag;
                head_kind <= landing_kind;
                head_done <= landing_beat[24];
                head_present <= landing_beat[23];
                head_stale <= landing_beat[22:19] != generation;
                head_row_legal <= landing_row <= 5'd22;
                head_mask <= landing_mask;
                head_listed <= table_valid[landing_tag];
                head_slot <= prepare_slot;
                head_address <= prepare_address;
                head_open_stored <= prepare_open[landing_kind];
                head_dirty_stored <= dirty_bit(dirty, prepare_slot, landing_rows, landing_lanes);
                head_late <= landing_late_next;
            end
        end else begin
            head_open_stored <= head_open;
            head_dirty_stored <= head_dirty;
            head_late <= head_late | head_opens;
        end
    end

endmodule
