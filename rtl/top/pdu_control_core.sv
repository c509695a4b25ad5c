module pdu_control_core (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ring_core_down,
    input  logic        control_request,
    input  logic [3:0]  control_value,
    input  logic        status_request,
    input  logic [2:0]  status_address,
    output logic        core_up,
    output logic        control_idle,
    output logic        status_idle,
    output logic [15:0] status_data,

    input  logic        round_start,
    output logic [2:0]  rule_enable,
    output logic        escalate_all,

    input  logic [15:0] status_word,
    input  logic [15:0] rounds_released,
    input  logic [15:0] framing_errors,
    input  logic [15:0] stale_returns,
    input  logic [15:0] unmatched_returns,
    input  logic [15:0] events_merged
);

    localparam logic [3:0] CONTROL_DEFAULT = 4'h3;

    // ring side, seen through synchronizers
    logic ring_core_down_sync;
    logic control_request_sync;
    logic status_request_sync;

    pdu_sync2 u_sync_ring_core_down (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ring_core_down),
        .sync_out (ring_core_down_sync)
    );

    pdu_sync2 u_sync_control_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (control_request),
        .sync_out (control_request_sync)
    );

    pdu_sync2 u_sync_status_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (status_request),
        .sync_out (status_request_sync)
    );

    // presence
    // The core comes up only after the ring has seen this reset and closed both channels.
    logic come_up;
    logic control_take;
    logic status_take;

    assign come_up = ~core_up & ring_core_down_sync & ~control_request_sync & ~status_request_sync;
    assign control_take = core_up & control_idle & control_request_sync;
    assign status_take = core_up & status_idle & status_request_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
            control_idle <= 1'b1;
            status_idle <= 1'b1;
        end else begin
            if (come_up) begin
                core_up <= 1'b1;
            end
            if (control_take) begin
                control_idle <= 1'b0;
            end else if (!control_request_sync) begin
                control_idle <= 1'b1;
            end
            if (status_take) begin
                status_idle <= 1'b0;
            end else if (!status_request_sync) begin
                status_idle <= 1'b1;
            end
        end
    end

    // control value, from the default at reset, then over the channel, applied at a round boundary
    logic [3:0] control_pending;
    logic [3:0] control_applied;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_pending <= CONTROL_DEFAULT;
            control_applied <= CONTROL_DEFAULT;
        end else begin
            if (control_take) begin
                control_pending <= control_value;
            end
            if (round_start) begin
                control_applied <= control_pending;
            end
        end
    end

    assign rule_enable = control_applied[2:0];
    assign escalate_all = control_applied[3];

    // status read
    // The answer register has no reset, so a core reset never changes it while the ring samples it.
    logic [15:0] status_selected;

    always_comb begin
        case (status_address)
            3'd0:    status_selected = status_word;
            3'd1:    status_selected = rounds_released;
            3'd2:    status_selected = framing_errors;
            3'd3:    status_selected = stale_returns;
            3'd4:    status_selected = unmatched_returns;
            default: status_selected = events_merged;
        endcase
    end

    always_ff @(posedge clk) begin
        if (status_take) begin
            status_data <= status_selected;
        end
    end

endmodule
