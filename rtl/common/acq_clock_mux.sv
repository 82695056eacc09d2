// Glitch-free clock mux

module acq_clock_mux (
    input  logic clk_fast,
    input  logic clk_safe,
    input  logic rst_n,
    input  logic select_safe,
    output logic clk_out,
    output logic active_fast,
    output logic active_safe
);

    logic fast_stage1;
    logic fast_stage2;
    logic safe_stage1;
    logic safe_stage2;
    logic fast_n;
    logic safe_n;

    // Change each enable on the falling edge of its own source, and only
    // after the other enable is off, so no output phase is cut short.

    // Synchronize the fast enable
    always_ff @(negedge clk_fast or negedge rst_n) begin
        if (!rst_n) begin
            fast_stage1 <= 1'b0;
            fast_stage2 <= 1'b0;
        end else begin
            fast_stage1 <= !select_safe && !safe_stage2;
            fast_stage2 <= fast_stage1;
        end
    end

    // Synchronize the safe enable
    always_ff @(negedge clk_safe or negedge rst_n) begin
        if (!rst_n) begin
            safe_stage1 <= 1'b0;
            safe_stage2 <= 1'b0;
        end else begin
            safe_stage1 <= select_safe && !fast_stage2;
            safe_stage2 <= safe_stage1;
        end
    end

    assign active_fast = fast_stage2;
    assign active_safe = safe_stage2;

    // Gate the sources, NAND-NAND
    sg13g2_nand2_1 u_gate_fast (
        .A(clk_fast),
        .B(fast_stage2),
        .Y(fast_n)
    );

    sg13g2_nand2_1 u_gate_safe (
        .A(clk_safe),
        .B(safe_stage2),
        .Y(safe_n)
    );

    sg13g2_nand2_1 u_gate_out (
        .A(fast_n),
        .B(safe_n),
        .Y(clk_out)
    );

endmodule
