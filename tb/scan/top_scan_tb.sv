`timescale 1ns/1ps

module top_scan_tb;

  `include "scan_chains.svh"

  logic clock = 0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  // both clock pins take the 100 MHz shift clock
  always #5 clock = ~clock;

  ltr_top dut (
    .core_clk   (clock),
    .ring_clk   (clock),
    .core_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  for (genvar k = 0; k < CHAINS; k++) begin : chain
    scan_shift_check #(
      .CHAIN   (k),
      .LENGTH  (CHAIN_LENGTH[k]),
      .INVERTS (CHAIN_INVERTS[k])
    ) check (
      .clock    (clock),
      .scan_in  (scan_in[k]),
      .scan_out (scan_out[k]),
      .done     (done[k]),
      .errors   (errors[k])
    );
  end

  `include "scan_verdict.svh"

endmodule
