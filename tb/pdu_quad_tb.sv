`timescale 1ns/1ps

module pdu_quad_tb;

  import pdu_tb_pkg::*;

  localparam int SIZE = 13;
  localparam int RB = 16;
  localparam int AHEAD = 16;

  // clock, reset and ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [1:0]  quadrant = 2'd0;
  logic [2:0]  rule_enable = 3'b011;
  logic        syn_valid = 1'b0;
  logic        syn_ready;
  logic [12:0] syn_data = '0;
  logic        syn_last = 1'b0;
  logic [3:0]  syn_tag = '0;
  logic        evt_valid;
  logic        evt_ready = 1'b1;
  logic [1:0]  evt_keep;
  logic [63:0] evt_data;
  logic        evt_last;
  logic        cor_valid;
  logic        cor_ready = 1'b1;
  logic        cor_keep;
  logic [31:0] cor_data;
  logic        cor_last;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  pdu_quad dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .quadrant    (quadrant),
    .rule_enable (rule_enable),
    .syn_valid   (syn_valid),
    .syn_ready   (syn_ready),
    .syn_data    (syn_data),
    .syn_last    (syn_last),
    .syn_tag     (syn_tag),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_keep    (evt_keep),
    .evt_data    (evt_data),
    .evt_last    (evt_last),
    .cor_valid   (cor_valid),
    .cor_ready   (cor_ready),
    .cor_keep    (cor_keep),
    .cor_data    (cor_data),
    .cor_last    (cor_last),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string  test_name = "quadrant";
  int     seed = 1;
  int     quadrant_value = 0;
  real    period_ns = 9.09;
  longint cycle = 0;
  int     errors = 0;
  longint last_activity = 0;
  bit     finishing = 1'b0;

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

  // window geometry
  int     x0 = 0;
  int     y0 = 0;
  frame_t window_sites = '0;
  frame_t owned_sites = '0;

  function automatic int window_site(int c, int r);
    return site(x0 + c, y0 + r);
  endfunction

  function automatic bit in_window(int c, int r);
    return c >= 0 && c < SIZE && r >= 0 && r < SIZE;
  endfunction

  function automatic void set_quadrant(int q);
    x0 = 11 * (q % 2);
    y0 = 11 * (q / 2);
    window_sites = '0;
    owned_sites = '0;
    for (int r = 0; r < SIZE; r++)
      for (int c = 0; c < SIZE; c++) begin
        window_sites[window_site(c, r)] = 1'b1;
        if (owner_of(x0 + c, y0 + r) == q)
          owned_sites[window_site(c, r)] = 1'b1;
      end
  endfunction

  // records
  function automatic bit [31:0] event_record(bit [3:0] tag, int x, int y);
    bit [31:0] r;
    r = '0;
    r[31:28] = tag;
    r[25] = 1'(basis_of(x, y));
    r[24:20] = 5'(y);
    r[19:15] = 5'(x);
    return r;
  endfunction

  function automatic bit [31:0] correction_record(bit [3:0] tag, int basis, int row, int half, bit [11:0] mask);
    bit [31:0] r;
    r = '0;
    r[31:28] = tag;
    r[27:26] = 2'b01;
    r[25] = 1'(basis);
    r[24:20] = 5'(row);
    r[19] = 1'(half);
    r[11:0] = mask;
    return r;
  endfunction

  // reference model of the partition
  bit        reference_pending = 1'b1;
  frame_t    previous = '0;
  int        n_rounds = 0;
  frame_t    round_raw[RB];
  frame_t    round_live[RB];
  bit [3:0]  round_tag[RB];

  bit [31:0] evt_expect[$];
  int        evt_round_len[$];
  int        evt_round_number[$];
  int        evt_pos = 0;
  bit [31:0] cor_expect[$];
  int        cor_round_len[$];
  int        cor_round_number[$];
  int        cor_pos = 0;

  // statistics and coverage of the bench itself
  int     rounds_decided = 0;
  int     rounds_total = 0;
  int     events_expected = 0;
  int     records_expected = 0;
  int     empty_event_rounds = 0;
  int     empty_correction_rounds = 0;
  int     rule_mattered = 0;
  int     resets = 0;
  int     resets_holding = 0;
  int     resets_mid_round = 0;
  int     first_cycle_offers = 0;
  int     evt_beats = 0;
  int     cor_beats = 0;
  int     evt_stalls = 0;
  int     cor_stalls = 0;
  int     ready_low_rows = 0;

  function automatic void model_decide(int t, bit [2:0] rules);
    frame_t raw[W + 2];
    frame_t residual;
    frame_t clear_next;
    bit [11:0] words[WORDS];
    int count;
    int half;
    bit [3:0] tag;

    raw[0] = (t >= 1) ? round_raw[(t - 1) % RB] : '0;
    for (int k = 0; k <= W; k++)
      raw[k + 1] = round_raw[(t + k) % RB];
    decide(raw, round_live[t % RB], rules[0], rules[1], residual, clear_next, words);

    // how often a disabled rule changes the outcome
    if (rules[1:0] != 2'b11) begin
      frame_t residual_all;
      frame_t clear_all;
      bit [11:0] words_all[WORDS];
      decide(raw, round_live[t % RB], 1'b1, 1'b1, residual_all, clear_all, words_all);
      if ((residual_all & owned_sites) != (residual & owned_sites))
        rule_mattered++;
    end

    round_live[(t + 1) % RB] &= ~clear_next;
    tag = round_tag[t % RB];
    rounds_decided++;

    count = 0;
    for (int r = 0; r < SIZE; r++)
      for (int c = 0; c < SIZE; c++)
        if (owned_sites[window_site(c, r)] && residual[window_site(c, r)]) begin
          evt_expect.push_back(event_record(tag, x0 + c, y0 + r));
          count++;
        end
    evt_round_len.push_back(count);
    evt_round_number.push_back(t);
    events_expected += count;
    if (count == 0)
      empty_event_rounds++;

    half = x0 / 11;
    count = 0;
    for (int row = 0; row < 23; row++)
      for (int b = 0; b < 2; b++) begin
        int w;
        w = word_index(b, row, half);
        if (words[w] != 0) begin
          cor_expect.push_back(correction_record(tag, b, row, half, words[w]));
          count++;
        end
        if (words[word_index(b, row, 1 - half)] != 0)
          fail($sformatf("bench: round %0d has a flip in the other half (basis %0d row %0d)", t, b, row));
      end
    cor_round_len.push_back(count);
    cor_round_number.push_back(t);
    records_expected += count;
    if (count == 0)
      empty_correction_rounds++;
  endfunction

  // a round whose 13 rows are all in
  function automatic void model_round(frame_t syndrome, bit [3:0] tag, bit [2:0] rules);
    int n;
    if (reference_pending) begin
      previous = syndrome;
      reference_pending = 1'b0;
      return;
    end
    n = n_rounds;
    n_rounds++;
    rounds_total++;
    round_raw[n % RB] = (syndrome ^ previous) & window_sites;
    round_live[n % RB] = round_raw[n % RB];
    round_tag[n % RB] = tag;
    previous = syndrome;
    if (n >= W)
      model_decide(n - W, rules);
  endfunction

  // stimulus of planned isolated pairs, guard events and noise
  frame_t plan_events[AHEAD];
  frame_t plan_reserved[AHEAD];
  int     gen_index = 0;
  int     sweep = 0;
  int     pair_attempts = 4;
  int     guard_pct = 15;
  int     noise_quiet_pct = 55;
  int     noise_dense_pct = 10;
  int     noise_rows_pct = 10;
  int     noise_medium_pct = 10;

  function automatic frame_t region_of(int c, int r);
    frame_t m;
    int nx[5];
    int ny[5];
    m = '0;
    neighbourhood(c, r, nx, ny);
    for (int i = 0; i < 5; i++)
      if (in_window(nx[i], ny[i]))
        m[window_site(nx[i], ny[i])] = 1'b1;
    return m;
  endfunction

  // kind 0 pairs (c, r) with (c + 1, r + 1), kind 1 with (c - 1, r + 1), kind 2 is (c, r) in two rounds
  function automatic bit try_pair(int kind, int c, int r, int t);
    int bc;
    int br;
    int a;
    int b;
    frame_t region;
    bc = (kind == 0) ? c + 1 : (kind == 1) ? c - 1 : c;
    br = (kind == 2) ? r : r + 1;
    if (!in_window(c, r) || !in_window(bc, br))
      return 1'b0;
    a = window_site(c, r);
    b = window_site(bc, br);
    region = region_of(c, r) | region_of(bc, br);
    for (int k = t - 1; k <= t + W; k++)
      if ((plan_events[k % AHEAD] & region) != '0)
        return 1'b0;
    if (plan_reserved[t % AHEAD][a] || plan_reserved[t % AHEAD][b])
      return 1'b0;
    if (kind == 2 && plan_reserved[(t + 1) % AHEAD][a])
      return 1'b0;
    plan_events[t % AHEAD][a] = 1'b1;
    if (kind == 2)
      plan_events[(t + 1) % AHEAD][a] = 1'b1;
    else
      plan_events[t % AHEAD][b] = 1'b1;
    for (int k = t - 1; k <= t + W; k++)
      plan_reserved[k % AHEAD] |= region;

    // a guard event, in a visible round or just outside them
    if (chance(guard_pct)) begin
      int gc;
      int gr;
      int k;
      gc = c - 1 + rnd(4);
      gr = r - 1 + rnd(4);
      k = t - 2 + rnd(W + 4);
      if (in_window(gc, gr))
        plan_events[k % AHEAD][window_site(gc, gr)] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic frame_t random_window(int pct);
    frame_t f;
    f = '0;
    for (int p = 0; p < 576; p++)
      if (window_sites[p] && chance(pct))
        f[p] = 1'b1;
    return f;
  endfunction

  function automatic frame_t next_events();
    frame_t events;
    int k;
    int mode;
    k = gen_index;
    gen_index++;

    // pairs decided at round k + 2, the first at the next place of a sweep over every site and kind
    for (int i = 0; i < pair_attempts; i++) begin
      if (i == 0) begin
        void'(try_pair((sweep / 169) % 3, (sweep % 169) % SIZE, (sweep % 169) / SIZE, k + 2));
        sweep++;
      end else begin
        int tries;
        tries = 0;
        while (tries < 4 && !try_pair(rnd(3), rnd(SIZE), rnd(SIZE), k + 2))
          tries++;
      end
    end

    events = plan_events[k % AHEAD];
    mode = rnd(100);
    if (mode < noise_quiet_pct) begin
      repeat (rnd(3)) begin
        int p;
        p = window_site(rnd(SIZE), rnd(SIZE));
        if (!plan_reserved[k % AHEAD][p])
          events[p] = ~events[p];
      end
    end else if (mode < noise_quiet_pct + noise_medium_pct) begin
      repeat (5 + rnd(20))
        events[window_site(rnd(SIZE), rnd(SIZE))] = 1'b1;
    end else if (mode < noise_quiet_pct + noise_medium_pct + noise_dense_pct) begin
      events |= random_window(20 + rnd(60));
    end else if (mode < noise_quiet_pct + noise_medium_pct + noise_dense_pct + noise_rows_pct) begin
      repeat (1 + rnd(3)) begin
        int line;
        line = rnd(SIZE);
        for (int i = 0; i < SIZE; i++)
          if (rnd(2) == 0)
            events[window_site(i, line)] = 1'b1;
          else
            events[window_site(line, i)] = 1'b1;
      end
    end
    plan_events[k % AHEAD] = '0;
    plan_reserved[k % AHEAD] = '0;
    return events & window_sites;
  endfunction

  // model and stimulus state cleared by a core reset
  bit       row_active = 1'b0;
  bit       row_presented = 1'b0;
  int       row_index = 0;
  frame_t   row_frame = '0;
  bit [3:0] row_tag = '0;
  bit       traffic_on = 1'b0;
  bit       in_reset = 1'b0;

  function automatic void reset_model();
    reference_pending = 1'b1;
    previous = '0;
    n_rounds = 0;
    for (int s = 0; s < RB; s++) begin
      round_raw[s] = '0;
      round_live[s] = '0;
      round_tag[s] = '0;
    end
    evt_expect.delete();
    evt_round_len.delete();
    evt_round_number.delete();
    evt_pos = 0;
    cor_expect.delete();
    cor_round_len.delete();
    cor_round_number.delete();
    cor_pos = 0;
    for (int s = 0; s < AHEAD; s++) begin
      plan_events[s] = '0;
      plan_reserved[s] = '0;
    end
    gen_index = 0;
    row_active = 1'b0;
    row_presented = 1'b0;
  endfunction

  function automatic void start_round();
    row_active = 1'b1;
    row_presented = 1'b0;
    row_index = 0;
    row_tag = 4'(rnd(16));
    if (reference_pending)
      row_frame = random_window(50);
    else
      row_frame = previous ^ next_events();
  endfunction

  function automatic bit [12:0] row_bits(int r);
    bit [12:0] bits;
    for (int c = 0; c < SIZE; c++)
      bits[c] = row_frame[window_site(c, r)];
    return bits;
  endfunction

  // output checks
  function automatic string describe_event(bit [31:0] r);
    return $sformatf("%h (tag %0d kind %0d basis %0d y %0d x %0d low %h)", r, r[31:28], r[27:26], r[25],
                     r[24:20], r[19:15], r[14:0]);
  endfunction

  function automatic string describe_correction(bit [31:0] r);
    return $sformatf("%h (tag %0d kind %0d basis %0d row %0d half %0d zero %h mask %h)", r, r[31:28], r[27:26],
                     r[25], r[24:20], r[19], r[18:12], r[11:0]);
  endfunction

  function automatic void event_beat();
    int len;
    int lanes;
    last_activity = cycle;
    evt_beats++;
    if (evt_round_len.size() == 0) begin
      fail($sformatf("event beat (keep %b last %0d data %h) while no decided round is due", evt_keep, evt_last,
                     evt_data));
      return;
    end
    len = evt_round_len[0];
    if (len == 0) begin
      if (evt_keep != 2'b00 || !evt_last)
        fail($sformatf("round %0d has no residual event: expected one beat with keep 00 and last, seen keep %b last %0d",
                       evt_round_number[0], evt_keep, evt_last));
    end else begin
      if (evt_keep == 2'b00 || evt_keep == 2'b10)
        fail($sformatf("round %0d event beat with keep %b", evt_round_number[0], evt_keep));
      lanes = (evt_keep == 2'b11) ? 2 : int'(evt_keep[0]);
      for (int i = 0; i < lanes; i++) begin
        if (evt_pos >= len) begin
          fail($sformatf("round %0d: event record %s beyond the %0d expected", evt_round_number[0],
                         describe_event(evt_data[32 * i +: 32]), len));
        end else begin
          if (evt_data[32 * i +: 32] != evt_expect[0])
            fail($sformatf("round %0d event %0d of %0d, lane %0d: expected %s, seen %s", evt_round_number[0], evt_pos,
                           len, i, describe_event(evt_expect[0]), describe_event(evt_data[32 * i +: 32])));
          void'(evt_expect.pop_front());
          evt_pos++;
        end
      end
      if (evt_last != (evt_pos == len))
        fail($sformatf("round %0d: evt_last %0d after %0d of %0d events", evt_round_number[0], evt_last, evt_pos, len));
    end
    if (evt_last) begin
      for (int i = evt_pos; i < len; i++)
        void'(evt_expect.pop_front());
      void'(evt_round_len.pop_front());
      void'(evt_round_number.pop_front());
      evt_pos = 0;
    end
  endfunction

  function automatic void correction_beat();
    int len;
    last_activity = cycle;
    cor_beats++;
    if (cor_round_len.size() == 0) begin
      fail($sformatf("correction beat (keep %0d last %0d data %h) while no decided round is due", cor_keep, cor_last,
                     cor_data));
      return;
    end
    len = cor_round_len[0];
    if (len == 0) begin
      if (cor_keep || !cor_last)
        fail($sformatf("round %0d has no local correction: expected one beat with keep 0 and last, seen keep %0d last %0d",
                       cor_round_number[0], cor_keep, cor_last));
    end else if (!cor_keep) begin
      fail($sformatf("round %0d correction beat without a record after %0d of %0d (last %0d)", cor_round_number[0],
                     cor_pos, len, cor_last));
    end else if (cor_pos >= len) begin
      fail($sformatf("round %0d: correction record %s beyond the %0d expected", cor_round_number[0],
                     describe_correction(cor_data), len));
    end else begin
      if (cor_data != cor_expect[0])
        fail($sformatf("round %0d correction %0d of %0d: expected %s, seen %s", cor_round_number[0], cor_pos, len,
                       describe_correction(cor_expect[0]), describe_correction(cor_data)));
      void'(cor_expect.pop_front());
      cor_pos++;
      if (cor_last != (cor_pos == len))
        fail($sformatf("round %0d: cor_last %0d after %0d of %0d records", cor_round_number[0], cor_last, cor_pos, len));
    end
    if (cor_last) begin
      for (int i = cor_pos; i < len; i++)
        void'(cor_expect.pop_front());
      void'(cor_round_len.pop_front());
      void'(cor_round_number.pop_front());
      cor_pos = 0;
    end
  endfunction

  // agent settings, changed by the phases
  int evt_ready_pct = 100;
  int cor_ready_pct = 100;
  int syn_gap_pct = 0;
  int rule_change_pct = 20;
  int rule_on_pct = 75;

  bit        low_prev = 1'b0;
  bit        evt_hold = 1'b0;
  bit [66:0] evt_hold_value = '0;
  bit        cor_hold = 1'b0;
  bit [33:0] cor_hold_value = '0;
  bit        ready_hold = 1'b0;

  // syn_ready after row 12, counted from the last core reset
  int        after_rounds = 0;
  bit        after_reference = 1'b1;
  int        after_event_lasts = 0;
  int        after_correction_lasts = 0;
  bit        after_due = 1'b0;
  int        after_due_round = 0;
  int        after_due_decided = 0;
  int        after_due_whole = 0;
  int        after_armed = 0;
  int        after_armed_oldest = 0;

  // while at most one decided round has yet to leave both ports whole, the emit buffer has a free
  // half and syn_ready stays high after row 12. a last mark counts from the cycle after it is taken.
  function automatic void ready_after_last();
    int decided;
    int whole;
    if (!core_rst_n) begin
      after_rounds = 0;
      after_reference = 1'b1;
      after_event_lasts = 0;
      after_correction_lasts = 0;
      after_due = 1'b0;
      return;
    end

    if (after_due && !syn_ready)
      fail($sformatf("dut: syn_ready fell in the cycle after row 12 of %s (decided %0d, out whole on both ports %0d)",
                     (after_due_round < 0) ? "the reference round" : $sformatf("round %0d after reset", after_due_round),
                     after_due_decided, after_due_whole));
    after_due = 1'b0;

    // the reference round loads the previous syndrome only, and round n is decided when round n + W comes in
    if (syn_valid && syn_ready && syn_last) begin
      decided = (after_rounds > pdu_params_pkg::WINDOW_ROUNDS) ? after_rounds - pdu_params_pkg::WINDOW_ROUNDS : 0;
      whole = (after_event_lasts < after_correction_lasts) ? after_event_lasts : after_correction_lasts;
      if (decided - whole <= 1) begin
        after_due = 1'b1;
        after_due_round = after_reference ? -1 : after_rounds;
        after_due_decided = decided;
        after_due_whole = whole;
        after_armed++;
        if (after_rounds >= pdu_params_pkg::WINDOW_ROUNDS)
          after_armed_oldest++;
      end
      if (after_reference)
        after_reference = 1'b0;
      else
        after_rounds++;
    end
    if (evt_valid && evt_ready && evt_last)
      after_event_lasts++;
    if (cor_valid && cor_ready && cor_last)
      after_correction_lasts++;
  endfunction

  // clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    ready_after_last();

    // ports in reset
    if (!core_rst_n) begin
      if (syn_ready)
        fail("syn_ready high during core reset");
      if (evt_valid)
        fail("evt_valid high during core reset");
      if (cor_valid)
        fail("cor_valid high during core reset");
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_model();
      end
    end else if (low_prev) begin
      in_reset = 1'b0;
      if (syn_valid)
        first_cycle_offers++;
    end

    // valid held with its data until taken, and syn_ready held until a last row is taken
    if (core_rst_n && !low_prev) begin
      if (evt_hold && (!evt_valid || {evt_keep, evt_last, evt_data} != evt_hold_value))
        fail($sformatf("event beat changed before it was taken: %h, then valid %0d %h", evt_hold_value, evt_valid,
                       {evt_keep, evt_last, evt_data}));
      if (cor_hold && (!cor_valid || {cor_keep, cor_last, cor_data} != cor_hold_value))
        fail($sformatf("correction beat changed before it was taken: %h, then valid %0d %h", cor_hold_value,
                       cor_valid, {cor_keep, cor_last, cor_data}));
      if (ready_hold && !syn_ready)
        fail("syn_ready fell without a row with syn_last taken");
    end
    evt_hold = core_rst_n && evt_valid && !evt_ready;
    evt_hold_value = {evt_keep, evt_last, evt_data};
    cor_hold = core_rst_n && cor_valid && !cor_ready;
    cor_hold_value = {cor_keep, cor_last, cor_data};
    ready_hold = core_rst_n && syn_ready && !(syn_valid && syn_last);
    if (evt_hold)
      evt_stalls++;
    if (cor_hold)
      cor_stalls++;
    if (core_rst_n && !syn_ready && syn_valid)
      ready_low_rows++;

    // transfers
    if (core_rst_n) begin
      if (evt_valid && evt_ready)
        event_beat();
      if (cor_valid && cor_ready)
        correction_beat();
      if (syn_valid && syn_ready) begin
        last_activity = cycle;
        if (!row_active || !row_presented) begin
          fail("bench: row taken that the bench did not offer");
        end else begin
          row_presented = 1'b0;
          if (row_index == 12) begin
            model_round(row_frame, row_tag, rule_enable);
            row_active = 1'b0;
          end else begin
            row_index++;
          end
        end
      end
    end
    low_prev = !core_rst_n;

    // rows, offered through a reset so that the first cycle after it has one
    if (!row_active && (traffic_on || reference_pending))
      start_round();
    if (row_active && !row_presented && (!core_rst_n || !chance(syn_gap_pct)))
      row_presented = 1'b1;
    syn_valid <= row_presented;
    syn_data <= row_presented ? row_bits(row_index) : 13'(rand32());
    syn_last <= row_presented ? (row_index == 12) : 1'(rnd(2));
    syn_tag <= row_active ? row_tag : 4'(rnd(16));

    if (chance(rule_change_pct))
      rule_enable <= {1'(rnd(2)), chance(rule_on_pct), chance(rule_on_pct)};
    evt_ready <= !core_rst_n || chance(evt_ready_pct);
    cor_ready <= !core_rst_n || chance(cor_ready_pct);
  end

  // watchdog
  initial begin
    forever begin
      repeat (1000)
        @(posedge core_clk);
      if (!finishing && cycle - last_activity > 5000) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", cycle - last_activity));
        $error("bench hang");
        $finish;
      end
      if (cycle > 300000) begin
        fail("watchdog: run too long");
        $error("bench run too long");
        $finish;
      end
    end
  end

  // sequence
  task automatic core_reset(int hold_cycles);
    @(posedge core_clk);
    #(period_ns * (0.1 + 0.8 * real'(rnd(1000)) / 1000.0));
    core_rst_n = 1'b0;
    resets++;
    repeat (hold_cycles)
      @(posedge core_clk);
    // the reset comes synchronized, so it ends just after an edge
    #(period_ns * 0.2);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_rounds(int count);
    int target;
    target = rounds_total + count;
    while (rounds_total < target && !finishing)
      @(posedge core_clk);
  endtask

  // a reset at a moment that the phase picks
  task automatic reset_in_traffic();
    int kind;
    int waited;
    kind = rnd(4);
    waited = 0;
    case (kind)
      0: begin
        while (!(evt_valid && !evt_ready) && waited < 3000) begin
          @(posedge core_clk);
          waited++;
        end
        if (evt_valid && !evt_ready)
          resets_holding++;
      end
      1: begin
        while (!(cor_valid && !cor_ready) && waited < 3000) begin
          @(posedge core_clk);
          waited++;
        end
        if (cor_valid && !cor_ready)
          resets_holding++;
      end
      2: begin
        while (!(row_active && row_index > 0 && !reference_pending) && waited < 3000) begin
          @(posedge core_clk);
          waited++;
        end
        resets_mid_round++;
      end
      default:
        repeat (rnd(200))
          @(posedge core_clk);
    endcase
    core_reset(1 + rnd(4));
  endtask

  task automatic phase(int rounds);
    int choice;
    choice = rnd(8);
    case (choice)
      0: begin
        evt_ready_pct = 100;
        cor_ready_pct = 100;
      end
      1: begin
        evt_ready_pct = 50;
        cor_ready_pct = 50;
      end
      2: begin
        evt_ready_pct = 15;
        cor_ready_pct = 90;
      end
      3: begin
        evt_ready_pct = 90;
        cor_ready_pct = 15;
      end
      4: begin
        evt_ready_pct = 8;
        cor_ready_pct = 8;
      end
      default: begin
        evt_ready_pct = 30 + rnd(71);
        cor_ready_pct = 30 + rnd(71);
      end
    endcase
    syn_gap_pct = (rnd(3) == 0) ? 0 : rnd(40);
    case (rnd(4))
      0: begin
        rule_change_pct = 0;
        rule_enable <= 3'b011;
      end
      1: begin
        rule_change_pct = 3;
        rule_on_pct = 50;
      end
      default: begin
        rule_change_pct = 10 + rnd(60);
        rule_on_pct = 60 + rnd(30);
      end
    endcase
    if (rnd(5) == 0) begin
      pair_attempts = 8 + rnd(8);
      noise_quiet_pct = 90;
      noise_medium_pct = 0;
      noise_dense_pct = 5;
      noise_rows_pct = 0;
    end else begin
      pair_attempts = 1 + rnd(6);
      noise_quiet_pct = 40 + rnd(40);
      noise_medium_pct = rnd(15);
      noise_dense_pct = rnd(12);
      noise_rows_pct = rnd(12);
    end

    if (rnd(2) == 0) begin
      int lead;
      lead = rnd(rounds);
      wait_rounds(lead);
      reset_in_traffic();
      wait_rounds(rounds - lead);
    end else begin
      wait_rounds(rounds);
    end
  endtask

  task automatic finish_run();
    int waited;
    traffic_on = 1'b0;
    while (row_active || reference_pending)
      @(posedge core_clk);
    evt_ready_pct = 100;
    cor_ready_pct = 100;
    waited = 0;
    while ((evt_round_len.size() > 0 || cor_round_len.size() > 0) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (evt_round_len.size() > 0 || cor_round_len.size() > 0)
      fail($sformatf("%0d event and %0d correction rounds never left", evt_round_len.size(), cor_round_len.size()));
    repeat (100)
      @(posedge core_clk);
    finishing = 1'b1;

    // the bench must have reached what it is for
    if (rule_mattered == 0)
      fail("bench: no round where a disabled rule changed the outcome");
    if (resets_holding == 0 || resets_mid_round == 0 || first_cycle_offers == 0)
      fail("bench: the resets missed a held output, a round in flight or the first cycle after");
    if (evt_stalls == 0 || cor_stalls == 0 || ready_low_rows == 0)
      fail("bench: no back-pressure on an output or no row held by syn_ready");
    if (after_armed == 0)
      fail("bench: no row 12 taken with a free emit buffer, so syn_ready after it was never checked");
    $display("summary [%s]: quadrant %0d, %0d rounds in, %0d decided (%0d and %0d without events or corrections), %0d residual events, %0d correction records, %0d decisions changed by a disabled rule, %0d resets (%0d holding an output, %0d in a round), %0d event and %0d correction beats, %0d cycles",
             test_name, quadrant_value, rounds_total, rounds_decided, empty_event_rounds, empty_correction_rounds,
             events_expected, records_expected, rule_mattered, resets, resets_holding, resets_mid_round, evt_beats,
             cor_beats, cycle);
    $display("summary [%s]: syn_ready after row 12 checked %0d times, %0d of them with a valid oldest round",
             test_name, after_armed, after_armed_oldest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d failures", test_name, errors);
      $error("bench failures");
    end
    $finish;
  endtask

  initial begin
    int phases;
    if ($value$plusargs("quadrant=%d", quadrant_value))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    test_name = $sformatf("quadrant=%0d,seed=%0d", quadrant_value, seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++)
      void'(rand32());
    quadrant = 2'(quadrant_value);
    set_quadrant(quadrant_value);
    reset_model();

    // power-up reset
    #1.0;
    core_rst_n = 1'b0;
    repeat (4)
      @(posedge core_clk);
    #(period_ns * 0.2);
    core_rst_n = 1'b1;
    traffic_on = 1'b1;

    phases = 100;
    for (int k = 0; k < phases; k++)
      phase(20 + rnd(50));
    finish_run();
  end

endmodule
