module ltr_reg_bus (
    input  wire         clk,
    input  wire         rst_n,
    output reg          core_down,
    input  wire         ring_up,
    input  wire         request,
    input  wire         request_write,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_data,
    output reg          acknowledge,
    output reg  [1:0]   response_status,
    output reg  [31:0]  response_data,
    output reg          bus_write,
    output reg  [7:0]   bus_offset,
    output reg  [31:0]  bus_wdata,
    output reg          top_valid,
    input  wire         top_done,
    input  wire         top_missing,
    input  wire [31:0]  top_rdata,
    output reg  [7:0]   slice_valid,
    input  wire [7:0]   slice_done,
    input  wire [255:0] slice_rdata
);

    localparam [1:0] STATUS_DONE = 2'd0;
    localparam [1:0] STATUS_MISSING = 2'd3;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ACCESS = 2'd1;
    localparam [1:0] HOLD = 2'd2;

    // ring side signals
    wire ring_up_sync;
    wire request_sync;

    ltr_sync u_sync_ring_up (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ring_up),
        .sync_out (ring_up_sync)
    );

    ltr_sync u_sync_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    // address decode
    wire [7:0] unit = request_address[15:8];
    wire [7:0] offset = request_address[7:0];
    wire to_top = unit == 8'd0;
    wire to_slice = (unit >= 8'd1) & (unit <= 8'd8) & (offset[7:4] == 4'd0);
    wire [7:0] slice_select = 8'd1 << (unit[2:0] - 3'd1);

    // slice answers
    reg  [7:0]  slice_done_q;
    reg  [31:0] slice_rdata_q;
    reg  [31:0] slice_answer;
    integer s;

    always @(*) begin
        slice_answer = 32'd0;
        for (s = 0; s < 8; s = s + 1)
            slice_answer = slice_answer | (slice_rdata[32*s +: 32] & {32{slice_done[s]}});
    end

    always @(posedge clk) begin
        if (!rst_n)
            slice_done_q <= 8'd0;
        else
            slice_done_q <= slice_done;
    end

    always @(posedge clk) begin
        if (|slice_done)
            slice_rdata_q <= slice_answer;
    end

    // access sequence
    // after a reset the request must be seen low once, so that one left high from before never runs
    reg [1:0] state;
    reg       armed;

    wire begin_access = (state == IDLE) & request_sync & ring_up_sync & armed;
    wire missing = begin_access & ~to_top & ~to_slice;
    wire finished = (state == ACCESS) & (top_done | |slice_done_q);
    wire keep = request_sync & ring_up_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_down <= 1'b1;
            armed <= 1'b0;
            state <= IDLE;
            acknowledge <= 1'b0;
            top_valid <= 1'b0;
            slice_valid <= 8'd0;
        end else begin
            core_down <= 1'b0;
            top_valid <= begin_access & to_top;
            slice_valid <= slice_select & {8{begin_access & to_slice}};
            if (!request_sync)
                armed <= 1'b1;
            case (state)
                IDLE: begin
                    if (begin_access & ~missing)
                        state <= ACCESS;
                    else if (missing & keep) begin
                        acknowledge <= 1'b1;
                        state <= HOLD;
                    end
                end
                ACCESS: begin
                    if (finished & keep) begin
                        acknowledge <= 1'b1;
                        state <= HOLD;
                    end else if (finished)
                        state <= IDLE;
                end
                default: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // response, held while acknowledge is high
    always @(posedge clk) begin
        if (missing) begin
            response_status <= STATUS_MISSING;
            response_data <= 32'd0;
        end else if (finished & top_done) begin
            response_status <= top_missing ? STATUS_MISSING : STATUS_DONE;
            response_data <= top_rdata;
        end else if (finished) begin
            response_status <= STATUS_DONE;
            response_data <= slice_rdata_q;
        end
    end

    always @(posedge clk) begin
        if (begin_access) begin
            bus_write <= request_write;
            bus_offset <= offset;
            bus_wdata <= request_data;
        end
    end

endmodule
