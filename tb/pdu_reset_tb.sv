`timescale 1ns/1ps

module pdu_reset_tb;

  import pdu_tb_pkg::*;

  localparam int RB = 64;
  localparam int JP = 32;
  localparam int MAX_RECORDS = 256;
  localparam real RING_NS = 50.0;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic        n_syn_valid = 1'b0;
  logic        n_syn_last = 1'b0;
  logic [63:0] n_syn_data = '0;
  logic        n_syn_ready;
  logic        e_job_valid;
  logic        e_job_ready = 1'b0;
  logic [47:0] e_job_data;
  logic        e_cor_valid = 1'b0;
  logic        e_cor_ready;
  logic [47:0] e_cor_data = '0;
  logic        s_cor_valid;
  logic        s_cor_ready = 1'b0;
  logic [31:0] s_cor_data;
  logic        w_rin_valid = 1'b0;
  logic        w_rin_ready;
  logic [31:0] w_rin_data = '0;
  logic        w_rout_valid;
  logic        w_rout_ready = 1'b0;
  logic [31:0] w_rout_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [20:0] scan_in = '0;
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
    .s_cor_ready  (s_cor_ready),
    .s_cor_data   (s_cor_data),
    .w_rin_valid  (w_rin_valid),
    .w_rin_ready  (w_rin_ready),
    .w_rin_data   (w_rin_data),
    .w_rout_valid (w_rout_valid),
    .w_rout_ready (w_rout_ready),
    .w_rout_data  (w_rout_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string  test_name = "core_fall";
  int     seed = 1;
  real    period_ns = 9.09;
  longint cycle = 0;
  longint ring_cycle = 0;
  int     errors = 0;
  bit     checks_on = 1'b0;
  bit     finishing = 1'b0;
  longint last_activity = 0;

  // agent settings
  int north_gap = 0;
  int job_ready_pct = 100;
  int south_ready_pct = 100;
  int return_gap = 0;
  int rout_ready_pct = 100;
  int latency_min = 5;
  int latency_max = 40;
  bit hold_answers = 1'b0;
  bit agents_paused = 1'b0;
  bit core_run = 1'b1;
  bit ring_run = 1'b1;

  // random numbers
  bit [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int rnd(int n);
    if (n <= 1)
      return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int pct);
    return rnd(100) < pct;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] t=%0t cycle %0d: %s", test_name, $time, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL [%s] stopping after %0d failures", test_name, errors);
      $error("bench failures");
      $finish;
    end
  endfunction

  // clocks, each stopped low while its run flag is clear
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0);
      if (core_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(RING_NS / 2.0);
      if (ring_run || ring_clk)
        ring_clk = ~ring_clk;
    end
  end

  // reference model
  frame_t present_sites;
  frame_t prev_frame = '0;
  frame_t frame_buffer = '0;

  localparam int FRAME_DROP = 0;
  localparam int FRAME_REFERENCE = 1;
  localparam int FRAME_SYNC = 2;
  int frame_state = FRAME_DROP;
  bit need_ref = 1'b1;
  int frame_beat = 0;
  int n_rounds = 0;
  int epoch = 0;

  frame_t    round_raw[RB];
  frame_t    round_live[RB];
  frame_t    round_residual[RB];
  bit [11:0] round_words[RB][WORDS];
  bit [7:0]  round_contained[RB];
  bit        round_known[RB];
  bit [7:0]  round_seen[RB];

  // control that the core applies, as far as the bench knows it
  bit [15:0] ring_control = CONTROL_DEFAULT;
  real       control_settle_ns = 0.0;

  // generation and counters since the last core reset
  bit       generation_known = 1'b0;
  bit [3:0] generation = 4'h0;
  int       count_released = 0;
  int       count_stale = 0;
  int       count_unmatched = 0;
  int       core_transfers = 0;
  int       escalated_checked = 0;
  int       contained_checked = 0;

  function automatic bit [31:0] correction_for(bit [3:0] tag, int x, int y);
    int column;
    int row;
    int half;
    bit [31:0] r;
    column = (x > 22) ? 22 : x;
    row = (y > 22) ? 22 : y;
    half = (column >= 12) ? 1 : 0;
    r = '0;
    r[31:28] = tag;
    r[27:26] = 2'b10;
    r[25] = 1'(basis_of(x, y));
    r[24:20] = 5'(row);
    r[19] = 1'(half);
    r[column - 12 * half] = 1'b1;
    return r;
  endfunction

  function automatic void model_decide(int t);
    frame_t raw[W + 2];
    frame_t residual;
    frame_t clear_next;
    frame_t previous;
    bit [11:0] words[WORDS];
    bit [7:0] crossed;
    bit [7:0] nonempty;
    int slot;

    slot = t % RB;
    raw[0] = (t >= 1) ? round_raw[(t - 1) % RB] : '0;
    for (int k = 0; k <= W; k++)
      raw[k + 1] = round_raw[(t + k) % RB];
    decide(raw, round_live[slot], 1'b1, 1'b1, residual, clear_next, words);
    round_live[(t + 1) % RB] &= ~clear_next;
    round_residual[slot] = residual;
    previous = (t >= 1) ? round_residual[(t - 1) % RB] : '0;
    crossed = crossing(residual, previous, 1'b0);

    // the decoder model answers each residual event with one flip
    nonempty = '0;
    for (int p = 0; p < 576; p++) begin
      if (residual[p]) begin
        bit [31:0] r;
        int w;
        r = correction_for(4'(t), p % 24, p / 24);
        w = word_index(int'(r[25]), int'(r[24:20]), int'(r[19]));
        words[w] ^= r[11:0];
        nonempty[bin_of(p % 24, p / 24)] = 1'b1;
      end
    end
    for (int w = 0; w < WORDS; w++)
      round_words[slot][w] = words[w];
    round_known[slot] = $realtime >= control_settle_ns;
    round_contained[slot] = ring_control[3] ? 8'h00 : (nonempty & ~crossed);
    round_seen[slot] = '0;
  endfunction

  function automatic void model_round(frame_t frame);
    int slot;
    slot = n_rounds % RB;
    round_raw[slot] = frame ^ prev_frame;
    round_live[slot] = frame ^ prev_frame;
    prev_frame = frame;
    n_rounds++;
    if (n_rounds > W)
      model_decide(n_rounds - 1 - W);
  endfunction

  function automatic void north_accept(bit [63:0] data, bit last);
    last_activity = cycle;
    core_transfers++;
    if (frame_state == FRAME_DROP) begin
      if (last) begin
        frame_state = need_ref ? FRAME_REFERENCE : FRAME_SYNC;
        frame_beat = 0;
      end
      return;
    end
    frame_buffer[64 * frame_beat +: 64] = data;
    if (last && frame_beat == 8) begin
      if (frame_state == FRAME_REFERENCE) begin
        prev_frame = frame_buffer;
        need_ref = 1'b0;
        frame_state = FRAME_SYNC;
      end else begin
        model_round(frame_buffer);
      end
      frame_beat = 0;
    end else if (last || frame_beat == 8) begin
      fail("bench: a frame of the bench was taken as faulty");
      frame_state = FRAME_DROP;
      frame_beat = 0;
    end else begin
      frame_beat++;
    end
  endfunction

  // rounds whose escalated job has not left may close under a control value the bench cannot know
  function automatic void control_unknown();
    control_settle_ns = 1.0e12;
    for (int n = job_round_next; n < n_rounds - W; n++)
      round_known[n % RB] = 1'b0;
  endfunction

  // decoder model
  bit        job_used[JP];
  bit        job_closed[JP];
  bit        job_held[JP];
  longint    job_due[JP];
  bit [3:0]  job_tag[JP];
  bit        job_escalated[JP];
  bit [2:0]  job_bin[JP];
  bit [3:0]  job_generation[JP];
  int        job_count[JP];
  bit [31:0] job_records[JP][MAX_RECORDS];

  typedef struct packed {
    bit [31:0] ready;
    bit [47:0] data;
  } return_beat_t;
  return_beat_t return_q[$];
  bit          return_valid = 1'b0;
  bit [47:0]   return_data = '0;

  function automatic int job_slot_open();
    for (int s = 0; s < JP; s++)
      if (!job_used[s]) begin
        job_used[s] = 1'b1;
        job_closed[s] = 1'b0;
        job_held[s] = 1'b0;
        job_count[s] = 0;
        return s;
      end
    fail("bench: decoder job table full");
    return 0;
  endfunction

  function automatic void decoder_answer(int s);
    return_beat_t r;
    r.ready = 32'(cycle);
    for (int i = 0; i < job_count[s]; i++) begin
      r.data = {job_tag[s], job_escalated[s], job_bin[s], 1'(i == job_count[s] - 1), 1'b1,
                job_generation[s], 2'b00, job_records[s][i]};
      return_q.push_back(r);
    end
    if (job_count[s] == 0) begin
      r.data = {job_tag[s], job_escalated[s], job_bin[s], 1'b1, 1'b0, job_generation[s], 2'b00, rand32()};
      return_q.push_back(r);
    end
    job_used[s] = 1'b0;
  endfunction

  function automatic void decoder_tick();
    for (int s = 0; s < JP; s++)
      if (job_used[s] && job_closed[s] && !job_held[s] && job_due[s] <= cycle)
        decoder_answer(s);
  endfunction

  function automatic void release_held();
    for (int s = 0; s < JP; s++)
      if (job_used[s] && job_held[s]) begin
        job_held[s] = 1'b0;
        job_due[s] = cycle + latency_min + rnd(latency_max - latency_min + 1);
      end
  endfunction

  function automatic int jobs_held();
    int n;
    n = 0;
    for (int s = 0; s < JP; s++)
      n += int'(job_used[s] && job_held[s]);
    return n;
  endfunction

  function automatic bit answers_pending();
    for (int s = 0; s < JP; s++)
      if (job_used[s])
        return 1'b1;
    return return_q.size() > 0 || return_valid;
  endfunction

  // east scoreboard: rounds dispatch in order, contained jobs by bin and then the escalated job
  int       job_round_next = 0;
  bit       job_active = 1'b0;
  int       job_slot = 0;
  int       job_round = 0;
  int       job_last_bin = -1;

  function automatic void job_beat(bit [47:0] d);
    int slot;
    last_activity = cycle;
    core_transfers++;
    if (!job_active) begin
      if (job_round_next >= n_rounds - W) begin
        fail($sformatf("job beat %h for round %0d, which is not decided yet", d, job_round_next));
        return;
      end
      job_round = job_round_next;
      slot = job_round % RB;
      if (d[47:44] != 4'(job_round))
        fail($sformatf("job beat %h has tag %0d, the next round to dispatch is %0d", d, d[47:44], job_round));
      if (!generation_known) begin
        generation_known = 1'b1;
        generation = d[35:32];
      end
      if (d[43]) begin
        if (round_known[slot] && round_seen[slot][7:0] != round_contained[slot])
          fail($sformatf("round %0d sent contained jobs for bins %b before its escalated job, expected %b",
                         job_round, round_seen[slot], round_contained[slot]));
        if (round_known[slot])
          escalated_checked++;
        job_round_next++;
      end else begin
        if (int'(d[41:39]) <= job_last_bin)
          fail($sformatf("round %0d contained job of bin %0d after bin %0d", job_round, d[41:39], job_last_bin));
        if (round_known[slot] && !round_contained[slot][d[41:39]])
          fail($sformatf("round %0d contained job of bin %0d, expected contained bins %b", job_round,
                         d[41:39], round_contained[slot]));
        if (round_known[slot])
          contained_checked++;
        round_seen[slot][d[41:39]] = 1'b1;
        job_last_bin = int'(d[41:39]);
      end
      if (d[43])
        job_last_bin = -1;
      job_slot = job_slot_open();
      job_tag[job_slot] = d[47:44];
      job_escalated[job_slot] = d[43];
      job_bin[job_slot] = d[41:39];
      job_generation[job_slot] = d[35:32];
      job_active = 1'b1;
    end
    if (d[35:32] != generation)
      fail($sformatf("job beat %h carries generation %0d, expected %0d", d, d[35:32], generation));
    if (d[38:36] > 3'd4)
      fail($sformatf("job beat %h counts %0d events", d, d[38:36]));
    for (int i = 0; i < int'(d[38:36]) && i < 4; i++) begin
      int x;
      int y;
      x = bin_x(int'(d[41:39]), int'(d[8 * i +: 7]));
      y = bin_y(int'(d[41:39]), int'(d[8 * i +: 7]));
      if (job_count[job_slot] < MAX_RECORDS) begin
        job_records[job_slot][job_count[job_slot]] = correction_for(job_tag[job_slot], x, y);
        job_count[job_slot]++;
      end
    end
    if (d[42]) begin
      job_active = 1'b0;
      job_closed[job_slot] = 1'b1;
      job_held[job_slot] = hold_answers;
      job_due[job_slot] = cycle + latency_min + rnd(latency_max - latency_min + 1);
    end
  endfunction

  function automatic void return_taken(bit [47:0] d);
    last_activity = cycle;
    core_transfers++;
    if (!generation_known || d[37:34] != generation)
      count_stale++;
  endfunction

  // south scoreboard
  int        south_next = 0;
  bit        south_active = 1'b0;
  int        south_pos = 0;
  int        south_len = 0;
  bit [31:0] south_list[WORDS + 1];

  function automatic void south_beat(bit [31:0] d);
    last_activity = cycle;
    core_transfers++;
    if (!south_active) begin
      int slot;
      if (south_next >= n_rounds - W) begin
        fail($sformatf("south record %h while no decided round waits for release", d));
        return;
      end
      slot = south_next % RB;
      south_len = 0;
      for (int w = 0; w < WORDS; w++)
        if (round_words[slot][w] != 0) begin
          south_list[south_len] = south_word(4'(south_next), w, round_words[slot][w]);
          south_len++;
        end
      south_list[south_len] = round_end(4'(south_next));
      south_len++;
      south_pos = 0;
      south_active = 1'b1;
    end
    if (d != south_list[south_pos])
      fail($sformatf("round %0d south record %0d of %0d: expected %h, seen %h", south_next, south_pos,
                     south_len, south_list[south_pos], d));
    south_pos++;
    if (south_pos == south_len || d[27:26] == 2'b11) begin
      south_active = 1'b0;
      south_next++;
      count_released++;
    end
  endfunction

  // a core reset clears everything the bench knows of the core domain
  function automatic void core_reset_model();
    epoch++;
    if (generation_known)
      generation = generation + 4'd1;
    count_released = 0;
    count_stale = 0;
    count_unmatched = 0;
    frame_state = FRAME_DROP;
    need_ref = 1'b1;
    frame_beat = 0;
    n_rounds = 0;
    job_round_next = 0;
    job_active = 1'b0;
    job_last_bin = -1;
    south_next = 0;
    south_active = 1'b0;
    for (int s = 0; s < JP; s++)
      job_used[s] = 1'b0;
    control_settle_ns = 1.0e12;
  endfunction

  // port checks around resets
  int core_since = 100;
  int core_north_edge = 0;
  int core_return_edge = 0;
  int ring_since = 100;
  int ring_ready_edge = 0;
  int core_release_edges = 0;
  bit [3:0] high_at_fall = '0;
  int ring_release_edges = 0;

  function automatic void core_ports_low(string when);
    if (n_syn_ready)
      fail($sformatf("n_syn_ready high %s", when));
    if (e_cor_ready)
      fail($sformatf("e_cor_ready high %s", when));
    if (e_job_valid)
      fail($sformatf("e_job_valid high %s", when));
    if (s_cor_valid)
      fail($sformatf("s_cor_valid high %s", when));
  endfunction

  function automatic void ring_ports_low(string when);
    if (w_rin_ready)
      fail($sformatf("w_rin_ready high %s", when));
    if (w_rout_valid)
      fail($sformatf("w_rout_valid high %s", when));
  endfunction

  // core clock agent
  always @(posedge core_clk) begin
    cycle++;

    // edges 1 and 2 after the input rises fall before the synchronized release
    if (!core_rst_n && !scan_mode) begin
      if (checks_on)
        core_ports_low("at a clock edge during core reset");
      core_since = 0;
      core_north_edge = 0;
      core_return_edge = 0;
    end else if (scan_mode) begin
      core_since = 100;
    end else if (core_since < 100) begin
      core_since++;
      if (core_since <= 2 && checks_on)
        core_ports_low($sformatf("at clock edge %0d after the core reset input rose", core_since));
      if (n_syn_ready && core_north_edge == 0)
        core_north_edge = core_since;
      if (e_cor_ready && core_return_edge == 0)
        core_return_edge = core_since;
      if (core_since == 16 && checks_on) begin
        if (core_north_edge == 0)
          fail("n_syn_ready not high within 16 cycles after core reset");
        if (core_return_edge == 0)
          fail("e_cor_ready not high within 16 cycles after core reset");
        core_release_edges = (core_north_edge > core_return_edge) ? core_north_edge : core_return_edge;
      end
    end

    if (!agents_paused) begin
      if (e_job_valid && e_job_ready)
        job_beat(e_job_data);
      if (e_cor_valid && e_cor_ready) begin
        return_taken(e_cor_data);
        return_valid = 1'b0;
      end
      if (s_cor_valid && s_cor_ready)
        south_beat(s_cor_data);
    end

    decoder_tick();
    if (!return_valid && return_q.size() > 0 && !chance(return_gap) && return_q[0].ready <= 32'(cycle)) begin
      return_data = return_q[0].data;
      void'(return_q.pop_front());
      return_valid = 1'b1;
    end
    e_cor_valid <= return_valid && !agents_paused;
    e_cor_data <= return_valid ? return_data : {rand32(), 16'(rand32())};
    // ready through a core reset, so that the first cycle after it offers an access
    e_job_ready <= !agents_paused && (!core_rst_n || chance(job_ready_pct));
    s_cor_ready <= !agents_paused && (!core_rst_n || chance(south_ready_pct));
  end

  // north agent: rounds queued by the tests, fillers while the distributor drops or wants a reference
  frame_t north_q[$];
  bit     north_active = 1'b0;
  bit     north_presented = 1'b0;
  frame_t north_data = '0;
  int     north_index = 0;

  function automatic frame_t random_syndrome();
    frame_t f;
    for (int k = 0; k < 18; k++)
      f[32 * k +: 32] = rand32();
    return f & present_sites;
  endfunction

  function automatic void north_start();
    north_index = 0;
    if (frame_state != FRAME_SYNC) begin
      north_data = random_syndrome();
      north_active = 1'b1;
      return;
    end
    if (north_q.size() == 0)
      return;
    north_data = prev_frame ^ (north_q.pop_front() & present_sites);
    north_active = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    if (north_presented && n_syn_ready && !agents_paused) begin
      north_accept(n_syn_data, n_syn_last);
      north_presented = 1'b0;
      north_index++;
      if (north_index == 9)
        north_active = 1'b0;
    end
    if (!north_active && !agents_paused && (north_q.size() > 0 || frame_state != FRAME_SYNC))
      north_start();
    if (north_active && !north_presented && !agents_paused && !chance(north_gap)) begin
      north_presented = 1'b1;
      n_syn_data <= north_data[64 * north_index +: 64];
      n_syn_last <= (north_index == 8);
    end
    n_syn_valid <= north_presented && !agents_paused;
    if (!north_presented) begin
      n_syn_data <= {rand32(), rand32()};
      n_syn_last <= 1'(rnd(2));
    end
  end

  // ring agent
  bit [31:0] rin_q[$];
  int        rin_id_q[$];
  bit        rin_busy = 1'b0;
  bit [31:0] rin_flit = '0;
  int        rin_id = 0;
  int        flight_q[$];
  int        ring_next_id = 0;
  bit [31:0] flit_sent[1024];
  bit        response_done[1024];
  bit        response_lost[1024];
  bit [31:0] response_data[1024];

  function automatic void ring_output(bit [31:0] d);
    int id;
    bit [31:0] f;
    last_activity = cycle;
    if (flight_q.size() == 0) begin
      fail($sformatf("ring flit %h out with no flit in flight", d));
      return;
    end
    id = flight_q.pop_front();
    f = flit_sent[id];
    if (f[29:24] != NODE || f[31:30] == CMD_RESPONSE || f[31:30] == CMD_RESET) begin
      if (d != f)
        fail($sformatf("ring: flit %h passed on as %h", f, d));
    end else if (d[29:16] != f[29:16] || (d[31:30] != CMD_RESPONSE && d[31:30] != CMD_RESET)) begin
      fail($sformatf("ring: access %h answered with %h", f, d));
    end
    response_done[id] = 1'b1;
    response_data[id] = d;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    if (!ring_rst_n && !scan_mode) begin
      if (checks_on)
        ring_ports_low("at a clock edge during ring reset");
      ring_since = 0;
      ring_ready_edge = 0;
    end else if (scan_mode) begin
      ring_since = 100;
    end else if (ring_since < 100) begin
      ring_since++;
      if (ring_since <= 2 && checks_on)
        ring_ports_low($sformatf("at ring clock edge %0d after the ring reset input rose", ring_since));
      if (w_rin_ready && ring_ready_edge == 0)
        ring_ready_edge = ring_since;
      if (ring_since == 8 && checks_on) begin
        if (ring_ready_edge == 0)
          fail("w_rin_ready not high within 8 ring cycles after ring reset");
        ring_release_edges = ring_ready_edge;
      end
    end

    if (w_rin_valid && w_rin_ready) begin
      flight_q.push_back(rin_id);
      rin_busy = 1'b0;
    end
    if (w_rout_valid && w_rout_ready)
      ring_output(w_rout_data);

    if (!rin_busy && rin_q.size() > 0) begin
      rin_flit = rin_q.pop_front();
      rin_id = rin_id_q.pop_front();
      rin_busy = 1'b1;
    end
    w_rin_valid <= rin_busy;
    w_rin_data <= rin_busy ? rin_flit : rand32();
    w_rout_ready <= chance(rout_ready_pct);
  end

  task automatic ring_send(bit [31:0] flit, output int id);
    id = ring_next_id;
    ring_next_id = (ring_next_id + 1) % 1024;
    flit_sent[id] = flit;
    response_done[id] = 1'b0;
    response_lost[id] = 1'b0;
    rin_q.push_back(flit);
    rin_id_q.push_back(id);
  endtask

  task automatic ring_access(bit [31:0] flit, output bit [31:0] response);
    int id;
    ring_send(flit, id);
    while (!response_done[id] && !response_lost[id])
      @(posedge ring_clk);
    response = response_lost[id] ? 32'hFFFFFFFF : response_data[id];
  endtask

  task automatic expect_register(bit [7:0] r, bit [1:0] command, bit [15:0] value, string why);
    bit [31:0] response;
    ring_access({CMD_READ, NODE, r, 16'h0000}, response);
    if (response != {command, NODE, r, value})
      fail($sformatf("ring read of register %h %s: expected %h, seen %h", r, why,
                     {command, NODE, r, value}, response));
  endtask

  task automatic write_control(bit [15:0] value);
    bit [31:0] response;
    control_unknown();
    ring_access({CMD_WRITE, NODE, REG_CONTROL, value}, response);
    ring_control = value;
    control_settle_ns = $realtime + 11.0 * RING_NS;
  endtask

  task automatic ring_background(int count);
    for (int i = 0; i < count; i++) begin
      int id;
      case (rnd(3))
        0: ring_send({2'(1 + rnd(2)), 6'(2 + rnd(62)), 24'(rand32())}, id);
        1: ring_send({CMD_RESPONSE, NODE, 8'(rnd(256)), 16'(rand32())}, id);
        default: ring_send({CMD_READ, NODE, REG_ID, 16'h0000}, id);
      endcase
      @(posedge ring_clk);
    end
  endtask

  // resets
  function automatic void offer_late_return();
    if (return_valid || !generation_known)
      return;
    return_data = {4'(rnd(16)), 1'(rnd(2)), 3'(rnd(8)), 1'b1, 1'b1, generation - 4'd1, 2'b00, rand32()};
    return_valid = 1'b1;
  endfunction

  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    core_reset_model();
    #0.01;
    if (checks_on && !scan_mode)
      core_ports_low("just after the core reset input fell");
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    control_settle_ns = $realtime + 17.0 * RING_NS;
  endtask

  task automatic ring_reset_fall();
    ring_rst_n = 1'b0;
    for (int i = 0; i < flight_q.size(); i++)
      response_lost[flight_q[i]] = 1'b1;
    flight_q.delete();
    ring_control = CONTROL_DEFAULT;
    control_unknown();
    #0.01;
    if (checks_on && !scan_mode)
      ring_ports_low("just after the ring reset input fell");
  endtask

  task automatic ring_reset_rise();
    ring_rst_n = 1'b1;
    control_settle_ns = $realtime + 20.0 * RING_NS;
  endtask

  // quiet state and end of run
  task automatic wait_north();
    while (north_q.size() > 0 || north_active)
      @(posedge core_clk);
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(south_next >= n_rounds - W && !south_active && job_round_next >= n_rounds - W && !job_active &&
             !answers_pending() && rin_q.size() == 0 && !rin_busy && flight_q.size() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiet state after %0d cycles: released %0d of %0d decided rounds, next job of round %0d, %0d ring flits in flight",
                       limit, south_next, n_rounds - W, job_round_next, flight_q.size()));
        return;
      end
    end
    repeat (20)
      @(posedge core_clk);
  endtask

  task automatic flush();
    wait_north();
    repeat (W)
      north_q.push_back('0);
    wait_north();
    wait_quiet(6000);
  endtask

  task automatic check_core_registers(string why);
    expect_register(REG_ROUNDS, CMD_RESPONSE, 16'(count_released), why);
    expect_register(REG_STALE, CMD_RESPONSE, 16'(count_stale), why);
    expect_register(REG_UNMATCHED, CMD_RESPONSE, 16'(count_unmatched), why);
    if (generation_known)
      expect_register(REG_STATUS, CMD_RESPONSE,
                      {8'h00, generation, 1'b0, 1'(count_unmatched != 0), 1'(count_stale != 0), 1'b0}, why);
  endtask

  task automatic finish_run();
    flush();
    check_core_registers("at the end of the run");
    expect_register(REG_CONTROL, CMD_RESPONSE, ring_control, "at the end of the run");
    $display("summary [%s]: %0d core cycles, %0d rounds released since the last core reset, %0d escalated and %0d contained jobs checked against the control value, ports ready at core edge %0d and ring edge %0d after a reset input rose, core ports %b seen high at a reset fall",
             test_name, cycle, count_released, escalated_checked, contained_checked, core_release_edges,
             ring_release_edges, high_at_fall);
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d failures", test_name, errors);
      $error("bench failures");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    forever begin
      #(1000.0 * period_ns);
      if (!finishing && core_run && cycle - last_activity > 20000) begin
        $display("BENCH FAIL [%s] hang: no transfer on any port for %0d cycles", test_name, cycle - last_activity);
        $error("bench hang");
        $finish;
      end
      if (cycle > 200000) begin
        $display("BENCH FAIL [%s] run too long", test_name);
        $error("bench run too long");
        $finish;
      end
    end
  end

  // stimulus
  bit feeding = 1'b0;

  function automatic frame_t sparse_round(int count);
    frame_t f;
    f = '0;
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      x = rnd(24);
      y = rnd(24);
      if (present(x, y))
        f[site(x, y)] = 1'b1;
    end
    return f;
  endfunction

  task automatic feed();
    feeding = 1'b1;
    while (feeding) begin
      if (north_q.size() < 2)
        north_q.push_back(sparse_round(rnd(12)));
      @(posedge core_clk);
    end
  endtask

  task automatic wait_released(int count);
    int start;
    start = count_released;
    while (count_released < start + count)
      @(posedge core_clk);
  endtask

  // core reset in traffic (Massicot-PDU specification, Resets); it falls between clock edges, each
  // time with one of the four core ports high, so that its asynchronous clear is seen
  function automatic bit [3:0] core_ports();
    return {e_cor_ready, n_syn_ready, e_job_valid, s_cor_valid};
  endfunction

  task automatic core_reset_in_traffic(int target, int hold, bit ring_during);
    int waited;
    waited = 0;
    forever begin
      bit [3:0] high;
      @(negedge core_clk);
      waited++;
      high = core_ports();
      if (high == 4'hF || (high[target] && waited > 300))
        break;
      if (waited > 3000) begin
        fail($sformatf("bench: core port %0d never high for the reset", target));
        break;
      end
    end
    #(period_ns * (0.05 + 0.4 * real'(rnd(1000)) / 1000.0));
    high_at_fall |= core_ports();
    core_reset_fall();
    offer_late_return();
    if (ring_during) begin
      bit [31:0] response;
      // the ring node answers during a core reset, and reads of core registers with command 00
      repeat (4)
        @(posedge ring_clk);
      expect_register(REG_ID, CMD_RESPONSE, ID_VALUE, "during a core reset");
      expect_register(REG_ROUNDS, CMD_RESET, 16'h0000, "during a core reset");
      ring_access({CMD_WRITE, 6'h2A, 8'h11, 16'hBEEF}, response);
    end
    repeat (hold)
      @(posedge core_clk);
    @(negedge core_clk);
    #(period_ns * (0.05 + 0.4 * real'(rnd(1000)) / 1000.0));
    core_reset_rise();
  endtask

  task automatic test_core_reset();
    job_ready_pct = 40;
    south_ready_pct = 40;
    latency_min = 5;
    latency_max = 60;
    fork
      feed();
    join_none
    for (int k = 0; k < 4; k++) begin
      wait_released(3);
      core_reset_in_traffic(k, 2 + rnd(5), k == 2);
    end
    wait_released(4);

    // the ring keeps CONTROL through a core reset, and the core takes it again over the crossing
    feeding = 1'b0;
    flush();
    write_control(16'h000B);
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_released(4);
    core_reset_in_traffic(rnd(4), 3, 1'b0);
    wait_released(12);
    feeding = 1'b0;
    if (high_at_fall != 4'hF)
      fail($sformatf("bench: core ports %b were never high when a core reset fell", ~high_at_fall));
    if (escalated_checked == 0 || contained_checked == 0)
      fail("bench: no job was checked against the control value");
  endtask

  // ring reset alone, with the core running on (Massicot-PDU specification, Resets)
  task automatic ring_reset_in_traffic(int hold);
    int waited;
    int transfers_then;
    bit [1:0] high;
    waited = 0;
    forever begin
      @(negedge ring_clk);
      waited++;
      if ((w_rin_ready && w_rout_valid) || waited > 400)
        break;
    end
    #(RING_NS * (0.05 + 0.4 * real'(rnd(1000)) / 1000.0));
    high = {w_rin_ready, w_rout_valid};
    if (high != 2'b11)
      fail($sformatf("bench: w_rin_ready and w_rout_valid were %b when the ring reset fell", high));
    ring_reset_fall();
    transfers_then = core_transfers;
    repeat (hold)
      @(posedge ring_clk);
    if (core_transfers == transfers_then)
      fail("no transfer on a core port while the ring was in reset");
    @(negedge ring_clk);
    #(RING_NS * (0.05 + 0.4 * real'(rnd(1000)) / 1000.0));
    ring_reset_rise();
  endtask

  task automatic test_ring_reset();
    job_ready_pct = 70;
    south_ready_pct = 70;
    rout_ready_pct = 40;
    write_control(16'h000B);
    fork
      feed();
    join_none
    for (int k = 0; k < 2; k++) begin
      wait_released(3);
      fork
        ring_background(40);
      join_none
      ring_reset_in_traffic(4 + rnd(3));
      while (rin_q.size() > 0 || rin_busy || flight_q.size() > 0)
        @(posedge ring_clk);
      expect_register(REG_CONTROL, CMD_RESPONSE, CONTROL_DEFAULT, "after a ring reset");
      wait_released(8);
      if (k == 0)
        write_control(16'h000B);
    end
    feeding = 1'b0;
    flush();
    check_core_registers("after ring resets alone");
    if (escalated_checked == 0 || contained_checked == 0)
      fail("bench: no job was checked against the control value");
  endtask

  // scan_mode holds both resets inactive (Massicot-PDU specification, Modes and test)
  bit [5:0] ports_before;

  function automatic bit [5:0] all_ports();
    return {core_ports(), w_rin_ready, w_rout_valid};
  endfunction

  task automatic test_scan();
    int released;
    bit [3:0] north_edge;
    bit [3:0] return_edge;
    bit [3:0] ring_edge;
    job_ready_pct = 80;
    south_ready_pct = 80;
    rout_ready_pct = 80;
    write_control(16'h5A0B);

    // some rounds released, then a round held in flight by its unanswered jobs
    repeat (8)
      north_q.push_back(sparse_round(4 + rnd(8)));
    wait_north();
    wait_released(2);
    hold_answers = 1'b1;
    repeat (2)
      north_q.push_back(sparse_round(6 + rnd(6)));
    wait_north();
    while (jobs_held() == 0 || job_active)
      @(posedge core_clk);
    repeat (200)
      @(posedge core_clk);
    if (south_next >= n_rounds - W)
      fail("bench: no decided round in flight before the test-mode reset pulse");
    released = count_released;

    // stop both clocks while scan_mode is high, because the mode opens every clock gate and the
    // gated registers would load at each edge; only the asynchronous paths are then exercised
    @(negedge core_clk);
    core_run = 1'b0;
    ring_run = 1'b0;
    #(RING_NS + period_ns);
    ports_before = all_ports();
    scan_mode = 1'b1;
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.01;
    if (all_ports() != ports_before)
      fail($sformatf("ports changed from %b to %b when the resets fell in test mode", ports_before, all_ports()));
    #(6.0 * period_ns);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2.0;
    scan_mode = 1'b0;
    #0.01;
    if (all_ports() != ports_before)
      fail($sformatf("ports changed from %b to %b when test mode ended", ports_before, all_ports()));
    #2.0;
    core_run = 1'b1;
    ring_run = 1'b1;

    // nothing was reset: the control value, the counters, the generation and the round in flight
    expect_register(REG_CONTROL, CMD_RESPONSE, 16'h5A0B, "after a reset pulse in test mode");
    check_core_registers("after a reset pulse in test mode");
    hold_answers = 1'b0;
    release_held();
    repeat (W + 3)
      north_q.push_back(sparse_round(4 + rnd(8)));
    flush();
    if (count_released < released + 3)
      fail($sformatf("only %0d rounds released after the test-mode pulse", count_released - released));

    // the same pulse with the clocks running: the ring node and the core registers stay up
    agents_paused = 1'b1;
    repeat (4)
      @(posedge core_clk);
    @(negedge core_clk);
    scan_mode = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    expect_register(REG_ID, CMD_RESPONSE, ID_VALUE, "during a reset pulse in test mode");
    expect_register(REG_CONTROL, CMD_RESPONSE, 16'h5A0B, "during a reset pulse in test mode");
    check_core_registers("during a reset pulse in test mode");
    #1.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    @(negedge core_clk);
    scan_mode = 1'b0;
    repeat (4)
      @(posedge ring_clk);
    expect_register(REG_CONTROL, CMD_RESPONSE, 16'h5A0B, "after a reset pulse in test mode");

    // reset the core after the pulse, because the open clock gates have let its gated registers
    // load; the ring keeps CONTROL, and the core takes it again over the crossing
    @(negedge core_clk);
    core_reset_fall();
    repeat (4)
      @(posedge core_clk);
    @(negedge core_clk);
    core_reset_rise();
    agents_paused = 1'b0;
    escalated_checked = 0;
    repeat (W + 6)
      north_q.push_back(sparse_round(4 + rnd(8)));
    flush();
    if (escalated_checked == 0)
      fail("bench: no job after the core reset was checked against the control value");
    expect_register(REG_CONTROL, CMD_RESPONSE, 16'h5A0B, "after a core reset");

    // scan_mode raised during a reset releases it at once, without the two synchronizer edges
    agents_paused = 1'b1;
    repeat (4)
      @(posedge core_clk);
    @(negedge core_clk);
    core_reset_fall();
    ring_reset_fall();
    repeat (4)
      @(posedge ring_clk);
    @(negedge core_clk);
    #(0.2 * period_ns);
    scan_mode = 1'b1;
    north_edge = 0;
    return_edge = 0;
    ring_edge = 0;
    fork
      for (int k = 1; k <= 12; k++) begin
        @(posedge core_clk);
        if (n_syn_ready && north_edge == 0)
          north_edge = 4'(k);
        if (e_cor_ready && return_edge == 0)
          return_edge = 4'(k);
      end
      for (int k = 1; k <= 10; k++) begin
        @(posedge ring_clk);
        if (w_rin_ready && ring_edge == 0)
          ring_edge = 4'(k);
      end
    join
    if (north_edge == 0 || return_edge == 0 || int'(north_edge) > core_release_edges - 2 ||
        int'(return_edge) > core_release_edges - 2)
      fail($sformatf("test mode during a core reset: n_syn_ready high at edge %0d and e_cor_ready at edge %0d, after a release by the reset input at edge %0d",
                     north_edge, return_edge, core_release_edges));
    if (ring_edge == 0 || int'(ring_edge) > ring_release_edges - 2)
      fail($sformatf("test mode during a ring reset: w_rin_ready high at ring edge %0d, after a release by the reset input at edge %0d",
                     ring_edge, ring_release_edges));

    // with the inputs still low, leaving test mode asserts both resets again
    @(negedge core_clk);
    scan_mode = 1'b0;
    #0.01;
    core_ports_low("just after test mode ended during a core reset");
    ring_ports_low("just after test mode ended during a ring reset");
    core_reset_model();
    generation_known = 1'b0;
    repeat (4)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_rise();
    @(negedge core_clk);
    #(0.3 * period_ns);
    core_reset_rise();
    agents_paused = 1'b0;
    repeat (W + 4)
      north_q.push_back(sparse_round(4 + rnd(8)));
  endtask

  initial begin
    bit [31:0] response;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++)
      void'(rand32());
    present_sites = present_mask();
    for (int s = 0; s < JP; s++)
      job_used[s] = 1'b0;

    // power-up reset of both domains; outputs are judged from the second edge of each clock
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_model();
    repeat (2)
      @(posedge core_clk);
    repeat (2)
      @(posedge ring_clk);
    checks_on = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_reset_rise();
    repeat (2)
      @(posedge core_clk);
    @(negedge core_clk);
    #(0.3 * period_ns);
    core_reset_rise();
    repeat (20)
      @(posedge ring_clk);
    expect_register(REG_ID, CMD_RESPONSE, ID_VALUE, "after power-up");
    expect_register(REG_CONTROL, CMD_RESPONSE, CONTROL_DEFAULT, "after power-up");

    case (test_name)
      "core_fall": test_core_reset();
      "ring_fall": test_ring_reset();
      "scan_hold": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
