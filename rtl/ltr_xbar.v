module ltr_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [911:0] port_data,
    input  wire [7:0]   match_valid,
    input  wire [63:0]  match_port,
    output wire [7:0]   slice_valid,
    output wire [895:0] slice_task,
    output wire [15:0]  slice_home
);

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_slice
            wire gated_clk;
            reg  valid_q;
            reg  [113:0] data_q;
            reg  [113:0] selected;
            integer p;

            always @(*) begin
                selected = 114'd0;
                for (p = 0; p < 8; p = p + 1)
                    selected = selected | (port_data[114*p +: 114] & {114{match_port[8*s + p]}});
            end

            ltr_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (match_valid[s]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data_q <= selected;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= match_valid[s];
            end

            assign slice_valid[s] = valid_q;
            assign slice_task[112*s +: 112] = data_q[111:0];
            assign slice_home[2*s +: 2] = data_q[113:112];
        end
    endgenerate

endmodule
