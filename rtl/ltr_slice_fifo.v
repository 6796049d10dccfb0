module ltr_slice_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         push_valid,
    input  wire [111:0] push_task,
    input  wire [1:0]   push_home,
    output wire         push_ready,
    output wire         head_valid,
    output wire [111:0] head_task,
    output wire [1:0]   head_home,
    input  wire         pop
);

    `include "ltr_sizes.vh"

    localparam [3:0] LAST = INGRESS_FIFO_DEPTH - 1;
    localparam [4:0] FULL_COUNT = INGRESS_FIFO_DEPTH;

    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;
    reg  [4:0] count;

    wire empty = (count == 5'd0);
    wire full = (count == FULL_COUNT);

    // an empty fifo hands the input straight to the directory port
    wire bypass_taken = empty & pop;
    wire write = push_valid & ~full & ~bypass_taken;
    wire read = pop & ~empty;

    assign push_ready = ~full;

    // pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            if (write) begin
                if (write_pointer == LAST)
                    write_pointer <= 4'd0;
                else
                    write_pointer <= write_pointer + 4'd1;
            end
            if (read) begin
                if (read_pointer == LAST)
                    read_pointer <= 4'd0;
                else
                    read_pointer <= read_pointer + 4'd1;
            end
            if (write & ~read)
                count <= count + 5'd1;
            else if (read & ~write)
                count <= count - 5'd1;
        end
    end

    // entries, each behind its own clock gate
    wire [114*INGRESS_FIFO_DEPTH+113:0] head_select;

    assign head_select[113:0] = 114'd0;

    genvar i;
    generate
        for (i = 0; i < INGRESS_FIFO_DEPTH; i = i + 1) begin : g_entry
            localparam [3:0] INDEX = i;

            wire entry_clk;
            reg  [113:0] entry;

            ltr_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write & (write_pointer == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {push_home, push_task};
            end

            assign head_select[114*(i+1) +: 114] = head_select[114*i +: 114] | ((read_pointer == INDEX) ? entry : 114'd0);
        end
    endgenerate

    // head select
    wire [113:0] stored_head = head_select[114*INGRESS_FIFO_DEPTH +: 114];

    assign head_valid = ~empty | push_valid;
    assign head_task = empty ? push_task : stored_head[111:0];
    assign head_home = empty ? push_home : stored_head[113:112];

endmodule
