module pdu_tracker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         escalate_all,
    input  logic [3:0]   mrg_valid,
    input  logic [127:0] mrg_record,
    input  logic         mrg_close,
    input  logic [3:0]   mrg_close_tag,
    output logic         queue_write_enable,
    output logic [8:0]   queue_write_address,
    output logic [31:0]  queue_write_data,
    output logic         round_closed,
    output logic [3:0]   round_closed_tag
);

    // lane fields and bins
    logic [3:0][4:0] lane_y;
    logic [3:0][4:0] lane_x;
    logic [3:0][2:0] lane_bin;
    logic [7:0]      bin_active;
    logic [7:0][2:0] arriving;

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            lane_y[l] = mrg_record[32*l+20 +: 5];
            lane_x[l] = mrg_record[32*l+15 +: 5];
            lane_bin[l][2] = lane_y[l] >= 5'd12;
            if (lane_x[l] < 5'd6) begin
                lane_bin[l][1:0] = 2'd0;
            end else if (lane_x[l] < 5'd12) begin
                lane_bin[l][1:0] = 2'd1;
            end else if (lane_x[l] < 5'd18) begin
                lane_bin[l][1:0] = 2'd2;
            end else begin
                lane_bin[l][1:0] = 2'd3;
            end
        end
        for (int b = 0; b < 8; b++) begin
            arriving[b] = 3'd0;
            for (int l = 0; l < 4; l++) begin
                arriving[b] += {2'd0, mrg_valid[l] && lane_bin[l] == 3'(b)};
            end
            bin_active[b] = arriving[b] != 3'd0;
        end
    end

    // the cycle after a close reads the finished maps and counts, and the
    // next round starts from empty ones at its end
    logic       switch_round;
    logic [3:0] switch_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            switch_round <= 1'b0;
            switch_tag <= 4'd0;
        end else begin
            switch_round <= mrg_close;
            switch_tag <= mrg_close_tag;
        end
    end

    logic [7:0] linked;

    pdu_tracker_map u_map (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_mode    (scan_mode),
        .lane_valid   (mrg_valid),
        .lane_y       (lane_y),
        .lane_x       (lane_x),
        .bin_active   (bin_active),
        .switch_round (switch_round),
        .linked       (linked)
    );

    // event counts of the open round
    logic [7:0][6:0] bin_count;
    logic [7:0]      crossing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_count <= '0;
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (switch_round) begin
                    bin_count[b] <= 7'(arriving[b]);
                end else begin
                    bin_count[b] <= bin_count[b] + 7'(arriving[b]);
                end
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            crossing[b] = linked[b] | (escalate_all & (bin_count[b] != 7'd0));
        end
    end

    // closed round waiting for its descriptors
    logic [7:0][6:0] closed_count;
    logic [7:0]      closed_crossing;
    logic [3:0]      closed_tag;
    logic            closed_clock;

    pdu_clock_gate u_closed_gate (
        .clk         (clk),
        .enable      (switch_round),
        .test_enable (scan_mode),
        .gated_clk   (closed_clock)
    );

    always_ff @(posedge closed_clock or negedge rst_n) begin
        if (!rst_n) begin
            closed_count <= '0;
            closed_crossing <= 8'd0;
            closed_tag <= 4'd0;
        end else begin
            closed_count <= bin_count;
            closed_crossing <= crossing;
            closed_tag <= switch_tag;
        end
    end

    // descriptor writer, bin 0 to 7
    logic             writing;
    logic [2:0]       write_bin;
    logic [5:0]       round_slot;
    logic [7:0][10:0] bin_start;
    logic             descriptor_valid;
    logic [8:0]       descriptor_address;
    logic [31:0]      descriptor;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write_bin <= 3'd0;
            round_slot <= 6'd0;
            bin_start <= '0;
            descriptor_valid <= 1'b0;
            descriptor_address <= 9'd0;
            descriptor <= 32'd0;
        end else begin
            descriptor_valid <= writing;

            // the start moves on one cycle after the descriptor leaves; the
            // same bin is not written again for at least eight cycles
            if (descriptor_valid) begin
                bin_start[descriptor_address[2:0]] <= descriptor[23:13] + 11'(descriptor[12:6]);
            end
            if (writing) begin
                descriptor_address <= {round_slot, write_bin};
                descriptor <= {closed_tag, closed_crossing[write_bin], write_bin, bin_start[write_bin],
                               closed_count[write_bin], 6'd0};
                write_bin <= write_bin + 3'd1;
                if (write_bin == 3'd7) begin
                    round_slot <= round_slot + 6'd1;
                end
            end
            if (switch_round) begin
                writing <= 1'b1;
                write_bin <= 3'd0;
            end else if (writing && write_bin == 3'd7) begin
                writing <= 1'b0;
            end
        end
    end

    assign queue_write_enable = descriptor_valid;
    assign queue_write_address = descriptor_address;
    assign queue_write_data = descriptor;

    // closed once the last descriptor has been written
    logic       closed_q;
    logic [3:0] closed_tag_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed_q <= 1'b0;
            closed_tag_q <= 4'd0;
        end else begin
            closed_q <= descriptor_valid & (descriptor_address[2:0] == 3'd7);
            closed_tag_q <= descriptor[31:28];
        end
    end

    assign round_closed = closed_q;
    assign round_closed_tag = closed_tag_q;

endmodule
