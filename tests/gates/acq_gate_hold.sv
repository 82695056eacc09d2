// Hold check of one clock gate's register group

// At each rising edge of the gate's input clock, while the gate is closed
// (enable and test enable low before the edge, which is what the gate's latch
// holds), every live register of the group must have D equal to Q: the
// ungated register would have kept its value too. Registers that the
// specification declares dead in that cycle are left out by 'live'.
//
// It also counts the cycles in which the gate is open, inside a window
// given as +gate_from_ns and +gate_to_ns (the whole run without them), and
// prints one line at the end:
//   GATE <instance> open <n> of <cycles> cycles
module acq_gate_hold #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             enable,
    input logic             test_enable,
    input logic [WIDTH-1:0] live,
    input logic [WIDTH-1:0] d,
    input logic [WIDTH-1:0] q
);

    real        from_ns;
    real        to_ns;
    longint     cycles;
    longint     open_cycles;
    longint     misses;

    initial begin
        if (!$value$plusargs("gate_from_ns=%f", from_ns)) from_ns = 0.0;
        if (!$value$plusargs("gate_to_ns=%f", to_ns)) to_ns = 1.0e18;
        cycles = 0;
        open_cycles = 0;
        misses = 0;
    end

    always @(posedge clk) begin
        if (enable === 1'b0 && test_enable === 1'b0 && ((d ^ q) & live) !== '0) begin
            misses = misses + 1;
            if (misses <= 5) begin
                $error("GATE %m closed while live registers change: d^q&live = %h", (d ^ q) & live);
            end
        end
        if ($realtime >= from_ns && $realtime < to_ns) begin
            cycles = cycles + 1;
            if (enable !== 1'b0 || test_enable !== 1'b0) open_cycles = open_cycles + 1;
        end
    end

    final begin
        $display("GATE %m open %0d of %0d cycles, %0d misses", open_cycles, cycles, misses);
    end

endmodule
