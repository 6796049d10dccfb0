module scan_shift_check #(
  parameter int CHAIN   = 0,
  parameter int LENGTH  = 1,
  parameter bit INVERTS = 0,
  parameter int CHECKED = 256
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  bit history [LENGTH + CHECKED];
  logic [31:0] pattern;
  bit expected;

  // a bit goes in at each falling edge and comes out LENGTH rising edges later
  initial begin
    errors = 0;
    done = 0;
    scan_in = 0;
    pattern = 32'h9E37_79B9 ^ CHAIN;
    for (int cycle = 0; cycle < LENGTH + CHECKED; cycle++) begin
      @(negedge clock);
      if (cycle >= LENGTH) begin
        expected = history[cycle - LENGTH] ^ INVERTS;
        if (scan_out !== expected) begin
          errors++;
          if (errors <= 3)
            $display("chain %0d: cycle %0d scan_out %b, expected %b", CHAIN, cycle, scan_out, expected);
        end
      end
      history[cycle] = pattern[0];
      scan_in = pattern[0];
      pattern = {1'b0, pattern[31:1]} ^ (pattern[0] ? 32'h8020_0003 : 32'h0);
    end
    done = 1;
  end

endmodule
