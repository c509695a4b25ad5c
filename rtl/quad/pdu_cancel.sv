module pdu_cancel #(
    parameter int W = 4
) (
    input  logic [1:0]          quadrant,
    input  logic [2:0]          rule_enable,
    input  logic [W+1:0][168:0] round_events,
    input  logic [168:0]        live_events,
    output logic [168:0]        residual_events,
    output logic [168:0]        next_live_events,
    output logic [143:0]        flip_main,
    output logic [143:0]        flip_anti
);

    localparam int SIZE = 13;
    localparam int SITES = SIZE * SIZE;
    localparam int DATA = SIZE - 1;

    // round_events[0] is round t - 1, [1] the decided round t, [W + 1] the incoming round
    localparam int DECIDED = 1;
    localparam int FOLLOWING = 2;

    // pair table: the second event lies (dx, dy) sites and dt rounds (0 or 1) from the first
    localparam int PAIRS = 3;
    localparam int PAIR_DX [PAIRS] = '{1, 1, 0};
    localparam int PAIR_DY [PAIRS] = '{1, -1, 0};
    localparam int PAIR_DT [PAIRS] = '{0, 0, 1};
    localparam int PAIR_RULE [PAIRS] = '{0, 0, 1};

    function automatic bit self_or_diagonal(input int u, input int v);
        return (u == 0 && v == 0) || ((u == 1 || u == -1) && (v == 1 || v == -1));
    endfunction

    function automatic bit in_region(input int dx, input int dy, input int u, input int v);
        return self_or_diagonal(u, v) || self_or_diagonal(u - dx, v - dy);
    endfunction

    // events a region site must show: bit 0 in round t, bit 1 in round t + 1
    function automatic int expected(input int dx, input int dy, input int dt, input int u, input int v);
        int pattern;
        pattern = 0;
        if (u == 0 && v == 0) begin
            pattern = 1;
        end
        if (u == dx && v == dy) begin
            pattern = pattern | (1 << dt);
        end
        return pattern;
    endfunction

    function automatic bit in_window(input int x, input int y);
        return x >= 0 && x < SIZE && y >= 0 && y < SIZE;
    endfunction

    // ownership
    logic [SITES-1:0] owned;

    for (genvar p = 0; p < SITES; p++) begin : g_owned
        localparam int X = p % SIZE;
        localparam int Y = p / SIZE;
        logic column_owned;
        logic row_owned;

        if (X == 0) begin : g_west
            assign column_owned = ~quadrant[0];
        end else if (X == SIZE - 1) begin : g_east
            assign column_owned = quadrant[0];
        end else begin : g_inner_column
            assign column_owned = 1'b1;
        end

        if (Y == 0) begin : g_north
            assign row_owned = ~quadrant[1];
        end else if (Y == SIZE - 1) begin : g_south
            assign row_owned = quadrant[1];
        end else begin : g_inner_row
            assign row_owned = 1'b1;
        end

        assign owned[p] = column_owned & row_owned;
    end

    // event pattern of every site over the visible rounds
    logic [SITES-1:0][3:0] site_pattern;

    for (genvar p = 0; p < SITES; p++) begin : g_site
        logic [W+1:0] history;
        logic quiet;

        for (genvar r = 0; r < W + 2; r++) begin : g_round
            assign history[r] = round_events[r][p];
        end

        assign quiet = ~history[0] & ~|history[W+1:3];

        for (genvar m = 0; m < 4; m++) begin : g_pattern
            localparam bit AT_DECIDED = (m % 2) == 1;
            localparam bit AT_FOLLOWING = (m / 2) == 1;
            assign site_pattern[p][m] = quiet
                                      & (history[DECIDED] == AT_DECIDED)
                                      & (history[FOLLOWING] == AT_FOLLOWING);
        end
    end

    // pair decisions, indexed by the first event's site
    logic [PAIRS-1:0][SITES-1:0] cancel_pair;

    for (genvar k = 0; k < PAIRS; k++) begin : g_pair
        for (genvar p = 0; p < SITES; p++) begin : g_first
            localparam int X = p % SIZE;
            localparam int Y = p / SIZE;
            localparam int PX = X + PAIR_DX[k];
            localparam int PY = Y + PAIR_DY[k];

            if (in_window(PX, PY)) begin : g_candidate
                localparam int PARTNER = PY * SIZE + PX;
                logic [24:0] isolated;
                logic live;

                for (genvar q = 0; q < 25; q++) begin : g_region
                    localparam int U = q % 5 - 2;
                    localparam int V = q / 5 - 2;
                    localparam int PATTERN = expected(PAIR_DX[k], PAIR_DY[k], PAIR_DT[k], U, V);

                    if (!in_region(PAIR_DX[k], PAIR_DY[k], U, V)) begin : g_skip
                        assign isolated[q] = 1'b1;
                    end else if (!in_window(X + U, Y + V)) begin : g_beyond
                        assign isolated[q] = PATTERN == 0;
                    end else begin : g_match
                        assign isolated[q] = site_pattern[(Y + V) * SIZE + X + U][PATTERN];
                    end
                end

                if (PAIR_DT[k] == 0) begin : g_same_round
                    assign live = live_events[p] & live_events[PARTNER];
                end else begin : g_next_round
                    assign live = live_events[p];
                end

                assign cancel_pair[k][p] = rule_enable[PAIR_RULE[k]]
                                         & owned[p]
                                         & owned[PARTNER]
                                         & live
                                         & (&isolated);
            end else begin : g_none
                assign cancel_pair[k][p] = 1'b0;
            end
        end
    end

    // residual events of round t and live events of round t + 1
    for (genvar p = 0; p < SITES; p++) begin : g_effect
        localparam int X = p % SIZE;
        localparam int Y = p / SIZE;
        logic [PAIRS-1:0] cancelled;
        logic [PAIRS-1:0] killed;

        for (genvar k = 0; k < PAIRS; k++) begin : g_pair
            localparam int FX = X - PAIR_DX[k];
            localparam int FY = Y - PAIR_DY[k];

            if (!in_window(FX, FY)) begin : g_alone
                assign cancelled[k] = cancel_pair[k][p];
                assign killed[k] = 1'b0;
            end else if (PAIR_DT[k] == 0) begin : g_same_round
                assign cancelled[k] = cancel_pair[k][p] | cancel_pair[k][FY * SIZE + FX];
                assign killed[k] = 1'b0;
            end else begin : g_next_round
                assign cancelled[k] = cancel_pair[k][p];
                assign killed[k] = cancel_pair[k][FY * SIZE + FX];
            end
        end

        assign residual_events[p] = live_events[p] & owned[p] & ~|cancelled;
        assign next_live_events[p] = round_events[FOLLOWING][p] & ~|killed;
    end

    // data flips, one per cancelled pair of distinct sites
    for (genvar d = 0; d < DATA * DATA; d++) begin : g_data
        localparam int I = d % DATA;
        localparam int J = d / DATA;
        logic [PAIRS-1:0] main_pair;
        logic [PAIRS-1:0] anti_pair;

        for (genvar k = 0; k < PAIRS; k++) begin : g_pair
            localparam int FX = I - (PAIR_DX[k] < 0 ? PAIR_DX[k] : 0);
            localparam int FY = J - (PAIR_DY[k] < 0 ? PAIR_DY[k] : 0);

            if (PAIR_DX[k] == 0 || PAIR_DY[k] == 0) begin : g_no_flip
                assign main_pair[k] = 1'b0;
                assign anti_pair[k] = 1'b0;
            end else if (PAIR_DX[k] == PAIR_DY[k]) begin : g_main
                assign main_pair[k] = cancel_pair[k][FY * SIZE + FX];
                assign anti_pair[k] = 1'b0;
            end else begin : g_anti
                assign main_pair[k] = 1'b0;
                assign anti_pair[k] = cancel_pair[k][FY * SIZE + FX];
            end
        end

        assign flip_main[d] = |main_pair;
        assign flip_anti[d] = |anti_pair;
    end

endmodule
