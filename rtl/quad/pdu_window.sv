module pdu_window #(
    parameter int W = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_mode,
    input  logic              shift,
    input  logic [168:0]      incoming_events,
    input  logic [3:0]        incoming_tag,
    input  logic [168:0]      next_live_events,
    output logic [W:0][168:0] stored_events,
    output logic [168:0]      live_events,
    output logic [W-1:0]      slot_valid,
    output logic [3:0]        oldest_tag
);

    // stored_events[0] holds the retired round, [k] window slot k - 1 (slot 0 oldest)
    logic [W:0][168:0] shifted_events;
    logic [W-1:0][3:0] slot_tag;
    logic [W-1:0][3:0] shifted_tag;
    logic [W-1:0]      shifted_valid;

    assign shifted_events = {incoming_events, stored_events[W:1]};
    assign shifted_tag = {incoming_tag, slot_tag[W-1:1]};
    assign shifted_valid = {1'b1, slot_valid[W-1:1]};

    // The gates stay open in reset, so that the reset also acts at a clock edge. A reset that is
    // low from power-up makes no falling edge, and simulation would otherwise keep the start values.
    logic gate_enable;

    assign gate_enable = shift | ~rst_n;

    for (genvar k = 0; k <= W; k++) begin : g_round
        logic         gated_clk;
        logic [168:0] events;

        pdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                events <= '0;
            end else begin
                events <= shifted_events[k];
            end
        end

        assign stored_events[k] = events;

        // only the oldest slot keeps live bits apart from its raw events
        if (k == 0) begin : g_live
            logic [168:0] live;

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    live <= '0;
                end else begin
                    live <= next_live_events;
                end
            end

            assign live_events = live;
        end else begin : g_slot
            logic [3:0] tag;
            logic       valid;

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    tag <= '0;
                    valid <= 1'b0;
                end else begin
                    tag <= shifted_tag[k-1];
                    valid <= shifted_valid[k-1];
                end
            end

            assign slot_tag[k-1] = tag;
            assign slot_valid[k-1] = valid;
        end
    end

    assign oldest_tag = slot_tag[0];

endmodule
