// Scan clock test mux

module acq_scan_clock_mux (
    input  logic clk_in,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic clk_out
);

    logic mode_n;
    logic func_n;
    logic scan_n;

    // Keep the NAND-NAND form so that rise and fall delays cancel and the
    // duty cycle of clk_fast survives the mux.
    sg13g2_inv_1 u_mode_inv (
        .A(scan_mode),
        .Y(mode_n)
    );

    sg13g2_nand2_1 u_gate_func (
        .A(clk_in),
        .B(mode_n),
        .Y(func_n)
    );

    sg13g2_nand2_1 u_gate_scan (
        .A(scan_clk),
        .B(scan_mode),
        .Y(scan_n)
    );

    sg13g2_nand2_1 u_gate_out (
        .A(func_n),
        .B(scan_n),
        .Y(clk_out)
    );

endmodule
