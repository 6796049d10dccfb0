module ltr_mig_route (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_open,
    input  wire [83:0]  masks,
    input  wire         in_valid,
    input  wire [33:0]  in_update,
    output wire         in_ready,
    input  wire [7:0]   credit_return,
    output reg  [7:0]   slice_valid,
    output reg  [27:0]  slice_region,
    output reg  [1:0]   slice_owner,
    output reg          slice_remove,
    output reg          slice_drop,
    output wire [7:0]   credit_full,
    output wire         empty
);

    // input skid, bits 33:0 only
    reg         ready_q;
    reg  [1:0]  skid_count;
    reg         skid_write_ptr;
    reg         skid_read_ptr;
    reg  [33:0] skid_update0;
    reg  [33:0] skid_update1;

    wire push = in_valid & ready_q;
    wire skid_valid = skid_count != 2'd0;
    wire [33:0] head = skid_read_ptr ? skid_update1 : skid_update0;

    // slice hash
    wire [27:0] region = head[27:0];
    wire [2:0]  slice;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : gen_hash
            assign slice[k] = ^(region & masks[28*k +: 28]);
        end
    endgenerate

    wire [7:0] slice_select = 8'd1 << slice;
    wire [7:0] has_credit;
    wire pop = skid_valid & |(slice_select & has_credit);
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

    always @(posedge clk) begin
        if (push & ~skid_write_ptr)
            skid_update0 <= in_update;
        if (push & skid_write_ptr)
            skid_update1 <= in_update;
    end

    assign in_ready = ready_q;

    // credits toward the slice queues
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_credit
            reg [1:0] credit_q;
            wire taken = pop & slice_select[s];

            always @(posedge clk) begin
                if (!rst_n)
                    credit_q <= 2'd2;
                else
                    credit_q <= credit_q - {1'b0, taken} + {1'b0, credit_return[s]};
            end

            assign has_credit[s] = credit_q != 2'd0;
            assign credit_full[s] = credit_q == 2'd2;
        end
    endgenerate

    // broadcast register
    always @(posedge clk) begin
        if (!rst_n)
            slice_valid <= 8'd0;
        else
            slice_valid <= slice_select & {8{pop}};
    end

    always @(posedge clk) begin
        if (pop) begin
            slice_region <= region;
            slice_owner <= head[29:28];
            slice_remove <= head[33];
            slice_drop <= head[32:30] != slice;
        end
    end

    assign empty = ~skid_valid & ~|slice_valid;

endmodule
