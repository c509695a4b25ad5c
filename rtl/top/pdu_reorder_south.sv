module pdu_reorder_south (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push,
    input  logic [31:0] push_data,
    output logic [2:0]  count,

    output logic        s_cor_valid,
    input  logic        s_cor_ready,
    output logic [31:0] s_cor_data,

    output logic        round_end_taken
);

    localparam int DEPTH = 4;

    // buffer
    logic [DEPTH-1:0][31:0] entry;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic                   load;
    logic                   pop;

    // both counts are ready before s_cor_ready arrives, which then only picks one
    logic [2:0] count_after_push;
    logic [2:0] count_after_pop;

    assign count_after_push = count + {2'd0, push};
    assign count_after_pop = count_after_push - 3'd1;

    // s_cor_ready only picks between holding the output register and loading the buffer head
    assign load = ~s_cor_valid | s_cor_ready;
    assign pop = load & (count != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
                count <= count_after_pop;
            end else begin
                count <= count_after_push;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_cor_valid <= 1'b0;
        end else if (load) begin
            s_cor_valid <= count != 3'd0;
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
