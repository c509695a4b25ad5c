module pdu_quad #(
    parameter int W = pdu_params_pkg::WINDOW_ROUNDS
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [1:0]  quadrant,
    input  logic [2:0]  rule_enable,
    input  logic        syn_valid,
    output logic        syn_ready,
    input  logic [12:0] syn_data,
    input  logic        syn_last,
    input  logic [3:0]  syn_tag,
    output logic        evt_valid,
    input  logic        evt_ready,
    output logic [1:0]  evt_keep,
    output logic [63:0] evt_data,
    output logic        evt_last,
    output logic        cor_valid,
    input  logic        cor_ready,
    output logic        cor_keep,
    output logic [31:0] cor_data,
    output logic        cor_last,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // row input
    logic         shift;
    logic         room;
    logic         room_next;
    logic         incoming_full;
    logic [168:0] incoming_events;
    logic [3:0]   incoming_tag;
    logic [2:0]   incoming_rules;

    pdu_row_input u_row_input (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .syn_valid       (syn_valid),
        .syn_ready       (syn_ready),
        .syn_data        (syn_data),
        .syn_last        (syn_last),
        .syn_tag         (syn_tag),
        .rule_enable     (rule_enable),
        .shift           (shift),
        .room_next       (room_next),
        .incoming_full   (incoming_full),
        .incoming_events (incoming_events),
        .incoming_tag    (incoming_tag),
        .incoming_rules  (incoming_rules)
    );

    // window
    logic [W:0][168:0] stored_events;
    logic [168:0]      live_events;
    logic [168:0]      next_live_events;
    logic [W-1:0]      slot_valid;
    logic [3:0]        oldest_tag;

    pdu_window #(
        .W (W)
    ) u_window (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_mode        (scan_mode),
        .shift            (shift),
        .incoming_events  (incoming_events),
        .incoming_tag     (incoming_tag),
        .next_live_events (next_live_events),
        .stored_events    (stored_events),
        .live_events      (live_events),
        .slot_valid       (slot_valid),
        .oldest_tag       (oldest_tag)
    );

    // cancel
    logic [W+1:0][168:0] visible_events;
    logic [168:0]        residual_events;
    logic [143:0]        flip_main;
    logic [143:0]        flip_anti;

    assign visible_events = {incoming_events, stored_events};

    pdu_cancel #(
        .W (W)
    ) u_cancel (
        .quadrant         (quadrant),
        .rule_enable      (incoming_rules),
        .round_events     (visible_events),
        .live_events      (live_events),
        .residual_events  (residual_events),
        .next_live_events (next_live_events),
        .flip_main        (flip_main),
        .flip_anti        (flip_anti)
    );

    // shift control
    logic emit_load;
    logic oldest_valid_next;
    logic event_room;
    logic event_room_next;
    logic correction_room;
    logic correction_room_next;

    assign room = ~slot_valid[0] | (event_room & correction_room);
    assign shift = incoming_full & room;
    assign emit_load = shift & slot_valid[0];
    assign oldest_valid_next = shift ? slot_valid[1] : slot_valid[0];
    assign room_next = ~oldest_valid_next | (event_room_next & correction_room_next);

    // emitters
    pdu_event_emitter u_event_emitter (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_mode   (scan_mode),
        .quadrant    (quadrant),
        .load        (emit_load),
        .load_events (residual_events),
        .load_tag    (oldest_tag),
        .room        (event_room),
        .room_next   (event_room_next),
        .evt_valid   (evt_valid),
        .evt_ready   (evt_ready),
        .evt_keep    (evt_keep),
        .evt_data    (evt_data),
        .evt_last    (evt_last)
    );

    pdu_correction_emitter u_correction_emitter (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .scan_mode (scan_mode),
        .quadrant  (quadrant),
        .load      (emit_load),
        .load_main (flip_main),
        .load_anti (flip_anti),
        .load_tag  (oldest_tag),
        .room      (correction_room),
        .room_next (correction_room_next),
        .cor_valid (cor_valid),
        .cor_ready (cor_ready),
        .cor_keep  (cor_keep),
        .cor_data  (cor_data),
        .cor_last  (cor_last)
    );

    // chains are stitched after synthesis
    assign scan_out = '0;

endmodule
