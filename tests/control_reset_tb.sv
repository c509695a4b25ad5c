`timescale 1ns/1ps

module control_reset_tb;

    localparam realtime CORE_PERIOD = 9.09;
    localparam realtime RING_PERIOD = 50.0;
    localparam realtime CROSSING_BOUND = 9.0;
    localparam logic [3:0] CONTROL_DEFAULT = 4'h3;
    localparam logic [31:0] CONTROL_WRITE = {2'b10, 6'h01, 8'h01, 16'h0000};
    localparam logic [31:0] CONTROL_RESPONSE = {2'b11, 6'h01, 8'h01, 16'h0000};

    // ring cycles from the response to the core's copy, and from the ring reset's rise
    localparam int WRITE_BOUND = 10;
    localparam int RESET_BOUND = 10;

    localparam int FIRST_CYCLE = -5;
    localparam int LAST_CYCLE = 3;
    localparam int PHASES = 8;
    localparam real PHASE[PHASES] = '{0.05, 0.15, 0.3, 0.45, 0.55, 0.7, 0.85, 0.95};
    localparam realtime RESET_HOLD = 3 * RING_PERIOD;

    // trial schedule in ring cycles from the start of the clocks
    localparam int OLD_WRITE_AT = 20;
    localparam int NEW_WRITE_AT = 40;
    localparam int TRIAL_END = 80;

    // delay sets
    // Each entry gives the transport delay in ns of CONTROL bits 0 to 3, the request, the
    // core-down flag, the status request and address, and every line from the core back to
    // the ring. Every value lies within the crossing's 9.0 ns bound, and the sets include
    // the bound against 0 ns on neighbouring bits.
    localparam int SETS = 7;
    localparam string SET_NAME[SETS] = '{"zero", "low-late", "high-late", "odd-late", "even-late",
                                         "spread-a", "spread-b"};
    localparam real SET_DELAY[SETS][8] = '{
        '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0},
        '{9.0, 9.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0},
        '{0.0, 0.0, 9.0, 9.0, 0.0, 9.0, 9.0, 9.0},
        '{0.0, 9.0, 0.0, 9.0, 9.0, 4.5, 0.0, 4.5},
        '{9.0, 0.0, 9.0, 0.0, 4.5, 0.0, 9.0, 0.0},
        '{1.3, 7.7, 4.1, 8.9, 2.6, 6.2, 3.4, 5.0},
        '{8.2, 0.6, 5.5, 3.0, 0.0, 8.8, 1.9, 7.1}
    };

    // old and written values
    localparam int PAIRS = 5;
    localparam logic [15:0] OLD_VALUE[PAIRS] = '{16'h0003, 16'h000C, 16'h0003, 16'h0000, 16'h0009};
    localparam logic [15:0] NEW_VALUE[PAIRS] = '{16'h0004, 16'h0003, 16'h000C, 16'h000F, 16'h0006};

    // core clock start after the ring clock's, in ns
    localparam int STARTS = 3;
    localparam real CORE_START[STARTS] = '{0.0, 3.1, 6.7};

    // clocks
    // Both clocks stop between trials and start again together, so that every trial of a
    // set, pair and start repeats the reference trial's edges exactly up to the ring reset.
    logic    core_clk = 1'b0;
    logic    ring_clk = 1'b0;
    logic    clocks_on = 1'b0;
    realtime epoch = 0.0;
    realtime core_start = 0.0;

    always begin
        wait (clocks_on);
        #(core_start);
        while (clocks_on) begin
            #(CORE_PERIOD / 2) core_clk = 1'b1;
            #(CORE_PERIOD / 2) core_clk = 1'b0;
        end
    end

    always begin
        wait (clocks_on);
        while (clocks_on) begin
            #(RING_PERIOD / 2) ring_clk = 1'b1;
            #(RING_PERIOD / 2) ring_clk = 1'b0;
        end
    end

    // resets, as in pdu_top
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic core_reset_n;
    logic control_reset_n;
    logic ring_reset_n;

    pdu_reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (1'b0),
        .sync_rst_n  (core_reset_n)
    );

    pdu_reset_stage u_control_stage (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .scan_mode  (1'b0),
        .unit_rst_n (control_reset_n)
    );

    pdu_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .scan_mode   (1'b0),
        .sync_rst_n  (ring_reset_n)
    );

    // ring node
    logic        w_rin_valid = 1'b0;
    logic        w_rin_ready;
    logic [31:0] w_rin_data = 32'h0;
    logic        w_rout_valid;
    logic [31:0] w_rout_data;

    logic        ring_core_down;
    logic        control_request;
    logic [3:0]  control_value;
    logic        status_request;
    logic [2:0]  status_address;
    logic        ring_core_up;
    logic        ring_control_idle;
    logic        ring_status_idle;
    logic [15:0] ring_status_data;

    pdu_ring_node u_ring_node (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .w_rin_valid     (w_rin_valid),
        .w_rin_ready     (w_rin_ready),
        .w_rin_data      (w_rin_data),
        .w_rout_valid    (w_rout_valid),
        .w_rout_ready    (1'b1),
        .w_rout_data     (w_rout_data),
        .ring_core_down  (ring_core_down),
        .control_request (control_request),
        .control_value   (control_value),
        .status_request  (status_request),
        .status_address  (status_address),
        .core_up         (ring_core_up),
        .control_idle    (ring_control_idle),
        .status_idle     (ring_status_idle),
        .status_data     (ring_status_data)
    );

    // control core
    logic        core_ring_core_down;
    logic        core_control_request;
    logic [3:0]  core_control_value;
    logic        core_status_request;
    logic [2:0]  core_status_address;
    logic        core_up;
    logic        control_idle;
    logic        status_idle;
    logic [15:0] status_data;
    logic [2:0]  rule_enable;
    logic        escalate_all;

    // A round boundary in every core cycle puts each value that the core takes on
    // rule_enable and escalate_all one core cycle later.
    pdu_control_core u_control_core (
        .clk               (core_clk),
        .rst_n             (control_reset_n),
        .ring_core_down    (core_ring_core_down),
        .control_request   (core_control_request),
        .control_value     (core_control_value),
        .status_request    (core_status_request),
        .status_address    (core_status_address),
        .core_up           (core_up),
        .control_idle      (control_idle),
        .status_idle       (status_idle),
        .status_data       (status_data),
        .round_start       (1'b1),
        .rule_enable       (rule_enable),
        .escalate_all      (escalate_all),
        .status_word       (16'h0),
        .rounds_released   (16'h0),
        .framing_errors    (16'h0),
        .stale_returns     (16'h0),
        .unmatched_returns (16'h0),
        .events_merged     (16'h0)
    );

    // crossing wires with transport delays
    realtime value_delay[4];
    realtime request_delay;
    realtime down_delay;
    realtime status_delay;
    realtime return_delay;

    for (genvar b = 0; b < 4; b++) begin : g_value
        always @(control_value[b]) core_control_value[b] <= #(value_delay[b]) control_value[b];
    end

    always @(control_request) core_control_request <= #(request_delay) control_request;
    always @(ring_core_down) core_ring_core_down <= #(down_delay) ring_core_down;
    always @(status_request) core_status_request <= #(status_delay) status_request;
    always @(status_address) core_status_address <= #(status_delay) status_address;

    always @(core_up) ring_core_up <= #(return_delay) core_up;
    always @(control_idle) ring_control_idle <= #(return_delay) control_idle;
    always @(status_idle) ring_status_idle <= #(return_delay) status_idle;
    always @(status_data) ring_status_data <= #(return_delay) status_data;

    // values taken by the core
    logic [3:0] core_copy;
    logic       recording = 1'b0;
    logic [3:0] taken_value[$];
    realtime    taken_at[$];

    assign core_copy = {escalate_all, rule_enable};

    always @(core_copy) begin
        if (recording) begin
            taken_value.push_back(core_copy);
            taken_at.push_back($realtime);
        end
    end

    // responses on w_rout
    logic [31:0] expected_response;
    logic        answered;
    realtime     answered_at;
    int          bad_responses;

    always @(w_rout_valid or w_rout_data) begin
        if (recording && w_rout_valid === 1'b1 && w_rout_data === expected_response && !answered) begin
            answered = 1'b1;
            answered_at = $realtime;
        end
    end

    // valid and data change in one edge, so other responses are counted after it settles
    always @(posedge ring_clk) begin
        #1;
        if (recording && w_rout_valid === 1'b1 && w_rout_data !== expected_response)
            bad_responses++;
    end

    // CONTROL write
    // The flit is offered after a ring edge and taken at the first edge with w_rin_ready
    // high. A ring reset withdraws it, so that no write reaches the ring after the reset.
    task automatic ring_write(input logic [15:0] data, output bit accepted);
        accepted = 1'b0;
        answered = 1'b0;
        expected_response = CONTROL_RESPONSE | data;
        @(posedge ring_clk);
        #1;
        w_rin_data = CONTROL_WRITE | data;
        w_rin_valid = 1'b1;
        for (int cycle = 0; cycle < 20 && !accepted; cycle++) begin
            @(posedge ring_clk);
            if (!ring_rst_n)
                break;
            accepted = w_rin_ready;
        end
        #1;
        w_rin_valid = 1'b0;

        // the response follows at the next ring edge
        for (int cycle = 0; cycle < 4 && accepted && !answered && ring_rst_n; cycle++)
            @(posedge ring_clk);
        #1;
    endtask

    task automatic wait_until(input realtime at);
        if (at > $realtime)
            #(at - $realtime);
    endtask

    function automatic string hex_list(input logic [3:0] values[$]);
        string text = "";
        foreach (values[i])
            text = {text, (i == 0) ? "" : ",", $sformatf("%h", values[i])};
        return (text == "") ? "-" : text;
    endfunction

    function automatic logic [3:0] copy_at(input realtime at);
        logic [3:0] value = 4'hx;
        foreach (taken_at[i])
            if (taken_at[i] <= at)
                value = taken_value[i];
        return value;
    endfunction

    // one trial
    // A cycle before FIRST_CYCLE marks the reference trial, which has no ring reset and
    // gives the capture edge, in ns from the start of the clocks, for the trials after it.
    realtime capture;
    int      trials;
    int      misses;

    task automatic run_trial(input int set, input int pair, input int start, input int cycle, input int phase);
        bit         reference = (cycle < FIRST_CYCLE);
        logic [3:0] old_value = OLD_VALUE[pair][3:0];
        logic [3:0] new_value = NEW_VALUE[pair][3:0];
        realtime    reset_at;
        realtime    rise_at;
        realtime    bound;
        realtime    settled;
        bit         accepted;
        bit         new_answered;
        logic [3:0] foreign[$];
        string      problem;

        // both domains in reset with the clocks stopped
        clocks_on = 1'b0;
        #(RING_PERIOD);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        w_rin_valid = 1'b0;
        for (int b = 0; b < 4; b++)
            value_delay[b] = SET_DELAY[set][b];
        request_delay = SET_DELAY[set][4];
        down_delay = SET_DELAY[set][5];
        status_delay = SET_DELAY[set][6];
        return_delay = SET_DELAY[set][7];
        core_start = CORE_START[start];
        #(RING_PERIOD);
        taken_value.delete();
        taken_at.delete();
        bad_responses = 0;
        problem = "";
        recording = 1'b1;
        taken_value.push_back(core_copy);
        taken_at.push_back($realtime);

        // start and release
        epoch = $realtime;
        clocks_on = 1'b1;
        #(2 * RING_PERIOD + 3.0);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // old value
        wait_until(epoch + OLD_WRITE_AT * RING_PERIOD);
        ring_write(OLD_VALUE[pair], accepted);
        if (!accepted || !answered) begin
            problem = "old-write-unanswered";
        end else begin
            wait_until(answered_at + WRITE_BOUND * RING_PERIOD + CORE_PERIOD);
            if (core_copy !== old_value)
                problem = "old-value-late";
        end

        // new value, with the ring reset placed around the capture
        wait_until(epoch + NEW_WRITE_AT * RING_PERIOD);
        reset_at = reference ? -1.0 : epoch + capture + (cycle + PHASE[phase]) * CORE_PERIOD;
        rise_at = reset_at + RESET_HOLD;
        fork
            ring_write(NEW_VALUE[pair], accepted);
            if (!reference) begin
                wait_until(reset_at);
                ring_rst_n = 1'b0;
                #(RESET_HOLD);
                ring_rst_n = 1'b1;
            end
        join
        wait_until(epoch + TRIAL_END * RING_PERIOD);
        recording = 1'b0;
        new_answered = answered;

        // values the ring never held
        foreach (taken_value[i])
            if ($isunknown(taken_value[i]) || !(taken_value[i] == CONTROL_DEFAULT || taken_value[i] == old_value
                                                || (new_answered && taken_value[i] == new_value)))
                foreign.push_back(taken_value[i]);
        settled = taken_at[taken_at.size() - 1];

        if (reference) begin
            // the capture edge is one core cycle before the value reaches the ports
            capture = -1.0;
            foreach (taken_value[i])
                if (taken_value[i] === new_value && taken_at[i] > epoch + NEW_WRITE_AT * RING_PERIOD && capture < 0.0)
                    capture = taken_at[i] - CORE_PERIOD - epoch;
            bound = answered_at + WRITE_BOUND * RING_PERIOD + CORE_PERIOD;
            if (problem == "" && !new_answered)
                problem = "new-write-unanswered";
            else if (problem == "" && (capture < 0.0 || copy_at(bound) !== new_value || core_copy !== new_value))
                problem = "new-value-late";
            $display("CONTROLRESET reference set=%s pair=%h:%h start=%0.1f capture=%0.3f answered=%0.3f values=%s result=%s%s",
                     SET_NAME[set], OLD_VALUE[pair], NEW_VALUE[pair], CORE_START[start], capture,
                     answered_at - epoch, hex_list(taken_value), (problem == "" && foreign.size() == 0) ? "pass" : "miss",
                     (problem == "") ? "" : {" problem=", problem});
        end else begin
            bound = rise_at + RESET_BOUND * RING_PERIOD + CORE_PERIOD;
            if (problem == "" && core_copy !== CONTROL_DEFAULT)
                problem = "not-default";
            else if (problem == "" && settled > bound)
                problem = "default-late";
            trials++;
            if (problem != "" || foreign.size() != 0)
                misses++;
            $display("CONTROLRESET trial set=%s pair=%h:%h start=%0.1f cycle=%0d phase=%0.2f values=%s foreign=%s settled=%0.2f answered=%0d result=%s%s",
                     SET_NAME[set], OLD_VALUE[pair], NEW_VALUE[pair], CORE_START[start], cycle, PHASE[phase], hex_list(taken_value),
                     hex_list(foreign), (settled - rise_at) / RING_PERIOD, new_answered,
                     (problem == "" && foreign.size() == 0) ? "pass" : "miss", (problem == "") ? "" : {" problem=", problem});
        end
        if (bad_responses != 0)
            $display("CONTROLRESET error set=%s pair=%h:%h start=%0.1f cycle=%0d %0d responses that were not the write's own",
                     SET_NAME[set], OLD_VALUE[pair], NEW_VALUE[pair], CORE_START[start], cycle, bad_responses);
    endtask

    // sweep
    // The resets start high and fall at 1 ns, so that every reset flop sees an edge.
    initial begin
        trials = 0;
        misses = 0;
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        for (int set = 0; set < SETS; set++) begin
            $display("CONTROLRESET set %s value=%0.1f,%0.1f,%0.1f,%0.1f request=%0.1f down=%0.1f status=%0.1f return=%0.1f bound=%0.1f",
                     SET_NAME[set], SET_DELAY[set][0], SET_DELAY[set][1], SET_DELAY[set][2], SET_DELAY[set][3],
                     SET_DELAY[set][4], SET_DELAY[set][5], SET_DELAY[set][6], SET_DELAY[set][7], CROSSING_BOUND);
            for (int line = 0; line < 8; line++)
                if (SET_DELAY[set][line] < 0.0 || SET_DELAY[set][line] > CROSSING_BOUND)
                    $display("CONTROLRESET error set=%s delay %0d of %0.1f ns is outside the crossing's bound",
                             SET_NAME[set], line, SET_DELAY[set][line]);
            for (int pair = 0; pair < PAIRS; pair++)
                for (int start = 0; start < STARTS; start++) begin
                    run_trial(set, pair, start, FIRST_CYCLE - 1, 0);
                    for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++)
                        for (int phase = 0; phase < PHASES; phase++)
                            run_trial(set, pair, start, cycle, phase);
                end
        end
        $display("CONTROLRESET done trials=%0d misses=%0d expected=%0d reset_bound=%0d", trials, misses,
                 SETS * PAIRS * STARTS * (LAST_CYCLE - FIRST_CYCLE + 1) * PHASES, RESET_BOUND);
        $finish;
    end

endmodule
