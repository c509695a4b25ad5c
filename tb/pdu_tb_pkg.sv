`timescale 1ns/1ps

package pdu_tb_pkg;

  localparam int W = 5;
  localparam int WORDS = 92;
  localparam logic [5:0] NODE = 6'h01;
  localparam logic [15:0] ID_VALUE = 16'h50D1;
  localparam logic [15:0] CONTROL_DEFAULT = 16'h0003;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_ROUNDS = 8'h11;
  localparam logic [7:0] REG_FRAMING = 8'h12;
  localparam logic [7:0] REG_STALE = 8'h13;
  localparam logic [7:0] REG_UNMATCHED = 8'h14;
  localparam logic [7:0] REG_MERGED = 8'h15;

  localparam logic [1:0] CMD_RESET = 2'b00;
  localparam logic [1:0] CMD_READ = 2'b01;
  localparam logic [1:0] CMD_WRITE = 2'b10;
  localparam logic [1:0] CMD_RESPONSE = 2'b11;

  typedef bit [575:0] frame_t;

  // grid
  function automatic int site(int x, int y);
    return 24 * y + x;
  endfunction

  function automatic bit inside_patch(int x, int y);
    return x >= 0 && x <= 23 && y >= 0 && y <= 23;
  endfunction

  function automatic bit present(int x, int y);
    if (!inside_patch(x, y))
      return 1'b0;
    if (x >= 1 && x <= 22 && y >= 1 && y <= 22)
      return 1'b1;
    if ((y == 0 || y == 23) && x >= 1 && x <= 22)
      return ((x + y) % 2) == 1;
    if ((x == 0 || x == 23) && y >= 1 && y <= 22)
      return ((x + y) % 2) == 0;
    return 1'b0;
  endfunction

  function automatic frame_t present_mask();
    frame_t mask = '0;
    for (int p = 0; p < 576; p++)
      if (present(p % 24, p / 24))
        mask[p] = 1'b1;
    return mask;
  endfunction

  function automatic int basis_of(int x, int y);
    return (x + y) % 2;
  endfunction

  function automatic int owner_of(int x, int y);
    return 2 * int'(y >= 12) + int'(x >= 12);
  endfunction

  function automatic int bin_of(int x, int y);
    return 4 * int'(y >= 12) + x / 6;
  endfunction

  function automatic int byte_of(int x, int y);
    return (y % 12) * 6 + x % 6;
  endfunction

  function automatic int bin_x(int b, int index);
    return 6 * (b % 4) + index % 6;
  endfunction

  function automatic int bin_y(int b, int index);
    return 12 * (b / 4) + index / 6;
  endfunction

  function automatic int word_index(int b, int row, int half);
    return b * 46 + row * 2 + half;
  endfunction

  function automatic bit event_at(frame_t f, int x, int y);
    if (!inside_patch(x, y))
      return 1'b0;
    return f[site(x, y)];
  endfunction

  // records
  function automatic bit [31:0] south_word(bit [3:0] tag, int w, bit [11:0] mask);
    bit [31:0] r = '0;
    r[31:28] = tag;
    r[27:26] = 2'b01;
    r[25] = 1'(w / 46);
    r[24:20] = 5'((w % 46) / 2);
    r[19] = 1'(w % 2);
    r[11:0] = mask;
    return r;
  endfunction

  function automatic bit [31:0] round_end(bit [3:0] tag);
    return {tag, 2'b11, 26'd0};
  endfunction

  // neighbourhood N[s] as coordinate lists: s first, then its diagonal neighbours
  function automatic void neighbourhood(int x, int y, output int nx[5], output int ny[5]);
    nx[0] = x;
    ny[0] = y;
    nx[1] = x - 1;
    ny[1] = y - 1;
    nx[2] = x + 1;
    ny[2] = y - 1;
    nx[3] = x - 1;
    ny[3] = y + 1;
    nx[4] = x + 1;
    ny[4] = y + 1;
  endfunction

  // decision of round t
  // raw[0] is round t - 1 (zero when invalid), raw[1 + k] is round t + k for k = 0 .. W
  function automatic void decide(input frame_t raw[W + 2], input frame_t live, input bit space_on,
                                 input bit time_on, output frame_t residual,
                                 output frame_t clear_next, output bit [11:0] words[WORDS]);
    frame_t guard;
    frame_t cancelled;
    int ax[5];
    int ay[5];
    int bx[5];
    int by[5];

    guard = raw[0];
    for (int k = 3; k <= W + 1; k++)
      guard |= raw[k];
    cancelled = '0;
    clear_next = '0;
    for (int w = 0; w < WORDS; w++)
      words[w] = '0;

    for (int a = 0; a < 576; a++) begin
      begin
        int x;
        int y;
        x = a % 24;
        y = a / 24;
        if (!live[a])
          continue;
        neighbourhood(x, y, ax, ay);

        // space-like, each pair once from its northern site
        if (space_on) begin
          for (int d = 3; d <= 4; d++) begin
            int x2;
            int y2;
            bit isolated;
            x2 = ax[d];
            y2 = ay[d];
            if (!inside_patch(x2, y2) || !live[site(x2, y2)])
              continue;
            if (owner_of(x, y) != owner_of(x2, y2))
              continue;
            neighbourhood(x2, y2, bx, by);
            isolated = 1'b1;
            for (int i = 0; i < 5; i++) begin
              bit own_a;
              bit own_b;
              own_a = (ax[i] == x && ay[i] == y) || (ax[i] == x2 && ay[i] == y2);
              own_b = (bx[i] == x && by[i] == y) || (bx[i] == x2 && by[i] == y2);
              if (event_at(guard, ax[i], ay[i]) || event_at(raw[2], ax[i], ay[i]))
                isolated = 1'b0;
              if (event_at(guard, bx[i], by[i]) || event_at(raw[2], bx[i], by[i]))
                isolated = 1'b0;
              if (event_at(raw[1], ax[i], ay[i]) != own_a)
                isolated = 1'b0;
              if (event_at(raw[1], bx[i], by[i]) != own_b)
                isolated = 1'b0;
            end
            if (isolated) begin
              int dx;
              int dy;
              int half;
              int w;
              int column;
              dx = (x < x2) ? x : x2;
              dy = (y < y2) ? y : y2;
              half = owner_of(x, y) % 2;
              cancelled[a] = 1'b1;
              cancelled[site(x2, y2)] = 1'b1;
              w = word_index(basis_of(x, y), dy, half);
              column = dx - 12 * half;
              words[w][column] = ~words[w][column];
            end
          end
        end

        // time-like
        if (time_on && raw[2][a]) begin
          bit isolated;
          isolated = 1'b1;
          for (int i = 0; i < 5; i++) begin
            if (event_at(guard, ax[i], ay[i]))
              isolated = 1'b0;
            if (event_at(raw[1], ax[i], ay[i]) != (i == 0))
              isolated = 1'b0;
            if (event_at(raw[2], ax[i], ay[i]) != (i == 0))
              isolated = 1'b0;
          end
          if (isolated) begin
            cancelled[a] = 1'b1;
            clear_next[a] = 1'b1;
          end
        end
      end
    end
    residual = live & ~cancelled;
  endfunction

  // crossing bin-rounds of one round
  function automatic bit [7:0] crossing(frame_t residual, frame_t previous, bit escalate_all);
    bit [7:0] crossed;
    int nx[5];
    int ny[5];
    crossed = '0;
    for (int p = 0; p < 576; p++) begin
      begin
        int x;
        int y;
        int b;
        x = p % 24;
        y = p / 24;
        if (!residual[p])
          continue;
        b = bin_of(x, y);
        if (escalate_all)
          crossed[b] = 1'b1;
        neighbourhood(x, y, nx, ny);
        for (int i = 0; i < 5; i++) begin
          if (event_at(previous, nx[i], ny[i]))
            crossed[b] = 1'b1;
          if (i > 0 && event_at(residual, nx[i], ny[i]) && bin_of(nx[i], ny[i]) != b)
            crossed[b] = 1'b1;
        end
      end
    end
    return crossed;
  endfunction

endpackage
