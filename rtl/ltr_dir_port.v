module ltr_dir_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_start,
    output wire        init_active,
    input  wire        lookup_request,
    input  wire [7:0]  lookup_index,
    input  wire        lookup_room,
    output wire        lookup_grant,
    input  wire        update_read_request,
    input  wire        update_write_request,
    input  wire [7:0]  update_index,
    input  wire [63:0] update_word0,
    input  wire [63:0] update_word1,
    output wire        update_read_grant,
    output wire        update_write_grant,
    input  wire [1:0]  inject_arm,
    input  wire [63:0] inject_flip,
    output wire [1:0]  inject_done,
    output wire        ram_enable,
    output wire        ram_write,
    output wire [7:0]  ram_address,
    output wire [63:0] ram_write_data0,
    output wire [63:0] ram_write_data1
);

    // initialization walk
    reg       walking;
    reg [7:0] walk_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b1;
            walk_address <= 8'd0;
        end else if (init_start) begin
            walking <= 1'b1;
            walk_address <= 8'd0;
        end else if (walking) begin
            walk_address <= walk_address + 8'd1;
            if (walk_address == 8'hff)
                walking <= 1'b0;
        end
    end

    assign init_active = walking;

    // slot grant
    wire migration_slot = update_write_request | update_read_request;

    assign update_write_grant = ~walking & update_write_request;
    assign update_read_grant = ~walking & ~update_write_request & update_read_request;
    assign lookup_grant = ~walking & ~migration_slot & lookup_request & lookup_room;

    // macro pair controls
    assign ram_enable = walking | migration_slot | (lookup_request & lookup_room);
    assign ram_write = walking | update_write_request;

    assign ram_address = walking ? walk_address :
                         migration_slot ? update_index :
                         lookup_index;

    // write data and error injection
    // the walk neither carries nor uses up a pending injection
    wire [1:0] inject_now = {2{~walking & update_write_request}} & inject_arm;

    wire [63:0] word0 = walking ? 64'd0 : update_word0;
    wire [63:0] word1 = walking ? 64'd0 : update_word1;

    assign ram_write_data0 = inject_now[0] ? word0 ^ inject_flip : word0;
    assign ram_write_data1 = inject_now[1] ? word1 ^ inject_flip : word1;

    assign inject_done = inject_now;

endmodule
