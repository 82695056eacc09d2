// Capture after an idle gap

`timescale 1ns/1ps

// Chains of each partition copy, as the RTL takes them
`ifndef ACQ_CHAINS
`define ACQ_CHAINS 10
`endif

module capture_tb;

    localparam int SCAN_PORTS = 10 + 4 * `ACQ_CHAINS;
    localparam real SAFE_PERIOD = 16.2919;
    localparam real SAMP_PERIOD = 24.4379;
    localparam real SYS_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam real FAST_PERIOD = 7.1428;
    localparam int CAPTURE_INPUTS = 40920;
    localparam int WRITTEN_WORDS = 1279;
    localparam int CAPTURES = 2;
    localparam int MAX_LINES = 262144;
    localparam int SHOWN_MISMATCHES = 16;
    localparam int WORD_LATENCY_EDGES = 400;

    // design ports
    logic clk_fast = 1'b0;
    logic clk_safe = 1'b0;
    logic clk_sys = 1'b0;
    logic clk_samp = 1'b0;
    logic scan_clk = 1'b0;
    logic rst_n = 1'b1;
    logic sys_rst_n = 1'b1;
    logic [3:0] samp_i = 4'h0;
    logic [3:0] samp_q = 4'h0;
    logic [31:0] cfg_data = 32'h0;
    logic cfg_valid = 1'b0;
    logic cfg_last = 1'b0;
    logic cfg_ready;
    logic [31:0] res_data;
    logic res_valid;
    logic res_last;
    logic res_ready = 1'b1;
    logic slot_strobe = 1'b0;
    logic scan_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [SCAN_PORTS-1:0] scan_in = '0;
    logic [SCAN_PORTS-1:0] scan_out;

    burwell_acq dut (
        .clk_fast(clk_fast),
        .clk_safe(clk_safe),
        .clk_sys(clk_sys),
        .scan_clk(scan_clk),
        .rst_n(rst_n),
        .sys_rst_n(sys_rst_n),
        .clk_samp(clk_samp),
        .samp_i(samp_i),
        .samp_q(samp_q),
        .cfg_data(cfg_data),
        .cfg_valid(cfg_valid),
        .cfg_last(cfg_last),
        .cfg_ready(cfg_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_ready(res_ready),
        .slot_strobe(slot_strobe),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Clocks, with the phases of the top testbench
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

    // Progress

    int problems = 0;

    function automatic void note(input string message);
        $display("[%10.3f us] %s", $realtime / 1000.0, message);
    endfunction

    function automatic void problem(input string message);
        problems++;
        note({"ERROR ", message});
    endfunction

    // Vectors

    logic [7:0] pin_lines[MAX_LINES];
    logic [31:0] plan[4];
    logic [63:0] model_words[2 * CAPTURES * WRITTEN_WORDS];
    int line_count = 0;
    int gap_edges = 0;
    int first_line[CAPTURES];

    // Pin samples
    //
    // Line e of samp.hex is on the pins at clk_samp rising edge e, counted from 0. The pins change on the
    // falling edge before it.
    int samp_edge = 0;
    realtime samp_rise = 0.0;
    realtime samp_rise_before = 0.0;
    realtime sys_rise = 0.0;

    always @(posedge clk_samp) begin
        samp_rise_before = samp_rise;
        samp_rise = $realtime;
        samp_edge = samp_edge + 1;
    end

    always @(negedge clk_samp) begin
        if (samp_edge < line_count) {samp_i, samp_q} = pin_lines[samp_edge];
    end

    always @(posedge clk_sys) sys_rise = $realtime;

    // Raise the strobe for x[0] on a given line
    //
    // The strobe is registered at clk_sys edge N and the toggle changes at N+1. N+1 is placed in the middle
    // of the clk_samp interval from edge line-3 to line-2, so x[0] is the given line, or the next one when
    // the synchronizer takes one edge more. The edge times are measured, because the half period rounds to
    // the picosecond and drifts from the nominal one.
    task automatic strobe_for_line(input int line);
        realtime start;
        realtime period;
        realtime low;
        realtime high;
        realtime rise;
        realtime best;
        realtime margin;
        realtime best_margin;
        wait (samp_edge >= line - 15);
        #1;
        start = samp_rise;
        period = samp_rise - samp_rise_before;
        low = start + 13.0 * period;
        high = start + 14.0 * period;
        best = 0.0;
        best_margin = -1.0;
        for (int k = 1; k < 40; k++) begin
            rise = sys_rise + real'(k) * SYS_PERIOD;
            if (rise > low && rise < high) begin
                margin = (rise - low < high - rise) ? rise - low : high - rise;
                if (margin > best_margin) begin
                    best_margin = margin;
                    best = rise;
                end
            end
        end
        if (best_margin < 0.0) begin
            problem($sformatf("no clk_sys edge inside the clk_samp interval before line %0d", line));
            return;
        end
        #(best - 1.5 * SYS_PERIOD - $realtime);
        slot_strobe = 1'b1;
        #(SYS_PERIOD);
        slot_strobe = 1'b0;
        note($sformatf("strobe for x[0] on line %0d, toggle %0.2f ns inside its clk_samp interval", line, best_margin));
    endtask

    // Record the store writes
    //
    // The store has no read port at the pins, so its words are taken where the capture enters the sample
    // store (capture_write, capture_address and capture_data), on the store's own clock. Address 0 begins a
    // capture.
    logic [63:0] written[CAPTURES][WRITTEN_WORDS];
    int written_count[CAPTURES] = '{default: 0};
    int captures_seen = 0;
    bit writes_checked = 1'b0;

    always @(posedge dut.u_sample_store.clk) begin
        int address;
        int index;
        if (writes_checked && dut.u_sample_store.capture_write !== 1'b0) begin
            address = int'(dut.u_sample_store.capture_address);
            if (dut.u_sample_store.capture_write !== 1'b1 || $isunknown(dut.u_sample_store.capture_address)) begin
                problem($sformatf("capture_write %b, capture_address %h", dut.u_sample_store.capture_write,
                                  dut.u_sample_store.capture_address));
            end else begin
                if (address == 0) begin
                    captures_seen++;
                    if (captures_seen <= CAPTURES) note($sformatf("capture %0d: first store write", captures_seen));
                end
                index = captures_seen - 1;
                if (index < 0 || index >= CAPTURES) begin
                    problem($sformatf("store write to word %0d outside the two captures", address));
                end else if (address != written_count[index] || address >= WRITTEN_WORDS) begin
                    problem($sformatf("capture %0d: store write to word %0d after %0d words", captures_seen, address,
                                      written_count[index]));
                end else begin
                    written[index][address] = dut.u_sample_store.capture_data;
                    written_count[index]++;
                    if (written_count[index] == WRITTEN_WORDS) note($sformatf("capture %0d: last store write", captures_seen));
                end
            end
        end
    end

    // Check the result packets
    //
    // No POLY packet is sent, so the window of every search starts at chip -64 and is refused. Each accepted
    // capture gives one status 2 packet, and a refused strobe would show in the events.
    logic [31:0] packet[6];
    int packet_words = 0;
    int packets_seen = 0;

    always @(posedge clk_sys) begin
        if (writes_checked && res_valid === 1'b1 && res_ready) begin
            if (packet_words < 6) packet[packet_words] = res_data;
            packet_words++;
            if (res_last) begin
                note($sformatf("result packet %0d: %h, %0d words", packets_seen, packet[0], packet_words));
                if (packet_words != 6 || packet[0] !== {4'hA, 4'h2, 8'(packets_seen), 16'h0000}) begin
                    problem($sformatf("result packet %0d is not a window refusal of search %0d", packets_seen, packets_seen));
                end
                packets_seen++;
                packet_words = 0;
            end
        end
    end

    // Wait for a capture and its result packet
    task automatic wait_capture(input int index, input int last_edge);
        while ((written_count[index] < WRITTEN_WORDS || packets_seen <= index) && samp_edge < last_edge) begin
            @(posedge clk_samp);
        end
        if (written_count[index] < WRITTEN_WORDS) begin
            problem($sformatf("capture %0d: %0d of %0d words written by clk_samp edge %0d", index + 1,
                              written_count[index], WRITTEN_WORDS, samp_edge));
        end
        if (packets_seen <= index) problem($sformatf("capture %0d: no result packet", index + 1));
    endtask

    // Compare a capture with the model
    //
    // The alignment is chosen on words 1 to 1278, which hold no sample from before x[0]. Word 0 is then
    // judged against the chosen alignment, since its first three nibbles come from the delay line.
    int words_compared = 0;
    int mismatches = 0;

    function automatic int count_mismatches(input int index, input int base);
        int count;
        count = 0;
        for (int word = 1; word < written_count[index]; word++) begin
            if (written[index][word] !== model_words[base + word]) count++;
        end
        return count;
    endfunction

    function automatic void compare_capture(input int index);
        int early;
        int late;
        int late_line;
        int base;
        int count;
        early = count_mismatches(index, 2 * index * WRITTEN_WORDS);
        late = count_mismatches(index, (2 * index + 1) * WRITTEN_WORDS);
        late_line = int'(late < early);
        base = (2 * index + late_line) * WRITTEN_WORDS;
        count = 0;
        for (int word = 0; word < WRITTEN_WORDS; word++) begin
            if (word >= written_count[index]) begin
                count++;
            end else if (written[index][word] !== model_words[base + word]) begin
                count++;
                if (count <= SHOWN_MISMATCHES) begin
                    note($sformatf("MISMATCH capture %0d word %0d: stored %h, model %h", index + 1, word,
                                   written[index][word], model_words[base + word]));
                end
            end
        end
        if (count > SHOWN_MISMATCHES) note($sformatf("capture %0d: %0d more mismatches not shown", index + 1,
                                                     count - SHOWN_MISMATCHES));
        if (written_count[index] > 0 && written[index][0] === model_words[base]) begin
            note($sformatf("capture %0d word 0: stored %h as the model", index + 1, written[index][0]));
        end
        note($sformatf("capture %0d: x[0] on line %0d, %0d words written, %0d mismatches", index + 1,
                       first_line[index] + late_line, written_count[index], count));
        words_compared += WRITTEN_WORDS;
        mismatches += count;
    endfunction

    // Read the vectors
    function automatic bit read_vectors(input string folder);
        for (int i = 0; i < 4; i++) plan[i] = 'x;
        $readmemh({folder, "/plan.hex"}, plan);
        if ($isunknown(plan[3])) return 1'b0;
        first_line[0] = int'(plan[0]);
        first_line[1] = int'(plan[1]);
        line_count = int'(plan[2]);
        gap_edges = int'(plan[3]);
        if (line_count > MAX_LINES || first_line[1] + CAPTURE_INPUTS > line_count) return 1'b0;
        for (int i = 0; i < MAX_LINES; i++) pin_lines[i] = 'x;
        $readmemh({folder, "/samp.hex"}, pin_lines);
        if ($isunknown(pin_lines[line_count - 1])) return 1'b0;
        for (int i = 0; i < 2 * CAPTURES * WRITTEN_WORDS; i++) model_words[i] = 'x;
        $readmemh({folder, "/words.hex"}, model_words);
        if ($isunknown(model_words[2 * CAPTURES * WRITTEN_WORDS - 1])) return 1'b0;
        return 1'b1;
    endfunction

    // Run
    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder) || !read_vectors(folder)) begin
            $display("CAPTURE FAIL: no vectors, give +vectors=FOLDER with plan.hex, samp.hex and words.hex");
            $fatal(1, "no vectors");
        end
        {samp_i, samp_q} = pin_lines[0];
        note($sformatf("%0d pin lines, x[0] on lines %0d and %0d, %0d idle edges between the captures", line_count,
                       first_line[0], first_line[1], gap_edges));

        // Reset both sides while the pins already change
        #1;
        rst_n = 1'b0;
        sys_rst_n = 1'b0;
        repeat (8) @(posedge clk_sys);
        #5;
        rst_n = 1'b1;
        sys_rst_n = 1'b1;
        writes_checked = 1'b1;
        note("out of reset");

        // Capture once
        strobe_for_line(first_line[0]);
        wait_capture(0, first_line[0] + CAPTURE_INPUTS + WORD_LATENCY_EDGES);

        // Capture again after the idle gap
        if (samp_edge >= first_line[1] - 16) problem("the first capture's search ran into the idle gap's end");
        note($sformatf("idle until clk_samp edge %0d", first_line[1] - 16));
        strobe_for_line(first_line[1]);
        wait_capture(1, first_line[1] + CAPTURE_INPUTS + WORD_LATENCY_EDGES);

        // Compare every word
        for (int index = 0; index < CAPTURES; index++) compare_capture(index);
        if (packets_seen != CAPTURES) problem($sformatf("%0d result packets, %0d expected", packets_seen, CAPTURES));
        if (captures_seen != CAPTURES) problem($sformatf("%0d captures began at the store, %0d expected", captures_seen, CAPTURES));
        if (mismatches == 0 && problems == 0) begin
            $display("CAPTURE PASS: %0d captures, %0d words compared, 0 mismatches, idle gap of %0d clk_samp edges",
                     CAPTURES, words_compared, gap_edges);
            $finish;
        end
        $display("CAPTURE FAIL: %0d captures, %0d words compared, %0d mismatches, %0d other errors",
                 CAPTURES, words_compared, mismatches, problems);
        $fatal(1, "capture check failed");
    end

endmodule
