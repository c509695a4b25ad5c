module pdu_tracker_map (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_mode,
    input  logic [3:0]      lane_valid,
    input  logic [3:0][4:0] lane_y,
    input  logic [3:0][4:0] lane_x,
    input  logic [7:0]      bin_active,
    input  logic            switch_round,
    output logic [7:0]      linked
);

    function automatic logic site_present(int x, int y);
        if (x >= 1 && x <= 22 && y >= 1 && y <= 22) begin
            return 1'b1;
        end
        if ((y == 0 || y == 23) && x >= 1 && x <= 22) begin
            return (x + y) % 2 == 1;
        end
        if ((x == 0 || x == 23) && y >= 1 && y <= 22) begin
            return (x + y) % 2 == 0;
        end
        return 1'b0;
    endfunction

    function automatic int bin_of(int x, int y);
        return 4 * (y / 12) + x / 6;
    endfunction

    // lane decoders
    logic [3:0][23:0] row_hit;
    logic [3:0][23:0] column_hit;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 24; i++) begin
                row_hit[l][i] = lane_valid[l] & (lane_y[l] == 5'(i));
                column_hit[l][i] = lane_x[l] == 5'(i);
            end
        end
    end

    // the current map loads on events of its bin and at the round switch;
    // the previous map only at the switch
    logic [7:0] current_clock;
    logic       previous_clock;

    for (genvar b = 0; b < 8; b++) begin : g_bin_gate
        pdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (bin_active[b] | switch_round | ~rst_n),
            .test_enable (scan_mode),
            .gated_clk   (current_clock[b])
        );
    end

    pdu_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (switch_round | ~rst_n),
        .test_enable (scan_mode),
        .gated_clk   (previous_clock)
    );

    logic [575:0] current_map;
    logic [575:0] previous_map;

    for (genvar y = 0; y < 24; y++) begin : g_row
        for (genvar x = 0; x < 24; x++) begin : g_site
            if (site_present(x, y)) begin : g_present
                localparam int BIN = bin_of(x, y);
                logic current_q;
                logic previous_q;
                logic seen;

                assign seen = (row_hit[0][y] & column_hit[0][x]) | (row_hit[1][y] & column_hit[1][x])
                            | (row_hit[2][y] & column_hit[2][x]) | (row_hit[3][y] & column_hit[3][x]);

                always_ff @(posedge current_clock[BIN] or negedge rst_n) begin
                    if (!rst_n) begin
                        current_q <= 1'b0;
                    end else begin
                        current_q <= seen | (current_q & ~switch_round);
                    end
                end

                always_ff @(posedge previous_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        previous_q <= 1'b0;
                    end else begin
                        previous_q <= current_q;
                    end
                end

                assign current_map[24*y+x] = current_q;
                assign previous_map[24*y+x] = previous_q;
            end else begin : g_empty
                assign current_map[24*y+x] = 1'b0;
                assign previous_map[24*y+x] = 1'b0;
            end
        end
    end

    // crossing terms, read in the cycle before the switch
    always_comb begin
        linked = 8'd0;
        for (int y = 0; y < 24; y++) begin
            for (int x = 0; x < 24; x++) begin
                logic near;
                near = previous_map[24*y+x];
                if (y > 0 && x > 0) begin
                    near |= previous_map[24*(y-1)+x-1];
                end
                if (y > 0 && x < 23) begin
                    near |= previous_map[24*(y-1)+x+1];
                end
                if (y < 23 && x > 0) begin
                    near |= previous_map[24*(y+1)+x-1];
                end
                if (y < 23 && x < 23) begin
                    near |= previous_map[24*(y+1)+x+1];
                end
                if (current_map[24*y+x] && near) begin
                    linked[bin_of(x, y)] = 1'b1;
                end
                if (y < 23 && x < 23 && bin_of(x, y) != bin_of(x + 1, y + 1)) begin
                    if (current_map[24*y+x] && current_map[24*(y+1)+x+1]) begin
                        linked[bin_of(x, y)] = 1'b1;
                        linked[bin_of(x + 1, y + 1)] = 1'b1;
                    end
                end
                if (y < 23 && x > 0 && bin_of(x, y) != bin_of(x - 1, y + 1)) begin
                    if (current_map[24*y+x] && current_map[24*(y+1)+x-1]) begin
                        linked[bin_of(x, y)] = 1'b1;
                        linked[bin_of(x - 1, y + 1)] = 1'b1;
                    end
                end
            end
        end
    end

endmodule
