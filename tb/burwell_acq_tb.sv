// Burwell-ACQ top testbench

`timescale 1ns/1ps

// Lane and chain counts of a partition, and the case folder, unless the design file sets them
`ifndef ACQ_LANES
`define ACQ_LANES 32
`endif
`ifndef ACQ_CHAINS
`define ACQ_CHAINS 10
`endif
`ifndef ACQ_CASES
`define ACQ_CASES "tests/cases/top"
`endif

module burwell_acq_tb;

    localparam real SAFE_PERIOD = 16.2919;
    localparam real SAMP_PERIOD = 24.4379;
    localparam real SYS_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;
    localparam int STREAM_LINES = 16384;
    localparam int SAMPLE_LINES = 65536;
    localparam int CAPTURE_INPUTS = 40920;
    localparam logic [31:0] ABORT_WORD = 32'hAF00_0000;
    localparam logic [7:0] BAD_PACKET = 8'h01;
    localparam logic [7:0] STROBE_REFUSED = 8'h02;

    // pass plan
    localparam int LANES = `ACQ_LANES;
    localparam int FULL_PASSES = (1024 + LANES - 1) / LANES;
    localparam int REDUCED_PASSES = (512 + LANES - 1) / LANES;
    localparam int SCAN_PORTS = 10 + 4 * `ACQ_CHAINS;

    // packet types
    localparam logic [7:0] POLY = 8'h01;
    localparam logic [7:0] CODE = 8'h02;
    localparam logic [7:0] THRESH = 8'h03;
    localparam logic [7:0] MODE = 8'h04;
    localparam logic [7:0] PLAYBACK = 8'h05;
    localparam logic [7:0] START = 8'h06;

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
    logic res_ready = 1'b0;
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

    // Clocks

    real fast_period = 7.1428;

    // Give every source its own phase, since all of them are asynchronous.
    initial begin
        if (!$value$plusargs("period_ns=%f", fast_period)) fast_period = 7.1428;
        #0.7;
        forever #(fast_period / 2.0) clk_fast = !clk_fast;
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

    // Run the shift clock too. scan_mode stays low, so no root may follow it.
    initial begin
        #9.7;
        forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
    end

    // Progress and failures

    string test_name = "workload";
    string fail_context = "";
    int failures = 0;

    function automatic real now_us();
        return $realtime / 1000.0;
    endfunction

    function automatic void note(input string message);
        $display("[%10.3f us] %s: %s", now_us(), test_name, message);
    endfunction

    // A run may name the step in progress, which every failure then carries.
    function automatic void fail(input string message);
        failures++;
        if (fail_context != "") message = {message, " (", fail_context, ")"};
        $display("[%10.3f us] %s: BENCH FAIL %s", now_us(), test_name, message);
        $finish;
    endfunction

    // Draw bench random numbers from a local generator, so that a run does not depend on how the simulator
    // seeds $urandom.
    logic [31:0] random_state = 32'h1234_5679;

    function automatic logic [31:0] random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % 32'(limit));
    endfunction

    // count clk_sys edges

    longint sys_cycle = 0;
    realtime sys_rise = 0.0;

    always @(posedge clk_sys) begin
        sys_cycle = sys_cycle + 1;
        sys_rise = $realtime;
    end

    // Configuration sender
    //
    // Every bench input changes on a falling edge, half a period away from the edge at which the design samples
    // it. A word offered at falling edge M is taken at the next rising edge when cfg_ready is still high there.
    // Either reset clears cfg_ready at its assertion, which may fall between the two edges, so the take is
    // decided at the rising edge and retired at the next falling edge. Waiting tasks look 1 ns after a falling
    // edge, when this bookkeeping is done.

    typedef struct packed {
        logic mark;
        logic last;
        logic [31:0] data;
    } cfg_word_t;

    cfg_word_t cfg_queue[$];
    bit cfg_gaps = 1'b0;
    bit cfg_hold = 1'b0;
    bit cfg_take = 1'b0;
    bit cfg_mark = 1'b0;
    bit cfg_open = 1'b0;
    bit cfg_sys_flush = 1'b0;
    longint cfg_taken = 0;
    longint cfg_flushed = 0;
    longint cfg_pushed = 0;
    longint mark_cycle = 0;
    longint cfg_stall_cycles = 0;

    always @(negedge clk_sys) begin
        // retire the word taken at the last rising edge
        if (cfg_take) begin
            cfg_take = 1'b0;
            cfg_taken = cfg_taken + 1;
            cfg_open = !cfg_last;
            if (cfg_mark) mark_cycle = sys_cycle;
            void'(cfg_queue.pop_front());
            cfg_valid = 1'b0;
        end

        // drop the rest of an open packet when the sender is reset with the port
        if (cfg_sys_flush) begin
            cfg_sys_flush = 1'b0;
            if (cfg_open) begin
                while (cfg_queue.size() != 0 && !cfg_queue[0].last) begin
                    void'(cfg_queue.pop_front());
                    cfg_flushed = cfg_flushed + 1;
                end
                if (cfg_queue.size() != 0) begin
                    void'(cfg_queue.pop_front());
                    cfg_flushed = cfg_flushed + 1;
                end
                cfg_open = 1'b0;
                cfg_valid = 1'b0;
            end
        end

        // offer the next word
        if (!cfg_valid && cfg_queue.size() != 0 && !cfg_hold && !(cfg_gaps && random_below(4) == 0)) begin
            cfg_valid = 1'b1;
            cfg_data = cfg_queue[0].data;
            cfg_last = cfg_queue[0].last;
            cfg_mark = cfg_queue[0].mark;
        end

        if (cfg_valid && !cfg_ready) cfg_stall_cycles = cfg_stall_cycles + 1;
    end

    always @(posedge clk_sys) begin
        cfg_take = cfg_valid && cfg_ready;
    end

    // Match result packets with the expected ones

    typedef logic [5:0][31:0] packet_t;

    typedef struct packed {
        packet_t words;
        packet_t alternate;
        logic has_alternate;
        logic [2:0] cut;
    } expect_t;

    expect_t expected[$];
    packet_t assembling = '0;
    packet_t received[$];
    int assembled = 0;
    int packets_seen = 0;
    int aborts_seen = 0;
    longint res_last_cycle = 0;
    realtime res_last_time = 0.0;
    realtime res_last_rise = 0.0;

    function automatic string show(input packet_t words);
        return $sformatf("%08x %08x %08x %08x %08x %08x", words[0], words[1], words[2], words[3], words[4], words[5]);
    endfunction

    function automatic bit last_packet_flag(input int place);
        return received.size() != 0 && received[received.size() - 1][0][place];
    endfunction

    function automatic void expect_packet(input packet_t words);
        expected.push_back('{words: words, alternate: words, has_alternate: 1'b0, cut: 3'd0});
    endfunction

    function automatic void expect_either(input packet_t words, input packet_t alternate);
        expected.push_back('{words: words, alternate: alternate, has_alternate: 1'b1, cut: 3'd0});
    endfunction

    function automatic void expect_cut(input packet_t words, input int count);
        expected.push_back('{words: words, alternate: words, has_alternate: 1'b0, cut: 3'(count)});
    endfunction

    function automatic int full_count(input logic rate);
        return rate ? REDUCED_PASSES : FULL_PASSES;
    endfunction

    function automatic int pass_hypotheses(input logic rate);
        return rate ? LANES / 2 : LANES / 4;
    endfunction

    // Form the edge flags of a header from its own packet. Only a completed search sets them.
    function automatic logic [1:0] edge_flags(input packet_t words);
        int searched;
        int peak_hyp;
        int peak_bin;
        logic rate;
        logic code_edge;
        logic doppler_edge;
        if (words[0][27:24] != 4'h0) return 2'b00;
        rate = words[0][2];
        searched = int'(words[1][23:16]) * pass_hypotheses(rate);
        if (searched > 256) searched = 256;
        peak_hyp = int'(words[1][7:0]);
        peak_bin = int'(words[1][11:8]);
        code_edge = peak_hyp <= 1 || peak_hyp >= searched - 2;
        doppler_edge = rate ? peak_bin == 4 || peak_bin == 11 : peak_bin == 0 || peak_bin == 15;
        return {doppler_edge, code_edge};
    endfunction

    // Count result packets whose default thresholds bit alone is wrong. The run goes on past them and fails at
    // its end, so that a netlist without the flag shows every such packet.
    int default_set = 0;
    int default_missed_set = 0;
    int default_missed_clear = 0;

    function automatic bit default_bit_alone(input packet_t words, input expect_t entry);
        packet_t flipped;
        flipped = words;
        flipped[0][5] = !flipped[0][5];
        return flipped == entry.words || (entry.has_alternate && flipped == entry.alternate);
    endfunction

    function automatic void finish_packet();
        expect_t entry;
        packets_seen++;
        res_last_cycle = sys_cycle;
        res_last_time = $realtime;
        res_last_rise = sys_rise;
        received.push_back(assembling);
        note($sformatf("result %s", show(assembling)));
        if (assembling[0][4:3] != edge_flags(assembling)) begin
            fail($sformatf("edge flags %b in result packet %s, its own fields give %b", assembling[0][4:3],
                           show(assembling), edge_flags(assembling)));
            return;
        end
        if (expected.size() == 0) begin
            fail($sformatf("unexpected result packet %s", show(assembling)));
            return;
        end
        entry = expected.pop_front();
        if (entry.words[0][5]) default_set++;
        if (entry.cut != 0) begin
            fail($sformatf("packet %s ran whole, expected the abort word after %0d words", show(assembling), entry.cut));
        end else if (assembling != entry.words && !(entry.has_alternate && assembling == entry.alternate)) begin
            if (default_bit_alone(assembling, entry)) begin
                if (assembling[0][5]) default_missed_clear++;
                else default_missed_set++;
                note($sformatf("default thresholds bit %b in result packet %s, all else as expected", assembling[0][5],
                               show(assembling)));
            end else if (entry.has_alternate) begin
                fail($sformatf("result packet %s, expected %s or %s", show(assembling), show(entry.words),
                               show(entry.alternate)));
            end else begin
                fail($sformatf("result packet %s, expected %s", show(assembling), show(entry.words)));
            end
        end
    endfunction

    function automatic void finish_cut(input int count);
        expect_t entry;
        aborts_seen++;
        note($sformatf("packet cut by the abort word after %0d words", count));
        if (expected.size() == 0 || expected[0].cut == 0) begin
            fail($sformatf("abort word after %0d words of a packet that no reset cut", count));
            return;
        end
        entry = expected.pop_front();
        if (count != int'(entry.cut)) fail($sformatf("abort word after %0d words, expected after %0d", count, entry.cut));
        for (int i = 0; i < count; i++) begin
            if (assembling[i] != entry.words[i]) begin
                fail($sformatf("cut packet word %0d is %08x, expected %08x", i, assembling[i], entry.words[i]));
            end
        end
    endfunction

    function automatic void take_word(input logic [31:0] data, input logic last);
        if (assembled == 0 && data[31:28] != 4'hA) fail($sformatf("packet starts with %08x, not a header", data));
        if (assembled == 0 && data[27:24] > 4'h2) fail($sformatf("header %08x has an unknown status", data));
        assembling[assembled] = data;
        assembled++;
        if (last) begin
            if (data == ABORT_WORD && assembled > 1) begin
                finish_cut(assembled - 1);
            end else if (assembled != 6) begin
                fail($sformatf("res_last on word %0d of a packet", assembled - 1));
            end else begin
                finish_packet();
            end
            assembled = 0;
            assembling = '0;
        end else if (assembled == 6) begin
            fail("sixth result word without res_last");
        end
    endfunction

    // Result receiver and port checks
    //
    // ready_mode 0 keeps res_ready high, 1 draws it at random, 2 holds it low, 3 takes ready_budget more words.

    int ready_mode = 0;
    int ready_budget = 0;
    bit res_take = 1'b0;
    logic [31:0] res_taken_data = 32'h0;
    logic res_taken_last = 1'b0;
    bit res_held = 1'b0;
    logic [31:0] res_held_data = 32'h0;
    logic res_held_last = 1'b0;
    bit res_sys_flush = 1'b0;
    bit checks_on = 1'b0;
    int engine_reset_edges = 0;
    int release_edges = 0;

    // A reset of the engine alone reaches the clk_sys side through a synchronizer, so the ports get this many
    // clk_sys edges before they must be quiet.
    localparam int RESET_LAG = 4;

    always @(negedge clk_sys) begin
        if (res_take) begin
            res_take = 1'b0;
            take_word(res_taken_data, res_taken_last);
        end

        // forget a partial packet when the receiver is reset with the port
        if (res_sys_flush) begin
            res_sys_flush = 1'b0;
            assembled = 0;
            assembling = '0;
        end

        // check that an offered word stays until taken
        if (res_held && sys_rst_n && checks_on) begin
            if (!res_valid || res_data !== res_held_data || res_last !== res_held_last) begin
                fail($sformatf("offered result word %08x changed before it was taken", res_held_data));
            end
        end

        // check the ports during and after each reset
        if (!rst_n) engine_reset_edges++;
        else engine_reset_edges = 0;
        if (rst_n && sys_rst_n) release_edges++;
        else release_edges = 0;
        if (checks_on) begin
            if (!sys_rst_n && (cfg_ready || res_valid)) fail("cfg_ready or res_valid high during sys_rst_n");
            if (engine_reset_edges > RESET_LAG) begin
                if (cfg_ready) fail("cfg_ready high during rst_n");
                if (res_valid && !res_held && !(res_data == ABORT_WORD && res_last)) begin
                    fail($sformatf("result word %08x newly offered during rst_n", res_data));
                end
            end
            if (release_edges == 1) begin
                if (cfg_ready) fail("cfg_ready high in the first cycle after a reset");
                if (res_valid && !res_held && !(res_data == ABORT_WORD && res_last)) begin
                    fail("res_valid newly high in the first cycle after a reset");
                end
            end
        end

        // choose res_ready for the next rising edge
        case (ready_mode)
            0: res_ready = 1'b1;
            1: res_ready = random_below(3) != 0;
            3: res_ready = ready_budget > 0;
            default: res_ready = 1'b0;
        endcase
        res_take = res_valid && res_ready && sys_rst_n;
        res_held = res_valid && !res_ready && sys_rst_n;
        if (res_take && ready_mode == 3) ready_budget--;
        res_taken_data = res_data;
        res_taken_last = res_last;
        res_held_data = res_data;
        res_held_last = res_last;
    end

    // Waiting

    task automatic settle();
        @(negedge clk_sys);
        #1;
    endtask

    task automatic wait_us(input real time_us);
        #(time_us * 1000.0);
    endtask

    task automatic wait_sent(input real timeout_us);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        settle();
        while (cfg_queue.size() != 0) begin
            settle();
            if ($realtime > limit) begin
                fail($sformatf("%0d configuration words not taken after %0.0f us", cfg_queue.size(), timeout_us));
                break;
            end
        end
    endtask

    task automatic wait_results(input real timeout_us, input string what);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        settle();
        while (expected.size() != 0 || cfg_queue.size() != 0) begin
            settle();
            if ($realtime > limit) begin
                fail($sformatf("%s: %0d packets and %0d configuration words still due after %0.0f us", what,
                               expected.size(), cfg_queue.size(), timeout_us));
                break;
            end
        end
    endtask

    // Wait until a result word is on offer after count words of its packet were taken.
    task automatic wait_offer(input int count, input real timeout_us);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        settle();
        while (!(assembled == count && res_valid && !res_take)) begin
            settle();
            if ($realtime > limit) begin
                fail($sformatf("no result word on offer after %0d taken words", count));
                break;
            end
        end
    endtask

    task automatic wait_result_word(input real timeout_us);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        settle();
        while (!res_valid && assembled == 0) begin
            settle();
            if ($realtime > limit) begin
                fail("no result word came");
                break;
            end
        end
    endtask

    task automatic wait_taken(input longint count, input real timeout_us);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        settle();
        while (cfg_taken < count) begin
            settle();
            if ($realtime > limit) begin
                fail($sformatf("configuration word %0d not taken", count));
                break;
            end
        end
    endtask

    // Resets

    int search_number = 0;

    function automatic void model_engine_reset();
        search_number = 0;
    endfunction

    task automatic both_resets(input int cycles);
        @(posedge clk_sys);
        #5;
        rst_n = 1'b0;
        sys_rst_n = 1'b0;
        cfg_sys_flush = 1'b1;
        res_sys_flush = 1'b1;
        expected.delete();
        model_engine_reset();
        repeat (cycles) @(posedge clk_sys);
        #5;
        rst_n = 1'b1;
        sys_rst_n = 1'b1;
    endtask

    // Pulse sys_rst_n alone. The sender and receiver stand for the SoC, which is reset with the port, so both
    // drop their open packets.
    task automatic sys_reset(input int cycles, input bit strobe);
        @(posedge clk_sys);
        #5;
        sys_rst_n = 1'b0;
        cfg_sys_flush = 1'b1;
        res_sys_flush = 1'b1;
        note(strobe ? "sys_rst_n asserted, with a strobe inside" : "sys_rst_n asserted");
        if (strobe) begin
            @(negedge clk_sys);
            slot_strobe = 1'b1;
            @(negedge clk_sys);
            slot_strobe = 1'b0;
        end
        repeat (cycles) @(posedge clk_sys);
        #5;
        sys_rst_n = 1'b1;
        note("sys_rst_n released");
    endtask

    // Pulse rst_n alone. The engine's configuration and search count return to their reset values.
    task automatic engine_reset(input int cycles);
        @(posedge clk_sys);
        #7;
        rst_n = 1'b0;
        model_engine_reset();
        note("rst_n asserted");
        repeat (cycles) @(posedge clk_sys);
        #7;
        rst_n = 1'b1;
        note("rst_n released");
    endtask

    task automatic wait_ready(input real timeout_us);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        settle();
        while (!cfg_ready) begin
            settle();
            if ($realtime > limit) begin
                fail("cfg_ready did not rise after reset");
                break;
            end
        end
    endtask

    task automatic power_up();
        #1;
        rst_n = 1'b0;
        sys_rst_n = 1'b0;
        checks_on = 1'b1;
        repeat (8) @(posedge clk_sys);
        #5;
        rst_n = 1'b1;
        sys_rst_n = 1'b1;
        model_engine_reset();
        note("out of reset");
    endtask

    // Slot strobe and sample input

    logic [8:0] sample_lines[SAMPLE_LINES];
    int sample_count = 0;
    int sample_index = 0;
    bit sample_play = 1'b0;
    bit sample_noise = 1'b0;
    realtime samp_rise = 0.0;
    realtime samp_rise_before = 0.0;
    realtime strobe_time = 0.0;
    longint strobe_cycle = 0;
    realtime line_time[2] = '{default: 0.0};

    // Note when the last input sample of a capture reaches the pins, for x[0] on line 16 or 17
    always @(posedge clk_samp) begin
        samp_rise_before = samp_rise;
        samp_rise = $realtime;
        if (sample_play && sample_index == 16 + CAPTURE_INPUTS) line_time[0] = $realtime;
        if (sample_play && sample_index == 17 + CAPTURE_INPUTS) line_time[1] = $realtime;
    end

    always @(negedge clk_samp) begin
        if (sample_play) begin
            if (sample_index < sample_count) begin
                {samp_i, samp_q} = sample_lines[sample_index][7:0];
            end else begin
                {samp_i, samp_q} = 8'h00;
                sample_play = 1'b0;
            end
            sample_index++;
        end else if (sample_noise) begin
            {samp_i, samp_q} = random_word()[7:0];
        end
    end

    task automatic strobe_pulse(input int cycles);
        @(negedge clk_sys);
        slot_strobe = 1'b1;
        strobe_time = $realtime;
        repeat (cycles) @(negedge clk_sys);
        slot_strobe = 1'b0;
    endtask

    // Play the loaded samples and raise the strobe so that line 16 of the file is x[0].
    //
    // Line i is sampled at the (i+1)-th clk_samp edge after edge m0, since sample_play is set 1 ns after m0. The strobe pin is registered at clk_sys
    // edge N and the toggle changes at N+1. N+1 is placed in the middle of the clk_samp interval that ends
    // three edges before line 16 is sampled, so x[0] is line 16, or line 17 if the design takes one edge more.
    task automatic aligned_capture(input int cycles);
        realtime start;
        realtime period;
        realtime low;
        realtime high;
        realtime rise;
        realtime best;
        realtime margin;
        realtime best_margin;
        // Read the edge times 1 ns after the edge, when the process that records them has run.
        @(posedge clk_samp);
        #1;
        start = samp_rise;
        period = samp_rise - samp_rise_before;
        sample_noise = 1'b0;
        sample_index = 0;
        sample_play = 1'b1;
        low = start + 14.0 * period;
        high = start + 15.0 * period;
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
        if (best_margin < 0.0) fail("no clk_sys edge inside the clk_samp interval for the strobe");
        #(best - 1.5 * SYS_PERIOD - $realtime);
        slot_strobe = 1'b1;
        strobe_time = $realtime;
        strobe_cycle = sys_cycle + 1;
        #(real'(cycles) * SYS_PERIOD);
        slot_strobe = 1'b0;
        note($sformatf("strobe for an aligned capture, toggle %0.2f ns inside its clk_samp interval", best_margin));
    endtask

    // Read stream and case files

    logic [35:0] stream_lines[STREAM_LINES];
    string case_folder = `ACQ_CASES;
    cfg_word_t case_cfg[$];
    packet_t case_res[$];
    packet_t case_alt[$];

    // A line whose first digit is 2 pulses rst_n, and 3 sys_rst_n alone, once the given count of result
    // packets has come. It goes before the case word at position.
    typedef struct packed {
        logic        port;
        logic [31:0] position;
        logic [31:0] results;
    } reset_step_t;

    reset_step_t case_resets[$];

    function automatic int read_stream(input string path);
        int count;
        for (int i = 0; i < STREAM_LINES; i++) stream_lines[i] = '1;
        $readmemh(path, stream_lines);
        count = 0;
        while (count < STREAM_LINES && stream_lines[count][35:34] == 2'b00) count++;
        if (count == 0) fail({"no words read from ", path});
        return count;
    endfunction

    function automatic void read_packets(input string path, inout packet_t packets[$]);
        int count;
        int place;
        packet_t words;
        count = read_stream(path);
        packets.delete();
        place = 0;
        words = '0;
        for (int i = 0; i < count; i++) begin
            words[place] = stream_lines[i][31:0];
            if (stream_lines[i][33]) fail($sformatf("%s line %0d is a reset, not a result word", path, i + 1));
            if (stream_lines[i][32] != (place == 5)) fail($sformatf("%s line %0d breaks the six-word packets", path, i + 1));
            place++;
            if (place == 6) begin
                packets.push_back(words);
                place = 0;
                words = '0;
            end
        end
    endfunction

    function automatic void load_case(input string name);
        int count;
        string folder;
        folder = {case_folder, "/", name, "/"};
        count = read_stream({folder, "cfg.hex"});
        case_cfg.delete();
        case_resets.delete();
        for (int i = 0; i < count; i++) begin
            if (stream_lines[i][33]) begin
                case_resets.push_back({stream_lines[i][32], 32'(case_cfg.size()), stream_lines[i][31:0]});
            end else begin
                case_cfg.push_back({1'b0, stream_lines[i][32:0]});
            end
        end
        read_packets({folder, "res.hex"}, case_res);
        note($sformatf("case %s: %0d configuration words, %0d resets, %0d result packets", name, case_cfg.size(),
                       case_resets.size(), case_res.size()));
    endfunction

    function automatic void load_samples(input string name, input string samples);
        string folder;
        folder = {case_folder, "/", name, "/"};
        read_packets({folder, "res_alt.hex"}, case_alt);
        if (case_alt.size() != case_res.size()) fail({name, ": res.hex and res_alt.hex differ in length"});
        for (int i = 0; i < SAMPLE_LINES; i++) sample_lines[i] = 9'h100;
        $readmemh({case_folder, "/", samples, "/samp.hex"}, sample_lines);
        sample_count = 0;
        while (sample_count < SAMPLE_LINES && !sample_lines[sample_count][8]) sample_count++;
        if (sample_count < 17 + CAPTURE_INPUTS) fail($sformatf("%s: samp.hex holds %0d samples", name, sample_count));
    endfunction

    // Queue words and packets

    function automatic void send_word(input logic [31:0] data, input logic last, input logic mark);
        cfg_queue.push_back({mark, last, data});
        cfg_pushed = cfg_pushed + 1;
    endfunction

    function automatic void send_header(input logic [7:0] kind, input logic [23:0] fields, input logic last);
        send_word({kind, fields}, last, 1'b0);
    endfunction

    function automatic void send_poly_words(input logic [31:0] words[5]);
        send_header(POLY, 24'h0, 1'b0);
        for (int i = 0; i < 5; i++) send_word(words[i], i == 4, 1'b0);
    endfunction

    function automatic void send_thresh(input logic [31:0] peak, input logic [7:0] ratio);
        send_header(THRESH, 24'h0, 1'b0);
        send_word(peak, 1'b0, 1'b0);
        send_word({24'h0, ratio}, 1'b1, 1'b0);
    endfunction

    function automatic void send_mode(input logic rate, input logic [2:0] shift, input logic [7:0] passes);
        send_header(MODE, {passes, 5'b0, shift, 7'b0, rate}, 1'b1);
    endfunction

    function automatic void send_start(input logic mark);
        send_word({START, 24'h0}, 1'b1, mark);
    endfunction

    function automatic void send_words(input cfg_word_t words[$]);
        foreach (words[i]) send_word(words[i].data, words[i].last, words[i].mark);
    endfunction

    // Load the strong cases and the live capture

    cfg_word_t strong_setup[$];
    cfg_word_t live_setup[$];
    packet_t strong_full_1p;
    packet_t strong_full_2p;
    packet_t strong_reduced_1p;
    packet_t strong_reduced_2p;
    packet_t live_res;
    packet_t live_alt;
    logic [31:0] strong_poly[5];
    logic [31:0] live_poly[5];
    logic [31:0] strong_thresh[2];
    logic [31:0] live_thresh[2];
    logic [63:0] code_image[256];
    logic [63:0] store_image[1280];

    // Keep the packets of a case stream other than MODE and START, and note the contents they write.
    function automatic void take_setup(input cfg_word_t words[$], inout cfg_word_t setup[$], inout logic [31:0] poly[5],
                                       inout logic [31:0] thresh[2]);
        int first;
        int last;
        logic [7:0] kind;
        setup.delete();
        first = 0;
        while (first < words.size()) begin
            last = first;
            while (!words[last].last) last++;
            kind = words[first].data[31:24];
            if (kind != MODE && kind != START) begin
                for (int i = first; i <= last; i++) setup.push_back(words[i]);
            end
            if (kind == POLY) begin
                for (int i = 0; i < 5; i++) poly[i] = words[first + 1 + i].data;
            end
            if (kind == THRESH) begin
                thresh[0] = words[first + 1].data;
                thresh[1] = words[first + 2].data;
            end
            if (kind == CODE) begin
                for (int i = first + 1; i < last; i += 2) begin
                    code_image[int'(words[first].data[7:0]) + (i - first - 1) / 2] = {words[i + 1].data, words[i].data};
                end
            end
            if (kind == PLAYBACK) begin
                for (int i = first + 1; i < last; i += 2) begin
                    store_image[int'(words[first].data[10:0]) + (i - first - 1) / 2] = {words[i + 1].data, words[i].data};
                end
            end
            first = last + 1;
        end
    endfunction

    function automatic void load_strong();
        cfg_word_t other[$];
        logic [31:0] poly[5];
        logic [31:0] thresh[2];
        string names[4] = '{"strong_full_1p", "strong_full_2p", "strong_reduced_1p", "strong_reduced_2p"};
        for (int i = 0; i < 4; i++) begin
            load_case(names[i]);
            if (case_res.size() != 1) fail({names[i], " should hold one result"});
            if (i == 0) take_setup(case_cfg, strong_setup, strong_poly, strong_thresh);
            else begin
                take_setup(case_cfg, other, poly, thresh);
                if (other != strong_setup) fail({names[i], " does not share the store and code of strong_full_1p"});
            end
            case (i)
                0: strong_full_1p = case_res[0];
                1: strong_full_2p = case_res[0];
                2: strong_reduced_1p = case_res[0];
                default: strong_reduced_2p = case_res[0];
            endcase
        end
    endfunction

    function automatic void load_live();
        logic [63:0] strong_code[256];
        strong_code = code_image;
        load_case("live_full");
        load_samples("live_full", "live_full");
        take_setup(case_cfg, live_setup, live_poly, live_thresh);
        if (code_image != strong_code) fail("live_full does not share the code of the strong cases");
        live_res = case_res[0];
        live_alt = case_alt[0];
    endfunction

    function automatic void send_code_image(input int rotate);
        send_header(CODE, 24'h0, 1'b0);
        for (int j = 0; j < 256; j++) begin
            send_word(code_image[(j - rotate + 256) % 256][31:0], 1'b0, 1'b0);
            send_word(code_image[(j - rotate + 256) % 256][63:32], j == 255, 1'b0);
        end
    endfunction

    function automatic void send_store_image();
        send_header(PLAYBACK, 24'h0, 1'b0);
        for (int j = 0; j < 1280; j++) begin
            send_word(store_image[j][31:0], 1'b0, 1'b0);
            send_word(store_image[j][63:32], j == 1279, 1'b0);
        end
    endfunction

    // Send the strong setup again for the engine's registers, after rst_n, without the store and code.
    function automatic void send_strong_registers(input logic rate, input logic [7:0] passes);
        send_poly_words(strong_poly);
        send_thresh(strong_thresh[0], strong_thresh[1][7:0]);
        send_mode(rate, 3'd2, passes);
    endfunction

    function automatic void send_live_registers();
        send_poly_words(live_poly);
        send_thresh(live_thresh[0], live_thresh[1][7:0]);
        send_mode(1'b0, 3'd2, 8'd1);
    endfunction

    // Build expected packets by the rules of the result stream

    function automatic packet_t numbered(input packet_t words, input int number, input logic [7:0] events);
        packet_t result;
        result = words;
        result[0][23:16] = 8'(number);
        result[0][15:8] = events;
        return result;
    endfunction

    // Take a result from a vector file and give it this bench's search number and events.
    function automatic packet_t renumbered(input packet_t words, input logic [7:0] events);
        search_number++;
        return numbered(words, search_number - 1, events);
    endfunction

    // Expect the live capture's result with x[0] on line 16 or 17 of the sample file.
    function automatic void expect_live(input logic [7:0] events);
        expect_either(numbered(live_res, search_number, events), numbered(live_alt, search_number, events));
        search_number++;
    endfunction

    function automatic packet_t with_window(input packet_t words, input int window);
        packet_t result;
        result = words;
        result[5][29:16] = 14'(window);
        return result;
    endfunction

    function automatic packet_t refusal(input int window, input logic [7:0] events);
        packet_t result;
        result = '0;
        result[0] = {4'hA, 4'h2, 8'(search_number), events, 8'h00};
        result[5] = {2'b00, 14'(window), 16'h0};
        search_number++;
        return result;
    endfunction

    function automatic packet_t event_packet(input logic [7:0] events);
        packet_t result;
        result = '0;
        result[0] = {4'hA, 4'h1, 8'h00, events, 8'h00};
        return result;
    endfunction

    function automatic int window_of(input logic [31:0] c0, input logic [31:0] c1, input logic [31:0] c2,
                                     input int t);
        logic [31:0] phase;
        longint centre;
        phase = c0 + c1 * 32'(t) + c2 * 32'(t) * 32'(t);
        centre = (longint'($signed(phase)) + 64'sh8000) >>> 16;
        return int'(centre) - 64;
    endfunction

    // Compute searches by the rules of the specification
    //
    // The cases in the vector files cover pass limits of 1 to 4 and store shifts of 0 and 2. These functions give
    // the result of any search on the loaded store and code, so longer searches and other shifts can be checked.
    // Every run that uses them first compares them with the vector files.

    localparam int CAPTURE_SAMPLES = 20460;
    localparam int BIN_STEP = 52480;

    byte model_sample_i[CAPTURE_SAMPLES];
    byte model_sample_q[CAPTURE_SAMPLES];
    byte model_chip[10500];
    int model_wiped_i[CAPTURE_SAMPLES];
    int model_wiped_q[CAPTURE_SAMPLES];
    int unsigned model_magnitude[256][16];

    function automatic int stored_sum(input int value, input int shift);
        int rounded;
        rounded = shift == 0 ? value : (value + (1 << (shift - 1))) >>> shift;
        if (rounded > 32767) return 32767;
        if (rounded < -32768) return -32768;
        return rounded;
    endfunction

    function automatic int carrier_cos(input logic [2:0] octant);
        case (octant)
            3'd0, 3'd1, 3'd7: return 1;
            3'd3, 3'd4, 3'd5: return -1;
            default: return 0;
        endcase
    endfunction

    function automatic int carrier_sin(input logic [2:0] octant);
        case (octant)
            3'd1, 3'd2, 3'd3: return 1;
            3'd5, 3'd6, 3'd7: return -1;
            default: return 0;
        endcase
    endfunction

    // Return the result packet of a search on store_image and code_image.
    function automatic packet_t model_search(input logic rate, input logic [7:0] pass_limit, input logic [2:0] shift,
                                             input logic [31:0] poly[5], input int t, input logic [31:0] thr_peak,
                                             input logic [7:0] thr_ratio, input int number);
        packet_t result;
        int window;
        logic [31:0] carrier;
        logic [31:0] increment;
        logic [31:0] phase;
        int passes;
        int per_pass;
        int hypotheses;
        int first_bin;
        int last_bin;
        int sum_i;
        int sum_q;
        int value_i;
        int value_q;
        logic [3:0] nibble;
        int unsigned peak;
        int peak_hyp;
        int peak_bin;
        int unsigned runner;
        int runner_hyp;
        int runner_bin;
        bit runner_found;
        bit detected;

        // unpack samples and chips
        window = window_of(poly[0], poly[1], poly[2], t);
        carrier = poly[3] + poly[4] * 32'(t);
        for (int k = 0; k < CAPTURE_SAMPLES; k++) begin
            nibble = store_image[k / 16][4 * (k % 16) +: 4];
            model_sample_i[k] = byte'((nibble[2] ? 3 : 1) * (nibble[3] ? -1 : 1));
            model_sample_q[k] = byte'((nibble[0] ? 3 : 1) * (nibble[1] ? -1 : 1));
        end
        for (int n = 0; n < 10500; n++) begin
            model_chip[n] = code_image[((window + n) % 16384) / 64][(window + n) % 64] ? -8'sd1 : 8'sd1;
        end

        // correlate every cell of the search
        per_pass = pass_hypotheses(rate);
        passes = full_count(rate);
        if (pass_limit != 0 && int'(pass_limit) < passes) passes = int'(pass_limit);
        hypotheses = passes * per_pass < 256 ? passes * per_pass : 256;
        first_bin = rate ? 4 : 0;
        last_bin = rate ? 11 : 15;
        for (int b = first_bin; b <= last_bin; b++) begin
            increment = carrier + 32'((2 * b - 15) * BIN_STEP);
            phase = 32'h0;
            for (int k = 0; k < CAPTURE_SAMPLES; k++) begin
                model_wiped_i[k] = model_sample_i[k] * carrier_cos(phase[31:29]) + model_sample_q[k] * carrier_sin(phase[31:29]);
                model_wiped_q[k] = model_sample_q[k] * carrier_cos(phase[31:29]) - model_sample_i[k] * carrier_sin(phase[31:29]);
                phase = phase + increment;
            end
            for (int h = 0; h < hypotheses; h++) begin
                sum_i = 0;
                sum_q = 0;
                for (int k = 0; k < CAPTURE_SAMPLES; k++) begin
                    sum_i += model_chip[(k + h) / 2] * model_wiped_i[k];
                    sum_q += model_chip[(k + h) / 2] * model_wiped_q[k];
                end
                value_i = stored_sum(sum_i, int'(shift));
                value_q = stored_sum(sum_q, int'(shift));
                model_magnitude[h][b] = 32'(value_i * value_i) + 32'(value_q * value_q);
            end
        end

        // find the peak, then the runner-up outside its zone, lower hypothesis and bin first on ties
        peak = 0;
        peak_hyp = 0;
        peak_bin = first_bin;
        for (int h = 0; h < hypotheses; h++) begin
            for (int b = first_bin; b <= last_bin; b++) begin
                if (model_magnitude[h][b] > peak || (h == 0 && b == first_bin)) begin
                    peak = model_magnitude[h][b];
                    peak_hyp = h;
                    peak_bin = b;
                end
            end
        end
        runner = 0;
        runner_hyp = 0;
        runner_bin = 0;
        runner_found = 1'b0;
        for (int h = 0; h < hypotheses; h++) begin
            for (int b = first_bin; b <= last_bin; b++) begin
                if (h - peak_hyp <= 2 && peak_hyp - h <= 2 && b - peak_bin <= 1 && peak_bin - b <= 1) continue;
                if (!runner_found || model_magnitude[h][b] > runner) begin
                    runner = model_magnitude[h][b];
                    runner_hyp = h;
                    runner_bin = b;
                    runner_found = 1'b1;
                end
            end
        end
        detected = peak >= thr_peak && 64'(peak) * 16 >= 64'(thr_ratio) * 64'(runner);

        // pack the result
        result[0] = {4'hA, 4'h0, 8'(number), 8'h00, 5'b0, rate, runner_found, detected};
        result[1] = {16'(passes), 4'h0, 4'(peak_bin), 8'(peak_hyp)};
        result[2] = peak;
        result[3] = {16'h0, 4'h0, 4'(runner_bin), 8'(runner_hyp)};
        result[4] = runner;
        result[5] = {2'b00, 14'(window), 16'h0};
        result[0][4:3] = edge_flags(result);
        return result;
    endfunction

    function automatic int input_part(input logic [3:0] part);
        return int'($signed(part));
    endfunction

    // Fill store_image with the capture whose x[0] is the given line of the sample file.
    function automatic void model_capture(input int first);
        int filtered[2];
        logic [3:0] nibble;
        for (int k = 0; k < CAPTURE_SAMPLES; k++) begin
            for (int part = 0; part < 2; part++) begin
                filtered[part] = -input_part(sample_lines[first + 2 * k + 1][7 - 4 * part -: 4])
                                 + 9 * input_part(sample_lines[first + 2 * k - 1][7 - 4 * part -: 4])
                                 + 16 * input_part(sample_lines[first + 2 * k - 2][7 - 4 * part -: 4])
                                 + 9 * input_part(sample_lines[first + 2 * k - 3][7 - 4 * part -: 4])
                                 - input_part(sample_lines[first + 2 * k - 5][7 - 4 * part -: 4]);
            end
            nibble = {filtered[0] < 0, filtered[0] >= 48 || filtered[0] <= -48,
                      filtered[1] < 0, filtered[1] >= 48 || filtered[1] <= -48};
            if (k % 16 == 0) store_image[k / 16] = 64'h0;
            store_image[k / 16][4 * (k % 16) +: 4] = nibble;
        end
    endfunction

    // Run the bench's search in a process of its own. The simulator compiles the long test process without
    // optimization, and the search's loops would take seconds there.
    bit search_request = 1'b0;
    logic search_rate = 1'b0;
    logic [7:0] search_limit = 8'h0;
    logic [2:0] search_shift = 3'h0;
    logic [31:0] search_poly[5] = '{default: 32'h0};
    logic [31:0] search_thr_peak = 32'h0;
    logic [7:0] search_thr_ratio = 8'h0;
    int search_label = 0;
    packet_t search_result = '0;

    int search_capture_line = -1;

    always @(posedge search_request) begin
        if (search_capture_line >= 0) model_capture(search_capture_line);
        search_result = model_search(search_rate, search_limit, search_shift, search_poly, 0, search_thr_peak,
                                     search_thr_ratio, search_label);
        search_request = 1'b0;
    end

    task automatic bench_search(input logic rate, input logic [7:0] pass_limit, input logic [2:0] shift,
                                input logic [31:0] poly[5], input logic [31:0] thr_peak, input logic [7:0] thr_ratio,
                                input int number, output packet_t result);
        search_rate = rate;
        search_limit = pass_limit;
        search_shift = shift;
        search_poly = poly;
        search_thr_peak = thr_peak;
        search_thr_ratio = thr_ratio;
        search_label = number;
        search_request = 1'b1;
        wait (!search_request);
        result = search_result;
    endtask

    // Search the capture of the sample file with x[0] on the given line.
    task automatic capture_search(input int first, input logic rate, input logic [7:0] pass_limit,
                                  input logic [31:0] poly[5], input logic [31:0] thresh[2], input int number,
                                  output packet_t result);
        search_capture_line = first;
        bench_search(rate, pass_limit, 3'd2, poly, thresh[0], thresh[1][7:0], number, result);
        search_capture_line = -1;
    endtask

    // Search the strong store

    real core_cycles = 0.0;

    function automatic real core_period(input logic rate);
        return rate ? SAFE_PERIOD : fast_period;
    endfunction

    // Pass limits of 1 and 2 keep every search short. A reduced_power pass takes about 167 us, a full_rate
    // pass about 73 us.
    function automatic real search_timeout(input logic rate, input int passes);
        return 100.0 + real'(passes) * (rate ? 200.0 : 90.0);
    endfunction

    function automatic packet_t strong_result(input logic rate, input int passes);
        if (rate) return passes == 1 ? strong_reduced_1p : strong_reduced_2p;
        return passes == 1 ? strong_full_1p : strong_full_2p;
    endfunction

    // Run one search alone and return its latency in clk_sys cycles.
    task automatic timed_search(input logic rate, input int passes, output longint cycles);
        send_mode(rate, 3'd2, 8'(passes));
        wait_sent(10.0);
        wait_us(3.0);

        // Mark the full_rate searches as the power window
        if (!rate && passes == 1) $display("FIGURE power_from_ns %0.1f", $realtime);

        send_start(1'b1);
        expect_packet(renumbered(strong_result(rate, passes), 8'h00));
        wait_results(search_timeout(rate, passes), "timed search");
        if (!rate && passes == 2) $display("FIGURE power_to_ns %0.1f", $realtime);
        cycles = res_last_cycle - mark_cycle;
        core_cycles += real'(cycles) * SYS_PERIOD / core_period(rate);
        note($sformatf("%s search of %0d passes: %0d clk_sys cycles, %0.3f us", rate ? "reduced_power" : "full_rate",
                       passes, cycles, real'(cycles) * SYS_PERIOD / 1000.0));
    endtask

    task automatic strong_search(input logic rate, input int passes, input logic [7:0] events);
        send_mode(rate, 3'd2, 8'(passes));
        send_start(1'b0);
        expect_packet(renumbered(strong_result(rate, passes), events));
        wait_results(search_timeout(rate, passes), "search");
    endtask

    // Load the strong store and code, then wait until the port has taken every word.
    task automatic load_strong_store();
        send_words(strong_setup);
        wait_sent(400.0);
        wait_us(1.0);
    endtask

    // Run: workload

    task automatic run_workload();
        longint full_one;
        longint full_two;
        longint reduced_one;
        longint reduced_two;
        real full_us;
        real reduced_us;
        load_strong();
        power_up();

        // With +full_rate_only the run stays on clk_fast, so that the power
        // check sees the period that full_rate signs off.
        if ($test$plusargs("full_rate_only")) begin
            send_mode(1'b0, 3'd2, 8'd1);
            wait_sent(10.0);
            load_strong_store();
            timed_search(1'b0, 1, full_one);
            timed_search(1'b0, 2, full_two);
            $display("FIGURE latency_full_us %0.3f",
                     (real'(full_one) + real'(FULL_PASSES - 1) * real'(full_two - full_one)) * SYS_PERIOD / 1000.0);
            if (full_two <= full_one) fail("a second pass took no time");
            return;
        end

        load_strong_store();

        // time one and two passes in each rate mode, switching the clock in between
        timed_search(1'b1, 1, reduced_one);
        timed_search(1'b1, 2, reduced_two);
        timed_search(1'b0, 1, full_one);
        timed_search(1'b0, 2, full_two);

        // extend to a full search by the pass interval
        full_us = (real'(full_one) + real'(FULL_PASSES - 1) * real'(full_two - full_one)) * SYS_PERIOD / 1000.0;
        reduced_us = (real'(reduced_one) + real'(REDUCED_PASSES - 1) * real'(reduced_two - reduced_one)) * SYS_PERIOD
                     / 1000.0;
        $display("FIGURE latency_full_us %0.3f", full_us);
        $display("FIGURE latency_reduced_us %0.3f", reduced_us);
        $display("FIGURE cycles %0d", longint'(core_cycles));
        if (full_two <= full_one || reduced_two <= reduced_one) fail("a second pass took no time");
    endtask

    // Run: cases

    task automatic run_cases();
        string names[13] = '{"boundary_full", "boundary_reduced", "early_energy", "malformed", "noburst",
                             "reduced_after_full", "saturate_full", "short_after_long", "weak", "window_refused",
                             "edge_full", "edge_reduced_low", "edge_reduced_high"};
        power_up();
        foreach (names[i]) begin
            if (i != 0) begin
                both_resets(6);
                note("both resets pulsed");
            end
            load_case(names[i]);
            if (case_resets.size() != 0) fail({names[i], " pulses a reset, which this run does not play"});
            send_words(case_cfg);
            foreach (case_res[j]) expect_packet(case_res[j]);
            wait_results(1500.0, names[i]);
            note({names[i], " matches"});
        end
    endtask

    // Run: default thresholds

    localparam real CASE_US = 1500.0;

    task automatic wait_packets(input int count, input realtime limit, input string what);
        settle();
        while (packets_seen < count) begin
            settle();
            if ($realtime > limit) begin
                fail($sformatf("%s: %0d result packets of %0d came", what, packets_seen, count));
                break;
            end
        end
    endtask

    // Play a case with its reset pulses. Before each pulse every word ahead of it must be taken and every
    // packet ahead of it must have come.
    task automatic play_case(input string name);
        realtime limit;
        int base;
        int first;
        limit = $realtime + CASE_US * 1000.0;
        base = packets_seen;
        first = 0;
        foreach (case_res[j]) expect_packet(case_res[j]);
        foreach (case_resets[k]) begin
            for (int i = first; i < int'(case_resets[k].position); i++) send_word(case_cfg[i].data, case_cfg[i].last, 1'b0);
            first = int'(case_resets[k].position);
            wait_packets(base + int'(case_resets[k].results), limit, name);
            wait_sent(20.0);
            wait_us(1.0);
            if (case_resets[k].port) sys_reset(6, 1'b0);
            else engine_reset(6);
            wait_ready(2.0);
        end
        for (int i = first; i < case_cfg.size(); i++) send_word(case_cfg[i].data, case_cfg[i].last, 1'b0);
        wait_results((limit - $realtime) / 1000.0, name);
    endtask

    // Hold the case's last word, which ends a THRESH packet, until the live capture has ended. The search
    // must wait for it and apply its thresholds.
    task automatic open_thresh_capture(input string name);
        int base;
        load_case(name);
        load_samples(name, "live_full");
        base = packets_seen;
        for (int i = 0; i + 1 < case_cfg.size(); i++) send_word(case_cfg[i].data, case_cfg[i].last, 1'b0);
        wait_sent(100.0);
        wait_us(3.0);
        cfg_hold = 1'b1;
        send_word(case_cfg[case_cfg.size() - 1].data, case_cfg[case_cfg.size() - 1].last, 1'b0);
        aligned_capture(1);
        expect_either(case_res[0], case_alt[0]);
        wait_us(1100.0);
        if (packets_seen != base) fail("the search ran before the open THRESH packet ended");
        cfg_hold = 1'b0;
        note("open THRESH packet ended");
        wait_results(200.0, name);
    endtask

    task automatic run_default_thresh();
        string names[3] = '{"thresh_default_full", "thresh_default_reduced", "thresh_malformed"};
        power_up();
        foreach (names[i]) begin
            if (i != 0) begin
                both_resets(6);
                note("both resets pulsed");
            end
            load_case(names[i]);
            play_case(names[i]);
            note({names[i], " done"});
        end
        both_resets(6);
        note("both resets pulsed");
        open_thresh_capture("thresh_open_capture");
        note("thresh_open_capture done");
    endtask

    // Run: live

    task automatic run_live();
        realtime release_time;
        load_strong();
        load_live();
        power_up();
        send_words(live_setup);
        send_mode(1'b0, 3'd2, 8'd1);
        wait_sent(100.0);
        wait_us(3.0);

        // Open a THRESH packet before the capture and finish it after the capture ends. The search must wait
        // for the packet's end.
        send_header(THRESH, 24'h0, 1'b0);
        send_word(live_thresh[0], 1'b0, 1'b0);
        wait_sent(2.0);
        cfg_hold = 1'b1;
        send_word(live_thresh[1], 1'b1, 1'b0);
        aligned_capture(1);
        expect_live(8'h00);
        wait_us(1100.0);
        if (packets_seen != 0) fail("the search ran before the open packet ended");
        cfg_hold = 1'b0;
        wait_sent(2.0);
        release_time = $realtime;
        note("open THRESH packet ended");
        send_start(1'b0);
        expect_live(8'h00);
        wait_result_word(200.0);
        if ($realtime - release_time < 70000.0) fail("the result came sooner than one pass after the packet's end");

        // The START was held during the search, and its search reads the captured store again.
        wait_results(400.0, "live capture");
        if (received[0][5:1] != received[1][5:1]) fail("the START search found other cells in the captured store");

        check_capture_model();
        deadline();
    endtask

    // Check the bench's capture against both results of the live case before it predicts any other.
    task automatic check_capture_model();
        packet_t result;
        capture_search(16, 1'b0, 8'd1, live_poly, live_thresh, 0, result);
        if (result != live_res) fail($sformatf("bench capture with x[0] on line 16 gives %s, the vector file %s",
                                               show(result), show(live_res)));
        capture_search(17, 1'b0, 8'd1, live_poly, live_thresh, 0, result);
        if (result != live_alt) fail($sformatf("bench capture with x[0] on line 17 gives %s, the vector file %s",
                                               show(result), show(live_alt)));
        note("bench capture agrees with live_full");
    endtask

    // Capture the live samples and time the search from the last input sample to the last result word.
    task automatic timed_capture(input logic rate, input int passes, output real latency_us);
        packet_t early;
        packet_t late;
        int line;
        capture_search(16, rate, 8'(passes), live_poly, live_thresh, search_number, early);
        capture_search(17, rate, 8'(passes), live_poly, live_thresh, search_number, late);
        search_number++;
        send_mode(rate, 3'd2, 8'(passes));
        wait_sent(10.0);
        wait_us(3.0);
        aligned_capture(1);
        expect_either(early, late);
        wait_results(1100.0 + search_timeout(rate, passes), "timed capture");

        // Take the later capture end only when the result shows it, so an unknown end counts long
        line = (received[received.size() - 1] == late && early != late) ? 1 : 0;
        latency_us = (res_last_rise - line_time[line]) / 1000.0;
        note($sformatf("%s capture, %0d passes, x[0] on line %0d: %0.3f us from capture end to the last result word",
                       rate ? "reduced_power" : "full_rate", passes, 16 + line, latency_us));
    endtask

    localparam real DEADLINE_US = 2800.0;

    // Print the deadline figures. Every figure but the pass interval includes the search's tail, whose SRAM
    // accesses follow the SRAM's behavioural model.
    task automatic deadline();
        real full_one;
        real full_two;
        real reduced_one;
        real reduced_two;
        real full_step;
        real reduced_step;
        real full_all;
        real full_at_reduced;
        real reduced_all;
        timed_capture(1'b1, 1, reduced_one);
        timed_capture(1'b1, 2, reduced_two);
        timed_capture(1'b0, 1, full_one);
        timed_capture(1'b0, 2, full_two);
        if (full_two <= full_one || reduced_two <= reduced_one) fail("a second pass took no time");

        full_step = full_two - full_one;
        reduced_step = reduced_two - reduced_one;
        full_all = full_one + real'(FULL_PASSES - 1) * full_step;
        full_at_reduced = full_one + real'(REDUCED_PASSES - 1) * full_step;
        reduced_all = reduced_one + real'(REDUCED_PASSES - 1) * reduced_step;
        $display("deadline full_rate 1 pass %0.3f us (SRAM model)", full_one);
        $display("deadline full_rate 2 passes %0.3f us (SRAM model)", full_two);
        $display("deadline full_rate pass interval %0.3f us", full_step);
        $display("deadline full_rate %0d passes %0.3f us, margin %0.3f us (SRAM model)", FULL_PASSES, full_all,
                 DEADLINE_US - full_all);
        $display("deadline full_rate %0d passes %0.3f us, margin %0.3f us (SRAM model)", REDUCED_PASSES,
                 full_at_reduced, DEADLINE_US - full_at_reduced);
        $display("deadline reduced_power 1 pass %0.3f us (SRAM model)", reduced_one);
        $display("deadline reduced_power 2 passes %0.3f us (SRAM model)", reduced_two);
        $display("deadline reduced_power pass interval %0.3f us", reduced_step);
        $display("deadline reduced_power %0d passes %0.3f us, margin %0.3f us (SRAM model)", REDUCED_PASSES,
                 reduced_all, DEADLINE_US - reduced_all);
        if (full_all >= DEADLINE_US || reduced_all >= DEADLINE_US) fail("a full search misses the deadline");
    endtask

    // Run: clock switch

    task automatic run_switch();
        load_strong();
        power_up();
        load_strong_store();

        // search in reduced_power, then full_rate, then reduced_power again
        strong_search(1'b1, 1, 8'h00);
        note("to full_rate");
        strong_search(1'b0, 1, 8'h00);
        note("to reduced_power");
        strong_search(1'b1, 1, 8'h00);

        // A MODE packet behind a START waits for the search, so the running search keeps its mode.
        note("MODE packet during a search");
        send_start(1'b0);
        send_mode(1'b0, 3'd2, 8'd1);
        send_start(1'b0);
        expect_packet(renumbered(strong_reduced_1p, 8'h00));
        expect_packet(renumbered(strong_full_1p, 8'h00));
        wait_results(400.0, "searches around a MODE packet");

        // send the same rate mode again
        strong_search(1'b0, 2, 8'h00);

        load_live();
        switch_capture();
    endtask

    // The MODE word is taken this many clk_sys cycles after the strobe, so that the rate mode changes one or
    // two clk_safe cycles before the capture's first word reaches the sequencer. The switch to clk_fast keeps
    // the sequencer not ready for about four clk_safe cycles. Over 40 start phases, 44 refused every capture,
    // 43 and 45 all but one. An earlier word is accepted, and a later one holds the MODE word off.
    localparam int SWITCH_LEAD = 44;

    // Let a held MODE word go so that it is taken lead cycles after the strobe of an aligned capture.
    task automatic strobe_in_switch(input int lead);
        cfg_hold = 1'b1;
        send_word({MODE, 8'd1, 5'b0, 3'd2, 7'b0, 1'b0}, 1'b1, 1'b1);
        aligned_capture(1);
        #(strobe_time + real'(lead) * SYS_PERIOD - 1.0 - $realtime);
        cfg_hold = 1'b0;
        wait_sent(2.0);
        if (mark_cycle != strobe_cycle + lead) begin
            fail($sformatf("MODE word taken %0d cycles after the strobe, not %0d", mark_cycle - strobe_cycle, lead));
        end
    endtask

    // Refuse a capture whose first word arrives during the switch to full_rate, then take the next one.
    task automatic switch_capture();
        note("capture during a clock switch");
        send_poly_words(live_poly);
        send_thresh(live_thresh[0], live_thresh[1][7:0]);
        send_mode(1'b1, 3'd2, 8'd1);
        wait_sent(10.0);
        wait_us(3.0);
        strobe_in_switch(SWITCH_LEAD);
        expect_packet(event_packet(STROBE_REFUSED));
        wait_results(20.0, "capture during the clock switch");

        // The refused capture still runs in clk_samp, so the next strobe waits for its end.
        while ($realtime < strobe_time + 1010000.0) wait_us(5.0);
        note("capture after the switch");
        aligned_capture(1);
        expect_live(8'h00);
        wait_results(1100.0 + search_timeout(1'b0, 1), "capture after the switch");
    endtask

    // Run: resets

    task automatic run_resets();
        int taken;
        packet_t result;
        load_strong();
        load_live();
        power_up();
        load_strong_store();
        send_mode(1'b0, 3'd2, 8'd1);

        // reset the port alone while the parser writes code words, with the next packet offered in the reset
        note("sys_rst_n in a CODE packet");
        send_code_image(0);
        send_thresh(strong_thresh[0], strong_thresh[1][7:0]);
        wait_taken(cfg_taken + 120, 20.0);
        if (!cfg_open) fail("the CODE packet should be open");
        sys_reset(5, 1'b0);
        wait_ready(2.0);
        strong_search(1'b0, 1, 8'h00);

        // reset the port alone during a search, whose result is formed after the reset and must be sent
        note("sys_rst_n during a search");
        send_start(1'b0);
        expect_packet(renumbered(strong_full_1p, 8'h00));
        wait_us(20.0);
        sys_reset(5, 1'b0);
        wait_results(search_timeout(1'b0, 1), "search across sys_rst_n");

        // hold the port in reset across the end of a search, so its result is formed in the reset and dropped
        note("sys_rst_n across the end of a search");
        send_start(1'b0);
        void'(renumbered(strong_full_1p, 8'h00));
        wait_sent(2.0);
        wait_us(20.0);
        sys_reset(5000, 1'b0);
        wait_ready(2.0);
        wait_us(20.0);

        // reset the port alone with a result packet half taken, which drops the packet
        note("sys_rst_n in a result packet");
        ready_mode = 3;
        ready_budget = 2;
        send_start(1'b0);
        result = renumbered(strong_full_1p, 8'h00);
        wait_offer(2, search_timeout(1'b0, 1));
        if (assembling[0] != result[0] || assembling[1] != result[1] || res_data != result[2]) begin
            fail($sformatf("result packet begins %08x %08x %08x, expected %08x %08x %08x", assembling[0], assembling[1],
                           res_data, result[0], result[1], result[2]));
        end
        sys_reset(5, 1'b0);
        expected.delete();
        ready_mode = 0;
        wait_us(2.0);
        strong_search(1'b0, 1, 8'h00);

        // reset the engine alone while the SoC streams a CODE packet and holds a result packet at its third word
        note("rst_n in a CODE packet and a result packet");
        ready_mode = 3;
        ready_budget = 2;
        send_start(1'b0);
        result = renumbered(strong_full_1p, 8'h00);
        send_code_image(0);
        wait_offer(2, search_timeout(1'b0, 1));
        taken = int'(cfg_taken);
        wait_taken(cfg_taken + 40, 10.0);
        if (!cfg_open) fail("the CODE packet should be open");
        expect_cut(result, 3);
        engine_reset(6);
        ready_mode = 0;
        note($sformatf("%0d code words taken before rst_n", int'(cfg_taken) - taken));
        wait_results(20.0, "abort word");
        wait_sent(20.0);

        // The registers are back at reset values and the search count starts again. Store and code are kept.
        send_strong_registers(1'b0, 8'd1);
        send_start(1'b0);
        expect_packet(renumbered(strong_full_1p, 8'h00));
        wait_results(search_timeout(1'b0, 1), "search after rst_n");

        // reset the engine alone during a search, which is lost and never answers
        note("rst_n during a search");
        send_start(1'b0);
        wait_us(30.0);
        engine_reset(6);
        wait_ready(2.0);
        wait_us(80.0);

        // A strobe while a PLAYBACK packet is open is refused, and its event packet leaves at once.
        note("strobe in a PLAYBACK packet");
        sample_noise = 1'b1;
        send_store_image();
        wait_taken(cfg_taken + 300, 20.0);
        strobe_pulse(1);
        expect_packet(event_packet(STROBE_REFUSED));
        wait_results(100.0, "strobe in a PLAYBACK packet");

        // reset the engine alone after one strobe, which ends the refused capture and must show no strobe on release
        note("rst_n after an odd number of strobes");
        engine_reset(6);
        wait_ready(2.0);

        // Reset the engine alone during a capture, which is lost. The second strobe falls in the capture and is
        // ignored, so the count of strobes is odd again.
        note("rst_n during a capture");
        send_live_registers();
        wait_sent(10.0);
        wait_us(3.0);
        strobe_pulse(1);
        wait_us(20.0);
        strobe_pulse(1);
        wait_us(10.0);
        engine_reset(6);
        wait_ready(2.0);

        // reset the port alone after an odd number of strobes, with one more strobe in the reset
        note("sys_rst_n after an odd number of strobes");
        send_live_registers();
        wait_sent(10.0);
        wait_us(3.0);
        sys_reset(6, 1'b1);
        wait_ready(2.0);
        wait_us(3.0);

        // A phantom strobe at either reset would have started a capture, which would make the engine ignore or
        // misplace this one.
        note("aligned capture after the resets");
        aligned_capture(1);
        expect_live(8'h00);

        // reset the port alone during the capture, which continues
        wait_us(200.0);
        note("sys_rst_n during the capture");
        sys_reset(6, 1'b0);
        wait_results(900.0 + search_timeout(1'b0, 1), "capture after the resets");
    endtask

    // Run: search

    // Compare the bench's search with a case of the vector files that holds one search.
    task automatic check_model(input string name);
        cfg_word_t setup[$];
        logic [31:0] poly[5];
        logic [31:0] thresh[2];
        logic [31:0] mode;
        packet_t result;
        load_case(name);
        take_setup(case_cfg, setup, poly, thresh);
        mode = 32'h0;
        foreach (case_cfg[i]) begin
            if (case_cfg[i].data[31:24] == MODE && (i == 0 || case_cfg[i - 1].last)) mode = case_cfg[i].data;
        end
        bench_search(mode[0], mode[23:16], mode[10:8], poly, thresh[0], thresh[1][7:0], 0, result);
        if (result != case_res[0]) begin
            fail($sformatf("bench search of %s gives %s, the vector file %s", name, show(result), show(case_res[0])));
        end else begin
            note({"bench search agrees with ", name});
        end
    endtask

    typedef logic [31:0] poly_t[5];

    // Move the window by whole chips and the carrier by half bins, which moves a burst the other way.
    function automatic poly_t moved_poly(input logic [31:0] poly[5], input int chips, input int half_bins);
        poly_t moved;
        moved = poly;
        moved[0] = poly[0] + 32'(chips * 65536);
        moved[3] = poly[3] + 32'(half_bins * BIN_STEP);
        return moved;
    endfunction

    task automatic model_check_search(input logic rate, input logic [7:0] passes, input logic [2:0] shift,
                                      input logic [31:0] poly[5], input logic [31:0] thresh[2]);
        packet_t result;
        bench_search(rate, passes, shift, poly, thresh[0], thresh[1][7:0], search_number, result);
        search_number++;
        note($sformatf("search of %0d passes, shift %0d, %s", passes, shift, rate ? "reduced_power" : "full_rate"));
        send_poly_words(poly);
        send_thresh(thresh[0], thresh[1][7:0]);
        send_mode(rate, shift, passes);
        send_start(1'b0);
        expect_packet(result);
        wait_results(100.0 + real'(passes) * (rate ? 200.0 : 90.0), "computed search");
    endtask

    task automatic run_search();
        cfg_word_t setup[$];
        logic [31:0] poly[5];
        logic [31:0] thresh[2];
        packet_t result;
        int unsigned peak;
        int unsigned runner;
        int ratio;
        int last_lane;
        int far_hyp;

        // check the bench's search against the vector files first
        check_model("saturate_full");
        check_model("boundary_reduced");
        check_model("early_energy");
        check_model("weak");
        power_up();

        // search the early energy store over 8 passes with shift 3, which reaches hypothesis 63 in every bin at
        // 32 lanes and 79 at 40
        load_case("early_energy");
        take_setup(case_cfg, setup, poly, thresh);
        send_words(setup);
        wait_sent(400.0);
        model_check_search(1'b0, 8'd8, 3'd3, poly, thresh);

        // Move the burst to hypothesis 0 of bin 1, with the runner-up on hypothesis 0 of bin 3. Both are lanes
        // that start an odd lane group of the first partition.
        model_check_search(1'b0, 8'd1, 3'd2, moved_poly(poly, 9, 21), thresh);

        // search the strong store over 4 passes with shift 1
        load_case("strong_full_1p");
        take_setup(case_cfg, setup, poly, thresh);
        send_words(setup);
        wait_sent(400.0);
        model_check_search(1'b1, 8'd4, 3'd1, poly, thresh);

        // Put the peak on the last lane of bin 3, then on the last two lanes of bin 1, whose sums shift
        // through the same shadow register. The strong peak lies on hypothesis 5, and a chip less of window
        // moves it up by two.
        last_lane = (5 - (LANES / 4 - 1)) / 2;
        model_check_search(1'b0, 8'd1, 3'd2, moved_poly(poly, last_lane, 6), thresh);
        model_check_search(1'b0, 8'd1, 3'd2, moved_poly(poly, last_lane, 10), thresh);

        // Put the peak on bin 15 over 8 passes, so the runner-up is bin 12 of the last partition and the
        // sweep must honour its limit of 8 passes' hypotheses. The peak lies at or past that limit less 63,
        // so that a limit without its bit 6 loses it: hypothesis 5 at 32 lanes and 17 at 40.
        far_hyp = 2 * LANES - 63 > 5 ? 2 * LANES - 63 : 5;
        far_hyp += 1 - far_hyp % 2;
        model_check_search(1'b0, 8'd8, 3'd2, moved_poly(poly, (5 - far_hyp) / 2, -17), thresh);

        // set both thresholds exactly at the weak store's peak and ratio, then one above each
        load_case("weak");
        take_setup(case_cfg, setup, poly, thresh);
        send_words(setup);
        wait_sent(400.0);
        bench_search(1'b0, 8'd1, 3'd2, poly, 32'h0, 8'h0, 0, result);
        peak = result[2];
        runner = result[4];
        ratio = int'((64'(peak) * 16) / 64'(runner));
        if (ratio > 254) fail("the weak store gives no usable ratio");
        note($sformatf("weak store, one pass: peak %0d, runner-up %0d, ratio %0d sixteenths", peak, runner, ratio));
        thresh[0] = peak;
        thresh[1] = 32'(ratio);
        model_check_search(1'b0, 8'd1, 3'd2, poly, thresh);
        if (!last_packet_flag(0)) fail("no detection at both thresholds");
        thresh[1] = 32'(ratio + 1);
        model_check_search(1'b0, 8'd1, 3'd2, poly, thresh);
        if (last_packet_flag(0)) fail("detection above the ratio threshold");
        thresh[0] = peak + 1;
        thresh[1] = 32'(ratio);
        model_check_search(1'b0, 8'd1, 3'd2, poly, thresh);
        if (last_packet_flag(0)) fail("detection above the peak threshold");
    endtask

    // Run: packets

    task automatic bad_packet(input logic [31:0] words[$], input string what);
        foreach (words[i]) send_word(words[i], i == words.size() - 1, 1'b0);
        expect_packet(event_packet(BAD_PACKET));
        wait_results(60.0, what);
    endtask

    task automatic run_packets();
        logic [31:0] words[$];
        logic [31:0] poly[5];
        int stalls;
        load_strong();
        load_live();
        power_up();
        ready_mode = 1;
        cfg_gaps = 1'b1;
        load_strong_store();
        send_mode(1'b0, 3'd2, 8'd1);

        // strobe during a search, so the capture is refused and the event rides on the search's result
        note("strobe during a search");
        sample_noise = 1'b1;
        send_start(1'b0);
        wait_sent(2.0);
        wait_us(10.0);
        strobe_pulse(1);
        expect_packet(renumbered(strong_full_1p, STROBE_REFUSED));
        wait_results(search_timeout(1'b0, 1), "search with a refused strobe");

        // strobe while that capture still runs in clk_samp, which is ignored with no event
        strobe_pulse(4);
        wait_us(5.0);
        strobe_pulse(1);

        // send malformed packets, each answered by an event packet
        note("malformed packets");
        bad_packet('{32'h0000_0000}, "type 0");
        bad_packet('{32'h0700_0000, 32'h0600_0000, 32'h0600_0000}, "type 7");
        bad_packet('{32'hFF00_0000}, "type 0xFF");
        bad_packet('{32'h0100_0000}, "POLY without data");
        bad_packet('{32'h0100_0000, 32'd7064 << 16, 32'h0, 32'h0, strong_poly[3], strong_poly[4], 32'h0}, "long POLY");
        bad_packet('{32'h0100_0080, 32'd7064 << 16, 32'h0, 32'h0, strong_poly[3], strong_poly[4]}, "POLY reserved bit");
        bad_packet('{32'h0300_0000, 32'hFFFF_FFFF}, "short THRESH");
        bad_packet('{32'h0301_0000, 32'hFFFF_FFFF, 32'h0000_0001}, "THRESH reserved bit");
        bad_packet('{32'h0402_0001, 32'h0000_0000}, "MODE with a data word");
        bad_packet('{32'h0402_0003}, "MODE reserved bit 1");
        bad_packet('{32'h0402_0081}, "MODE reserved bit 7");
        bad_packet('{32'h0402_4001}, "MODE reserved bit 14");
        bad_packet('{32'h0600_0000, 32'h0600_0000}, "START with a data word");
        bad_packet('{32'h0680_0000}, "START reserved bit");
        bad_packet('{32'h0200_0000}, "CODE without data");
        bad_packet('{32'h0200_0005, code_image[5][31:0], code_image[5][63:32], 32'h0600_0000}, "odd CODE");
        bad_packet('{32'h0200_00FF, code_image[255][31:0], code_image[255][63:32], 32'h5555_AAAA, 32'h0F0F_0F0F},
                   "CODE past word 255");
        bad_packet('{32'h0200_0100, code_image[0][31:0], code_image[0][63:32]}, "CODE reserved bit");
        bad_packet('{32'h0500_0000}, "PLAYBACK without data");
        bad_packet('{32'h0500_0500, 32'h1, 32'h2}, "PLAYBACK from word 1280");
        bad_packet('{32'h0500_04FF, store_image[1279][31:0], store_image[1279][63:32], 32'h3, 32'h4},
                   "PLAYBACK past word 1279");
        bad_packet('{32'h0500_0800, store_image[0][31:0], store_image[0][63:32]}, "PLAYBACK reserved bit");
        bad_packet('{32'h0500_0010, store_image[16][31:0], store_image[16][63:32], store_image[17][31:0]},
                   "odd PLAYBACK");

        // check that none of them changed a register, the code or the store
        strong_search(1'b0, 1, 8'h00);

        // refuse windows that round up past 6026, that start below zero, and that move with the epoch count
        note("refused windows");
        poly = strong_poly;
        poly[0] = (32'd6090 << 16) + 32'h8000;
        send_poly_words(poly);
        send_start(1'b0);
        expect_packet(refusal(window_of(poly[0], poly[1], poly[2], 0), 8'h00));
        poly[0] = 32'hFFF0_0000;
        poly[1] = 32'hFF9C_0000;
        poly[2] = 32'hFFFF_8000;
        send_poly_words(poly);
        send_start(1'b0);
        send_start(1'b0);
        expect_packet(refusal(window_of(poly[0], poly[1], poly[2], 0), 8'h00));
        expect_packet(refusal(window_of(poly[0], poly[1], poly[2], 1), 8'h00));
        wait_results(60.0, "refused windows");

        // wrap the search number after 256 searches
        note("256 refusals");
        poly[0] = 32'd7064 << 16;
        poly[1] = 32'h0;
        poly[2] = 32'h0;
        send_poly_words(poly);
        for (int i = 0; i < 256; i++) begin
            send_start(1'b0);
            expect_packet(refusal(7000, 8'h00));
        end
        wait_results(400.0, "256 refusals");

        // parse a bad packet while a result waits in the port, so its event follows the result
        note("event while a result waits");
        send_poly_words(strong_poly);
        ready_mode = 2;
        send_start(1'b0);
        expect_packet(renumbered(strong_full_1p, 8'h00));
        wait_offer(0, search_timeout(1'b0, 1));
        send_word(32'h0900_0000, 1'b1, 1'b0);
        expect_packet(event_packet(BAD_PACKET));
        wait_us(10.0);
        ready_mode = 1;
        wait_results(20.0, "result and event");

        // A CODE packet during a search waits for it. The new code is the old one moved by 40 words, and the
        // window moves with it, so the next search finds the same cells.
        note("CODE packet during a search");
        send_start(1'b0);
        expect_packet(renumbered(strong_full_1p, 8'h00));
        send_code_image(40);
        poly[0] = strong_poly[0] + (32'd2560 << 16);
        send_poly_words(poly);
        send_start(1'b0);
        stalls = int'(cfg_stall_cycles);
        wait_result_word(search_timeout(1'b0, 1));
        if (cfg_queue.size() < 400) fail($sformatf("only %0d words of the CODE packet held back", cfg_queue.size()));
        if (int'(cfg_stall_cycles) - stalls < 1000) fail("cfg_ready did not fall during the search");
        expect_packet(with_window(renumbered(strong_full_1p, 8'h00), 2048 + 2560));
        wait_results(search_timeout(1'b0, 1) + 40.0, "moved code");
        send_code_image(0);
        send_poly_words(strong_poly);
        wait_sent(40.0);

        // The refused capture has ended by now, and this capture is the one searched.
        note("capture after the refused one");
        cfg_gaps = 1'b0;
        while ($realtime < strobe_time + 1010000.0) wait_us(5.0);
        send_live_registers();
        wait_sent(10.0);
        wait_us(3.0);
        aligned_capture(3);
        expect_live(8'h00);
        wait_results(1100.0 + search_timeout(1'b0, 1), "intended capture");
    endtask

    // Run: reset pairs

    // A second reset of either pin is asserted across the first one's release, in all four orders, and stepped
    // from 0 to 300 ns after that release. Each reset is held 80 to 280 ns and starts at its own phase of
    // clk_sys. After each pair cfg_ready must rise within READY_BOUND_NS of the last release, and a START must
    // be answered within ANSWER_BOUND_US of its word being taken.
    //
    // The longest relink follows an rst_n released last, with clk_core restarting on clk_safe (16.29 ns). The
    // clock mux enables clk_safe after two of its falling edges and the first rising edge follows half a
    // period later (40.7 ns). The core reset synchronizer and the FIFO's settling take four clk_core edges,
    // and the read side reports the request seen low at the fifth (65.2 ns). That report crosses two clk_sys
    // stages and raises the request at the next edge (60 ns), the request crosses two clk_core stages and is
    // acknowledged at the next edge (48.9 ns), and the acknowledge crosses two clk_sys stages, brings the
    // link up at the next edge and cfg_ready at the one after (80 ns). The sum is 294.8 ns.
    localparam real READY_BOUND_NS = 300.0;

    // A START on the reset polynomial is refused without a search. Its packet crosses both FIFOs, waits for
    // the sequencer to settle after an engine reset and leaves as six words, which took at most 0.74 us.
    localparam real ANSWER_BOUND_US = 1.0;
    // A missed pair is given this much longer, to tell a late answer from none
    localparam real MISS_WAIT_US = 20.0;
    localparam int PAIR_OFFSETS = 76;
    localparam real PAIR_STEP_NS = 4.0;

    // window of the reset polynomial, whose terms are all zero
    localparam int RESET_WINDOW = -64;

    int pairs_run = 0;
    int pair_misses = 0;
    string first_miss = "";
    realtime ready_rise = 0.0;
    real worst_ready_ns = 0.0;
    real worst_answer_us = 0.0;
    logic engine_rate = 1'b1;

    always @(posedge cfg_ready) ready_rise = $realtime;

    function automatic string reset_name(input bit port);
        return port ? "sys_rst_n" : "rst_n";
    endfunction

    function automatic string rate_name(input logic rate);
        return rate ? "reduced_power" : "full_rate";
    endfunction

    // Assert a reset pin with the same bookkeeping as the bench's other resets
    function automatic void assert_reset(input bit port);
        if (port) begin
            sys_rst_n = 1'b0;
            cfg_sys_flush = 1'b1;
            res_sys_flush = 1'b1;
        end else begin
            rst_n = 1'b0;
            model_engine_reset();
            engine_rate = 1'b1;
        end
    endfunction

    function automatic void release_reset(input bit port);
        if (port) sys_rst_n = 1'b1;
        else rst_n = 1'b1;
    endfunction

    // Note a missed pair and go on, so that a run shows every pair that misses
    function automatic void pair_miss(input string message);
        pair_misses++;
        if (first_miss == "") first_miss = message;
        note({"MISS ", message});
    endfunction

    // Drop what is left of a missed pair and relink with both resets
    task automatic recover_pair();
        cfg_flushed = cfg_flushed + longint'(cfg_queue.size());
        cfg_queue.delete();
        cfg_valid = 1'b0;
        both_resets(6);
        engine_rate = 1'b1;
        wait_ready(2.0);
        note("both resets pulsed after the miss");
    endtask

    // Wait for every expected packet until the limit, and tell whether they came
    task automatic wait_answer(input realtime limit, output bit answered);
        settle();
        while ((expected.size() != 0 || cfg_queue.size() != 0) && $realtime <= limit) settle();
        answered = expected.size() == 0 && cfg_queue.size() == 0;
    endtask

    // Move the engine to a rate mode. The refusal comes only once the clock has switched.
    task automatic pair_rate(input logic rate);
        if (engine_rate == rate) return;
        send_mode(rate, 3'd2, 8'd0);
        send_start(1'b0);
        expect_packet(refusal(RESET_WINDOW, 8'h00));
        wait_results(20.0, {"switch to ", rate_name(rate)});
        engine_rate = rate;
    endtask

    task automatic reset_pair(input bit first_port, input bit second_port, input logic rate, input real offset_ns);
        real first_ns;
        real second_ns;
        real phase_ns;
        realtime released;
        real ready_ns;
        real answer_us;
        bit answered;
        string pair;
        first_ns = 80.0 + real'(random_below(201));
        second_ns = 80.0 + real'(random_below(201));
        phase_ns = 0.5 + real'(random_below(20));
        pair = $sformatf("%s then %s in %s, second asserted %0.0f ns after the first release, held %0.0f ns and %0.0f ns",
                         reset_name(first_port), reset_name(second_port), rate_name(rate), offset_ns, first_ns,
                         second_ns);
        fail_context = pair;
        pair_rate(rate);

        // Pulse both pins. The same pin at offset 0 stays low for both lengths.
        @(posedge clk_sys);
        #(phase_ns);
        assert_reset(first_port);
        #(first_ns);
        if (offset_ns > 0.0 || first_port != second_port) begin
            release_reset(first_port);
            #(offset_ns);
            assert_reset(second_port);
        end
        #(second_ns);
        release_reset(second_port);
        released = $realtime;
        pairs_run++;

        // wait for cfg_ready
        settle();
        while (!cfg_ready && $realtime - released < READY_BOUND_NS + SYS_PERIOD) settle();
        ready_ns = ready_rise > released ? ready_rise - released : 0.0;
        if (!cfg_ready || ready_ns > READY_BOUND_NS) begin
            while (!cfg_ready && $realtime - released < MISS_WAIT_US * 1000.0) settle();
            pair_miss($sformatf("%s: cfg_ready not high within %0.0f ns of the last release, %s", pair, READY_BOUND_NS,
                                cfg_ready ? $sformatf("high after %0.1f ns", ready_rise - released) :
                                            $sformatf("still low after %0.0f us", MISS_WAIT_US)));
            recover_pair();
            fail_context = "";
            return;
        end
        if (ready_ns > worst_ready_ns) worst_ready_ns = ready_ns;

        // START on the reset polynomial, which the engine refuses
        note($sformatf("pair %0d: %s, cfg_ready after %0.1f ns", pairs_run, pair, ready_ns));
        send_start(1'b1);
        expect_packet(refusal(RESET_WINDOW, 8'h00));
        wait_answer($realtime + (ANSWER_BOUND_US + 0.1) * 1000.0, answered);
        answer_us = real'(res_last_cycle - mark_cycle) * SYS_PERIOD / 1000.0;
        if (!answered || answer_us > ANSWER_BOUND_US) begin
            if (!answered) wait_answer($realtime + MISS_WAIT_US * 1000.0, answered);
            answer_us = real'(res_last_cycle - mark_cycle) * SYS_PERIOD / 1000.0;
            pair_miss($sformatf("%s: START %s, its packet not within %0.1f us, %s", pair,
                                cfg_queue.size() == 0 ? "taken" : "not taken", ANSWER_BOUND_US,
                                answered ? $sformatf("but after %0.3f us", answer_us) :
                                           $sformatf("nor within %0.0f us", MISS_WAIT_US)));
            recover_pair();
            fail_context = "";
            return;
        end
        if (answer_us > worst_answer_us) worst_answer_us = answer_us;
        fail_context = "";
    endtask

    task automatic run_reset_pairs();
        bit first_port;
        bit second_port;
        int modes;
        power_up();
        wait_ready(2.0);

        // The first pin of each order, then the second. A first rst_n returns the rate mode to reduced_power, so
        // only orders that begin with sys_rst_n run in both modes.
        for (int order = 0; order < 4; order++) begin
            first_port = order >= 2;
            second_port = order % 2 == 1;
            modes = first_port ? 2 : 1;
            for (int mode = 0; mode < modes; mode++) begin
                note($sformatf("%s then %s in %s", reset_name(first_port), reset_name(second_port),
                               rate_name(first_port ? logic'(mode == 1) : 1'b1)));
                for (int step = 0; step < PAIR_OFFSETS; step++) begin
                    reset_pair(first_port, second_port, first_port ? logic'(mode == 1) : 1'b1,
                               real'(step) * PAIR_STEP_NS);
                end
            end
        end

        $display("reset pairs: %0d pairs, %0d missed, cfg_ready after at most %0.1f ns (bound %0.0f ns), START answered after at most %0.3f us (bound %0.1f us)",
                 pairs_run, pair_misses, worst_ready_ns, READY_BOUND_NS, worst_answer_us, ANSWER_BOUND_US);
        if (pair_misses != 0) fail($sformatf("%0d of %0d reset pairs missed, the first: %s", pair_misses, pairs_run, first_miss));
    endtask

    // Run: configuration words at an engine reset

    // A sender that never waits for cfg_ready streams one-word MODE packets while rst_n is asserted at ten
    // phases of clk_sys, 1 to 19 ns after a rising edge. No word may be taken at an edge while rst_n is low.
    // The stream ends at the word on offer at the assertion, so the search after the release shows whether
    // that word was taken and applied. The reset mode (reduced_power, no pass limit) would run 16 or 13
    // reduced_power passes instead of one full_rate pass.
    localparam int CFG_PHASES = 10;
    localparam real CFG_PHASE_STEP_NS = 2.0;
    localparam int CFG_STREAM_WORDS = 16;

    bit port_watch = 1'b0;
    realtime watch_from = 0.0;
    int watch_ready_edges = 0;
    int watch_taken = 0;
    string watch_first = "";
    int cfg_misses = 0;
    string cfg_first_miss = "";

    // count the edges in rst_n at which cfg_ready is high, and the words taken there
    always @(posedge clk_sys) begin
        if (port_watch && !rst_n) begin
            if (cfg_ready) watch_ready_edges++;
            if (cfg_valid && cfg_ready) begin
                watch_taken++;
                if (watch_first == "") begin
                    watch_first = $sformatf("word %08x taken at the clk_sys edge %0.1f ns after the assertion", cfg_data,
                                            $realtime - watch_from);
                end
            end
        end
    end

    task automatic cfg_reset_at(input real phase_ns);
        int held;
        int kept;
        int trimmed;
        real length_ns;
        longint release_cycle;
        string step;
        length_ns = 200.0 + real'(random_below(61));
        step = $sformatf("rst_n asserted %0.1f ns after a clk_sys edge, held %0.0f ns", phase_ns, length_ns);
        fail_context = step;

        // stream MODE packets and assert rst_n while they flow
        for (int i = 0; i < CFG_STREAM_WORDS; i++) send_mode(1'b0, 3'd2, 8'd1);
        wait_taken(cfg_taken + 6, 5.0);
        @(posedge clk_sys);
        #(phase_ns);
        rst_n = 1'b0;
        model_engine_reset();
        watch_from = $realtime;
        watch_ready_edges = 0;
        watch_taken = 0;
        watch_first = "";
        port_watch = 1'b1;

        // Mark the first word not yet taken. A word taken at the edge before the assertion is retired only at
        // the next falling edge.
        held = cfg_take ? 1 : 0;
        if (cfg_queue.size() <= held + 3) fail("the MODE stream ended before the assertion");
        cfg_queue[held].mark = 1'b1;
        if (held == 0) cfg_mark = 1'b1;
        #(length_ns);

        // End the stream at the word now on offer, which is the held word unless words were taken in the
        // reset. Its mode is then the one that the next search shows.
        kept = cfg_take ? 2 : 1;
        trimmed = cfg_queue.size() - kept;
        while (cfg_queue.size() > kept) void'(cfg_queue.pop_back());
        cfg_pushed = cfg_pushed - longint'(trimmed);
        rst_n = 1'b1;
        release_cycle = sys_cycle;
        port_watch = 1'b0;

        // the held word must be the first one taken after the assertion, and only after the release
        wait_ready(2.0);
        wait_sent(2.0);
        if (watch_taken != 0 || watch_ready_edges != 0) begin
            cfg_misses++;
            if (cfg_first_miss == "") cfg_first_miss = $sformatf("%s: %s", step, watch_first);
            note($sformatf("MISS %s: cfg_ready high at %0d edges in the reset, %0d words taken, the first %s", step,
                           watch_ready_edges, watch_taken, watch_first));
        end else begin
            note($sformatf("%s: no word taken in the reset, the held word taken %0d clk_sys cycles after the release",
                           step, mark_cycle - release_cycle));
        end

        // The registers are back at their reset values, so search the strong store in the held word's mode.
        send_poly_words(strong_poly);
        send_thresh(strong_thresh[0], strong_thresh[1][7:0]);
        send_start(1'b0);
        expect_packet(renumbered(strong_full_1p, 8'h00));
        wait_results(search_timeout(1'b0, 1), "search after the reset");
        fail_context = "";
    endtask

    task automatic run_cfg_reset();
        load_strong();
        power_up();
        load_strong_store();
        for (int k = 0; k < CFG_PHASES; k++) cfg_reset_at(1.0 + real'(k) * CFG_PHASE_STEP_NS);
        if (cfg_misses != 0) fail($sformatf("words taken in rst_n at %0d of %0d phases, the first: %s", cfg_misses,
                                            CFG_PHASES, cfg_first_miss));
    endtask

    // Run: full count

    // A pass takes 10,254 clk_core cycles, as release 1.8 measured it.
    localparam real PASS_CYCLES = 10254.0;

    // Periods of the clk_core sources as simulated. Each half period is rounded to the 1 ps precision, which
    // makes clk_fast 0.8 ps short of its nominal period, so cycle counts are converted with these.
    real fast_simulated = 0.0;
    real safe_simulated = 0.0;

    task automatic time_source(input bit safe, output real period);
        realtime first;
        if (safe) @(posedge clk_safe);
        else @(posedge clk_fast);
        first = $realtime;
        repeat (1000) begin
            if (safe) @(posedge clk_safe);
            else @(posedge clk_fast);
        end
        period = ($realtime - first) / 1000.0;
    endtask

    // Count the sequencer's pass starts. Only the full-count run defines ACQ_PASS_PROBE, because the probe
    // names nets inside the top, which a flat netlist need not keep.
`ifdef ACQ_PASS_PROBE
    int pass_starts = 0;

    always @(posedge dut.pass_start) pass_starts++;
`endif

    // Count the passes started since first, once the engine is idle or the limit has passed. A pass after the
    // result counts too, although no packet shows it.
    task automatic passes_run(input int first, input real limit_us, output int count, output bit idle);
`ifdef ACQ_PASS_PROBE
        realtime limit;
        limit = $realtime + limit_us * 1000.0;
        settle();
        while (dut.busy && $realtime < limit) settle();
        idle = !dut.busy;
        count = pass_starts - first;
`else
        fail("the full_count run needs the sequencer probe, which the define ACQ_PASS_PROBE adds");
`endif
    endtask

    // pass starts so far
    function automatic int pass_count_now();
`ifdef ACQ_PASS_PROBE
        return pass_starts;
`else
        return 0;
`endif
    endfunction

    // check passes run and idle
    function automatic void check_passes(input string name, input int search, input int ran, input int passes,
                                         input bit idle);
        if (ran != passes) begin
            fail($sformatf("full search case %s: the sequencer ran %0d passes in search %0d, not %0d", name, ran,
                           search, passes));
        end
        if (!idle) fail($sformatf("full search case %s: the engine is still busy after search %0d", name, search));
    endfunction

    // Play a case of three searches on one store, of one pass, two passes and the full count, and time each
    // from its START word to its last result word. The full search must end within one pass interval of the
    // figure that the two short ones give.
    task automatic full_count_case(input string name);
        longint cycles[$];
        int runs[$];
        int first;
        int first_pass;
        int passes;
        int ran;
        bit idle;
        bit full_idle;
        logic rate;
        packet_t result;
        real scaled_us;
        real measured_us;
        real pass_us;
        real interval_cycles;
        real quantization;
        real period;
        longint interval;
        load_case(name);
        if (case_resets.size() != 0) fail({name, " pulses a reset, which this run does not play"});
        if (case_res.size() != 3) fail({name, " should hold three results"});
        rate = case_res[2][0][2];

        // check the passes that the case expects, one, two and the full count
        for (int k = 0; k < 3; k++) begin
            passes = k == 2 ? full_count(rate) : k + 1;
            if (int'(case_res[k][1][31:16]) != passes) begin
                fail($sformatf("full search case %s: search %0d runs %0d passes, not %0d", name, k,
                               case_res[k][1][31:16], passes));
            end
        end

        // send each search's packets, then its START word marked
        first = 0;
        foreach (case_cfg[i]) begin
            if (case_cfg[i].data[31:24] == START && case_cfg[i].last && (i == 0 || case_cfg[i - 1].last)) begin
                if (cycles.size() == 3) fail({name, " holds more than three START packets"});
                result = case_res[cycles.size()];
                for (int j = first; j < i; j++) send_word(case_cfg[j].data, case_cfg[j].last, 1'b0);
                wait_sent(400.0);
                wait_us(3.0);
                first_pass = pass_count_now();
                send_word(case_cfg[i].data, 1'b1, 1'b1);
                expect_packet(result);
                wait_results(search_timeout(rate, int'(result[1][31:16])), name);
                cycles.push_back(res_last_cycle - mark_cycle);
                note($sformatf("%s search of %0d passes: %0d clk_sys cycles, %0.3f us", rate ? "reduced_power" :
                               "full_rate", result[1][31:16], cycles[$], real'(cycles[$]) * SYS_PERIOD / 1000.0));

                // count the passes that the sequencer ran, up to two pass intervals past the result
                passes_run(first_pass, 2.0 * PASS_CYCLES * core_period(rate) / 1000.0, ran, idle);
                runs.push_back(ran);
                note($sformatf("sequencer ran %0d passes, %s", ran, idle ? "idle again" : "still busy"));

                // Check a short search's passes before the next START, which a pass too many would hold back.
                if (cycles.size() < 3) check_passes(name, cycles.size() - 1, ran, cycles.size(), idle);
                full_idle = idle;
                first = i + 1;
            end
        end
        if (cycles.size() != 3) fail($sformatf("%s holds %0d START packets, not three", name, cycles.size()));

        // check the latency against the figure scaled from one and two passes
        passes = full_count(rate);
        scaled_us = (real'(cycles[0]) + real'(passes - 1) * real'(cycles[1] - cycles[0])) * SYS_PERIOD / 1000.0;
        measured_us = real'(cycles[2]) * SYS_PERIOD / 1000.0;
        pass_us = PASS_CYCLES * core_period(rate) / 1000.0;
        $display("full count %s %0d passes %0.3f us, scaled %0.3f us, apart %0.3f us, pass interval %0.3f us",
                 rate ? "reduced_power" : "full_rate", passes, measured_us, scaled_us, measured_us - scaled_us,
                 pass_us);

        // Give the pass interval in clk_core cycles from the full search and the one-pass search, and the full
        // count of such intervals against 10,230 cycles a pass. Both times are whole clk_sys cycles, so the
        // interval is known to one clk_sys period over N - 1 passes. Only the figures are printed.
        period = rate ? safe_simulated : fast_simulated;
        if (period <= 0.0) fail("the clk_core source was not timed");
        interval_cycles = real'(cycles[2] - cycles[0]) * SYS_PERIOD / real'(passes - 1) / period;
        quantization = SYS_PERIOD / real'(passes - 1) / period;
        interval = longint'(interval_cycles);
        $display("full count %s cycles: pass interval %0d clk_core cycles (%0.3f at %0.4f ns, within %0.3f, one clk_sys period over %0d intervals), %0d passes %0d cycles, requirement %0d x 10,230 = %0d cycles, %0d apart",
                 rate ? "reduced_power" : "full_rate", interval, interval_cycles, period, quantization, passes - 1,
                 passes, longint'(passes) * interval, passes, passes * 10230,
                 longint'(passes) * interval - longint'(passes * 10230));
        if (measured_us - scaled_us > pass_us || scaled_us - measured_us > pass_us) begin
            fail($sformatf("full search took %0.3f us, more than a pass interval from the scaled %0.3f us",
                           measured_us, scaled_us));
        end

        // Check the full search's passes against the full count, ceil(1024 / L) in full_rate and
        // ceil(512 / L) in reduced_power.
        check_passes(name, 2, runs[2], passes, full_idle);
    endtask

    task automatic run_full_count();
        fork
            time_source(1'b0, fast_simulated);
            time_source(1'b1, safe_simulated);
        join_none
        power_up();
        full_count_case("full_count_full");
        both_resets(6);
        note("both resets pulsed");
        full_count_case("full_count_reduced");
    endtask

    // Run: past end

    // Play a reduced_power full search with its peak on hypothesis 2 and, in each partition's bins, a stronger
    // burst on hypothesis 258. At 40 lanes the last pass computes hypotheses 240 to 259, and those past 255 must
    // be neither stored nor detected. A stored copy would land on hypotheses 0 to 3 and move the peak.
    task automatic run_past_end();
        int step;
        load_case("past_end_reduced");
        if (case_res.size() != 1) fail("past_end_reduced should hold one result");
        if (!case_res[0][0][2] || int'(case_res[0][1][31:16]) != REDUCED_PASSES) begin
            fail($sformatf("past_end_reduced should run %0d reduced_power passes", REDUCED_PASSES));
        end
        power_up();
        send_words(case_cfg);
        expect_packet(case_res[0]);
        wait_results(400.0 + search_timeout(1'b1, REDUCED_PASSES), "past_end_reduced");
        step = pass_hypotheses(1'b1);
        $display("past end reduced_power %0d passes, the last on hypotheses %0d to %0d", REDUCED_PASSES,
                 (REDUCED_PASSES - 1) * step, REDUCED_PASSES * step - 1);
    endtask

    // Select the run and start the watchdog

    real watchdog_us = 8000.0;

    initial begin
        string name;
        string folder;
        int seed;
        if ($value$plusargs("test=%s", name)) test_name = name;
        if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
        if ($value$plusargs("cases=%s", folder)) case_folder = folder;
        if (random_state == 0) random_state = 32'h1;
        note("start");
        fork
            begin
                #(watchdog_us * 1000.0);
                fail($sformatf("watchdog after %0.0f us", watchdog_us));
            end
        join_none
        case (test_name)
            "workload": run_workload();
            "cases": run_cases();
            "live": run_live();
            "switch": run_switch();
            "switch_capture": begin
                load_strong();
                load_live();
                power_up();
                load_strong_store();
                switch_capture();
            end
            "resets": run_resets();
            "packets": run_packets();
            "search": run_search();
            "default_thresh": run_default_thresh();
            "full_count": run_full_count();
            "past_end": run_past_end();
            "reset_pairs": run_reset_pairs();
            "cfg_reset": run_cfg_reset();
            default: fail({"unknown test ", test_name});
        endcase
        wait_us(5.0);
        if (failures == 0 && expected.size() != 0) fail($sformatf("%0d expected packets never came", expected.size()));
        if (failures == 0 && cfg_taken + cfg_flushed + longint'(cfg_queue.size()) != cfg_pushed) begin
            fail($sformatf("%0d words sent, %0d taken and %0d dropped by the SoC reset", cfg_pushed, cfg_taken, cfg_flushed));
        end
        if (failures == 0 && default_missed_set + default_missed_clear != 0) begin
            fail($sformatf("default thresholds bit wrong in %0d of the %0d result packets that expect it set, and in %0d that expect it clear",
                           default_missed_set, default_set, default_missed_clear));
        end
        if (failures == 0) begin
            note($sformatf("%0d packets, %0d aborted, %0d configuration words taken", packets_seen, aborts_seen, cfg_taken));
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
