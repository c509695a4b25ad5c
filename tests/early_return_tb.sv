module early_return_tb;

    parameter int ROUND_CYCLES = 110;
    parameter int ATTEMPTS = 20;
    parameter int SETTLE_CYCLES = 40;
    parameter int RELEASE_CYCLES = 1500;
    parameter longint TIMEOUT_CYCLES = 40000;

    localparam int MAX_ROUNDS = 64;
    localparam logic [7:0] REGISTER_STATUS = 8'h10;
    localparam logic [7:0] REGISTER_UNMATCHED = 8'h14;
    localparam logic [11:0] EARLY_MASK = 12'h5A5;
    localparam logic [11:0] OWN_MASK = 12'h03C;

    // stimulus moves at the falling edge, and the monitor looks 2 ns later at what the
    // coming rising edge takes
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #5 core_clk = ~core_clk;
    always #25 ring_clk = ~ring_clk;

    longint cycle = 0;
    always @(posedge core_clk) cycle <= cycle + 1;

    logic        core_rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        n_syn_valid = 1'b0;
    logic        n_syn_last = 1'b0;
    logic        n_syn_ready;
    logic [63:0] n_syn_data = '0;
    logic        e_job_valid;
    logic        e_job_ready;
    logic [47:0] e_job_data;
    logic        e_cor_valid = 1'b0;
    logic        e_cor_ready;
    logic [47:0] e_cor_data = '0;
    logic        s_cor_valid;
    logic [31:0] s_cor_data;
    logic        w_rin_valid = 1'b0;
    logic        w_rin_ready;
    logic [31:0] w_rin_data = '0;
    logic        w_rout_valid;
    logic [31:0] w_rout_data;
    logic [20:0] scan_out;

    pdu_top dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .n_syn_valid  (n_syn_valid),
        .n_syn_last   (n_syn_last),
        .n_syn_ready  (n_syn_ready),
        .n_syn_data   (n_syn_data),
        .e_job_valid  (e_job_valid),
        .e_job_ready  (e_job_ready),
        .e_job_data   (e_job_data),
        .e_cor_valid  (e_cor_valid),
        .e_cor_ready  (e_cor_ready),
        .e_cor_data   (e_cor_data),
        .s_cor_valid  (s_cor_valid),
        .s_cor_ready  (1'b1),
        .s_cor_data   (s_cor_data),
        .w_rin_valid  (w_rin_valid),
        .w_rin_ready  (w_rin_ready),
        .w_rin_data   (w_rin_data),
        .w_rout_valid (w_rout_valid),
        .w_rout_ready (1'b1),
        .w_rout_data  (w_rout_data),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (21'd0),
        .scan_out     (scan_out)
    );

    // plan
    logic [63:0] north_beats [$];
    int          case_round [$];
    int          case_bin [$];
    int          case_offset [$];
    int          decided_rounds = 0;
    bit          backlog = 1'b1;

    bit held_escalated [MAX_ROUNDS];
    int held_bin [MAX_ROUNDS];

    // the held contained job's beat is refused until the case opens it
    bit         hold_armed = 1'b0;
    bit         hold_open = 1'b0;
    logic [3:0] hold_tag = '0;
    logic [2:0] hold_bin = '0;

    assign e_job_ready = !(hold_armed && !hold_open && e_job_valid && e_job_data[47:44] == hold_tag
                           && !e_job_data[43] && e_job_data[41:39] == hold_bin);

    // decoder
    logic [3:0]  generation = '0;
    logic [47:0] return_queue [$];
    bit          manual = 1'b0;
    int unsigned draw_state = 32'd12345;

    function automatic int unsigned draw();
        draw_state = draw_state * 32'd1103515245 + 32'd12345;
        return draw_state >> 16;
    endfunction

    function automatic logic [31:0] correction(input logic basis, input int row, input logic half,
                                               input logic [11:0] mask);
        return {4'd0, 2'b10, basis, 5'(row), half, 7'd0, mask};
    endfunction

    function automatic logic [47:0] return_beat(input int round, input logic escalated, input int bin,
                                                input logic done, input logic present, input logic [31:0] record);
        return {4'(round), escalated, 3'(bin), done, present, generation, 2'b00, record};
    endfunction

    // row 11 is left to the cases
    function automatic int spare_row();
        int row;
        row = int'(draw() % 22);
        return row < 11 ? row : row + 1;
    endfunction

    task automatic answer(input int round, input logic escalated, input int bin);
        int records;
        logic with_record;
        records = int'(draw() % 3);
        with_record = records != 0 && draw() % 2 == 1;
        for (int i = 0; i < records; i++) begin
            logic [31:0] record;
            record = correction(1'(draw()), spare_row(), 1'(draw()), 12'(draw()) | 12'h001);
            return_queue.push_back(return_beat(round, escalated, bin, with_record && i == records - 1, 1'b1, record));
        end
        if (!with_record)
            return_queue.push_back(return_beat(round, escalated, bin, 1'b1, 1'b0, '0));
    endtask

    // monitor
    int     job_round = 0;
    bit     job_first = 1'b1;
    logic   job_escalated;
    int     job_bin;
    int     released = 0;
    logic   cor_ready_seen = 1'b0;
    longint escalated_edge [MAX_ROUNDS];

    always @(negedge core_clk) begin
        #2;
        if (core_rst_n && e_cor_ready !== cor_ready_seen) begin
            cor_ready_seen = e_cor_ready;
            $display("READY %0d %0d", cycle + 1, e_cor_ready);
        end
        if (e_job_valid && e_job_ready) begin
            $display("JOB %0d %0d %0d %012h", cycle + 1, job_round, e_cor_ready, e_job_data);
            generation = e_job_data[35:32];
            if (job_first) begin
                job_escalated = e_job_data[43];
                job_bin = int'(e_job_data[41:39]);
            end
            job_first = e_job_data[42];
            if (e_job_data[42]) begin
                if (job_escalated ? !held_escalated[job_round] : held_bin[job_round] != job_bin)
                    answer(job_round, job_escalated, job_bin);
                if (job_escalated) begin
                    escalated_edge[job_round] = cycle + 1;
                    job_round++;
                end
            end
        end
        if (e_cor_valid && e_cor_ready)
            $display("RET %0d %012h", cycle + 1, e_cor_data);
        if (s_cor_valid) begin
            $display("SOUTH %0d %08h", cycle + 1, s_cor_data);
            if (s_cor_data[27:26] == 2'b11)
                released++;
        end
    end

    // return port
    task automatic send_return(input logic [47:0] beat);
        e_cor_valid = 1'b1;
        e_cor_data = beat;
        #1;
        while (!e_cor_ready) begin
            @(negedge core_clk);
            #1;
        end
        @(negedge core_clk);
        e_cor_valid = 1'b0;
    endtask

    initial begin
        forever begin
            if (!manual && return_queue.size() != 0)
                send_return(return_queue.pop_front());
            else
                @(negedge core_clk);
        end
    end

    task automatic returns_idle();
        @(negedge core_clk);
        #1;
        while (return_queue.size() != 0 || e_cor_valid) begin
            @(negedge core_clk);
            #1;
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // north beats
    task automatic send_beat(input logic [63:0] data, input logic last);
        n_syn_valid = 1'b1;
        n_syn_data = data;
        n_syn_last = last;
        #1;
        while (!n_syn_ready) begin
            @(negedge core_clk);
            #1;
        end
        @(negedge core_clk);
        n_syn_valid = 1'b0;
        n_syn_last = 1'b0;
    endtask

    task automatic send_frames();
        longint start;
        @(negedge core_clk);
        send_beat('0, 1'b1);
        for (int frame = 0; frame < north_beats.size() / 9; frame++) begin
            start = cycle;
            for (int k = 0; k < 9; k++)
                send_beat(north_beats[9 * frame + k], k == 8);
            while (cycle < start + longint'(ROUND_CYCLES))
                @(negedge core_clk);
        end
        $display("NORTH %0d", cycle);
    endtask

    // register ring, one read at a time
    task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
        logic [31:0] flit;
        longint start;
        start = cycle;
        forever begin
            @(negedge ring_clk);
            w_rin_valid = 1'b1;
            w_rin_data = {2'b01, 6'h01, address, 16'h0000};
            #1;
            while (!w_rin_ready) begin
                @(negedge ring_clk);
                #1;
            end
            @(negedge ring_clk);
            w_rin_valid = 1'b0;
            #1;
            while (!w_rout_valid) begin
                @(negedge ring_clk);
                #1;
            end
            flit = w_rout_data;
            @(negedge ring_clk);
            if (flit[31:30] == 2'b11 && flit[29:24] == 6'h01 && flit[23:16] == address)
                break;
            if (flit[31:30] != 2'b00 || flit[23:16] != address) begin
                $display("ERROR ring answered %08h to a read of %02h", flit, address);
                $finish;
            end
        end
        value = flit[15:0];
        $display("READ %0d %0d %02h %04h", start, cycle, address, value);
    endtask

    task automatic wait_until_released(input int count, input int limit, output bit released_in_time);
        longint start;
        start = cycle;
        while (released < count && cycle < start + longint'(limit))
            @(negedge core_clk);
        released_in_time = released >= count;
    endtask

    // one case: the job's beat held while the return path is full behind local records,
    // the early return accepted as the path frees a place, then the beat let through
    task automatic run_case(input int index);
        int          round;
        int          bin;
        int          offset;
        int          attempts;
        int          step;
        int          fillers;
        bit          was_low;
        bit          opened;
        longint      early_edge;
        logic [15:0] value;
        logic [47:0] early;
        bit          in_time;

        round = case_round[index];
        bin = case_bin[index];
        offset = case_offset[index];
        hold_tag = 4'(round);
        hold_bin = 3'(bin);
        hold_armed = 1'b1;
        $display("CASE %0d START %0d", index, cycle);
        ring_read(REGISTER_UNMATCHED, value);

        while (escalated_edge[round - 1] < 0)
            @(negedge core_clk);
        while (!(e_job_valid && !e_job_ready))
            @(negedge core_clk);
        $display("CASE %0d HELD %0d", index, cycle + 1);
        returns_idle();
        manual = 1'b1;

        // Records of the round before keep coming while the next round's local records take
        // most issue cycles, so the return path fills. The early return goes in as a place
        // frees, and the beat is let through only while the path is still full; otherwise
        // the attempt is given up and that early return drains as an unmatched one.
        early = return_beat(round, 1'b0, bin, 1'b1, 1'b1, correction(1'b0, 11, 1'b0, EARLY_MASK));
        attempts = 0;
        step = 0;
        fillers = 0;
        was_low = 1'b0;
        opened = 1'b0;
        early_edge = -1;
        while (!opened) begin
            if (step == 0) begin
                if (e_cor_ready && (was_low || !backlog) && attempts < ATTEMPTS) begin
                    attempts++;
                    if (offset < 0) begin
                        hold_open = 1'b1;
                        step = -1;
                    end else begin
                        e_cor_valid = 1'b1;
                        e_cor_data = early;
                        early_edge = cycle + 1;
                        step = 1;
                        if (offset == 0) begin
                            hold_open = 1'b1;
                            opened = 1'b1;
                        end
                    end
                end else if (e_cor_ready && backlog) begin
                    e_cor_valid = 1'b1;
                    e_cor_data = return_beat(round - 1, 1'b1, 0, 1'b0, 1'b1,
                                             correction(1'(fillers), fillers % 11, 1'(fillers / 11),
                                                        12'(91 * fillers + 7) | 12'h001));
                    fillers++;
                end else if (attempts >= ATTEMPTS) begin
                    $display("CASE %0d NOSETUP %0d", index, cycle + 1);
                    hold_open = 1'b1;
                    opened = 1'b1;
                end
                was_low = !e_cor_ready;
            end else if (step < 0) begin
                if (e_cor_ready) begin
                    e_cor_valid = 1'b1;
                    e_cor_data = early;
                    early_edge = cycle + 1;
                    opened = 1'b1;
                end
            end else if (e_cor_ready) begin
                $display("CASE %0d ABORT %0d", index, early_edge);
                step = 0;
                was_low = 1'b0;
            end else if (step == offset) begin
                hold_open = 1'b1;
                opened = 1'b1;
            end else begin
                step++;
            end
            @(negedge core_clk);
            #1;
            e_cor_valid = 1'b0;
            hold_open = 1'b0;
        end
        hold_armed = 1'b0;
        manual = 1'b0;
        $display("CASE %0d EARLY %0d %0d %0d", index, early_edge, attempts, fillers);
        return_queue.push_back(return_beat(round - 1, 1'b1, 0, 1'b1, 1'b0, '0));

        // the counter once the early return has left the input registers
        returns_idle();
        wait_cycles(SETTLE_CYCLES);
        ring_read(REGISTER_UNMATCHED, value);

        if (offset > 0) begin
            return_queue.push_back(return_beat(round, 1'b0, bin, 1'b1, 1'b1, correction(1'b0, 11, 1'b0, OWN_MASK)));
            returns_idle();
            wait_cycles(SETTLE_CYCLES);
        end

        // a job left open is closed by hand so that later rounds still leave
        wait_until_released(round + 1, RELEASE_CYCLES, in_time);
        if (!in_time) begin
            $display("CASE %0d RESCUE %0d", index, cycle + 1);
            return_queue.push_back(return_beat(round, 1'b0, bin, 1'b1, 1'b0, '0));
            wait_until_released(round + 1, RELEASE_CYCLES, in_time);
            if (!in_time) begin
                $display("ERROR round %0d was not released", round);
                $finish;
            end
        end
        returns_idle();
        wait_cycles(SETTLE_CYCLES);
        ring_read(REGISTER_UNMATCHED, value);
        ring_read(REGISTER_STATUS, value);
        $display("CASE %0d END %0d", index, cycle);
    endtask

    initial begin
        string north_file;
        string case_file;
        int    file;
        logic [63:0] beat;
        int    index;
        int    round;
        int    bin;
        int    offset;
        logic [15:0] value;
        bit    in_time;

        if (!$value$plusargs("north=%s", north_file))
            north_file = "north.txt";
        if (!$value$plusargs("cases=%s", case_file))
            case_file = "cases.txt";
        if ($test$plusargs("without_backlog"))
            backlog = 1'b0;
        if (!$value$plusargs("decided=%d", decided_rounds)) begin
            $display("ERROR no +decided count");
            $finish;
        end
        file = $fopen(north_file, "r");
        if (file == 0) begin
            $display("ERROR no north file %s", north_file);
            $finish;
        end
        while ($fscanf(file, "%h\n", beat) == 1)
            north_beats.push_back(beat);
        $fclose(file);
        file = $fopen(case_file, "r");
        if (file == 0) begin
            $display("ERROR no case file %s", case_file);
            $finish;
        end
        for (int r = 0; r < MAX_ROUNDS; r++) begin
            held_escalated[r] = 1'b0;
            held_bin[r] = -1;
            escalated_edge[r] = -1;
        end
        while ($fscanf(file, "%d %d %d %d\n", index, round, bin, offset) == 4) begin
            if (round < 1 || round >= decided_rounds || index != case_round.size()) begin
                $display("ERROR case line %0d names round %0d", index, round);
                $finish;
            end
            case_round.push_back(round);
            case_bin.push_back(bin);
            case_offset.push_back(offset);
            held_escalated[round - 1] = 1'b1;
            held_bin[round] = bin;
        end
        $fclose(file);
        if (north_beats.size() == 0 || north_beats.size() % 9 != 0 || case_round.size() == 0) begin
            $display("ERROR %0d north beats and %0d cases", north_beats.size(), case_round.size());
            $finish;
        end

        // resets
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;

        fork
            send_frames();
        join_none
        ring_read(REGISTER_STATUS, value);
        ring_read(REGISTER_UNMATCHED, value);
        for (int i = 0; i < case_round.size(); i++)
            run_case(i);

        wait_until_released(decided_rounds, 6000, in_time);
        if (!in_time) begin
            $display("ERROR %0d of %0d rounds released", released, decided_rounds);
            $finish;
        end
        wait_cycles(SETTLE_CYCLES);
        ring_read(REGISTER_UNMATCHED, value);
        ring_read(REGISTER_STATUS, value);
        $display("DONE %0d", cycle);
        $finish;
    end

    initial begin
        wait (cycle >= TIMEOUT_CYCLES);
        $display("ERROR watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule
