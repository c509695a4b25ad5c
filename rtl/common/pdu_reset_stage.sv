module pdu_reset_stage (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic unit_rst_n
);

    // A unit's own release register, placed beside it: the synchronized reset reaches
    // a few of these across the die, and each drives only its unit's flops.
    logic released;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= 1'b0;
        end else begin
            released <= 1'b1;
        end
    end

    // test mode holds the unit released, as it does the synchronizer
    assign unit_rst_n = released | scan_mode;

endmodule
