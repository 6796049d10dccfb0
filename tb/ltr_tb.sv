`timescale 1ns / 1ps

module ltr_tb;
  import ltr_ref_model::*;

  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.111;
  real   ring_period_ns = 10.0;
  real   reset_ns = 40.0;

  // pins
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [7:0]   ing_valid = '0;
  logic [111:0] ing_task [8];
  wire  [7:0]   ing_ready;
  wire  [31:0]  disp_valid;
  wire  [111:0] disp_task [32];
  wire  [31:0]  disp_credit;
  logic         mig_valid = 1'b0;
  logic [63:0]  mig_update = '0;
  wire          mig_ready;
  wire          ring_in_valid;
  wire  [63:0]  ring_in_flit;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_flit;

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
    .disp0_valid  (disp_valid[0]),
    .disp0_task   (disp_task[0]),
    .disp0_credit (disp_credit[0]),
    .disp1_valid  (disp_valid[1]),
    .disp1_task   (disp_task[1]),
    .disp1_credit (disp_credit[1]),
    .disp2_valid  (disp_valid[2]),
    .disp2_task   (disp_task[2]),
    .disp2_credit (disp_credit[2]),
    .disp3_valid  (disp_valid[3]),
    .disp3_task   (disp_task[3]),
    .disp3_credit (disp_credit[3]),
    .disp4_valid  (disp_valid[4]),
    .disp4_task   (disp_task[4]),
    .disp4_credit (disp_credit[4]),
    .disp5_valid  (disp_valid[5]),
    .disp5_task   (disp_task[5]),
    .disp5_credit (disp_credit[5]),
    .disp6_valid  (disp_valid[6]),
    .disp6_task   (disp_task[6]),
    .disp6_credit (disp_credit[6]),
    .disp7_valid  (disp_valid[7]),
    .disp7_task   (disp_task[7]),
    .disp7_credit (disp_credit[7]),
    .disp8_valid  (disp_valid[8]),
    .disp8_task   (disp_task[8]),
    .disp8_credit (disp_credit[8]),
    .disp9_valid  (disp_valid[9]),
    .disp9_task   (disp_task[9]),
    .disp9_credit (disp_credit[9]),
    .disp10_valid (disp_valid[10]),
    .disp10_task  (disp_task[10]),
    .disp10_credit(disp_credit[10]),
    .disp11_valid (disp_valid[11]),
    .disp11_task  (disp_task[11]),
    .disp11_credit(disp_credit[11]),
    .disp12_valid (disp_valid[12]),
    .disp12_task  (disp_task[12]),
    .disp12_credit(disp_credit[12]),
    .disp13_valid (disp_valid[13]),
    .disp13_task  (disp_task[13]),
    .disp13_credit(disp_credit[13]),
    .disp14_valid (disp_valid[14]),
    .disp14_task  (disp_task[14]),
    .disp14_credit(disp_credit[14]),
    .disp15_valid (disp_valid[15]),
    .disp15_task  (disp_task[15]),
    .disp15_credit(disp_credit[15]),
    .disp16_valid (disp_valid[16]),
    .disp16_task  (disp_task[16]),
    .disp16_credit(disp_credit[16]),
    .disp17_valid (disp_valid[17]),
    .disp17_task  (disp_task[17]),
    .disp17_credit(disp_credit[17]),
    .disp18_valid (disp_valid[18]),
    .disp18_task  (disp_task[18]),
    .disp18_credit(disp_credit[18]),
    .disp19_valid (disp_valid[19]),
    .disp19_task  (disp_task[19]),
    .disp19_credit(disp_credit[19]),
    .disp20_valid (disp_valid[20]),
    .disp20_task  (disp_task[20]),
    .disp20_credit(disp_credit[20]),
    .disp21_valid (disp_valid[21]),
    .disp21_task  (disp_task[21]),
    .disp21_credit(disp_credit[21]),
    .disp22_valid (disp_valid[22]),
    .disp22_task  (disp_task[22]),
    .disp22_credit(disp_credit[22]),
    .disp23_valid (disp_valid[23]),
    .disp23_task  (disp_task[23]),
    .disp23_credit(disp_credit[23]),
    .disp24_valid (disp_valid[24]),
    .disp24_task  (disp_task[24]),
    .disp24_credit(disp_credit[24]),
    .disp25_valid (disp_valid[25]),
    .disp25_task  (disp_task[25]),
    .disp25_credit(disp_credit[25]),
    .disp26_valid (disp_valid[26]),
    .disp26_task  (disp_task[26]),
    .disp26_credit(disp_credit[26]),
    .disp27_valid (disp_valid[27]),
    .disp27_task  (disp_task[27]),
    .disp27_credit(disp_credit[27]),
    .disp28_valid (disp_valid[28]),
    .disp28_task  (disp_task[28]),
    .disp28_credit(disp_credit[28]),
    .disp29_valid (disp_valid[29]),
    .disp29_task  (disp_task[29]),
    .disp29_credit(disp_credit[29]),
    .disp30_valid (disp_valid[30]),
    .disp30_task  (disp_task[30]),
    .disp30_credit(disp_credit[30]),
    .disp31_valid (disp_valid[31]),
    .disp31_task  (disp_task[31]),
    .disp31_credit(disp_credit[31]),
    .mig_valid      (mig_valid),
    .mig_update     (mig_update),
    .mig_ready      (mig_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // engines and ring master
  logic [31:0] engine_hold = '0;
  int unsigned engine_release [32];
  wire  [31:0] engine_credit;
  int unsigned engine_held [32];
  longint      engine_received [32];
  logic [31:0] credit_extra = '0;
  logic [31:0] credit_random = '0;
  bit          random_inputs = 0;
  bit          armed = 0;

  assign disp_credit = random_inputs ? credit_random : (engine_credit | credit_extra);

  for (genvar e = 0; e < 32; e++) begin : g_engine
    ltr_engine_model #(.INDEX(e)) u_engine (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .armed           (armed),
      .valid           (disp_valid[e]),
      .task_bits       (disp_task[e]),
      .credit          (engine_credit[e]),
      .hold            (engine_hold[e]),
      .release_percent (engine_release[e]),
      .held            (engine_held[e]),
      .received        (engine_received[e])
    );
  end

  ltr_ring_master u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .armed     (armed),
    .in_valid  (ring_in_valid),
    .in_flit   (ring_in_flit),
    .out_valid (ring_out_valid),
    .out_flit  (ring_out_flit)
  );

  ltr_model model = new();

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // bench state
  longint       cycle = 0;
  int           reset_edges = 0;
  longint       release_cycle = -1000;
  logic [111:0] ingress_queue [8][$];
  logic [111:0] ingress_current [8];
  bit           ingress_busy [8];
  int unsigned  gap_percent [8];
  logic [63:0]  update_queue [$];
  logic [63:0]  update_current = '0;
  bit           update_busy = 0;
  int unsigned  update_gap_percent = 0;
  longint       last_task_accept [8];
  longint       port_accepted [8];
  longint       last_update_accept = -1;
  longint       update_stalls = 0;
  longint       delivered [32];
  longint       delivered_total = 0;
  int           expected_lost = 0;
  logic [31:0]  next_task_id = 32'd1;
  logic [27:0]  installed [32][$];
  int           update_slice = 0;

  bit           window_on = 0;
  longint       window_tasks = 0;
  longint       window_updates = 0;
  bit           measure_latency = 0;
  int           watch_engine = -1;
  int           watch_ports [$];
  longint       max_latency = 0;
  longint       min_latency = 1000;

  initial begin
    for (int i = 0; i < 8; i++) begin
      ing_task[i] = '0;
      ingress_current[i] = '0;
      ingress_busy[i] = 0;
      gap_percent[i] = 0;
      last_task_accept[i] = -1;
      port_accepted[i] = 0;
    end
    for (int e = 0; e < 32; e++) begin
      engine_release[e] = 100;
      delivered[e] = 0;
    end
  end

  always @(posedge core_rst_n)
    release_cycle = cycle;

  always @(negedge core_rst_n)
    if (armed)
      model.reset_core();

  // monitor and drivers
  always @(posedge core_clk) begin
    bit in_reset;
    bit grace;
    bit hit;
    longint latency;
    string message;

    cycle++;
    if (!core_rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    grace = (reset_edges == 1);
    in_reset = (reset_edges >= 2) || (core_rst_n && cycle - release_cycle <= 256);
    if (reset_edges == 0 && cycle - release_cycle > 256)
      model.clear_discarded();

    if (armed && !in_reset && !grace) begin
      if ($isunknown(ing_ready) || $isunknown(mig_ready) || $isunknown(disp_valid))
        bench_fail($sformatf("unknown control output: ready %b mig_ready %b valid %h", ing_ready, mig_ready,
                             disp_valid));
    end
    if (armed && in_reset) begin
      if (ing_ready !== 8'd0 || mig_ready !== 1'b0)
        bench_fail($sformatf("ready high during reset or initialization: ing %b mig %b", ing_ready, mig_ready));
      if (disp_valid !== 32'd0 && reset_edges >= 4)
        bench_fail($sformatf("dispatch valid during reset: %h", disp_valid));
    end

    // ingress transfers
    for (int i = 0; i < 8; i++) begin
      if (ing_valid[i] && ing_ready[i] === 1'b1) begin
        if (armed && in_reset)
          bench_fail($sformatf("port %0d accepted a task during reset or initialization", i));
        else if (armed && !grace && !random_inputs)
          model.task_accepted(i, ing_task[i], cycle);
        last_task_accept[i] = cycle;
        port_accepted[i]++;
        ingress_busy[i] = 0;
      end
    end

    // migration transfers
    if (mig_valid && mig_ready === 1'b1) begin
      if (armed && in_reset) begin
        bench_fail("migration port accepted an update during reset or initialization");
      end else if (armed && !grace && !random_inputs) begin
        model.update_accepted(mig_update, cycle);
        last_update_accept = cycle;
        if (window_on)
          window_updates++;
      end
      update_busy = 0;
    end else if (mig_valid && armed && !in_reset) begin
      update_stalls++;
    end

    // dispatch
    for (int e = 0; e < 32; e++) begin
      if (disp_valid[e] === 1'b1 && armed) begin
        if ($isunknown(disp_task[e]))
          bench_fail($sformatf("engine %0d task unknown: %h", e, disp_task[e]));
        // a task discarded by the reset may still leave in the edge that sees the reset fall
        if (!(in_reset && !core_rst_n) && !(grace && model.was_discarded(disp_task[e]))) begin
          if (e == watch_engine && model.outstanding.exists(longint'(disp_task[e][111:80])))
            watch_ports.push_back(model.outstanding[longint'(disp_task[e][111:80])].port);
          message = model.task_delivered(e, disp_task[e], cycle, hit, latency);
          if (message != "")
            bench_fail(message);
          delivered[e]++;
          delivered_total++;
          if (window_on)
            window_tasks++;
          if (measure_latency) begin
            if (latency > max_latency)
              max_latency = latency;
            if (latency < min_latency)
              min_latency = latency;
          end
        end
      end
    end

    // drive the next cycle
    for (int i = 0; i < 8; i++) begin
      if (!ingress_busy[i] && ingress_queue[i].size() > 0 && $urandom_range(99) >= gap_percent[i]) begin
        ingress_current[i] = ingress_queue[i].pop_front();
        ingress_busy[i] = 1;
      end
      if (random_inputs) begin
        ing_valid[i] <= 1'($urandom_range(1));
        ing_task[i] <= random_task_bits();
      end else begin
        ing_valid[i] <= ingress_busy[i];
        ing_task[i] <= ingress_busy[i] ? ingress_current[i] : random_task_bits();
      end
    end
    if (!update_busy && update_queue.size() > 0 && $urandom_range(99) >= update_gap_percent) begin
      update_current = update_queue.pop_front();
      update_busy = 1;
    end
    if (random_inputs) begin
      mig_valid <= 1'($urandom_range(1));
      mig_update <= {$urandom, $urandom};
      credit_random <= $urandom;
    end else begin
      mig_valid <= update_busy;
      mig_update <= update_busy ? update_current : {$urandom, $urandom};
    end

    if (error_count >= error_limit)
      finish_run(0);
  end

  function automatic logic [111:0] random_task_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // traffic tasks

  function automatic bit reset_masks();
    for (int k = 0; k < 5; k++)
      if (model.active_mask[k] != (28'd1 << k))
        return 0;
    return 1;
  endfunction

  function automatic logic [27:0] region_for(int slice, int home);
    logic [27:0] region;
    logic [4:0]  wanted = {2'(home), 3'(slice)};
    for (int tries = 0; tries < 100000; tries++) begin
      region = 28'($urandom);
      if (reset_masks())
        region[4:0] = wanted;
      if (model.hash(region) == wanted && !model.present_now(region))
        return region;
    end
    bench_fail($sformatf("no region found for slice %0d home %0d", slice, home));
    return region;
  endfunction

  // a region of the slice whose set index is given, under the reset masks
  function automatic logic [27:0] region_in_set(int slice, int index);
    logic [27:0] region = 28'($urandom);
    logic [7:0]  high = region[15:8];
    high[2:0] = 3'(slice) ^ 3'(index);
    region[15:8] = high;
    region[7:0] = 8'(index) ^ high;
    return region;
  endfunction

  function automatic logic [27:0] region_for_engine(int engine, bit hit);
    int size;
    logic [27:0] region;
    if (hit) begin
      for (int tries = 0; tries < 4; tries++) begin
        size = installed[engine].size();
        if (size == 0)
          break;
        region = installed[engine][$urandom_range(size - 1)];
        if (model.present_now(region) && model.engine_now(region) == engine)
          return region;
      end
    end
    return region_for(engine / 4, engine % 4);
  endfunction

  function automatic logic [111:0] make_task(logic [27:0] region);
    logic [111:0] bits = random_task_bits();
    bits[111:80] = next_task_id;
    bits[39:12] = region;
    next_task_id++;
    return bits;
  endfunction

  function automatic logic [63:0] make_update(bit remove, int engine, logic [27:0] region);
    return {30'($urandom), remove, 5'(engine), region};
  endfunction

  function automatic void install(int engine, logic [27:0] region);
    update_queue.push_back(make_update(0, engine, region));
    installed[engine].push_back(region);
    if (installed[engine].size() > 64)
      void'(installed[engine].pop_front());
  endfunction

  function automatic void offer(int port, logic [27:0] region);
    ingress_queue[port].push_back(make_task(region));
  endfunction

  function automatic int random_engine_in(int slice);
    return 4 * slice + $urandom_range(3);
  endfunction

  typedef int order_t [$];

  function automatic order_t shuffled(int count);
    order_t values;
    int other;
    int swap;
    for (int k = 0; k < count; k++)
      values.push_back(k);
    for (int k = count - 1; k > 0; k--) begin
      other = $urandom_range(k);
      swap = values[k];
      values[k] = values[other];
      values[other] = swap;
    end
    return values;
  endfunction

  function automatic bit traffic_pending();
    for (int i = 0; i < 8; i++)
      if (ingress_queue[i].size() > 0 || ingress_busy[i])
        return 1;
    return update_queue.size() > 0 || update_busy;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_updates();
    int waited = 0;
    while (update_queue.size() > 0 || update_busy) begin
      @(posedge core_clk);
      if (++waited > 20000) begin
        bench_fail("updates not taken");
        return;
      end
    end
  endtask

  // wait until every offered task and update is taken and every task delivered
  task automatic drain(int limit = 4000);
    int waited = 0;
    engine_hold = '0;
    while (traffic_pending() || model.outstanding_count() > expected_lost) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        bench_fail($sformatf("drain timed out with %0d tasks outstanding:%s", model.outstanding_count(),
                             model.outstanding_summary()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_ready(int limit = 400);
    int waited = 0;
    while (ing_ready !== 8'hFF || mig_ready !== 1'b1) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        bench_fail($sformatf("ready not raised %0d cycles after reset: ing %b mig %b", limit, ing_ready, mig_ready));
        return;
      end
    end
  endtask

  function automatic void clear_traffic();
    for (int i = 0; i < 8; i++)
      ingress_queue[i].delete();
    update_queue.delete();
    foreach (installed[e])
      installed[e].delete();
  endfunction

  // registers

  task automatic register_write(int unit, int offset, logic [31:0] data);
    logic [15:0] address = {8'(unit), 8'(offset)};
    logic [1:0]  status;
    logic [31:0] read_data;
    u_ring.access(1, address, data, status, read_data);
    if (status != model.register_status(address))
      bench_fail($sformatf("write to %h answered status %0d, expected %0d", address, status,
                           model.register_status(address)));
    model.register_write(address, data);
  endtask

  task automatic register_read(int unit, int offset, output logic [31:0] data);
    logic [15:0] address = {8'(unit), 8'(offset)};
    logic [1:0]  status;
    string       message;
    model.read_sent_cycle = cycle;
    u_ring.access(0, address, 32'd0, status, data);
    if (status != model.register_status(address))
      bench_fail($sformatf("read of %h answered status %0d, expected %0d", address, status,
                           model.register_status(address)));
    if (status == 2'd0) begin
      message = model.register_read_check(address, data);
      if (message != "")
        bench_fail(message);
    end
  endtask

  task automatic register_check(int unit, int offset);
    logic [31:0] data;
    register_read(unit, offset, data);
  endtask

  // resets

  task automatic pulse_resets(bit core, bit ring, real length_ns = 40.0, real skew_ns = 0.0);
    if (core && ring && skew_ns != 0.0) begin
      if (skew_ns > 0) begin
        core_rst_n = 1'b0;
        #(skew_ns);
        ring_rst_n = 1'b0;
      end else begin
        ring_rst_n = 1'b0;
        #(-skew_ns);
        core_rst_n = 1'b0;
      end
    end else begin
      if (core)
        core_rst_n = 1'b0;
      if (ring)
        ring_rst_n = 1'b0;
    end
    #(length_ns);
    if (core && ring && $urandom_range(1)) begin
      ring_rst_n = 1'b1;
      #($urandom_range(30) * 1.0);
      core_rst_n = 1'b1;
    end else if (core && ring) begin
      core_rst_n = 1'b1;
      #($urandom_range(30) * 1.0);
      ring_rst_n = 1'b1;
    end else begin
      if (core)
        core_rst_n = 1'b1;
      if (ring)
        ring_rst_n = 1'b1;
    end
    if (core)
      foreach (installed[e])
        installed[e].delete();
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // outputs are judged only once the reset has reached every register
    wait_cycles(8);
    armed = 1;
    #(reset_ns + $urandom_range(5));
    if ($urandom_range(1)) begin
      ring_rst_n = 1'b1;
      #($urandom_range(20) * 1.0);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #($urandom_range(20) * 1.0);
      ring_rst_n = 1'b1;
    end
    wait_ready();
  endtask

  task automatic finish_run(bit checked);
    if (error_count == 0 && checked) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors%s", test_name, error_count, checked ? "" : ", run incomplete");
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // workload generator
  bit     workload_on = 0;
  bit     workload_random = 0;
  int     update_rate = 72;
  int     update_credit = 0;
  int     slice_order [8][$];
  int     engine_order [8][8][$];

  function automatic logic [27:0] workload_region(int port);
    int slice;
    int local_engine;
    if (workload_random)
      return region_for_engine($urandom_range(31), 1'($urandom_range(1)));
    if (slice_order[port].size() == 0)
      slice_order[port] = shuffled(8);
    slice = slice_order[port].pop_front();
    if (engine_order[port][slice].size() == 0)
      engine_order[port][slice] = shuffled(4);
    local_engine = engine_order[port][slice].pop_front();
    return region_for_engine(4 * slice + local_engine, 1'($urandom_range(1)));
  endfunction

  function automatic void workload_update();
    int slice = update_slice;
    int engine = random_engine_in(slice);
    int choice = $urandom_range(99);
    int source = random_engine_in(slice);
    logic [27:0] region;
    update_slice = (update_slice + 1) % 8;
    if (choice < 60 || installed[source].size() == 0) begin
      install(engine, region_for(slice, $urandom_range(3)));
    end else begin
      region = installed[source][$urandom_range(installed[source].size() - 1)];
      if (choice < 85)
        install(engine, region);
      else
        update_queue.push_back(make_update(1, engine, region));
    end
  endfunction

  always @(posedge core_clk) begin
    if (workload_on) begin
      for (int i = 0; i < 8; i++)
        while (ingress_queue[i].size() < 3)
          offer(i, workload_region(i));
      update_credit += update_rate;
      if (update_credit >= 1000) begin
        update_credit -= 1000;
        workload_update();
      end
    end
  end

  // random traffic generator
  bit          random_on = 0;
  int unsigned random_task_percent = 60;
  int unsigned random_update_permille = 40;
  int unsigned random_slices = 8'hFF;
  bit          random_engine_delays = 0;

  function automatic int random_slice();
    int slice;
    do
      slice = $urandom_range(7);
    while (!random_slices[slice]);
    return slice;
  endfunction

  function automatic void random_update();
    int slice = random_slice();
    int engine = random_engine_in(slice);
    int source = random_engine_in(slice);
    int choice = $urandom_range(99);
    logic [27:0] region;
    if (installed[source].size() == 0 || choice < 40) begin
      region = region_for(slice, $urandom_range(3));
      install(engine, region);
      return;
    end
    region = installed[source][$urandom_range(installed[source].size() - 1)];
    if (choice < 75)
      install(engine, region);
    else if (choice < 90)
      update_queue.push_back(make_update(1, engine, region));
    else
      update_queue.push_back(make_update(0, 4 * ((slice + 1 + $urandom_range(6)) % 8) + $urandom_range(3), region));
  endfunction

  always @(posedge core_clk) begin
    if (random_on) begin
      for (int i = 0; i < 8; i++)
        if (ingress_queue[i].size() < 2 && $urandom_range(99) < random_task_percent) begin
          if ($urandom_range(9) == 0 && random_slices == 8'hFF)
            offer(i, 28'($urandom));
          else
            offer(i, region_for_engine(random_engine_in(random_slice()), 1'($urandom_range(1))));
        end
      if ($urandom_range(999) < random_update_permille && update_queue.size() < 4)
        random_update();
    end
    if (random_engine_delays && cycle % 64 == 0) begin
      for (int e = 0; e < 32; e++) begin
        engine_release[e] = 20 + $urandom_range(80);
        engine_hold[e] = ($urandom_range(9) == 0);
      end
    end
  end

  function automatic void engines_at_once();
    random_engine_delays = 0;
    engine_hold = '0;
    for (int e = 0; e < 32; e++)
      engine_release[e] = 100;
  endfunction

  function automatic void preinstall(int per_engine);
    for (int e = 0; e < 32; e++)
      for (int k = 0; k < per_engine; k++)
        install(e, region_for(e / 4, (e + 1 + $urandom_range(2)) % 4));
  endfunction

  // runs

  // the window's tasks and updates, held to +min_slots_per_kcycle when it is given
  task automatic rate_figures(longint window_cycles);
    longint slots = (window_tasks + 2 * window_updates) * 1000 / window_cycles;
    int     min_slots;
    figure("tasks_per_kcycle", window_tasks * 1000 / window_cycles);
    figure("updates_per_kcycle", window_updates * 1000 / window_cycles);
    if ($value$plusargs("min_slots_per_kcycle=%d", min_slots) && slots < min_slots)
      bench_fail($sformatf("%0d directory slots per 1000 cycles, below %0d", slots, min_slots));
  endtask

  task automatic test_workload(output bit checked);
    longint start_cycle;
    longint window_cycles = 3000;
    longint hits_before;
    longint delivered_before;
    real    start_ns;
    power_up();
    preinstall(4);
    wait_updates();
    wait_cycles(60);

    hits_before = model.hits_delivered;
    delivered_before = model.tasks_delivered;
    workload_on = 1;
    wait_cycles(600);

    window_tasks = 0;
    window_updates = 0;
    start_cycle = cycle;
    start_ns = $realtime;
    window_on = 1;
    wait_cycles(int'(window_cycles));
    window_on = 0;
    figure("workload_start_ns", longint'(start_ns));
    figure("workload_end_ns", longint'($realtime));
    workload_on = 0;
    rate_figures(cycle - start_cycle);

    drain();
    figure("workload_hit_percent", (model.hits_delivered - hits_before) * 100 /
                                   (model.tasks_delivered - delivered_before));
    if (model.hits_delivered - hits_before < 1000)
      bench_fail("workload delivered too few directory hits");
    checked = (model.outstanding_count() == 0);
  endtask

  // every port saturated with tasks whose slice and engine are drawn at random
  task automatic test_random_rate(output bit checked);
    longint start_cycle;
    longint hits_before;
    power_up();
    preinstall(4);
    wait_updates();
    wait_cycles(60);

    engines_at_once();
    hits_before = model.hits_delivered;
    workload_random = 1;
    workload_on = 1;
    wait_cycles(1500);

    window_tasks = 0;
    window_updates = 0;
    start_cycle = cycle;
    window_on = 1;
    wait_cycles(10000);
    window_on = 0;
    workload_on = 0;
    rate_figures(cycle - start_cycle);

    drain();
    if (model.hits_delivered - hits_before < 1000)
      bench_fail("random rate run delivered too few directory hits");
    checked = (model.outstanding_count() == 0 && window_tasks > 0);
  endtask

  task automatic test_latency(output bit checked);
    int engine;
    int waited;
    logic [27:0] region;
    power_up();
    preinstall(1);
    wait_updates();
    wait_cycles(80);

    measure_latency = 1;
    for (int n = 0; n < 32; n++) begin
      engine = (5 * n + n / 8) % 32;
      region = region_for_engine(engine, n % 2);
      offer(n % 8, region);
      waited = 0;
      while (traffic_pending() || model.outstanding_count() > 0) begin
        @(posedge core_clk);
        if (++waited > 60) begin
          bench_fail($sformatf("latency task %0d not delivered", n));
          break;
        end
      end
      wait_cycles(12);
    end
    measure_latency = 0;
    figure("idle_latency_cycles", max_latency);
    figure("idle_latency_min_cycles", min_latency);
    if (max_latency > 13)
      bench_fail($sformatf("idle latency %0d cycles is above the bound of 13", max_latency));
    if (max_latency != 10 || min_latency != 10)
      bench_fail($sformatf("idle latency %0d to %0d cycles, specified as 10", min_latency, max_latency));
    checked = (model.tasks_delivered == 32);
  endtask

  task automatic test_random(output bit checked);
    longint start_cycle;
    longint delivered_before;
    power_up();
    preinstall(2);
    for (int i = 0; i < 8; i++)
      gap_percent[i] = $urandom_range(60);
    update_gap_percent = 30;
    random_engine_delays = 1;
    random_on = 1;
    start_cycle = cycle;
    delivered_before = delivered_total;
    wait_cycles(3000);
    random_on = 0;
    figure("random_tasks_per_kcycle", (delivered_total - delivered_before) * 1000 / (cycle - start_cycle));
    engines_at_once();
    drain();
    figure("random_dropped_updates", model.updates_dropped);
    for (int s = 0; s < 8; s++)
      register_check(1 + s, 8);
    checked = (model.outstanding_count() == 0 && model.tasks_delivered > 2000);
  endtask

  // thresholds at 1 with credits withheld and updates, then hot engines with credit pauses
  task automatic test_stall(output bit checked);
    longint resume_worst = 0;
    longint fewest_checks = 1000;
    longint lowest_rate = 1000;
    power_up();
    preinstall(3);
    wait_updates();

    for (int s = 2; s < 6; s += 3)
      for (int j = 0; j < 4; j++)
        register_write(1 + s, j, 32'd1);
    register_check(3, 0);

    random_slices = 8'b0010_0100;
    random_task_percent = 70;
    random_update_permille = 60;
    random_engine_delays = 1;
    random_on = 1;
    wait_cycles(1500);
    random_on = 0;
    engines_at_once();
    drain();

    // occupancy stops at the threshold
    engine_hold[4 * 2 + 1] = 1'b1;
    for (int k = 0; k < 8; k++)
      offer(k, region_for(2, 1));
    wait_cycles(80);
    model.occupancy_expected[2][1] = 1;
    register_check(3, 12 + 1);
    if (engine_held[4 * 2 + 1] != 4)
      bench_fail("engine 9 not full while its queue is at threshold");
    model.occupancy_expected[2][1] = -1;
    drain();
    for (int s = 2; s < 6; s += 3)
      for (int j = 0; j < 4; j++)
        register_write(1 + s, j, 32'd256);
    random_slices = 8'hFF;

    // every engine hot in turn, four at a time in different slices
    for (int round = 0; round < 8; round++)
      hot_engines(round, resume_worst, fewest_checks, lowest_rate);

    // all eight ports share one slice
    shared_slice(6, 2);
    shared_slice(1, 0);
    figure("hot_engine_tasks_per_kcycle", lowest_rate);
    figure("hot_engine_resume_cycles", resume_worst);
    figure("hot_engine_credit_checks", fewest_checks);
    checked = (model.outstanding_count() == 0 && fewest_checks > 100);
  endtask

  // Each port holds 24 tasks for one engine of the slice and none for another. The slice must take one task from
  // each port in turn, in ascending port order wrapping from 7 to 0, and the engine's queue keeps that order until
  // the first port runs out.
  task automatic shared_slice(int slice, int home);
    int per_port = 24;
    int engine = 4 * slice + home;
    int count [8];
    int turns = 0;
    engines_at_once();
    for (int i = 0; i < 8; i++)
      gap_percent[i] = 0;
    watch_ports.delete();
    watch_engine = engine;
    for (int n = 0; n < per_port; n++)
      for (int i = 0; i < 8; i++)
        offer(i, region_for(slice, home));
    drain();
    watch_engine = -1;
    for (int i = 0; i < 8; i++)
      count[i] = 0;
    if (watch_ports.size() != 8 * per_port)
      bench_fail($sformatf("shared slice %0d: engine %0d got %0d of the %0d tasks", slice, engine,
                           watch_ports.size(), 8 * per_port));
    for (int n = 0; n < watch_ports.size(); n++) begin
      count[watch_ports[n]]++;
      if (count[watch_ports[n]] == per_port)
        break;
      if (n + 1 < watch_ports.size()) begin
        if (watch_ports[n + 1] != (watch_ports[n] + 1) % 8) begin
          bench_fail($sformatf("shared slice %0d: task %0d at engine %0d came from port %0d after port %0d; ports %p",
                               slice, n + 1, engine, watch_ports[n + 1], watch_ports[n], watch_ports));
          break;
        end
        turns++;
      end
    end
    figure($sformatf("shared_slice%0d_turns", slice), turns);
  endtask

  // Ports 2k and 2k + 1 offer a task every cycle to engine k of the round, whose credits pause for two cycles in
  // every twenty. While its queue is backed up, the engine must get a task within two cycles of a credit.
  task automatic hot_engines(int round, inout longint resume_worst, inout longint fewest_checks,
                             inout longint lowest_rate);
    bit     hot_on = 1;
    longint start = cycle;
    int     engine [4];
    longint first_delivered [4];
    longint first_accepted [4];
    longint checks [4];
    longint rate;
    for (int k = 0; k < 4; k++) begin
      engine[k] = 4 * (2 * k + round % 2) + round / 2;
      first_delivered[k] = delivered[engine[k]];
      first_accepted[k] = port_accepted[2 * k] + port_accepted[2 * k + 1];
      checks[k] = 0;
    end

    fork
      begin
        while (hot_on) begin
          for (int i = 0; i < 8; i++)
            if (ingress_queue[i].size() < 3)
              offer(i, region_for(engine[i / 2] / 4, engine[i / 2] % 4));
          @(posedge core_clk);
        end
      end
      begin
        while (hot_on) begin
          @(posedge core_clk);
          for (int k = 0; k < 4; k++)
            engine_hold[engine[k]] = ((cycle + 5 * k) % 20 >= 18);
        end
      end
      begin
        longint credit_edge [4];
        longint backlog [4];
        int     e;
        for (int k = 0; k < 4; k++) begin
          credit_edge[k] = -1;
          backlog[k] = 0;
        end
        while (hot_on) begin
          @(posedge core_clk);
          #0.01;
          for (int k = 0; k < 4; k++) begin
            e = engine[k];
            if (credit_edge[k] >= 0 && disp_valid[e]) begin
              if (cycle - credit_edge[k] > resume_worst)
                resume_worst = cycle - credit_edge[k];
              credit_edge[k] = -1;
              checks[k]++;
            end else if (credit_edge[k] >= 0 && cycle - credit_edge[k] > 2) begin
              bench_fail($sformatf("engine %0d got no task %0d cycles after a credit with %0d tasks waiting", e,
                                   cycle - credit_edge[k], backlog[k]));
              credit_edge[k] = -1;
            end
            backlog[k] = (port_accepted[2 * k] + port_accepted[2 * k + 1] - first_accepted[k]) -
                         (delivered[e] - first_delivered[k]);
            if (disp_credit[e] && credit_edge[k] < 0 && !disp_valid[e] && backlog[k] > 40)
              credit_edge[k] = cycle;
          end
        end
      end
      begin
        wait_cycles(800);
        hot_on = 0;
      end
    join

    for (int k = 0; k < 4; k++) begin
      rate = (delivered[engine[k]] - first_delivered[k]) * 1000 / (cycle - start);
      if (rate < lowest_rate)
        lowest_rate = rate;
      if (checks[k] < fewest_checks)
        fewest_checks = checks[k];
    end
    drain();
  endtask

  // updates: one busy set, dropped updates, and the order between updates and tasks
  task automatic test_migration(output bit checked);
    logic [27:0] regions [8];
    logic [27:0] region;
    int slice = 6;
    int index = 17;
    longint target;
    longint late = 0;
    power_up();
    preinstall(2);
    wait_updates();

    // back-to-back updates to one set while tasks look it up
    for (int k = 0; k < 8; k++)
      regions[k] = region_in_set(slice, index);
    for (int n = 0; n < 96; n++) begin
      region = ($urandom_range(7) == 0) ? region_for(slice, $urandom_range(3)) : regions[$urandom_range(7)];
      update_queue.push_back(make_update($urandom_range(4) == 0, random_engine_in(slice), region));
    end
    for (int n = 0; n < 240; n++)
      offer(n % 8, regions[$urandom_range(7)]);
    for (int i = 0; i < 8; i++)
      gap_percent[i] = 50;
    update_stalls = 0;
    drain();
    figure("migration_port_stall_cycles", update_stalls);
    if (update_stalls == 0)
      bench_fail("the migration port never pushed back, so the read-modify-writes were not kept busy");
    for (int i = 0; i < 8; i++)
      gap_percent[i] = 0;
    wait_cycles(60);
    for (int k = 0; k < 8; k++)
      offer(k, regions[k]);
    drain();

    // updates whose engine is outside the region's slice
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 3; n++) begin
        int owner = random_engine_in(s);
        region = (installed[owner].size() > 0) ? installed[owner][0] : region_for(s, 0);
        update_queue.push_back(make_update(0, 4 * ((s + 1 + $urandom_range(6)) % 8) + $urandom_range(3), region));
      end
    wait_updates();
    wait_cycles(60);
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < 4; j++)
        if (installed[4 * s + j].size() > 0)
          offer((s + j) % 8, installed[4 * s + j][0]);
    drain();
    for (int s = 0; s < 8; s++)
      register_check(1 + s, 8);

    // a task accepted 48 cycles after an update, with two other updates ahead of it, sees it
    for (int k = 0; k < 16; k++) begin
      int s = k % 8;
      int owner = random_engine_in(s);
      region = (k < 8 && installed[owner].size() > 0) ? installed[owner][0] : region_for(s, $urandom_range(3));
      install(random_engine_in(s), region_for(s, 0));
      install(random_engine_in(s), region_for(s, 1));
      if (k % 4 == 3)
        update_queue.push_back(make_update(1, owner, region));
      else
        update_queue.push_back(make_update(0, 4 * s + (model.engine_now(region) + 1 + $urandom_range(2)) % 4, region));
      wait_updates();
      target = last_update_accept + model.order_window;
      while (cycle < target - 2) begin
        @(posedge core_clk);
        #0.01;
      end
      offer(k % 8, region);
      wait_cycles(4);
      if (last_task_accept[k % 8] != target) begin
        $display("order task accepted at %0d, update at %0d", last_task_accept[k % 8], target - model.order_window);
        late++;
      end
      drain();
    end
    figure("order_tasks_not_at_window", late);
    checked = (model.outstanding_count() == 0 && late < 4);
  endtask

  // a region of the slice and set with tag bits 19:3 given, under the reset masks
  function automatic logic [27:0] region_with_tag(int slice, int index, logic [16:0] high);
    logic [19:0] tag = {high, 3'(index) ^ 3'(slice)};
    return {tag, 8'(index) ^ tag[7:0]};
  endfunction

  // tag bits for the four ways of a set, all different
  function automatic void draw_tags(output logic [16:0] high [4]);
    bit distinct;
    do begin
      for (int way = 0; way < 4; way++)
        high[way] = 17'($urandom);
      distinct = 1;
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          if (high[a] == high[b])
            distinct = 0;
    end while (!distinct);
  endfunction

  // two more tags for a full set, different from its ways and from each other
  function automatic void draw_fresh_tags(logic [27:0] present [4], int slice, int index,
                                          output logic [16:0] high [2]);
    bit distinct;
    do begin
      high[0] = 17'($urandom);
      high[1] = 17'($urandom);
      distinct = (high[0] != high[1]);
      for (int way = 0; way < 4; way++)
        for (int n = 0; n < 2; n++)
          if (region_with_tag(slice, index, high[n]) == present[way])
            distinct = 0;
    end while (!distinct);
  endfunction

  function automatic int other_owner(logic [27:0] region, int step);
    return (int'(region[4:3]) + step) % 4;
  endfunction

  // an owner other than the home engine and the present owner
  function automatic int another_owner(logic [27:0] region);
    int home = region[4:3];
    int owner = model.engine_now(region) % 4;
    int pick;
    do
      pick = $urandom_range(3);
    while (pick == home || pick == owner);
    return pick;
  endfunction

  // queue the slices' updates in turn, so that no slice holds up the port
  function automatic void queue_interleaved(inout logic [63:0] batch [8][$]);
    bit more = 1;
    while (more) begin
      more = 0;
      for (int slice = 0; slice < 8; slice++)
        if (batch[slice].size() > 0) begin
          update_queue.push_back(batch[slice].pop_front());
          more = 1;
        end
    end
  endfunction

  task automatic probe_regions(logic [27:0] regions [$], output longint hits);
    longint hits_before = model.hits_delivered;
    wait_updates();
    wait_cycles(60);
    for (int n = 0; n < regions.size(); n++)
      offer(n % 8, regions[n]);
    drain(8000);
    hits = model.hits_delivered - hits_before;
  endtask

  // every set of every slice filled under the reset masks, then removes, owner changes and replacements.
  // Sets 2m and 2m + 1 of a slice take complementary tags, so every tag bit of every way is written both ways.
  task automatic test_capacity(output bit checked);
    logic [27:0] ways [8][256][4];
    logic [27:0] probes [$];
    logic [16:0] high [8][4];
    logic [16:0] fresh [8][2];
    logic [63:0] batch [8][$];
    logic [27:0] region;
    int          gone;
    int          changed;
    longint      hits;
    power_up();

    for (int index = 0; index < 256; index++)
      for (int slice = 0; slice < 8; slice++) begin
        if (index % 2 == 0)
          draw_tags(high[slice]);
        else
          for (int way = 0; way < 4; way++)
            high[slice][way] = ~high[slice][way];
        for (int way = 0; way < 4; way++) begin
          region = region_with_tag(slice, index, high[slice][way]);
          ways[slice][index][way] = region;
          batch[slice].push_back(make_update(0, 4 * slice + other_owner(region, 1 + (index + way) % 3), region));
        end
      end
    queue_interleaved(batch);
    for (int index = 0; index < 256; index++)
      for (int way = 0; way < 4; way++)
        for (int slice = 0; slice < 8; slice++)
          probes.push_back(ways[slice][index][way]);
    probe_regions(probes, hits);
    figure("capacity_hits", hits);
    if (hits != 8192)
      bench_fail($sformatf("%0d of 8192 installed regions hit", hits));

    // in a full set, remove one way and give the next another owner
    for (int index = 0; index < 256; index++)
      for (int slice = 0; slice < 8; slice++) begin
        gone = (index / 2) % 4;
        changed = (gone + 1) % 4;
        region = ways[slice][index][gone];
        batch[slice].push_back(make_update(1, 4 * slice + $urandom_range(3), region));
        region = ways[slice][index][changed];
        batch[slice].push_back(make_update(0, 4 * slice + another_owner(region), region));
      end
    queue_interleaved(batch);
    probe_regions(probes, hits);
    figure("capacity_hits_after_remove", hits);
    if (hits != 6144)
      bench_fail($sformatf("%0d of 6144 remaining regions hit after the removes", hits));

    // refill the free way, then replace the victim of the full set
    probes.delete();
    for (int index = 0; index < 256; index++)
      for (int slice = 0; slice < 8; slice++) begin
        if (index % 2 == 0)
          draw_fresh_tags(ways[slice][index], slice, index, fresh[slice]);
        else
          for (int n = 0; n < 2; n++)
            fresh[slice][n] = ~fresh[slice][n];
        for (int n = 0; n < 2; n++) begin
          region = region_with_tag(slice, index, fresh[slice][n]);
          batch[slice].push_back(make_update(0, 4 * slice + other_owner(region, 1 + n), region));
          probes.push_back(region);
        end
        for (int way = 0; way < 4; way++)
          probes.push_back(ways[slice][index][way]);
      end
    queue_interleaved(batch);
    probe_regions(probes, hits);
    figure("capacity_hits_after_replace", hits);
    if (hits != 8192)
      bench_fail($sformatf("%0d of 8192 present regions hit after the replacements", hits));
    checked = (model.outstanding_count() == 0);
  endtask

  // error injection through INJECT

  logic [27:0] ecc_regions [8][$];

  function automatic logic [31:0] inject_value(int memory, int bit_a, int bit_b, int count);
    return {14'd0, 2'(count), 6'(bit_b), 6'(bit_a), 4'(memory)};
  endfunction

  function automatic void probe_sets(int repeats);
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < repeats; r++)
        for (int k = 0; k < ecc_regions[s].size(); k++)
          offer((s + k + r) % 8, ecc_regions[s][k]);
  endfunction

  // a data bit of the tag, owner or state fields whose check column is 8 * group + low for some low part,
  // taken in turn from an offset that differs between slices
  function automatic int group_position(int slice, int group);
    int column;
    int position;
    for (int step = 0; step < 8; step++) begin
      column = 8 * group + (group + slice + step) % 8;
      if (column >= 3 && (column & (column - 1)) != 0) begin
        position = column - 1 - $clog2(column + 1);
        if (position < 48)
          return position;
      end
    end
    bench_fail($sformatf("no data bit in check group %0d", group));
    return 0;
  endfunction

  task automatic read_counters(int offset);
    for (int s = 0; s < 8; s++)
      register_check(1 + s, offset);
  endtask

  task automatic test_ecc(output bit checked);
    int index;
    int position;
    int word;
    int engine;
    longint received [32];
    power_up();

    // four ways of one set per slice, each owner away from the home engine
    for (int s = 0; s < 8; s++) begin
      index = 40 + 7 * s;
      for (int way = 0; way < 4; way++) begin
        logic [27:0] region = region_in_set(s, index);
        ecc_regions[s].push_back(region);
        update_queue.push_back(make_update(0, 4 * s + (region[4:3] + 1) % 4, region));
      end
    end
    wait_updates();
    wait_cycles(60);
    probe_sets(1);
    drain();

    // one flipped bit in every position of both directory words
    for (int round = 0; round < 16; round++) begin
      for (int s = 0; s < 8; s++) begin
        position = 8 * (round % 8) + s;
        word = (round / 8 + s) % 2;
        register_write(1 + s, 10, inject_value(word, position, 0, 1));
      end
      for (int s = 0; s < 8; s++) begin
        logic [27:0] region = ecc_regions[s][round % 4];
        update_queue.push_back(make_update(0, 4 * s + (region[4:3] + 1 + round % 3) % 4, region));
      end
      wait_updates();
      wait_cycles(60);
      probe_sets(2);
      drain();
      read_counters(4);
      if (round == 0)
        read_counters(10);
    end

    // one flipped data bit in each group of the syndrome predecode, in both words of every slice
    for (int round = 0; round < 14; round++) begin
      for (int s = 0; s < 8; s++) begin
        word = (round / 7 + s) % 2;
        register_write(1 + s, 10, inject_value(word, group_position(s, round % 7), 0, 1));
      end
      for (int s = 0; s < 8; s++) begin
        logic [27:0] region = ecc_regions[s][round % 4];
        update_queue.push_back(make_update(0, 4 * s + (region[4:3] + 1 + round % 3) % 4, region));
      end
      wait_updates();
      wait_cycles(60);
      probe_sets(1);
      drain();
    end
    read_counters(4);

    // one flipped bit in every position of both halves of a queue record
    for (int round = 0; round < 16; round++) begin
      for (int s = 0; s < 8; s++)
        engine_hold[4 * s + round % 4] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        position = 8 * (round % 8) + s;
        register_write(1 + s, 10, inject_value(2 + 2 * (round % 4) + (round / 8 + s) % 2, position, 0, 1));
      end
      for (int s = 0; s < 8; s++)
        for (int n = 0; n < 10; n++)
          offer((s + n) % 8, region_for(s, round % 4));
      wait_cycles(120);
      drain();
      for (int s = 0; s < 8; s++) begin
        model.queue_corrected[s]++;
        model.queue_inject_used(s);
      end
      read_counters(6);
      if (round == 0)
        read_counters(10);
    end

    // two flipped bits in each directory word in turn: its ways stop hitting
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 8; s++)
        register_write(1 + s, 10, inject_value((s + round) % 2, 3 + 5 * s + round, 60 - s, 2));
      for (int s = 0; s < 8; s++) begin
        logic [27:0] region = ecc_regions[s][0];
        update_queue.push_back(make_update(0, 4 * s + (region[4:3] + 2 + round) % 4, region));
      end
      wait_updates();
      wait_cycles(60);
      probe_sets(1);
      drain();
      read_counters(5);
      read_counters(4);

      // an update to a damaged set clears the damaged word's ways before it applies
      for (int s = 0; s < 8; s++) begin
        for (int n = 0; n < 3; n++) begin
          logic [27:0] region = region_in_set(s, 40 + 7 * s);
          ecc_regions[s].push_back(region);
          update_queue.push_back(make_update(0, 4 * s + (region[4:3] + 1) % 4, region));
        end
      end
      wait_updates();
      wait_cycles(60);
      probe_sets(1);
      drain();
      read_counters(5);
    end

    // equal bits with a count of two flip nothing
    register_write(1, 10, inject_value(0, 9, 9, 2));
    update_queue.push_back(make_update(0, 1, ecc_regions[0][1]));
    wait_updates();
    wait_cycles(60);
    probe_sets(1);
    drain();
    register_check(1, 10);
    register_check(1, 4);
    register_check(1, 5);

    // two flipped bits in a queue record: it is dropped and its credit kept
    for (int s = 0; s < 8; s++)
      engine_hold[4 * s + 1] = 1'b1;
    for (int s = 0; s < 8; s++)
      register_write(1 + s, 10, inject_value(4 + s % 2, 7 * s, 63 - s, 2));
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 10; n++)
        offer((s + n) % 8, region_for(s, 1));
    wait_cycles(120);
    expected_lost = 8;
    drain();
    for (int s = 0; s < 8; s++) begin
      if (!model.forget_dropped(4 * s + 1, cycle))
        bench_fail($sformatf("no task to engine %0d left to drop", 4 * s + 1));
      model.queue_uncorrectable[s]++;
      model.queue_inject_used(s);
    end
    expected_lost = 0;
    if (model.outstanding_count() != 0)
      bench_fail($sformatf("%0d tasks missing after the dropped records", model.outstanding_count()));
    read_counters(7);
    read_counters(6);

    for (int e = 0; e < 32; e++)
      received[e] = engine_received[e];
    for (int s = 0; s < 8; s++)
      engine_hold[4 * s + 1] = 1'b1;
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 6; n++)
        offer((s + n) % 8, region_for(s, 1));
    wait_cycles(80);
    for (int s = 0; s < 8; s++) begin
      engine = 4 * s + 1;
      if (engine_received[engine] - received[engine] != 4)
        bench_fail($sformatf("engine %0d took %0d tasks on four credits after a dropped record", engine,
                             engine_received[engine] - received[engine]));
    end
    drain();
    checked = (model.outstanding_count() == 0);
  endtask

  // register access while traffic runs
  task automatic test_registers(output bit checked);
    logic [31:0] data;
    logic [1:0]  status;
    logic [1:0]  second_status;
    logic [31:0] second_data;
    bit          got;
    bit          second_got;
    logic [27:0] new_mask [5];
    longint      received;
    int          waited;
    power_up();
    preinstall(2);
    for (int i = 0; i < 8; i++)
      gap_percent[i] = 40;
    random_task_percent = 50;
    random_update_permille = 30;
    random_on = 1;

    // reset values and the map's edges
    for (int offset = 0; offset < 13; offset++)
      if (offset != 6)
        register_check(0, offset);
    for (int offset = 0; offset < 16; offset++)
      register_check(4, offset);
    register_check(0, 8'h0D);
    register_check(3, 8'h10);
    register_check(9, 0);
    register_check(8'hFF, 8'h03);
    register_write(9, 1, 32'h1234);
    register_write(0, 8'h20, 32'h1);

    // thresholds of every slice, stored and clamped
    for (int s = 0; s < 8; s++) begin
      register_write(1 + s, s % 4, 32'd0);
      register_write(1 + s, (s + 1) % 4, 32'd300);
      register_write(1 + s, (s + 2) % 4, 32'd17 + s);
      register_write(1 + s, (s + 3) % 4, 32'd256);
      for (int offset = 0; offset < 4; offset++)
        register_check(1 + s, offset);
      register_write(1 + s, s % 4, 32'd256);
      register_write(1 + s, (s + 2) % 4, 32'd256);
    end
    register_write(0, 0, 32'h0);
    register_check(0, 0);

    // a request while another is pending is answered retry
    fork
      u_ring.attempt(1, 16'h0302, 32'd5, 200, got, status, data);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        u_ring.attempt(0, 16'h0000, 32'd0, 200, second_got, second_status, second_data);
      end
    join
    if (!got || status != 2'd0 || !second_got || second_status != 2'd1)
      bench_fail($sformatf("overlapping requests answered %0d/%0d and %0d/%0d, expected done and retry", got, status,
                           second_got, second_status));
    model.register_write(16'h0302, 32'd5);
    register_check(3, 2);

    // flits for other routers, responses and other kinds pass with one cycle of delay
    u_ring.pass({2'd0, 4'd1, 2'd0, 8'h81, 16'h0100, 32'hCAFE0001});
    u_ring.pass({2'd1, 4'd3, 2'd0, 8'h82, 16'h0203, 32'hCAFE0002});
    u_ring.pass({2'd2, 4'd0, 2'd1, 8'h83, 16'h0000, 32'hCAFE0003});
    u_ring.pass({2'd3, 4'd0, 2'd3, 8'h84, 16'hFFFF, 32'hCAFE0004});
    u_ring.pass({2'd2, 4'd5, 2'd0, 8'h85, 16'h0001, 32'hCAFE0005});
    fork
      register_check(0, 0);
      begin
        repeat (3) @(posedge ring_clk);
        for (int n = 0; n < 4; n++)
          u_ring.pass({2'd3, 4'(n), 2'd0, 8'(8'h90 + n), 16'h0, 32'(n)});
      end
    join
    repeat (4) @(posedge ring_clk);

    // a response held back by passing flits keeps its status
    for (int n = 0; n < 2; n++) begin
      logic [15:0] address = n ? 16'h0900 : 16'h000D;
      fork
        u_ring.attempt(0, address, 32'd0, 200, got, status, data);
        begin
          @(posedge ring_clk);
          for (int k = 0; k < 16; k++)
            u_ring.pass({2'd3, 4'd0, 2'd0, 8'(8'hA0 + k), 16'h0, 32'(k)});
        end
      join
      if (!got || status != 2'd3)
        bench_fail($sformatf("read of %h behind passing flits answered %0d/%0d, expected no such register", address,
                             got, status));
    end
    repeat (4) @(posedge ring_clk);

    // a credit beyond the count after reset is counted and discarded, on every engine
    random_on = 0;
    drain();
    wait_cycles(8);
    @(posedge core_clk);
    #0.1;
    credit_extra = '1;
    @(posedge core_clk);
    #0.1;
    credit_extra = '0;
    for (int s = 0; s < 8; s++)
      model.credit_overflow[s] += 4;
    wait_cycles(4);
    read_counters(9);
    received = engine_received[4 * 6 + 3];
    engine_hold[4 * 6 + 3] = 1'b1;
    for (int n = 0; n < 6; n++)
      offer(n, region_for(6, 3));
    wait_cycles(60);
    if (engine_received[4 * 6 + 3] - received != 4)
      bench_fail($sformatf("engine 27 took %0d tasks on four credits after an extra credit",
                           engine_received[4 * 6 + 3] - received));

    // a threshold lowered below the occupancy stops the queue and drops nothing
    for (int n = 0; n < 10; n++)
      offer(n % 8, region_for(6, 3));
    wait_cycles(40);
    register_write(7, 3, 32'd2);
    wait_cycles(40);
    engine_hold = '0;
    drain();
    register_write(7, 3, 32'd256);
    register_check(7, 9);
    model.clear_counters(6);
    register_write(7, 9, 32'd0);
    register_check(7, 9);

    // mask change during traffic
    random_on = 1;
    new_mask[0] = 28'h0000021;
    new_mask[1] = 28'h0000442;
    new_mask[2] = 28'h0008804;
    new_mask[3] = 28'h0110008;
    new_mask[4] = 28'h2200010;
    for (int k = 0; k < 5; k++)
      register_write(0, 1 + k, {4'hF, new_mask[k]});
    for (int k = 0; k < 5; k++)
      register_check(0, 1 + k);
    random_update_permille = 0;
    wait_updates();
    wait_cycles(60);
    model.status_stable = 0;
    model.open_commit();
    clear_traffic();
    register_write(0, 6, 32'd1);
    waited = 0;
    do begin
      register_read(0, 7, data);
      waited++;
    end while (data[1:0] != 2'b01 && waited < 20);
    if (data[1:0] != 2'b01)
      bench_fail($sformatf("mask change not finished, STATUS %h", data));
    wait_cycles(4);
    model.close_commit();
    model.status_stable = 1;
    for (int k = 0; k < 5; k++)
      register_check(0, 8 + k);
    register_check(0, 7);
    random_update_permille = 30;
    preinstall(1);
    wait_cycles(1200);
    random_on = 0;
    drain();
    figure("register_accesses", u_ring.accesses);
    figure("register_retries", u_ring.retries);
    checked = (model.outstanding_count() == 0 && model.hits_delivered > 100);
  endtask

  // resets

  task automatic access_time(output int core_cycles);
    longint start = cycle;
    register_check(2, 0);
    core_cycles = int'(cycle - start);
  endtask

  // a write to THRESHOLD0 of slice 1 with resets asserted some core cycles after its request,
  // then a write in the first ring cycle after the resets end
  task automatic reset_during_access(bit core, bit ring, int delay, logic [31:0] value);
    bit          got;
    logic [1:0]  status;
    logic [31:0] data;
    real         skew = (core && ring) ? ($urandom_range(30) * 1.0 - 15.0) : 0.0;
    int          timeout = int'((delay * period_ns + reset_ns + 35.0) / ring_period_ns) + 4;
    fork
      u_ring.attempt(1, 16'h0200, value, timeout, got, status, data);
      begin
        repeat (delay) @(posedge core_clk);
        #(period_ns * $urandom_range(90) / 100.0);
        pulse_resets(core, ring, reset_ns, skew);

        // the ring port takes flits from the third ring edge after its reset rises
        if (ring) begin
          @(posedge ring_clk);
          #(ring_period_ns / 4);
        end
        register_write(2, 0, value + 100);
      end
    join
    if (core && !ring && !got)
      bench_fail($sformatf("access interrupted by a core reset after %0d cycles got no response", delay));
    if (got && !ring && core && status == 2'd3)
      bench_fail("access interrupted by a core reset answered no such register");
    if (got && ring && !core && status != 2'd0 && status != 2'd1)
      bench_fail($sformatf("access interrupted by a ring reset answered status %0d", status));
    register_check(2, 0);
  endtask

  task automatic check_after_reset();
    for (int k = 0; k < 5; k++)
      register_check(0, 1 + k);
    register_check(0, 8);
    for (int offset = 4; offset < 12; offset++)
      register_check(3, offset);
  endtask

  task automatic test_reset_core(output bit checked);
    int duration;
    longint delivered_before;
    bit swept;
    power_up();
    preinstall(2);
    wait_updates();
    random_on = 1;
    random_update_permille = 20;

    // engines full when the core reset arrives, staged mask and threshold changed
    register_write(0, 1, 32'h0000_0F0F);
    register_write(1, 2, 32'd9);
    engine_hold[7:0] = 8'hFF;
    wait_cycles(200);
    for (int e = 0; e < 8; e++)
      if (engine_held[e] != 4)
        bench_fail($sformatf("engine %0d not full before the reset", e));
    #(period_ns * $urandom_range(99) / 100.0);
    pulse_resets(1, 0, reset_ns);
    engine_hold = '0;
    register_check(1, 2);
    check_after_reset();
    delivered_before = model.tasks_delivered;
    wait_cycles(300);
    if (model.tasks_delivered == delivered_before)
      bench_fail("no task delivered after the core reset");

    // a core reset in every phase of a register access
    access_time(duration);
    figure("register_access_core_cycles", duration);
    for (int delay = 0; delay < duration + 6; delay++)
      reset_during_access(1, 0, delay, 32'd20 + delay);
    wait_cycles(300);
    check_after_reset();
    random_on = 0;
    drain();

    core_reset_answers();
    for (int slice = 0; slice < 8; slice++)
      for (int phase = 0; phase < 4; phase++)
        reset_with_updates_queued(slice, phase);

    // register accesses still open when the core reset falls
    pending_behind_flits();
    acknowledge_sweep(swept);
    checked = (model.outstanding_count() == 0 && model.tasks_delivered > 500 && swept);
  endtask

  // the two answers that only the core reset gives
  task automatic core_reset_answers();
    bit          got;
    logic [1:0]  status;
    logic [31:0] data;
    longint      sent_before;

    // a request that arrives 40 to 50 ns into a 100 ns core reset is answered retry
    #(period_ns / 3.0);
    fork
      pulse_resets(1, 0, 100.0);
      begin
        #30.0;
        u_ring.attempt(0, 16'h0000, 32'd0, 40, got, status, data);
      end
    join
    if (!got || status != 2'd1)
      bench_fail($sformatf("request during a core reset answered %0d/%0d, expected retry", got, status));
    wait_ready();
    check_after_reset();

    // a write taken by the ring node just before the core reset falls ends with error
    sent_before = u_ring.sent;
    fork
      u_ring.attempt(1, 16'h0200, 32'd77, 40, got, status, data);
      begin
        wait (u_ring.sent > sent_before);
        @(posedge ring_clk);
        @(posedge core_clk);
        #(period_ns / 3.0);
        pulse_resets(1, 0, reset_ns);
      end
    join
    if (!got || status != 2'd2)
      bench_fail($sformatf("access pending at a core reset answered %0d/%0d, expected error", got, status));
    wait_ready();
    register_check(2, 0);
  endtask

  // A core reset while a stream of updates keeps the slice's migration queue busy: no queued update survives
  // it. The port takes an update every four cycles in that stream, and the reset falls in each of those cycles.
  task automatic reset_with_updates_queued(int slice, int phase);
    logic [27:0] regions [$];
    logic [27:0] region;
    longint      stalls_before = update_stalls;
    int          waited = 0;
    for (int n = 0; n < 12; n++) begin
      region = region_for(slice, n % 4);
      regions.push_back(region);
      update_queue.push_back(make_update(0, 4 * slice + (n + 1) % 4, region));
    end
    while (update_stalls < stalls_before + 4 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (update_stalls < stalls_before + 4)
      bench_fail($sformatf("the migration port did not push back before the reset of slice %0d", slice));
    while (mig_ready !== 1'b1 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(phase);

    #(period_ns * (1 + $urandom_range(98)) / 100.0);
    pulse_resets(1, 0, reset_ns);
    update_queue.delete();
    wait_ready();
    wait_updates();
    wait_cycles(60);
    foreach (regions[k])
      offer(k % 8, regions[k]);
    drain();
  endtask

  // a read of MASK3 whose response waits behind 30 passing flits while the core reset falls
  task automatic pending_behind_flits();
    bit          got;
    logic [1:0]  status;
    logic [31:0] data;
    longint      sent_before;
    longint      fall_edge = 0;
    longint      edges;
    register_write(0, 4, 32'h37);
    register_check(0, 4);

    @(posedge ring_clk);
    sent_before = u_ring.sent;
    u_ring.next_tag = 7'd1;
    fork
      u_ring.attempt(0, 16'h0004, 32'd0, 60, got, status, data);
      begin
        wait (u_ring.sent > sent_before);
        for (int k = 0; k < 30; k++)
          u_ring.pass({2'd3, 4'd0, 2'd0, 8'(8'hC0 + k), 16'h0, 32'(k)});
      end
      begin
        wait (u_ring.sent > sent_before);
        @(posedge ring_clk);
        #(15 * ring_period_ns + 0.3);
        fall_edge = u_ring.ring_cycle;
        pulse_resets(1, 0, reset_ns);
      end
    join
    edges = u_ring.answer_edge - fall_edge;
    $display("read behind passing flits answered %0d/%0d at ring edge %0d after the core reset fell", got, status,
             edges);
    if (!got || status != 2'd2)
      bench_fail($sformatf("read pending at a core reset answered %0d/%0d behind passing flits, expected error", got,
                           status));
    else if (edges < 5)
      bench_fail($sformatf("read behind passing flits left at ring edge %0d after the core reset, not after them",
                           edges));

    wait_ready();
    register_check(0, 4);
    check_after_reset();
  endtask

  // a THRESHOLD3 write of slice 0 with the core reset falling offset ns after the ring edge that takes the request
  task automatic reset_at_offset(real offset, inout int judged, inout int early_done, inout int early_error,
                                 inout int before_fall);
    bit          got;
    logic [1:0]  status;
    logic [31:0] data;
    longint      sent_before = u_ring.sent;
    longint      fall_edge = 0;
    longint      edges;
    string       verdict;
    fork
      u_ring.attempt(1, 16'h0103, 32'hFF, 40, got, status, data);
      begin
        wait (u_ring.sent > sent_before);
        @(posedge ring_clk);
        #(offset);
        fall_edge = u_ring.ring_cycle;
        pulse_resets(1, 0, reset_ns);
      end
    join
    edges = u_ring.answer_edge - fall_edge;

    if (!got) begin
      bench_fail($sformatf("write with the core reset %0.2f ns after its request got no response", offset));
      verdict = "none";
    end else if (edges <= 0) begin
      before_fall++;
      verdict = "left before the fall";
      if (status != 2'd0)
        bench_fail($sformatf("write answered %0d before a core reset", status));
    end else if (edges <= 4) begin
      verdict = (status == 2'd0) ? "done" : "error";
      if (status == 2'd0)
        early_done++;
      else
        early_error++;
      if (status != 2'd0 && status != 2'd2)
        bench_fail($sformatf("write with the core reset %0.2f ns after its request answered %0d at ring edge %0d",
                             offset, status, edges));
    end else begin
      judged++;
      verdict = (status == 2'd2) ? "error" : "FAIL";
      if (status != 2'd2)
        bench_fail($sformatf("write with the core reset %0.2f ns after its request answered %0d at ring edge %0d",
                             offset, status, edges));
    end
    $display("core reset %5.2f ns after the request: status %0d at ring edge %0d after the fall, %s", offset, status,
             edges, verdict);

    register_check(1, 3);
  endtask

  // a THRESHOLD3 write with the core reset falling at each instant across its acknowledge
  task automatic acknowledge_sweep(output bit complete);
    bit          got;
    logic [1:0]  status;
    logic [31:0] data;
    longint      answer;
    real         offsets [$];
    int          judged = 0;
    int          early_done = 0;
    int          early_error = 0;
    int          before_fall = 0;

    // the write's own response time without a reset
    u_ring.attempt(1, 16'h0103, 32'hFF, 40, got, status, data);
    answer = u_ring.answer_edge - u_ring.request_edge;
    if (!got || status != 2'd0)
      bench_fail($sformatf("THRESHOLD3 write answered %0d/%0d", got, status));
    model.register_write(16'h0103, 32'hFF);
    $display("THRESHOLD3 write answered at ring edge %0d after its request", answer);

    // fall instants across the acknowledge, kept off the ring edges
    offsets = '{0.3, 2.5};
    for (int tenths = 50; tenths <= 210; tenths++)
      offsets.push_back(tenths % 100 == 0 ? tenths / 10.0 + 0.05 : tenths / 10.0);
    offsets.push_back(25.3);
    offsets.push_back(30.3);
    offsets.push_back(40.3);
    offsets.push_back(answer * ring_period_ns - 4.7);
    offsets.push_back(answer * ring_period_ns + 5.3);

    // the core clock drifts against the ring clock from point to point, so the points also spread over its phase
    foreach (offsets[k])
      reset_at_offset(offsets[k], judged, early_done, early_error, before_fall);
    $display("core reset sweep of %0d points: %0d judged, %0d done and %0d error by edge 4, %0d before the fall",
             offsets.size(), judged, early_done, early_error, before_fall);

    // ready is awaited once here and not after each point, because every core reset starts a directory walk of 256
    // cycles and the next point's write does not depend on it
    wait_ready();
    check_after_reset();
    complete = (judged > 0 && judged + early_done + early_error + before_fall == offsets.size());
  endtask

  task automatic test_reset_ring(output bit checked);
    int duration;
    logic [31:0] data;
    power_up();
    preinstall(2);
    wait_updates();
    random_on = 1;
    random_update_permille = 20;
    access_time(duration);
    figure("register_access_core_cycles", duration);

    // a ring reset in every phase of a register access, traffic going on
    for (int delay = 0; delay < duration + 6; delay++)
      reset_during_access(0, 1, delay, 32'd20 + delay);

    // flits sent during a ring reset are dropped
    fork
      pulse_resets(0, 1, reset_ns);
      begin
        repeat (2) @(posedge ring_clk);
        u_ring.send({2'd3, 4'd0, 2'd0, 8'hA0, 16'h0, 32'h0});
        u_ring.send({2'd0, 4'd2, 2'd0, 8'hA1, 16'h0, 32'h0});
        u_ring.send({2'd0, 4'd0, 2'd0, 8'h21, 16'h0, 32'h0});
      end
    join
    repeat (8) @(posedge ring_clk);
    register_check(2, 0);

    // no access runs late
    repeat (30) @(posedge ring_clk);
    register_check(2, 0);
    random_on = 0;
    drain();
    checked = (model.outstanding_count() == 0 && model.tasks_delivered > 500);
  endtask

  // The first request after a ring reset that ends inside a core reset is answered retry. The next access has its
  // request raised when the core reset falls, and must still end in error, not in that retry.
  task automatic retry_then_core_reset();
    bit          got;
    logic [1:0]  status;
    logic [31:0] data;
    longint      release_edge = 0;
    longint      sent_before;
    longint      fall_edge = 0;
    longint      edges;

    // a ring reset within a core reset, and a request at the third ring edge after it rises
    fork
      pulse_resets(1, 0, 200.0);
      begin
        @(posedge ring_clk);
        #(ring_period_ns / 2);
        pulse_resets(0, 1, reset_ns);
        release_edge = u_ring.ring_cycle;
        @(posedge ring_clk);
        #(ring_period_ns / 4);
        u_ring.attempt(0, 16'h0000, 32'd0, 20, got, status, data);
      end
    join
    if (u_ring.request_edge - release_edge != 3)
      bench_fail($sformatf("first request after the ring reset arrived at ring edge %0d after it rose",
                           u_ring.request_edge - release_edge));
    if (!got || status != 2'd1)
      bench_fail($sformatf("first request after a ring reset inside a core reset answered %0d/%0d, expected retry",
                           got, status));
    wait_ready();

    // the core reset falls one ring cycle after the edge that takes the request
    sent_before = u_ring.sent;
    fork
      u_ring.attempt(0, 16'h0000, 32'd0, 40, got, status, data);
      begin
        wait (u_ring.sent > sent_before);
        @(posedge ring_clk);
        #(ring_period_ns + 0.3);
        fall_edge = u_ring.ring_cycle;
        pulse_resets(1, 0, reset_ns);
      end
    join
    edges = u_ring.answer_edge - fall_edge;
    $display("access after a retry, core reset with its request raised: %0d/%0d at ring edge %0d after the fall",
             got, status, edges);
    if (!got || status != 2'd2 || edges < 5)
      bench_fail($sformatf("access after a retry answered %0d/%0d at ring edge %0d after the core reset", got, status,
                           edges));

    wait_ready();
    register_check(0, 0);
  endtask

  task automatic test_reset_both(output bit checked);
    int duration;
    real skew;

    // random inputs from a random start, then both resets in a random order
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    random_inputs = 1;
    u_ring.noise = 1;
    wait_cycles(20);
    skew = $urandom_range(30) * 1.0 - 15.0;
    if (skew > 0) begin
      core_rst_n = 1'b0;
      #(skew);
      ring_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
      #(-skew);
      core_rst_n = 1'b0;
    end
    wait_cycles(4);
    model.reset_core();
    armed = 1;
    #(reset_ns);
    random_inputs = 0;
    u_ring.noise = 0;
    wait_cycles(1);
    if ($urandom_range(1)) begin
      core_rst_n = 1'b1;
      #($urandom_range(40) * 1.0);
      ring_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b1;
      #($urandom_range(40) * 1.0);
      core_rst_n = 1'b1;
    end
    wait_ready();
    check_after_reset();
    register_check(0, 7);
    register_check(0, 0);

    preinstall(2);
    random_on = 1;
    random_update_permille = 20;
    access_time(duration);

    // both resets at the minimum length in several phases of an access, in random orders
    for (int delay = 0; delay < duration + 6; delay += 2) begin
      wait_cycles($urandom_range(50));
      reset_during_access(1, 1, delay, 32'd20 + delay);
    end
    wait_cycles(300);
    check_after_reset();
    random_on = 0;
    drain();
    for (int s = 0; s < 8; s++)
      register_check(1 + s, 9);

    retry_then_core_reset();
    checked = (model.outstanding_count() == 0 && model.tasks_delivered > 300);
  endtask

  // main

  initial begin
    bit  checked;
    real watchdog_us;
    checked = 0;
    watchdog_us = 120.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        #(watchdog_us * 1000.0);
        bench_fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_run(0);
      end
    join_none

    case (test_name)
      "workload": test_workload(checked);
      "random_rate": test_random_rate(checked);
      "latency": test_latency(checked);
      "random": test_random(checked);
      "stall": test_stall(checked);
      "migration": test_migration(checked);
      "capacity": test_capacity(checked);
      "ecc": test_ecc(checked);
      "registers": test_registers(checked);
      "reset_core": test_reset_core(checked);
      "reset_ring": test_reset_ring(checked);
      "reset_both": test_reset_both(checked);
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    figure("cycles", cycle);
    finish_run(checked);
  end

endmodule
