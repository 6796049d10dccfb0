`timescale 1ns / 1ps

module ltr_engine_model #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         valid,
  input  logic [111:0] task_bits,
  output logic         credit,
  input  logic         hold,
  input  int unsigned  release_percent,
  output int unsigned  held,
  output longint       received
);
  import ltr_ref_model::*;

  localparam int ENTRIES = 4;

  // the receive side shares the router's core reset
  always @(posedge clk or negedge rst_n) begin
    int unsigned next_held;
    if (!rst_n) begin
      held <= 0;
      credit <= 1'b0;
    end else begin
      next_held = held;
      if (valid) begin
        if (held >= ENTRIES) begin
          if (armed)
            bench_fail($sformatf("engine %0d overrun: task delivered with %0d entries held", INDEX, held));
        end else begin
          next_held++;
        end
        received <= received + 1;
      end
      if (next_held > 0 && !hold && ($urandom_range(99) < release_percent)) begin
        next_held--;
        credit <= 1'b1;
      end else begin
        credit <= 1'b0;
      end
      held <= next_held;
    end
  end

  initial received = 0;

endmodule
