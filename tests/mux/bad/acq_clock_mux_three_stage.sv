// Clock mux with three-stage synchronizers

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
    logic fast_stage3;
    logic safe_stage1;
    logic safe_stage2;
    logic safe_stage3;
    logic fast_n;
    logic safe_n;

    // Take one more falling edge of each source than the design does, so
    // every switch lasts one cycle of each source longer.

    // fast enable
    always_ff @(negedge clk_fast or negedge rst_n) begin
        if (!rst_n) begin
            fast_stage1 <= 1'b0;
            fast_stage2 <= 1'b0;
            fast_stage3 <= 1'b0;
        end else begin
            fast_stage1 <= !select_safe && !safe_stage3;
            fast_stage2 <= fast_stage1;
            fast_stage3 <= fast_stage2;
        end
    end

    // safe enable
    always_ff @(negedge clk_safe or negedge rst_n) begin
        if (!rst_n) begin
            safe_stage1 <= 1'b0;
            safe_stage2 <= 1'b0;
            safe_stage3 <= 1'b0;
        end else begin
            safe_stage1 <= select_safe && !fast_stage3;
            safe_stage2 <= safe_stage1;
            safe_stage3 <= safe_stage2;
        end
    end

    assign active_fast = fast_stage3;
    assign active_safe = safe_stage3;

    // NAND-NAND output stage
    sg13g2_nand2_1 u_gate_fast (
        .A(clk_fast),
        .B(fast_stage3),
        .Y(fast_n)
    );

    sg13g2_nand2_1 u_gate_safe (
        .A(clk_safe),
        .B(safe_stage3),
        .Y(safe_n)
    );

    sg13g2_nand2_1 u_gate_out (
        .A(fast_n),
        .B(safe_n),
        .Y(clk_out)
    );

endmodule
