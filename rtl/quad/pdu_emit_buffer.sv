module pdu_emit_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_mode,
    input  logic             load,
    input  logic [WIDTH-1:0] load_data,
    output logic             room,
    output logic             room_next,
    output logic             read_full,
    output logic [WIDTH-1:0] read_data,
    input  logic             release_half
);

    logic [1:0][WIDTH-1:0] half_data;
    logic [1:0]            half_full;
    logic                  write_half;
    logic                  read_half;

    for (genvar h = 0; h < 2; h++) begin : g_half
        logic             half_enable;
        logic             gated_clk;
        logic [WIDTH-1:0] data;

        assign half_enable = load & (write_half == 1'(h));

        pdu_clock_gate u_gate (
            .clk         (clk),
            .enable      (half_enable),
            .test_enable (scan_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
            end else begin
                data <= load_data;
            end
        end

        assign half_data[h] = data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_full <= '0;
            write_half <= 1'b0;
            read_half <= 1'b0;
        end else begin
            if (load) begin
                write_half <= ~write_half;
            end
            if (release_half) begin
                read_half <= ~read_half;
            end
            for (int h = 0; h < 2; h++) begin
                if (load && write_half == 1'(h)) begin
                    half_full[h] <= 1'b1;
                end else if (release_half && read_half == 1'(h)) begin
                    half_full[h] <= 1'b0;
                end
            end
        end
    end

    assign room = ~half_full[write_half];
    assign read_full = half_full[read_half];
    assign read_data = half_data[read_half];

    // a half freed in this cycle is not counted, which at worst costs one cycle
    assign room_next = load ? ~half_full[~write_half] : ~half_full[write_half];

endmodule
