// Four-state reset check

`timescale 1ns/1ps

// Chains of each partition copy, as the RTL takes them
`ifndef ACQ_CHAINS
`define ACQ_CHAINS 10
`endif

module reset_tb;

    localparam int SCAN_PORTS = 10 + 4 * `ACQ_CHAINS;
    localparam real FAST_PERIOD = 7.1428;
    localparam real SAFE_PERIOD = 16.2919;
    localparam real SAMP_PERIOD = 24.4379;
    localparam real SYS_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;

    // Hold each reset for ten periods of scan_clk, the slowest clock.
    localparam real RESET_TIME = 10 * SCAN_PERIOD;
    localparam real SETTLE_TIME = 2000.0;
    localparam int IN_RESET_EDGES = 12;
    localparam int SETTLED_EDGES = 200;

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

    // Clocks
    always #(FAST_PERIOD / 2) clk_fast = !clk_fast;
    always #(SAFE_PERIOD / 2) clk_safe = !clk_safe;
    always #(SAMP_PERIOD / 2) clk_samp = !clk_samp;
    always #(SYS_PERIOD / 2) clk_sys = !clk_sys;
    always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

    // Outputs under check
    localparam int OUTPUTS = 5;
    localparam string NAMES [OUTPUTS] = '{"cfg_ready", "res_valid", "res_last", "res_data", "scan_out"};

    int passed = 0;
    int failed = 0;

    function automatic logic [SCAN_PORTS-1:0] output_value(input int index);
        case (index)
            0: return SCAN_PORTS'(cfg_ready);
            1: return SCAN_PORTS'(res_valid);
            2: return SCAN_PORTS'(res_last);
            3: return SCAN_PORTS'(res_data);
            default: return scan_out;
        endcase
    endfunction

    function automatic int output_width(input int index);
        case (index)
            3: return 32;
            4: return SCAN_PORTS;
            default: return 1;
        endcase
    endfunction

    function automatic string show(input int index, input logic [SCAN_PORTS-1:0] value);
        case (output_width(index))
            1: return $sformatf("%b", value[0]);
            32: return $sformatf("%h", value[31:0]);
            default: return $sformatf("%h", value);
        endcase
    endfunction

    function automatic logic unknown(input int index, input logic [SCAN_PORTS-1:0] value);
        case (output_width(index))
            1: return $isunknown(value[0]);
            32: return $isunknown(value[31:0]);
            default: return $isunknown(value);
        endcase
    endfunction

    // Sample the outputs on clk_sys edges and judge each one
    task automatic sample_outputs(input string window, input int edges);
        int unknown_count [OUTPUTS];
        realtime first_unknown [OUTPUTS];
        logic [SCAN_PORTS-1:0] last_value [OUTPUTS];
        logic [SCAN_PORTS-1:0] value;

        $display("[%0t] %s: sampling %0d clk_sys edges", $realtime, window, edges);
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown_count[index] = 0;
            first_unknown[index] = 0.0;
        end

        // Read after the edge so that every output has taken its new value
        repeat (edges) begin
            @(posedge clk_sys);
            #1;
            for (int index = 0; index < OUTPUTS; index++) begin
                value = output_value(index);
                last_value[index] = value;
                if (unknown(index, value)) begin
                    if (unknown_count[index] == 0) first_unknown[index] = $realtime;
                    unknown_count[index]++;
                end
            end
        end

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown_count[index] == 0) begin
                passed++;
                $display("  PASS %s = %s, known on all %0d edges", NAMES[index],
                         show(index, last_value[index]), edges);
            end else begin
                failed++;
                $display("  FAIL %s = %s, unknown on %0d of %0d edges, first at %0t", NAMES[index],
                         show(index, last_value[index]), unknown_count[index], edges, first_unknown[index]);
                $error("%s: %s unknown", window, NAMES[index]);
            end
        end
    endtask

    // Hold one or both resets and check inside and after the pulse
    task automatic pulse(input string name, input logic engine, input logic stream);
        $display("[%0t] asserting %s", $realtime, name);
        if (engine) rst_n = 1'b0;
        if (stream) sys_rst_n = 1'b0;
        #(RESET_TIME - (IN_RESET_EDGES + 1) * SYS_PERIOD);
        sample_outputs({name, " held"}, IN_RESET_EDGES);
        @(negedge clk_samp);

        $display("[%0t] releasing %s", $realtime, name);
        rst_n = 1'b1;
        sys_rst_n = 1'b1;
        #(SETTLE_TIME);
        sample_outputs({name, " released"}, SETTLED_EDGES);
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // Confirm a four-state start
        #1;
        if ($isunknown(res_valid) && $isunknown(cfg_ready)) begin
            passed++;
            $display("[%0t] outputs unknown before reset, the run is four-state", $realtime);
        end else begin
            failed++;
            $display("  FAIL outputs known before any reset (cfg_ready %b, res_valid %b), the run is not four-state",
                     cfg_ready, res_valid);
            $error("registers did not start unknown");
        end

        // Pulse both resets together
        pulse("rst_n and sys_rst_n", 1'b1, 1'b1);

        // Pulse each reset alone
        pulse("sys_rst_n alone", 1'b0, 1'b1);
        pulse("rst_n alone", 1'b1, 1'b0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
