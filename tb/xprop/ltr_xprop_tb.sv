`timescale 1ns / 1ps

module ltr_xprop_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int WATCH_CYCLES = 800;
  localparam int READY_BY_CYCLE = 300;
  localparam logic [63:0] ID_READ = {2'd0, 4'd0, 2'd0, 8'h5A, 16'h0000, 32'h0};

  // pins, data left unknown while not valid
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [7:0]   ing_valid = '0;
  logic [111:0] ing_task [8] = '{default: 'x};
  wire  [7:0]   ing_ready;
  wire  [31:0]  disp_valid;
  wire  [111:0] disp_task [32];
  logic [31:0]  disp_credit = '0;
  logic         mig_valid = 1'b0;
  logic [63:0]  mig_update = 'x;
  wire          mig_ready;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_flit = 'x;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_flit;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  ltr_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_valid     (ing_valid[0]),
    .ing0_task      (ing_task[0]),
    .ing0_ready     (ing_ready[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_task      (ing_task[1]),
    .ing1_ready     (ing_ready[1]),
    .ing2_valid     (ing_valid[2]),
    .ing2_task      (ing_task[2]),
    .ing2_ready     (ing_ready[2]),
    .ing3_valid     (ing_valid[3]),
    .ing3_task      (ing_task[3]),
    .ing3_ready     (ing_ready[3]),
    .ing4_valid     (ing_valid[4]),
    .ing4_task      (ing_task[4]),
    .ing4_ready     (ing_ready[4]),
    .ing5_valid     (ing_valid[5]),
    .ing5_task      (ing_task[5]),
    .ing5_ready     (ing_ready[5]),
    .ing6_valid     (ing_valid[6]),
    .ing6_task      (ing_task[6]),
    .ing6_ready     (ing_ready[6]),
    .ing7_valid     (ing_valid[7]),
    .ing7_task      (ing_task[7]),
    .ing7_ready     (ing_ready[7]),
    .disp0_valid      (disp_valid[0]),
    .disp0_task       (disp_task[0]),
    .disp0_credit     (disp_credit[0]),
    .disp1_valid      (disp_valid[1]),
    .disp1_task       (disp_task[1]),
    .disp1_credit     (disp_credit[1]),
    .disp2_valid      (disp_valid[2]),
    .disp2_task       (disp_task[2]),
    .disp2_credit     (disp_credit[2]),
    .disp3_valid      (disp_valid[3]),
    .disp3_task       (disp_task[3]),
    .disp3_credit     (disp_credit[3]),
    .disp4_valid      (disp_valid[4]),
    .disp4_task       (disp_task[4]),
    .disp4_credit     (disp_credit[4]),
    .disp5_valid      (disp_valid[5]),
    .disp5_task       (disp_task[5]),
    .disp5_credit     (disp_credit[5]),
    .disp6_valid      (disp_valid[6]),
    .disp6_task       (disp_task[6]),
    .disp6_credit     (disp_credit[6]),
    .disp7_valid      (disp_valid[7]),
    .disp7_task       (disp_task[7]),
    .disp7_credit     (disp_credit[7]),
    .disp8_valid      (disp_valid[8]),
    .disp8_task       (disp_task[8]),
    .disp8_credit     (disp_credit[8]),
    .disp9_valid      (disp_valid[9]),
    .disp9_task       (disp_task[9]),
    .disp9_credit     (disp_credit[9]),
    .disp10_valid     (disp_valid[10]),
    .disp10_task      (disp_task[10]),
    .disp10_credit    (disp_credit[10]),
    .disp11_valid     (disp_valid[11]),
    .disp11_task      (disp_task[11]),
    .disp11_credit    (disp_credit[11]),
    .disp12_valid     (disp_valid[12]),
    .disp12_task      (disp_task[12]),
    .disp12_credit    (disp_credit[12]),
    .disp13_valid     (disp_valid[13]),
    .disp13_task      (disp_task[13]),
    .disp13_credit    (disp_credit[13]),
    .disp14_valid     (disp_valid[14]),
    .disp14_task      (disp_task[14]),
    .disp14_credit    (disp_credit[14]),
    .disp15_valid     (disp_valid[15]),
    .disp15_task      (disp_task[15]),
    .disp15_credit    (disp_credit[15]),
    .disp16_valid     (disp_valid[16]),
    .disp16_task      (disp_task[16]),
    .disp16_credit    (disp_credit[16]),
    .disp17_valid     (disp_valid[17]),
    .disp17_task      (disp_task[17]),
    .disp17_credit    (disp_credit[17]),
    .disp18_valid     (disp_valid[18]),
    .disp18_task      (disp_task[18]),
    .disp18_credit    (disp_credit[18]),
    .disp19_valid     (disp_valid[19]),
    .disp19_task      (disp_task[19]),
    .disp19_credit    (disp_credit[19]),
    .disp20_valid     (disp_valid[20]),
    .disp20_task      (disp_task[20]),
    .disp20_credit    (disp_credit[20]),
    .disp21_valid     (disp_valid[21]),
    .disp21_task      (disp_task[21]),
    .disp21_credit    (disp_credit[21]),
    .disp22_valid     (disp_valid[22]),
    .disp22_task      (disp_task[22]),
    .disp22_credit    (disp_credit[22]),
    .disp23_valid     (disp_valid[23]),
    .disp23_task      (disp_task[23]),
    .disp23_credit    (disp_credit[23]),
    .disp24_valid     (disp_valid[24]),
    .disp24_task      (disp_task[24]),
    .disp24_credit    (disp_credit[24]),
    .disp25_valid     (disp_valid[25]),
    .disp25_task      (disp_task[25]),
    .disp25_credit    (disp_credit[25]),
    .disp26_valid     (disp_valid[26]),
    .disp26_task      (disp_task[26]),
    .disp26_credit    (disp_credit[26]),
    .disp27_valid     (disp_valid[27]),
    .disp27_task      (disp_task[27]),
    .disp27_credit    (disp_credit[27]),
    .disp28_valid     (disp_valid[28]),
    .disp28_task      (disp_task[28]),
    .disp28_credit    (disp_credit[28]),
    .disp29_valid     (disp_valid[29]),
    .disp29_task      (disp_task[29]),
    .disp29_credit    (disp_credit[29]),
    .disp30_valid     (disp_valid[30]),
    .disp30_task      (disp_task[30]),
    .disp30_credit    (disp_credit[30]),
    .disp31_valid     (disp_valid[31]),
    .disp31_task      (disp_task[31]),
    .disp31_credit    (disp_credit[31]),
    .mig_valid      (mig_valid),
    .mig_update     (mig_update),
    .mig_ready      (mig_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // unknown control outputs
  bit watching = 1'b0;
  int unknown = 0;

  function automatic void check_controls(string edge_name);
    string names;
    names = "";
    for (int i = 0; i < 8; i++)
      if ($isunknown(ing_ready[i]))
        names = {names, $sformatf(" ing%0d_ready", i)};
    for (int e = 0; e < 32; e++)
      if ($isunknown(disp_valid[e]))
        names = {names, $sformatf(" disp%0d_valid", e)};
    if ($isunknown(mig_ready))
      names = {names, " mig_ready"};
    if ($isunknown(ring_out_valid))
      names = {names, " ring_out_valid"};
    for (int k = 0; k < 8; k++)
      if ($isunknown(scan_out[k]))
        names = {names, $sformatf(" scan_out[%0d]", k)};
    if (names != "") begin
      unknown++;
      if (unknown <= 10)
        $display("%t, %s: unknown%s", $realtime, edge_name, names);
    end
  endfunction

  always @(negedge core_clk)
    if (watching)
      check_controls("core_clk");

  always @(negedge ring_clk)
    if (watching)
      check_controls("ring_clk");

  // one task and one register read once the directory is ready
  bit started_unknown = 1'b0;
  bit taken = 1'b0;
  bit passed;
  int ready_cycle = -1;
  int delivered = 0;
  int responses = 0;

  always @(posedge core_clk)
    if (watching && disp_valid[0] === 1'b1)
      delivered++;

  always @(posedge ring_clk)
    if (watching && ring_out_valid === 1'b1 && ring_out_flit[63:62] == 2'd2 && ring_out_flit[55:48] == 8'h5A) begin
      responses++;
      $display("%t: ID read answered, status %0d, data %h", $realtime, ring_out_flit[57:56], ring_out_flit[31:0]);
    end

  // The outputs must start unknown, or the run does not show that the resets clear them.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    #(CORE_PERIOD_NS / 4);
    started_unknown = $isunknown(ing_ready) && $isunknown(ring_out_valid);
    if (!started_unknown)
      $error("the simulation does not start from unknown values");
    #(RESET_NS - CORE_PERIOD_NS / 4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (ing_valid[0] && taken) begin
        ing_valid[0] = 1'b0;
        ing_task[0] = 'x;
      end else if (ready_cycle < 0 && ing_ready === 8'hFF && mig_ready === 1'b1) begin
        ready_cycle = cycle;
        ing_valid[0] = 1'b1;
        ing_task[0] = '0;
      end
      taken = ing_ready[0] === 1'b1;
    end
    watching = 1'b0;

    if (ready_cycle < 0)
      $error("ready signals not all high within %0d cycles of the reset release", WATCH_CYCLES);
    else if (ready_cycle > READY_BY_CYCLE)
      $error("ready signals high only %0d cycles after the reset release", ready_cycle);
    if (delivered != 1)
      $error("%0d deliveries at disp0, expected 1", delivered);
    if (responses != 1)
      $error("%0d answers to the ID read, expected 1", responses);
    $display("ready %0d cycles after release, %0d core cycles watched, %0d edges with unknown controls",
      ready_cycle, WATCH_CYCLES, unknown);
    passed = started_unknown && unknown == 0 && ready_cycle >= 0 && ready_cycle <= READY_BY_CYCLE
      && delivered == 1 && responses == 1;
    if (!passed) begin
      $display("XPROP FAIL");
      $error("control outputs unknown or reset sequence incomplete");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #(RESET_NS + 400.0);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_flit = ID_READ;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_flit = 'x;
  end

endmodule
