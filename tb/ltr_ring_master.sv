`timescale 1ns / 1ps

module ltr_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic        in_valid,
  output logic [63:0] in_flit,
  input  logic        out_valid,
  input  logic [63:0] out_flit
);
  import ltr_ref_model::*;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_NONE = 2'd3;

  typedef struct {
    logic [63:0] flit;
    longint      due;
  } passing_t;

  typedef struct {
    logic [63:0] flit;
    longint      arrival;
  } response_t;

  typedef struct {
    logic [63:0] flit;
    bit          passes;
  } outgoing_t;

  longint      ring_cycle = 0;
  int          ring_reset_edges = 0;
  logic [6:0]  next_tag = 0;
  response_t   responses [$];
  passing_t    passing [$];
  longint      accesses = 0;
  longint      retries = 0;
  bit          noise = 0;
  outgoing_t   outgoing [$];
  longint      queued = 0;
  longint      sent = 0;
  logic [63:0] last_out;
  bit          last_out_known = 0;

  // ring edges at which the router took the last request and its response was seen
  longint      request_edge = 0;
  longint      answer_edge = 0;

  initial begin
    in_valid = 1'b0;
    in_flit = '0;
  end

  // output monitor and driver
  always @(posedge clk) begin
    outgoing_t next;
    passing_t  expected;
    ring_cycle++;
    if (!armed) begin
      passing.delete();
      responses.delete();
      last_out_known = 0;
    end else if (!rst_n) begin
      passing.delete();
      responses.delete();
      last_out_known = 0;
      if (out_valid === 1'b1 && ring_reset_edges > 1)
        bench_fail("ring_out_valid high during ring reset");
    end else begin
      if ($isunknown(out_valid))
        bench_fail("ring_out_valid unknown");
      if (out_valid === 1'b1) begin
        if ($isunknown(out_flit))
          bench_fail($sformatf("ring_out_flit unknown: %h", out_flit));
        if (passing.size() > 0 && passing[0].due == ring_cycle && out_flit === passing[0].flit)
          void'(passing.pop_front());
        else if (out_flit[63:62] == KIND_RESPONSE && out_flit[55] == 1'b0)
          responses.push_back('{out_flit, ring_cycle});
        else
          bench_fail($sformatf("unexpected ring flit %h", out_flit));
        last_out = out_flit;
        last_out_known = 1;
      end else if (last_out_known && out_flit !== last_out) begin
        bench_fail($sformatf("ring_out_flit changed from %h to %h while ring_out_valid was low", last_out, out_flit));
        last_out = out_flit;
      end
      if (responses.size() > 0 && ring_cycle - responses[0].arrival > 6) begin
        bench_fail($sformatf("response %h arrived with no access waiting for it", responses[0].flit));
        void'(responses.pop_front());
      end
      if (passing.size() > 0 && passing[0].due <= ring_cycle) begin
        bench_fail($sformatf("passed flit %h missing at ring cycle %0d", passing[0].flit, passing[0].due));
        void'(passing.pop_front());
      end
    end

    // driver
    if (noise) begin
      in_valid <= 1'($urandom_range(1));
      in_flit <= {$urandom, $urandom};
    end else if (outgoing.size() > 0) begin
      next = outgoing.pop_front();
      in_valid <= 1'b1;
      in_flit <= next.flit;
      if (next.passes) begin
        expected.flit = next.flit;
        if (next.flit[63:62] < 2'd2)
          expected.flit[61:58] = next.flit[61:58] - 4'd1;
        expected.due = ring_cycle + 2;
        passing.push_back(expected);
      end
      sent++;
    end else begin
      in_valid <= 1'b0;
      in_flit <= {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      ring_reset_edges <= ring_reset_edges + 1;
    else
      ring_reset_edges <= 0;
  end

  task automatic send(logic [63:0] flit, bit passes = 0);
    longint ticket = queued;
    queued++;
    outgoing.push_back('{flit, passes});
    wait (sent > ticket);
  endtask

  // a flit for another router, or a response or other flit, leaves one cycle after it arrives
  task automatic pass(logic [63:0] flit);
    send(flit, 1);
  endtask

  function automatic logic [63:0] request(bit write, logic [7:0] tag, logic [15:0] address, logic [31:0] data);
    return {write ? KIND_WRITE : KIND_READ, 4'd0, 2'd0, tag, address, data};
  endfunction

  // send one request and wait for its response; got stays 0 after a time-out
  task automatic attempt(input bit write, input logic [15:0] address, input logic [31:0] data,
                         input int timeout, output bit got, output logic [1:0] status, output logic [31:0] read_data);
    logic [7:0] tag = {1'b0, next_tag};
    logic [63:0] flit;
    next_tag++;
    got = 0;
    status = STATUS_ERROR;
    read_data = '0;
    send(request(write, tag, address, data));
    request_edge = ring_cycle + 1;
    for (int wait_cycles = 0; wait_cycles < timeout && !got; wait_cycles++) begin
      @(posedge clk);
      #0.01;
      for (int k = 0; k < responses.size(); k++) begin
        if (responses[k].flit[55:48] == tag) begin
          flit = responses[k].flit;
          answer_edge = responses[k].arrival;
          responses.delete(k);
          got = 1;
          break;
        end
      end
    end
    if (got) begin
      status = flit[57:56];
      read_data = flit[31:0];
      if (flit[61:58] != 4'd0 || flit[47:32] != address)
        bench_fail($sformatf("response %h does not match request to %h", flit, address));
      if (write && status == STATUS_DONE && flit[31:0] != data)
        bench_fail($sformatf("write response %h does not carry the write data %h", flit, data));
    end
  endtask

  // a complete access, retried while the router answers retry
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data);
    bit got;
    int tries = 0;
    accesses++;
    forever begin
      attempt(write, address, data, 200, got, status, read_data);
      if (!got) begin
        bench_fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
        return;
      end
      if (status != STATUS_RETRY)
        return;
      retries++;
      tries++;
      if (tries > 100) begin
        bench_fail($sformatf("access to %h still retried after %0d tries", address, tries));
        return;
      end
      repeat ($urandom_range(3)) @(posedge clk);
    end
  endtask

endmodule
