module pdu_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        n_syn_valid,
    input  logic        n_syn_last,
    output logic        n_syn_ready,
    input  logic [63:0] n_syn_data,

    output logic        e_job_valid,
    input  logic        e_job_ready,
    output logic [47:0] e_job_data,
    input  logic        e_cor_valid,
    output logic        e_cor_ready,
    input  logic [47:0] e_cor_data,

    output logic        s_cor_valid,
    input  logic        s_cor_ready,
    output logic [31:0] s_cor_data,

    input  logic        w_rin_valid,
    output logic        w_rin_ready,
    input  logic [31:0] w_rin_data,
    output logic        w_rout_valid,
    input  logic        w_rout_ready,
    output logic [31:0] w_rout_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [20:0] scan_in,
    output logic [20:0] scan_out
);

    // resets
    logic core_reset_n;
    logic ring_reset_n;

    pdu_reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (core_reset_n)
    );

    // release registers, one beside each core unit
    localparam int UNITS = 19;
    localparam int R_CONTROL = 0;
    localparam int R_STATUS = 1;
    localparam int R_DISTRIBUTOR = 2;
    localparam int R_QUAD = 3;
    localparam int R_MERGE = 7;
    localparam int R_BIN = 8;
    localparam int R_TRACKER = 16;
    localparam int R_DISPATCHER = 17;
    localparam int R_REORDER = 18;

    logic [UNITS-1:0] unit_reset_n;

    for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
        pdu_reset_stage u_stage (
            .clk        (core_clk),
            .rst_n      (core_reset_n),
            .scan_mode  (scan_mode),
            .unit_rst_n (unit_reset_n[u])
        );
    end

    pdu_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (ring_reset_n)
    );

    // ring node and its crossings
    logic        ring_core_down;
    logic        control_request;
    logic [3:0]  control_value;
    logic        status_request;
    logic [2:0]  status_address;
    logic        core_up;
    logic        control_idle;
    logic        status_idle;
    logic [15:0] status_data;

    pdu_ring_node u_ring_node (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .w_rin_valid     (w_rin_valid),
        .w_rin_ready     (w_rin_ready),
        .w_rin_data      (w_rin_data),
        .w_rout_valid    (w_rout_valid),
        .w_rout_ready    (w_rout_ready),
        .w_rout_data     (w_rout_data),
        .ring_core_down  (ring_core_down),
        .control_request (control_request),
        .control_value   (control_value),
        .status_request  (status_request),
        .status_address  (status_address),
        .core_up         (core_up),
        .control_idle    (control_idle),
        .status_idle     (status_idle),
        .status_data     (status_data)
    );

    logic        round_start;
    logic [2:0]  rule_enable;
    logic        escalate_all;
    logic [15:0] status_word;
    logic [15:0] rounds_released;
    logic [15:0] framing_errors;
    logic [15:0] stale_returns;
    logic [15:0] unmatched_returns;
    logic [15:0] events_merged;

    pdu_control_core u_control_core (
        .clk               (core_clk),
        .rst_n             (unit_reset_n[R_CONTROL]),
        .ring_core_down    (ring_core_down),
        .control_request   (control_request),
        .control_value     (control_value),
        .status_request    (status_request),
        .status_address    (status_address),
        .core_up           (core_up),
        .control_idle      (control_idle),
        .status_idle       (status_idle),
        .status_data       (status_data),
        .round_start       (round_start),
        .rule_enable       (rule_enable),
        .escalate_all      (escalate_all),
        .status_word       (status_word),
        .rounds_released   (rounds_released),
        .framing_errors    (framing_errors),
        .stale_returns     (stale_returns),
        .unmatched_returns (unmatched_returns),
        .events_merged     (events_merged)
    );

    // status
    logic [3:0] generation;
    logic       framing_error;
    logic       stale_return;
    logic       unmatched_return;
    logic       round_released;
    logic [3:0] mrg_valid;

    pdu_status_counters u_status (
        .clk               (core_clk),
        .rst_n             (unit_reset_n[R_STATUS]),
        .framing_error     (framing_error),
        .stale_return      (stale_return),
        .unmatched_return  (unmatched_return),
        .round_released    (round_released),
        .mrg_valid         (mrg_valid),
        .generation        (generation),
        .status_word       (status_word),
        .rounds_released   (rounds_released),
        .framing_errors    (framing_errors),
        .stale_returns     (stale_returns),
        .unmatched_returns (unmatched_returns),
        .events_merged     (events_merged)
    );

    // distributor
    logic        syn_valid;
    logic        syn_last;
    logic [3:0]  syn_tag;
    logic [12:0] syn_data_nw;
    logic [12:0] syn_data_ne;
    logic [12:0] syn_data_sw;
    logic [12:0] syn_data_se;
    logic [3:0]  syn_ready;
    logic        alloc_valid;
    logic [3:0]  alloc_tag;
    logic        alloc_ready;

    pdu_distributor u_distributor (
        .clk           (core_clk),
        .rst_n         (unit_reset_n[R_DISTRIBUTOR]),
        .scan_mode     (scan_mode),
        .n_syn_valid   (n_syn_valid),
        .n_syn_last    (n_syn_last),
        .n_syn_data    (n_syn_data),
        .n_syn_ready   (n_syn_ready),
        .syn_valid     (syn_valid),
        .syn_last      (syn_last),
        .syn_tag       (syn_tag),
        .syn_data_nw   (syn_data_nw),
        .syn_data_ne   (syn_data_ne),
        .syn_data_sw   (syn_data_sw),
        .syn_data_se   (syn_data_se),
        .syn_ready     (syn_ready),
        .alloc_valid   (alloc_valid),
        .alloc_tag     (alloc_tag),
        .alloc_ready   (alloc_ready),
        .round_start   (round_start),
        .framing_error (framing_error)
    );

    // partitions
    logic [3:0]   evt_valid;
    logic [3:0]   evt_ready;
    logic [7:0]   evt_keep;
    logic [255:0] evt_data;
    logic [3:0]   evt_last;
    logic [3:0]   cor_valid;
    logic [3:0]   cor_ready;
    logic [3:0]   cor_keep;
    logic [127:0] cor_data;
    logic [3:0]   cor_last;

    // scan stage registers
    // Each partition chain passes one register at the top on its way in and one on its way
    // out, so that the wire between a partition and the north edge is timed from a register
    // at either end. They hold no state of the design and stay out of the top's own chains.
    logic [15:0] scan_in_stage;
    logic [15:0] quad_scan_out;
    logic [15:0] scan_out_stage;

    always_ff @(posedge core_clk) begin
        scan_in_stage <= scan_in[15:0];
        scan_out_stage <= quad_scan_out;
    end

    assign scan_out[15:0] = scan_out_stage;

    pdu_quad u_quad_nw (
        .core_clk    (core_clk),
        .core_rst_n  (unit_reset_n[R_QUAD]),
        .quadrant    (2'd0),
        .rule_enable (rule_enable),
        .syn_valid   (syn_valid),
        .syn_ready   (syn_ready[0]),
        .syn_data    (syn_data_nw),
        .syn_last    (syn_last),
        .syn_tag     (syn_tag),
        .evt_valid   (evt_valid[0]),
        .evt_ready   (evt_ready[0]),
        .evt_keep    (evt_keep[1:0]),
        .evt_data    (evt_data[63:0]),
        .evt_last    (evt_last[0]),
        .cor_valid   (cor_valid[0]),
        .cor_ready   (cor_ready[0]),
        .cor_keep    (cor_keep[0]),
        .cor_data    (cor_data[31:0]),
        .cor_last    (cor_last[0]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in_stage[3:0]),
        .scan_out    (quad_scan_out[3:0])
    );

    pdu_quad u_quad_ne (
        .core_clk    (core_clk),
        .core_rst_n  (unit_reset_n[R_QUAD + 1]),
        .quadrant    (2'd1),
        .rule_enable (rule_enable),
        .syn_valid   (syn_valid),
        .syn_ready   (syn_ready[1]),
        .syn_data    (syn_data_ne),
        .syn_last    (syn_last),
        .syn_tag     (syn_tag),
        .evt_valid   (evt_valid[1]),
        .evt_ready   (evt_ready[1]),
        .evt_keep    (evt_keep[3:2]),
        .evt_data    (evt_data[127:64]),
        .evt_last    (evt_last[1]),
        .cor_valid   (cor_valid[1]),
        .cor_ready   (cor_ready[1]),
        .cor_keep    (cor_keep[1]),
        .cor_data    (cor_data[63:32]),
        .cor_last    (cor_last[1]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in_stage[7:4]),
        .scan_out    (quad_scan_out[7:4])
    );

    pdu_quad u_quad_sw (
        .core_clk    (core_clk),
        .core_rst_n  (unit_reset_n[R_QUAD + 2]),
        .quadrant    (2'd2),
        .rule_enable (rule_enable),
        .syn_valid   (syn_valid),
        .syn_ready   (syn_ready[2]),
        .syn_data    (syn_data_sw),
        .syn_last    (syn_last),
        .syn_tag     (syn_tag),
        .evt_valid   (evt_valid[2]),
        .evt_ready   (evt_ready[2]),
        .evt_keep    (evt_keep[5:4]),
        .evt_data    (evt_data[191:128]),
        .evt_last    (evt_last[2]),
        .cor_valid   (cor_valid[2]),
        .cor_ready   (cor_ready[2]),
        .cor_keep    (cor_keep[2]),
        .cor_data    (cor_data[95:64]),
        .cor_last    (cor_last[2]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in_stage[11:8]),
        .scan_out    (quad_scan_out[11:8])
    );

    pdu_quad u_quad_se (
        .core_clk    (core_clk),
        .core_rst_n  (unit_reset_n[R_QUAD + 3]),
        .quadrant    (2'd3),
        .rule_enable (rule_enable),
        .syn_valid   (syn_valid),
        .syn_ready   (syn_ready[3]),
        .syn_data    (syn_data_se),
        .syn_last    (syn_last),
        .syn_tag     (syn_tag),
        .evt_valid   (evt_valid[3]),
        .evt_ready   (evt_ready[3]),
        .evt_keep    (evt_keep[7:6]),
        .evt_data    (evt_data[255:192]),
        .evt_last    (evt_last[3]),
        .cor_valid   (cor_valid[3]),
        .cor_ready   (cor_ready[3]),
        .cor_keep    (cor_keep[3]),
        .cor_data    (cor_data[127:96]),
        .cor_last    (cor_last[3]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in_stage[15:12]),
        .scan_out    (quad_scan_out[15:12])
    );

    // the top's own chains are stitched by the flow
    assign scan_out[20:16] = 5'd0;

    // merge
    logic [127:0] mrg_record;
    logic         mrg_close;
    logic [3:0]   mrg_close_tag;

    pdu_merge u_merge (
        .clk           (core_clk),
        .rst_n         (unit_reset_n[R_MERGE]),
        .evt_valid     (evt_valid),
        .evt_keep      (evt_keep),
        .evt_data      (evt_data),
        .evt_last      (evt_last),
        .evt_ready     (evt_ready),
        .mrg_valid     (mrg_valid),
        .mrg_record    (mrg_record),
        .mrg_close     (mrg_close),
        .mrg_close_tag (mrg_close_tag)
    );

    // bin writers
    logic [7:0]   bin_write_enable;
    logic [31:0]  bin_write_mask;
    logic [71:0]  bin_write_address;
    logic [255:0] bin_write_data;

    pdu_bin_writer #(.BIN(0)) u_bin_writer0 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 0]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[0]),
        .sram_write_mask    (bin_write_mask[3:0]),
        .sram_write_address (bin_write_address[8:0]),
        .sram_write_data    (bin_write_data[31:0])
    );

    pdu_bin_writer #(.BIN(1)) u_bin_writer1 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 1]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[1]),
        .sram_write_mask    (bin_write_mask[7:4]),
        .sram_write_address (bin_write_address[17:9]),
        .sram_write_data    (bin_write_data[63:32])
    );

    pdu_bin_writer #(.BIN(2)) u_bin_writer2 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 2]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[2]),
        .sram_write_mask    (bin_write_mask[11:8]),
        .sram_write_address (bin_write_address[26:18]),
        .sram_write_data    (bin_write_data[95:64])
    );

    pdu_bin_writer #(.BIN(3)) u_bin_writer3 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 3]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[3]),
        .sram_write_mask    (bin_write_mask[15:12]),
        .sram_write_address (bin_write_address[35:27]),
        .sram_write_data    (bin_write_data[127:96])
    );

    pdu_bin_writer #(.BIN(4)) u_bin_writer4 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 4]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[4]),
        .sram_write_mask    (bin_write_mask[19:16]),
        .sram_write_address (bin_write_address[44:36]),
        .sram_write_data    (bin_write_data[159:128])
    );

    pdu_bin_writer #(.BIN(5)) u_bin_writer5 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 5]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[5]),
        .sram_write_mask    (bin_write_mask[23:20]),
        .sram_write_address (bin_write_address[53:45]),
        .sram_write_data    (bin_write_data[191:160])
    );

    pdu_bin_writer #(.BIN(6)) u_bin_writer6 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 6]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[6]),
        .sram_write_mask    (bin_write_mask[27:24]),
        .sram_write_address (bin_write_address[62:54]),
        .sram_write_data    (bin_write_data[223:192])
    );

    pdu_bin_writer #(.BIN(7)) u_bin_writer7 (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_BIN + 7]),
        .mrg_valid          (mrg_valid),
        .mrg_record         (mrg_record),
        .sram_write_enable  (bin_write_enable[7]),
        .sram_write_mask    (bin_write_mask[31:28]),
        .sram_write_address (bin_write_address[71:63]),
        .sram_write_data    (bin_write_data[255:224])
    );

    // tracker
    logic        queue_write_enable;
    logic [8:0]  queue_write_address;
    logic [31:0] queue_write_data;
    logic        round_closed;

    pdu_tracker u_tracker (
        .clk                 (core_clk),
        .rst_n               (unit_reset_n[R_TRACKER]),
        .scan_mode           (scan_mode),
        .escalate_all        (escalate_all),
        .mrg_valid           (mrg_valid),
        .mrg_record          (mrg_record),
        .mrg_close           (mrg_close),
        .mrg_close_tag       (mrg_close_tag),
        .queue_write_enable  (queue_write_enable),
        .queue_write_address (queue_write_address),
        .queue_write_data    (queue_write_data),
        .round_closed        (round_closed),
        .round_closed_tag    ()
    );

    // dispatcher
    logic         queue_read_enable;
    logic [8:0]   queue_read_address;
    logic [31:0]  queue_read_data;
    logic [7:0]   bin_read_enable;
    logic [71:0]  bin_read_address;
    logic [255:0] bin_read_data;
    logic         job_open;
    logic [3:0]   job_open_tag;
    logic         job_open_escalated;
    logic [2:0]   job_open_bin;
    logic         jobs_sent;
    logic [3:0]   jobs_sent_tag;

    pdu_dispatcher u_dispatcher (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_DISPATCHER]),
        .scan_mode          (scan_mode),
        .generation         (generation),
        .round_closed       (round_closed),
        .queue_read_enable  (queue_read_enable),
        .queue_read_address (queue_read_address),
        .queue_read_data    (queue_read_data),
        .bin_read_enable    (bin_read_enable),
        .bin_read_address   (bin_read_address),
        .bin_read_data      (bin_read_data),
        .e_job_valid        (e_job_valid),
        .e_job_ready        (e_job_ready),
        .e_job_data         (e_job_data),
        .job_open           (job_open),
        .job_open_tag       (job_open_tag),
        .job_open_escalated (job_open_escalated),
        .job_open_bin       (job_open_bin),
        .jobs_sent          (jobs_sent),
        .jobs_sent_tag      (jobs_sent_tag)
    );

    // reorder
    logic        reorder_write_enable;
    logic [8:0]  reorder_write_address;
    logic [31:0] reorder_write_data;
    logic        reorder_read_enable;
    logic [8:0]  reorder_read_address;
    logic [31:0] reorder_read_data;

    pdu_reorder u_reorder_logic (
        .clk                (core_clk),
        .rst_n              (unit_reset_n[R_REORDER]),
        .scan_mode          (scan_mode),
        .generation         (generation),
        .alloc_valid        (alloc_valid),
        .alloc_tag          (alloc_tag),
        .alloc_ready        (alloc_ready),
        .cor_valid          (cor_valid),
        .cor_ready          (cor_ready),
        .cor_keep           (cor_keep),
        .cor_data           (cor_data),
        .cor_last           (cor_last),
        .job_open           (job_open),
        .job_open_tag       (job_open_tag),
        .job_open_escalated (job_open_escalated),
        .job_open_bin       (job_open_bin),
        .jobs_sent          (jobs_sent),
        .jobs_sent_tag      (jobs_sent_tag),
        .e_cor_valid        (e_cor_valid),
        .e_cor_ready        (e_cor_ready),
        .e_cor_data         (e_cor_data),
        .s_cor_valid        (s_cor_valid),
        .s_cor_ready        (s_cor_ready),
        .s_cor_data         (s_cor_data),
        .sram_write_enable  (reorder_write_enable),
        .sram_write_address (reorder_write_address),
        .sram_write_data    (reorder_write_data),
        .sram_read_enable   (reorder_read_enable),
        .sram_read_address  (reorder_read_address),
        .sram_read_data     (reorder_read_data),
        .round_released     (round_released),
        .stale_return       (stale_return),
        .unmatched_return   (unmatched_return)
    );

    // memories
    pdu_sram_512x32 u_bin0 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[0]),
        .write_mask    (bin_write_mask[3:0]),
        .write_address (bin_write_address[8:0]),
        .write_data    (bin_write_data[31:0]),
        .read_enable   (bin_read_enable[0]),
        .read_address  (bin_read_address[8:0]),
        .read_data     (bin_read_data[31:0])
    );

    pdu_sram_512x32 u_bin1 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[1]),
        .write_mask    (bin_write_mask[7:4]),
        .write_address (bin_write_address[17:9]),
        .write_data    (bin_write_data[63:32]),
        .read_enable   (bin_read_enable[1]),
        .read_address  (bin_read_address[17:9]),
        .read_data     (bin_read_data[63:32])
    );

    pdu_sram_512x32 u_bin2 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[2]),
        .write_mask    (bin_write_mask[11:8]),
        .write_address (bin_write_address[26:18]),
        .write_data    (bin_write_data[95:64]),
        .read_enable   (bin_read_enable[2]),
        .read_address  (bin_read_address[26:18]),
        .read_data     (bin_read_data[95:64])
    );

    pdu_sram_512x32 u_bin3 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[3]),
        .write_mask    (bin_write_mask[15:12]),
        .write_address (bin_write_address[35:27]),
        .write_data    (bin_write_data[127:96]),
        .read_enable   (bin_read_enable[3]),
        .read_address  (bin_read_address[35:27]),
        .read_data     (bin_read_data[127:96])
    );

    pdu_sram_512x32 u_bin4 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[4]),
        .write_mask    (bin_write_mask[19:16]),
        .write_address (bin_write_address[44:36]),
        .write_data    (bin_write_data[159:128]),
        .read_enable   (bin_read_enable[4]),
        .read_address  (bin_read_address[44:36]),
        .read_data     (bin_read_data[159:128])
    );

    pdu_sram_512x32 u_bin5 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[5]),
        .write_mask    (bin_write_mask[23:20]),
        .write_address (bin_write_address[53:45]),
        .write_data    (bin_write_data[191:160]),
        .read_enable   (bin_read_enable[5]),
        .read_address  (bin_read_address[53:45]),
        .read_data     (bin_read_data[191:160])
    );

    pdu_sram_512x32 u_bin6 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[6]),
        .write_mask    (bin_write_mask[27:24]),
        .write_address (bin_write_address[62:54]),
        .write_data    (bin_write_data[223:192]),
        .read_enable   (bin_read_enable[6]),
        .read_address  (bin_read_address[62:54]),
        .read_data     (bin_read_data[223:192])
    );

    pdu_sram_512x32 u_bin7 (
        .clk           (core_clk),
        .write_enable  (bin_write_enable[7]),
        .write_mask    (bin_write_mask[31:28]),
        .write_address (bin_write_address[71:63]),
        .write_data    (bin_write_data[255:224]),
        .read_enable   (bin_read_enable[7]),
        .read_address  (bin_read_address[71:63]),
        .read_data     (bin_read_data[255:224])
    );

    pdu_sram_512x32 u_queue (
        .clk           (core_clk),
        .write_enable  (queue_write_enable),
        .write_mask    (4'hF),
        .write_address (queue_write_address),
        .write_data    (queue_write_data),
        .read_enable   (queue_read_enable),
        .read_address  (queue_read_address),
        .read_data     (queue_read_data)
    );

    pdu_sram_512x32 u_reorder (
        .clk           (core_clk),
        .write_enable  (reorder_write_enable),
        .write_mask    (4'hF),
        .write_address (reorder_write_address),
        .write_data    (reorder_write_data),
        .read_enable   (reorder_read_enable),
        .read_address  (reorder_read_address),
        .read_data     (reorder_read_data)
    );

endmodule
