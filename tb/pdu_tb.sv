`timescale 1ns/1ps

module pdu_tb;

  import pdu_tb_pkg::*;

  localparam int RB = 64;
  localparam int JP = 128;
  localparam int MAX_RECORDS = 600;
  localparam longint RING_PS = 50000;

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
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 9.09;
  longint cycle = 0;
  int     errors = 0;
  bit     port_checks = 1'b0;
  bit     ring_port_checks = 1'b0;
  longint last_activity = 0;
  bit     finishing = 1'b0;

  // stimulus and agent settings, changed by the tests
  int  north_gap = 0;
  int  job_ready_pct = 100;
  int  south_ready_pct = 100;
  int  return_gap = 0;
  int  rin_gap = 0;
  int  rout_ready_pct = 100;
  int  latency_min = 20;
  int  latency_max = 200;
  int  early_pct = 0;
  int  early_max = 8;
  int  defer_pct = 0;
  int  share_pct = 50;
  int  repeat_pct = 10;
  bit  per_event = 1'b0;
  bit  inner_random = 1'b0;
  bit  hold_answers = 1'b0;
  int  defer_round = -1;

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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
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

  // reference model state
  frame_t present_sites;
  frame_t prev_frame = '0;
  frame_t frame_buffer = '0;
  frame_t measurement_carry = '0;

  localparam int FRAME_DROP = 0;
  localparam int FRAME_REFERENCE = 1;
  localparam int FRAME_SYNC = 2;
  int       frame_state = FRAME_DROP;
  bit       need_ref = 1'b1;
  int       frame_beat = 0;
  longint   frame_start_cycle = 0;
  int       n_rounds = 0;
  bit [3:0] frame_control = 4'h3;
  bit       frame_uncertain = 1'b0;
  bit [3:0] frame_control_alt = 4'h3;
  bit [3:0] last_launch_control = 4'h3;
  longint   start_cycles[$];

  frame_t    round_raw[RB];
  frame_t    round_live[RB];
  frame_t    round_residual[RB];
  bit [7:0]  round_crossing[RB];
  bit [11:0] round_bitmap[RB][WORDS];
  int        round_bin_count[RB][8];
  bit [6:0]  round_bin_byte[RB][8][72];
  int        round_events[RB];
  bit [8:0]  round_jobs[RB];
  bit [8:0]  round_job_opened[RB];
  bit [8:0]  round_job_sent[RB];
  bit [8:0]  round_job_done[RB];
  longint    round_decided_cycle[RB];

  // model self-checks: round, x, y, expected residual
  typedef struct packed {
    bit [31:0] round;
    bit [7:0]  x;
    bit [7:0]  y;
    bit        residual;
  } model_check_t;
  model_check_t model_checks[$];
  int model_checks_done = 0;

  // expected crossing masks, checked at the decision of a round
  typedef struct packed {
    bit [31:0] round;
    bit [7:0]  crossed;
    bit [7:0]  nonempty;
  } cross_check_t;
  cross_check_t cross_checks[$];

  // escalate-all of a round that closes at the merge after a later boundary than the one that
  // decides it
  typedef struct packed {
    bit [31:0] round;
    bit        escalate;
  } close_control_t;
  close_control_t close_controls[$];

  // statistics
  longint total_residual = 0;
  longint total_decided = 0;
  int     quad_residual[4];

  // bench counters, mirroring the core registers
  int       epoch = 0;
  int       count_released = 0;
  int       count_framing = 0;
  int       count_stale = 0;
  int       count_unmatched = 0;
  longint   count_merged_low = 0;
  longint   count_merged_high = 0;
  bit       generation_known = 1'b0;
  bit [3:0] generation = 4'h0;
  bit [15:0] old_high[8];
  bit [3:0]  old_generation = 4'h0;
  longint   core_release_ps = 0;
  int       core_resets = 0;

  // control seen by the core
  bit [15:0] ring_control_model = CONTROL_DEFAULT;
  bit [15:0] control_for_core = CONTROL_DEFAULT;
  int        control_pending = 0;
  longint    control_ready_ps = 0;

  // east scoreboard
  int       east_q[$];
  bit       job_active = 1'b0;
  bit       job_extra = 1'b0;
  int       job_round = 0;
  int       job_index = 0;
  int       job_len = 0;
  int       job_pos = 0;
  int       job_slot = 0;
  bit [2:0] expected_bin[576];
  bit [6:0] expected_byte[576];

  // south scoreboard
  int        south_next = 0;
  bit        south_active = 1'b0;
  int        south_pos = 0;
  int        south_len = 0;
  bit [31:0] south_list[WORDS + 1];

  // decoder model
  bit        decoder_used[JP];
  int        decoder_round[JP];
  int        decoder_epoch[JP];
  bit [3:0]  decoder_tag[JP];
  bit [3:0]  decoder_generation[JP];
  bit        decoder_escalated[JP];
  bit [2:0]  decoder_bin[JP];
  bit        decoder_early[JP];
  bit        decoder_scheduled[JP];
  bit        decoder_answered[JP];
  bit        decoder_held[JP];
  longint    decoder_time[JP];
  int        decoder_pending[JP];
  int        decoder_record_count[JP];
  bit [31:0] decoder_records[JP][MAX_RECORDS];

  typedef struct packed {
    bit [31:0] round;
    bit [31:0] epoch;
    bit [31:0] record;
  } deferred_t;
  deferred_t deferred_q[$];
  int deferred_sent = 0;
  int deferred_to_empty = 0;

  typedef struct packed {
    bit [63:0] ready;
    bit [15:0] uid;
    bit [47:0] data;
  } return_beat_t;
  return_beat_t return_q[$];
  return_beat_t return_current;
  bit        return_current_valid = 1'b0;
  localparam bit [15:0] UID_NONE = 16'hFFFF;

  // ring agent
  typedef struct packed {
    bit [15:0] id;
    bit [31:0] flit;
  } ring_in_t;
  ring_in_t rin_q[$];
  ring_in_t rin_current;
  bit       rin_busy = 1'b0;

  localparam bit [1:0] EXPECT_EXACT = 2'd0;
  localparam bit [1:0] EXPECT_CORE = 2'd1;

  typedef struct packed {
    bit [15:0] id;
    bit [31:0] flit;
    bit [1:0]  kind;
    bit [31:0] exact;
    bit [15:0] low;
    bit [31:0] epoch;
    bit        reset_at_accept;
    bit        control_write;
    bit [63:0] accept_ps;
  } ring_expect_t;
  ring_expect_t ring_expect_q[$];

  int        ring_next_id = 0;
  bit        response_done[4096];
  bit        response_lost[4096];
  bit [31:0] response_data[4096];

  // reset tracking at the ports
  bit     core_low_prev = 1'b0;
  int     core_since_release = 1000;
  bit     north_ready_seen = 1'b1;
  bit     cor_ready_seen = 1'b1;
  bit     ring_low_prev = 1'b0;
  int     ring_since_release = 1000;
  bit     rin_ready_seen = 1'b1;
  bit     job_hold = 1'b0;
  bit [47:0] job_hold_data = '0;
  bit     south_hold = 1'b0;
  bit [31:0] south_hold_data = '0;
  bit     rout_hold = 1'b0;
  bit [31:0] rout_hold_data = '0;
  longint north_stall_cycles = 0;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #25.0;
      ring_clk = ~ring_clk;
    end
  end

  // model: decision of one round
  function automatic void fill_raw(int t, output frame_t raw[W + 2]);
    raw[0] = (t >= 1) ? round_raw[(t - 1) % RB] : '0;
    for (int k = 0; k <= W; k++)
      raw[k + 1] = round_raw[(t + k) % RB];
  endfunction

  function automatic void model_decide(int t, bit [3:0] ctrl, bit uncertain, bit [3:0] alt);
    frame_t raw[W + 2];
    frame_t residual;
    frame_t clear_next;
    frame_t previous;
    bit [11:0] words[WORDS];
    bit [7:0] crossed;
    bit escalate;
    int slot;
    int count;

    slot = t % RB;
    fill_raw(t, raw);
    decide(raw, round_live[slot], ctrl[0], ctrl[1], residual, clear_next, words);
    previous = (t >= 1) ? round_residual[(t - 1) % RB] : '0;
    escalate = ctrl[3];
    for (int i = 0; i < close_controls.size(); i++)
      if (close_controls[i].round == t)
        escalate = close_controls[i].escalate;
    crossed = crossing(residual, previous, escalate);

    if (uncertain) begin
      frame_t residual2;
      frame_t clear2;
      bit [11:0] words2[WORDS];
      bit [7:0] crossed2;
      bit same;
      decide(raw, round_live[slot], alt[0], alt[1], residual2, clear2, words2);
      crossed2 = crossing(residual2, previous, alt[3]);
      same = (residual2 == residual) && (clear2 == clear_next) && (crossed2 == crossed);
      for (int w = 0; w < WORDS; w++)
        if (words2[w] != words[w])
          same = 1'b0;
      if (!same)
        fail($sformatf("bench: round %0d decided at an uncertain control boundary depends on the control value", t));
    end

    round_live[(t + 1) % RB] &= ~clear_next;
    round_residual[slot] = residual;
    round_crossing[slot] = crossed;
    for (int w = 0; w < WORDS; w++)
      round_bitmap[slot][w] = words[w];
    for (int b = 0; b < 8; b++)
      round_bin_count[slot][b] = 0;
    count = 0;
    for (int p = 0; p < 576; p++) begin
      begin
        int x;
        int y;
        x = p % 24;
        y = p / 24;
        if (residual[p]) begin
          int b;
          b = bin_of(x, y);
          round_bin_byte[slot][b][round_bin_count[slot][b]] = 7'(byte_of(x, y));
          round_bin_count[slot][b]++;
          count++;
          quad_residual[owner_of(x, y)]++;
        end
      end
    end
    round_events[slot] = count;
    round_jobs[slot] = 9'h100;
    for (int b = 0; b < 8; b++)
      if (round_bin_count[slot][b] > 0 && !crossed[b])
        round_jobs[slot][b] = 1'b1;
    for (int j = 0; j < 9; j++)
      if (round_jobs[slot][j])
        east_q.push_back(16 * t + j);
    round_decided_cycle[slot] = cycle;
    count_merged_high += count;
    total_residual += count;
    total_decided++;

    // directed expectations on the model itself
    for (int i = 0; i < model_checks.size(); i++) begin
      if (model_checks[i].round == t) begin
        if (residual[site(model_checks[i].x, model_checks[i].y)] != model_checks[i].residual)
          fail($sformatf("bench model: round %0d site (%0d,%0d) residual %0d, directed case expects %0d",
                         t, model_checks[i].x, model_checks[i].y,
                         residual[site(model_checks[i].x, model_checks[i].y)], model_checks[i].residual));
        model_checks_done++;
      end
    end
    for (int i = 0; i < cross_checks.size(); i++) begin
      if (cross_checks[i].round == t) begin
        bit [7:0] nonempty;
        for (int b = 0; b < 8; b++)
          nonempty[b] = round_bin_count[slot][b] > 0;
        if (crossed != cross_checks[i].crossed || nonempty != cross_checks[i].nonempty)
          fail($sformatf("bench model: round %0d crossing %b bins %b, directed case expects %b and %b",
                         t, crossed, nonempty, cross_checks[i].crossed, cross_checks[i].nonempty));
        model_checks_done++;
      end
    end
  endfunction

  function automatic void model_round(frame_t frame);
    frame_t events;
    int n;
    int slot;
    events = frame ^ prev_frame;
    prev_frame = frame;
    n = n_rounds;
    n_rounds++;
    slot = n % RB;
    round_raw[slot] = events;
    round_live[slot] = events;
    round_residual[slot] = '0;
    round_crossing[slot] = '0;
    round_jobs[slot] = '0;
    round_job_opened[slot] = '0;
    round_job_sent[slot] = '0;
    round_job_done[slot] = '0;
    round_decided_cycle[slot] = -1;
    round_events[slot] = 0;
    start_cycles.push_back(frame_start_cycle);
    if (n >= W)
      model_decide(n - W, frame_control, frame_uncertain, frame_control_alt);
  endfunction

  // north beat taken: the distributor's framing as the bench sees it
  function automatic void north_accept(bit [63:0] data, bit last);
    last_activity = cycle;
    if (frame_state == FRAME_DROP) begin
      if (last) begin
        frame_state = need_ref ? FRAME_REFERENCE : FRAME_SYNC;
        frame_beat = 0;
      end
      return;
    end
    if (frame_beat == 0)
      frame_start_cycle = cycle;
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
      count_framing++;
      frame_state = FRAME_DROP;
      frame_beat = 0;
    end else begin
      frame_beat++;
    end
  endfunction

  // core reset bookkeeping
  function automatic bit [15:0] core_value(bit [7:0] r, bit high);
    case (r)
      REG_STATUS:
        return {8'h00, generation, 1'b0, 1'(count_unmatched != 0), 1'(count_stale != 0), 1'(count_framing != 0)};
      REG_ROUNDS:
        return 16'(count_released);
      REG_FRAMING:
        return 16'(count_framing);
      REG_STALE:
        return 16'(count_stale);
      REG_UNMATCHED:
        return 16'(count_unmatched);
      REG_MERGED:
        return high ? 16'(count_merged_high) : 16'(count_merged_low);
      default:
        return 16'h0000;
    endcase
  endfunction

  function automatic bit core_value_ok(bit [7:0] r, bit [15:0] v, bit [15:0] low, bit [15:0] high,
                                       bit [3:0] gen);
    if (r == REG_STATUS) begin
      if (v[15:8] != 0 || v[3] != 0)
        return 1'b0;
      if (generation_known && v[7:4] != gen)
        return 1'b0;
      return ((v[2:0] & ~high[2:0]) == 0) && ((low[2:0] & ~v[2:0]) == 0);
    end
    return 16'(v - low) <= 16'(high - low);
  endfunction

  function automatic void core_reset_assert();
    for (int r = 0; r < 6; r++) begin
      old_high[r] = core_value(8'(REG_STATUS + r), 1'b1);
    end
    old_generation = generation;
    epoch++;
    core_resets++;
    count_released = 0;
    count_framing = 0;
    count_stale = 0;
    count_unmatched = 0;
    count_merged_low = 0;
    count_merged_high = 0;
    if (generation_known)
      generation = generation + 4'd1;
    frame_state = FRAME_DROP;
    need_ref = 1'b1;
    frame_beat = 0;
    n_rounds = 0;
    start_cycles.delete();
    east_q.delete();
    job_active = 1'b0;
    job_extra = 1'b0;
    south_next = 0;
    south_active = 1'b0;
    south_pos = 0;
    job_hold = 1'b0;
    south_hold = 1'b0;
    deferred_q.delete();
    last_launch_control = CONTROL_DEFAULT[3:0];
    for (int s = 0; s < RB; s++) begin
      round_jobs[s] = '0;
      round_job_opened[s] = '0;
      round_job_sent[s] = '0;
      round_job_done[s] = '0;
    end
    // a decoder that still works on old jobs answers them late
    for (int s = 0; s < JP; s++) begin
      if (decoder_used[s] && !decoder_scheduled[s] && !decoder_held[s]) begin
        decoder_scheduled[s] = 1'b1;
        decoder_time[s] = cycle + latency_min + rnd(latency_max - latency_min + 1);
      end
    end
  endfunction

  // decoder model
  function automatic bit [31:0] make_record(bit [3:0] tag, int basis, int row, int half,
                                            bit [11:0] mask);
    bit [31:0] r;
    r = '0;
    r[31:28] = inner_random ? 4'(rnd(16)) : tag;
    r[27:26] = inner_random ? 2'(rnd(4)) : 2'b10;
    r[25] = 1'(basis);
    r[24:20] = 5'(row);
    r[19] = 1'(half);
    r[11:0] = mask;
    return r;
  endfunction

  function automatic void decoder_beat(int s, bit [2:0] b, int count, bit [31:0] bytes);
    int x[4];
    int y[4];
    int col[4];
    int row[4];
    int half[4];
    int basis[4];
    bit [11:0] mask;
    if (decoder_answered[s] || count == 0)
      return;
    for (int i = 0; i < count; i++) begin
      x[i] = bin_x(b, bytes[8 * i +: 7]);
      y[i] = bin_y(b, bytes[8 * i +: 7]);
      col[i] = (x[i] > 22) ? 22 : x[i];
      row[i] = (y[i] > 22) ? 22 : y[i];
      half[i] = (col[i] >= 12) ? 1 : 0;
      basis[i] = basis_of(x[i], y[i]);
    end
    if (per_event) begin
      for (int i = 0; i < count; i++) begin
        mask = '0;
        mask[col[i] - 12 * half[i]] = 1'b1;
        if (decoder_record_count[s] < MAX_RECORDS) begin
          decoder_records[s][decoder_record_count[s]] = make_record(decoder_tag[s], basis[i], row[i], half[i], mask);
          decoder_record_count[s]++;
        end
      end
    end else begin
      mask = '0;
      for (int i = 0; i < count; i++)
        if (row[i] == row[0] && half[i] == half[0] && basis[i] == basis[0])
          mask[col[i] - 12 * half[i]] = 1'b1;
      if (decoder_record_count[s] < MAX_RECORDS) begin
        decoder_records[s][decoder_record_count[s]] = make_record(decoder_tag[s], basis[0], row[0], half[0], mask);
        decoder_record_count[s]++;
      end
    end
  endfunction

  function automatic int decoder_open(int round, bit [3:0] tag, bit esc, bit [2:0] b, bit [3:0] gen);
    for (int s = 0; s < JP; s++) begin
      if (!decoder_used[s]) begin
        decoder_used[s] = 1'b1;
        decoder_round[s] = round;
        decoder_epoch[s] = epoch;
        decoder_tag[s] = tag;
        decoder_generation[s] = gen;
        decoder_escalated[s] = esc;
        decoder_bin[s] = b;
        decoder_early[s] = chance(early_pct);
        decoder_scheduled[s] = 1'b0;
        decoder_answered[s] = 1'b0;
        decoder_held[s] = 1'b0;
        decoder_pending[s] = 0;
        decoder_record_count[s] = 0;
        if (decoder_early[s] && !hold_answers) begin
          decoder_scheduled[s] = 1'b1;
          decoder_time[s] = cycle + rnd(early_max + 1);
        end
        return s;
      end
    end
    fail("bench: decoder job table full");
    return 0;
  endfunction

  function automatic void decoder_last(int s);
    if (decoder_scheduled[s])
      return;
    if (hold_answers) begin
      decoder_held[s] = 1'b1;
      return;
    end
    decoder_scheduled[s] = 1'b1;
    decoder_time[s] = cycle + latency_min + rnd(latency_max - latency_min + 1);
  endfunction

  function automatic void release_held();
    for (int s = 0; s < JP; s++) begin
      if (decoder_used[s] && decoder_held[s]) begin
        decoder_held[s] = 1'b0;
        decoder_scheduled[s] = 1'b1;
        decoder_time[s] = cycle + latency_min + rnd(latency_max - latency_min + 1);
      end
    end
  endfunction

  // drop the held answers of one epoch, as a decoder that discards its jobs
  function automatic void discard_held(int old_epoch);
    for (int s = 0; s < JP; s++)
      if (decoder_used[s] && decoder_held[s] && decoder_epoch[s] == old_epoch)
        decoder_used[s] = 1'b0;
  endfunction

  function automatic void decoder_answer(int s);
    bit [31:0] records[$];
    bit [47:0] beat;
    bit [2:0] bin_field;
    int attached;

    for (int i = 0; i < decoder_record_count[s]; i++)
      records.push_back(decoder_records[s][i]);
    if (records.size() > 0 && decoder_epoch[s] == epoch &&
        (decoder_round[s] == defer_round || (defer_pct > 0 && chance(defer_pct)))) begin
      deferred_t d;
      int k;
      k = (decoder_round[s] == defer_round) ? records.size() : 1;
      for (int i = 0; i < k; i++) begin
        d.round = decoder_round[s];
        d.epoch = decoder_epoch[s];
        d.record = records.pop_back();
        deferred_q.push_back(d);
      end
    end
    attached = 0;
    if (decoder_epoch[s] == epoch && decoder_round[s] != defer_round) begin
      for (int i = deferred_q.size() - 1; i >= 0; i--) begin
        if (deferred_q[i].epoch == decoder_epoch[s] && int'(deferred_q[i].round) < decoder_round[s]) begin
          records.push_back(deferred_q[i].record);
          deferred_q.delete(i);
          attached++;
        end
      end
    end
    if (attached > 0) begin
      deferred_sent += attached;
      if (decoder_escalated[s] && round_events[decoder_round[s] % RB] == 0 && decoder_epoch[s] == epoch)
        deferred_to_empty += attached;
    end

    // repeated records meet in the reorder pipeline and cancel, and a record that clears a word
    // brings it back to zero
    if (records.size() > 0 && chance(repeat_pct)) begin
      bit [31:0] again;
      again = records[rnd(records.size())];
      records.push_back(again);
      records.push_back(again);
    end
    if (decoder_epoch[s] == epoch && chance(repeat_pct)) begin
      int w;
      w = rnd(WORDS);
      if (round_bitmap[decoder_round[s] % RB][w] != 0)
        records.push_back(make_record(decoder_tag[s], w / 46, (w % 46) / 2, w % 2,
                                      round_bitmap[decoder_round[s] % RB][w]));
    end

    bin_field = decoder_escalated[s] ? 3'(rnd(8)) : decoder_bin[s];
    for (int i = 0; i < records.size(); i++) begin
      return_beat_t r;
      beat = {decoder_tag[s], decoder_escalated[s], bin_field, 1'b0, 1'b1, decoder_generation[s], 2'b00, records[i]};
      if (i == records.size() - 1 && chance(share_pct))
        beat[39] = 1'b1;
      r.ready = 64'(cycle);
      r.uid = 16'(s);
      r.data = beat;
      return_q.push_back(r);
      decoder_pending[s]++;
      if (beat[39])
        break;
    end
    if (records.size() == 0 || !return_q[return_q.size() - 1].data[39]) begin
      return_beat_t r;
      beat = {decoder_tag[s], decoder_escalated[s], bin_field, 1'b1, 1'b0, decoder_generation[s], 2'b00, rand32()};
      r.ready = 64'(cycle);
      r.uid = 16'(s);
      r.data = beat;
      return_q.push_back(r);
      decoder_pending[s]++;
    end
    decoder_answered[s] = 1'b1;
  endfunction

  function automatic void decoder_tick();
    for (int s = 0; s < JP; s++)
      if (decoder_used[s] && decoder_scheduled[s] && !decoder_answered[s] && decoder_time[s] <= cycle)
        decoder_answer(s);
  endfunction

  function automatic int pick_return();
    bit seen[JP];
    int candidates[$];
    for (int s = 0; s < JP; s++)
      seen[s] = 1'b0;
    for (int i = 0; i < return_q.size(); i++) begin
      int uid;
      uid = int'(return_q[i].uid);
      if (return_q[i].uid != UID_NONE) begin
        if (seen[uid])
          continue;
        seen[uid] = 1'b1;
      end
      if (return_q[i].ready <= 64'(cycle))
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[rnd(candidates.size())];
  endfunction

  function automatic void inject_return(bit [47:0] data);
    return_beat_t r;
    r.ready = 64'(cycle);
    r.uid = UID_NONE;
    r.data = data;
    return_q.push_back(r);
  endfunction

  // east and south scoreboards
  function automatic int live_round(bit [3:0] tag);
    for (int n = south_next; n < n_rounds - W; n++)
      if (4'(n) == tag)
        return n;
    return -1;
  endfunction

  function automatic void return_beat(bit [47:0] d, bit [15:0] uid);
    bit [3:0] tag;
    bit esc;
    bit [2:0] b;
    bit done;
    bit present_bit;
    bit [3:0] gen;
    int n;
    int j;
    int slot;
    last_activity = cycle;
    tag = d[47:44];
    esc = d[43];
    b = d[42:40];
    done = d[39];
    present_bit = d[38];
    gen = d[37:34];
    if (uid != UID_NONE) begin
      decoder_pending[uid]--;
      if (decoder_pending[uid] == 0 && decoder_answered[uid])
        decoder_used[uid] = 1'b0;
    end
    if (!generation_known || gen != generation) begin
      count_stale++;
      return;
    end
    n = live_round(tag);
    j = esc ? 8 : int'(b);
    slot = n % RB;
    if (n < 0 || !round_jobs[slot][j] || !round_job_opened[slot][j] || round_job_done[slot][j]) begin
      count_unmatched++;
      return;
    end
    if (present_bit) begin
      int w;
      w = word_index(int'(d[25]), int'(d[24:20]), int'(d[19]));
      if (w < WORDS)
        round_bitmap[slot][w] ^= d[11:0];
      else
        fail("bench: decoder model sent a data row above 22");
    end
    if (done)
      round_job_done[slot][j] = 1'b1;
  endfunction

  // the job a first beat opens: the next one due, or a later one when the design skipped some
  function automatic bit job_open(bit [47:0] d);
    int ref_value;
    int slot;
    int found;
    found = -1;
    for (int k = 0; k < east_q.size() && k < 20 && found < 0; k++)
      if (4'(east_q[k] / 16) == d[47:44] && ((east_q[k] % 16 == 8) ? d[43] : (!d[43] && east_q[k] % 16 == int'(d[41:39]))))
        found = k;
    if (found < 0) begin
      fail($sformatf("job beat %h (tag %0d esc %0d bin %0d) opens no job that is due; next due is round %0d job %0d",
                     d, d[47:44], d[43], d[41:39], east_q[0] / 16, east_q[0] % 16));
      return 1'b0;
    end
    for (int k = 0; k < found; k++) begin
      ref_value = east_q.pop_front();
      fail($sformatf("round %0d %s job never sent (the design went on to tag %0d esc %0d bin %0d)", ref_value / 16,
                     (ref_value % 16 == 8) ? "escalated" : $sformatf("contained bin %0d", ref_value % 16),
                     d[47:44], d[43], d[41:39]));
    end
    ref_value = east_q.pop_front();
    job_round = ref_value / 16;
    job_index = ref_value % 16;
    slot = job_round % RB;
    job_len = 0;
    job_pos = 0;
    for (int b = 0; b < 8; b++) begin
      if ((job_index == 8 && round_crossing[slot][b]) || job_index == b) begin
        for (int i = 0; i < round_bin_count[slot][b]; i++) begin
          expected_bin[job_len] = 3'(b);
          expected_byte[job_len] = round_bin_byte[slot][b][i];
          job_len++;
        end
      end
    end
    job_active = 1'b1;
    round_job_opened[slot][job_index] = 1'b1;
    if (job_index == 8)
      count_merged_low += round_events[slot];
    return 1'b1;
  endfunction

  function automatic bit [47:0] job_expected();
    bit [47:0] e;
    int count;
    int b;
    e = '0;
    e[47:44] = 4'(job_round);
    e[43] = (job_index == 8);
    e[35:32] = generation;
    if (job_len == 0) begin
      e[42] = 1'b1;
      return e;
    end
    if (job_pos >= job_len)
      return e;
    b = expected_bin[job_pos];
    count = 0;
    while (count < 4 && job_pos + count < job_len && expected_bin[job_pos + count] == 3'(b)) begin
      e[8 * count +: 8] = {1'b0, expected_byte[job_pos + count]};
      count++;
    end
    e[42] = (job_pos + count == job_len);
    e[41:39] = 3'(b);
    e[38:36] = 3'(count);
    return e;
  endfunction

  function automatic void job_beat(bit [47:0] d);
    bit [47:0] e;
    int slot;
    last_activity = cycle;
    if (job_extra) begin
      job_extra = !d[42];
      return;
    end
    if (!job_active) begin
      if (east_q.size() == 0) begin
        fail($sformatf("job beat %h while no job is due", d));
        job_extra = !d[42];
        return;
      end
      if (!job_open(d)) begin
        job_extra = !d[42];
        return;
      end
      if (!generation_known) begin
        generation_known = 1'b1;
        generation = d[35:32];
      end
      job_slot = decoder_open(job_round, 4'(job_round), job_index == 8, 3'(job_index), d[35:32]);
    end
    slot = job_round % RB;
    e = job_expected();
    if (d != e)
      fail($sformatf("round %0d %s job%s from event %0d: expected %h (tag %0d esc %0d last %0d bin %0d count %0d gen %0d bytes %h), seen %h (tag %0d esc %0d last %0d bin %0d count %0d gen %0d bytes %h)",
                     job_round, (job_index == 8) ? "escalated" : "contained",
                     (job_index == 8) ? "" : $sformatf(" bin %0d", job_index), job_pos,
                     e, e[47:44], e[43], e[42], e[41:39], e[38:36], e[35:32], e[31:0],
                     d, d[47:44], d[43], d[42], d[41:39], d[38:36], d[35:32], d[31:0]));
    decoder_beat(job_slot, d[41:39], int'(d[38:36]), d[31:0]);
    job_pos += int'(e[38:36]);
    if (d[42]) begin
      if (job_pos < job_len)
        fail($sformatf("round %0d job %0d ended after %0d of %0d events", job_round, job_index, job_pos, job_len));
      job_active = 1'b0;
      round_job_sent[slot][job_index] = 1'b1;
      decoder_last(job_slot);
    end
  endfunction

  function automatic void south_open();
    int slot;
    bit [3:0] tag;
    slot = south_next % RB;
    tag = 4'(south_next);
    if (round_job_sent[slot] != round_jobs[slot] || round_job_done[slot] != round_jobs[slot])
      fail($sformatf("round %0d released on south before its jobs were all sent and answered (jobs %b sent %b answered %b)",
                     south_next, round_jobs[slot], round_job_sent[slot], round_job_done[slot]));
    south_len = 0;
    for (int w = 0; w < WORDS; w++)
      if (round_bitmap[slot][w] != 0) begin
        south_list[south_len] = south_word(tag, w, round_bitmap[slot][w]);
        south_len++;
      end
    south_list[south_len] = round_end(tag);
    south_len++;
    south_pos = 0;
    south_active = 1'b1;
  endfunction

  function automatic void south_beat(bit [31:0] d);
    last_activity = cycle;
    if (!south_active) begin
      if (south_next >= n_rounds - W) begin
        fail($sformatf("south record %h while no decided round waits for release", d));
        return;
      end
      south_open();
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

  // core clock agent
  always @(posedge core_clk) begin
    cycle++;

    if (port_checks) begin
      if (!core_rst_n) begin
        if (n_syn_ready)
          fail("n_syn_ready high during core reset");
        if (e_cor_ready)
          fail("e_cor_ready high during core reset");
        if (e_job_valid)
          fail("e_job_valid high during core reset");
        if (s_cor_valid)
          fail("s_cor_valid high during core reset");
      end else if (core_low_prev) begin
        if (n_syn_valid && n_syn_ready)
          fail("north beat taken in the first cycle after core reset, while the logic is still in reset");
        if (e_cor_valid && e_cor_ready)
          fail("return taken in the first cycle after core reset, while the logic is still in reset");
        if (e_job_valid)
          fail("e_job_valid high in the first cycle after core reset, while the logic is still in reset");
        if (s_cor_valid)
          fail("s_cor_valid high in the first cycle after core reset, while the logic is still in reset");
      end
    end
    if (core_rst_n && core_low_prev) begin
      core_since_release = 0;
      north_ready_seen = 1'b0;
      cor_ready_seen = 1'b0;
    end
    if (core_rst_n) begin
      core_since_release++;
      if (n_syn_ready)
        north_ready_seen = 1'b1;
      if (e_cor_ready)
        cor_ready_seen = 1'b1;
      if (core_since_release == 16 && port_checks) begin
        if (!north_ready_seen)
          fail("n_syn_ready not high within 16 cycles after core reset");
        if (!cor_ready_seen)
          fail("e_cor_ready not high within 16 cycles after core reset");
      end
    end

    // valid held with stable data until taken
    if (core_rst_n && !core_low_prev) begin
      if (job_hold && (!e_job_valid || e_job_data != job_hold_data))
        fail($sformatf("e_job_valid or e_job_data changed before the beat was taken (%h then %0d %h)",
                       job_hold_data, e_job_valid, e_job_data));
      if (south_hold && (!s_cor_valid || s_cor_data != south_hold_data))
        fail($sformatf("s_cor_valid or s_cor_data changed before the record was taken (%h then %0d %h)",
                       south_hold_data, s_cor_valid, s_cor_data));
    end
    job_hold = core_rst_n && e_job_valid && !e_job_ready;
    job_hold_data = e_job_data;
    south_hold = core_rst_n && s_cor_valid && !s_cor_ready;
    south_hold_data = s_cor_data;
    if (n_syn_valid && !n_syn_ready)
      north_stall_cycles++;

    if (core_rst_n) begin
      if (e_job_valid && e_job_ready)
        job_beat(e_job_data);
      if (e_cor_valid && e_cor_ready) begin
        return_beat(e_cor_data, return_current.uid);
        return_current_valid = 1'b0;
      end
      if (s_cor_valid && s_cor_ready)
        south_beat(s_cor_data);
    end
    core_low_prev = !core_rst_n;

    decoder_tick();
    if (!return_current_valid && !chance(return_gap)) begin
      int i;
      i = pick_return();
      if (i >= 0) begin
        return_current = return_q[i];
        return_q.delete(i);
        return_current_valid = 1'b1;
      end
    end
    e_cor_valid <= return_current_valid;
    e_cor_data <= return_current_valid ? return_current.data : {rand32(), 16'(rand32())};
    // ready through a core reset, so that the first cycle after it offers an access
    e_job_ready <= !core_rst_n || chance(job_ready_pct);
    s_cor_ready <= !core_rst_n || chance(south_ready_pct);
  end

  // ring agent
  function automatic void ring_accept(ring_in_t f);
    ring_expect_t e;
    bit [1:0] cmd;
    bit [5:0] node;
    bit [7:0] r;
    bit [15:0] data;
    last_activity = cycle;
    cmd = f.flit[31:30];
    node = f.flit[29:24];
    r = f.flit[23:16];
    data = f.flit[15:0];
    e = '0;
    e.id = f.id;
    e.flit = f.flit;
    e.kind = EXPECT_EXACT;
    e.exact = f.flit;
    e.epoch = 32'(epoch);
    e.reset_at_accept = !core_rst_n;
    e.accept_ps = 64'(now_ps());
    if (node == NODE && (cmd == CMD_READ || cmd == CMD_WRITE)) begin
      e.exact = {CMD_RESPONSE, node, r, (cmd == CMD_WRITE) ? data : 16'h0000};
      if (r == REG_ID) begin
        if (cmd == CMD_READ)
          e.exact[15:0] = ID_VALUE;
      end else if (r == REG_CONTROL) begin
        if (cmd == CMD_WRITE) begin
          ring_control_model = data;
          control_for_core = data;
          control_pending++;
          e.control_write = 1'b1;
        end else begin
          e.exact[15:0] = ring_control_model;
        end
      end else if (r >= REG_STATUS && r <= REG_MERGED) begin
        e.kind = EXPECT_CORE;
        e.low = core_value(r, 1'b0);
      end
    end
    ring_expect_q.push_back(e);
  endfunction

  function automatic void ring_output(bit [31:0] d);
    ring_expect_t e;
    bit ok;
    last_activity = cycle;
    if (ring_expect_q.size() == 0) begin
      fail($sformatf("ring flit %h out with no flit in flight", d));
      return;
    end
    e = ring_expect_q.pop_front();
    if (e.kind == EXPECT_EXACT) begin
      ok = (d == e.exact);
      if (!ok)
        fail($sformatf("ring: flit in %h, expected out %h, seen %h", e.flit, e.exact, d));
    end else begin
      bit [7:0] r;
      bit is_write;
      bit changed;
      bit must_reset;
      bit must_value;
      bit [31:0] zero_response;
      bit ok_now;
      bit ok_old;
      bit header;
      r = e.flit[23:16];
      is_write = e.flit[31:30] == CMD_WRITE;
      changed = (int'(e.epoch) != epoch);
      zero_response = {CMD_RESET, e.flit[29:16], 16'h0000};
      header = (d[31:30] == CMD_RESPONSE) && (d[29:16] == e.flit[29:16]);
      if (is_write) begin
        ok_now = header && d[15:0] == e.flit[15:0];
        ok_old = ok_now;
      end else begin
        ok_now = header && core_value_ok(r, d[15:0], e.low, core_value(r, 1'b1), generation);
        ok_old = header && core_value_ok(r, d[15:0], e.low, old_high[r - REG_STATUS], old_generation);
        if (changed)
          ok_now = header && core_value_ok(r, d[15:0], 16'h0000, core_value(r, 1'b1), generation);
      end
      must_reset = !changed && e.reset_at_accept && !core_rst_n;
      must_value = !changed && !e.reset_at_accept && core_rst_n &&
                   longint'(e.accept_ps) >= core_release_ps + 17 * RING_PS;
      if (must_reset)
        ok = (d == zero_response);
      else if (must_value)
        ok = ok_now;
      else
        ok = (d == zero_response) || ok_now || (changed && ok_old);
      if (!ok)
        fail($sformatf("ring: core register %h access %h, seen %h (bench %s, low %h high %h gen %0d)",
                       r, e.flit, d, must_reset ? "expects 00 in reset" :
                       must_value ? "expects a value" : "accepts 00 or a value",
                       e.low, core_value(r, 1'b1), generation));
      if (ok && !generation_known && r == REG_STATUS && d[31:30] == CMD_RESPONSE && !is_write) begin
        generation_known = 1'b1;
        generation = d[7:4];
      end
    end
    if (e.control_write) begin
      control_pending--;
      control_ready_ps = now_ps() + 11 * RING_PS;
    end
    response_done[e.id] = 1'b1;
    response_data[e.id] = d;
  endfunction

  always @(posedge ring_clk) begin
    if (ring_port_checks) begin
      if (!ring_rst_n) begin
        if (w_rin_ready)
          fail("w_rin_ready high during ring reset");
        if (w_rout_valid)
          fail("w_rout_valid high during ring reset");
      end else if (ring_low_prev) begin
        if (w_rin_valid && w_rin_ready)
          fail("ring flit taken in the first ring cycle after ring reset, while the logic is still in reset");
        if (w_rout_valid)
          fail("w_rout_valid high in the first ring cycle after ring reset");
      end
    end
    if (ring_rst_n && ring_low_prev) begin
      ring_since_release = 0;
      rin_ready_seen = 1'b0;
    end
    if (ring_rst_n) begin
      ring_since_release++;
      if (w_rin_ready)
        rin_ready_seen = 1'b1;
      if (ring_since_release == 8 && ring_port_checks && !rin_ready_seen)
        fail("w_rin_ready not high within 8 ring cycles after ring reset");
    end
    if (ring_rst_n && !ring_low_prev && rout_hold && (!w_rout_valid || w_rout_data != rout_hold_data))
      fail($sformatf("w_rout_valid or w_rout_data changed before the flit was taken (%h then %0d %h)",
                     rout_hold_data, w_rout_valid, w_rout_data));
    rout_hold = ring_rst_n && w_rout_valid && !w_rout_ready;
    rout_hold_data = w_rout_data;

    if (ring_rst_n) begin
      if (w_rin_valid && w_rin_ready) begin
        ring_accept(rin_current);
        rin_busy = 1'b0;
      end
      if (w_rout_valid && w_rout_ready)
        ring_output(w_rout_data);
    end
    ring_low_prev = !ring_rst_n;

    if (!rin_busy && rin_q.size() > 0 && !chance(rin_gap)) begin
      rin_current = rin_q.pop_front();
      rin_busy = 1'b1;
    end
    w_rin_valid <= rin_busy;
    w_rin_data <= rin_busy ? rin_current.flit : rand32();
    w_rout_ready <= chance(rout_ready_pct);
  end

  // ring helpers
  task automatic ring_send(bit [31:0] flit, output int id);
    ring_in_t f;
    id = ring_next_id;
    ring_next_id = (ring_next_id + 1) % 4096;
    response_done[id] = 1'b0;
    response_lost[id] = 1'b0;
    f.id = 16'(id);
    f.flit = flit;
    rin_q.push_back(f);
  endtask

  task automatic ring_access(bit [31:0] flit, output bit [31:0] response);
    int id;
    ring_send(flit, id);
    while (!response_done[id] && !response_lost[id])
      @(posedge ring_clk);
    response = response_data[id];
  endtask

  task automatic ring_read(bit [7:0] r, output bit [15:0] value);
    bit [31:0] response;
    ring_access({CMD_READ, NODE, r, 16'h0000}, response);
    value = response[15:0];
  endtask

  task automatic ring_write(bit [7:0] r, bit [15:0] value);
    bit [31:0] response;
    ring_access({CMD_WRITE, NODE, r, value}, response);
  endtask

  task automatic ring_idle();
    while (rin_q.size() > 0 || rin_busy || ring_expect_q.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic read_core_registers();
    bit [15:0] value;
    for (int r = 0; r < 6; r++)
      ring_read(8'(REG_STATUS + r), value);
  endtask

  // random ring traffic that does not touch CONTROL
  task automatic ring_background(int count, int max_gap);
    for (int i = 0; i < count; i++) begin
      bit [31:0] flit;
      int id;
      int kind;
      kind = rnd(7);
      case (kind)
        0: flit = {2'(1 + rnd(2)), 6'(2 + rnd(62)), 24'(rand32())};
        1: flit = {2'(rnd(2) == 0 ? 0 : 3), NODE, 8'(rnd(256)), 16'(rand32())};
        2: flit = {CMD_READ, NODE, REG_ID, 16'(rand32())};
        3: flit = {CMD_READ, NODE, REG_CONTROL, 16'h0000};
        4: flit = {CMD_READ, NODE, 8'(REG_STATUS + rnd(6)), 16'h0000};
        5: flit = {CMD_READ, NODE, 8'(8'h20 + rnd(200)), 16'h0000};
        default: flit = {2'(1 + rnd(2)), 6'h00, 24'(rand32())};
      endcase
      ring_send(flit, id);
      repeat (rnd(max_gap + 1))
        @(posedge ring_clk);
    end
  endtask

  // north agent: frames queued by the tests, fillers after a reset or a drop
  localparam bit [2:0] REQ_ROUND = 3'd0;
  localparam bit [2:0] REQ_RAW = 3'd1;
  localparam bit [2:0] REQ_UNCERTAIN = 3'd2;
  localparam bit [2:0] REQ_ANY_SITE = 3'd3;
  localparam bit [2:0] REQ_AHEAD = 3'd4;

  typedef struct packed {
    bit [2:0] kind;
    bit [3:0] alt;
    bit [3:0] beats;
    bit [3:0] last_at;
    frame_t   data;
  } north_req_t;
  north_req_t north_q[$];
  bit         north_active = 1'b0;
  bit         north_presented = 1'b0;
  frame_t     north_data = '0;
  int         north_beats = 0;
  int         north_last_at = 0;
  int         north_index = 0;

  function automatic frame_t random_syndrome();
    frame_t f;
    for (int k = 0; k < 18; k++)
      f[32 * k +: 32] = rand32();
    return f & present_sites;
  endfunction

  function automatic bit quiet_before(int n);
    int t;
    t = n - 1 - W;
    if (t < 0)
      return 1'b1;
    return round_job_opened[t % RB][8];
  endfunction

  // the value the core will apply at the next boundary is known to the bench
  function automatic bit control_settled();
    return control_pending == 0 && now_ps() >= control_ready_ps &&
           (control_for_core[3:0] == last_launch_control || quiet_before(n_rounds));
  endfunction

  function automatic void north_start();
    north_req_t r;
    if (north_q.size() == 0)
      return;
    r = north_q[0];
    north_index = 0;
    if (r.kind != REQ_RAW && frame_state != FRAME_SYNC) begin
      north_data = random_syndrome();
      north_beats = 9;
      north_last_at = 8;
      north_active = 1'b1;
      return;
    end
    if ((r.kind == REQ_ROUND || r.kind == REQ_ANY_SITE) && n_rounds >= W && !control_settled())
      return;
    void'(north_q.pop_front());
    north_active = 1'b1;
    if (r.kind == REQ_RAW) begin
      north_data = r.data;
      north_beats = int'(r.beats);
      north_last_at = int'(r.last_at);
      return;
    end
    frame_uncertain = (r.kind == REQ_UNCERTAIN);
    frame_control = frame_uncertain ? last_launch_control : control_for_core[3:0];
    frame_control_alt = r.alt;
    last_launch_control = frame_uncertain ? 4'hF : frame_control;
    north_data = prev_frame ^ ((r.kind == REQ_ANY_SITE) ? r.data : (r.data & present_sites));
    north_beats = 9;
    north_last_at = 8;
  endfunction

  always @(posedge core_clk) begin
    if (north_presented && core_rst_n && n_syn_ready) begin
      north_accept(n_syn_data, n_syn_last);
      north_presented = 1'b0;
      north_index++;
      if (north_index == north_beats)
        north_active = 1'b0;
    end
    if (!north_active)
      north_start();
    if (north_active && !north_presented && !chance(north_gap)) begin
      north_presented = 1'b1;
      n_syn_data <= north_data[64 * north_index +: 64];
      n_syn_last <= (north_index == north_last_at);
    end
    n_syn_valid <= north_presented;
    if (!north_presented) begin
      n_syn_data <= {rand32(), rand32()};
      n_syn_last <= 1'(rnd(2));
    end
  end

  task automatic north_request(bit [2:0] kind, frame_t data, int beats, int last_at, bit [3:0] alt);
    north_req_t r;
    r.kind = kind;
    r.alt = alt;
    r.beats = 4'(beats);
    r.last_at = 4'(last_at);
    r.data = data;
    north_q.push_back(r);
    while (north_q.size() > 1)
      @(posedge core_clk);
  endtask

  task automatic send_round(frame_t events);
    north_request(REQ_ROUND, events, 9, 8, 4'h0);
  endtask

  // events not limited to the present sites, for positions where the source must send 0 and
  // the design still forms events
  task automatic send_round_any_site(frame_t events);
    north_request(REQ_ANY_SITE, events, 9, 8, 4'h0);
  endtask

  // a round whose boundary may meet a CONTROL change from the value of the last boundary to alt;
  // the round it decides must not depend on it
  task automatic send_round_uncertain(frame_t events, bit [3:0] alt);
    north_request(REQ_UNCERTAIN, events, 9, 8, alt);
  endtask

  // a round sent at once with the CONTROL value that the ring holds, without waiting for the
  // earlier rounds to close; the test states the escalate-all value of those that close after it
  task automatic send_round_ahead(frame_t events);
    north_request(REQ_AHEAD, events, 9, 8, 4'h0);
  endtask

  // beats 0 .. beats - 1, with n_syn_last on beat last_at (none when out of range)
  task automatic north_frame(frame_t frame, int beats, int last_at);
    north_request(REQ_RAW, frame, beats, last_at, 4'h0);
  endtask

  task automatic send_empty(int count);
    repeat (count)
      send_round('0);
  endtask

  task automatic wait_north();
    while (north_q.size() > 0 || north_active)
      @(posedge core_clk);
  endtask

  // index of the next real round
  task automatic next_round_index(output int n);
    wait_north();
    n = n_rounds;
  endtask

  // wait until the last round sent has passed its boundary, so CONTROL may change
  task automatic quiesce();
    int t;
    wait_north();
    t = n_rounds - 1 - W;
    if (t >= 0)
      while (!round_job_opened[t % RB][8] && core_rst_n)
        @(posedge core_clk);
    repeat (4)
      @(posedge core_clk);
  endtask

  // stimulus
  function automatic void flip(ref frame_t f, input int x, input int y);
    int p;
    p = site(x, y);
    if (present(x, y))
      f[p] = ~f[p];
  endfunction

  function automatic void flip_data(ref frame_t f, input int i, input int j, input int b);
    if (((i + j) % 2) == b) begin
      flip(f, i, j);
      flip(f, i + 1, j + 1);
    end else begin
      flip(f, i + 1, j);
      flip(f, i, j + 1);
    end
  endfunction

  // surface-code errors in a region of data qubits; rates in 1/65536 per qubit and basis, or per site
  function automatic frame_t error_round(int data_rate, int measurement_rate, int x0, int x1, int y0, int y1);
    frame_t f;
    f = measurement_carry;
    measurement_carry = '0;
    for (int j = y0; j <= y1 && j < 23; j++)
      for (int i = x0; i <= x1 && i < 23; i++)
        for (int b = 0; b < 2; b++)
          if (rnd(65536) < data_rate)
            flip_data(f, i, j, b);
    for (int y = y0; y <= y1 + 1 && y < 24; y++)
      for (int x = x0; x <= x1 + 1 && x < 24; x++)
        if (present(x, y) && rnd(65536) < measurement_rate) begin
          int p;
          p = site(x, y);
          f[p] = ~f[p];
          measurement_carry[p] = ~measurement_carry[p];
        end
    return f & present_sites;
  endfunction

  // count events of a random set of owned sites of one quadrant
  function automatic frame_t quadrant_events(int q, int count);
    frame_t f;
    int sites[$];
    int e;
    int s;
    e = q % 2;
    s = q / 2;
    f = '0;
    for (int y = 12 * s; y < 12 * s + 12; y++)
      for (int x = 12 * e; x < 12 * e + 12; x++)
        if (present(x, y))
          sites.push_back(site(x, y));
    for (int i = 0; i < count && sites.size() > 0; i++) begin
      int k;
      k = rnd(sites.size());
      f[sites[k]] = 1'b1;
      sites.delete(k);
    end
    return f;
  endfunction

  function automatic int popcount(frame_t f);
    int c;
    c = 0;
    for (int i = 0; i < 576; i++)
      c += int'(f[i]);
    return c;
  endfunction

  function automatic void expect_model(int round, int x, int y, bit residual);
    model_check_t c;
    c.round = 32'(round);
    c.x = 8'(x);
    c.y = 8'(y);
    c.residual = residual;
    model_checks.push_back(c);
  endfunction

  function automatic void expect_cross(int round, bit [7:0] crossed, bit [7:0] nonempty);
    cross_check_t c;
    c.round = 32'(round);
    c.crossed = crossed;
    c.nonempty = nonempty;
    cross_checks.push_back(c);
  endfunction

  // resets
  task automatic core_reset_begin();
    #(period_ns * (0.1 + 0.8 * real'(rnd(1000)) / 1000.0));
    core_rst_n = 1'b0;
    core_reset_assert();
  endtask

  // a late return from before the reset, offered through the reset and in the first cycle after it
  function automatic void offer_late_return();
    if (return_current_valid)
      return;
    return_current.ready = 64'(cycle);
    return_current.uid = UID_NONE;
    return_current.data = {4'(rnd(16)), 1'(rnd(2)), 3'(rnd(8)), 1'b1, 1'b1, generation - 4'd1, 2'b00, rand32()};
    return_current_valid = 1'b1;
  endfunction

  task automatic core_reset_end();
    #(period_ns * (0.1 + 0.8 * real'(rnd(1000)) / 1000.0));
    core_rst_n = 1'b1;
    core_release_ps = now_ps();
    if (control_ready_ps < now_ps() + 17 * RING_PS)
      control_ready_ps = now_ps() + 17 * RING_PS;
  endtask

  // end the reset just after a ring edge at which the flit is offered, so it meets the first ring
  // edge after the reset
  task automatic core_reset_end_ring(bit [31:0] flit);
    int id;
    ring_idle();
    @(negedge ring_clk);
    ring_send(flit, id);
    @(posedge ring_clk);
    #1.0;
    core_rst_n = 1'b1;
    core_release_ps = now_ps();
    if (control_ready_ps < now_ps() + 17 * RING_PS)
      control_ready_ps = now_ps() + 17 * RING_PS;
  endtask

  task automatic core_reset(int hold_cycles);
    core_reset_begin();
    repeat (hold_cycles)
      @(posedge core_clk);
    core_reset_end();
  endtask

  task automatic ring_reset(int hold_cycles);
    #(3.0 + real'(rnd(40)));
    ring_rst_n = 1'b0;
    for (int i = 0; i < ring_expect_q.size(); i++)
      response_lost[ring_expect_q[i].id] = 1'b1;
    ring_expect_q.delete();
    ring_control_model = CONTROL_DEFAULT;
    control_for_core = CONTROL_DEFAULT;
    control_pending = 0;
    if (!rin_busy && rin_q.size() == 0) begin
      int id;
      ring_send({CMD_READ, NODE, REG_CONTROL, 16'h0000}, id);
    end
    repeat (hold_cycles)
      @(posedge ring_clk);
    #(3.0 + real'(rnd(40)));
    ring_rst_n = 1'b1;
    control_ready_ps = now_ps() + 20 * RING_PS;
  endtask

  // quiet state and end of run
  function automatic bit answers_pending();
    for (int s = 0; s < JP; s++)
      if (decoder_used[s] && (decoder_scheduled[s] || decoder_held[s]) && (!decoder_answered[s] || decoder_pending[s] > 0))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(south_next >= n_rounds - W && !south_active && east_q.size() == 0 && !job_active &&
             return_q.size() == 0 && !return_current_valid && !answers_pending() && rin_q.size() == 0 &&
             !rin_busy && ring_expect_q.size() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no quiet state after %0d cycles: released %0d of %0d decided rounds, %0d jobs due, %0d returns queued, %0d ring flits in flight",
                       limit, south_next, n_rounds - W, east_q.size(), return_q.size(), ring_expect_q.size()));
        if (east_q.size() > 0)
          fail($sformatf("round %0d, which is decided when round %0d comes in, has sent no job %0d cycles after that round was taken",
                         east_q[0] / 16, east_q[0] / 16 + W, cycle - round_decided_cycle[(east_q[0] / 16) % RB]));
        return;
      end
    end
    repeat (20)
      @(posedge core_clk);
  endtask

  task automatic check_registers();
    bit [15:0] value;
    wait_quiet(15000);
    read_core_registers();
    ring_read(REG_ID, value);
    ring_read(REG_CONTROL, value);
  endtask

  task automatic finish_run();
    send_empty(W);
    check_registers();
    if (east_q.size() != 0 || job_active)
      fail($sformatf("%0d jobs never sent", east_q.size() + int'(job_active)));
    if (model_checks.size() + cross_checks.size() != model_checks_done)
      fail($sformatf("bench: %0d of %0d directed model checks ran", model_checks_done,
                     model_checks.size() + cross_checks.size()));
    $display("summary [%s]: %0d rounds decided, %0.1f residual events a round (NW %0d NE %0d SW %0d SE %0d), %0d core resets, %0d stale and %0d unmatched returns in the last epoch, %0d deferred records sent (%0d to empty rounds), %0d cycles",
             test_name, total_decided,
             (total_decided > 0) ? real'(total_residual) / real'(total_decided) : 0.0,
             quad_residual[0], quad_residual[1], quad_residual[2], quad_residual[3], core_resets,
             count_stale, count_unmatched, deferred_sent, deferred_to_empty, cycle);
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d failures", test_name, errors);
      $error("bench failures");
    end
    $finish;
  endtask

  function automatic int round_cycles(int first, int last);
    if (last <= first || last >= start_cycles.size()) begin
      fail($sformatf("bench: rounds %0d to %0d not all taken for the figure", first, last));
      return 0;
    end
    return int'((start_cycles[last] - start_cycles[first] + (last - first) - 1) / (last - first));
  endfunction

  // watchdog
  initial begin
    longint limit_cycles;
    limit_cycles = 400000;
    forever begin
      repeat (1000)
        @(posedge core_clk);
      if (!finishing && cycle - last_activity > 20000) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", cycle - last_activity));
        $display("BENCH FAIL [%s] hang", test_name);
        $error("bench hang");
        $finish;
      end
      if (cycle > limit_cycles) begin
        fail("watchdog: run too long");
        $display("BENCH FAIL [%s] run too long", test_name);
        $error("bench run too long");
        $finish;
      end
    end
  end

  // tests
  localparam int DATA_RATE = 9000;
  localparam int MEASUREMENT_RATE = 3900;
  localparam int HOLD_EVENTS = 62;
  localparam int HOLD_RETURNS = 40;
  int  background_active = 0;
  bit  north_busy = 1'b0;
  frame_t plan[10];

  task automatic background(int count, int max_gap);
    background_active++;
    ring_background(count, max_gap);
    background_active--;
  endtask

  function automatic frame_t sparse_round();
    return error_round(500, 300, 0, 22, 0, 22);
  endfunction

  function automatic frame_t moderate_round();
    return error_round(2600, 1200, 0, 22, 0, 22);
  endfunction

  function automatic frame_t workload_round();
    return error_round(DATA_RATE, MEASUREMENT_RATE, 0, 22, 0, 22);
  endfunction

  function automatic frame_t distance2_pairs(int count);
    frame_t f;
    int placed;
    int tries;
    f = '0;
    placed = 0;
    tries = 0;
    while (placed < count && tries < 20000) begin
      int x;
      int y;
      int dy;
      x = rnd(22);
      y = rnd(22);
      dy = (rnd(2) == 0) ? 2 : -2;
      tries++;
      if (!present(x, y) || !present(x + 2, y + dy) || f[site(x, y)] || f[site(x + 2, y + dy)])
        continue;
      f[site(x, y)] = 1'b1;
      f[site(x + 2, y + dy)] = 1'b1;
      placed++;
    end
    return f;
  endfunction

  function automatic bit clear_around(frame_t f, int x, int y);
    int nx[5];
    int ny[5];
    neighbourhood(x, y, nx, ny);
    for (int i = 0; i < 5; i++)
      if (event_at(f, nx[i], ny[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  // one isolated space-like pair for each owned data row and basis where one fits, 21 a quadrant,
  // so that the chosen partitions send long runs of local records from the same round
  function automatic frame_t dense_corrections(bit [3:0] quadrants);
    frame_t f;
    f = '0;
    for (int q = 0; q < 4; q++) begin
      if (!quadrants[q])
        continue;
      for (int j = 12 * (q / 2); j < 12 * (q / 2) + 11; j++)
        for (int b = 0; b < 2; b++)
          for (int i = 12 * (q % 2); i < 12 * (q % 2) + 11; i++) begin
            int ax;
            int ay;
            int bx;
            int by;
            ax = (((i + j) % 2) == b) ? i : i + 1;
            ay = j;
            bx = (((i + j) % 2) == b) ? i + 1 : i;
            by = j + 1;
            if (present(ax, ay) && present(bx, by) && owner_of(ax, ay) == q && owner_of(bx, by) == q &&
                clear_around(f, ax, ay) && clear_around(f, bx, by)) begin
              f[site(ax, ay)] = 1'b1;
              f[site(bx, by)] = 1'b1;
              break;
            end
          end
    end
    return f;
  endfunction

  // events on the present sites of quadrant q that leave every bin-round contained (none in the
  // last column of a bin or on row 11), clear of the neighbourhoods of the events in avoid
  function automatic frame_t contained_events(int q, int count, frame_t avoid);
    frame_t f;
    int placed;
    f = '0;
    placed = 0;
    for (int y = 12 * (q / 2); y < 12 * (q / 2) + 12 && placed < count; y++)
      for (int x = 12 * (q % 2); x < 12 * (q % 2) + 12 && placed < count; x++)
        if (present(x, y) && x % 6 != 5 && y != 11 && clear_around(avoid, x, y)) begin
          f[site(x, y)] = 1'b1;
          placed++;
        end
    return f;
  endfunction

  // directed cancel cases around an anchor a = (ax, ay), decided round t = block start + 2
  function automatic void plan_event(int x, int y, int offset);
    int p;
    p = site(x, y);
    if (offset >= 0 && offset < 10 && present(x, y))
      plan[offset][p] = ~plan[offset][p];
  endfunction

  function automatic void plan_expect(bit check, int base, int x, int y, int offset, bit residual);
    if (check)
      expect_model(base + offset, x, y, residual);
  endfunction

  function automatic void scenario(int kind, int ax, int ay, int base, bit check);
    int bx;
    int by;
    int cx;
    int cy;
    int dx;
    int dy;
    bx = ax + 1;
    by = ay + 1;
    cx = ax + 1;
    cy = ay - 1;
    dx = ax - 1;
    dy = ay + 1;
    case (kind)
      0: begin
        // isolated space-like pair
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_expect(check, base, ax, ay, 2, 0);
        plan_expect(check, base, bx, by, 2, 0);
      end
      1: begin
        // isolated time-like pair
        plan_event(ax, ay, 2);
        plan_event(ax, ay, 3);
        plan_expect(check, base, ax, ay, 2, 0);
        plan_expect(check, base, ax, ay, 3, 0);
      end
      2: begin
        // a in t and t + 1, its neighbour b in t + 1
        plan_event(ax, ay, 2);
        plan_event(ax, ay, 3);
        plan_event(bx, by, 3);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, ax, ay, 3, 1);
        plan_expect(check, base, bx, by, 3, 1);
      end
      3: begin
        // space-like pair guarded by t - 1
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(cx, cy, 1);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, bx, by, 2, 1);
      end
      4: begin
        // space-like pair with a again in t + 1
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(ax, ay, 3);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, bx, by, 2, 1);
        plan_expect(check, base, ax, ay, 3, 1);
      end
      5: begin
        // space-like pair guarded by the incoming round t + W
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(cx, cy, 2 + W);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, bx, by, 2, 1);
      end
      6: begin
        // t + W + 1 is not visible
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(cx, cy, 3 + W);
        plan_expect(check, base, ax, ay, 2, 0);
        plan_expect(check, base, bx, by, 2, 0);
      end
      7: begin
        // t - 2 is not visible
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(cx, cy, 0);
        plan_expect(check, base, ax, ay, 2, 0);
        plan_expect(check, base, bx, by, 2, 0);
      end
      8: begin
        // time-like pair guarded by t + W
        plan_event(ax, ay, 2);
        plan_event(ax, ay, 3);
        plan_event(cx, cy, 2 + W);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, ax, ay, 3, 1);
      end
      9: begin
        // time-like pair with a neighbour in t + W + 1
        plan_event(ax, ay, 2);
        plan_event(ax, ay, 3);
        plan_event(cx, cy, 3 + W);
        plan_expect(check, base, ax, ay, 2, 0);
        plan_expect(check, base, ax, ay, 3, 0);
      end
      10: begin
        // time-like pair guarded by t - 1
        plan_event(ax, ay, 2);
        plan_event(ax, ay, 3);
        plan_event(cx, cy, 1);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, ax, ay, 3, 1);
      end
      11: begin
        // three rounds on one site
        plan_event(ax, ay, 2);
        plan_event(ax, ay, 3);
        plan_event(ax, ay, 4);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, ax, ay, 3, 1);
        plan_expect(check, base, ax, ay, 4, 1);
      end
      12: begin
        // two neighbours
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(cx, cy, 2);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, bx, by, 2, 1);
        plan_expect(check, base, cx, cy, 2, 1);
      end
      13: begin
        plan_event(ax, ay, 2);
        plan_expect(check, base, ax, ay, 2, 1);
      end
      14: begin
        // time-like pair guarded by t + 2
        plan_event(ax, ay, 2);
        plan_event(ax, ay, 3);
        plan_event(cx, cy, 4);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, ax, ay, 3, 1);
      end
      15: begin
        // space-like pair guarded by t + 1 on a neighbour of a
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(dx, dy, 3);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, bx, by, 2, 1);
      end
      16: begin
        // space-like pair guarded by t + W - 1
        plan_event(ax, ay, 2);
        plan_event(bx, by, 2);
        plan_event(dx, dy, 1 + W);
        plan_expect(check, base, ax, ay, 2, 1);
        plan_expect(check, base, bx, by, 2, 1);
      end
      default: ;
    endcase
  endfunction

  // cases on the quadrant edges, anchored at position k along the seam
  function automatic void seam_scenario(int kind, bit vertical, int k, int base, bit check);
    int u[6];
    int v[6];
    // coordinates along the seam: for a vertical seam (x = 11 | 12) u is x and v is y
    for (int i = 0; i < 6; i++) begin
      u[i] = 0;
      v[i] = 0;
    end
    case (kind)
      0: begin
        // pair across the seam: never cancelled
        u[0] = 11; v[0] = k;
        u[1] = 12; v[1] = k + 1;
      end
      1: begin
        // owned pair next to the seam, guarded by a halo event
        u[0] = 10; v[0] = k;
        u[1] = 11; v[1] = k + 1;
        u[2] = 12; v[2] = k + 2;
      end
      2: begin
        // isolated owned pair on the edge
        u[0] = 10; v[0] = k;
        u[1] = 11; v[1] = k + 1;
      end
      3: begin
        // isolated time-like pair on the edge
        u[0] = 11; v[0] = k;
      end
      4: begin
        // time-like pair on the edge, guarded by a halo event in t + 1
        u[0] = 11; v[0] = k;
        u[1] = 12; v[1] = k + 1;
      end
      5: begin
        // isolated owned pair on the other side
        u[0] = 12; v[0] = k;
        u[1] = 13; v[1] = k + 1;
      end
      default: ;
    endcase
    begin
      int x[3];
      int y[3];
      for (int i = 0; i < 3; i++) begin
        x[i] = vertical ? u[i] : v[i];
        y[i] = vertical ? v[i] : u[i];
      end
      case (kind)
        0: begin
          plan_event(x[0], y[0], 2);
          plan_event(x[1], y[1], 2);
          plan_expect(check, base, x[0], y[0], 2, 1);
          plan_expect(check, base, x[1], y[1], 2, 1);
        end
        1: begin
          plan_event(x[0], y[0], 2);
          plan_event(x[1], y[1], 2);
          plan_event(x[2], y[2], 2);
          plan_expect(check, base, x[0], y[0], 2, 1);
          plan_expect(check, base, x[1], y[1], 2, 1);
          plan_expect(check, base, x[2], y[2], 2, 1);
        end
        2, 5: begin
          plan_event(x[0], y[0], 2);
          plan_event(x[1], y[1], 2);
          plan_expect(check, base, x[0], y[0], 2, 0);
          plan_expect(check, base, x[1], y[1], 2, 0);
        end
        3: begin
          plan_event(x[0], y[0], 2);
          plan_event(x[0], y[0], 3);
          plan_expect(check, base, x[0], y[0], 2, 0);
          plan_expect(check, base, x[0], y[0], 3, 0);
        end
        4: begin
          plan_event(x[0], y[0], 2);
          plan_event(x[0], y[0], 3);
          plan_event(x[1], y[1], 3);
          plan_expect(check, base, x[0], y[0], 2, 1);
          plan_expect(check, base, x[0], y[0], 3, 1);
        end
        default: ;
      endcase
    end
  endfunction

  task automatic send_plan();
    for (int i = 0; i < 10; i++)
      send_round(plan[i]);
    for (int i = 0; i < 10; i++)
      plan[i] = '0;
  endtask

  task automatic send_plan_any_site();
    for (int i = 0; i < 10; i++)
      send_round_any_site(plan[i]);
    for (int i = 0; i < 10; i++)
      plan[i] = '0;
  endtask

  task automatic set_control(bit [15:0] value);
    quiesce();
    ring_write(REG_CONTROL, value);
  endtask

  task automatic test_workload();
    int rounds;
    latency_min = 120;
    latency_max = 200;
    defer_pct = 15;
    share_pct = 50;
    inner_random = 1'b0;
    rounds = 160;
    for (int r = 0; r < rounds; r++)
      send_round(workload_round());
    wait_north();
    $display("FIGURE round_cycles %0d", round_cycles(12, rounds - 1));

    // empty rounds at the end carry the last deferred corrections
    send_empty(4);
  endtask

  task automatic test_stalls();
    north_gap = 25;
    job_ready_pct = 60;
    south_ready_pct = 55;
    return_gap = 30;
    rin_gap = 30;
    rout_ready_pct = 55;
    latency_min = 1;
    latency_max = 160;
    early_pct = 25;
    defer_pct = 10;
    share_pct = 50;
    inner_random = 1'b1;
    fork
      background(300, 8);
    join_none
    for (int r = 0; r < 120; r++)
      send_round(error_round(3200, 1500, 0, 22, 0, 22));
  endtask

  task automatic test_core_reset();
    latency_min = 60;
    latency_max = 200;
    defer_pct = 10;
    early_pct = 10;
    inner_random = 1'b1;
    fork
      background(40, 12);
    join_none
    for (int r = 0; r < 10; r++)
      send_round(moderate_round());

    // mid-frame, with held answers so that jobs are outstanding
    hold_answers = 1'b1;
    north_q.push_back('{REQ_ROUND, 4'h0, 4'd9, 4'd8, moderate_round()});
    while (!(frame_state == FRAME_SYNC && frame_beat >= 5))
      @(posedge core_clk);
    core_reset_begin();
    offer_late_return();
    repeat (4)
      @(posedge core_clk);
    core_reset_end();
    wait_north();

    // the old answers come back once the new round 0 has its jobs out
    for (int r = 0; r < 6; r++)
      send_round(moderate_round());
    while (!round_job_opened[0][8])
      @(posedge core_clk);
    release_held();
    hold_answers = 1'b0;
    for (int r = 0; r < 8; r++)
      send_round(moderate_round());

    // between frames, while a round is being released; the ring works during the reset
    south_ready_pct = 25;
    while (!south_active)
      @(posedge core_clk);
    core_reset_begin();
    offer_late_return();
    begin
      bit [15:0] value;
      ring_read(REG_STATUS, value);
      ring_read(REG_ID, value);
      ring_write(REG_CONTROL, CONTROL_DEFAULT);
      ring_write(REG_ROUNDS, 16'h1234);
      ring_read(REG_MERGED, value);
      ring_read(8'h33, value);
    end
    north_q.push_back('{REQ_ROUND, 4'h0, 4'd9, 4'd8, moderate_round()});
    repeat (3)
      @(posedge core_clk);
    core_reset_end_ring({CMD_READ, NODE, REG_STATUS, 16'h0000});
    south_ready_pct = 100;
    wait_north();
    job_ready_pct = 15;
    for (int r = 0; r < 8; r++)
      send_round(moderate_round());

    // in the middle of a job
    while (!(job_active && job_pos > 0))
      @(posedge core_clk);
    core_reset_begin();
    offer_late_return();
    repeat (3)
      @(posedge core_clk);
    core_reset_end();
    job_ready_pct = 100;
    for (int r = 0; r < 10; r++)
      send_round(moderate_round());
  endtask

  task automatic test_ring_reset();
    int id;
    latency_min = 30;
    latency_max = 150;
    defer_pct = 10;
    inner_random = 1'b1;
    rout_ready_pct = 70;
    rin_gap = 20;

    // default CONTROL, north streaming through the ring reset
    fork
      begin
        north_busy = 1'b1;
        for (int r = 0; r < 16; r++)
          send_round(moderate_round());
        north_busy = 1'b0;
      end
      background(60, 2);
    join_none
    repeat (400)
      @(posedge core_clk);
    while (!rin_busy)
      @(posedge ring_clk);
    ring_reset(3);
    while (north_busy)
      @(posedge core_clk);

    // escalate-all on and the time rule off
    set_control(16'h0009);
    for (int r = 0; r < 10; r++)
      send_round(error_round(900, 500, 0, 22, 0, 22));

    // a CONTROL write still crossing when the ring reset comes
    quiesce();
    ring_send({CMD_WRITE, NODE, REG_CONTROL, 16'h000A}, id);
    while (!response_done[id])
      @(posedge ring_clk);
    @(posedge ring_clk);
    ring_reset(4);
    for (int r = 0; r < 12; r++)
      send_round(error_round(900, 500, 0, 22, 0, 22));
    begin
      bit [15:0] value;
      ring_read(REG_CONTROL, value);
    end
  endtask

  task automatic test_ring();
    bit [15:0] value;
    int id;
    rout_ready_pct = 60;
    rin_gap = 10;
    latency_min = 20;
    latency_max = 120;
    defer_pct = 10;
    inner_random = 1'b1;

    // registers
    ring_read(REG_ID, value);
    ring_write(REG_ID, 16'h1234);
    ring_read(REG_ID, value);
    ring_write(REG_CONTROL, 16'hABC3);
    ring_read(REG_CONTROL, value);
    ring_read(8'h02, value);
    ring_read(8'h0F, value);
    ring_read(8'h16, value);
    ring_read(8'h7F, value);
    ring_read(8'hFF, value);
    ring_write(8'h20, 16'h5555);
    ring_read(8'h20, value);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_ROUNDS, 16'h1234);
    ring_write(REG_MERGED, 16'h00FF);
    read_core_registers();

    // forwarding mixed with accesses, back to back, with the output stalled at random
    rin_gap = 0;
    for (int i = 0; i < 48; i++) begin
      bit [31:0] flit;
      case (i % 8)
        0: flit = {CMD_READ, 6'h00, 8'(i), 16'(i * 77)};
        1: flit = {CMD_WRITE, 6'h02, REG_CONTROL, 16'hFFFF};
        2: flit = {CMD_RESPONSE, NODE, REG_CONTROL, 16'(i)};
        3: flit = {CMD_RESET, NODE, REG_STATUS, 16'h0000};
        4: flit = {CMD_READ, NODE, REG_ID, 16'hFFFF};
        5: flit = {CMD_READ, 6'h3F, REG_ID, 16'h0000};
        6: flit = {CMD_READ, NODE, 8'(REG_STATUS + (i % 6)), 16'h0000};
        default: flit = {CMD_WRITE, 6'h21, 8'(i), 16'(rand32())};
      endcase
      ring_send(flit, id);
    end
    ring_idle();
    rin_gap = 10;

    // rule enables and escalate-all, each taking effect at a round boundary
    begin
      bit [3:0] settings[10] = '{4'h3, 4'h1, 4'h2, 4'h0, 4'h7, 4'h4, 4'hB, 4'h8, 4'hF, 4'h3};
      for (int k = 0; k < 10; k++) begin
        set_control({12'(rand32()), settings[k]});
        fork
          background(6, 20);
        join_none
        for (int r = 0; r < 7; r++)
          send_round(error_round(700, 400, 0, 22, 0, 22));
      end
    end

    // two writes between boundaries: the core ends on the later one
    quiesce();
    ring_send({CMD_WRITE, NODE, REG_CONTROL, 16'h0001}, id);
    ring_send({CMD_WRITE, NODE, REG_CONTROL, 16'h000A}, id);
    ring_idle();
    for (int r = 0; r < 8; r++)
      send_round(error_round(700, 400, 0, 22, 0, 22));

    // a write that meets a round boundary, where the decided round is empty
    send_empty(W);
    quiesce();
    ring_send({CMD_WRITE, NODE, REG_CONTROL, 16'h0003}, id);
    repeat (rnd(30))
      @(posedge core_clk);
    send_round_uncertain(error_round(700, 400, 0, 22, 0, 22), 4'h3);
    for (int r = 0; r < 8; r++)
      send_round(error_round(700, 400, 0, 22, 0, 22));

    escalate_in_hold();
  endtask

  // Round x has isolated pairs in NW, NE and SW, whose local records hold those partitions'
  // correction halves, and round x + 1 has contained events in SE only. Once both are decided,
  // row 0 of round x + W + 2 waits in the distributor while round x + 1 closes at the merge.
  // CONTROL turns escalate-all on and the time rule off between the boundaries of rounds
  // x + W + 1 and x + W + 2, so round x + 1 must be escalated.
  task automatic escalate_in_hold();
    frame_t pairs;
    frame_t closing;
    frame_t before_site;
    frame_t after_site;
    bit [7:0] occupied;
    int x;
    int id;

    set_control(CONTROL_DEFAULT);
    send_empty(W);
    wait_quiet(15000);
    rin_gap = 0;
    rout_ready_pct = 100;

    // time-like pairs in NE: one decided at the boundary before the write, which cancels it, and
    // one at the boundary after it, which keeps it
    pairs = dense_corrections(4'b0111);
    before_site = '0;
    before_site[site(21, 3)] = 1'b1;
    after_site = '0;
    after_site[site(21, 7)] = 1'b1;
    closing = contained_events(3, HOLD_EVENTS, pairs | before_site | after_site);
    occupied = '0;
    for (int p = 0; p < 576; p++)
      if (closing[p])
        occupied[bin_of(p % 24, p / 24)] = 1'b1;
    next_round_index(x);
    close_controls.push_back('{32'(x + 1), 1'b1});
    expect_cross(x + 1, occupied, occupied);
    expect_model(x + 2, 21, 3, 1'b0);
    expect_model(x + 3, 21, 7, 1'b1);

    send_round(pairs);
    send_round(closing);
    send_round(before_site);
    send_round(before_site | after_site);

    // round x - 1 keeps its job open, and the rounds before it are released so that the next
    // four rounds find free reorder slots
    wait_north();
    while (south_next < x - 1)
      @(posedge core_clk);
    hold_answers = 1'b1;
    send_round(after_site);
    wait_north();
    while (!round_job_opened[(x - 1) % RB][8])
      @(posedge core_clk);

    // records returned for that job take one issue cycle in four from the local records of round
    // x, which holds the correction halves longer
    send_round('0);
    send_round('0);
    while (n_rounds < x + W + 1)
      @(posedge core_clk);
    for (int i = 0; i < HOLD_RETURNS; i++)
      inject_return({4'(x - 1), 1'b1, 3'(rnd(8)), 1'b0, 1'b1, generation, 2'b00,
                     make_record(4'(x - 1), rnd(2), rnd(23), rnd(2), 12'(1 + rnd(2047)))});
    send_round('0);
    while (!(n_rounds == x + W + 2 && frame_beat >= 1))
      @(posedge core_clk);

    // The write goes out with the first beat of round x + W + 2, and this design's core holds the
    // value about two ring cycles after the node takes it, far inside the ten after the response
    // that the interface allows. The two time-like pairs show at the ports where it landed.
    ring_send({CMD_WRITE, NODE, REG_CONTROL, 16'h0009}, id);
    while (control_for_core != 16'h0009)
      @(posedge core_clk);
    send_round_ahead('0);
    while (return_q.size() > 0 || return_current_valid)
      @(posedge core_clk);
    release_held();
    hold_answers = 1'b0;
    send_empty(W);
    set_control(CONTROL_DEFAULT);
    rin_gap = 10;
    rout_ready_pct = 60;
  endtask

  task automatic test_errors();
    bit [15:0] value;
    latency_min = 20;
    latency_max = 150;
    defer_pct = 10;
    inner_random = 1'b1;
    for (int r = 0; r < 6; r++)
      send_round(moderate_round());

    // n_syn_last on beat 3: the short frame and the next whole frame are dropped
    north_frame(random_syndrome(), 4, 3);
    north_frame(random_syndrome(), 9, 8);
    for (int r = 0; r < 4; r++)
      send_round(moderate_round());
    // beat 8 without n_syn_last: beats are dropped up to the next last
    north_frame(random_syndrome(), 9, 15);
    north_frame(random_syndrome(), 9, 8);
    for (int r = 0; r < 3; r++)
      send_round(moderate_round());
    // last on beat 0, then a last inside the drop that counts nothing
    north_frame(random_syndrome(), 1, 0);
    north_frame(random_syndrome(), 6, 5);
    for (int r = 0; r < 3; r++)
      send_round(moderate_round());
    // last on beat 7
    north_frame(random_syndrome(), 8, 7);
    north_frame(random_syndrome(), 9, 8);
    for (int r = 0; r < 2; r++)
      send_round(moderate_round());
    ring_read(REG_STATUS, value);
    ring_read(REG_FRAMING, value);

    // stale and unmatched returns while jobs are outstanding
    hold_answers = 1'b1;
    for (int r = 0; r < 3; r++)
      send_round(moderate_round());
    begin
      int held;
      bit [47:0] beat;
      int t;
      int empty_bin;
      held = -1;
      while (held < 0) begin
        for (int s = 0; s < JP; s++)
          if (held < 0 && decoder_used[s] && decoder_held[s] && decoder_epoch[s] == epoch)
            held = s;
        @(posedge core_clk);
      end
      beat = {decoder_tag[held], decoder_escalated[held], decoder_bin[held], 1'b1, 1'b1, decoder_generation[held], 2'b00, rand32()};
      beat[37:34] = decoder_generation[held] + 4'd1;
      inject_return(beat);
      beat[37:34] = decoder_generation[held] - 4'd1;
      inject_return(beat);
      beat[37:34] = decoder_generation[held] ^ 4'd8;
      beat[39] = 1'b0;
      inject_return(beat);
      // matched, with neither bit set
      beat[37:34] = decoder_generation[held];
      beat[39:38] = 2'b00;
      inject_return(beat);
      // a contained bin with no job in a decided round
      t = decoder_round[held];
      empty_bin = -1;
      for (int b = 0; b < 8; b++)
        if (empty_bin < 0 && !round_jobs[t % RB][b])
          empty_bin = b;
      if (empty_bin >= 0)
        inject_return({4'(t), 1'b0, 3'(empty_bin), 1'b1, 1'b1, generation, 2'b00, rand32()});
      // a round that has not left the window
      inject_return({4'(n_rounds - 1), 1'b1, 3'(rnd(8)), 1'b1, 1'b1, generation, 2'b00, rand32()});
      inject_return({4'(n_rounds - 2), 1'b0, 3'(rnd(8)), 1'b0, 1'b1, generation, 2'b00, rand32()});
      while (return_q.size() > 0 || return_current_valid)
        @(posedge core_clk);
      repeat (50)
        @(posedge core_clk);
      release_held();
      hold_answers = 1'b0;
      // the same job again once it is answered
      while (decoder_used[held] && decoder_answered[held] == 1'b0)
        @(posedge core_clk);
      repeat (300)
        @(posedge core_clk);
      beat[39:38] = 2'b11;
      inject_return(beat);
    end
    for (int r = 0; r < 4; r++)
      send_round(moderate_round());
    check_registers();
    // a return for a released round
    inject_return({4'(south_next - 1), 1'b1, 3'(0), 1'b1, 1'b1, generation, 2'b00, rand32()});
    for (int r = 0; r < 4; r++)
      send_round(moderate_round());
  endtask

  task automatic test_cancel();
    int base;
    latency_min = 10;
    latency_max = 80;
    inner_random = 1'b1;
    for (int i = 0; i < 10; i++)
      plan[i] = '0;
    send_empty(2);

    // every case once at the default rules, with the outcome the specification gives
    next_round_index(base);
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++)
        if (5 * i + j <= 16)
          scenario(5 * i + j, 2 + 4 * i, 2 + 4 * j, base, 1'b1);
    send_plan();
    next_round_index(base);
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        scenario((4 * i + j + 7) % 17, (i < 2) ? 3 + 4 * i : 7 + 4 * i, (j < 2) ? 3 + 4 * j : 7 + 4 * j, base,
                 1'b1);
    send_plan();

    // the quadrant edges
    next_round_index(base);
    for (int k = 0; k < 6; k++) begin
      seam_scenario(k, 1'b1, (k < 3) ? 1 + 3 * k : 5 + 3 * k, base, 1'b1);
      seam_scenario(k, 1'b0, (k < 3) ? 1 + 3 * k : 5 + 3 * k, base, 1'b1);
    end
    send_plan();
    next_round_index(base);
    plan_event(11, 11, 2);
    plan_event(12, 12, 2);
    plan_expect(1'b1, base, 11, 11, 2, 1);
    plan_expect(1'b1, base, 12, 12, 2, 1);
    plan_event(12, 10, 2);
    plan_expect(1'b1, base, 12, 10, 2, 1);
    plan_expect(1'b1, base, 11, 11, 2, 1);
    plan_event(1, 0, 2);
    plan_event(2, 1, 2);
    plan_expect(1'b1, base, 1, 0, 2, 0);
    plan_expect(1'b1, base, 2, 1, 2, 0);
    plan_event(23, 21, 2);
    plan_event(23, 21, 3);
    plan_expect(1'b1, base, 23, 21, 2, 0);
    plan_event(0, 22, 2);
    plan_event(1, 23, 2);
    plan_expect(1'b1, base, 0, 22, 2, 1);
    plan_event(22, 23, 2);
    plan_event(21, 22, 2);
    plan_expect(1'b1, base, 22, 23, 2, 0);
    send_plan();

    // isolated pairs three sites apart over the patch, whose corrections leave all four
    // partitions at once and meet in the reorder. Both diagonals at all nine offsets set each
    // local flip of the four partitions at least once.
    for (int k = 0; k < 18; k++) begin
      next_round_index(base);
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 8; j++) begin
          int x;
          int y;
          int ax;
          int bx;
          x = k % 3 + 3 * i;
          y = (k / 3) % 3 + 3 * j;
          if (x > 22 || y > 22)
            continue;
          ax = (k < 9) ? x : x + 1;
          bx = (k < 9) ? x + 1 : x;
          plan_event(ax, y, 2);
          plan_event(bx, y + 1, 2);
          if (present(ax, y) && present(bx, y + 1) && owner_of(ax, y) == owner_of(bx, y + 1)) begin
            plan_expect(1'b1, base, ax, y, 2, 0);
            plan_expect(1'b1, base, bx, y + 1, 2, 0);
          end
        end
      send_plan();
    end

    // events on positions that hold no stabilizer: the pair (6, 0) and (7, 1), and lone events on
    // (0, 23) and (11, 23) beside the SE halo. The repeat seven rounds later clears them again.
    next_round_index(base);
    for (int k = 2; k <= 9; k += 7) begin
      plan[k][site(6, 0)] = 1'b1;
      plan[k][site(7, 1)] = 1'b1;
      plan[k][site(0, 23)] = 1'b1;
      plan[k][site(11, 23)] = 1'b1;
      plan_expect(1'b1, base, 6, 0, k, 0);
      plan_expect(1'b1, base, 7, 1, k, 0);
      plan_expect(1'b1, base, 0, 23, k, 1);
      plan_expect(1'b1, base, 11, 23, k, 1);
    end
    send_plan_any_site();
    send_empty(W);

    // a disabled rule cancels nothing, on time-like pairs at every other site and on the lattice
    // of space-like pairs
    set_control(16'h0001);
    next_round_index(base);
    for (int i = 0; i < 10; i++)
      for (int j = 0; j < 10; j++) begin
        int x;
        int y;
        x = (i < 5) ? 2 + 2 * i : 3 + 2 * i;
        y = (j < 5) ? 2 + 2 * j : 3 + 2 * j;
        plan_event(x, y, 2);
        plan_event(x, y, 3);
        plan_expect(1'b1, base, x, y, 2, 1);
        plan_expect(1'b1, base, x, y, 3, 1);
      end
    send_plan();
    set_control(16'h0002);
    next_round_index(base);
    for (int i = 0; i < 7; i++)
      for (int j = 0; j < 7; j++) begin
        plan_event(1 + 3 * i, 1 + 3 * j, 2);
        plan_event(2 + 3 * i, 2 + 3 * j, 2);
        plan_expect(1'b1, base, 1 + 3 * i, 1 + 3 * j, 2, 1);
      end
    send_plan();
    set_control(CONTROL_DEFAULT);

    // time-like pairs on every present site, cancelled, one parity class of positions a plan
    for (int k = 0; k < 4; k++) begin
      next_round_index(base);
      for (int y = k / 2; y < 24; y += 2)
        for (int x = k % 2; x < 24; x += 2) begin
          plan_event(x, y, 2);
          plan_event(x, y, 3);
        end
      plan_expect(1'b1, base, 2 + k % 2, 2 + k / 2, 2, 0);
      plan_expect(1'b1, base, 14 - k % 2, 22 - k / 2, 3, 0);
      send_plan();
    end

    // each rule combination through CONTROL
    begin
      bit [3:0] settings[8] = '{4'h1, 4'h2, 4'h0, 4'h7, 4'h4, 4'h5, 4'h6, 4'h3};
      for (int k = 0; k < 8; k++) begin
        set_control({12'h000, settings[k]});
        next_round_index(base);
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++)
            scenario(rnd(17), 2 + 4 * i + (k % 2), 2 + 4 * j + (k / 4), base, 1'b0);
        send_plan();
        for (int k2 = 0; k2 < 4; k2++)
          send_round(error_round(500, 300, 0, 22, 0, 22));
      end
    end

    // rules off from round t + W + 1 while full emit buffers hold back the shift of round t + W.
    // Rounds t - 2 and t - 1 fire on every site and fill both halves, and round t must still be
    // decided with the rules of round t + W.
    set_control(CONTROL_DEFAULT);
    send_empty(W);
    wait_quiet(15000);
    begin
      frame_t holes;
      frame_t pairs;
      frame_t repeats;
      int anchor_x[4] = '{3, 14, 3, 14};
      int anchor_y[4] = '{3, 3, 14, 14};
      int t;

      // space-like pair a, a + (1, 1) and time-like pair on a + (4, 0), quiet around in round t - 1
      holes = '0;
      pairs = '0;
      repeats = '0;
      for (int q = 0; q < 4; q++) begin
        int x;
        int y;
        x = anchor_x[q];
        y = anchor_y[q];
        for (int v = y - 2; v <= y + 3; v++)
          for (int u = x - 2; u <= x + 6; u++)
            holes[site(u, v)] = 1'b1;
        pairs[site(x, y)] = 1'b1;
        pairs[site(x + 1, y + 1)] = 1'b1;
        pairs[site(x + 4, y)] = 1'b1;
        repeats[site(x + 4, y)] = 1'b1;
      end
      next_round_index(t);
      t += 3;
      for (int q = 0; q < 4; q++) begin
        expect_model(t, anchor_x[q], anchor_y[q], 1'b0);
        expect_model(t, anchor_x[q] + 1, anchor_y[q] + 1, 1'b0);
        expect_model(t, anchor_x[q] + 4, anchor_y[q], 1'b0);
      end
      send_round('0);
      send_round(present_sites);
      send_round(present_sites & ~holes);
      send_round(pairs);
      send_round(repeats);
      send_empty(W - 1);

      // n_syn_ready rises again only once the rows of round t + W have left the frame register,
      // so the write reaches the core after that round's boundary
      wait_north();
      repeat (2)
        @(posedge core_clk);
      do
        @(negedge core_clk);
      while (!n_syn_ready);
      ring_write(REG_CONTROL, 16'h0000);

      // round t + 1, which round t + W + 1 decides, has no pair, so either value may apply
      send_round_uncertain('0, 4'h0);
      send_empty(W);
    end
    set_control(CONTROL_DEFAULT);
  endtask

  task automatic test_wrap();
    latency_min = 40;
    latency_max = 160;
    defer_pct = 10;
    early_pct = 10;
    inner_random = 1'b1;
    job_ready_pct = 85;
    for (int r = 0; r < 200; r++) begin
      frame_t events;
      case (r % 16)
        15: events = quadrant_events(2, 60) | quadrant_events(3, 60) | quadrant_events(0, 3) |
                     quadrant_events(1, 3);
        0: events = quadrant_events(0, 40) | quadrant_events(1, 40);
        default: events = error_round(1500, 800, 0, 22, 0, 22);
      endcase
      send_round(events);
    end
  endtask

  task automatic test_dense();
    int first;
    int figure;

    // 100 pairs two steps apart, answered with one record per event
    per_event = 1'b1;
    latency_min = 40;
    latency_max = 150;
    for (int r = 0; r < 8; r++)
      send_round(distance2_pairs(100));
    per_event = 1'b0;

    // a dense quadrant: NW 110 events and SW 90
    latency_min = 60;
    latency_max = 160;
    first = n_rounds;
    for (int r = 0; r < 30; r++)
      send_round(quadrant_events(0, 110) | quadrant_events(2, 90));
    wait_north();
    figure = round_cycles(first + 8, first + 29);
    $display("FIGURE dense_round_cycles %0d", figure);
    if (figure > 110)
      fail($sformatf("dense quadrant (NW 110, SW 90 events): %0d cycles a round, above 110", figure));

    // NW 100 and SE 100 with the decoder near its 2 us bound
    latency_min = 170;
    latency_max = 190;
    first = n_rounds;
    for (int r = 0; r < 30; r++)
      send_round(quadrant_events(0, 100) | quadrant_events(3, 100));
    wait_north();
    figure = round_cycles(first + 8, first + 29);
    $display("FIGURE split_round_cycles %0d", figure);
    if (figure > 110)
      fail($sformatf("NW 100 and SE 100 events at the 2 us decoder: %0d cycles a round, above 110", figure));

    // local records of three partitions in one round and no returned record, so that the three
    // meet only each other at the write port, with each partition left out once. All their
    // records must issue and the round must leave.
    send_empty(W);
    wait_quiet(15000);
    repeat_pct = 0;
    for (int q = 0; q < 4; q++) begin
      send_round(dense_corrections(~(4'b0001 << q)));
      send_empty(W);
      wait_quiet(3000);
    end
    repeat_pct = 10;
  endtask

  task automatic test_seams();
    int r;
    latency_min = 20;
    latency_max = 100;
    inner_random = 1'b1;
    send_empty(2);

    // one error on the NW/NE seam: one escalated job with both events
    next_round_index(r);
    begin
      frame_t events;
      events = '0;
      flip_data(events, 11, 4, basis_of(11, 4));
      expect_cross(r, 8'b0000_0110, 8'b0000_0110);
      expect_model(r, 11, 4, 1);
      expect_model(r, 12, 5, 1);
      send_round(events);
    end
    send_empty(2);

    // one error on the north/south seam
    next_round_index(r);
    begin
      frame_t events;
      events = '0;
      flip_data(events, 5, 11, basis_of(5, 11));
      expect_cross(r, 8'b0010_0001, 8'b0010_0001);
      send_round(events);
    end
    send_empty(2);

    // the corner
    next_round_index(r);
    begin
      frame_t events;
      events = '0;
      flip_data(events, 11, 11, basis_of(11, 11));
      expect_cross(r, 8'b0100_0010, 8'b0100_0010);
      send_round(events);
    end
    send_empty(2);

    // a residual time-like pair in one bin: contained, then escalated by the time link
    next_round_index(r);
    begin
      frame_t events;
      events = '0;
      events[site(3, 3)] = 1'b1;
      expect_cross(r, 8'b0000_0000, 8'b0000_0001);
      expect_cross(r + 1, 8'b0000_0001, 8'b0000_0001);
      expect_model(r, 3, 3, 1);
      expect_model(r + 1, 3, 3, 1);
      send_round(events);
      send_round(events);
      send_round('0);
      events = '0;
      events[site(4, 4)] = 1'b1;
      send_round(events);
    end
    send_empty(2);

    // a deferred correction returned with the next round's job while the later rounds are empty
    next_round_index(r);
    begin
      frame_t events;
      events = '0;
      events[site(8, 8)] = 1'b1;
      events[site(20, 17)] = 1'b1;
      defer_round = r;
      send_round(events);
      send_empty(8);
      wait_quiet(15000);
      defer_round = -1;
      if (deferred_to_empty == 0)
        fail("bench: the deferred correction did not go out with an empty round's job");
    end

    // seam errors at random
    for (int k = 0; k < 24; k++) begin
      frame_t events;
      events = '0;
      for (int j = 0; j < 23; j++) begin
        if (rnd(100) < 12)
          flip_data(events, 11, j, rnd(2));
        if (rnd(100) < 12)
          flip_data(events, j, 11, rnd(2));
      end
      send_round(events);
    end
  endtask

  task automatic test_slow_decoder();
    int first;
    latency_min = 200;
    latency_max = 420;
    first = n_rounds;
    for (int r = 0; r < 40; r++)
      send_round(quadrant_events(0, 100) | quadrant_events(3, 100));
    wait_north();
    $display("FIGURE slow_round_cycles %0d", round_cycles(first + 8, first + 39));
    if (north_stall_cycles == 0)
      fail("bench: the north port never stalled behind the slow decoder");
  endtask

  // hold the answers until round 1 has its bin 3 job out
  task automatic generation_epoch();
    frame_t events;
    hold_answers = 1'b1;
    measurement_carry = '0;
    send_round(error_round(500, 300, 0, 16, 0, 22));
    events = error_round(300, 200, 0, 16, 0, 22);
    events[site(20, 5)] = 1'b1;
    events[site(19, 4)] = 1'b0;
    events[site(21, 4)] = 1'b0;
    events[site(19, 6)] = 1'b0;
    events[site(21, 6)] = 1'b0;
    send_round(events);
    for (int r = 0; r < W; r++)
      send_round('0);
    while (!round_job_opened[1][3])
      @(posedge core_clk);
  endtask

  task automatic test_generations();
    bit [3:0] first_gen;
    bit [15:0] value;
    latency_min = 20;
    latency_max = 80;
    inner_random = 1'b1;
    first_gen = generation;
    set_control(16'h0001);

    // two epochs whose round 1 bin 3 job is outstanding at the reset
    for (int k = 0; k < 2; k++) begin
      generation_epoch();
      core_reset(4);
      discard_held(epoch - 1);
    end

    // third epoch: the answers from before one and two resets are stale
    generation_epoch();
    inject_return({4'd1, 1'b0, 3'd3, 1'b1, 1'b1, first_gen, 2'b00, make_record(4'd1, 0, 3, 1, 12'h0F0)});
    inject_return({4'd1, 1'b0, 3'd3, 1'b1, 1'b1, first_gen + 4'd1, 2'b00,
                   make_record(4'd1, 1, 5, 1, 12'h00F)});
    while (return_q.size() > 0 || return_current_valid)
      @(posedge core_clk);
    repeat (100)
      @(posedge core_clk);
    release_held();
    hold_answers = 1'b0;
    for (int r = 0; r < 6; r++)
      send_round(error_round(600, 400, 0, 22, 0, 22));
    check_registers();

    // thirteen quick resets, each read back in STATUS
    for (int k = 3; k < 16; k++) begin
      core_reset(3);
      repeat (20)
        @(posedge ring_clk);
      ring_read(REG_STATUS, value);
    end

    // fifteen resets after the first epoch
    generation_epoch();
    inject_return({4'd1, 1'b0, 3'd3, 1'b1, 1'b1, first_gen, 2'b00, make_record(4'd1, 0, 7, 0, 12'h801)});
    while (return_q.size() > 0 || return_current_valid)
      @(posedge core_clk);
    repeat (100)
      @(posedge core_clk);
    release_held();
    hold_answers = 1'b0;
    if (generation != first_gen + 4'd15)
      fail("bench: generation count off");
    for (int r = 0; r < 6; r++)
      send_round(error_round(600, 400, 0, 22, 0, 22));
  endtask


  initial begin
    bit [15:0] value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++)
      void'(rand32());
    present_sites = present_mask();
    for (int s = 0; s < JP; s++)
      decoder_used[s] = 1'b0;
    for (int q = 0; q < 4; q++)
      quad_residual[q] = 0;

    // power-up reset of both domains
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_assert();
    core_resets = 0;
    // the outputs are judged once the reset has acted, from the second edge of each clock.
    // Written in sequence, not as a fork: the simulator's split output loses a fork's join
    // here, and the ring's checks then start a few core cycles later, which loses nothing.
    repeat (2)
      @(posedge core_clk);
    port_checks = 1'b1;
    repeat (2)
      @(posedge ring_clk);
    ring_port_checks = 1'b1;
    repeat (10)
      @(posedge core_clk);
    @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
    repeat (2)
      @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    core_release_ps = now_ps();
    control_ready_ps = now_ps() + 17 * RING_PS;
    repeat (20)
      @(posedge ring_clk);

    ring_read(REG_ID, value);
    ring_read(REG_CONTROL, value);
    ring_read(REG_STATUS, value);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "errors": test_errors();
      "cancel": test_cancel();
      "wrap": test_wrap();
      "dense": test_dense();
      "seams": test_seams();
      "slow_decoder": test_slow_decoder();
      "generations": test_generations();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
