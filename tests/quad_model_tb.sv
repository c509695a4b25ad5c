module quad_model_tb;

    parameter int W = 4;
    parameter longint TIMEOUT_CYCLES = 400000;
    parameter int DRAIN_CYCLES = 20000;

    // inputs change at the falling edge and are sampled 1 ns later, so every value seen by the
    // testbench is the one the partition samples at the next rising edge
    logic core_clk = 1'b0;
    always #5 core_clk = ~core_clk;

    longint cycle = 0;
    always @(negedge core_clk) cycle = cycle + 1;

    logic [3:0]  core_rst_n = 4'b0000;
    logic [2:0]  rule_enable [4];
    logic [3:0]  syn_valid = 4'b0000;
    logic [3:0]  syn_ready;
    logic [12:0] syn_data [4];
    logic [3:0]  syn_last = 4'b0000;
    logic [3:0]  syn_tag [4];
    logic [3:0]  evt_valid;
    logic [3:0]  evt_ready = 4'b0000;
    logic [1:0]  evt_keep [4];
    logic [63:0] evt_data [4];
    logic [3:0]  evt_last;
    logic [3:0]  cor_valid;
    logic [3:0]  cor_ready = 4'b0000;
    logic [3:0]  cor_keep;
    logic [31:0] cor_data [4];
    logic [3:0]  cor_last;
    logic [3:0]  scan_out [4];

    int log_file [4];
    int evt_rounds [4];
    int cor_rounds [4];
    int stall_cycles [4];
    logic [3:0] done = 4'b0000;
    int evt_probability [4];
    int cor_probability [4];
    string directory;
    int unsigned seed;

    initial begin
        if (!$value$plusargs("dir=%s", directory)) directory = ".";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (int q = 0; q < 4; q++) begin
            log_file[q] = $fopen($sformatf("%s/out_q%0d.txt", directory, q), "w");
            evt_rounds[q] = 0;
            cor_rounds[q] = 0;
            stall_cycles[q] = 0;
            evt_probability[q] = 16;
            cor_probability[q] = 16;
            rule_enable[q] = 3'b011;
            syn_data[q] = '0;
            syn_tag[q] = '0;
        end
    end

    for (genvar q = 0; q < 4; q++) begin : g_quad

        pdu_quad #(.W(W)) u_quad (
            .core_clk    (core_clk),
            .core_rst_n  (core_rst_n[q]),
            .quadrant    (2'(q)),
            .rule_enable (rule_enable[q]),
            .syn_valid   (syn_valid[q]),
            .syn_ready   (syn_ready[q]),
            .syn_data    (syn_data[q]),
            .syn_last    (syn_last[q]),
            .syn_tag     (syn_tag[q]),
            .evt_valid   (evt_valid[q]),
            .evt_ready   (evt_ready[q]),
            .evt_keep    (evt_keep[q]),
            .evt_data    (evt_data[q]),
            .evt_last    (evt_last[q]),
            .cor_valid   (cor_valid[q]),
            .cor_ready   (cor_ready[q]),
            .cor_keep    (cor_keep[q]),
            .cor_data    (cor_data[q]),
            .cor_last    (cor_last[q]),
            .scan_en     (1'b0),
            .scan_mode   (1'b0),
            .scan_in     (4'b0000),
            .scan_out    (scan_out[q])
        );

        // ready pattern
        logic [31:0] random_state;
        initial random_state = 32'h9E37_79B9 ^ (seed * 32'd2654435761) ^ (32'(q) << 24);
        always @(negedge core_clk) begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            evt_ready[q] = int'(random_state[3:0]) < evt_probability[q];
            cor_ready[q] = int'(random_state[11:8]) < cor_probability[q];
        end

        // output log and handshake checks, for the transfer at the coming rising edge
        logic        evt_held = 1'b0;
        logic [66:0] evt_previous;
        logic        cor_held = 1'b0;
        logic [33:0] cor_previous;
        always @(negedge core_clk) begin
            #1;
            if (!core_rst_n[q]) begin
                if (evt_valid[q] || cor_valid[q])
                    $fwrite(log_file[q], "X %0d valid_in_reset\n", cycle);
                evt_held = 1'b0;
                cor_held = 1'b0;
            end else begin
                if (evt_held && (!evt_valid[q] || evt_previous != {evt_keep[q], evt_data[q], evt_last[q]}))
                    $fwrite(log_file[q], "X %0d evt_changed_before_ready\n", cycle);
                if (cor_held && (!cor_valid[q] || cor_previous != {cor_keep[q], cor_data[q], cor_last[q]}))
                    $fwrite(log_file[q], "X %0d cor_changed_before_ready\n", cycle);
                if (syn_valid[q] && !syn_ready[q])
                    stall_cycles[q]++;
                evt_held = evt_valid[q] && !evt_ready[q];
                evt_previous = {evt_keep[q], evt_data[q], evt_last[q]};
                cor_held = cor_valid[q] && !cor_ready[q];
                cor_previous = {cor_keep[q], cor_data[q], cor_last[q]};
                if (evt_valid[q] && evt_ready[q]) begin
                    $fwrite(log_file[q], "E %0d %0d %h %0d\n", cycle, evt_keep[q], evt_data[q], evt_last[q]);
                    if (evt_last[q])
                        evt_rounds[q]++;
                end
                if (cor_valid[q] && cor_ready[q]) begin
                    $fwrite(log_file[q], "C %0d %0d %h %0d\n", cycle, cor_keep[q], cor_data[q], cor_last[q]);
                    if (cor_last[q])
                        cor_rounds[q]++;
                end
            end
        end

        // stimulus: operation and four operands per line
        task automatic wait_rounds(input int count);
            int waited;
            waited = 0;
            while ((evt_rounds[q] < count || cor_rounds[q] < count) && waited < DRAIN_CYCLES) begin
                @(negedge core_clk);
                #2;
                waited++;
            end
            if (waited >= DRAIN_CYCLES)
                $fwrite(log_file[q], "T %0d drain %0d %0d %0d\n", cycle, count, evt_rounds[q], cor_rounds[q]);
            repeat (16) @(negedge core_clk);
        endtask

        initial begin
            int stimulus;
            int fields;
            int operation;
            int unsigned a;
            int unsigned b;
            int unsigned c;
            int unsigned d;
            stimulus = $fopen($sformatf("%s/stim_q%0d.txt", directory, q), "r");
            if (stimulus == 0) begin
                $fwrite(log_file[q], "X 0 no_stimulus\n");
                done[q] = 1'b1;
            end else begin
                repeat (2) @(negedge core_clk);
                while (!done[q]) begin
                    fields = $fscanf(stimulus, "%d %h %h %h %h\n", operation, a, b, c, d);
                    if (fields != 5) begin
                        $fwrite(log_file[q], "X %0d stimulus_ended\n", cycle);
                        operation = 0;
                        a = 0;
                    end
                    case (operation)
                        1: begin
                            @(negedge core_clk);
                            $fwrite(log_file[q], "R %0d\n", cycle);
                            core_rst_n[q] = 1'b0;
                            repeat (a) @(negedge core_clk);
                            evt_rounds[q] = 0;
                            cor_rounds[q] = 0;
                            core_rst_n[q] = 1'b1;
                            repeat (2) @(negedge core_clk);
                        end
                        2: begin
                            evt_probability[q] = int'(a);
                            cor_probability[q] = int'(b);
                        end
                        3: wait_rounds(int'(a));
                        4: begin
                            wait_rounds(int'(b));
                            rule_enable[q] = a[2:0];
                            @(negedge core_clk);
                        end
                        5: begin
                            syn_valid[q] = 1'b1;
                            syn_data[q] = a[12:0];
                            syn_last[q] = b[0];
                            syn_tag[q] = c[3:0];
                            #1;
                            while (!syn_ready[q]) begin
                                @(negedge core_clk);
                                #1;
                            end
                            @(negedge core_clk);
                            syn_valid[q] = 1'b0;
                            repeat (d) @(negedge core_clk);
                        end
                        default: begin
                            wait_rounds(int'(a));
                            $fwrite(log_file[q], "Q %0d %0d\n", cycle, stall_cycles[q]);
                            done[q] = 1'b1;
                        end
                    endcase
                end
                $fclose(stimulus);
            end
        end

    end

    initial begin
        wait (done == 4'b1111);
        repeat (4) @(negedge core_clk);
        for (int q = 0; q < 4; q++)
            $fclose(log_file[q]);
        $finish;
    end

    initial begin
        wait (cycle >= TIMEOUT_CYCLES);
        for (int q = 0; q < 4; q++) begin
            $fwrite(log_file[q], "T %0d watchdog\n", cycle);
            $fclose(log_file[q]);
        end
        $finish;
    end

endmodule
