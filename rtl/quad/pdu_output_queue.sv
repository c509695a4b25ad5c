module pdu_output_queue #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             accept,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             pop;

    assign pop = out_valid & out_ready;

    // accept depends on the skid entry alone, so out_ready reaches no logic upstream
    assign accept = ~skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= '0;
            skid_valid <= 1'b0;
            skid_data <= '0;
        end else if (skid_valid) begin
            if (pop) begin
                out_data <= skid_data;
                skid_valid <= 1'b0;
            end
        end else if (!out_valid || pop) begin
            out_valid <= push;
            if (push) begin
                out_data <= push_data;
            end
        end else if (push) begin
            skid_valid <= 1'b1;
            skid_data <= push_data;
        end
    end

endmodule
