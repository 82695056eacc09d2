// Clock gate

// One latch-based integrated clock gate of the kit. The latch is open while
// clk is low and closes at its rising edge, so an enable from a flop of the
// same clock, changed at one edge, decides the next. test_enable takes the
// gate open in scan shift, so that every gated flop shifts.
module acq_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
