module latency_tb;

    parameter int ROUND_CYCLES = 110;
    parameter int EXTRA_ROUNDS = 8;
    parameter int SETTLE_CYCLES = 40;
    parameter longint TIMEOUT_CYCLES = 200000;

    // inputs change at the falling edge, and the monitor samples 2 ns later what the
    // next rising edge will take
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
    logic        e_cor_ready;
    logic        s_cor_valid;
    logic [31:0] s_cor_data;
    logic        w_rin_ready;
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
        .e_cor_valid  (1'b0),
        .e_cor_ready  (e_cor_ready),
        .e_cor_data   (48'd0),
        .s_cor_valid  (s_cor_valid),
        .s_cor_ready  (1'b1),
        .s_cor_data   (s_cor_data),
        .w_rin_valid  (1'b0),
        .w_rin_ready  (w_rin_ready),
        .w_rin_data   (32'd0),
        .w_rout_valid (w_rout_valid),
        .w_rout_ready (1'b1),
        .w_rout_data  (w_rout_data),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (21'd0),
        .scan_out     (scan_out)
    );

    // window shift of each partition, NW first
    logic [3:0]      shift;
    logic [3:0]      oldest_valid;
    logic [3:0][3:0] oldest_tag;

    assign shift = {dut.u_quad_se.shift, dut.u_quad_sw.shift, dut.u_quad_ne.shift, dut.u_quad_nw.shift};
    assign oldest_valid = {dut.u_quad_se.slot_valid[0], dut.u_quad_sw.slot_valid[0],
                           dut.u_quad_ne.slot_valid[0], dut.u_quad_nw.slot_valid[0]};
    assign oldest_tag = {dut.u_quad_se.oldest_tag, dut.u_quad_sw.oldest_tag,
                         dut.u_quad_ne.oldest_tag, dut.u_quad_nw.oldest_tag};

    // port 0 pins of the bin macros, bin 0 first
    logic [7:0]       chip_select_n;
    logic [7:0]       write_enable_n;
    logic [7:0][3:0]  write_mask;
    logic [7:0][8:0]  write_address;
    logic [7:0][31:0] write_data;

    assign chip_select_n = {dut.u_bin7.u_macro.csb0, dut.u_bin6.u_macro.csb0, dut.u_bin5.u_macro.csb0,
                            dut.u_bin4.u_macro.csb0, dut.u_bin3.u_macro.csb0, dut.u_bin2.u_macro.csb0,
                            dut.u_bin1.u_macro.csb0, dut.u_bin0.u_macro.csb0};
    assign write_enable_n = {dut.u_bin7.u_macro.web0, dut.u_bin6.u_macro.web0, dut.u_bin5.u_macro.web0,
                             dut.u_bin4.u_macro.web0, dut.u_bin3.u_macro.web0, dut.u_bin2.u_macro.web0,
                             dut.u_bin1.u_macro.web0, dut.u_bin0.u_macro.web0};
    assign write_mask = {dut.u_bin7.u_macro.wmask0, dut.u_bin6.u_macro.wmask0, dut.u_bin5.u_macro.wmask0,
                         dut.u_bin4.u_macro.wmask0, dut.u_bin3.u_macro.wmask0, dut.u_bin2.u_macro.wmask0,
                         dut.u_bin1.u_macro.wmask0, dut.u_bin0.u_macro.wmask0};
    assign write_address = {dut.u_bin7.u_macro.addr0, dut.u_bin6.u_macro.addr0, dut.u_bin5.u_macro.addr0,
                            dut.u_bin4.u_macro.addr0, dut.u_bin3.u_macro.addr0, dut.u_bin2.u_macro.addr0,
                            dut.u_bin1.u_macro.addr0, dut.u_bin0.u_macro.addr0};
    assign write_data = {dut.u_bin7.u_macro.din0, dut.u_bin6.u_macro.din0, dut.u_bin5.u_macro.din0,
                         dut.u_bin4.u_macro.din0, dut.u_bin3.u_macro.din0, dut.u_bin2.u_macro.din0,
                         dut.u_bin1.u_macro.din0, dut.u_bin0.u_macro.din0};

    function automatic logic [31:0] stored_word(input int bin, input logic [8:0] address);
        case (bin)
            0: return dut.u_bin0.u_macro.mem[address];
            1: return dut.u_bin1.u_macro.mem[address];
            2: return dut.u_bin2.u_macro.mem[address];
            3: return dut.u_bin3.u_macro.mem[address];
            4: return dut.u_bin4.u_macro.mem[address];
            5: return dut.u_bin5.u_macro.mem[address];
            6: return dut.u_bin6.u_macro.mem[address];
            default: return dut.u_bin7.u_macro.mem[address];
        endcase
    endfunction

    // case under measurement
    logic          active = 1'b0;
    int            event_round = 1;
    int            event_quadrant;
    int            event_bin;
    logic [7:0]    event_byte;
    longint        shift_cycle [4];
    longint        write_cycle;
    logic [8:0]    written_address;
    int            written_lane;
    int            extra_writes;
    int            early_writes;

    always @(negedge core_clk) begin
        #2;
        if (active) begin
            for (int q = 0; q < 4; q++) begin
                if (shift[q] && oldest_valid[q] && oldest_tag[q] == 4'(event_round) && shift_cycle[q] < 0)
                    shift_cycle[q] = cycle + 1;
            end
            for (int b = 0; b < 8; b++) begin
                if (!chip_select_n[b] && !write_enable_n[b]) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        if (write_mask[b][lane]) begin
                            if (shift_cycle[event_quadrant] < 0) begin
                                early_writes++;
                            end else if (b == event_bin && write_data[b][8*lane +: 8] == event_byte
                                         && write_cycle < 0) begin
                                write_cycle = cycle + 1;
                                written_address = write_address[b];
                                written_lane = lane;
                            end else begin
                                extra_writes++;
                            end
                        end
                    end
                end
            end
        end
    end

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

    task automatic send_frame(input int position, input logic marked);
        for (int k = 0; k < 9; k++) begin
            logic [63:0] data;
            data = '0;
            if (marked && position / 64 == k)
                data[position % 64] = 1'b1;
            send_beat(data, k == 8);
        end
    endtask

    task automatic run_case(input int index, input int position);
        longint round_start;
        logic [31:0] word;
        logic stored;

        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        for (int q = 0; q < 4; q++)
            shift_cycle[q] = -1;
        write_cycle = -1;
        written_address = '0;
        written_lane = -1;
        extra_writes = 0;
        early_writes = 0;
        active = 1'b1;

        // the beats up to the first last mark are dropped after a reset
        send_beat('0, 1'b1);
        send_frame(position, 1'b0);

        // the syndrome keeps the event from its round on, so it fires once
        for (int n = 0; n <= event_round + EXTRA_ROUNDS && write_cycle < 0; n++) begin
            round_start = cycle;
            send_frame(position, n >= event_round);
            while (cycle < round_start + longint'(ROUND_CYCLES) && write_cycle < 0)
                @(negedge core_clk);
        end
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        active = 1'b0;

        stored = 1'b0;
        if (write_cycle >= 0) begin
            word = stored_word(event_bin, written_address);
            stored = word[8*written_lane +: 8] == event_byte;
        end
        $display("CASE %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", index,
                 shift_cycle[0], shift_cycle[1], shift_cycle[2], shift_cycle[3],
                 write_cycle, written_address, written_lane, stored, extra_writes, early_writes);
    endtask

    // case file: index, position, owner quadrant, bin, byte
    initial begin
        string cases;
        int    file;
        int    index;
        int    position;

        if (!$value$plusargs("cases=%s", cases))
            cases = "cases.txt";
        void'($value$plusargs("event_round=%d", event_round));
        file = $fopen(cases, "r");
        if (file == 0) begin
            $display("ERROR no case file %s", cases);
            $finish;
        end

        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        while ($fscanf(file, "%d %d %d %d %h\n", index, position, event_quadrant, event_bin, event_byte) == 5)
            run_case(index, position);
        $fclose(file);
        $display("DONE %0d", cycle);
        $finish;
    end

    initial begin
        wait (cycle >= TIMEOUT_CYCLES);
        $display("ERROR watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule
