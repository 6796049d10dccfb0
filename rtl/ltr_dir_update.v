module ltr_dir_update (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        mig_valid,
    input  wire [27:0] mig_region,
    input  wire [1:0]  mig_owner,
    input  wire        mig_remove,
    input  wire        mig_drop,
    output wire        entry_freed,
    output wire        update_dropped,
    output wire        queue_empty,
    output wire        busy,
    output wire        read_request,
    output wire        write_request,
    output wire [7:0]  index,
    output wire [63:0] write_word0,
    output wire [63:0] write_word1,
    input  wire        read_grant,
    input  wire        write_grant,
    input  wire [49:0] set_word0,
    input  wire [47:0] set_word1,
    input  wire [1:0]  set_uncorrectable
);

    // migration queue, two entries, head in entry 0
    reg  [1:0]  queue_count;
    reg  [31:0] queue_entry0;
    reg  [31:0] queue_entry1;

    wire [31:0] incoming = {mig_drop, mig_remove, mig_owner, mig_region};
    wire        head_valid = (queue_count != 2'd0);
    wire        head_drop = queue_entry0[31];
    wire [27:0] head_region = queue_entry0[27:0];
    wire        pop = head_valid & (head_drop | read_grant);
    wire [1:0]  push_position = queue_count - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n)
            queue_count <= 2'd0;
        else if (mig_valid & ~pop)
            queue_count <= queue_count + 2'd1;
        else if (pop & ~mig_valid)
            queue_count <= queue_count - 2'd1;
    end

    always @(posedge clk) begin
        if (mig_valid & (push_position == 2'd0))
            queue_entry0 <= incoming;
        else if (pop)
            queue_entry0 <= queue_entry1;
        if (mig_valid & (push_position == 2'd1))
            queue_entry1 <= incoming;
    end

    assign entry_freed = pop;
    assign update_dropped = head_valid & head_drop;
    assign queue_empty = ~head_valid;

    // update in flight
    reg        decoding;
    reg        modifying;
    reg        writing;
    reg [19:0] update_tag;
    reg [7:0]  update_index;
    reg [1:0]  update_owner;
    reg        update_remove;

    always @(posedge clk) begin
        if (!rst_n) begin
            decoding <= 1'b0;
            modifying <= 1'b0;
            writing <= 1'b0;
        end else begin
            decoding <= read_grant;
            modifying <= decoding;
            writing <= modifying | (writing & ~write_grant);
        end
    end

    always @(posedge clk) begin
        if (read_grant) begin
            update_tag <= head_region[27:8];
            update_index <= head_region[7:0] ^ head_region[15:8];
            update_owner <= queue_entry0[29:28];
            update_remove <= queue_entry0[30];
        end
    end

    assign busy = decoding | modifying | writing;
    assign read_request = head_valid & ~head_drop & ~busy;
    assign write_request = writing;
    assign index = writing ? update_index : head_region[7:0] ^ head_region[15:8];

    // clear the ways of a word that cannot be corrected
    wire [47:0] clean_word0 = set_uncorrectable[0] ? 48'd0 : set_word0[47:0];
    wire [1:0]  victim = set_uncorrectable[0] ? 2'd0 : set_word0[49:48];
    wire [47:0] clean_word1 = set_uncorrectable[1] ? 48'd0 : set_word1;
    wire [95:0] ways = {clean_word1, clean_word0};

    // way match and choice
    wire [3:0] valid;
    wire [3:0] hit;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_match
            assign valid[k] = (ways[24*k +: 2] == 2'b01);
            assign hit[k] = valid[k] & (ways[24*k + 4 +: 20] == update_tag);
        end
    endgenerate

    wire       any_hit = |hit;
    wire       all_valid = &valid;
    wire [3:0] first_free;

    assign first_free[0] = ~valid[0];
    assign first_free[1] = ~valid[1] & valid[0];
    assign first_free[2] = ~valid[2] & valid[1] & valid[0];
    assign first_free[3] = ~valid[3] & valid[2] & valid[1] & valid[0];

    wire [3:0] victim_way = {victim == 2'd3, victim == 2'd2, victim == 2'd1, victim == 2'd0};

    wire [3:0] install = any_hit ? hit : (all_valid ? victim_way : first_free);

    // new set
    wire [23:0] installed_way = {update_tag, update_owner, 2'b01};
    wire [95:0] new_ways;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_new
            wire [23:0] way = ways[24*k +: 24];
            assign new_ways[24*k +: 24] = update_remove ? (hit[k] ? 24'd0 : way) :
                                          install[k] ? installed_way :
                                          way;
        end
    endgenerate

    wire       replace = ~update_remove & ~any_hit & all_valid;
    wire [1:0] new_victim = replace ? victim + 2'd1 : victim;

    reg [49:0] modified_word0;
    reg [47:0] modified_word1;

    always @(posedge clk) begin
        if (modifying) begin
            modified_word0 <= {new_victim, new_ways[47:0]};
            modified_word1 <= new_ways[95:48];
        end
    end

    // encode in the write slot
    ltr_secded_enc u_encode_0 (
        .data ({7'd0, modified_word0}),
        .code (write_word0)
    );

    ltr_secded_enc u_encode_1 (
        .data ({9'd0, modified_word1}),
        .code (write_word1)
    );

endmodule
