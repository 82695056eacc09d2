// Burwell-ACQ top testbench

`timescale 1ns/1ps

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
    logic [49:0] scan_in = 50'h0;
    logic [49:0] scan_out;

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
    int failures = 0;

    function automatic real now_us();
        return $realtime / 1000.0;
    endfunction

    function automatic void note(input string message);
        $display("[%10.3f us] %s: %s", now_us(), test_name, message);
    endfunction

    function automatic void fail(input string message);
        failures++;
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
    // it. A word offered at falling edge M is taken at the next rising edge when cfg_ready is high at M, since
    // cfg_ready only changes after a rising edge. Waiting tasks look 1 ns after a falling edge, when this
    // bookkeeping is done.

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

    function automatic void finish_packet();
        expect_t entry;
        packets_seen++;
        res_last_cycle = sys_cycle;
        res_last_time = $realtime;
        received.push_back(assembling);
        note($sformatf("result %s", show(assembling)));
        if (expected.size() == 0) begin
            fail($sformatf("unexpected result packet %s", show(assembling)));
            return;
        end
        entry = expected.pop_front();
        if (entry.cut != 0) begin
            fail($sformatf("packet %s ran whole, expected the abort word after %0d words", show(assembling), entry.cut));
        end else if (assembling != entry.words && !(entry.has_alternate && assembling == entry.alternate)) begin
            if (entry.has_alternate) begin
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

    always @(posedge clk_samp) begin
        samp_rise_before = samp_rise;
        samp_rise = $realtime;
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
        #(real'(cycles) * SYS_PERIOD);
        slot_strobe = 1'b0;
        note($sformatf("strobe for an aligned capture, toggle %0.2f ns inside its clk_samp interval", best_margin));
    endtask

    // Read stream and case files

    logic [35:0] stream_lines[STREAM_LINES];
    cfg_word_t case_cfg[$];
    packet_t case_res[$];
    packet_t case_alt[$];

    function automatic int read_stream(input string path);
        int count;
        for (int i = 0; i < STREAM_LINES; i++) stream_lines[i] = '1;
        $readmemh(path, stream_lines);
        count = 0;
        while (count < STREAM_LINES && stream_lines[count][35:33] == 3'b000) count++;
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
        folder = {"tests/cases/top/", name, "/"};
        count = read_stream({folder, "cfg.hex"});
        case_cfg.delete();
        for (int i = 0; i < count; i++) case_cfg.push_back({1'b0, stream_lines[i][32:0]});
        read_packets({folder, "res.hex"}, case_res);
        note($sformatf("case %s: %0d configuration words, %0d result packets", name, count, case_res.size()));
    endfunction

    function automatic void load_samples(input string name);
        string folder;
        folder = {"tests/cases/top/", name, "/"};
        read_packets({folder, "res_alt.hex"}, case_alt);
        if (case_alt.size() != case_res.size()) fail({name, ": res.hex and res_alt.hex differ in length"});
        for (int i = 0; i < SAMPLE_LINES; i++) sample_lines[i] = 9'h100;
        $readmemh({folder, "samp.hex"}, sample_lines);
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
        load_samples("live_full");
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
        per_pass = rate ? 16 : 8;
        passes = rate ? 16 : 32;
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
        return result;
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

    always @(posedge search_request) begin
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
            $display("FIGURE latency_full_us %0.3f", (real'(full_one) + 31.0 * real'(full_two - full_one)) * SYS_PERIOD / 1000.0);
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
        full_us = (real'(full_one) + 31.0 * real'(full_two - full_one)) * SYS_PERIOD / 1000.0;
        reduced_us = (real'(reduced_one) + 15.0 * real'(reduced_two - reduced_one)) * SYS_PERIOD / 1000.0;
        $display("FIGURE latency_full_us %0.3f", full_us);
        $display("FIGURE latency_reduced_us %0.3f", reduced_us);
        $display("FIGURE cycles %0d", longint'(core_cycles));
        if (full_two <= full_one || reduced_two <= reduced_one) fail("a second pass took no time");
    endtask

    // Run: cases

    task automatic run_cases();
        string names[10] = '{"boundary_full", "boundary_reduced", "early_energy", "malformed", "noburst",
                             "reduced_after_full", "saturate_full", "short_after_long", "weak", "window_refused"};
        power_up();
        foreach (names[i]) begin
            if (i != 0) begin
                both_resets(6);
                note("both resets pulsed");
            end
            load_case(names[i]);
            send_words(case_cfg);
            foreach (case_res[j]) expect_packet(case_res[j]);
            wait_results(1500.0, names[i]);
            note({names[i], " matches"});
        end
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

        // check the bench's search against the vector files first
        check_model("saturate_full");
        check_model("boundary_reduced");
        check_model("early_energy");
        check_model("weak");
        power_up();

        // search the early energy store over 8 passes with shift 3, which reaches hypothesis 63 in every bin
        load_case("early_energy");
        take_setup(case_cfg, setup, poly, thresh);
        send_words(setup);
        wait_sent(400.0);
        model_check_search(1'b0, 8'd8, 3'd3, poly, thresh);

        // search the strong store over 4 passes with shift 1
        load_case("strong_full_1p");
        take_setup(case_cfg, setup, poly, thresh);
        send_words(setup);
        wait_sent(400.0);
        model_check_search(1'b1, 8'd4, 3'd1, poly, thresh);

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

    // Select the run and start the watchdog

    real watchdog_us = 6000.0;

    initial begin
        string name;
        int seed;
        if ($value$plusargs("test=%s", name)) test_name = name;
        if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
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
            "resets": run_resets();
            "packets": run_packets();
            "search": run_search();
            default: fail({"unknown test ", test_name});
        endcase
        wait_us(5.0);
        if (failures == 0 && expected.size() != 0) fail($sformatf("%0d expected packets never came", expected.size()));
        if (failures == 0 && cfg_taken + cfg_flushed + longint'(cfg_queue.size()) != cfg_pushed) begin
            fail($sformatf("%0d words sent, %0d taken and %0d dropped by the SoC reset", cfg_pushed, cfg_taken, cfg_flushed));
        end
        if (failures == 0) begin
            note($sformatf("%0d packets, %0d aborted, %0d configuration words taken", packets_seen, aborts_seen, cfg_taken));
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
