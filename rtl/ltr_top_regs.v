module ltr_top_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bus_valid,
    input  wire         bus_write,
    input  wire [7:0]   bus_offset,
    input  wire [27:0]  bus_wdata,
    output reg          bus_done,
    output reg          bus_missing,
    output reg  [31:0]  bus_rdata,
    input  wire         datapath_empty,
    input  wire [7:0]   init_busy,
    input  wire [7:0]   dir_idle,
    output reg          ports_open,
    output reg  [7:0]   dir_init,
    output wire [139:0] active_masks
);

    localparam [31:0] BLOCK_ID = 32'h4C545201;

    localparam [1:0] RUN = 2'd0;
    localparam [1:0] DRAIN = 2'd1;
    localparam [1:0] INIT = 2'd2;

    // the idle flags lag the slices by two registers, so the drained state must hold for eight cycles
    localparam [2:0] DRAIN_CYCLES = 3'd7;

    // slice status, registered near the centre
    reg [7:0] init_busy_q;
    reg [7:0] dir_idle_q;
    reg       drained_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy_q <= 8'hff;
            dir_idle_q <= 8'd0;
            drained_q <= 1'b0;
        end else begin
            init_busy_q <= init_busy;
            dir_idle_q <= dir_idle;
            drained_q <= datapath_empty & (&dir_idle_q);
        end
    end

    // staged and active masks
    reg [139:0] staged_q;
    reg [139:0] active_q;

    wire write = bus_valid & bus_write;
    wire commit = write & (bus_offset == 8'h06) & bus_wdata[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            staged_q <= {28'd16, 28'd8, 28'd4, 28'd2, 28'd1};
        end else if (write) begin
            if (bus_offset == 8'h01)
                staged_q[27:0] <= bus_wdata;
            if (bus_offset == 8'h02)
                staged_q[55:28] <= bus_wdata;
            if (bus_offset == 8'h03)
                staged_q[83:56] <= bus_wdata;
            if (bus_offset == 8'h04)
                staged_q[111:84] <= bus_wdata;
            if (bus_offset == 8'h05)
                staged_q[139:112] <= bus_wdata;
        end
    end

    assign active_masks = active_q;

    // mask change
    reg [1:0] state;
    reg [2:0] drain_count;
    reg [7:0] init_seen;

    wire drain_done = (state == DRAIN) & drained_q & (drain_count == DRAIN_CYCLES);
    wire init_done = (state == INIT) & (&init_seen) & ~|init_busy_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= RUN;
            drain_count <= 3'd0;
            init_seen <= 8'd0;
            dir_init <= 8'd0;
            ports_open <= 1'b0;
            active_q <= {28'd16, 28'd8, 28'd4, 28'd2, 28'd1};
        end else begin
            ports_open <= (state == RUN) & ~commit & ~|init_busy_q;
            dir_init <= {8{drain_done}};
            case (state)
                RUN: begin
                    drain_count <= 3'd0;
                    if (commit)
                        state <= DRAIN;
                end
                DRAIN: begin
                    if (!drained_q)
                        drain_count <= 3'd0;
                    else if (!drain_done)
                        drain_count <= drain_count + 3'd1;
                    if (drain_done) begin
                        active_q <= staged_q;
                        init_seen <= 8'd0;
                        state <= INIT;
                    end
                end
                default: begin
                    init_seen <= init_seen | init_busy_q;
                    if (init_done)
                        state <= RUN;
                end
            endcase
        end
    end

    // register reads
    reg [31:0] read_value;
    reg        read_missing;

    always @(*) begin
        read_value = 32'd0;
        read_missing = 1'b0;
        case (bus_offset)
            8'h00: read_value = BLOCK_ID;
            8'h01: read_value = {4'd0, staged_q[27:0]};
            8'h02: read_value = {4'd0, staged_q[55:28]};
            8'h03: read_value = {4'd0, staged_q[83:56]};
            8'h04: read_value = {4'd0, staged_q[111:84]};
            8'h05: read_value = {4'd0, staged_q[139:112]};
            8'h06: read_value = 32'd0;
            8'h07: read_value = {30'd0, state != RUN, ~|init_busy_q};
            8'h08: read_value = {4'd0, active_q[27:0]};
            8'h09: read_value = {4'd0, active_q[55:28]};
            8'h0a: read_value = {4'd0, active_q[83:56]};
            8'h0b: read_value = {4'd0, active_q[111:84]};
            8'h0c: read_value = {4'd0, active_q[139:112]};
            default: read_missing = 1'b1;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n)
            bus_done <= 1'b0;
        else
            bus_done <= bus_valid;
    end

    always @(posedge clk) begin
        if (bus_valid) begin
            bus_missing <= read_missing;
            bus_rdata <= read_value;
        end
    end

endmodule
