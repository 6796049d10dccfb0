`timescale 1ns/1ps

module slice_scan_tb;

  `include "scan_chains.svh"

  logic clock = 0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  ltr_slice dut (
    .core_clk  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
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
