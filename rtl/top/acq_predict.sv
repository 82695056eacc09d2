// Code phase and carrier prediction

module acq_predict (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        scan_en,
    input  logic [15:0] epoch_count,
    input  logic        rate_mode,
    input  logic [31:0] poly_c0,
    input  logic [31:0] poly_c1,
    input  logic [31:0] poly_c2,
    input  logic [31:0] poly_d0,
    input  logic [31:0] poly_d1,
    output logic        done,
    output logic        window_ok,
    output logic [13:0] window_start,
    output logic [31:0] nco_base [4],
    output logic [3:0]  first_bin [4]
);

    localparam int unsigned MultiplyLatency = 4;
    localparam int signed BinStep = 52480;
    localparam int signed WindowLast = 6026;

    logic [4:0]  step;
    logic        running;
    logic [15:0] epoch;

    logic [31:0] multiply_a;
    logic [15:0] multiply_b;
    logic        multiply_issue;
    logic [31:0] operand_a;
    logic [15:0] operand_b;
    logic [31:0] partial [4];
    logic [31:0] pair_low;
    logic [31:0] pair_high;
    logic [31:0] product;

    logic [31:0] c1_t;
    logic [31:0] c2_t;
    logic [31:0] d1_t;
    logic [31:0] c2_t_t;
    logic [31:0] phase_partial;
    logic [16:0] phase_high;
    logic signed [16:0] window;
    logic [31:0] carrier;
    logic signed [31:0] bin_offset [4];

    logic [1:0]  drain_stage;
    logic        draining;
    logic        predict_enable;
    logic        predict_clk;

    logic        running_next;
    logic [4:0]  step_next;
    logic [15:0] epoch_next;
    logic [31:0] operand_a_next;
    logic [15:0] operand_b_next;
    logic [31:0] partial_next [4];
    logic [31:0] pair_low_next;
    logic [31:0] pair_high_next;
    logic [31:0] product_next;
    logic [31:0] c1_t_next;
    logic [31:0] c2_t_next;
    logic [31:0] d1_t_next;
    logic [31:0] c2_t_t_next;
    logic [31:0] phase_partial_next;
    logic [16:0] phase_high_next;
    logic signed [16:0] window_next;
    logic [31:0] carrier_next;
    logic        done_next;
    logic        window_ok_next;
    logic [13:0] window_start_next;
    logic [31:0] nco_base_next [4];
    logic [3:0]  first_bin_next [4];

    // Gate the whole unit. It works from the start pulse through its 16
    // steps, and the multiplier pipeline drains for three cycles after the
    // last step. The gate is also open in reset, so that its registers see
    // clock edges while their reset is low.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_stage <= '0;
            draining <= 1'b0;
        end else begin
            drain_stage <= {drain_stage[0], running};
            draining <= running || (|drain_stage);
        end
    end

    assign predict_enable = start || running || draining || !rst_n;

    acq_clock_gate u_gate_predict (
        .clk         (clk),
        .enable      (predict_enable),
        .test_enable (scan_en),
        .gclk        (predict_clk)
    );

    // Count the steps
    always_comb begin
        running_next = running;
        step_next = step;
        epoch_next = epoch;
        if (start) begin
            running_next = 1'b1;
            step_next = '0;
            epoch_next = epoch_count;
        end else if (running) begin
            step_next = step + 5'd1;
            if (step == 5'd15) begin
                running_next = 1'b0;
            end
        end
    end

    always_ff @(posedge predict_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= '0;
            epoch <= '0;
        end else begin
            running <= running_next;
            step <= step_next;
            epoch <= epoch_next;
        end
    end

    // Feed c1*t, c2*t, d1*t, then (c2*t)*t
    always_comb begin
        multiply_issue = running;
        multiply_b = epoch;
        case (step)
            5'd0:    multiply_a = poly_c1;
            5'd1:    multiply_a = poly_c2;
            5'd2:    multiply_a = poly_d1;
            default: multiply_a = c2_t;
        endcase
    end

    // Keep only the low 32 bits of each product, which is all the
    // wrapped polynomial needs, so t can be treated as unsigned.
    always_comb begin
        operand_a_next = multiply_issue ? multiply_a : operand_a;
        operand_b_next = multiply_issue ? multiply_b : operand_b;
        for (int k = 0; k < 4; k++) begin
            partial_next[k] = (operand_a * 32'(operand_b[4*k +: 4])) << (4 * k);
        end
        pair_low_next = partial[0] + partial[1];
        pair_high_next = partial[2] + partial[3];
        product_next = pair_low + pair_high;
    end

    always_ff @(posedge predict_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= '0;
            operand_b <= '0;
            for (int k = 0; k < 4; k++) begin
                partial[k] <= '0;
            end
            pair_low <= '0;
            pair_high <= '0;
            product <= '0;
        end else begin
            operand_a <= operand_a_next;
            operand_b <= operand_b_next;
            for (int k = 0; k < 4; k++) begin
                partial[k] <= partial_next[k];
            end
            pair_low <= pair_low_next;
            pair_high <= pair_high_next;
            product <= product_next;
        end
    end

    // Collect the products of steps 0 to 2 and 6
    always_comb begin
        c1_t_next = c1_t;
        c2_t_next = c2_t;
        d1_t_next = d1_t;
        c2_t_t_next = c2_t_t;
        if (running) begin
            case (step)
                5'(MultiplyLatency):     c1_t_next = product;
                5'(MultiplyLatency + 1): c2_t_next = product;
                5'(MultiplyLatency + 2): d1_t_next = product;
                5'(MultiplyLatency + 6): c2_t_t_next = product;
                default: ;
            endcase
        end
    end

    always_ff @(posedge predict_clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_t <= '0;
            c2_t <= '0;
            d1_t <= '0;
            c2_t_t <= '0;
        end else begin
            c1_t <= c1_t_next;
            c2_t <= c2_t_next;
            d1_t <= d1_t_next;
            c2_t_t <= c2_t_t_next;
        end
    end

    // Form the window start and carrier word
    // Round by adding bit 15 to c >>> 16, which equals (c + 0x8000) >>> 16
    // without a 33-bit add.
    always_comb begin
        phase_partial_next = phase_partial;
        phase_high_next = phase_high;
        window_next = window;
        carrier_next = carrier;
        if (running) begin
            phase_partial_next = poly_c0 + c1_t;
            carrier_next = poly_d0 + d1_t;
            if (step == 5'd11) begin
                phase_high_next = 17'((phase_partial + c2_t_t) >> 15);
            end
            window_next = 17'(signed'(phase_high[16:1])) + 17'(phase_high[0]) - 17'sd64;
        end
    end

    always_ff @(posedge predict_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_partial <= '0;
            phase_high <= '0;
            window <= '0;
            carrier <= '0;
        end else begin
            phase_partial <= phase_partial_next;
            phase_high <= phase_high_next;
            window <= window_next;
            carrier <= carrier_next;
        end
    end

    // Offset slot 0 of each partition by (2b - 15) * 52480
    always_comb begin
        if (rate_mode) begin
            bin_offset[0] = -7 * BinStep;
            bin_offset[1] = -3 * BinStep;
            bin_offset[2] = 1 * BinStep;
            bin_offset[3] = 5 * BinStep;
        end else begin
            bin_offset[0] = -15 * BinStep;
            bin_offset[1] = -7 * BinStep;
            bin_offset[2] = 1 * BinStep;
            bin_offset[3] = 9 * BinStep;
        end
    end

    // Check the window and hold the results
    always_comb begin
        done_next = running && (step == 5'd15);
        window_ok_next = window_ok;
        window_start_next = window_start;
        for (int k = 0; k < 4; k++) begin
            nco_base_next[k] = nco_base[k];
            first_bin_next[k] = first_bin[k];
        end
        if (running && (step == 5'd14)) begin
            window_ok_next = (window >= 17'sd0) && (window <= 17'(WindowLast));
            window_start_next = window[13:0];
            for (int k = 0; k < 4; k++) begin
                nco_base_next[k] = carrier + bin_offset[k];
                first_bin_next[k] = rate_mode ? 4'(4 + 2 * k) : 4'(4 * k);
            end
        end
    end

    always_ff @(posedge predict_clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            window_ok <= 1'b0;
            window_start <= '0;
            for (int k = 0; k < 4; k++) begin
                nco_base[k] <= '0;
                first_bin[k] <= '0;
            end
        end else begin
            done <= done_next;
            window_ok <= window_ok_next;
            window_start <= window_start_next;
            for (int k = 0; k < 4; k++) begin
                nco_base[k] <= nco_base_next[k];
                first_bin[k] <= first_bin_next[k];
            end
        end
    end

endmodule
