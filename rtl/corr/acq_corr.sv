// Correlator partition

// Lane count of a partition, 32 unless the product's design file sets it
`ifndef ACQ_LANES
`define ACQ_LANES 32
`endif
// Scan chains of a partition, 10 unless the product's design file sets it
`ifndef ACQ_CHAINS
`define ACQ_CHAINS 10
`endif

module acq_corr #(
    parameter int LANES = `ACQ_LANES,
    parameter int CHAINS = `ACQ_CHAINS
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [31:0] srch_nco_base,
    input  logic [3:0]  srch_first_bin,
    input  logic        srch_rate_mode,
    input  logic [5:0]  srch_pass_count,
    input  logic [2:0]  srch_store_shift,
    input  logic [7:0]  bc_samp,
    input  logic        bc_samp_valid,
    input  logic        bc_samp_last,
    input  logic        bc_code,
    input  logic        bc_code_valid,
    input  logic        bc_pass_start,
    input  logic [5:0]  bc_pass_index,
    input  logic [7:0]  det_gpeak_hyp,
    input  logic [3:0]  det_gpeak_bin,
    input  logic        det_sweep_start,
    output logic        det_peak_valid,
    output logic [31:0] det_peak_mag,
    output logic [7:0]  det_peak_hyp,
    output logic [3:0]  det_peak_bin,
    output logic        det_runner_done,
    output logic        det_runner_found,
    output logic [31:0] det_runner_mag,
    output logic [7:0]  det_runner_hyp,
    output logic [3:0]  det_runner_bin,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [CHAINS-1:0] scan_out
);

    localparam int GroupLanes = LANES / 4;

    logic [31:0]        nco_base;
    logic [3:0]         first_bin;
    logic               rate_mode;
    logic [5:0]         pass_count;
    logic [2:0]         store_shift;
    logic [7:0]         samp;
    logic               samp_valid;
    logic               samp_last;
    logic               code;
    logic               code_valid;
    logic               pass_start;
    logic [5:0]         pass_index;
    logic [7:0]         gpeak_hyp;
    logic [3:0]         gpeak_bin;
    logic               sweep_start;

    logic [10:0]        pass_base;
    logic               pass_final;
    logic [10:0]        end_base;
    logic               end_final;
    logic               last_wiped;
    logic               dump_start;
    logic               dump_active;
    logic [3:0]         shadow_enable;
    logic [3:0]         shadow_clk;

    logic signed [4:0]  pair_sum_i [4];
    logic signed [4:0]  pair_sum_q [4];
    logic signed [4:0]  pair_diff_i [4];
    logic signed [4:0]  pair_diff_q [4];
    logic [3:0]         wiped_last;
    logic [3:0]         wiped_clear;
    logic [LANES-1:0]   chip_even;
    logic [LANES-1:0]   chip_odd;
    logic signed [18:0] shadow_i [LANES];
    logic signed [18:0] shadow_q [LANES];
    logic signed [18:0] head_i [4];
    logic signed [18:0] head_q [4];

    logic               read_request;
    logic [7:0]         read_address;
    logic               sums_enable;
    logic               sums_write;
    logic [7:0]         sums_address;
    logic [63:0]        sums_data_i;
    logic [63:0]        sums_data_q;
    logic [63:0]        read_data_i;
    logic [63:0]        read_data_q;
    logic               cell_valid;
    logic [7:0]         cell_hyp;
    logic               cell_end;
    logic               cell_final;

    assign scan_out = '0;

    // Register the inputs at the pins
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            first_bin <= 4'd0;
            rate_mode <= 1'b0;
            pass_count <= 6'd0;
            store_shift <= 3'd0;
            samp_valid <= 1'b0;
            samp_last <= 1'b0;
            code_valid <= 1'b0;
            pass_start <= 1'b0;
            sweep_start <= 1'b0;
        end else begin
            first_bin <= srch_first_bin;
            rate_mode <= srch_rate_mode;
            pass_count <= srch_pass_count;
            store_shift <= srch_store_shift;
            samp_valid <= bc_samp_valid;
            samp_last <= bc_samp_last;
            code_valid <= bc_code_valid;
            pass_start <= bc_pass_start;
            sweep_start <= det_sweep_start;
        end
    end

    always_ff @(posedge clk_core) begin
        nco_base <= srch_nco_base;
        samp <= bc_samp;
        code <= bc_code;
        pass_index <= bc_pass_index;
        gpeak_hyp <= det_gpeak_hyp;
        gpeak_bin <= det_gpeak_bin;
    end

    // Note the pass's first hypothesis, and hold it for the dump that
    // follows, because the next pass may start before the dump begins
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pass_base <= 11'd0;
            pass_final <= 1'b0;
            end_base <= 11'd0;
            end_final <= 1'b0;
        end else begin
            if (pass_start) begin
                pass_base <= (11'(pass_index) * 11'(GroupLanes)) << rate_mode;
                pass_final <= pass_index == pass_count - 6'd1;
            end
            if (samp_valid && samp_last) begin
                end_base <= pass_base;
                end_final <= pass_final;
            end
        end
    end

    // Start the dump once the shadows hold the pass
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            last_wiped <= 1'b0;
            dump_start <= 1'b0;
        end else begin
            last_wiped <= samp_valid && samp_last;
            dump_start <= last_wiped;
        end
    end

    // Carrier and wipe-off per lane group
    for (genvar g = 0; g < 4; g++) begin : g_group
        corr_nco #(
            .GROUP (g)
        ) u_nco (
            .clk          (clk_core),
            .rst_n        (rst_core_n),
            .nco_base     (nco_base),
            .rate_mode    (rate_mode),
            .pass_start   (pass_start),
            .samp         (samp),
            .samp_valid   (samp_valid),
            .samp_last    (samp_last),
            .pair_sum_i   (pair_sum_i[g]),
            .pair_sum_q   (pair_sum_q[g]),
            .pair_diff_i  (pair_diff_i[g]),
            .pair_diff_q  (pair_diff_q[g]),
            .wiped_last   (wiped_last[g]),
            .wiped_clear  (wiped_clear[g])
        );
    end

    // Gate each group's shadow chain. It loads with the group's last sample
    // and shifts from the dump's first cycle to its last.
    for (genvar g = 0; g < 4; g++) begin : g_shadow
        assign shadow_enable[g] = wiped_last[g] || dump_start || dump_active;

        acq_clock_gate u_gate_shadow (
            .clk         (clk_core),
            .enable      (shadow_enable[g]),
            .test_enable (scan_en),
            .gclk        (shadow_clk[g])
        );
    end

    corr_code_line #(
        .LANES (LANES)
    ) u_code_line (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .rate_mode  (rate_mode),
        .code       (code),
        .code_valid (code_valid),
        .pass_start (pass_start),
        .pass_odd   (pass_index[0]),
        .chip_even  (chip_even),
        .chip_odd   (chip_odd)
    );

    // Lanes, each group's shadows chained towards its first lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int Group = lane / GroupLanes;
        localparam int Offset = lane % GroupLanes;

        logic signed [18:0] shift_in_i;
        logic signed [18:0] shift_in_q;

        if (Offset < GroupLanes - 1) begin : g_inner
            assign shift_in_i = shadow_i[lane + 1];
            assign shift_in_q = shadow_q[lane + 1];
        end else if (Group % 2 == 0) begin : g_joined
            assign shift_in_i = shadow_i[lane + 1];
            assign shift_in_q = shadow_q[lane + 1];
        end else begin : g_tail
            assign shift_in_i = 19'sd0;
            assign shift_in_q = 19'sd0;
        end

        corr_lane u_lane (
            .clk          (clk_core),
            .shadow_clk   (shadow_clk[Group]),
            .pair_sum_i   (pair_sum_i[Group]),
            .pair_sum_q   (pair_sum_q[Group]),
            .pair_diff_i  (pair_diff_i[Group]),
            .pair_diff_q  (pair_diff_q[Group]),
            .wiped_last   (wiped_last[Group]),
            .wiped_clear  (wiped_clear[Group]),
            .chip_even    (chip_even[lane]),
            .chip_odd     (chip_odd[lane]),
            .shift_in_i   (shift_in_i),
            .shift_in_q   (shift_in_q),
            .shadow_i     (shadow_i[lane]),
            .shadow_q     (shadow_q[lane])
        );
    end

    for (genvar g = 0; g < 4; g++) begin : g_head
        assign head_i[g] = shadow_i[g * GroupLanes];
        assign head_q[g] = shadow_q[g * GroupLanes];
    end

    corr_dump #(
        .LANES (LANES)
    ) u_dump (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .rate_mode    (rate_mode),
        .store_shift  (store_shift),
        .dump_start   (dump_start),
        .dump_active  (dump_active),
        .dump_base    (end_base),
        .dump_final   (end_final),
        .head_i       (head_i),
        .head_q       (head_q),
        .read_request (read_request),
        .read_address (read_address),
        .sums_enable  (sums_enable),
        .sums_write   (sums_write),
        .sums_address (sums_address),
        .sums_data_i  (sums_data_i),
        .sums_data_q  (sums_data_q),
        .cell_valid   (cell_valid),
        .cell_hyp     (cell_hyp),
        .cell_end     (cell_end),
        .cell_final   (cell_final)
    );

    acq_sram u_sums_i (
        .clk        (clk_core),
        .enable     (sums_enable),
        .write      (sums_write),
        .address    (sums_address),
        .write_data (sums_data_i),
        .read_data  (read_data_i)
    );

    acq_sram u_sums_q (
        .clk        (clk_core),
        .enable     (sums_enable),
        .write      (sums_write),
        .address    (sums_address),
        .write_data (sums_data_q),
        .read_data  (read_data_q)
    );

    corr_detect #(
        .LANES (LANES)
    ) u_detect (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .rate_mode        (rate_mode),
        .first_bin        (first_bin),
        .pass_count       (pass_count),
        .pass_start       (pass_start),
        .cell_valid       (cell_valid),
        .cell_hyp         (cell_hyp),
        .cell_end         (cell_end),
        .cell_final       (cell_final),
        .cell_data_i      (sums_data_i),
        .cell_data_q      (sums_data_q),
        .sweep_start      (sweep_start),
        .gpeak_hyp        (gpeak_hyp),
        .gpeak_bin        (gpeak_bin),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_data_i      (read_data_i),
        .read_data_q      (read_data_q),
        .det_peak_valid   (det_peak_valid),
        .det_peak_mag     (det_peak_mag),
        .det_peak_hyp     (det_peak_hyp),
        .det_peak_bin     (det_peak_bin),
        .det_runner_done  (det_runner_done),
        .det_runner_found (det_runner_found),
        .det_runner_mag   (det_runner_mag),
        .det_runner_hyp   (det_runner_hyp),
        .det_runner_bin   (det_runner_bin)
    );

endmodule
