module ltr_slice_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_done,
    output reg  [31:0] reg_rdata,
    input  wire        init_busy,
    input  wire [8:0]  occupancy0,
    input  wire [8:0]  occupancy1,
    input  wire [8:0]  occupancy2,
    input  wire [8:0]  occupancy3,
    input  wire [1:0]  dir_corrected,
    input  wire [1:0]  dir_uncorrectable,
    input  wire [3:0]  queue_corrected,
    input  wire [3:0]  queue_uncorrectable,
    input  wire        update_dropped,
    input  wire [3:0]  credit_overflow,
    input  wire [9:0]  inject_done,
    output reg  [8:0]  threshold0,
    output reg  [8:0]  threshold1,
    output reg  [8:0]  threshold2,
    output reg  [8:0]  threshold3,
    output wire [9:0]  inject_arm,
    output wire [63:0] inject_flip
);

    localparam [7:0] THRESHOLD0_OFFSET = 8'h00;
    localparam [7:0] THRESHOLD1_OFFSET = 8'h01;
    localparam [7:0] THRESHOLD2_OFFSET = 8'h02;
    localparam [7:0] THRESHOLD3_OFFSET = 8'h03;
    localparam [7:0] DIR_CORRECTED_OFFSET = 8'h04;
    localparam [7:0] DIR_UNCORRECTABLE_OFFSET = 8'h05;
    localparam [7:0] QUEUE_CORRECTED_OFFSET = 8'h06;
    localparam [7:0] QUEUE_UNCORRECTABLE_OFFSET = 8'h07;
    localparam [7:0] UPDATE_DROPPED_OFFSET = 8'h08;
    localparam [7:0] CREDIT_OVERFLOW_OFFSET = 8'h09;
    localparam [7:0] INJECT_OFFSET = 8'h0A;
    localparam [7:0] STATUS_OFFSET = 8'h0B;
    localparam [7:0] OCCUPANCY0_OFFSET = 8'h0C;
    localparam [7:0] OCCUPANCY1_OFFSET = 8'h0D;
    localparam [7:0] OCCUPANCY2_OFFSET = 8'h0E;
    localparam [7:0] OCCUPANCY3_OFFSET = 8'h0F;

    reg        request_valid;
    reg        request_write;
    reg [7:0]  request_addr;
    reg [31:0] request_wdata;

    reg [15:0] dir_corrected_count;
    reg [15:0] dir_uncorrectable_count;
    reg [15:0] queue_corrected_count;
    reg [15:0] queue_uncorrectable_count;
    reg [15:0] update_dropped_count;
    reg [15:0] credit_overflow_count;

    reg [3:0]  inject_memory;
    reg [5:0]  inject_bit_a;
    reg [5:0]  inject_bit_b;
    reg [1:0]  inject_count;

    // request stage
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
            request_addr <= 8'd0;
            request_wdata <= 32'd0;
        end else begin
            request_valid <= reg_valid;
            request_write <= reg_write;
            request_addr <= reg_addr;
            request_wdata <= reg_wdata;
        end
    end

    wire write_now = request_valid & request_write;

    wire write_threshold0 = write_now & (request_addr == THRESHOLD0_OFFSET);
    wire write_threshold1 = write_now & (request_addr == THRESHOLD1_OFFSET);
    wire write_threshold2 = write_now & (request_addr == THRESHOLD2_OFFSET);
    wire write_threshold3 = write_now & (request_addr == THRESHOLD3_OFFSET);
    wire clear_dir_corrected = write_now & (request_addr == DIR_CORRECTED_OFFSET);
    wire clear_dir_uncorrectable = write_now & (request_addr == DIR_UNCORRECTABLE_OFFSET);
    wire clear_queue_corrected = write_now & (request_addr == QUEUE_CORRECTED_OFFSET);
    wire clear_queue_uncorrectable = write_now & (request_addr == QUEUE_UNCORRECTABLE_OFFSET);
    wire clear_update_dropped = write_now & (request_addr == UPDATE_DROPPED_OFFSET);
    wire clear_credit_overflow = write_now & (request_addr == CREDIT_OVERFLOW_OFFSET);
    wire write_inject = write_now & (request_addr == INJECT_OFFSET);

    // threshold clamp to 1..256
    wire [8:0] threshold_value = (request_wdata == 32'd0) ? 9'd1 : (request_wdata > 32'd256) ? 9'd256 : request_wdata[8:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            threshold0 <= 9'd256;
            threshold1 <= 9'd256;
            threshold2 <= 9'd256;
            threshold3 <= 9'd256;
        end else begin
            if (write_threshold0)
                threshold0 <= threshold_value;
            if (write_threshold1)
                threshold1 <= threshold_value;
            if (write_threshold2)
                threshold2 <= threshold_value;
            if (write_threshold3)
                threshold3 <= threshold_value;
        end
    end

    // error counters
    function [15:0] saturating_add;
        input [15:0] count;
        input [2:0] events;
        reg [16:0] sum;
        begin
            sum = {1'b0, count} + {14'd0, events};
            saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
        end
    endfunction

    wire [2:0] dir_corrected_events = {2'd0, dir_corrected[0]} + {2'd0, dir_corrected[1]};
    wire [2:0] dir_uncorrectable_events = {2'd0, dir_uncorrectable[0]} + {2'd0, dir_uncorrectable[1]};
    wire [2:0] queue_corrected_events = {2'd0, queue_corrected[0]} + {2'd0, queue_corrected[1]} + {2'd0, queue_corrected[2]} + {2'd0, queue_corrected[3]};
    wire [2:0] queue_uncorrectable_events = {2'd0, queue_uncorrectable[0]} + {2'd0, queue_uncorrectable[1]} + {2'd0, queue_uncorrectable[2]} + {2'd0, queue_uncorrectable[3]};
    wire [2:0] update_dropped_events = {2'd0, update_dropped};
    wire [2:0] credit_overflow_events = {2'd0, credit_overflow[0]} + {2'd0, credit_overflow[1]} + {2'd0, credit_overflow[2]} + {2'd0, credit_overflow[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            dir_corrected_count <= 16'd0;
            dir_uncorrectable_count <= 16'd0;
            queue_corrected_count <= 16'd0;
            queue_uncorrectable_count <= 16'd0;
            update_dropped_count <= 16'd0;
            credit_overflow_count <= 16'd0;
        end else begin
            if (clear_dir_corrected)
                dir_corrected_count <= 16'd0;
            else
                dir_corrected_count <= saturating_add(dir_corrected_count, dir_corrected_events);

            if (clear_dir_uncorrectable)
                dir_uncorrectable_count <= 16'd0;
            else
                dir_uncorrectable_count <= saturating_add(dir_uncorrectable_count, dir_uncorrectable_events);

            if (clear_queue_corrected)
                queue_corrected_count <= 16'd0;
            else
                queue_corrected_count <= saturating_add(queue_corrected_count, queue_corrected_events);

            if (clear_queue_uncorrectable)
                queue_uncorrectable_count <= 16'd0;
            else
                queue_uncorrectable_count <= saturating_add(queue_uncorrectable_count, queue_uncorrectable_events);

            if (clear_update_dropped)
                update_dropped_count <= 16'd0;
            else
                update_dropped_count <= saturating_add(update_dropped_count, update_dropped_events);

            if (clear_credit_overflow)
                credit_overflow_count <= 16'd0;
            else
                credit_overflow_count <= saturating_add(credit_overflow_count, credit_overflow_events);
        end
    end

    // error injection
    // a register write takes priority over a done pulse in the same cycle, to
    // keep an injection that is armed in that cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            inject_memory <= 4'd0;
            inject_bit_a <= 6'd0;
            inject_bit_b <= 6'd0;
            inject_count <= 2'd0;
        end else if (write_inject) begin
            inject_memory <= request_wdata[3:0];
            inject_bit_a <= request_wdata[9:4];
            inject_bit_b <= request_wdata[15:10];
            inject_count <= request_wdata[17:16];
        end else if (|inject_done) begin
            inject_count <= 2'd0;
        end
    end

    wire [63:0] flip_a = 64'd1 << inject_bit_a;
    wire [63:0] flip_b = 64'd1 << inject_bit_b;

    genvar m;
    generate
        for (m = 0; m < 10; m = m + 1) begin : g_arm
            localparam [3:0] MEMORY = m;
            assign inject_arm[m] = (inject_count != 2'd0) & (inject_memory == MEMORY);
        end
    endgenerate

    assign inject_flip = inject_count[1] ? (flip_a ^ flip_b) : flip_a;

    // read answer
    reg [31:0] read_value;

    always @(*) begin
        case (request_addr)
            THRESHOLD0_OFFSET: read_value = {23'd0, threshold0};
            THRESHOLD1_OFFSET: read_value = {23'd0, threshold1};
            THRESHOLD2_OFFSET: read_value = {23'd0, threshold2};
            THRESHOLD3_OFFSET: read_value = {23'd0, threshold3};
            DIR_CORRECTED_OFFSET: read_value = {16'd0, dir_corrected_count};
            DIR_UNCORRECTABLE_OFFSET: read_value = {16'd0, dir_uncorrectable_count};
            QUEUE_CORRECTED_OFFSET: read_value = {16'd0, queue_corrected_count};
            QUEUE_UNCORRECTABLE_OFFSET: read_value = {16'd0, queue_uncorrectable_count};
            UPDATE_DROPPED_OFFSET: read_value = {16'd0, update_dropped_count};
            CREDIT_OVERFLOW_OFFSET: read_value = {16'd0, credit_overflow_count};
            INJECT_OFFSET: read_value = {14'd0, inject_count, inject_bit_b, inject_bit_a, inject_memory};
            STATUS_OFFSET: read_value = {31'd0, init_busy};
            OCCUPANCY0_OFFSET: read_value = {23'd0, occupancy0};
            OCCUPANCY1_OFFSET: read_value = {23'd0, occupancy1};
            OCCUPANCY2_OFFSET: read_value = {23'd0, occupancy2};
            OCCUPANCY3_OFFSET: read_value = {23'd0, occupancy3};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_done <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_done <= request_valid;
            reg_rdata <= (request_valid & ~request_write) ? read_value : 32'd0;
        end
    end

endmodule
