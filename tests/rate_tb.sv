module rate_tb;

    parameter longint TIMEOUT_CYCLES = 40000;
    parameter int SETTLE_CYCLES = 300;

    localparam logic [1:0] COMMAND_READ = 2'b01;
    localparam logic [1:0] COMMAND_WRITE = 2'b10;
    localparam logic [1:0] COMMAND_RESPONSE = 2'b11;
    localparam logic [5:0] NODE = 6'h01;
    localparam logic [7:0] REGISTER_CONTROL = 8'h01;
    localparam logic [7:0] REGISTER_STALE = 8'h13;
    localparam logic [7:0] REGISTER_UNMATCHED = 8'h14;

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
        .e_job_ready  (1'b1),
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

    // load from the plan file
    logic [63:0] beat_data [$];
    logic        beat_last [$];
    logic        beat_first [$];
    int          plan_tag [$];
    int          plan_escalated [$];
    int          plan_bin [$];
    int          plan_first [$];
    int          plan_count [$];
    logic [31:0] plan_record [$];
    int          releases = 0;

    // north source
    int north_next = 0;
    int north_limit = 0;
    int real_frames = 0;

    always @(posedge core_clk) begin
        if (n_syn_valid && n_syn_ready) begin
            if (beat_first[north_next] && north_next >= 10) begin
                $display("NORTH %0d %0d", cycle, real_frames);
                real_frames++;
            end
            north_next++;
        end
        if (core_rst_n && north_next < north_limit) begin
            n_syn_valid <= 1'b1;
            n_syn_data <= beat_data[north_next];
            n_syn_last <= beat_last[north_next];
        end else begin
            n_syn_valid <= 1'b0;
            n_syn_data <= '0;
            n_syn_last <= 1'b0;
        end
    end

    // decoder
    logic [47:0] return_queue [$];
    logic        in_job = 1'b0;
    int          jobs_opened = 0;
    int          returns_taken = 0;

    function automatic logic [47:0] return_beat(input logic [47:0] job, input logic done, input logic [31:0] record);
        return {job[47:44], job[43], job[43] ? 3'd0 : job[41:39], done, 1'b1, job[35:32], 2'b00,
                job[47:44], 2'b10, record[25:0]};
    endfunction

    task automatic open_job(input logic [47:0] job);
        int index;
        index = jobs_opened;
        jobs_opened++;
        $display("JOB %0d %0d %0d %0d %0d", cycle, index, job[47:44], job[43], job[43] ? 0 : job[41:39]);
        if (index >= plan_tag.size()) begin
            $display("ERROR job %0d at edge %0d is beyond the plan", index, cycle);
            return_queue.push_back(return_beat(job, 1'b1, 32'd0) & ~(48'd1 << 38));
            return;
        end
        if (job[47:44] != 4'(plan_tag[index]) || job[43] != 1'(plan_escalated[index])
            || (!job[43] && job[41:39] != 3'(plan_bin[index])))
            $display("ERROR job %0d is tag %0d escalated %0d bin %0d, the plan has tag %0d escalated %0d bin %0d",
                     index, job[47:44], job[43], job[41:39], plan_tag[index], plan_escalated[index], plan_bin[index]);
        for (int i = 0; i < plan_count[index]; i++)
            return_queue.push_back(return_beat(job, i == plan_count[index] - 1, plan_record[plan_first[index] + i]));
    endtask

    always @(posedge core_clk) begin
        if (e_cor_valid && e_cor_ready) begin
            $display("RETURN %0d %012h", cycle, return_queue[0]);
            void'(return_queue.pop_front());
            returns_taken++;
        end
        if (e_job_valid) begin
            if (!in_job)
                open_job(e_job_data);
            in_job = !e_job_data[42];
        end
        if (core_rst_n && return_queue.size() > 0) begin
            e_cor_valid <= 1'b1;
            e_cor_data <= return_queue[0];
        end else begin
            e_cor_valid <= 1'b0;
            e_cor_data <= '0;
        end
    end

    // e_cor_ready low stretches, once it has first risen
    logic   ready_seen = 1'b0;
    longint low_run = 0;
    longint low_cycles = 0;
    longint low_longest = 0;
    longint low_longest_end = -1;

    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (e_cor_ready) begin
                ready_seen = 1'b1;
                low_run = 0;
            end else if (ready_seen) begin
                if (e_cor_valid)
                    $display("HELD %0d", cycle);
                low_run++;
                low_cycles++;
                if (low_run > low_longest) begin
                    low_longest = low_run;
                    low_longest_end = cycle;
                end
            end
        end
    end

    // south sink
    int round_ends = 0;

    always @(posedge core_clk) begin
        if (s_cor_valid) begin
            $display("SOUTH %0d %08h", cycle, s_cor_data);
            if (s_cor_data[27:26] == 2'b11)
                round_ends++;
        end
    end

    // ring master, one flit at a time
    logic [31:0] ring_flit = '0;
    logic        ring_pending = 1'b0;
    logic        ring_answered = 1'b0;
    logic [31:0] ring_response = '0;

    always @(posedge ring_clk) begin
        if (w_rin_valid && w_rin_ready)
            ring_pending = 1'b0;
        if (w_rout_valid) begin
            ring_response = w_rout_data;
            ring_answered = 1'b1;
        end
        w_rin_valid <= ring_pending;
        w_rin_data <= ring_flit;
    end

    task automatic ring_access(input logic [31:0] flit, output logic [31:0] response);
        @(negedge ring_clk);
        ring_flit = flit;
        ring_answered = 1'b0;
        ring_pending = 1'b1;
        for (int i = 0; i < 200 && !ring_answered; i++)
            @(negedge ring_clk);
        if (!ring_answered)
            $display("ERROR no answer to ring flit %08h", flit);
        response = ring_response;
    endtask

    // the core answers 00 until the node has seen it leave reset, so the write is tried again
    task automatic write_control(input logic [15:0] value);
        logic [31:0] response;
        for (int attempt = 0; attempt < 8; attempt++) begin
            ring_access({COMMAND_WRITE, NODE, REGISTER_CONTROL, value}, response);
            if (response == {COMMAND_RESPONSE, NODE, REGISTER_CONTROL, value}) begin
                $display("CONTROL %04h at edge %0d", value, cycle);
                return;
            end
            repeat (16) @(negedge ring_clk);
        end
        $display("ERROR CONTROL write of %04h answered %08h", value, response);
    endtask

    task automatic read_counter(input logic [7:0] address, input string name);
        logic [31:0] response;
        ring_access({COMMAND_READ, NODE, address, 16'h0000}, response);
        if (response[31:16] != {COMMAND_RESPONSE, NODE, address})
            $display("ERROR read of %s answered %08h", name, response);
        else
            $display("COUNTER %s %0d", name, response[15:0]);
    endtask

    task automatic read_plan(input string path);
        int          file;
        string       kind;
        logic [63:0] value;
        int          tag;
        int          escalated;
        int          bin;
        int          count;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR no plan file %s", path);
            $finish;
        end

        // beats up to the first last mark are dropped after a reset
        beat_data.push_back('0);
        beat_last.push_back(1'b1);
        beat_first.push_back(1'b1);

        while ($fscanf(file, "%s", kind) == 1) begin
            if (kind == "frame") begin
                for (int k = 0; k < 9; k++) begin
                    void'($fscanf(file, "%h", value));
                    beat_data.push_back(value);
                    beat_last.push_back(k == 8);
                    beat_first.push_back(k == 0);
                end
            end else if (kind == "job") begin
                void'($fscanf(file, "%d %d %d %d", tag, escalated, bin, count));
                plan_tag.push_back(tag);
                plan_escalated.push_back(escalated);
                plan_bin.push_back(bin);
                plan_first.push_back(plan_record.size());
                plan_count.push_back(count);
            end else if (kind == "record") begin
                void'($fscanf(file, "%h", value));
                plan_record.push_back(value[31:0]);
            end else if (kind == "releases") begin
                void'($fscanf(file, "%d", releases));
            end else begin
                $display("ERROR unknown line %s in %s", kind, path);
                $finish;
            end
        end
        $fclose(file);
        $display("PLAN %0d beats %0d jobs %0d records %0d releases", beat_data.size(), plan_tag.size(),
                 plan_record.size(), releases);
    endtask

    initial begin
        string plan;

        if (!$value$plusargs("plan=%s", plan))
            plan = "plan.txt";
        read_plan(plan);

        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;

        // reference frame, then the rules and back-to-back frames
        north_limit = 10;
        wait (north_next >= 10);
        repeat (20) @(negedge ring_clk);
        write_control(16'h0007);
        repeat (12) @(negedge ring_clk);
        $display("START %0d", cycle);
        north_limit = beat_data.size();

        wait (round_ends >= releases);
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        read_counter(REGISTER_STALE, "stale");
        read_counter(REGISTER_UNMATCHED, "unmatched");
        $display("READY low longest %0d ending at edge %0d, %0d cycles low in all", low_longest, low_longest_end,
                 low_cycles);
        $display("DONE %0d frames %0d jobs %0d returns %0d round ends %0d queued %0d", cycle, real_frames,
                 jobs_opened, returns_taken, round_ends, return_queue.size());
        $finish;
    end

    initial begin
        wait (cycle >= TIMEOUT_CYCLES);
        $display("ERROR watchdog at cycle %0d, %0d round ends of %0d", cycle, round_ends, releases);
        $finish;
    end

endmodule
