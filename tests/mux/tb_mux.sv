// Clock mux gate-level testbench

`timescale 1ns / 1ps

module tb_mux;

    localparam real FAST_PERIOD = 7.1428;
    localparam real SAFE_PERIOD = 16.2919;
    localparam real FAST_HALF = FAST_PERIOD / 2.0;
    localparam real SAFE_HALF = SAFE_PERIOD / 2.0;
    localparam real PHASE_LIMIT = 3.5;
    localparam real GLITCH_LIMIT = 1.0;
    localparam real SWITCH_TIMEOUT = 500.0;

    // A switch ends at the first rising edge of the new source on
    // clk_core_root. It waits for two falling edges of the old source to clear
    // the old enable, two of the new source to set the new enable, and half a
    // new period to that rising edge. The select, enable and clock path delays
    // add about 1 ns at the slow corner. The allowance is twice that, and a
    // lost synchronizer cycle adds at least 7.14 ns.
    localparam real SWITCH_ALLOWANCE = 2.0;
    localparam real TO_SAFE_BOUND = 2.0 * FAST_PERIOD + 2.5 * SAFE_PERIOD + SWITCH_ALLOWANCE;
    localparam real TO_FAST_BOUND = 2.0 * SAFE_PERIOD + 2.5 * FAST_PERIOD + SWITCH_ALLOWANCE;

    logic clk_fast = 1'b0;
    logic clk_safe = 1'b0;
    logic rst_n = 1'b0;
    logic select_safe = 1'b1;
    wire  clk_core_root;
    wire  active_fast;
    wire  active_safe;

    mux_top u_dut (
        .clk_fast(clk_fast),
        .clk_safe(clk_safe),
        .scan_clk(1'b0),
        .scan_mode(1'b0),
        .rst_n(rst_n),
        .select_safe(select_safe),
        .clk_core_root(clk_core_root),
        .active_fast(active_fast),
        .active_safe(active_safe)
    );

    string sdf_file;
    string corner = "none";
    integer seed = 1;
    integer switches = 200;

    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            $display("MUX FAIL no SDF file given (+sdf=FILE)");
            $finish;
        end
        void'($value$plusargs("corner=%s", corner));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("switches=%d", switches));
        $display("MUX corner %s seed %0d switches %0d each way", corner, seed, switches);
        $sdf_annotate(sdf_file, u_dut);
    end

    // Start both sources at random phases
    real fast_offset;
    real safe_offset;
    initial begin
        #0.001;
        fast_offset = ($unsigned($random(seed)) % 7142) / 1000.0;
        safe_offset = ($unsigned($random(seed)) % 16291) / 1000.0;
        #(fast_offset);
        forever #(FAST_HALF) clk_fast = !clk_fast;
    end
    initial begin
        #0.001;
        #(safe_offset);
        forever #(SAFE_HALF) clk_safe = !clk_safe;
    end

    // Measure every output phase
    logic measuring = 1'b0;
    real last_edge = -1.0;
    real shortest_high = 1.0e9;
    real shortest_low = 1.0e9;
    integer phases = 0;
    integer short_phases = 0;
    integer glitches = 0;
    integer unknowns = 0;

    always @(clk_core_root) begin
        if (measuring) begin
            if (clk_core_root !== 1'b0 && clk_core_root !== 1'b1) begin
                unknowns = unknowns + 1;
                if (unknowns <= 5)
                    $display("MUX FAIL clk_core_root unknown at %.3f ns", $realtime);
            end else if (last_edge >= 0.0) begin
                check_phase(clk_core_root ? 1'b0 : 1'b1, $realtime - last_edge);
            end
            last_edge = $realtime;
        end
    end

    task automatic check_phase(input logic high, input real width);
        phases = phases + 1;
        if (high && width < shortest_high)
            shortest_high = width;
        if (!high && width < shortest_low)
            shortest_low = width;
        if (width < GLITCH_LIMIT) begin
            glitches = glitches + 1;
            if (glitches <= 5)
                $display("MUX FAIL glitch, %s phase of %.4f ns ending at %.3f ns",
                         high ? "high" : "low", width, $realtime);
        end else if (width < PHASE_LIMIT) begin
            short_phases = short_phases + 1;
            if (short_phases <= 5)
                $display("MUX FAIL short %s phase of %.4f ns ending at %.3f ns",
                         high ? "high" : "low", width, $realtime);
        end
    endtask

    // Record the pin to output delay while clk_fast is selected
    real fast_rise;
    real fast_fall;
    real rise_delay = 0.0;
    real fall_delay = 0.0;
    always @(posedge clk_fast) fast_rise = $realtime;
    always @(negedge clk_fast) fast_fall = $realtime;
    always @(posedge clk_core_root) if (measuring && active_fast && !select_safe) rise_delay = $realtime - fast_rise;
    always @(negedge clk_core_root) if (measuring && active_fast && !select_safe) fall_delay = $realtime - fast_fall;

    // Wait for the new enable, then for the next rising edge of clk_core_root
    logic switched;
    task automatic wait_switch(output logic done);
        switched = 1'b0;
        fork
            begin
                wait (select_safe ? (active_safe === 1'b1 && active_fast === 1'b0)
                                  : (active_fast === 1'b1 && active_safe === 1'b0));
                @(posedge clk_core_root);
                switched = 1'b1;
            end
            #(SWITCH_TIMEOUT);
        join_any
        disable fork;
        done = switched;
    endtask

    // Keep the shortest, total and longest switch time of each direction
    integer switch_count[2] = '{0, 0};
    integer over_bound[2] = '{0, 0};
    real switch_shortest[2] = '{1.0e9, 1.0e9};
    real switch_total[2] = '{0.0, 0.0};
    real switch_longest[2] = '{0.0, 0.0};

    task automatic record_switch(input logic safe_target, input real duration);
        real bound;
        bound = safe_target ? TO_SAFE_BOUND : TO_FAST_BOUND;
        switch_count[safe_target] = switch_count[safe_target] + 1;
        switch_total[safe_target] = switch_total[safe_target] + duration;
        if (duration < switch_shortest[safe_target])
            switch_shortest[safe_target] = duration;
        if (duration > switch_longest[safe_target])
            switch_longest[safe_target] = duration;
        if (duration > bound) begin
            over_bound[safe_target] = over_bound[safe_target] + 1;
            if (over_bound[safe_target] <= 5)
                $display("MUX FAIL switch time to %s of %.3f ns ending at %.3f ns, bound %.3f ns",
                         safe_target ? "clk_safe" : "clk_fast", duration, $realtime, bound);
        end
    endtask

    // Print one direction in ns and in cycles of each source
    task automatic report_switches(input logic safe_target);
        string target;
        real mean;
        target = safe_target ? "clk_safe" : "clk_fast";
        mean = switch_count[safe_target] > 0 ? switch_total[safe_target] / switch_count[safe_target] : 0.0;
        $display("MUX switch to %s ns min %.3f mean %.3f max %.3f bound %.3f over %0d of %0d", target,
                 switch_shortest[safe_target], mean, switch_longest[safe_target],
                 safe_target ? TO_SAFE_BOUND : TO_FAST_BOUND, over_bound[safe_target], switch_count[safe_target]);
        $display("MUX switch to %s clk_fast cycles min %.3f mean %.3f max %.3f", target,
                 switch_shortest[safe_target] / FAST_PERIOD, mean / FAST_PERIOD, switch_longest[safe_target] / FAST_PERIOD);
        $display("MUX switch to %s clk_safe cycles min %.3f mean %.3f max %.3f", target,
                 switch_shortest[safe_target] / SAFE_PERIOD, mean / SAFE_PERIOD, switch_longest[safe_target] / SAFE_PERIOD);
    endtask

    // Switch back and forth at random times
    integer to_fast = 0;
    integer to_safe = 0;
    integer timeouts = 0;
    logic done;
    real pause;
    real select_time;
    integer failures;
    integer switch_failures;
    initial begin
        #0.002;
        #(50.0 + ($unsigned($random(seed)) % 20000) / 1000.0);
        rst_n = 1'b1;
        wait_switch(done);
        if (!done) begin
            $display("MUX FAIL clk_safe not selected after reset");
            timeouts = timeouts + 1;
        end
        measuring = 1'b1;

        while (timeouts == 0 && (to_fast < switches || to_safe < switches)) begin
            pause = ($unsigned($random(seed)) % 60000) / 1000.0;
            #(pause);
            select_safe = !select_safe;
            select_time = $realtime;
            if (select_safe)
                to_safe = to_safe + 1;
            else
                to_fast = to_fast + 1;
            wait_switch(done);
            if (done)
                record_switch(select_safe, $realtime - select_time);
            else begin
                $display("MUX FAIL switch %0d to %s did not end within %.0f ns", to_fast + to_safe,
                         select_safe ? "clk_safe" : "clk_fast", SWITCH_TIMEOUT);
                timeouts = timeouts + 1;
            end
            if ((to_fast + to_safe) % 100 == 0)
                $display("MUX %0d switches at %.1f ns", to_fast + to_safe, $realtime);
        end

        // Measure the last source for a while
        #(20.0 * 2.0 * SAFE_HALF);
        measuring = 1'b0;

        $display("MUX path delay %s rise ns %.4f fall ns %.4f", corner, rise_delay, fall_delay);
        $display("MUX shortest high phase ns %.4f low phase ns %.4f", shortest_high, shortest_low);
        $display("MUX shortest phase ns %.4f %s", shortest_high < shortest_low ? shortest_high : shortest_low, corner);
        $display("MUX %0d phases, %0d to clk_fast, %0d to clk_safe, %0d short, %0d glitches, %0d unknown",
                 phases, to_fast, to_safe, short_phases, glitches, unknowns);
        failures = short_phases + glitches + unknowns + timeouts;
        if (rise_delay < 0.05 || fall_delay < 0.05) begin
            $display("MUX FAIL path delay under 50 ps, so the SDF was not applied");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("MUX PASS %s", corner);
        else
            $display("MUX FAIL %s", corner);

        // Judge the switch times on their own
        report_switches(1'b1);
        report_switches(1'b0);
        switch_failures = over_bound[0] + over_bound[1];
        if (switch_count[0] < switches || switch_count[1] < switches) begin
            $display("MUX FAIL only %0d switches to clk_fast and %0d to clk_safe were timed, of %0d each",
                     switch_count[0], switch_count[1], switches);
            switch_failures = switch_failures + 1;
        end
        if (switch_failures == 0)
            $display("MUX switch time PASS %s", corner);
        else
            $display("MUX switch time FAIL %s", corner);
        $finish;
    end

endmodule
