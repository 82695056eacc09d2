// Top testbench for case folders of whole searches

`timescale 1ns/1ps

// Lane and chain counts of a partition, unless the design file sets them
`ifndef ACQ_LANES
`define ACQ_LANES 32
`endif
`ifndef ACQ_CHAINS
`define ACQ_CHAINS 10
`endif

module edge256_tb;

    localparam real FAST_PERIOD = 7.1428;
    localparam real SAFE_PERIOD = 16.2919;
    localparam real SAMP_PERIOD = 24.4379;
    localparam real SYS_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam int STREAM_LINES = 16384;
    localparam int LANES = `ACQ_LANES;
    localparam int SCAN_PORTS = 10 + 4 * `ACQ_CHAINS;

    // A full search takes about 2,350 us in full_rate and 2,700 us in reduced_power at 32 lanes, and
    // 1,910 us and 2,180 us at 40.
    localparam real PACKET_WAIT_US = 3500.0;

    logic clk_fast = 1'b0;
    logic clk_safe = 1'b0;
    logic clk_sys = 1'b0;
    logic clk_samp = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_n = 1'b0;
    logic sys_rst_n = 1'b0;
    logic [31:0] cfg_data = 32'h0;
    logic cfg_valid = 1'b0;
    logic cfg_last = 1'b0;
    logic cfg_ready;
    logic [31:0] res_data;
    logic res_valid;
    logic res_last;
    logic [SCAN_PORTS-1:0] scan_out;

    burwell_acq dut (
        .clk_fast(clk_fast),
        .clk_safe(clk_safe),
        .clk_sys(clk_sys),
        .scan_clk(scan_clk),
        .rst_n(rst_n),
        .sys_rst_n(sys_rst_n),
        .clk_samp(clk_samp),
        .samp_i(4'h0),
        .samp_q(4'h0),
        .cfg_data(cfg_data),
        .cfg_valid(cfg_valid),
        .cfg_last(cfg_last),
        .cfg_ready(cfg_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_ready(1'b1),
        .slot_strobe(1'b0),
        .scan_mode(1'b0),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(scan_out)
    );

    // Clocks, each with its own phase
    initial begin
        #0.7;
        forever #(FAST_PERIOD / 2.0) clk_fast = !clk_fast;
    end

    initial begin
        #2.3;
        forever #(SAFE_PERIOD / 2.0) clk_safe = !clk_safe;
    end

    initial begin
        #5.9;
        forever #(SAMP_PERIOD / 2.0) clk_samp = !clk_samp;
    end

    initial begin
        #3.1;
        forever #(SYS_PERIOD / 2.0) clk_sys = !clk_sys;
    end

    initial begin
        #9.7;
        forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
    end

    // Progress and failures

    string case_name = "";

    function automatic void note(input string message);
        $display("[%10.3f us] %s: %s", $realtime / 1000.0, case_name, message);
    endfunction

    function automatic void fail(input string message);
        $display("[%10.3f us] %s: BENCH FAIL %s", $realtime / 1000.0, case_name, message);
        $finish;
    endfunction

    // Case files

    typedef logic [5:0][31:0] packet_t;

    logic [35:0] stream_lines[STREAM_LINES];
    logic [32:0] cfg_words[$];
    packet_t expected[$];

    function automatic int read_stream(input string path);
        int count;
        for (int i = 0; i < STREAM_LINES; i++) stream_lines[i] = '1;
        $readmemh(path, stream_lines);
        count = 0;
        while (count < STREAM_LINES && stream_lines[count][35:33] == 3'b000) count++;
        if (count == 0) fail({"no words read from ", path});
        return count;
    endfunction

    function automatic void load_case(input string folder);
        int count;
        packet_t words;
        count = read_stream({folder, "/cfg.hex"});
        for (int i = 0; i < count; i++) cfg_words.push_back(stream_lines[i][32:0]);
        count = read_stream({folder, "/res.hex"});
        if (count % 6 != 0) fail($sformatf("res.hex holds %0d words, not whole packets", count));
        for (int i = 0; i < count; i++) begin
            words[i % 6] = stream_lines[i][31:0];
            if (stream_lines[i][32] != (i % 6 == 5)) fail($sformatf("res.hex line %0d breaks the packets", i + 1));
            if (i % 6 == 5) expected.push_back(words);
        end
        note($sformatf("%0d configuration words, %0d result packets, %0d lanes", cfg_words.size(), expected.size(),
                       LANES));
    endfunction

    // Configuration sender
    //
    // Inputs change on a falling edge of clk_sys. A word offered at falling edge M is taken at the next rising
    // edge when cfg_ready is high at M, since cfg_ready only changes after a rising edge.

    bit sending = 1'b0;
    bit cfg_take = 1'b0;
    int cfg_taken = 0;

    always @(negedge clk_sys) begin
        if (cfg_take) begin
            void'(cfg_words.pop_front());
            cfg_taken++;
            cfg_valid = 1'b0;
        end
        if (sending && !cfg_valid && cfg_words.size() != 0) begin
            {cfg_last, cfg_data} = cfg_words[0];
            cfg_valid = 1'b1;
        end
        cfg_take = cfg_valid && cfg_ready;
    end

    // Result receiver
    //
    // res_ready stays high, so the word on offer at a falling edge is taken at the next rising edge.

    packet_t assembling = '0;
    int assembled = 0;
    int matched = 0;
    realtime last_packet = 0.0;

    function automatic string show(input packet_t words);
        return $sformatf("%08x %08x %08x %08x %08x %08x", words[0], words[1], words[2], words[3], words[4], words[5]);
    endfunction

    // Form the edge flags of a search result from its own fields
    function automatic logic [1:0] edge_flags(input packet_t words);
        int searched;
        int peak_hyp;
        int peak_bin;
        logic rate;
        if (words[0][27:24] != 4'h0) return 2'b00;
        rate = words[0][2];
        searched = int'(words[1][31:16]) * (rate ? LANES / 2 : LANES / 4);
        if (searched > 256) searched = 256;
        peak_hyp = int'(words[1][7:0]);
        peak_bin = int'(words[1][11:8]);
        return {rate ? peak_bin == 4 || peak_bin == 11 : peak_bin == 0 || peak_bin == 15,
                peak_hyp <= 1 || peak_hyp >= searched - 2};
    endfunction

    function automatic void check_packet(input packet_t words);
        packet_t wanted;
        note($sformatf("result %s", show(words)));
        if (words[0][4:3] != edge_flags(words)) begin
            fail($sformatf("edge flags %b in result packet %s, its own fields give %b", words[0][4:3], show(words),
                           edge_flags(words)));
            return;
        end
        if (expected.size() == 0) begin
            fail($sformatf("unexpected result packet %s", show(words)));
            return;
        end
        wanted = expected.pop_front();
        if (words != wanted) begin
            fail($sformatf("result packet %s, expected %s", show(words), show(wanted)));
            return;
        end
        matched++;
        last_packet = $realtime;
        note($sformatf("packet %0d matches, peak hypothesis %0d bin %0d of %0d passes, flags %b", matched,
                       words[1][7:0], words[1][11:8], words[1][31:16], words[0][4:3]));
    endfunction

    always @(negedge clk_sys) begin
        if (res_valid && sys_rst_n) begin
            if (assembled == 0 && res_data[31:28] != 4'hA) fail($sformatf("packet starts with %08x", res_data));
            assembling[assembled] = res_data;
            assembled++;
            if (res_last != (assembled == 6)) fail($sformatf("res_last %b on word %0d of a packet", res_last, assembled - 1));
            if (assembled == 6) begin
                check_packet(assembling);
                assembled = 0;
                assembling = '0;
            end
        end
    end

    // Run one case

    initial begin
        string folder;
        if (!$value$plusargs("case=%s", folder)) begin
            $display("BENCH FAIL no +case=FOLDER given");
            $finish;
        end
        case_name = folder;
        while (case_name.len() > 0 && case_name[case_name.len() - 1] == "/") case_name = case_name.substr(0, case_name.len() - 2);
        for (int i = case_name.len() - 1; i >= 0; i--) begin
            if (case_name[i] == "/") begin
                case_name = case_name.substr(i + 1, case_name.len() - 1);
                break;
            end
        end
        load_case(folder);

        // Release both resets together
        repeat (8) @(posedge clk_sys);
        #5;
        rst_n = 1'b1;
        sys_rst_n = 1'b1;
        note("out of reset");
        sending = 1'b1;

        // Wait for each packet in turn
        last_packet = $realtime;
        while (expected.size() != 0) begin
            @(negedge clk_sys);
            #1;
            if ($realtime - last_packet > PACKET_WAIT_US * 1000.0) begin
                fail($sformatf("%0d packets still due after %0.0f us", expected.size(), PACKET_WAIT_US));
            end
        end

        // Check that nothing follows
        #(20000.0);
        if (assembled != 0) fail($sformatf("%0d words of a packet after the last expected one", assembled));
        if (cfg_words.size() != 0) fail($sformatf("%0d configuration words never taken", cfg_words.size()));
        note($sformatf("%0d packets, %0d configuration words taken", matched, cfg_taken));
        $display("BENCH PASS");
        $finish;
    end

endmodule
