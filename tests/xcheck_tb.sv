module xcheck_tb;

    parameter int REAL_ROUNDS = 9;
    parameter int ROUND_CYCLES = 110;
    parameter int SETTLE_CYCLES = 6;
    parameter int DRAIN_CYCLES = 400;
    parameter int REPORT_LIMIT = 4;
    parameter longint TIMEOUT_CYCLES = 20000;

    localparam int CORE_OUTPUTS = 6;
    localparam int QUAD_OUTPUTS = 8;
    localparam int SPOILED_INPUTS = 9;
    localparam logic [5:0] NODE = 6'h01;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #5 core_clk = ~core_clk;
    always #25 ring_clk = ~ring_clk;

    longint cycle = 0;
    always @(posedge core_clk) cycle <= cycle + 1;

    // options: a reset that is never asserted, or one input held unknown while checking
    string skip_reset = "";
    string x_input = "";
    int unsigned seed = 1;
    logic [SPOILED_INPUTS-1:0] spoiled = '0;

    logic        core_rst_n;
    logic        ring_rst_n;
    logic        n_syn_valid = 1'b0;
    logic        n_syn_last = 1'b0;
    logic        n_syn_ready;
    logic [63:0] n_syn_data = '0;
    logic        e_job_valid;
    logic        e_job_ready = 1'b0;
    logic [47:0] e_job_data;
    logic        e_cor_ready;
    logic        s_cor_valid;
    logic        s_cor_ready = 1'b0;
    logic [31:0] s_cor_data;
    logic        w_rin_valid = 1'b0;
    logic        w_rin_ready;
    logic [31:0] w_rin_data = '0;
    logic        w_rout_valid;
    logic        w_rout_ready = 1'b0;
    logic [31:0] w_rout_data;
    logic [20:0] scan_out;

    pdu_top dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .n_syn_valid  (spoiled[0] ? 1'bx : n_syn_valid),
        .n_syn_last   (spoiled[1] ? 1'bx : n_syn_last),
        .n_syn_ready  (n_syn_ready),
        .n_syn_data   (n_syn_data),
        .e_job_valid  (e_job_valid),
        .e_job_ready  (spoiled[2] ? 1'bx : e_job_ready),
        .e_job_data   (e_job_data),
        .e_cor_valid  (spoiled[3] ? 1'bx : 1'b0),
        .e_cor_ready  (e_cor_ready),
        .e_cor_data   (48'd0),
        .s_cor_valid  (s_cor_valid),
        .s_cor_ready  (spoiled[4] ? 1'bx : s_cor_ready),
        .s_cor_data   (s_cor_data),
        .w_rin_valid  (spoiled[5] ? 1'bx : w_rin_valid),
        .w_rin_ready  (w_rin_ready),
        .w_rin_data   (w_rin_data),
        .w_rout_valid (w_rout_valid),
        .w_rout_ready (spoiled[6] ? 1'bx : w_rout_ready),
        .w_rout_data  (w_rout_data),
        .scan_en      (spoiled[7] ? 1'bx : 1'b0),
        .scan_mode    (spoiled[8] ? 1'bx : 1'b0),
        .scan_in      (21'd0),
        .scan_out     (scan_out)
    );

    function automatic int spoiled_index(input string name);
        case (name)
            "n_syn_valid": return 0;
            "n_syn_last": return 1;
            "e_job_ready": return 2;
            "e_cor_valid": return 3;
            "s_cor_ready": return 4;
            "w_rin_valid": return 5;
            "w_rout_ready": return 6;
            "scan_en": return 7;
            "scan_mode": return 8;
            default: return -1;
        endcase
    endfunction

    // observed outputs, the top's first and then each partition's, NW first
    logic [CORE_OUTPUTS-1:0] top_outputs;
    logic [3:0][QUAD_OUTPUTS-1:0] quad_outputs;
    string top_names [CORE_OUTPUTS] = '{"n_syn_ready", "e_job_valid", "e_cor_ready", "s_cor_valid",
                                        "w_rin_ready", "w_rout_valid"};
    string quad_names [QUAD_OUTPUTS] = '{"syn_ready", "evt_valid", "evt_keep[0]", "evt_keep[1]", "evt_last",
                                         "cor_valid", "cor_keep", "cor_last"};
    string instance_names [4] = '{"u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se"};

    assign top_outputs = {w_rout_valid, w_rin_ready, s_cor_valid, e_cor_ready, e_job_valid, n_syn_ready};
    assign quad_outputs[0] = {dut.u_quad_nw.cor_last, dut.u_quad_nw.cor_keep, dut.u_quad_nw.cor_valid,
                              dut.u_quad_nw.evt_last, dut.u_quad_nw.evt_keep, dut.u_quad_nw.evt_valid,
                              dut.u_quad_nw.syn_ready};
    assign quad_outputs[1] = {dut.u_quad_ne.cor_last, dut.u_quad_ne.cor_keep, dut.u_quad_ne.cor_valid,
                              dut.u_quad_ne.evt_last, dut.u_quad_ne.evt_keep, dut.u_quad_ne.evt_valid,
                              dut.u_quad_ne.syn_ready};
    assign quad_outputs[2] = {dut.u_quad_sw.cor_last, dut.u_quad_sw.cor_keep, dut.u_quad_sw.cor_valid,
                              dut.u_quad_sw.evt_last, dut.u_quad_sw.evt_keep, dut.u_quad_sw.evt_valid,
                              dut.u_quad_sw.syn_ready};
    assign quad_outputs[3] = {dut.u_quad_se.cor_last, dut.u_quad_se.cor_keep, dut.u_quad_se.cor_valid,
                              dut.u_quad_se.evt_last, dut.u_quad_se.evt_keep, dut.u_quad_se.evt_valid,
                              dut.u_quad_se.syn_ready};

    // unknown check, from a few cycles after both resets are released
    logic   checking = 1'b0;
    longint checked_cycles = 0;
    int     unknown_samples = 0;
    int     reports [string];

    task automatic report_unknown(input string name, input logic value, input string note);
        unknown_samples++;
        if (!reports.exists(name))
            reports[name] = 0;
        reports[name]++;
        if (reports[name] <= REPORT_LIMIT)
            $display("XCHECK unknown %s = %b at cycle %0d%s", name, value, cycle, note);
    endtask

    always @(negedge core_clk) begin
        #2;
        if (checking) begin
            checked_cycles++;
            for (int i = 0; i < CORE_OUTPUTS; i++) begin
                if ($isunknown(top_outputs[i]))
                    report_unknown(top_names[i], top_outputs[i], "");
            end
            for (int q = 0; q < 4; q++) begin
                for (int i = 0; i < QUAD_OUTPUTS; i++) begin
                    if ($isunknown(quad_outputs[q][i]))
                        report_unknown({instance_names[q], ".", quad_names[i]}, quad_outputs[q][i],
                                       $sformatf(" (evt_valid %b, cor_valid %b)", quad_outputs[q][1], quad_outputs[q][5]));
                end
            end
        end
    end

    // traffic counts and ready patterns
    int frames_sent = 0;
    int job_beats = 0;
    int jobs_done = 0;
    int flits_sent = 0;
    int flits_back = 0;
    logic [31:0] core_random;
    logic [31:0] ring_random;

    always @(posedge core_clk) begin
        if (checking && e_job_valid === 1'b1 && e_job_ready === 1'b1) begin
            job_beats++;
            if (e_job_data[42] === 1'b1)
                jobs_done++;
        end
    end

    always @(posedge ring_clk) begin
        if (checking && w_rout_valid === 1'b1 && w_rout_ready === 1'b1) begin
            flits_back++;
            $display("XCHECK ring out %h", w_rout_data);
        end
    end

    always @(negedge core_clk) begin
        core_random = core_random ^ (core_random << 13);
        core_random = core_random ^ (core_random >> 17);
        core_random = core_random ^ (core_random << 5);
        e_job_ready = core_random[2:0] != 3'd0;
        s_cor_ready = core_random[9:8] != 2'd0;
    end

    always @(negedge ring_clk) begin
        ring_random = ring_random ^ (ring_random << 13);
        ring_random = ring_random ^ (ring_random >> 17);
        ring_random = ring_random ^ (ring_random << 5);
        w_rout_ready = ring_random[1:0] != 2'd0;
    end

    // north frames: each real round toggles a few interior sites
    task automatic send_beat(input logic [63:0] data, input logic last);
        n_syn_valid = 1'b1;
        n_syn_data = data;
        n_syn_last = last;
        #1;
        while (n_syn_ready !== 1'b1 && cycle < TIMEOUT_CYCLES) begin
            @(negedge core_clk);
            #1;
        end
        @(negedge core_clk);
        n_syn_valid = 1'b0;
        n_syn_last = 1'b0;
    endtask

    task automatic send_frame(input logic [575:0] frame);
        for (int k = 0; k < 9; k++)
            send_beat(frame[64*k +: 64], k == 8);
        frames_sent++;
    endtask

    initial begin : north
        logic [575:0] syndrome;
        logic [31:0]  state;
        longint       round_start;
        int           x;
        int           y;

        wait (checking);
        @(negedge core_clk);
        send_beat('0, 1'b1);
        syndrome = '0;
        state = 32'h1234_5678 ^ seed;
        for (int n = 0; n <= REAL_ROUNDS; n++) begin
            round_start = cycle;
            if (n > 0) begin
                for (int k = 0; k < (n % 4) + 1; k++) begin
                    state = state ^ (state << 13);
                    state = state ^ (state >> 17);
                    state = state ^ (state << 5);
                    x = 1 + int'(state[7:0]) % 22;
                    y = 1 + int'(state[15:8]) % 22;
                    syndrome[24*y + x] = ~syndrome[24*y + x];
                end
            end
            send_frame(syndrome);
            while (cycle < round_start + longint'(ROUND_CYCLES))
                @(negedge core_clk);
        end
    end

    // ring flits: ID, a CONTROL write and read, core registers, and a flit for another node
    task automatic send_flit(input logic [1:0] command, input logic [5:0] node, input logic [7:0] register,
                             input logic [15:0] data);
        w_rin_valid = 1'b1;
        w_rin_data = {command, node, register, data};
        #1;
        while (w_rin_ready !== 1'b1 && cycle < TIMEOUT_CYCLES) begin
            @(negedge ring_clk);
            #1;
        end
        @(negedge ring_clk);
        w_rin_valid = 1'b0;
        flits_sent++;
    endtask

    initial begin : ring
        wait (checking);
        @(negedge ring_clk);
        send_flit(2'b01, NODE, 8'h00, 16'h0000);
        send_flit(2'b10, NODE, 8'h01, 16'h0003);
        send_flit(2'b01, NODE, 8'h01, 16'h0000);
        send_flit(2'b01, 6'h02, 8'h10, 16'h0000);
        repeat (20) @(negedge ring_clk);
        send_flit(2'b01, NODE, 8'h10, 16'h0000);
        send_flit(2'b01, NODE, 8'h11, 16'h0000);
        send_flit(2'b01, NODE, 8'h15, 16'h0000);
        send_flit(2'b11, 6'h05, 8'h12, 16'h00A5);
    end

    // resets, then the checked run
    initial begin
        void'($value$plusargs("skip_reset=%s", skip_reset));
        void'($value$plusargs("x_input=%s", x_input));
        void'($value$plusargs("seed=%d", seed));
        core_random = 32'h9E37_79B9 ^ seed;
        ring_random = 32'h7F4A_7C15 ^ seed;
        if (x_input != "" && spoiled_index(x_input) < 0) begin
            $error("XCHECK no input %s can be driven unknown", x_input);
            $finish;
        end

        core_rst_n = skip_reset == "core" ? 1'b1 : 1'b0;
        ring_rst_n = skip_reset == "ring" ? 1'b1 : 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        if (x_input != "")
            spoiled[spoiled_index(x_input)] = 1'b1;
        checking = 1'b1;
        $display("XCHECK checking from cycle %0d", cycle);

        wait (frames_sent == REAL_ROUNDS + 1 || cycle >= TIMEOUT_CYCLES);
        repeat (DRAIN_CYCLES) @(negedge core_clk);
        checking = 1'b0;

        $display("XCHECK %0d cycles checked, %0d frames, %0d job beats, %0d jobs, %0d of %0d ring flits back",
                 checked_cycles, frames_sent, job_beats, jobs_done, flits_back, flits_sent);
        $display("XCHECK %0d unknown samples", unknown_samples);
        if (unknown_samples != 0)
            $error("XCHECK control outputs were unknown");
        if (frames_sent != REAL_ROUNDS + 1 || jobs_done == 0 || flits_sent != 8 || flits_back != flits_sent)
            $error("XCHECK the traffic did not run to its end");
        $finish;
    end

endmodule
