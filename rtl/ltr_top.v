module ltr_top (
    input  wire         ing0_valid,
    input  wire [111:0] ing0_task,
    output wire         ing0_ready,
    input  wire         ing1_valid,
    input  wire [111:0] ing1_task,
    output wire         ing1_ready,
    input  wire         ing2_valid,
    input  wire [111:0] ing2_task,
    output wire         ing2_ready,
    input  wire         ing3_valid,
    input  wire [111:0] ing3_task,
    output wire         ing3_ready,
    input  wire         ing4_valid,
    input  wire [111:0] ing4_task,
    output wire         ing4_ready,
    input  wire         ing5_valid,
    input  wire [111:0] ing5_task,
    output wire         ing5_ready,
    input  wire         ing6_valid,
    input  wire [111:0] ing6_task,
    output wire         ing6_ready,
    input  wire         ing7_valid,
    input  wire [111:0] ing7_task,
    output wire         ing7_ready,
    output wire         disp0_valid,
    output wire [111:0] disp0_task,
    input  wire         disp0_credit,
    output wire         disp1_valid,
    output wire [111:0] disp1_task,
    input  wire         disp1_credit,
    output wire         disp2_valid,
    output wire [111:0] disp2_task,
    input  wire         disp2_credit,
    output wire         disp3_valid,
    output wire [111:0] disp3_task,
    input  wire         disp3_credit,
    output wire         disp4_valid,
    output wire [111:0] disp4_task,
    input  wire         disp4_credit,
    output wire         disp5_valid,
    output wire [111:0] disp5_task,
    input  wire         disp5_credit,
    output wire         disp6_valid,
    output wire [111:0] disp6_task,
    input  wire         disp6_credit,
    output wire         disp7_valid,
    output wire [111:0] disp7_task,
    input  wire         disp7_credit,
    output wire         disp8_valid,
    output wire [111:0] disp8_task,
    input  wire         disp8_credit,
    output wire         disp9_valid,
    output wire [111:0] disp9_task,
    input  wire         disp9_credit,
    output wire         disp10_valid,
    output wire [111:0] disp10_task,
    input  wire         disp10_credit,
    output wire         disp11_valid,
    output wire [111:0] disp11_task,
    input  wire         disp11_credit,
    output wire         disp12_valid,
    output wire [111:0] disp12_task,
    input  wire         disp12_credit,
    output wire         disp13_valid,
    output wire [111:0] disp13_task,
    input  wire         disp13_credit,
    output wire         disp14_valid,
    output wire [111:0] disp14_task,
    input  wire         disp14_credit,
    output wire         disp15_valid,
    output wire [111:0] disp15_task,
    input  wire         disp15_credit,
    output wire         disp16_valid,
    output wire [111:0] disp16_task,
    input  wire         disp16_credit,
    output wire         disp17_valid,
    output wire [111:0] disp17_task,
    input  wire         disp17_credit,
    output wire         disp18_valid,
    output wire [111:0] disp18_task,
    input  wire         disp18_credit,
    output wire         disp19_valid,
    output wire [111:0] disp19_task,
    input  wire         disp19_credit,
    output wire         disp20_valid,
    output wire [111:0] disp20_task,
    input  wire         disp20_credit,
    output wire         disp21_valid,
    output wire [111:0] disp21_task,
    input  wire         disp21_credit,
    output wire         disp22_valid,
    output wire [111:0] disp22_task,
    input  wire         disp22_credit,
    output wire         disp23_valid,
    output wire [111:0] disp23_task,
    input  wire         disp23_credit,
    output wire         disp24_valid,
    output wire [111:0] disp24_task,
    input  wire         disp24_credit,
    output wire         disp25_valid,
    output wire [111:0] disp25_task,
    input  wire         disp25_credit,
    output wire         disp26_valid,
    output wire [111:0] disp26_task,
    input  wire         disp26_credit,
    output wire         disp27_valid,
    output wire [111:0] disp27_task,
    input  wire         disp27_credit,
    output wire         disp28_valid,
    output wire [111:0] disp28_task,
    input  wire         disp28_credit,
    output wire         disp29_valid,
    output wire [111:0] disp29_task,
    input  wire         disp29_credit,
    output wire         disp30_valid,
    output wire [111:0] disp30_task,
    input  wire         disp30_credit,
    output wire         disp31_valid,
    output wire [111:0] disp31_task,
    input  wire         disp31_credit,
    input  wire         mig_valid,
    input  wire [63:0]  mig_update,
    output wire         mig_ready,
    input  wire         ring_in_valid,
    input  wire [63:0]  ring_in_flit,
    output wire         ring_out_valid,
    output wire [63:0]  ring_out_flit,
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    `include "ltr_sizes.vh"

    // resets
    wire core_reset_n;
    wire ring_reset_n;
    reg  [7:0] slice_rst_n;

    ltr_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    ltr_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_reset_n)
    );

    // one reset register per slice, placed toward that slice
    always @(posedge core_clk) begin
        slice_rst_n <= {8{core_reset_n}};
    end

    assign scan_out = 8'd0;

    // ingress ports
    wire [7:0]   ing_valid;
    wire [895:0] ing_task;
    wire [7:0]   ing_ready;
    wire [63:0]  request;
    wire [63:0]  accept;
    wire [911:0] port_data;
    wire [7:0]   ingress_empty;
    wire         ports_open;
    wire [139:0] active_masks;

    assign ing_valid = {ing7_valid, ing6_valid, ing5_valid, ing4_valid, ing3_valid, ing2_valid, ing1_valid, ing0_valid};
    assign ing_task = {ing7_task, ing6_task, ing5_task, ing4_task, ing3_task, ing2_task, ing1_task, ing0_task};
    assign ing0_ready = ing_ready[0];
    assign ing1_ready = ing_ready[1];
    assign ing2_ready = ing_ready[2];
    assign ing3_ready = ing_ready[3];
    assign ing4_ready = ing_ready[4];
    assign ing5_ready = ing_ready[5];
    assign ing6_ready = ing_ready[6];
    assign ing7_ready = ing_ready[7];

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_0 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[0]),
        .in_task   (ing_task[111:0]),
        .in_ready  (ing_ready[0]),
        .request   (request[7:0]),
        .accept    (accept[7:0]),
        .read_data (port_data[113:0]),
        .empty     (ingress_empty[0])
    );

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_1 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[1]),
        .in_task   (ing_task[223:112]),
        .in_ready  (ing_ready[1]),
        .request   (request[15:8]),
        .accept    (accept[15:8]),
        .read_data (port_data[227:114]),
        .empty     (ingress_empty[1])
    );

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_2 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[2]),
        .in_task   (ing_task[335:224]),
        .in_ready  (ing_ready[2]),
        .request   (request[23:16]),
        .accept    (accept[23:16]),
        .read_data (port_data[341:228]),
        .empty     (ingress_empty[2])
    );

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_3 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[3]),
        .in_task   (ing_task[447:336]),
        .in_ready  (ing_ready[3]),
        .request   (request[31:24]),
        .accept    (accept[31:24]),
        .read_data (port_data[455:342]),
        .empty     (ingress_empty[3])
    );

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_4 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[4]),
        .in_task   (ing_task[559:448]),
        .in_ready  (ing_ready[4]),
        .request   (request[39:32]),
        .accept    (accept[39:32]),
        .read_data (port_data[569:456]),
        .empty     (ingress_empty[4])
    );

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_5 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[5]),
        .in_task   (ing_task[671:560]),
        .in_ready  (ing_ready[5]),
        .request   (request[47:40]),
        .accept    (accept[47:40]),
        .read_data (port_data[683:570]),
        .empty     (ingress_empty[5])
    );

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_6 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[6]),
        .in_task   (ing_task[783:672]),
        .in_ready  (ing_ready[6]),
        .request   (request[55:48]),
        .accept    (accept[55:48]),
        .read_data (port_data[797:684]),
        .empty     (ingress_empty[6])
    );

    ltr_ingress #(
        .BUFFER_DEPTH (INGRESS_BUFFER_DEPTH)
    ) u_ingress_7 (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .port_open (ports_open),
        .masks     (active_masks),
        .in_valid  (ing_valid[7]),
        .in_task   (ing_task[895:784]),
        .in_ready  (ing_ready[7]),
        .request   (request[63:56]),
        .accept    (accept[63:56]),
        .read_data (port_data[911:798]),
        .empty     (ingress_empty[7])
    );

    // allocation and crossbar
    wire [7:0]   in_credit;
    wire [7:0]   match_valid;
    wire [63:0]  match_port;
    wire [7:0]   credit_full;
    wire [7:0]   in_valid;
    wire [895:0] in_task;
    wire [15:0]  in_home;

    ltr_alloc #(
        .FIFO_DEPTH (INGRESS_FIFO_DEPTH)
    ) u_alloc (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .request       (request),
        .credit_return (in_credit),
        .accept        (accept),
        .match_valid   (match_valid),
        .match_port    (match_port),
        .credit_full   (credit_full)
    );

    ltr_xbar u_xbar (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .port_data   (port_data),
        .match_valid (match_valid),
        .match_port  (match_port),
        .slice_valid (in_valid),
        .slice_task  (in_task),
        .slice_home  (in_home)
    );

    // migration updates
    wire [7:0]  mig_credit;
    wire [7:0]  mig_slice_valid;
    wire [27:0] mig_region;
    wire [1:0]  mig_owner;
    wire        mig_remove;
    wire        mig_drop;
    wire [7:0]  mig_credit_full;
    wire        mig_empty;

    ltr_mig_route u_mig_route (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .port_open     (ports_open),
        .masks         (active_masks[83:0]),
        .in_valid      (mig_valid),
        .in_update     (mig_update[33:0]),
        .in_ready      (mig_ready),
        .credit_return (mig_credit),
        .slice_valid   (mig_slice_valid),
        .slice_region  (mig_region),
        .slice_owner   (mig_owner),
        .slice_remove  (mig_remove),
        .slice_drop    (mig_drop),
        .credit_full   (mig_credit_full),
        .empty         (mig_empty)
    );

    // register ring
    wire        ring_up;
    wire        core_down;
    wire        ring_request;
    wire        ring_request_write;
    wire [15:0] ring_request_address;
    wire [31:0] ring_request_data;
    wire        core_acknowledge;
    wire [1:0]  core_response_status;
    wire [31:0] core_response_data;

    ltr_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .rst_n           (ring_reset_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_flit    (ring_in_flit),
        .ring_out_valid  (ring_out_valid),
        .ring_out_flit   (ring_out_flit),
        .ring_up         (ring_up),
        .core_down       (core_down),
        .request         (ring_request),
        .request_write   (ring_request_write),
        .request_address (ring_request_address),
        .request_data    (ring_request_data),
        .acknowledge     (core_acknowledge),
        .response_status (core_response_status),
        .response_data   (core_response_data)
    );

    wire         reg_write;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire         top_reg_valid;
    wire         top_reg_done;
    wire         top_reg_missing;
    wire [31:0]  top_reg_rdata;
    wire [7:0]   reg_valid;
    wire [7:0]   reg_done;
    wire [255:0] reg_rdata;

    ltr_reg_bus u_reg_bus (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .core_down       (core_down),
        .ring_up         (ring_up),
        .request         (ring_request),
        .request_write   (ring_request_write),
        .request_address (ring_request_address),
        .request_data    (ring_request_data),
        .acknowledge     (core_acknowledge),
        .response_status (core_response_status),
        .response_data   (core_response_data),
        .bus_write       (reg_write),
        .bus_offset      (reg_addr),
        .bus_wdata       (reg_wdata),
        .top_valid       (top_reg_valid),
        .top_done        (top_reg_done),
        .top_missing     (top_reg_missing),
        .top_rdata       (top_reg_rdata),
        .slice_valid     (reg_valid),
        .slice_done      (reg_done),
        .slice_rdata     (reg_rdata)
    );

    // top registers and mask change
    wire [7:0] init_busy;
    wire [7:0] dir_idle;
    wire [7:0] dir_init;
    wire       datapath_empty;

    assign datapath_empty = &ingress_empty & mig_empty & ~|match_valid & ~|in_valid & &credit_full & &mig_credit_full;

    ltr_top_regs u_top_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .bus_valid      (top_reg_valid),
        .bus_write      (reg_write),
        .bus_offset     (reg_addr),
        .bus_wdata      (reg_wdata[27:0]),
        .bus_done       (top_reg_done),
        .bus_missing    (top_reg_missing),
        .bus_rdata      (top_reg_rdata),
        .datapath_empty (datapath_empty),
        .init_busy      (init_busy),
        .dir_idle       (dir_idle),
        .ports_open     (ports_open),
        .dir_init       (dir_init),
        .active_masks   (active_masks)
    );

    // slices
    wire [31:0] slice_scan_out;

    ltr_slice u_slice_0 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[3:0]),
        .in_valid     (in_valid[0]),
        .in_task      (in_task[111:0]),
        .in_home      (in_home[1:0]),
        .in_credit    (in_credit[0]),
        .mig_valid    (mig_slice_valid[0]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[0]),
        .dir_init     (dir_init[0]),
        .init_busy    (init_busy[0]),
        .dir_idle     (dir_idle[0]),
        .reg_valid    (reg_valid[0]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[0]),
        .reg_rdata    (reg_rdata[31:0]),
        .disp0_valid  (disp0_valid),
        .disp0_task   (disp0_task),
        .disp0_credit (disp0_credit),
        .disp1_valid  (disp1_valid),
        .disp1_task   (disp1_task),
        .disp1_credit (disp1_credit),
        .disp2_valid  (disp2_valid),
        .disp2_task   (disp2_task),
        .disp2_credit (disp2_credit),
        .disp3_valid  (disp3_valid),
        .disp3_task   (disp3_task),
        .disp3_credit (disp3_credit)
    );

    ltr_slice u_slice_1 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[7:4]),
        .in_valid     (in_valid[1]),
        .in_task      (in_task[223:112]),
        .in_home      (in_home[3:2]),
        .in_credit    (in_credit[1]),
        .mig_valid    (mig_slice_valid[1]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[1]),
        .dir_init     (dir_init[1]),
        .init_busy    (init_busy[1]),
        .dir_idle     (dir_idle[1]),
        .reg_valid    (reg_valid[1]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[1]),
        .reg_rdata    (reg_rdata[63:32]),
        .disp0_valid  (disp4_valid),
        .disp0_task   (disp4_task),
        .disp0_credit (disp4_credit),
        .disp1_valid  (disp5_valid),
        .disp1_task   (disp5_task),
        .disp1_credit (disp5_credit),
        .disp2_valid  (disp6_valid),
        .disp2_task   (disp6_task),
        .disp2_credit (disp6_credit),
        .disp3_valid  (disp7_valid),
        .disp3_task   (disp7_task),
        .disp3_credit (disp7_credit)
    );

    ltr_slice u_slice_2 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[11:8]),
        .in_valid     (in_valid[2]),
        .in_task      (in_task[335:224]),
        .in_home      (in_home[5:4]),
        .in_credit    (in_credit[2]),
        .mig_valid    (mig_slice_valid[2]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[2]),
        .dir_init     (dir_init[2]),
        .init_busy    (init_busy[2]),
        .dir_idle     (dir_idle[2]),
        .reg_valid    (reg_valid[2]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[2]),
        .reg_rdata    (reg_rdata[95:64]),
        .disp0_valid  (disp8_valid),
        .disp0_task   (disp8_task),
        .disp0_credit (disp8_credit),
        .disp1_valid  (disp9_valid),
        .disp1_task   (disp9_task),
        .disp1_credit (disp9_credit),
        .disp2_valid  (disp10_valid),
        .disp2_task   (disp10_task),
        .disp2_credit (disp10_credit),
        .disp3_valid  (disp11_valid),
        .disp3_task   (disp11_task),
        .disp3_credit (disp11_credit)
    );

    ltr_slice u_slice_3 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[15:12]),
        .in_valid     (in_valid[3]),
        .in_task      (in_task[447:336]),
        .in_home      (in_home[7:6]),
        .in_credit    (in_credit[3]),
        .mig_valid    (mig_slice_valid[3]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[3]),
        .dir_init     (dir_init[3]),
        .init_busy    (init_busy[3]),
        .dir_idle     (dir_idle[3]),
        .reg_valid    (reg_valid[3]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[3]),
        .reg_rdata    (reg_rdata[127:96]),
        .disp0_valid  (disp12_valid),
        .disp0_task   (disp12_task),
        .disp0_credit (disp12_credit),
        .disp1_valid  (disp13_valid),
        .disp1_task   (disp13_task),
        .disp1_credit (disp13_credit),
        .disp2_valid  (disp14_valid),
        .disp2_task   (disp14_task),
        .disp2_credit (disp14_credit),
        .disp3_valid  (disp15_valid),
        .disp3_task   (disp15_task),
        .disp3_credit (disp15_credit)
    );

    ltr_slice u_slice_4 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[4]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[19:16]),
        .in_valid     (in_valid[4]),
        .in_task      (in_task[559:448]),
        .in_home      (in_home[9:8]),
        .in_credit    (in_credit[4]),
        .mig_valid    (mig_slice_valid[4]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[4]),
        .dir_init     (dir_init[4]),
        .init_busy    (init_busy[4]),
        .dir_idle     (dir_idle[4]),
        .reg_valid    (reg_valid[4]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[4]),
        .reg_rdata    (reg_rdata[159:128]),
        .disp0_valid  (disp16_valid),
        .disp0_task   (disp16_task),
        .disp0_credit (disp16_credit),
        .disp1_valid  (disp17_valid),
        .disp1_task   (disp17_task),
        .disp1_credit (disp17_credit),
        .disp2_valid  (disp18_valid),
        .disp2_task   (disp18_task),
        .disp2_credit (disp18_credit),
        .disp3_valid  (disp19_valid),
        .disp3_task   (disp19_task),
        .disp3_credit (disp19_credit)
    );

    ltr_slice u_slice_5 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[5]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[23:20]),
        .in_valid     (in_valid[5]),
        .in_task      (in_task[671:560]),
        .in_home      (in_home[11:10]),
        .in_credit    (in_credit[5]),
        .mig_valid    (mig_slice_valid[5]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[5]),
        .dir_init     (dir_init[5]),
        .init_busy    (init_busy[5]),
        .dir_idle     (dir_idle[5]),
        .reg_valid    (reg_valid[5]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[5]),
        .reg_rdata    (reg_rdata[191:160]),
        .disp0_valid  (disp20_valid),
        .disp0_task   (disp20_task),
        .disp0_credit (disp20_credit),
        .disp1_valid  (disp21_valid),
        .disp1_task   (disp21_task),
        .disp1_credit (disp21_credit),
        .disp2_valid  (disp22_valid),
        .disp2_task   (disp22_task),
        .disp2_credit (disp22_credit),
        .disp3_valid  (disp23_valid),
        .disp3_task   (disp23_task),
        .disp3_credit (disp23_credit)
    );

    ltr_slice u_slice_6 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[6]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[27:24]),
        .in_valid     (in_valid[6]),
        .in_task      (in_task[783:672]),
        .in_home      (in_home[13:12]),
        .in_credit    (in_credit[6]),
        .mig_valid    (mig_slice_valid[6]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[6]),
        .dir_init     (dir_init[6]),
        .init_busy    (init_busy[6]),
        .dir_idle     (dir_idle[6]),
        .reg_valid    (reg_valid[6]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[6]),
        .reg_rdata    (reg_rdata[223:192]),
        .disp0_valid  (disp24_valid),
        .disp0_task   (disp24_task),
        .disp0_credit (disp24_credit),
        .disp1_valid  (disp25_valid),
        .disp1_task   (disp25_task),
        .disp1_credit (disp25_credit),
        .disp2_valid  (disp26_valid),
        .disp2_task   (disp26_task),
        .disp2_credit (disp26_credit),
        .disp3_valid  (disp27_valid),
        .disp3_task   (disp27_task),
        .disp3_credit (disp27_credit)
    );

    ltr_slice u_slice_7 (
        .core_clk     (core_clk),
        .rst_n        (slice_rst_n[7]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (4'd0),
        .scan_out     (slice_scan_out[31:28]),
        .in_valid     (in_valid[7]),
        .in_task      (in_task[895:784]),
        .in_home      (in_home[15:14]),
        .in_credit    (in_credit[7]),
        .mig_valid    (mig_slice_valid[7]),
        .mig_region   (mig_region),
        .mig_owner    (mig_owner),
        .mig_remove   (mig_remove),
        .mig_drop     (mig_drop),
        .mig_credit   (mig_credit[7]),
        .dir_init     (dir_init[7]),
        .init_busy    (init_busy[7]),
        .dir_idle     (dir_idle[7]),
        .reg_valid    (reg_valid[7]),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_done     (reg_done[7]),
        .reg_rdata    (reg_rdata[255:224]),
        .disp0_valid  (disp28_valid),
        .disp0_task   (disp28_task),
        .disp0_credit (disp28_credit),
        .disp1_valid  (disp29_valid),
        .disp1_task   (disp29_task),
        .disp1_credit (disp29_credit),
        .disp2_valid  (disp30_valid),
        .disp2_task   (disp30_task),
        .disp2_credit (disp30_credit),
        .disp3_valid  (disp31_valid),
        .disp3_task   (disp31_task),
        .disp3_credit (disp31_credit)
    );

endmodule
