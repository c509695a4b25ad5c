module pdu_row_input (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_mode,
    input  logic         syn_valid,
    output logic         syn_ready,
    input  logic [12:0]  syn_data,
    input  logic         syn_last,
    input  logic [3:0]   syn_tag,
    input  logic [2:0]   rule_enable,
    input  logic         shift,
    input  logic         room_next,
    output logic         incoming_full,
    output logic [168:0] incoming_events,
    output logic [3:0]   incoming_tag,
    output logic [2:0]   incoming_rules
);

    logic       take;
    logic       round_end;
    logic [3:0] row_index;
    logic       reference_pending;
    logic       incoming_full_next;

    assign take = syn_valid & syn_ready;
    assign round_end = take & syn_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_index <= '0;
        end else if (take) begin
            row_index <= syn_last ? 4'd0 : row_index + 4'd1;
        end
    end

    // previous syndrome and detection events, one gated row each
    for (genvar r = 0; r < 13; r++) begin : g_row
        logic        row_enable;
        logic        gated_clk;
        logic [12:0] previous;
        logic [12:0] events;

        assign row_enable = take & (row_index == 4'(r));

        pdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (row_enable),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                previous <= '0;
                events <= '0;
            end else begin
                previous <= syn_data;
                events <= syn_data ^ previous;
            end
        end

        assign incoming_events[13*r +: 13] = events;
    end

    // round state
    assign incoming_full_next = (round_end & ~reference_pending) | (incoming_full & ~shift);

    // row 0 of the next round may arrive at the edge that shifts the window, so the ready
    // flop looks one cycle ahead with a lower bound of the room behind the window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_pending <= 1'b1;
            incoming_full <= 1'b0;
            incoming_tag <= '0;
            incoming_rules <= '0;
            syn_ready <= 1'b0;
        end else begin
            // rule enables are taken with the last row, so a shift held back by the emitters
            // never applies the enables of the round after
            if (round_end) begin
                reference_pending <= 1'b0;
                incoming_tag <= syn_tag;
                incoming_rules <= rule_enable;
            end
            incoming_full <= incoming_full_next;
            syn_ready <= ~incoming_full_next | room_next;
        end
    end

endmodule
