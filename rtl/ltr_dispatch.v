module ltr_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         head_valid,
    input  wire [111:0] head_task,
    output wire         head_pop,
    output reg          disp_valid,
    output reg  [111:0] disp_task,
    input  wire         disp_credit,
    output reg          credit_overflow
);

    `include "ltr_sizes.vh"

    localparam [3:0] CREDIT_LIMIT = DISPATCH_CREDITS;

    reg [3:0] credits;

    assign head_pop = head_valid & (credits != 4'd0);

    // credit counter
    wire credit_discarded = disp_credit & ~head_pop & (credits == CREDIT_LIMIT);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= CREDIT_LIMIT;
            credit_overflow <= 1'b0;
        end else begin
            if (head_pop & ~disp_credit)
                credits <= credits - 4'd1;
            else if (disp_credit & ~head_pop & ~credit_discarded)
                credits <= credits + 4'd1;

            credit_overflow <= credit_discarded;
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n)
            disp_valid <= 1'b0;
        else
            disp_valid <= head_pop;
    end

    always @(posedge clk) begin
        if (head_pop)
            disp_task <= head_task;
    end

endmodule
