module ltr_ingress #(
    parameter BUFFER_DEPTH = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         port_open,
    input  wire [139:0] masks,
    input  wire         in_valid,
    input  wire [111:0] in_task,
    output wire         in_ready,
    output wire [7:0]   request,
    input  wire [7:0]   accept,
    output wire [113:0] read_data,
    output wire         empty
);

    function [BUFFER_DEPTH-1:0] lowest_one;
        input [BUFFER_DEPTH-1:0] bits;
        integer i;
        begin
            for (i = 0; i < BUFFER_DEPTH; i = i + 1)
                lowest_one[i] = bits[i] & ~|(bits & ((1 << i) - 1));
        end
    endfunction

    // input skid
    reg         ready_q;
    reg  [1:0]  skid_count;
    reg         skid_write_ptr;
    reg         skid_read_ptr;
    reg  [BUFFER_DEPTH-1:0] valid_q;

    wire push = in_valid & ready_q;
    wire skid_valid = skid_count != 2'd0;
    wire [BUFFER_DEPTH-1:0] free_entry = lowest_one(~valid_q);
    wire pop = skid_valid & ~&valid_q;
    wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            skid_count <= 2'd0;
            skid_write_ptr <= 1'b0;
            skid_read_ptr <= 1'b0;
        end else begin
            ready_q <= port_open & (skid_count_next != 2'd2);
            skid_count <= skid_count_next;
            if (push)
                skid_write_ptr <= ~skid_write_ptr;
            if (pop)
                skid_read_ptr <= ~skid_read_ptr;
        end
    end

    assign in_ready = ready_q;

    // skid entries, each with its own region hash
    wire [223:0] skid_tasks;
    wire [9:0]   skid_hashes;

    genvar k;
    genvar m;
    generate
        for (k = 0; k < 2; k = k + 1) begin : gen_skid
            wire gated_clk;
            reg  [111:0] task_q;
            wire [27:0]  region = task_q[39:12];

            ltr_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (push & (k == 0 ? ~skid_write_ptr : skid_write_ptr)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                task_q <= in_task;
            end

            for (m = 0; m < 5; m = m + 1) begin : gen_hash
                assign skid_hashes[5*k + m] = ^(region & masks[28*m +: 28]);
            end

            assign skid_tasks[112*k +: 112] = task_q;
        end
    endgenerate

    // the hash is worked out on both entries, so the read pointer only steers five bits into it
    wire [111:0] head_task = skid_read_ptr ? skid_tasks[223:112] : skid_tasks[111:0];
    wire [4:0]   hash = skid_read_ptr ? skid_hashes[9:5] : skid_hashes[4:0];
    wire [7:0]   head_slice = 8'd1 << hash[2:0];

    // task buffer
    wire [BUFFER_DEPTH-1:0] write_entry = free_entry & {BUFFER_DEPTH{pop}};
    wire [BUFFER_DEPTH-1:0] oldest;
    wire [BUFFER_DEPTH-1:0] selected;
    wire [8*BUFFER_DEPTH-1:0] entry_slice;
    wire [8*BUFFER_DEPTH-1:0] entry_wants;
    wire [114*BUFFER_DEPTH-1:0] entry_data;
    reg  [BUFFER_DEPTH-1:0] read_select_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= {BUFFER_DEPTH{1'b0}};
            read_select_q <= {BUFFER_DEPTH{1'b0}};
        end else begin
            valid_q <= (valid_q & ~selected) | write_entry;
            read_select_q <= selected;
        end
    end

    genvar e;
    genvar f;
    generate
        for (e = 0; e < BUFFER_DEPTH; e = e + 1) begin : gen_entry
            wire gated_clk;
            reg [113:0] data_q;
            reg [7:0]   slice_q;
            reg [7:0]   wants_q;
            reg [BUFFER_DEPTH-1:0] older_q;
            wire [BUFFER_DEPTH-1:0] same_slice;

            ltr_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (write_entry[e]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data_q <= {hash[4:3], head_task};
                slice_q <= head_slice;
            end

            // wants_q repeats slice_q while the entry is valid, so that the requests come from lightly
            // loaded flops on the allocation loop
            always @(posedge clk) begin
                if (!rst_n)
                    wants_q <= 8'd0;
                else if (write_entry[e])
                    wants_q <= head_slice;
                else if (selected[e])
                    wants_q <= 8'd0;
            end

            // older_q marks the entries written before this one, and a bit for an entry that has left is
            // masked by its valid bit until that entry is written again
            always @(posedge clk) begin
                if (!rst_n)
                    older_q <= {BUFFER_DEPTH{1'b0}};
                else if (write_entry[e])
                    older_q <= valid_q;
                else
                    older_q <= older_q & ~write_entry;
            end

            for (f = 0; f < BUFFER_DEPTH; f = f + 1) begin : gen_pair
                assign same_slice[f] = |(slice_q & entry_slice[8*f +: 8]);
            end

            assign oldest[e] = ~|(older_q & valid_q & same_slice);
            assign selected[e] = oldest[e] & |(wants_q & accept);
            assign entry_slice[8*e +: 8] = slice_q;
            assign entry_wants[8*e +: 8] = wants_q;
            assign entry_data[114*e +: 114] = data_q;
        end
    endgenerate

    // requests per slice
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_request
            wire [BUFFER_DEPTH-1:0] wants;

            for (e = 0; e < BUFFER_DEPTH; e = e + 1) begin : gen_want
                assign wants[e] = entry_wants[8*e + s];
            end

            assign request[s] = |wants;
        end
    endgenerate

    // entry read for the crossbar
    reg [113:0] read_mux;
    integer i;

    always @(*) begin
        read_mux = 114'd0;
        for (i = 0; i < BUFFER_DEPTH; i = i + 1)
            read_mux = read_mux | (entry_data[114*i +: 114] & {114{read_select_q[i]}});
    end

    assign read_data = read_mux;
    assign empty = ~skid_valid & ~|valid_q & ~|read_select_q;

endmodule
