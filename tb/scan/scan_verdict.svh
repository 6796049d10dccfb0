  initial begin
    int faults;
    faults = 0;
    wait (&done);
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %s, %0d mismatches", k, CHAIN_LENGTH[k],
        CHAIN_INVERTS[k] ? "inverting" : "not inverting", errors[k]);
      faults += errors[k];
    end
    if (faults == 0) begin
      $display("SCAN PASS after %0d shift cycles", $time / 10ns);
    end else begin
      $display("SCAN FAIL");
      $error("%0d mismatches at scan_out", faults);
    end
    $finish;
  end
