// Scan shift testbench

`timescale 1ns/1ps

// Chains of the partition, as the RTL takes them
`ifndef ACQ_CHAINS
`define ACQ_CHAINS 10
`endif

module scan_tb;

`ifdef SCAN_PARTITION
    localparam int CHAINS = `ACQ_CHAINS;
`else
    localparam int CHAINS = 10 + 4 * `ACQ_CHAINS;
`endif
    localparam int MAX_CYCLES = 1024;
    localparam int MARGIN = 160;
    localparam int MIN_COMPARED = 64;
    localparam real SCAN_PERIOD = 40.0;

    // The clock rises at 20 ns and falls at 40 ns. Change scan_in and sample
    // scan_out 10 ns after each falling edge. A falling-edge flop at the head
    // of a chain would otherwise take each bit half a cycle early, and the
    // chain would shift one cycle short of its length.
    localparam real DRIVE_TIME = 50.0;

    logic scan_clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

`ifdef SCAN_PARTITION
    acq_corr dut (
        .clk_core(scan_clk),
        .rst_core_n(1'b1),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bc_code(1'b0),
        .bc_code_valid(1'b0),
        .bc_pass_start(1'b0),
        .bc_samp_last(1'b0),
        .bc_samp_valid(1'b0),
        .bc_pass_index(6'h0),
        .bc_samp(8'h0),
        .det_sweep_start(1'b0),
        .det_gpeak_bin(4'h0),
        .det_gpeak_hyp(8'h0),
        .srch_rate_mode(1'b0),
        .srch_first_bin(4'h0),
        .srch_nco_base(32'h0),
        .srch_pass_count(6'h0),
        .srch_store_shift(3'h0),
        .det_peak_valid(),
        .det_runner_done(),
        .det_runner_found(),
        .det_peak_bin(),
        .det_peak_hyp(),
        .det_peak_mag(),
        .det_runner_bin(),
        .det_runner_hyp(),
        .det_runner_mag()
    );
`else
    // Hold the functional clocks low, since the test muxes give every root scan_clk
    burwell_acq dut (
        .clk_fast(1'b0),
        .clk_safe(1'b0),
        .clk_sys(1'b0),
        .clk_samp(1'b0),
        .scan_clk(scan_clk),
        .rst_n(1'b1),
        .sys_rst_n(1'b1),
        .scan_mode(1'b1),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .samp_i(4'h0),
        .samp_q(4'h0),
        .cfg_data(32'h0),
        .cfg_valid(1'b0),
        .cfg_last(1'b0),
        .cfg_ready(),
        .res_data(),
        .res_valid(),
        .res_last(),
        .res_ready(1'b0),
        .slot_strobe(1'b0)
    );
`endif

    always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

    logic [15:0] expected [CHAINS];
    logic sent [CHAINS][MAX_CYCLES];
    logic received [CHAINS][MAX_CYCLES];
    logic [31:0] state [CHAINS];
    string expect_file;
    int cycles;
    int passed;
    int failed;

    // Step a 32-bit xorshift generator
    function automatic logic [31:0] next_state(logic [31:0] value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // Find the first shift from which scan_out repeats scan_in to the end
    function automatic int measure(int chain);
        for (int shift = 0; shift <= cycles - MIN_COMPARED; shift++) begin
            bit matched = 1'b1;
            for (int cycle = shift; cycle < cycles && matched; cycle++) begin
                matched = received[chain][cycle] === sent[chain][cycle - shift];
            end
            if (matched) begin
                return shift;
            end
        end
        return -1;
    endfunction

    initial begin
        // Read the traced chain lengths
        if (!$value$plusargs("expect=%s", expect_file)) begin
            $fatal(1, "no +expect=FILE with the traced shifts");
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected[chain] = 'x;
        end
        $readmemh(expect_file, expected);
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(expected[chain])) begin
                $fatal(1, "%s holds no shift for chain %0d", expect_file, chain);
            end
            if (expected[chain] > cycles) begin
                cycles = expected[chain];
            end
            state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
        end
        cycles += MARGIN;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "%0d cycles are more than the %0d stored", cycles, MAX_CYCLES);
        end
        $display("shifting %0d chains for %0d cycles of %0.0f ns", CHAINS, cycles, SCAN_PERIOD);

        // Shift a different pseudo-random sequence into every chain
        #(DRIVE_TIME);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
                state[chain] = next_state(state[chain]);
                sent[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            if (cycle % 100 == 99) begin
                $display("cycle %0d of %0d", cycle + 1, cycles);
            end
            #(SCAN_PERIOD);
        end

        // Compare each chain's shift with its traced length
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int shift = measure(chain);
            automatic bit good = expected[chain] != 0 && shift == int'(expected[chain]);
            automatic string measured = shift < 0 ? "none" : $sformatf("%0d", shift);
            automatic string traced = expected[chain] == 0 ? "none" : $sformatf("%0d", expected[chain]);
            $display("chain %0d: measured %s, traced %s: %s", chain, measured, traced, good ? "PASS" : "FAIL");
            if (good) begin
                passed++;
            end else begin
                failed++;
            end
        end
        $display("chains: %0d of %0d shift their traced length", passed, CHAINS);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("%0d scan chains failed", failed);
        end
        $finish;
    end

endmodule
