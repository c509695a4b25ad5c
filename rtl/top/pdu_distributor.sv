module pdu_distributor #(
    parameter int W = pdu_params_pkg::WINDOW_ROUNDS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        n_syn_valid,
    input  logic        n_syn_last,
    input  logic [63:0] n_syn_data,
    output logic        n_syn_ready,
    output logic        syn_valid,
    output logic        syn_last,
    output logic [3:0]  syn_tag,
    output logic [12:0] syn_data_nw,
    output logic [12:0] syn_data_ne,
    output logic [12:0] syn_data_sw,
    output logic [12:0] syn_data_se,
    input  logic [3:0]  syn_ready,
    output logic        alloc_valid,
    output logic [3:0]  alloc_tag,
    input  logic        alloc_ready,
    output logic        round_start,
    output logic        framing_error
);

    typedef enum logic [1:0] {
        DROP    = 2'd0,
        COLLECT = 2'd1,
        FULL    = 2'd2
    } frame_state_t;

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        SLOT  = 2'd1,
        ROWS  = 2'd2
    } send_state_t;

    // north port register
    logic        north_ready_q;
    logic        beat_valid;
    logic        beat_last;
    logic [63:0] beat_data;
    logic        port_clock;

    pdu_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (n_syn_valid & north_ready_q),
        .test_enable (scan_mode),
        .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
        beat_data <= n_syn_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last <= 1'b0;
        end else begin
            beat_valid <= n_syn_valid & north_ready_q;
            beat_last <= n_syn_last;
        end
    end

    // framing
    frame_state_t frame_state;
    frame_state_t frame_state_next;
    logic [3:0]   beat_index;
    logic [3:0]   beat_index_next;
    logic         misplaced;
    logic         frame_complete;
    logic         frame_release;

    always_comb begin
        frame_state_next = frame_state;
        beat_index_next = beat_index;
        misplaced = 1'b0;
        frame_complete = 1'b0;
        if (beat_valid) begin
            case (frame_state)
                DROP: begin
                    if (beat_last) begin
                        frame_state_next = COLLECT;
                        beat_index_next = 4'd0;
                    end
                end
                COLLECT: begin
                    if (beat_index == 4'd8 && beat_last) begin
                        frame_state_next = FULL;
                        frame_complete = 1'b1;
                    end else if (beat_index == 4'd8 || beat_last) begin
                        frame_state_next = DROP;
                        misplaced = 1'b1;
                    end else begin
                        beat_index_next = beat_index + 4'd1;
                    end
                end
                default: begin
                end
            endcase
        end
        if (frame_release) begin
            frame_state_next = COLLECT;
            beat_index_next = 4'd0;
        end
    end

    // a beat is written one cycle after it is accepted, so ready also counts
    // the beat that may be on its way into the port register; no beat is
    // taken that would find the frame full
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= DROP;
            beat_index <= 4'd0;
            north_ready_q <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            frame_state <= frame_state_next;
            beat_index <= beat_index_next;
            framing_error <= misplaced;
            case (frame_state_next)
                DROP: begin
                    north_ready_q <= 1'b1;
                end
                COLLECT: begin
                    north_ready_q <= (beat_index_next + {3'd0, north_ready_q}) <= 4'd8;
                end
                default: begin
                    north_ready_q <= 1'b0;
                end
            endcase
        end
    end

    assign n_syn_ready = north_ready_q;

    // frame register, one gated group per beat
    logic [575:0] frame;

    for (genvar k = 0; k < 9; k++) begin : g_frame
        logic        group_clock;
        logic [63:0] group;

        pdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (beat_valid && frame_state == COLLECT && beat_index == 4'(k)),
            .test_enable (scan_mode),
            .gated_clk   (group_clock)
        );

        always_ff @(posedge group_clock) begin
            group <= beat_data;
        end

        assign frame[64*k +: 64] = group;
    end

    // round bookkeeping
    send_state_t send_state;
    logic        reference;
    logic [3:0]  tag;
    logic [2:0]  filled;
    logic [3:0]  next_row;
    logic        slot_valid;

    // row output register
    logic        row_valid;
    logic        row_last;
    logic [3:0]  row_tag;
    logic [3:0][12:0] row_data;
    logic        row_load;
    logic        row_taken;
    logic        first_row_q;

    // The four readies come from the partitions' far corners, so the row handshake uses
    // them one cycle late. A partition lowers syn_ready only after taking row 12, and the
    // next round's row 0 is offered two cycles after that at the earliest, so the late
    // copy never shows a ready that has fallen while a row is offered.
    logic all_ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            all_ready_q <= 1'b0;
        end else begin
            all_ready_q <= &syn_ready;
        end
    end

    assign row_taken = row_valid & all_ready_q;

    // the late copy is only good while this holds
    assert property (@(posedge clk) disable iff (!rst_n) row_taken |-> &syn_ready)
        else $error("distributor: row offered while a partition is not ready");
    assign row_load = ~row_valid | row_taken;
    assign frame_release = send_state == ROWS && row_load && next_row == 4'd12;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_state <= IDLE;
            reference <= 1'b1;
            tag <= 4'd0;
            filled <= 3'd0;
            next_row <= 4'd0;
            slot_valid <= 1'b0;
        end else begin
            case (send_state)
                IDLE: begin
                    next_row <= 4'd0;
                    if (frame_complete) begin
                        if (!reference && filled == 3'(W)) begin
                            send_state <= SLOT;
                            slot_valid <= 1'b1;
                        end else begin
                            send_state <= ROWS;
                        end
                    end
                end
                SLOT: begin
                    if (alloc_ready) begin
                        send_state <= ROWS;
                        slot_valid <= 1'b0;
                    end
                end
                ROWS: begin
                    if (row_load) begin
                        next_row <= next_row + 4'd1;
                        if (next_row == 4'd12) begin
                            send_state <= IDLE;
                            if (reference) begin
                                reference <= 1'b0;
                            end else begin
                                tag <= tag + 4'd1;
                                if (filled != 3'(W)) begin
                                    filled <= filled + 3'd1;
                                end
                            end
                        end
                    end
                end
                default: begin
                    send_state <= IDLE;
                end
            endcase
        end
    end

    assign alloc_valid = slot_valid;
    assign alloc_tag = tag - 4'(W);

    // rows of the four windows: north rows 0 to 12, south rows 11 to 23,
    // west columns 0 to 12, east columns 11 to 23
    logic [3:0][12:0] window_row;

    always_comb begin
        window_row[0] = frame[24*next_row +: 13];
        window_row[1] = frame[24*next_row + 11 +: 13];
        window_row[2] = frame[24*(next_row + 11) +: 13];
        window_row[3] = frame[24*(next_row + 11) + 11 +: 13];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_last <= 1'b0;
            row_tag <= 4'd0;
            row_data <= '0;
            first_row_q <= 1'b0;
        end else begin
            first_row_q <= 1'b0;
            if (row_load) begin
                row_valid <= send_state == ROWS;
                if (send_state == ROWS) begin
                    row_last <= next_row == 4'd12;
                    row_tag <= tag;
                    row_data <= window_row;
                    first_row_q <= next_row == 4'd0 && !reference;
                end
            end
        end
    end

    // rows are broadcast, so a row is offered only while all four can take it
    assign syn_valid = row_taken;
    assign syn_last = row_last;
    assign syn_tag = row_tag;
    assign syn_data_nw = row_data[0];
    assign syn_data_ne = row_data[1];
    assign syn_data_sw = row_data[2];
    assign syn_data_se = row_data[3];
    assign round_start = first_row_q;

endmodule
