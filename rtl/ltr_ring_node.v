module ltr_ring_node (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_in_valid,
    input  wire [63:0] ring_in_flit,
    output reg         ring_out_valid,
    output reg  [63:0] ring_out_flit,
    output reg         ring_up,
    input  wire        core_down,
    output reg         request,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire [1:0]  response_status,
    input  wire [31:0] response_data
);

    localparam [1:0] KIND_READ = 2'd0;
    localparam [1:0] KIND_WRITE = 2'd1;
    localparam [1:0] KIND_RESPONSE = 2'd2;
    localparam [1:0] STATUS_DONE = 2'd0;
    localparam [1:0] STATUS_RETRY = 2'd1;
    localparam [1:0] STATUS_ERROR = 2'd2;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LAUNCH = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] RESPOND = 2'd3;

    // access state
    reg  [1:0]  state;
    reg  [1:0]  status;
    reg  [7:0]  tag;
    reg  [31:0] read_data;
    reg  [1:0]  settle;
    reg         unsure;
    // set once the ring side has seen the core reset while an access is open, cleared when the node is idle
    reg         core_lost;

    // core side signals
    // the synchronizers leave a ring reset reading the core as up and idle, so a request taken before they
    // settle waits in LAUNCH and gets retry if the core is in fact in reset
    wire core_down_sync;
    wire acknowledge_sync;
    wire settled = settle[1];

    ltr_sync u_sync_core_down (
        .clk      (ring_clk),
        .rst_n    (rst_n),
        .async_in (core_down),
        .sync_out (core_down_sync)
    );

    ltr_sync u_sync_acknowledge (
        .clk      (ring_clk),
        .rst_n    (rst_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // flit decode
    wire [1:0] kind = ring_in_flit[63:62];
    wire [3:0] hops = ring_in_flit[61:58];
    wire is_request = (kind == KIND_READ) | (kind == KIND_WRITE);
    wire take = ring_in_valid & is_request & (hops == 4'd0);
    wire pass = ring_in_valid & ~take;
    wire start = take & (state == IDLE) & ~core_down_sync;

    // a refused request leaves its own output slot free, so its retry needs no buffer
    wire refuse = take & ~start;

    wire [63:0] passed_flit = is_request ? {kind, hops - 4'd1, ring_in_flit[57:0]} : ring_in_flit;
    wire [63:0] retry_flit = {KIND_RESPONSE, 4'd0, STATUS_RETRY, ring_in_flit[55:0]};

    // an open access is answered error once the ring side has seen the core reset, whatever acknowledge brought;
    // a retry stays a retry
    wire core_reset_seen = core_lost | core_down_sync;
    wire [1:0] reply_status = (core_reset_seen & (status != STATUS_RETRY)) ? STATUS_ERROR : status;
    wire [31:0] reply_data = request_write ? request_data : read_data;
    wire [63:0] reply_flit = {KIND_RESPONSE, 4'd0, reply_status, tag, request_address, reply_data};
    wire send_reply = (state == RESPOND) & ~pass & ~refuse;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            status <= STATUS_DONE;
            ring_up <= 1'b0;
            settle <= 2'd0;
            unsure <= 1'b0;
            core_lost <= 1'b0;
        end else begin
            ring_up <= 1'b1;
            settle <= {settle[0], 1'b1};
            if (state == IDLE)
                core_lost <= 1'b0;
            else if (core_down_sync)
                core_lost <= 1'b1;
            case (state)
                IDLE: begin
                    unsure <= ~settled;
                    if (start)
                        state <= LAUNCH;
                end
                LAUNCH: begin
                    if (settled & core_down_sync) begin
                        status <= unsure ? STATUS_RETRY : STATUS_ERROR;
                        state <= RESPOND;
                    end else if (settled & ~acknowledge_sync) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_down_sync) begin
                        request <= 1'b0;
                        status <= STATUS_ERROR;
                        state <= RESPOND;
                    end else if (acknowledge_sync) begin
                        request <= 1'b0;
                        status <= response_status;
                        state <= RESPOND;
                    end
                end
                default: begin
                    if (send_reply)
                        state <= IDLE;
                end
            endcase
        end
    end

    // request fields, held while the access is pending
    always @(posedge ring_clk) begin
        if (start) begin
            request_write <= kind == KIND_WRITE;
            request_address <= ring_in_flit[47:32];
            request_data <= ring_in_flit[31:0];
            tag <= ring_in_flit[55:48];
        end
    end

    always @(posedge ring_clk) begin
        if (state == LAUNCH)
            read_data <= 32'd0;
        else if ((state == WAIT) & acknowledge_sync)
            read_data <= response_data;
    end

    // output flit
    always @(posedge ring_clk) begin
        if (!rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= pass | refuse | send_reply;
    end

    always @(posedge ring_clk) begin
        if (pass)
            ring_out_flit <= passed_flit;
        else if (refuse)
            ring_out_flit <= retry_flit;
        else if (send_reply)
            ring_out_flit <= reply_flit;
    end

endmodule
