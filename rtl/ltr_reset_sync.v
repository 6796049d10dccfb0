module ltr_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // asserted at once, released on clk
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode hands the reset pin straight to the logic. The selection is made of two library cells that
    // synthesis keeps: folded into the surrounding logic, it was mapped with a redundant term that still ran from
    // the reset pin to the registers with test_mode held low, and the crossing check read every register behind
    // it as a synchronizer's first stage. With the cells kept, test_mode low cuts that arc for the timer.
    wire test_mode_n;

    INVx1_ASAP7_75t_R u_bypass_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass_mux (
        .A1 (test_mode),
        .A2 (rst_in_n),
        .B1 (test_mode_n),
        .B2 (stage2),
        .Y  (rst_out_n)
    );

endmodule
