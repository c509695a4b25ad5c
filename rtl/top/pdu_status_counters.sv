module pdu_status_counters (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        framing_error,
    input  logic        stale_return,
    input  logic        unmatched_return,
    input  logic        round_released,
    input  logic [3:0]  mrg_valid,

    output logic [3:0]  generation,
    output logic [15:0] status_word,
    output logic [15:0] rounds_released,
    output logic [15:0] framing_errors,
    output logic [15:0] stale_returns,
    output logic [15:0] unmatched_returns,
    output logic [15:0] events_merged
);

    // generation: no reset, steps once as each core reset ends
    logic reset_seen;
    logic reset_seen_before;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b0;
        end else begin
            reset_seen <= 1'b1;
        end
    end

    // reset_seen_before has no reset, so it reads 0 only in the first cycle after a reset ends
    always_ff @(posedge clk) begin
        reset_seen_before <= reset_seen;
        if (reset_seen && !reset_seen_before) begin
            generation <= generation + 4'd1;
        end
    end

    // event pulses
    logic       framing_pulse;
    logic       stale_pulse;
    logic       unmatched_pulse;
    logic       released_pulse;
    logic [2:0] merged_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_pulse <= 1'b0;
            stale_pulse <= 1'b0;
            unmatched_pulse <= 1'b0;
            released_pulse <= 1'b0;
            merged_count <= 3'd0;
        end else begin
            framing_pulse <= framing_error;
            stale_pulse <= stale_return;
            unmatched_pulse <= unmatched_return;
            released_pulse <= round_released;
            merged_count <= {2'b00, mrg_valid[0]} + {2'b00, mrg_valid[1]} + {2'b00, mrg_valid[2]} + {2'b00, mrg_valid[3]};
        end
    end

    // flags and counters
    logic framing_seen;
    logic stale_seen;
    logic unmatched_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_seen <= 1'b0;
            stale_seen <= 1'b0;
            unmatched_seen <= 1'b0;
            rounds_released <= 16'd0;
            framing_errors <= 16'd0;
            stale_returns <= 16'd0;
            unmatched_returns <= 16'd0;
            events_merged <= 16'd0;
        end else begin
            if (framing_pulse) begin
                framing_seen <= 1'b1;
                framing_errors <= framing_errors + 16'd1;
            end
            if (stale_pulse) begin
                stale_seen <= 1'b1;
                stale_returns <= stale_returns + 16'd1;
            end
            if (unmatched_pulse) begin
                unmatched_seen <= 1'b1;
                unmatched_returns <= unmatched_returns + 16'd1;
            end
            if (released_pulse) begin
                rounds_released <= rounds_released + 16'd1;
            end
            events_merged <= events_merged + {13'd0, merged_count};
        end
    end

    assign status_word = {8'h00, generation, 1'b0, unmatched_seen, stale_seen, framing_seen};

endmodule
