// Code phase and carrier prediction

module acq_predict (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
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

    // Count the steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= '0;
            epoch <= '0;
        end else if (start) begin
            running <= 1'b1;
            step <= '0;
            epoch <= epoch_count;
        end else if (running) begin
            step <= step + 5'd1;
            if (step == 5'd15) begin
                running <= 1'b0;
            end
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
    always_ff @(posedge clk or negedge rst_n) begin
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
            if (multiply_issue) begin
                operand_a <= multiply_a;
                operand_b <= multiply_b;
            end
            for (int k = 0; k < 4; k++) begin
                partial[k] <= (operand_a * 32'(operand_b[4*k +: 4])) << (4 * k);
            end
            pair_low <= partial[0] + partial[1];
            pair_high <= partial[2] + partial[3];
            product <= pair_low + pair_high;
        end
    end

    // Collect the products of steps 0 to 2 and 6
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_t <= '0;
            c2_t <= '0;
            d1_t <= '0;
            c2_t_t <= '0;
        end else if (running) begin
            case (step)
                5'(MultiplyLatency):     c1_t <= product;
                5'(MultiplyLatency + 1): c2_t <= product;
                5'(MultiplyLatency + 2): d1_t <= product;
                5'(MultiplyLatency + 6): c2_t_t <= product;
                default: ;
            endcase
        end
    end

    // Form the window start and carrier word
    // Round by adding bit 15 to c >>> 16, which equals (c + 0x8000) >>> 16
    // without a 33-bit add.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_partial <= '0;
            phase_high <= '0;
            window <= '0;
            carrier <= '0;
        end else if (running) begin
            phase_partial <= poly_c0 + c1_t;
            carrier <= poly_d0 + d1_t;
            if (step == 5'd11) begin
                phase_high <= 17'((phase_partial + c2_t_t) >> 15);
            end
            window <= 17'(signed'(phase_high[16:1])) + 17'(phase_high[0]) - 17'sd64;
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
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            window_ok <= 1'b0;
            window_start <= '0;
            for (int k = 0; k < 4; k++) begin
                nco_base[k] <= '0;
                first_bin[k] <= '0;
            end
        end else begin
            done <= running && (step == 5'd15);
            if (running && (step == 5'd14)) begin
                window_ok <= (window >= 17'sd0) && (window <= 17'(WindowLast));
                window_start <= window[13:0];
                for (int k = 0; k < 4; k++) begin
                    nco_base[k] <= carrier + bin_offset[k];
                    first_bin[k] <= rate_mode ? 4'(4 + 2 * k) : 4'(4 * k);
                end
            end
        end
    end

endmodule
