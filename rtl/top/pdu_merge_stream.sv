module pdu_merge_stream (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             evt_valid,
    input  logic [1:0]       evt_keep,
    input  logic [63:0]      evt_data,
    input  logic             evt_last,
    output logic             evt_ready,
    input  logic [1:0]       pop,
    output logic [2:0]       count,
    output logic [1:0]       head_marker,
    output logic [1:0]       head_last,
    output logic [1:0]       head_basis,
    output logic [1:0][9:0]  head_key
);

    localparam int DEPTH = 4;

    // entry: marker, last, basis, y, x
    logic [DEPTH-1:0][12:0] entry;
    logic [DEPTH-1:0][12:0] entry_next;
    logic [2:0]             entry_count;
    logic [2:0]             entry_count_next;
    logic [2:0]             remaining;
    logic                   ready_q;

    logic                   accept;
    logic [1:0]             arriving;
    logic [12:0]            lane0_entry;
    logic [12:0]            lane1_entry;
    logic [12:0]            marker_entry;
    logic [12:0]            first_in;

    // incoming beat as up to two entries
    assign accept = evt_valid & ready_q;
    assign lane0_entry = {1'b0, evt_last & ~evt_keep[1], evt_data[25:15]};
    assign lane1_entry = {1'b0, evt_last, evt_data[57:47]};
    assign marker_entry = {2'b11, 11'd0};

    always_comb begin
        if (evt_keep[0]) begin
            first_in = lane0_entry;
        end else if (evt_keep[1]) begin
            first_in = lane1_entry;
        end else begin
            first_in = marker_entry;
        end

        // a beat with keep 00 and no last carries nothing
        if (!accept) begin
            arriving = 2'd0;
        end else if (evt_keep == 2'b11) begin
            arriving = 2'd2;
        end else if (evt_keep != 2'b00 || evt_last) begin
            arriving = 2'd1;
        end else begin
            arriving = 2'd0;
        end
    end

    // shift out popped entries, append the beat behind the rest
    always_comb begin
        remaining = entry_count - {1'b0, pop};
        for (int i = 0; i < DEPTH; i++) begin
            entry_next[i] = entry[i];
            if (pop == 2'd1 && i + 1 < DEPTH) begin
                entry_next[i] = entry[i + 1];
            end
            if (pop == 2'd2 && i + 2 < DEPTH) begin
                entry_next[i] = entry[i + 2];
            end
            if (arriving != 2'd0 && 3'(i) == remaining) begin
                entry_next[i] = first_in;
            end
            if (arriving == 2'd2 && 3'(i) == remaining + 3'd1) begin
                entry_next[i] = lane1_entry;
            end
        end
        entry_count_next = remaining + {1'b0, arriving};
    end

    always_ff @(posedge clk) begin
        entry <= entry_next;
    end

    // ready promises room for a whole beat in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_count <= 3'd0;
            ready_q <= 1'b0;
        end else begin
            entry_count <= entry_count_next;
            ready_q <= (entry_count_next <= 3'd2);
        end
    end

    assign evt_ready = ready_q;
    assign count = entry_count;

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            head_marker[j] = entry[j][12];
            head_last[j] = entry[j][11];
            head_basis[j] = entry[j][10];
            head_key[j] = entry[j][9:0];
        end
    end

endmodule
