// Correlator partition testbench

`timescale 1ns / 1ps

module tb_acq_corr;

    parameter int LANES = 32;

    localparam int SamplePairs = 10230;
    localparam int FillChips = 16;
    localparam int CodeChips = 16384;
    localparam int PeakTimeout = 2000;
    localparam int SweepTimeout = 1000;

    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [31:0] srch_nco_base = '0;
    logic [3:0]  srch_first_bin = '0;
    logic        srch_rate_mode = 1'b0;
    logic [5:0]  srch_pass_count = '0;
    logic [2:0]  srch_store_shift = '0;
    logic [7:0]  bc_samp = '0;
    logic        bc_samp_valid = 1'b0;
    logic        bc_samp_last = 1'b0;
    logic        bc_code = 1'b0;
    logic        bc_code_valid = 1'b0;
    logic        bc_pass_start = 1'b0;
    logic [5:0]  bc_pass_index = '0;
    logic [7:0]  det_gpeak_hyp = '0;
    logic [3:0]  det_gpeak_bin = '0;
    logic        det_sweep_start = 1'b0;
    logic        det_peak_valid;
    logic [31:0] det_peak_mag;
    logic [7:0]  det_peak_hyp;
    logic [3:0]  det_peak_bin;
    logic        det_runner_done;
    logic        det_runner_found;
    logic [31:0] det_runner_mag;
    logic [7:0]  det_runner_hyp;
    logic [3:0]  det_runner_bin;
    logic [9:0]  scan_out;

    logic [63:0] store_words [1280];
    logic [63:0] code_words [256];
    logic [31:0] params [9];
    logic [31:0] expected [7];
    logic [63:0] expected_i [256];
    logic [63:0] expected_q [256];
    logic [255:0] expected_written_i;
    logic [255:0] expected_written_q;
    int          pass_list [$];

    string       case_dir;
    int          searches;
    int          passed = 0;
    int          failed = 0;
    longint      cycle = 0;
    longint      last_pair_cycle = 0;
    longint      longest_dump = 0;

    always #3.5 clk_core = !clk_core;

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    acq_corr #(
        .LANES (LANES)
    ) dut (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .srch_nco_base    (srch_nco_base),
        .srch_first_bin   (srch_first_bin),
        .srch_rate_mode   (srch_rate_mode),
        .srch_pass_count  (srch_pass_count),
        .srch_store_shift (srch_store_shift),
        .bc_samp          (bc_samp),
        .bc_samp_valid    (bc_samp_valid),
        .bc_samp_last     (bc_samp_last),
        .bc_code          (bc_code),
        .bc_code_valid    (bc_code_valid),
        .bc_pass_start    (bc_pass_start),
        .bc_pass_index    (bc_pass_index),
        .det_gpeak_hyp    (det_gpeak_hyp),
        .det_gpeak_bin    (det_gpeak_bin),
        .det_sweep_start  (det_sweep_start),
        .det_peak_valid   (det_peak_valid),
        .det_peak_mag     (det_peak_mag),
        .det_peak_hyp     (det_peak_hyp),
        .det_peak_bin     (det_peak_bin),
        .det_runner_done  (det_runner_done),
        .det_runner_found (det_runner_found),
        .det_runner_mag   (det_runner_mag),
        .det_runner_hyp   (det_runner_hyp),
        .det_runner_bin   (det_runner_bin),
        .scan_en          (1'b0),
        .scan_in          (10'd0),
        .scan_out         (scan_out)
    );

    // Time each dump from the last pair on the pins to the last word written
    always @(posedge clk_core) begin
        if (bc_samp_valid && bc_samp_last) begin
            last_pair_cycle <= cycle;
        end
        if (dut.u_sums_i.enable && dut.u_sums_i.write) begin
            if (cycle - last_pair_cycle > longest_dump) begin
                longest_dump <= cycle - last_pair_cycle;
            end
        end
    end

    // Compare one value and count the result
    function automatic void check(string name, logic [63:0] got, logic [63:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s: got %0h, expected %0h", name, got, want);
        end
    endfunction

    // Read the next value of a vector file, skipping comment lines
    function automatic bit next_value(int file, output string text);
        string line;
        while ($fgets(line, file) != 0) begin
            if ($sscanf(line, "%s", text) == 1 && text.substr(0, 1) != "//") begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Read an SRAM image, in which unwritten words are all x
    function automatic void read_image(string path, output logic [63:0] image [256], output logic [255:0] written);
        int    file;
        string text;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        written = '0;
        for (int address = 0; address < 256; address++) begin
            if (!next_value(file, text) || text.len() != 16) begin
                $fatal(1, "%s ends or is malformed at word %0d", path, address);
            end
            image[address] = '0;
            if (text.substr(0, 0) != "x" && text.substr(0, 0) != "X") begin
                image[address][63:32] = 32'(text.substr(0, 7).atohex());
                image[address][31:0] = 32'(text.substr(8, 15).atohex());
                written[address] = 1'b1;
            end
        end
        $fclose(file);
    endfunction

    // Read the pass order, or run passes 0 to P-1
    task automatic read_passes(string path, int pass_count);
        int    file;
        string text;
        file = $fopen(path, "r");
        pass_list.delete();
        if (file == 0) begin
            for (int p = 0; p < pass_count; p++) begin
                pass_list.push_back(p);
            end
        end else begin
            while (next_value(file, text)) begin
                pass_list.push_back(text.atohex());
            end
            $fclose(file);
        end
        if (pass_list.size() == 0 || pass_list[pass_list.size() - 1] != pass_count - 1) begin
            $fatal(1, "%s must end with pass %0d", path, pass_count - 1);
        end
    endtask

    function automatic logic chip_at(int index);
        int address;
        address = index % CodeChips;
        return code_words[address / 64][address % 64];
    endfunction

    function automatic logic [3:0] sample_at(int index);
        return store_words[index / 16][4 * (index % 16) +: 4];
    endfunction

    // Drive idle cycles with junk on the data lines
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(posedge clk_core);
            bc_pass_start <= 1'b0;
            bc_pass_index <= 6'($urandom);
            bc_code_valid <= 1'b0;
            bc_code <= 1'($urandom);
            bc_samp_valid <= 1'b0;
            bc_samp_last <= 1'b0;
            bc_samp <= 8'($urandom);
            det_sweep_start <= 1'b0;
            det_gpeak_hyp <= 8'($urandom);
            det_gpeak_bin <= 4'($urandom);
        end
    endtask

    // Broadcast one pass
    task automatic run_pass(int pass, int window, int step);
        int first_chip;
        first_chip = window + (pass * step) / 2;

        @(posedge clk_core);
        bc_pass_start <= 1'b1;
        bc_pass_index <= 6'(pass);
        bc_code_valid <= 1'b0;
        bc_code <= 1'($urandom);
        bc_samp_valid <= 1'b0;
        bc_samp_last <= 1'b0;
        bc_samp <= 8'($urandom);

        for (int n = 0; n < FillChips; n++) begin
            @(posedge clk_core);
            bc_pass_start <= 1'b0;
            bc_pass_index <= 6'($urandom);
            bc_code_valid <= 1'b1;
            bc_code <= chip_at(first_chip + n);
        end

        for (int t = 0; t < SamplePairs; t++) begin
            @(posedge clk_core);
            bc_code <= chip_at(first_chip + FillChips + t);
            bc_samp_valid <= 1'b1;
            bc_samp_last <= t == SamplePairs - 1;
            bc_samp <= {sample_at(2 * t), sample_at(2 * t + 1)};
        end
    endtask

    // Run one search and check it
    task automatic run_search(int number);
        int     window;
        int     step;
        longint start;
        int     order;

        window = int'(params[1]);
        step = params[4][0] ? LANES / 2 : LANES / 4;

        // Set the static inputs one cycle ahead of the first pass
        @(posedge clk_core);
        srch_nco_base <= params[2];
        srch_first_bin <= params[3][3:0];
        srch_rate_mode <= params[4][0];
        srch_pass_count <= params[5][5:0];
        srch_store_shift <= params[6][2:0];

        order = 0;
        foreach (pass_list[i]) begin
            run_pass(pass_list[i], window, step);
            check($sformatf("peak_valid_low_in_pass_%0d", pass_list[i]), 64'(det_peak_valid), 64'd0);
            idle(order % 3);
            order++;
            $display("  search %0d: pass %0d broadcast (%0d of %0d)", number, pass_list[i], order,
                     pass_list.size());
        end

        // Wait for the peak
        start = cycle;
        while (!det_peak_valid && cycle - start < PeakTimeout) begin
            idle(1);
        end
        check("peak_valid", 64'(det_peak_valid), 64'd1);
        $display("  search %0d: peak valid %0d cycles after the last pair, longest dump %0d cycles",
                 number, cycle - last_pair_cycle, longest_dump);
        check("peak_mag", 64'(det_peak_mag), 64'(expected[0]));
        check("peak_hyp", 64'(det_peak_hyp), 64'(expected[1]));
        check("peak_bin", 64'(det_peak_bin), 64'(expected[2]));

        // Sweep against the given global peak
        @(posedge clk_core);
        det_sweep_start <= 1'b1;
        det_gpeak_hyp <= params[7][7:0];
        det_gpeak_bin <= params[8][3:0];
        start = cycle;
        idle(2);
        @(negedge clk_core);
        check("runner_done_falls", 64'(det_runner_done), 64'd0);
        while (!det_runner_done && cycle - start < SweepTimeout) begin
            idle(1);
        end
        check("runner_done", 64'(det_runner_done), 64'd1);
        $display("  search %0d: sweep took %0d cycles from det_sweep_start to det_runner_done",
                 number, cycle - start);
        check("runner_found", 64'(det_runner_found), 64'(expected[3]));
        check("runner_mag", 64'(det_runner_mag), 64'(expected[4]));
        check("runner_hyp", 64'(det_runner_hyp), 64'(expected[5]));
        check("runner_bin", 64'(det_runner_bin), 64'(expected[6]));
        check("peak_still_valid", 64'(det_peak_valid), 64'd1);

        // Release the static inputs
        @(posedge clk_core);
        srch_nco_base <= $urandom;
        srch_first_bin <= 4'($urandom);
        srch_rate_mode <= 1'($urandom);
        srch_pass_count <= 6'($urandom);
        srch_store_shift <= 3'($urandom);

        // Compare the written SRAM words
        for (int address = 0; address < 256; address++) begin
            if (expected_written_i[address]) begin
                check($sformatf("sums_i[%0d]", address),
                      dut.u_sums_i.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address], expected_i[address]);
            end
            if (expected_written_q[address]) begin
                check($sformatf("sums_q[%0d]", address),
                      dut.u_sums_q.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address], expected_q[address]);
            end
        end
        $display("  search %0d checked: %0d passed, %0d failed so far", number, passed, failed);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "no +case=DIR given");
        end
        if (!$value$plusargs("searches=%d", searches)) begin
            searches = 1;
        end

        // Load the case
        $readmemh({case_dir, "/store.hex"}, store_words);
        $readmemh({case_dir, "/code.hex"}, code_words);
        $readmemh({case_dir, "/params.hex"}, params);
        $readmemh({case_dir, "/expect.hex"}, expected);
        read_image({case_dir, "/sums_i.hex"}, expected_i, expected_written_i);
        read_image({case_dir, "/sums_q.hex"}, expected_q, expected_written_q);
        if (params[0] !== 32'(LANES)) begin
            $fatal(1, "case is for %0d lanes, testbench built for %0d", params[0], LANES);
        end
        read_passes({case_dir, "/passes.hex"}, int'(params[5]));
        $display("case %s: lanes %0d, %s, %0d passes broadcast of %0d, shift %0d, window %0d",
                 case_dir, LANES, params[4][0] ? "reduced_power" : "full_rate", pass_list.size(), params[5],
                 params[6], params[1]);

        // Clear the words that no broadcast pass writes, because the sweep
        // reads them and the model leaves them out
        for (int address = 0; address < 256; address++) begin
            if (!expected_written_i[address]) begin
                dut.u_sums_i.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = 64'd0;
            end
            if (!expected_written_q[address]) begin
                dut.u_sums_q.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = 64'd0;
            end
        end

        // Reset, with the static inputs left undefined
        srch_nco_base <= 'x;
        srch_first_bin <= 'x;
        srch_rate_mode <= 1'bx;
        srch_pass_count <= 'x;
        srch_store_shift <= 'x;
        idle(4);
        rst_core_n <= 1'b1;
        idle(4);

        for (int number = 0; number < searches; number++) begin
            run_search(number);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "case %s failed", case_dir);
        end
        $finish;
    end

endmodule
