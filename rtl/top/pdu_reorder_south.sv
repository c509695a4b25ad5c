module pdu_reorder_south #(
    parameter int DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push_word,
    input  logic [31:0] word,
    input  logic        push_end,
    input  logic [31:0] round_end,
    output logic [3:0]  count,

    output logic        s_cor_valid,
    input  logic        s_cor_ready,
    output logic [31:0] s_cor_data,

    output logic        round_end_taken
);

    function automatic logic [2:0] wrap(input logic [3:0] position);
        wrap = (position >= 4'(DEPTH)) ? 3'(position - 4'(DEPTH)) : 3'(position);
    endfunction

    // buffer
    logic [DEPTH-1:0][31:0] entry;
    logic [2:0]             write_pointer;
    logic [2:0]             read_pointer;
    logic [2:0]             end_pointer;
    logic                   load;
    logic                   pop;

    // both counts are ready before s_cor_ready arrives, which then only picks one
    logic [3:0] count_after_push;
    logic [3:0] count_after_pop;

    assign count_after_push = count + {3'd0, push_word} + {3'd0, push_end};
    assign count_after_pop = count_after_push - 4'd1;

    // s_cor_ready only picks between holding the output register and loading the buffer head
    assign load = ~s_cor_valid | s_cor_ready;
    assign pop = load & (count != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            write_pointer <= wrap({1'b0, write_pointer} + {3'd0, push_word} + {3'd0, push_end});
            if (pop) begin
                read_pointer <= wrap({1'b0, read_pointer} + 4'd1);
                count <= count_after_pop;
            end else begin
                count <= count_after_push;
            end
        end
    end

    // a word and the round end after it can arrive at one edge
    assign end_pointer = push_word ? wrap({1'b0, write_pointer} + 4'd1) : write_pointer;

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push_word && write_pointer == 3'(i)) begin
                entry[i] <= word;
            end
            if (push_end && end_pointer == 3'(i)) begin
                entry[i] <= round_end;
            end
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_cor_valid <= 1'b0;
        end else if (load) begin
            s_cor_valid <= count != 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            s_cor_data <= entry[read_pointer];
        end
    end

    // a round counts as released once its round-end record is taken
    logic taken;
    logic taken_round_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
            taken_round_end <= 1'b0;
        end else begin
            taken <= s_cor_valid & s_cor_ready;
            taken_round_end <= s_cor_data[27:26] == 2'b11;
        end
    end

    assign round_end_taken = taken & taken_round_end;

endmodule
