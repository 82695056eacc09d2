// Squarer and magnitude test

`timescale 1ns/1ps

module square_tb;

    localparam real CLOCK_PERIOD = 7.1428;
    localparam int VALUES = 65536;
    localparam int PROGRESS_STEP = 8192;
    localparam int RANDOM_PAIRS = 256;
    localparam int SHOWN_MISMATCHES = 10;
    localparam int RESULT_TIMEOUT = 64;
    localparam int TIE_PAIRS = 6;

    int passed = 0;
    int failed = 0;

    // Report a mismatch, the first few in full
    task automatic mismatch(input string text);
        failed++;
        if (failed <= SHOWN_MISMATCHES) $display("MISMATCH %s", text);
    endtask

    // Squarer alone
    logic [15:0] value;
    logic [30:0] square;

    corr_square u_square (
        .value  (value),
        .square (square)
    );

    task automatic check_squares();
        int number;
        longint expected;
        int square_failed = 0;
        for (int n = 0; n < VALUES; n++) begin
            value = 16'(n);
            #1;
            number = int'($signed(value));
            expected = longint'(number) * longint'(number);
            if (longint'(square) == expected) begin
                passed++;
            end else begin
                square_failed++;
                mismatch($sformatf("square of %0d: %0d, expected %0d", number, square, expected));
            end
            if ((n + 1) % PROGRESS_STEP == 0) begin
                $display("squares: %0d of %0d values, %0d failed", n + 1, VALUES, square_failed);
            end
        end
    endtask

    // Detector driven through its dump inputs
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pass_start = 1'b0;
    logic        cell_valid = 1'b0;
    logic [7:0]  cell_hyp = 8'd0;
    logic        cell_end = 1'b0;
    logic        cell_final = 1'b0;
    logic [63:0] cell_data_i = 64'd0;
    logic [63:0] cell_data_q = 64'd0;
    logic        read_request;
    logic [7:0]  read_address;
    logic        det_peak_valid;
    logic [31:0] det_peak_mag;
    logic [7:0]  det_peak_hyp;
    logic [3:0]  det_peak_bin;
    logic        det_runner_done;
    logic        det_runner_found;
    logic [31:0] det_runner_mag;
    logic [7:0]  det_runner_hyp;
    logic [3:0]  det_runner_bin;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    corr_detect #(
        .LANES (32)
    ) u_detect (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .rate_mode        (1'b0),
        .first_bin        (4'd0),
        .pass_count       (6'd32),
        .pass_start       (pass_start),
        .cell_valid       (cell_valid),
        .cell_hyp         (cell_hyp),
        .cell_end         (cell_end),
        .cell_final       (cell_final),
        .cell_data_i      (cell_data_i),
        .cell_data_q      (cell_data_q),
        .sweep_start      (1'b0),
        .gpeak_hyp        (8'd0),
        .gpeak_bin        (4'd0),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_data_i      (64'd0),
        .read_data_q      (64'd0),
        .det_peak_valid   (det_peak_valid),
        .det_peak_mag     (det_peak_mag),
        .det_peak_hyp     (det_peak_hyp),
        .det_peak_bin     (det_peak_bin),
        .det_runner_done  (det_runner_done),
        .det_runner_found (det_runner_found),
        .det_runner_mag   (det_runner_mag),
        .det_runner_hyp   (det_runner_hyp),
        .det_runner_bin   (det_runner_bin)
    );

    // Run one search of a single dumped word, the pair in one slot and zeros elsewhere
    task automatic check_pair(input logic signed [15:0] sum_i, input logic signed [15:0] sum_q, input int slot,
                              input logic [7:0] hyp);
        longint expected;
        int waited;
        expected = longint'(int'(sum_i)) * longint'(int'(sum_i)) + longint'(int'(sum_q)) * longint'(int'(sum_q));

        @(negedge clk);
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        cell_valid = 1'b1;
        cell_hyp = hyp;
        cell_end = 1'b1;
        cell_final = 1'b1;
        cell_data_i = 64'd0;
        cell_data_q = 64'd0;
        cell_data_i[16 * slot +: 16] = sum_i;
        cell_data_q[16 * slot +: 16] = sum_q;
        @(negedge clk);
        cell_valid = 1'b0;
        cell_end = 1'b0;
        cell_final = 1'b0;
        cell_data_i = 64'd0;
        cell_data_q = 64'd0;

        // Wait for the peak flag
        waited = 0;
        while (det_peak_valid !== 1'b1 && waited < RESULT_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (det_peak_valid !== 1'b1) begin
            mismatch($sformatf("pair %0d, %0d in slot %0d: no peak after %0d cycles", sum_i, sum_q, slot,
                               RESULT_TIMEOUT));
        end else if (longint'(det_peak_mag) != expected || det_peak_hyp !== hyp
                     || (expected != 0 && det_peak_bin !== 4'(slot))) begin
            mismatch($sformatf("pair %0d, %0d in slot %0d: peak %0d hyp %0d bin %0d, expected %0d hyp %0d bin %0d",
                               sum_i, sum_q, slot, det_peak_mag, det_peak_hyp, det_peak_bin, expected, hyp,
                               expected != 0 ? slot : 0));
        end else begin
            passed++;
        end
    endtask

    // Run one search of a word with equal magnitudes in two slots, from
    // different sums, and zeros elsewhere. The lower slot must win.
    task automatic check_tie(input int low_slot, input int high_slot, input logic [7:0] hyp);
        int waited;

        @(negedge clk);
        pass_start = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        cell_valid = 1'b1;
        cell_hyp = hyp;
        cell_end = 1'b1;
        cell_final = 1'b1;
        cell_data_i = 64'd0;
        cell_data_q = 64'd0;
        cell_data_i[16 * low_slot +: 16] = 16'sd3;
        cell_data_q[16 * low_slot +: 16] = -16'sd4;
        cell_data_i[16 * high_slot +: 16] = -16'sd5;
        cell_data_q[16 * high_slot +: 16] = 16'sd0;
        @(negedge clk);
        cell_valid = 1'b0;
        cell_end = 1'b0;
        cell_final = 1'b0;
        cell_data_i = 64'd0;
        cell_data_q = 64'd0;

        // Wait for the peak flag
        waited = 0;
        while (det_peak_valid !== 1'b1 && waited < RESULT_TIMEOUT) begin
            @(negedge clk);
            waited++;
        end
        if (det_peak_valid !== 1'b1 || det_peak_mag !== 32'd25 || det_peak_bin !== 4'(low_slot)) begin
            mismatch($sformatf("tie in slots %0d and %0d: valid %b peak %0d bin %0d, expected 25 in bin %0d",
                               low_slot, high_slot, det_peak_valid, det_peak_mag, det_peak_bin, low_slot));
        end else begin
            passed++;
        end
    endtask

    task automatic check_ties();
        int tie_failed;

        tie_failed = failed;
        for (int low_slot = 0; low_slot < 4; low_slot++) begin
            for (int high_slot = low_slot + 1; high_slot < 4; high_slot++) begin
                check_tie(low_slot, high_slot, 8'(4 * low_slot + high_slot));
            end
        end
        $display("ties: %0d slot pairs, %0d failed", TIE_PAIRS, failed - tie_failed);
    endtask

    // Extreme pairs, each in every slot
    localparam int EXTREMES = 14;
    logic signed [15:0] extreme_i [EXTREMES] = '{-16'sd32768, 16'sd32767, -16'sd32768, 16'sd32767, 16'sd0, 16'sd1,
                                                -16'sd1, -16'sd32768, 16'sd0, -16'sd32767, 16'sd32767, 16'sd181,
                                                -16'sd32768, 16'sd12345};
    logic signed [15:0] extreme_q [EXTREMES] = '{-16'sd32768, -16'sd32768, 16'sd32767, 16'sd32767, 16'sd0, -16'sd1,
                                                -16'sd1, 16'sd0, -16'sd32768, -16'sd32767, 16'sd0, -16'sd181,
                                                -16'sd32767, -16'sd23456};

    task automatic check_pairs();
        int pair_failed;
        logic [31:0] random_word;

        pair_failed = failed;
        for (int p = 0; p < EXTREMES; p++) begin
            for (int slot = 0; slot < 4; slot++) begin
                check_pair(extreme_i[p], extreme_q[p], slot, 8'(p));
            end
        end
        $display("magnitudes: %0d extreme pairs in 4 slots, %0d failed", EXTREMES, failed - pair_failed);

        pair_failed = failed;
        for (int p = 0; p < RANDOM_PAIRS; p++) begin
            random_word = $urandom();
            check_pair(random_word[31:16], random_word[15:0], p % 4, 8'(p));
        end
        $display("magnitudes: %0d random pairs, %0d failed", RANDOM_PAIRS, failed - pair_failed);
    endtask

    initial begin
        void'($urandom(1));
        $display("checks planned: %0d", VALUES + 4 * EXTREMES + RANDOM_PAIRS + TIE_PAIRS);
        $display("squares: %0d values through corr_square", VALUES);
        check_squares();

        $display("magnitudes: pairs through corr_detect to det_peak_mag");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check_pairs();
        check_ties();

        if (failed != 0) $error("%0d checks failed", failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
