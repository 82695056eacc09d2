// Partition broadcast registers

module acq_broadcast (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pass_start,
    input  logic [5:0]  pass_index,
    input  logic        code_chip,
    input  logic        code_valid,
    input  logic [7:0]  samp_pair,
    input  logic        samp_valid,
    input  logic        samp_last,
    input  logic        search_arm,
    input  logic [31:0] nco_base [4],
    input  logic [3:0]  first_bin [4],
    input  logic        rate_mode,
    input  logic [5:0]  pass_count,
    input  logic [2:0]  store_shift,
    output logic        bc_pass_start,
    output logic [5:0]  bc_pass_index,
    output logic        bc_code,
    output logic        bc_code_valid,
    output logic [7:0]  bc_samp,
    output logic        bc_samp_valid,
    output logic        bc_samp_last,
    output logic [31:0] srch_nco_base [4],
    output logic [3:0]  srch_first_bin [4],
    output logic        srch_rate_mode,
    output logic [5:0]  srch_pass_count,
    output logic [2:0]  srch_store_shift
);

    // Register the pass stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_pass_start <= 1'b0;
            bc_pass_index <= '0;
            bc_code <= 1'b0;
            bc_code_valid <= 1'b0;
            bc_samp <= '0;
            bc_samp_valid <= 1'b0;
            bc_samp_last <= 1'b0;
        end else begin
            bc_pass_start <= pass_start;
            bc_pass_index <= pass_index;
            bc_code <= code_chip;
            bc_code_valid <= code_valid;
            bc_samp <= samp_pair;
            bc_samp_valid <= samp_valid;
            bc_samp_last <= samp_last;
        end
    end

    // Hold the static settings for the search
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                srch_nco_base[k] <= '0;
                srch_first_bin[k] <= '0;
            end
            srch_rate_mode <= 1'b0;
            srch_pass_count <= '0;
            srch_store_shift <= '0;
        end else if (search_arm) begin
            for (int k = 0; k < 4; k++) begin
                srch_nco_base[k] <= nco_base[k];
                srch_first_bin[k] <= first_bin[k];
            end
            srch_rate_mode <= rate_mode;
            srch_pass_count <= pass_count;
            srch_store_shift <= store_shift;
        end
    end

endmodule
