module pdu_reorder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic [3:0]   generation,

    input  logic         alloc_valid,
    input  logic [3:0]   alloc_tag,
    output logic         alloc_ready,

    input  logic [3:0]   cor_valid,
    output logic [3:0]   cor_ready,
    input  logic [3:0]   cor_keep,
    input  logic [127:0] cor_data,
    input  logic [3:0]   cor_last,

    input  logic         job_open,
    input  logic [3:0]   job_open_tag,
    input  logic         job_open_escalated,
    input  logic [2:0]   job_open_bin,
    input  logic         jobs_sent,
    input  logic [3:0]   jobs_sent_tag,

    input  logic         e_cor_valid,
    output logic         e_cor_ready,
    input  logic [47:0]  e_cor_data,

    output logic         s_cor_valid,
    input  logic         s_cor_ready,
    output logic [31:0]  s_cor_data,

    output logic         sram_write_enable,
    output logic [8:0]   sram_write_address,
    output logic [31:0]  sram_write_data,
    output logic         sram_read_enable,
    output logic [8:0]   sram_read_address,
    input  logic [31:0]  sram_read_data,

    output logic         round_released,
    output logic         stale_return,
    output logic         unmatched_return
);

    localparam int SLOTS = 5;
    localparam int WORDS = 92;
    localparam int SOUTH_DEPTH = 5;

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

    // {found, index} of the lowest set bit, merged pairwise in seven levels, so that the release
    // scan's depth grows with the log of the slot's words and not with their number
    function automatic logic [7:0] lowest_set(input logic [127:0] bits);
        logic [127:0]      found;
        logic [127:0][6:0] index;
        for (int i = 0; i < 128; i++) begin
            found[i] = bits[i];
            index[i] = 7'd0;
        end
        for (int level = 0; level < 7; level++) begin
            for (int i = 0; i < (64 >> level); i++) begin
                index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (7'd1 << level));
                found[i] = found[2*i] | found[2*i+1];
            end
        end
        lowest_set = {found[0], index[0]};
    endfunction

    // whether at most one bit is set, merged pairwise as lowest_set is
    function automatic logic at_most_one(input logic [127:0] bits);
        logic [127:0] any;
        logic [127:0] many;
        for (int i = 0; i < 128; i++) begin
            any[i] = bits[i];
            many[i] = 1'b0;
        end
        for (int level = 0; level < 7; level++) begin
            for (int i = 0; i < (64 >> level); i++) begin
                many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
                any[i] = any[2*i] | any[2*i+1];
            end
        end
        at_most_one = ~many[0];
    endfunction

    // the lowest set bit of five as one-hot
    function automatic logic [4:0] lowest_one(input logic [4:0] bits);
        for (int i = 0; i < 5; i++) begin
            lowest_one[i] = bits[i] & ~|(bits & ((5'd1 << i) - 5'd1));
        end
    endfunction

    // slots and tag table
    logic [SLOTS-1:0]      slot_live;
    logic [SLOTS-1:0][3:0] slot_tag;
    logic [SLOTS-1:0][3:0] slot_lasts;
    logic [SLOTS-1:0]      slot_sent;
    logic [SLOTS-1:0][8:0] slot_open;
    logic [15:0]           table_valid;
    logic [15:0][2:0]      table_slot;
    logic [2:0]            alloc_slot;
    logic [2:0]            release_slot;
    logic [WORDS*SLOTS-1:0] dirty;

    // record pipeline: issue stage, read flop, write stage and the last two writes
    logic        issue_valid;
    logic [8:0]  issue_address;
    logic        issue_plain;
    logic [11:0] issue_mask;
    logic [2:0]  issue_slot;
    logic        write_valid;
    logic [8:0]  write_address;
    logic        write_plain;
    logic [11:0] write_mask;
    logic [2:0]  write_slot;
    logic [11:0] read_data;
    logic        last_write_valid;
    logic [8:0]  last_write_address;
    logic [11:0] last_write_data;
    logic        older_write_valid;
    logic [8:0]  older_write_address;
    logic [11:0] older_write_data;

    // local streams
    logic [3:0]        local_valid;
    logic [3:0]        local_record;
    logic [3:0]        local_mark;
    logic [3:0]        local_dirty;
    logic [3:0][8:0]   local_address;
    logic [3:0][11:0]  local_mask;
    logic [3:0][2:0]   local_slot;
    logic [3:0]        local_take;

    for (genvar q = 0; q < 4; q++) begin : g_local
        pdu_reorder_local u_local (
            .clk           (clk),
            .rst_n         (rst_n),
            .cor_valid     (cor_valid[q]),
            .cor_ready     (cor_ready[q]),
            .cor_keep      (cor_keep[q]),
            .cor_data      (cor_data[32*q +: 32]),
            .cor_last      (cor_last[q]),
            .dirty         (dirty),
            .issue_valid   (issue_valid),
            .issue_address (issue_address),
            .head_valid    (local_valid[q]),
            .head_record   (local_record[q]),
            .head_mark     (local_mark[q]),
            .head_dirty    (local_dirty[q]),
            .head_address  (local_address[q]),
            .head_mask     (local_mask[q]),
            .head_slot     (local_slot[q]),
            .take          (local_take[q])
        );
    end

    // returns
    logic        return_valid;
    logic        return_stale;
    logic        return_matched;
    logic        return_record;
    logic        return_done;
    logic        return_dirty;
    logic [8:0]  return_address;
    logic [11:0] return_mask;
    logic [2:0]  return_slot;
    logic [3:0]  return_kind;
    logic        return_take;
    logic [3:0]  job_open_kind;

    assign job_open_kind = job_open_escalated ? 4'd8 : {1'b0, job_open_bin};

    pdu_reorder_return u_return (
        .clk           (clk),
        .rst_n         (rst_n),
        .e_cor_valid   (e_cor_valid),
        .e_cor_ready   (e_cor_ready),
        .e_cor_data    (e_cor_data),
        .generation    (generation),
        .table_valid   (table_valid),
        .table_slot    (table_slot),
        .open_bits     (slot_open),
        .dirty         (dirty),
        .issue_valid   (issue_valid),
        .issue_address (issue_address),
        .job_open      (job_open),
        .job_open_tag  (job_open_tag),
        .job_open_kind (job_open_kind),
        .head_valid    (return_valid),
        .head_stale    (return_stale),
        .head_matched  (return_matched),
        .head_record   (return_record),
        .head_done     (return_done),
        .head_dirty    (return_dirty),
        .head_address  (return_address),
        .head_mask     (return_mask),
        .head_slot     (return_slot),
        .head_kind     (return_kind),
        .take          (return_take)
    );

    // release
    // The release works on its own copy of the slot's dirty bits, taken while it waits, so that
    // its scan loop holds no slot multiplexer. The copy and the scan result each lag the dirty
    // bits by one edge, so the slot's completion is taken two edges late. Once the release has
    // read, the copy's multiplexer turns to the slot after it, whose scan and completion are
    // registered, so that slot can take over at the edge the release ends.
    logic [WORDS-1:0] release_bits;
    logic        release_started;
    logic        release_seen;
    logic        release_found;
    logic        release_single;
    logic [6:0]  release_word;
    logic        release_read_valid;
    logic        release_read_word_valid;
    logic        release_read_end;
    logic [6:0]  release_read_word;
    logic [3:0]  release_read_tag;
    logic        release_data_valid;
    logic        release_data_word_valid;
    logic        release_data_end;
    logic [6:0]  release_data_word;
    logic [3:0]  release_data_tag;
    logic [3:0]  release_tag;
    logic [3:0]  south_count;
    logic        release_eligible;
    logic [3:0]  south_claimed;
    logic        release_credit;
    logic        release_credit_both;
    logic        release_last;
    logic        release_asks;
    logic        release_wants;
    logic        release_finish;
    logic [2:0]  next_slot;
    logic        next_complete;
    logic [WORDS-1:0] next_bits;
    logic        next_ready;

    logic       release_live;
    logic       release_complete;
    logic       release_ready;

    always_comb begin
        case (release_slot)
            3'd0:    release_tag = slot_tag[0];
            3'd1:    release_tag = slot_tag[1];
            3'd2:    release_tag = slot_tag[2];
            3'd3:    release_tag = slot_tag[3];
            default: release_tag = slot_tag[4];
        endcase
        release_live = 1'b0;
        release_complete = 1'b0;
        next_complete = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (release_slot == 3'(slot)) begin
                release_live = slot_live[slot];
                release_complete = (slot_lasts[slot] == 4'hF) & slot_sent[slot] & ~|slot_open[slot];
            end
            if (next_slot == 3'(slot)) begin
                next_complete = slot_live[slot] & (slot_lasts[slot] == 4'hF) & slot_sent[slot] & ~|slot_open[slot];
            end
        end
    end

    assign next_slot = slot_after(release_slot);

    // A slot that is live and complete stays so until its release ends, so its completion is
    // taken from registers two edges late, which take the next slot's view when a release ends;
    // the check for records in flight stays current.
    assign release_eligible = release_ready
                            & ~(issue_valid & (issue_slot == release_slot))
                            & ~(write_valid & (write_slot == release_slot));
    // south entries held or on their way, a pipeline entry carrying a word, a round end or both
    assign south_claimed = south_count
                         + (release_read_valid ? 4'(release_read_word_valid) + 4'(release_read_end) : 4'd0)
                         + (release_data_valid ? 4'(release_data_word_valid) + 4'(release_data_end) : 4'd0);
    assign release_credit = {1'b0, south_claimed} + 5'd1 <= 5'(SOUTH_DEPTH);
    assign release_credit_both = {1'b0, south_claimed} + 5'd2 <= 5'(SOUTH_DEPTH);
    assign release_asks = release_eligible & release_found & release_credit;

    // A release ends at the edge of its last read when the south buffer has room for the word and
    // the round end, so that the next slot's first read can follow at once.
    assign release_finish = release_eligible
                          & ((~release_found & release_credit) | (release_wants & release_last & release_credit_both));

    // arbiter
    // One record issues at an edge. A record to a dirty word and a release read share the read
    // port, and the record always takes it, since an issue cycle lost is never made up while the
    // release reads in the edges left free. Records come only for rounds that hold a slot, and no
    // round takes a slot while the releasing round holds its own, so the release waits at most
    // for the records of the other four rounds.
    logic [4:0] candidate;
    logic [4:0] grant;
    logic [2:0] rotate;
    logic       granted;
    logic [8:0] grant_address;
    logic [11:0] grant_mask;
    logic [2:0] grant_slot;
    logic       grant_dirty;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            candidate[q] = local_valid[q] & local_record[q];
        end
        candidate[4] = return_valid & return_record;
    end

    // round robin: the first candidate at or after rotate, else the first from 0
    always_comb begin
        logic [4:0] ahead;
        for (int i = 0; i < 5; i++) begin
            ahead[i] = candidate[i] & (3'(i) >= rotate);
        end
        grant = |ahead ? lowest_one(ahead) : lowest_one(candidate);
    end

    assign granted = |grant;

    always_comb begin
        grant_address = '0;
        grant_mask = '0;
        grant_slot = '0;
        grant_dirty = 1'b0;
        for (int q = 0; q < 4; q++) begin
            if (grant[q]) begin
                grant_address = grant_address | local_address[q];
                grant_mask = grant_mask | local_mask[q];
                grant_slot = grant_slot | local_slot[q];
                grant_dirty = grant_dirty | local_dirty[q];
            end
        end
        if (grant[4]) begin
            grant_address = grant_address | return_address;
            grant_mask = grant_mask | return_mask;
            grant_slot = grant_slot | return_slot;
            grant_dirty = grant_dirty | return_dirty;
        end
    end

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            local_take[q] = local_valid[q] & (grant[q] | ~local_record[q]);
        end
        return_take = return_valid & (grant[4] | ~return_record);
    end

    assign release_wants = release_asks & ~(granted & grant_dirty);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate <= 3'd0;
        end else if (granted) begin
            for (int i = 0; i < 5; i++) begin
                if (grant[i]) begin
                    rotate <= (i == 4) ? 3'd0 : 3'(i + 1);
                end
            end
        end
    end

    // read port
    logic [8:0] release_address;

    assign release_address = slot_base(release_slot) + {2'b00, release_word};
    assign sram_read_enable = release_wants | (granted & grant_dirty);
    assign sram_read_address = release_wants ? release_address : grant_address;

    // issue and write stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            write_valid <= 1'b0;
            last_write_valid <= 1'b0;
            older_write_valid <= 1'b0;
        end else begin
            issue_valid <= granted;
            write_valid <= issue_valid;
            last_write_valid <= write_valid;
            older_write_valid <= last_write_valid;
        end
    end

    logic [11:0] write_base;
    logic [11:0] write_value;

    always_comb begin
        if (write_plain) begin
            write_base = 12'd0;
        end else if (last_write_valid && last_write_address == write_address) begin
            write_base = last_write_data;
        end else if (older_write_valid && older_write_address == write_address) begin
            write_base = older_write_data;
        end else begin
            write_base = read_data;
        end
        write_value = write_base ^ write_mask;
    end

    always_ff @(posedge clk) begin
        if (granted) begin
            issue_address <= grant_address;
            issue_plain <= ~grant_dirty;
            issue_mask <= grant_mask;
            issue_slot <= grant_slot;
        end
        if (issue_valid) begin
            write_address <= issue_address;
            write_plain <= issue_plain;
            write_mask <= issue_mask;
            write_slot <= issue_slot;
        end
        if ((issue_valid && !issue_plain) || (release_read_valid && release_read_word_valid)) begin
            read_data <= sram_read_data[11:0];
        end
        last_write_address <= write_address;
        last_write_data <= write_value;
        older_write_address <= last_write_address;
        older_write_data <= last_write_data;
    end

    assign sram_write_enable = write_valid;
    assign sram_write_address = write_address;
    assign sram_write_data = {20'd0, write_value};

    // dirty bits, set at issue and cleared for the whole slot when its release ends
    logic [WORDS*SLOTS-1:0] dirty_set;
    logic [WORDS*SLOTS-1:0] dirty_clear;

    always_comb begin
        for (int a = 0; a < WORDS * SLOTS; a++) begin
            dirty_set[a] = granted & (grant_address == 9'(a));
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int w = 0; w < WORDS; w++) begin
                dirty_clear[WORDS*slot + w] = release_finish & (release_slot == 3'(slot));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dirty <= '0;
        end else begin
            dirty <= (dirty | dirty_set) & ~dirty_clear;
        end
    end

    // scan for the next dirty word of the releasing slot's copy, leaving out the word read at
    // this edge; it runs beside the release decision, so that release_wants only picks it
    logic [2:0]       copy_slot;
    logic [WORDS-1:0] copy_vector;
    logic [WORDS-1:0] release_rest;
    logic             rest_found;
    logic [6:0]       rest_word;
    logic             scan_found;
    logic             scan_single;
    logic [6:0]       scan_word;
    logic [127:0]     rest_bits;

    // one multiplexer over the slots, on the releasing slot until its first read and then on
    // the next, because a second one doubled the wires out of the dirty bits
    assign copy_slot = release_started ? next_slot : release_slot;

    always_comb begin
        case (copy_slot)
            3'd0:    copy_vector = dirty[0 +: WORDS];
            3'd1:    copy_vector = dirty[WORDS +: WORDS];
            3'd2:    copy_vector = dirty[2*WORDS +: WORDS];
            3'd3:    copy_vector = dirty[3*WORDS +: WORDS];
            default: copy_vector = dirty[4*WORDS +: WORDS];
        endcase
        release_rest = release_bits;
        release_rest[release_word] = 1'b0;
        rest_bits = {36'd0, release_rest};
        {rest_found, rest_word} = lowest_set(rest_bits);
    end

    // The word that the release reads is its copy's last when no other bit is set. That is
    // registered with the scan result, so that the end of a release, which fans out to every
    // dirty bit, does not wait for the scan of the rest. Until its first read the copy equals the
    // registered multiplexer value, so its scan is that register's; after it the copy changes
    // only at a read.
    assign release_last = release_single;

    always_comb begin
        if (release_wants) begin
            scan_found = rest_found;
            scan_single = at_most_one(rest_bits);
            scan_word = rest_word;
        end else if (release_started) begin
            scan_found = release_found;
            scan_single = release_single;
            scan_word = release_word;
        end else begin
            scan_found = next_found;
            scan_single = next_single;
            scan_word = next_word;
        end
    end

    // The multiplexer's value is registered beside the release and scanned there, for the next
    // slot's view and for the copy that the releasing slot takes from it until its first read,
    // which then equals it.
    logic [127:0] next_scan_bits;
    logic         next_found;
    logic         next_single;
    logic [6:0]   next_word;

    always_comb begin
        next_scan_bits = {36'd0, next_bits};
        {next_found, next_word} = lowest_set(next_scan_bits);
        next_single = at_most_one(next_scan_bits);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_bits <= '0;
            next_ready <= 1'b0;
        end else begin
            next_bits <= copy_vector;
            next_ready <= next_complete & release_started & ~release_finish;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_found <= 1'b0;
            release_single <= 1'b0;
            release_word <= 7'd0;
            release_bits <= '0;
            release_started <= 1'b0;
            release_seen <= 1'b0;
            release_ready <= 1'b0;
            release_read_valid <= 1'b0;
            release_data_valid <= 1'b0;
        end else begin
            if (release_finish) begin
                release_found <= next_found;
                release_single <= next_single;
                release_word <= next_word;
                release_bits <= next_bits;
                release_seen <= next_ready;
                release_ready <= next_ready;
            end else begin
                release_found <= scan_found;
                release_single <= scan_single;
                release_word <= scan_word;
                if (release_wants) begin
                    release_bits <= release_rest;
                end else if (!release_started) begin
                    release_bits <= next_bits;
                end
                release_seen <= release_live & release_complete;
                release_ready <= release_seen;
            end
            release_started <= (release_started | release_wants) & ~release_finish;
            release_read_valid <= release_wants | release_finish;
            release_data_valid <= release_read_valid;
        end
    end

    // the round-end record follows the slot's last read down the read pipeline
    always_ff @(posedge clk) begin
        if (release_wants || release_finish) begin
            release_read_word_valid <= release_wants;
            release_read_end <= release_finish;
            release_read_word <= release_word;
            release_read_tag <= release_tag;
        end
        if (release_read_valid) begin
            release_data_word_valid <= release_read_word_valid;
            release_data_end <= release_read_end;
            release_data_word <= release_read_word;
            release_data_tag <= release_read_tag;
        end
    end

    // south records
    logic        data_basis;
    logic [5:0]  data_rest;
    logic        south_push_word;
    logic        south_push_end;
    logic [31:0] south_word;
    logic [31:0] south_end;
    logic        round_end_taken;

    assign data_basis = release_data_word >= 7'd46;
    assign data_rest = 6'(release_data_word - (data_basis ? 7'd46 : 7'd0));

    assign south_push_word = release_data_valid & release_data_word_valid & (read_data != 12'd0);
    assign south_push_end = release_data_valid & release_data_end;
    assign south_word = {release_data_tag, 2'b01, data_basis, data_rest[5:1], data_rest[0], 7'd0, read_data};
    assign south_end = {release_data_tag, 2'b11, 26'd0};

    pdu_reorder_south #(
        .DEPTH (SOUTH_DEPTH)
    ) u_south (
        .clk             (clk),
        .rst_n           (rst_n),
        .push_word       (south_push_word),
        .word            (south_word),
        .push_end        (south_push_end),
        .round_end       (south_end),
        .count           (south_count),
        .s_cor_valid     (s_cor_valid),
        .s_cor_ready     (s_cor_ready),
        .s_cor_data      (s_cor_data),
        .round_end_taken (round_end_taken)
    );

    assign round_released = round_end_taken;
    assign stale_return = return_take & return_stale;
    assign unmatched_return = return_take & ~return_stale & ~return_matched;

    // slot state
    logic       alloc_fire;
    logic [2:0] opened_slot;
    logic [2:0] sent_slot;
    logic [SLOTS-1:0] live_next;
    logic [2:0] alloc_slot_next;

    assign alloc_fire = alloc_valid & alloc_ready;
    assign opened_slot = table_slot[job_open_tag];
    assign sent_slot = table_slot[jobs_sent_tag];
    assign alloc_slot_next = alloc_fire ? slot_after(alloc_slot) : alloc_slot;

    always_comb begin
        live_next = slot_live;
        if (release_finish) begin
            live_next[release_slot] = 1'b0;
        end
        if (alloc_fire) begin
            live_next[alloc_slot] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_live <= '0;
            slot_lasts <= '0;
            slot_sent <= '0;
            slot_open <= '0;
            alloc_slot <= 3'd0;
            release_slot <= 3'd0;
            alloc_ready <= 1'b0;
        end else begin
            slot_live <= live_next;
            alloc_slot <= alloc_slot_next;
            alloc_ready <= ~|(live_next & (SLOTS'(1) << alloc_slot_next));
            if (release_finish) begin
                release_slot <= slot_after(release_slot);
            end
            for (int q = 0; q < 4; q++) begin
                if (local_take[q] && local_mark[q]) begin
                    slot_lasts[local_slot[q]][q] <= 1'b1;
                end
            end
            if (jobs_sent) begin
                slot_sent[sent_slot] <= 1'b1;
            end
            if (job_open) begin
                slot_open[opened_slot][job_open_kind] <= 1'b1;
            end
            if (return_take && return_matched && return_done) begin
                slot_open[return_slot][return_kind] <= 1'b0;
            end
            if (alloc_fire) begin
                slot_lasts[alloc_slot] <= 4'h0;
                slot_sent[alloc_slot] <= 1'b0;
                slot_open[alloc_slot] <= 9'h000;
            end
        end
    end

    // tags change twice a round, so the table and slot tags sit behind a clock gate
    logic table_clock;

    pdu_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (alloc_fire | release_finish | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (table_clock)
    );

    always_ff @(posedge table_clock or negedge rst_n) begin
        if (!rst_n) begin
            table_valid <= '0;
            table_slot <= '0;
            slot_tag <= '0;
        end else begin
            if (release_finish) begin
                table_valid[release_tag] <= 1'b0;
            end
            if (alloc_fire) begin
                table_valid[alloc_tag] <= 1'b1;
                table_slot[alloc_tag] <= alloc_slot;
                slot_tag[alloc_slot] <= alloc_tag;
            end
        end
    end

endmodule
