// Clock mux path of burwell_acq

module mux_top (
    input  logic clk_fast,
    input  logic clk_safe,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic rst_n,
    input  logic select_safe,
    output logic clk_core_root,
    output logic active_fast,
    output logic active_safe
);

    logic clk_fast_root;
    logic clk_safe_root;
    logic clk_mux_out;

    acq_scan_clock_mux u_scan_mux_fast (
        .clk_in(clk_fast),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_fast_root)
    );

    acq_scan_clock_mux u_scan_mux_safe (
        .clk_in(clk_safe),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_safe_root)
    );

    acq_clock_mux u_clock_mux (
        .clk_fast(clk_fast_root),
        .clk_safe(clk_safe_root),
        .rst_n(rst_n),
        .select_safe(select_safe),
        .clk_out(clk_mux_out),
        .active_fast(active_fast),
        .active_safe(active_safe)
    );

    acq_scan_clock_mux u_scan_mux_core (
        .clk_in(clk_mux_out),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_core_root)
    );

endmodule
