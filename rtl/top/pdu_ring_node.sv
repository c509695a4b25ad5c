module pdu_ring_node (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        w_rin_valid,
    output logic        w_rin_ready,
    input  logic [31:0] w_rin_data,
    output logic        w_rout_valid,
    input  logic        w_rout_ready,
    output logic [31:0] w_rout_data,

    output logic        ring_core_down,
    output logic        control_request,
    output logic [3:0]  control_value,
    output logic        status_request,
    output logic [2:0]  status_address,
    input  logic        core_up,
    input  logic        control_idle,
    input  logic        status_idle,
    input  logic [15:0] status_data
);

    localparam logic [1:0]  COMMAND_CORE_RESET = 2'b00;
    localparam logic [1:0]  COMMAND_READ = 2'b01;
    localparam logic [1:0]  COMMAND_WRITE = 2'b10;
    localparam logic [1:0]  COMMAND_RESPONSE = 2'b11;
    localparam logic [5:0]  NODE_ADDRESS = 6'h01;
    localparam logic [7:0]  REGISTER_ID = 8'h00;
    localparam logic [7:0]  REGISTER_CONTROL = 8'h01;
    localparam logic [15:0] ID_VALUE = 16'h50D1;
    localparam logic [15:0] CONTROL_DEFAULT = 16'h0003;

    typedef enum logic [1:0] {
        CHANNEL_IDLE,
        CHANNEL_WAIT_ACK,
        CHANNEL_WAIT_RELEASE
    } channel_state_t;

    // core side, seen through synchronizers
    logic core_up_sync;
    logic control_idle_sync;
    logic status_idle_sync;

    pdu_sync2 u_sync_core_up (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (core_up),
        .sync_out (core_up_sync)
    );

    pdu_sync2 u_sync_control_idle (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (control_idle),
        .sync_out (control_idle_sync)
    );

    pdu_sync2 u_sync_status_idle (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (status_idle),
        .sync_out (status_idle_sync)
    );

    // hold the input closed until the synchronizers show the core's real state
    logic [1:0] started;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 2'b00;
        end else begin
            started <= {started[0], 1'b1};
        end
    end

    // input skid buffer
    logic        head_valid;
    logic [31:0] head_flit;
    logic        skid_valid;
    logic [31:0] skid_flit;
    logic        head_take;
    logic        accept;
    logic        head_valid_next;
    logic        skid_valid_next;

    assign accept = w_rin_valid & w_rin_ready;

    always_comb begin
        head_valid_next = head_valid;
        skid_valid_next = skid_valid;
        if (!head_valid || head_take) begin
            head_valid_next = skid_valid | accept;
            skid_valid_next = 1'b0;
        end else if (accept) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            w_rin_ready <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            w_rin_ready <= ~skid_valid_next & started[1];
        end
    end

    always_ff @(posedge clk) begin
        if ((!head_valid || head_take) && (skid_valid || accept)) begin
            head_flit <= skid_valid ? skid_flit : w_rin_data;
        end
        if (head_valid && !head_take && accept) begin
            skid_flit <= w_rin_data;
        end
    end

    // flit decode
    logic [1:0]  head_command;
    logic [5:0]  head_node;
    logic [7:0]  head_register;
    logic [15:0] head_data;
    logic        head_access;
    logic        head_write;
    logic        core_register;
    logic        core_read;

    assign head_command = head_flit[31:30];
    assign head_node = head_flit[29:24];
    assign head_register = head_flit[23:16];
    assign head_data = head_flit[15:0];
    assign head_access = (head_node == NODE_ADDRESS)
                       & ((head_command == COMMAND_READ) | (head_command == COMMAND_WRITE));
    assign head_write = head_command == COMMAND_WRITE;
    assign core_register = (head_register[7:3] == 5'b00010) & (head_register[2:0] <= 3'd5);
    assign core_read = head_access & core_register & ~head_write & core_up_sync;

    // status read channel
    channel_state_t status_state;
    logic           status_start;
    logic           status_answered;
    logic           status_cut;

    assign status_start = head_valid & core_read & (status_state == CHANNEL_IDLE) & status_idle_sync;
    assign status_cut = (status_state == CHANNEL_WAIT_ACK) & ~core_up_sync;
    assign status_answered = (status_state == CHANNEL_WAIT_ACK) & ~status_idle_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_state <= CHANNEL_IDLE;
            status_request <= 1'b0;
        end else begin
            case (status_state)
                CHANNEL_IDLE: begin
                    if (status_start) begin
                        status_state <= CHANNEL_WAIT_ACK;
                        status_request <= 1'b1;
                    end
                end
                CHANNEL_WAIT_ACK: begin
                    if (status_cut || (status_answered && head_take)) begin
                        status_state <= CHANNEL_WAIT_RELEASE;
                        status_request <= 1'b0;
                    end
                end
                default: begin
                    if (status_idle_sync) begin
                        status_state <= CHANNEL_IDLE;
                    end
                end
            endcase
        end
    end

    // The values that the core takes have no reset, so a ring reset never moves them while the core
    // may be taking them. They change only as a request opens, while the core is idle.
    always_ff @(posedge clk) begin
        if (status_start) begin
            status_address <= head_register[2:0];
        end
    end

    // registers
    logic [15:0] control;
    logic [15:0] ring_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= CONTROL_DEFAULT;
        end else if (head_take && head_access && head_write && head_register == REGISTER_CONTROL) begin
            control <= head_data;
        end
    end

    always_comb begin
        case (head_register)
            REGISTER_ID:      ring_value = ID_VALUE;
            REGISTER_CONTROL: ring_value = control;
            default:          ring_value = 16'h0000;
        endcase
    end

    // response or forward
    logic        out_free;
    logic        head_ready;
    logic [31:0] head_result;

    assign out_free = ~w_rout_valid | w_rout_ready;

    always_comb begin
        head_ready = 1'b1;
        head_result = head_flit;
        if (head_access) begin
            if (core_register && !core_up_sync) begin
                head_result = {COMMAND_CORE_RESET, NODE_ADDRESS, head_register, 16'h0000};
            end else if (head_write) begin
                head_result = {COMMAND_RESPONSE, NODE_ADDRESS, head_register, head_data};
            end else if (core_register) begin
                head_ready = status_answered;
                head_result = {COMMAND_RESPONSE, NODE_ADDRESS, head_register, status_data};
            end else begin
                head_result = {COMMAND_RESPONSE, NODE_ADDRESS, head_register, ring_value};
            end
        end
    end

    assign head_take = head_valid & head_ready & out_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_rout_valid <= 1'b0;
        end else if (out_free) begin
            w_rout_valid <= head_take;
        end
    end

    always_ff @(posedge clk) begin
        if (head_take) begin
            w_rout_data <= head_result;
        end
    end

    // control channel, sending the ring's CONTROL again after either reset
    channel_state_t control_state;
    logic           control_stale;
    logic           control_start;

    assign control_start = (control_state == CHANNEL_IDLE) & core_up_sync & ~ring_core_down & control_idle_sync
                         & (control_stale | (control[3:0] != control_value));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_core_down <= 1'b1;
            control_state <= CHANNEL_IDLE;
            control_request <= 1'b0;
            control_stale <= 1'b1;
        end else begin
            ring_core_down <= ~core_up_sync;
            if (ring_core_down) begin
                control_stale <= 1'b1;
            end
            case (control_state)
                CHANNEL_IDLE: begin
                    if (control_start) begin
                        control_state <= CHANNEL_WAIT_ACK;
                        control_request <= 1'b1;
                        control_stale <= 1'b0;
                    end
                end
                CHANNEL_WAIT_ACK: begin
                    if (!core_up_sync || !control_idle_sync) begin
                        control_state <= CHANNEL_WAIT_RELEASE;
                        control_request <= 1'b0;
                    end
                end
                default: begin
                    if (control_idle_sync) begin
                        control_state <= CHANNEL_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (control_start) begin
            control_value <= control[3:0];
        end
    end

endmodule
