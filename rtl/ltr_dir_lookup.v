module ltr_dir_lookup (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         read_issue,
    input  wire         lookup_issue,
    input  wire [111:0] issue_task,
    input  wire [1:0]   issue_home,
    input  wire [63:0]  read_data0,
    input  wire [63:0]  read_data1,
    output wire [49:0]  set_word0,
    output wire [47:0]  set_word1,
    output wire [1:0]   set_uncorrectable,
    output wire [1:0]   dir_corrected,
    output wire [1:0]   dir_uncorrectable,
    output wire         lookup_room,
    output wire         busy,
    output wire         result_valid,
    output wire [111:0] result_task,
    output wire [1:0]   result_engine,
    input  wire         result_pop
);

    localparam [2:0] SKID_DEPTH = 3'd4;

    // address sampled
    reg         read_sampled;
    reg         lookup_sampled;
    reg [111:0] sampled_task;
    reg [1:0]   sampled_home;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_sampled <= 1'b0;
            lookup_sampled <= 1'b0;
        end else begin
            read_sampled <= read_issue;
            lookup_sampled <= lookup_issue;
        end
    end

    always @(posedge clk) begin
        if (lookup_issue) begin
            sampled_task <= issue_task;
            sampled_home <= issue_home;
        end
    end

    // decode both words
    wire [56:0] data0;
    wire [56:0] data1;
    wire        corrected0;
    wire        corrected1;
    wire        uncorrectable0;
    wire        uncorrectable1;

    ltr_secded_dec u_decode_0 (
        .code          (read_data0),
        .data          (data0),
        .corrected     (corrected0),
        .uncorrectable (uncorrectable0)
    );

    ltr_secded_dec u_decode_1 (
        .code          (read_data1),
        .data          (data1),
        .corrected     (corrected1),
        .uncorrectable (uncorrectable1)
    );

    // corrected set
    reg         read_decoded;
    reg         lookup_decoded;
    reg [49:0]  word0;
    reg [47:0]  word1;
    reg [1:0]   corrected;
    reg [1:0]   uncorrectable;
    reg [111:0] decoded_task;
    reg [1:0]   decoded_home;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_decoded <= 1'b0;
            lookup_decoded <= 1'b0;
        end else begin
            read_decoded <= read_sampled;
            lookup_decoded <= lookup_sampled;
        end
    end

    always @(posedge clk) begin
        if (read_sampled) begin
            word0 <= data0[49:0];
            word1 <= data1[47:0];
            corrected <= {corrected1, corrected0};
            uncorrectable <= {uncorrectable1, uncorrectable0};
        end
        if (lookup_sampled) begin
            decoded_task <= sampled_task;
            decoded_home <= sampled_home;
        end
    end

    wire unused_data_bits = ^{data0[56:50], data1[56:48]};

    assign set_word0 = word0;
    assign set_word1 = word1;
    assign set_uncorrectable = uncorrectable;

    assign dir_corrected = {2{read_decoded}} & corrected;
    assign dir_uncorrectable = {2{read_decoded}} & uncorrectable;

    // tag compare
    wire [95:0] ways = {word1, word0[47:0]};
    wire [19:0] tag = decoded_task[39:20];
    wire [3:0]  hit;
    wire [7:0]  owner;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_way
            wire [23:0] way = ways[24*k +: 24];
            assign hit[k] = (way[1:0] == 2'b01) & (way[23:4] == tag) & ~uncorrectable[k / 2];
            assign owner[2*k +: 2] = way[3:2];
        end
    endgenerate

    // owner or hash home
    wire [1:0] engine = hit[0] ? owner[1:0] :
                        hit[1] ? owner[3:2] :
                        hit[2] ? owner[5:4] :
                        hit[3] ? owner[7:6] :
                        decoded_home;

    // skid at the end of the lookup pipeline
    reg  [1:0] skid_write_pointer;
    reg  [1:0] skid_read_pointer;
    reg  [2:0] skid_count;
    wire       skid_write = lookup_decoded;
    wire       skid_read = result_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_write_pointer <= 2'd0;
            skid_read_pointer <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (skid_write)
                skid_write_pointer <= skid_write_pointer + 2'd1;
            if (skid_read)
                skid_read_pointer <= skid_read_pointer + 2'd1;
            if (skid_write & ~skid_read)
                skid_count <= skid_count + 3'd1;
            else if (skid_read & ~skid_write)
                skid_count <= skid_count - 3'd1;
        end
    end

    wire [455:0] skid_entries;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_skid
            localparam [1:0] INDEX = s;

            reg [113:0] entry;

            always @(posedge clk) begin
                if (skid_write & (skid_write_pointer == INDEX))
                    entry <= {engine, decoded_task};
            end

            assign skid_entries[114*s +: 114] = entry;
        end
    endgenerate

    wire [113:0] skid_head = skid_entries[114*skid_read_pointer +: 114];

    assign result_valid = (skid_count != 3'd0);
    assign result_task = skid_head[111:0];
    assign result_engine = skid_head[113:112];

    // room for every lookup in flight and one more
    wire [2:0] in_flight = {2'd0, lookup_sampled} + {2'd0, lookup_decoded};

    assign lookup_room = (skid_count + in_flight) < SKID_DEPTH;
    assign busy = lookup_sampled | lookup_decoded;

endmodule
