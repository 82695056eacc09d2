// SRAM wrapper read hold test

`timescale 1ns/1ps

module sram_tb;

    logic        clk = 1'b0;
    logic        enable = 1'b0;
    logic        write = 1'b0;
    logic [7:0]  address = '0;
    logic [63:0] write_data = '0;
    logic [63:0] read_data;

    int checks = 0;
    int failures = 0;

    acq_sram u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    always #5 clk = ~clk;

    function automatic logic [63:0] pattern(input logic [7:0] at);
        return {8{at ^ 8'h5A}} ^ {at, 56'h0123_4567_89AB_CD};
    endfunction

    // Drive one access between rising edges
    task automatic access(input logic on, input logic is_write, input logic [7:0] at);
        @(negedge clk);
        enable = on;
        write = is_write;
        address = at;
        write_data = pattern(at);
    endtask

    task automatic expect_data(input logic [63:0] expected, input string what);
        checks++;
        if (read_data !== expected) begin
            failures++;
            $display("FAIL %s: read_data %h, expected %h", what, read_data, expected);
        end
    endtask

    initial begin
        // Fill the first sixteen words
        for (int at = 0; at < 16; at++) begin
            access(1'b1, 1'b1, at[7:0]);
        end

        // Read each word, then write others and idle, which must leave the
        // read data as it was
        for (int at = 0; at < 16; at++) begin
            access(1'b1, 1'b0, at[7:0]);
            access(1'b0, 1'b0, 8'd0);
            @(negedge clk);
            expect_data(pattern(at[7:0]), $sformatf("read of word %0d", at));
            access(1'b1, 1'b1, 8'(at + 1));
            access(1'b1, 1'b1, 8'(at + 2));
            access(1'b0, 1'b0, 8'd0);
            @(negedge clk);
            expect_data(pattern(at[7:0]), $sformatf("word %0d held over two writes", at));
            repeat (3) access(1'b0, 1'b1, 8'(at + 3));
            @(negedge clk);
            expect_data(pattern(at[7:0]), $sformatf("word %0d held while disabled", at));
        end

        $display("sram: %0d checks, %0d failed", checks, failures);
        if (failures != 0) begin
            $error("sram: the wrapper's read data did not hold");
        end
        $finish;
    end

endmodule
