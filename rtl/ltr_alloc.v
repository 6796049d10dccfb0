module ltr_alloc #(
    parameter FIFO_DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] request,
    input  wire [7:0]  credit_return,
    output wire [63:0] accept,
    output reg  [7:0]  match_valid,
    output reg  [63:0] match_port,
    output wire [7:0]  credit_full
);

    localparam [4:0] CREDIT_INIT = FIFO_DEPTH + 1;
    localparam [4:0] URGENT_LEVEL = FIFO_DEPTH + 1 - 3;

    function [7:0] round_robin;
        input [7:0] candidates;
        input [7:0] priority_mask;
        reg   [15:0] doubled;
        reg   [15:0] first;
        integer i;
        begin
            doubled = {candidates, candidates & priority_mask};
            for (i = 0; i < 16; i = i + 1)
                first[i] = doubled[i] & ~|(doubled & ((16'd1 << i) - 16'd1));
            round_robin = first[7:0] | first[15:8];
        end
    endfunction

    // the mask after a pick keeps only the indices above it
    function [7:0] mask_after;
        input [7:0] picked;
        integer i;
        begin
            for (i = 0; i < 8; i = i + 1)
                mask_after[i] = |(picked & ((8'd1 << i) - 8'd1));
        end
    endfunction

    wire [7:0]  urgent;
    wire [63:0] grant;
    wire [63:0] accept_by_slice;

    // slice grants
    genvar s;
    genvar p;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_slice
            reg  [4:0] credit_q;
            reg        has_credit_q;
            reg        urgent_q;
            reg  [7:0] port_mask_q;
            wire [7:0] requests;
            wire [7:0] accepted;
            wire       taken = |accepted;
            wire       less = taken & ~credit_return[s];
            wire       more = ~taken & credit_return[s];
            wire [4:0] credit_less = credit_q - 5'd1;
            wire [4:0] credit_more = credit_q + 5'd1;

            for (p = 0; p < 8; p = p + 1) begin : gen_port
                assign requests[p] = request[8*p + s];
                assign accepted[p] = accept[8*p + s];
            end

            assign urgent[s] = urgent_q;
            assign credit_full[s] = credit_q == CREDIT_INIT;
            assign grant[8*s +: 8] = round_robin(requests & {8{has_credit_q}}, port_mask_q);
            assign accept_by_slice[8*s +: 8] = accepted;

            // the flags are chosen among values ready early in the cycle, to keep compares off the match loop
            always @(posedge clk) begin
                if (!rst_n) begin
                    credit_q <= CREDIT_INIT;
                    has_credit_q <= 1'b1;
                    urgent_q <= 1'b1;
                    port_mask_q <= 8'd0;
                end else begin
                    if (less) begin
                        credit_q <= credit_less;
                        has_credit_q <= credit_q != 5'd1;
                        urgent_q <= credit_less >= URGENT_LEVEL;
                    end else if (more) begin
                        credit_q <= credit_more;
                        has_credit_q <= 1'b1;
                        urgent_q <= credit_more >= URGENT_LEVEL;
                    end
                    if (taken)
                        port_mask_q <= mask_after(accepted);
                end
            end
        end
    endgenerate

    // port accepts, urgent slices first
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_port
            reg  [7:0] slice_mask_q;
            wire [7:0] grants;
            wire [7:0] urgent_grants;
            wire [7:0] candidates;

            for (s = 0; s < 8; s = s + 1) begin : gen_slice
                assign grants[s] = grant[8*s + p];
            end

            assign urgent_grants = grants & urgent;
            assign candidates = |urgent_grants ? urgent_grants : grants;
            assign accept[8*p +: 8] = round_robin(candidates, slice_mask_q);

            always @(posedge clk) begin
                if (!rst_n)
                    slice_mask_q <= 8'd0;
                else if (|accept[8*p +: 8])
                    slice_mask_q <= mask_after(accept[8*p +: 8]);
            end
        end
    endgenerate

    // match register
    integer t;

    always @(posedge clk) begin
        if (!rst_n) begin
            match_valid <= 8'd0;
            match_port <= 64'd0;
        end else begin
            for (t = 0; t < 8; t = t + 1)
                match_valid[t] <= |accept_by_slice[8*t +: 8];
            match_port <= accept_by_slice;
        end
    end

endmodule
