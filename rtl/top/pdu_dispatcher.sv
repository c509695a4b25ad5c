module pdu_dispatcher (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic [3:0]   generation,

    input  logic         round_closed,

    output logic         queue_read_enable,
    output logic [8:0]   queue_read_address,
    input  logic [31:0]  queue_read_data,
    output logic [7:0]   bin_read_enable,
    output logic [71:0]  bin_read_address,
    input  logic [255:0] bin_read_data,

    output logic         e_job_valid,
    input  logic         e_job_ready,
    output logic [47:0]  e_job_data,

    output logic         job_open,
    output logic [3:0]   job_open_tag,
    output logic         job_open_escalated,
    output logic [2:0]   job_open_bin,
    output logic         jobs_sent,
    output logic [3:0]   jobs_sent_tag
);

    localparam int DEPTH = 8;

    // rounds closed and not yet fetched
    logic [6:0] pending;
    logic       fetch_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 7'd0;
        end else begin
            pending <= pending + {6'd0, round_closed} - {6'd0, fetch_start};
        end
    end

    // descriptor fetch into the next set
    logic        fetch_active;
    logic [2:0]  fetch_index;
    logic [5:0]  queue_round;
    logic        fetch_read_valid;
    logic [2:0]  fetch_read_index;
    logic        fetch_data_valid;
    logic [2:0]  fetch_data_index;
    logic [22:0] queue_data;
    logic        next_full;
    logic        next_take;

    assign fetch_start = ~fetch_active & ~fetch_read_valid & ~fetch_data_valid & ~next_full & (pending != 7'd0);
    assign queue_read_enable = fetch_active;
    assign queue_read_address = {queue_round, fetch_index};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_index <= 3'd0;
            queue_round <= 6'd0;
            fetch_read_valid <= 1'b0;
            fetch_data_valid <= 1'b0;
            next_full <= 1'b0;
        end else begin
            if (fetch_start) begin
                fetch_active <= 1'b1;
                fetch_index <= 3'd0;
            end else if (fetch_active) begin
                fetch_index <= fetch_index + 3'd1;
                if (fetch_index == 3'd7) begin
                    fetch_active <= 1'b0;
                    queue_round <= queue_round + 6'd1;
                end
            end
            fetch_read_valid <= fetch_active;
            fetch_data_valid <= fetch_read_valid;
            if (fetch_data_valid && fetch_data_index == 3'd7) begin
                next_full <= 1'b1;
            end else if (next_take) begin
                next_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        fetch_read_index <= fetch_index;
        fetch_data_index <= fetch_read_index;
        if (fetch_read_valid) begin
            queue_data <= {queue_read_data[31:27], queue_read_data[23:6]};
        end
    end

    // next set, filled once a round, behind a clock gate
    logic            next_clock;
    logic [3:0]      next_tag;
    logic [7:0]      next_crossing;
    logic [7:0][10:0] next_start_byte;
    logic [7:0][6:0] next_count;

    pdu_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (fetch_data_valid),
        .test_enable (scan_mode),
        .gated_clk   (next_clock)
    );

    always_ff @(posedge next_clock) begin
        if (fetch_data_valid) begin
            next_crossing[fetch_data_index] <= queue_data[18];
            next_start_byte[fetch_data_index] <= queue_data[17:7];
            next_count[fetch_data_index] <= queue_data[6:0];
            if (fetch_data_index == 3'd0) begin
                next_tag <= queue_data[22:19];
            end
        end
    end

    // current set, copied from the next set when a round starts
    logic            current_clock;
    logic [3:0]      round_tag;
    logic [7:0][10:0] round_start_byte;
    logic [7:0][6:0] round_count;
    logic [7:0]      contained_next;
    logic [7:0]      crossing_next;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            contained_next[b] = (next_count[b] != 7'd0) & ~next_crossing[b];
            crossing_next[b] = (next_count[b] != 7'd0) & next_crossing[b];
        end
    end

    pdu_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (next_take),
        .test_enable (scan_mode),
        .gated_clk   (current_clock)
    );

    always_ff @(posedge current_clock) begin
        if (next_take) begin
            round_tag <= next_tag;
            round_start_byte <= next_start_byte;
            round_count <= next_count;
        end
    end

    // walk
    // Contained segments go from bin 0 up, and then the crossing ones form one escalated job.
    typedef enum logic [1:0] {
        WALK_IDLE,
        WALK_START,
        WALK_SEGMENT,
        WALK_EMPTY
    } walk_state_t;

    walk_state_t walk_state;
    logic [7:0]  contained_left;
    logic [7:0]  crossing_left;
    logic        escalated_started;
    logic        step_credit;
    logic        step_go;

    logic        segment_escalated;
    logic        segment_opens_job;
    logic        segment_ends_job;
    logic [2:0]  segment_bin;
    logic [8:0]  segment_word;
    logic [1:0]  segment_offset;
    logic [4:0]  segment_beats;
    logic [4:0]  segment_step;
    logic [6:0]  segment_left;
    logic        segment_last_step;

    assign next_take = next_full & (walk_state == WALK_IDLE);
    assign segment_last_step = segment_step == segment_beats;

    // choice of the next segment
    logic       choose_valid;
    logic       choose_escalated;
    logic [2:0] choose_bin;
    logic       choose_empty;
    logic [7:0] choose_mask;
    logic [7:0] choose_one;
    logic       choose_ends_job;

    always_comb begin
        choose_escalated = contained_left == 8'd0;
        choose_mask = choose_escalated ? crossing_left : contained_left;
        choose_valid = choose_mask != 8'd0;
        choose_bin = 3'd0;
        for (int b = 7; b >= 0; b--) begin
            if (choose_mask[b]) begin
                choose_bin = 3'(b);
            end
        end
        choose_one = 8'd1 << choose_bin;
        choose_ends_job = ~choose_escalated | ((crossing_left & ~choose_one) == 8'd0);
        choose_empty = choose_escalated & ~choose_valid & ~escalated_started;
    end

    logic choose_now;

    assign choose_now = (walk_state == WALK_START) | ((walk_state == WALK_SEGMENT) & step_go & segment_last_step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_state <= WALK_IDLE;
            contained_left <= 8'd0;
            crossing_left <= 8'd0;
            escalated_started <= 1'b0;
            segment_step <= 5'd0;
        end else begin
            if (next_take) begin
                walk_state <= WALK_START;
                contained_left <= contained_next;
                crossing_left <= crossing_next;
                escalated_started <= 1'b0;
            end else if (choose_now) begin
                if (choose_valid) begin
                    walk_state <= WALK_SEGMENT;
                    segment_step <= 5'd0;
                    if (choose_escalated) begin
                        crossing_left <= crossing_left & ~choose_one;
                        escalated_started <= 1'b1;
                    end else begin
                        contained_left <= contained_left & ~choose_one;
                    end
                end else if (choose_empty) begin
                    walk_state <= WALK_EMPTY;
                end else begin
                    walk_state <= WALK_IDLE;
                end
            end else if (walk_state == WALK_SEGMENT && step_go) begin
                segment_step <= segment_step + 5'd1;
            end else if (walk_state == WALK_EMPTY && step_go) begin
                walk_state <= WALK_IDLE;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (choose_now && choose_valid) begin
            segment_escalated <= choose_escalated;
            segment_opens_job <= ~choose_escalated | ~escalated_started;
            segment_ends_job <= choose_ends_job;
            segment_bin <= choose_bin;
            segment_word <= round_start_byte[choose_bin][10:2];
            segment_offset <= round_start_byte[choose_bin][1:0];
            segment_beats <= 5'((round_count[choose_bin] + 7'd3) >> 2);
            segment_left <= round_count[choose_bin];
        end else if (walk_state == WALK_SEGMENT && step_go && segment_step != 5'd0) begin
            segment_left <= segment_left - 7'd4;
        end
    end

    // steps
    // Step 0 of a segment reads its first word, and step i reads word i and emits beat i - 1.
    logic       stage_a_valid;
    logic [3:0] stage_a_tag;
    logic       stage_a_emit;
    logic [2:0] stage_a_bin;
    logic       stage_a_escalated;
    logic       stage_a_first;
    logic       stage_a_last;
    logic [2:0] stage_a_count;
    logic [1:0] stage_a_offset;
    logic [7:0] stage_a_enable;
    logic [8:0] stage_a_address;
    logic       stage_b_valid;
    logic [3:0] stage_b_tag;
    logic       stage_b_emit;
    logic       stage_b_read;
    logic [2:0] stage_b_bin;
    logic       stage_b_escalated;
    logic       stage_b_first;
    logic       stage_b_last;
    logic [2:0] stage_b_count;
    logic [1:0] stage_b_offset;
    logic       stage_c_valid;
    logic [3:0] stage_c_tag;
    logic       stage_c_emit;
    logic       stage_c_read;
    logic [2:0] stage_c_bin;
    logic       stage_c_escalated;
    logic       stage_c_first;
    logic       stage_c_last;
    logic [2:0] stage_c_count;
    logic [1:0] stage_c_offset;
    logic [3:0] buffer_count;
    logic [3:0] emits_in_flight;

    assign emits_in_flight = {3'd0, stage_a_valid & stage_a_emit} + {3'd0, stage_b_valid & stage_b_emit}
                           + {3'd0, stage_c_valid & stage_c_emit};
    assign step_credit = (buffer_count + emits_in_flight) < 4'(DEPTH);
    assign step_go = step_credit & ((walk_state == WALK_SEGMENT) | (walk_state == WALK_EMPTY));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
            stage_a_enable <= 8'd0;
            stage_b_valid <= 1'b0;
            stage_c_valid <= 1'b0;
        end else begin
            stage_a_valid <= step_go;
            stage_a_enable <= 8'd0;
            if (step_go && walk_state == WALK_SEGMENT) begin
                stage_a_enable <= 8'd1 << segment_bin;
            end
            stage_b_valid <= stage_a_valid;
            stage_c_valid <= stage_b_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (step_go) begin
            stage_a_tag <= round_tag;
            if (walk_state == WALK_SEGMENT) begin
                stage_a_emit <= segment_step != 5'd0;
                stage_a_bin <= segment_bin;
                stage_a_escalated <= segment_escalated;
                stage_a_first <= (segment_step == 5'd1) & segment_opens_job;
                stage_a_last <= segment_last_step & segment_ends_job;
                stage_a_count <= (segment_left >= 7'd4) ? 3'd4 : segment_left[2:0];
                stage_a_offset <= segment_offset;
                stage_a_address <= segment_word + {4'd0, segment_step};
            end else begin
                stage_a_emit <= 1'b1;
                stage_a_bin <= 3'd0;
                stage_a_escalated <= 1'b1;
                stage_a_first <= 1'b1;
                stage_a_last <= 1'b1;
                stage_a_count <= 3'd0;
                stage_a_offset <= 2'd0;
            end
        end
        stage_b_tag <= stage_a_tag;
        stage_b_emit <= stage_a_emit;
        stage_b_read <= stage_a_enable != 8'd0;
        stage_b_bin <= stage_a_bin;
        stage_b_escalated <= stage_a_escalated;
        stage_b_first <= stage_a_first;
        stage_b_last <= stage_a_last;
        stage_b_count <= stage_a_count;
        stage_b_offset <= stage_a_offset;
        stage_c_tag <= stage_b_tag;
        stage_c_emit <= stage_b_emit;
        stage_c_read <= stage_b_read;
        stage_c_bin <= stage_b_bin;
        stage_c_escalated <= stage_b_escalated;
        stage_c_first <= stage_b_first;
        stage_c_last <= stage_b_last;
        stage_c_count <= stage_b_count;
        stage_c_offset <= stage_b_offset;
    end

    assign bin_read_enable = stage_a_enable;
    assign bin_read_address = {8{stage_a_address}};

    // read flops at the bin macros
    logic [7:0]       bin_capture;
    logic [7:0][31:0] bin_data;

    always_ff @(posedge clk) begin
        bin_capture <= stage_a_enable;
        for (int b = 0; b < 8; b++) begin
            if (bin_capture[b]) begin
                bin_data[b] <= bin_read_data[32*b +: 32];
            end
        end
    end

    // beat assembly, with the bytes past the count cleared
    logic [31:0] previous_word;
    logic [31:0] current_word;
    logic [63:0] word_pair;
    logic [31:0] beat_bytes;
    logic [48:0] beat;

    assign current_word = bin_data[stage_c_bin];
    assign word_pair = {current_word, previous_word};

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            beat_bytes[8*j +: 8] = (3'(j) < stage_c_count) ? word_pair[8*(j + 32'(stage_c_offset)) +: 8] : 8'd0;
        end
    end

    assign beat = {stage_c_first, stage_c_tag, stage_c_escalated, stage_c_last, stage_c_bin, stage_c_count,
                   generation, beat_bytes};

    always_ff @(posedge clk) begin
        if (stage_c_valid && stage_c_read) begin
            previous_word <= current_word;
        end
    end

    // prefetch buffer; the pointers carry a wrap bit, so the fill level needs no counter of its own
    logic [DEPTH-1:0][48:0] buffer;
    logic [3:0]             buffer_write;
    logic [3:0]             buffer_read;
    logic                   buffer_push;
    logic                   buffer_filled;
    logic                   output_load;
    logic                   buffer_pop;

    assign buffer_push = stage_c_valid & stage_c_emit;
    assign buffer_count = buffer_write - buffer_read;
    assign buffer_filled = buffer_write != buffer_read;

    // e_job_ready only picks between holding the output register and loading the buffer head
    assign output_load = ~e_job_valid | e_job_ready;
    assign buffer_pop = output_load & buffer_filled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 4'd0;
            buffer_read <= 4'd0;
        end else begin
            if (buffer_push) begin
                buffer_write <= buffer_write + 4'd1;
            end
            if (buffer_pop) begin
                buffer_read <= buffer_read + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (buffer_push) begin
            buffer[buffer_write[2:0]] <= beat;
        end
    end

    // output register
    logic output_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_job_valid <= 1'b0;
        end else if (output_load) begin
            e_job_valid <= buffer_filled;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            {output_first, e_job_data} <= buffer[buffer_read[2:0]];
        end
    end

    // accepted beats, told to the reorder in the next cycle
    logic       accepted;
    logic       accepted_first;
    logic       accepted_last;
    logic       accepted_escalated;
    logic [3:0] accepted_tag;
    logic [2:0] accepted_bin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted <= 1'b0;
        end else begin
            accepted <= e_job_valid & e_job_ready;
        end
    end

    always_ff @(posedge clk) begin
        accepted_first <= output_first;
        accepted_last <= e_job_data[42];
        accepted_escalated <= e_job_data[43];
        accepted_tag <= e_job_data[47:44];
        accepted_bin <= e_job_data[41:39];
    end

    assign job_open = accepted & accepted_first;
    assign job_open_tag = accepted_tag;
    assign job_open_escalated = accepted_escalated;
    assign job_open_bin = accepted_bin;
    assign jobs_sent = accepted & accepted_escalated & accepted_last;
    assign jobs_sent_tag = accepted_tag;

endmodule
