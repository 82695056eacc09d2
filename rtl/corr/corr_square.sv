// Square of a stored sum

module corr_square (
    input  logic [15:0] value,
    output logic [30:0] square
);

    logic        sign;
    logic [14:0] low;
    logic [30:0] rows [15];
    logic [30:0] sign_row;

    assign sign = value[15];
    assign low = value[14:0];

    // Fold the low part's square: each row holds its bit on the diagonal and
    // the doubled products with the bits above it, 120 product bits in all.
    always_comb begin
        for (int i = 0; i < 15; i++) begin
            rows[i] = low[i] ? (((31'(low) >> (i + 1)) << (2 * i + 2)) | (31'd1 << (2 * i))) : 31'd0;
        end
    end

    // Take the sign's weight off: (low - 2**15)**2 = low**2 - low * 2**16 + 2**30
    assign sign_row = sign ? ((31'd1 << 30) - (31'(low) << 16)) : 31'd0;

    always_comb begin
        square = sign_row;
        for (int i = 0; i < 15; i++) begin
            square = square + rows[i];
        end
    end

endmodule
