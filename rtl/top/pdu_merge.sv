module pdu_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   evt_valid,
    input  logic [7:0]   evt_keep,
    input  logic [255:0] evt_data,
    input  logic [3:0]   evt_last,
    output logic [3:0]   evt_ready,
    output logic [3:0]   mrg_valid,
    output logic [127:0] mrg_record,
    output logic         mrg_close,
    output logic [3:0]   mrg_close_tag
);

    // the tracker writes eight descriptors per round, one a cycle, so two
    // closes are kept at least this many cycles apart
    localparam int CLOSE_INTERVAL = 8;

    logic [3:0][1:0]      pop;
    logic [3:0][2:0]      count;
    logic [3:0][1:0]      head_marker;
    logic [3:0][1:0]      head_last;
    logic [3:0][1:0]      head_basis;
    logic [3:0][1:0][9:0] head_key;

    for (genvar q = 0; q < 4; q++) begin : g_stream
        pdu_merge_stream u_stream (
            .clk         (clk),
            .rst_n       (rst_n),
            .evt_valid   (evt_valid[q]),
            .evt_keep    (evt_keep[2*q +: 2]),
            .evt_data    (evt_data[64*q +: 64]),
            .evt_last    (evt_last[q]),
            .evt_ready   (evt_ready[q]),
            .pop         (pop[q]),
            .count       (count[q]),
            .head_marker (head_marker[q]),
            .head_last   (head_last[q]),
            .head_basis  (head_basis[q]),
            .head_key    (head_key[q])
        );
    end

    // candidate a is head a % 2 of stream a / 2
    logic [3:0]           done;
    logic [3:0]           done_next;
    logic [3:0]           marker_pop;
    logic [3:0]           end_visible;
    logic [3:0]           passing;
    logic [7:0]           visible;
    logic [7:0][4:0]      row;
    logic [1:0][1:0][1:0] west_first;
    logic [7:0]           take;
    logic [7:0][1:0]      lane;
    logic                 north_clear;
    logic                 close;
    logic [2:0]           close_wait;
    logic [3:0]           round_tag;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            row[2*q] = head_key[q][0][9:5];
            row[2*q+1] = head_key[q][1][9:5];
            visible[2*q] = ~done[q] & (count[q] != 3'd0) & ~head_marker[q][0];
            visible[2*q+1] = visible[2*q] & (count[q] >= 3'd2) & ~head_last[q][0] & ~head_marker[q][1];
            marker_pop[q] = ~done[q] & (count[q] != 3'd0) & head_marker[q][0];
            end_visible[q] = marker_pop[q];
            end_visible[q] |= visible[2*q] & head_last[q][0];
            end_visible[q] |= visible[2*q] & ~head_last[q][0] & (count[q] >= 3'd2) & head_marker[q][1];
            end_visible[q] |= visible[2*q+1] & head_last[q][1];
        end
    end

    // every stream holds one quadrant, so (y, x) order needs only the rows
    // of the two streams of a half, and the north half goes first
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int j = 0; j < 2; j++) begin
                for (int k = 0; k < 2; k++) begin
                    west_first[h][j][k] = row[4*h+j] <= row[4*h+2+k];
                end
            end
        end
    end

    // an item may leave once the other stream of its half shows a later item
    // or its round end; the south half waits until both north streams are
    // through or hold only an empty round, so the halves never share a cycle
    // and the rank within a half is the lane
    always_comb begin
        north_clear = (done[0] | marker_pop[0]) & (done[1] | marker_pop[1]);

        for (int h = 0; h < 2; h++) begin
            for (int j = 0; j < 2; j++) begin
                logic west_ok;
                logic east_ok;
                int   west;
                int   east;
                west = 4*h + j;
                east = 4*h + 2 + j;

                west_ok = done[2*h+1] | end_visible[2*h+1];
                if (visible[4*h+3]) begin
                    west_ok |= west_first[h][j][1];
                end else begin
                    west_ok |= visible[4*h+2] & west_first[h][j][0];
                end
                take[west] = visible[west] & west_ok;

                east_ok = done[2*h] | end_visible[2*h];
                if (visible[4*h+1]) begin
                    east_ok |= ~west_first[h][1][j];
                end else begin
                    east_ok |= visible[4*h] & ~west_first[h][0][j];
                end
                take[east] = visible[east] & east_ok;

                if (h == 1) begin
                    take[west] &= north_clear;
                    take[east] &= north_clear;
                end

                lane[west] = 2'(j);
                lane[east] = 2'(j);
                for (int k = 0; k < 2; k++) begin
                    lane[west] += {1'b0, visible[4*h+2+k] & ~west_first[h][j][k]};
                    lane[east] += {1'b0, visible[4*h+k] & west_first[h][k][j]};
                end
            end
        end
    end

    // pops, round-last marks and the barrier; a stream that has passed its
    // mark waits for the other three, so tags are never compared
    always_comb begin
        for (int q = 0; q < 4; q++) begin
            if (marker_pop[q]) begin
                pop[q] = 2'd1;
            end else begin
                pop[q] = {1'b0, take[2*q]} + {1'b0, take[2*q+1]};
            end
            passing[q] = marker_pop[q];
            passing[q] |= take[2*q] & head_last[q][0];
            passing[q] |= take[2*q+1] & head_last[q][1];
        end
        close = (&(done | passing)) & (close_wait == 3'd0);
        if (close) begin
            done_next = 4'd0;
        end else begin
            done_next = done | passing;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 4'd0;
            close_wait <= 3'd0;
            round_tag <= 4'd0;
        end else begin
            done <= done_next;
            if (close) begin
                close_wait <= 3'(CLOSE_INTERVAL - 1);
                round_tag <= round_tag + 4'd1;
            end else if (close_wait != 3'd0) begin
                close_wait <= close_wait - 3'd1;
            end
        end
    end

    // stage 1: taken items with their lane
    logic [7:0]       stage_take;
    logic [7:0][1:0]  stage_lane;
    logic [7:0][10:0] stage_item;
    logic             stage_close;
    logic [3:0]       stage_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_take <= 8'd0;
            stage_close <= 1'b0;
            stage_tag <= 4'd0;
        end else begin
            stage_take <= take;
            stage_close <= close;
            stage_tag <= round_tag;
        end
    end

    always_ff @(posedge clk) begin
        for (int a = 0; a < 8; a++) begin
            stage_lane[a] <= lane[a];
            stage_item[a] <= {head_basis[a/2][a%2], head_key[a/2][a%2]};
        end
    end

    // stage 2: lane assignment
    logic [3:0]       lane_valid;
    logic [3:0][10:0] lane_item;
    logic [3:0]       out_valid;
    logic [3:0][10:0] out_item;
    logic             out_close;
    logic [3:0]       out_tag;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_valid[l] = 1'b0;
            lane_item[l] = 11'd0;
            for (int a = 0; a < 8; a++) begin
                if (stage_take[a] && stage_lane[a] == 2'(l)) begin
                    lane_valid[l] = 1'b1;
                    lane_item[l] |= stage_item[a];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 4'd0;
            out_item <= '0;
            out_close <= 1'b0;
            out_tag <= 4'd0;
        end else begin
            out_valid <= lane_valid;
            out_item <= lane_item;
            out_close <= stage_close;
            out_tag <= stage_tag;
        end
    end

    assign mrg_valid = out_valid;
    assign mrg_close = out_close;
    assign mrg_close_tag = out_tag;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            mrg_record[32*l +: 32] = {out_tag, 2'b00, out_item[l], 15'd0};
        end
    end

endmodule
