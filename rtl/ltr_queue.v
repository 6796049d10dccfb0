module ltr_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         push_valid,
    input  wire [111:0] push_task,
    output wire         full,
    input  wire [8:0]   threshold,
    input  wire         inject_low_arm,
    input  wire         inject_high_arm,
    input  wire [63:0]  inject_flip,
    output wire         inject_low_done,
    output wire         inject_high_done,
    output wire         head_valid,
    output wire [111:0] head_task,
    input  wire         head_pop,
    output wire [8:0]   occupancy,
    output reg          err_corrected,
    output reg          err_uncorrectable
);

    reg         write_valid;
    reg [63:0]  write_low;
    reg [63:0]  write_high;
    reg [8:0]   write_pointer;
    reg [8:0]   read_pointer;
    reg         read_pending;
    reg         write_turn;
    reg [1:0]   head_count;
    reg         head_read_slot;
    reg         head_write_slot;
    reg [8:0]   task_count;
    reg [111:0] head_entry0;
    reg [111:0] head_entry1;

    wire        ram_enable;
    wire [7:0]  ram_address;
    wire [63:0] low_code;
    wire [63:0] high_code;
    wire [63:0] low_read;
    wire [63:0] high_read;
    wire [56:0] low_data;
    wire [56:0] high_data;
    wire        low_corrected;
    wire        high_corrected;
    wire        low_uncorrectable;
    wire        high_uncorrectable;

    wire stored_empty = (write_pointer == read_pointer);
    wire push;
    wire pop = head_pop & head_valid;

    // port arbitration
    // both outcomes are prepared from registers and head_pop picks one late,
    // because it arrives from the dispatch credit counter
    wire head_reserved = (head_count == 2'd2) | ((head_count == 2'd1) & read_pending);
    wire read_after_pop = ~stored_empty & ~(write_valid & write_turn);
    wire read_without_pop = read_after_pop & ~head_reserved;
    wire [7:0] address_after_pop = read_after_pop ? read_pointer[7:0] : write_pointer[7:0];
    wire [7:0] address_without_pop = read_without_pop ? read_pointer[7:0] : write_pointer[7:0];
    wire do_read = pop ? read_after_pop : read_without_pop;
    wire do_write = write_valid & ~do_read;

    assign full = (task_count >= threshold) | (write_valid & ~do_write);
    assign push = push_valid & ~full;

    // empty-queue bypass
    wire bypass = push & ~write_valid & stored_empty & ~read_pending & ((head_count != 2'd2) | pop);
    wire push_to_buffer = push & ~bypass;

    // read return
    wire drop = read_pending & (low_uncorrectable | high_uncorrectable);
    wire head_write = bypass | (read_pending & ~drop);
    wire head_load = bypass | read_pending;
    wire [111:0] head_data = read_pending ? {high_data[55:0], low_data[55:0]} : push_task;

    // control state
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_pointer <= 9'd0;
            read_pointer <= 9'd0;
            read_pending <= 1'b0;
            write_turn <= 1'b0;
            head_count <= 2'd0;
            head_read_slot <= 1'b0;
            head_write_slot <= 1'b0;
            task_count <= 9'd0;
            err_corrected <= 1'b0;
            err_uncorrectable <= 1'b0;
        end else begin
            write_valid <= push_to_buffer | (write_valid & ~do_write);
            read_pending <= do_read;

            if (do_write) begin
                write_pointer <= write_pointer + 9'd1;
                write_turn <= 1'b0;
            end

            if (do_read) begin
                read_pointer <= read_pointer + 9'd1;
                write_turn <= 1'b1;
            end

            if (head_write & ~pop)
                head_count <= head_count + 2'd1;
            else if (pop & ~head_write)
                head_count <= head_count - 2'd1;

            if (head_write)
                head_write_slot <= ~head_write_slot;

            if (pop)
                head_read_slot <= ~head_read_slot;

            // a dropped record leaves the count one cycle late, off the decoder path
            task_count <= task_count + {8'd0, push} - {8'd0, pop} - {8'd0, err_uncorrectable};

            err_corrected <= read_pending & ~drop & (low_corrected | high_corrected);
            err_uncorrectable <= drop;
        end
    end

    assign head_valid = (head_count != 2'd0);
    assign head_task = head_read_slot ? head_entry1 : head_entry0;
    assign occupancy = task_count;

    // encode into the write buffer
    wire write_clk;

    ltr_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (push_to_buffer),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    wire [63:0] push_low;
    wire [63:0] push_high;

    ltr_secded_enc u_enc_low (
        .data ({1'b0, push_task[55:0]}),
        .code (push_low)
    );

    ltr_secded_enc u_enc_high (
        .data ({1'b0, push_task[111:56]}),
        .code (push_high)
    );

    always @(posedge write_clk) begin
        write_low <= push_low;
        write_high <= push_high;
    end

    // head buffer
    // an entry is loaded on every read return, dropped records included, because
    // keeping the decoder's error outputs off the gate enable shortens that path
    wire head_clk0;
    wire head_clk1;

    ltr_clock_gate u_gate_head0 (
        .clk         (clk),
        .enable      (head_load & ~head_write_slot),
        .test_enable (scan_en),
        .gated_clk   (head_clk0)
    );

    ltr_clock_gate u_gate_head1 (
        .clk         (clk),
        .enable      (head_load & head_write_slot),
        .test_enable (scan_en),
        .gated_clk   (head_clk1)
    );

    always @(posedge head_clk0) begin
        head_entry0 <= head_data;
    end

    always @(posedge head_clk1) begin
        head_entry1 <= head_data;
    end

    // injection
    assign low_code = inject_low_arm ? (write_low ^ inject_flip) : write_low;
    assign high_code = inject_high_arm ? (write_high ^ inject_flip) : write_high;
    assign inject_low_done = do_write & inject_low_arm;
    assign inject_high_done = do_write & inject_high_arm;

    // macro pair
    assign ram_enable = do_read | do_write;
    assign ram_address = pop ? address_after_pop : address_without_pop;

    ltr_sram_256x64 u_ram_low (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (do_write),
        .address    (ram_address),
        .write_data (low_code),
        .read_data  (low_read)
    );

    ltr_sram_256x64 u_ram_high (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (do_write),
        .address    (ram_address),
        .write_data (high_code),
        .read_data  (high_read)
    );

    // decode
    ltr_secded_dec u_dec_low (
        .code          (low_read),
        .data          (low_data),
        .corrected     (low_corrected),
        .uncorrectable (low_uncorrectable)
    );

    ltr_secded_dec u_dec_high (
        .code          (high_read),
        .data          (high_data),
        .corrected     (high_corrected),
        .uncorrectable (high_uncorrectable)
    );

    wire unused_data_bits = low_data[56] ^ high_data[56];

endmodule
