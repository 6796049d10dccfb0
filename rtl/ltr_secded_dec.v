module ltr_secded_dec (
    input  wire [63:0] code,
    output wire [56:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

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

    // syndrome and overall parity
    wire [5:0] syndrome;
    wire       parity_error;

    genvar i;
    genvar j;
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_syndrome
            localparam [56:0] MASK = row_mask(j);
            assign syndrome[j] = code[57 + j] ^ (^(code[56:0] & MASK));
        end
    endgenerate

    assign parity_error = ^code;

    // correction
    // the syndrome is predecoded in two halves so that each data bit needs a
    // single and gate after the decode, which keeps the path after the sram short
    wire [7:0] low_match;
    wire [7:0] high_match;
    wire [56:0] flip;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_match
            localparam [2:0] VALUE = i;
            assign low_match[i] = (syndrome[2:0] == VALUE);
            assign high_match[i] = parity_error & (syndrome[5:3] == VALUE);
        end
    endgenerate

    generate
        for (i = 0; i < 57; i = i + 1) begin : g_flip
            localparam [5:0] COLUMN = column(i);
            assign flip[i] = high_match[COLUMN[5:3]] & low_match[COLUMN[2:0]];
        end
    endgenerate

    assign data = code[56:0] ^ flip;
    assign corrected = parity_error;
    assign uncorrectable = ~parity_error & (|syndrome);

endmodule
