module pdu_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic scan_mode,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;
    logic held_rst_n;

    // scan shift must not be disturbed by a reset, so test mode holds it released
    assign held_rst_n = async_rst_n | scan_mode;

    always_ff @(posedge clk or negedge held_rst_n) begin
        if (!held_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign sync_rst_n = stage2 | scan_mode;

endmodule
