module ltr_secded_enc (
    input  wire [56:0] data,
    output wire [63:0] code
);

    // data bit i takes the i-th syndrome value in 3..63 that is not a power of two
    function [5:0] column;
        input integer index;
        integer value;
        integer seen;
        begin
            column = 6'd0;
            seen = 0;
            for (value = 3; value < 64; value = value + 1) begin
                if ((value & (value - 1)) != 0) begin
                    if (seen == index)
                        column = value[5:0];
                    seen = seen + 1;
                end
            end
        end
    endfunction

    function [56:0] row_mask;
        input [2:0] row;
        integer index;
        reg [5:0] value;
        begin
            row_mask = 57'd0;
            for (index = 0; index < 57; index = index + 1) begin
                value = column(index);
                row_mask[index] = value[row];
            end
        end
    endfunction

    wire [5:0] check;

    genvar j;
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_check
            localparam [56:0] MASK = row_mask(j);
            assign check[j] = ^(data & MASK);
        end
    endgenerate

    assign code[56:0] = data;
    assign code[62:57] = check;
    assign code[63] = ^{check, data};

endmodule
