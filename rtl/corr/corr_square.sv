// Square of a stored sum

module corr_square (
    input  logic [15:0] value,
    output logic [30:0] square
);

    // Square the signed sum. The largest, 2**30 from -32768, fits 31 bits.
    assign square = 31'($signed(value) * $signed(value));

endmodule
