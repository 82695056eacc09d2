// Correlator lane

module corr_lane (
    input  logic               clk,
    input  logic               shadow_clk,
    input  logic signed [4:0]  pair_sum_i,
    input  logic signed [4:0]  pair_sum_q,
    input  logic signed [4:0]  pair_diff_i,
    input  logic signed [4:0]  pair_diff_q,
    input  logic               wiped_last,
    input  logic               wiped_clear,
    input  logic               chip_even,
    input  logic               chip_odd,
    input  logic signed [18:0] shift_in_i,
    input  logic signed [18:0] shift_in_q,
    output logic signed [18:0] shadow_i,
    output logic signed [18:0] shadow_q
);

    logic               same;
    logic signed [4:0]  pair_i;
    logic signed [4:0]  pair_q;
    logic signed [18:0] accum_i;
    logic signed [18:0] accum_q;
    logic signed [18:0] sum_i;
    logic signed [18:0] sum_q;
    logic signed [18:0] shadow_next_i;
    logic signed [18:0] shadow_next_q;

    // Pick the pair's sum or difference by its chips, a chip bit of 1
    // standing for -1. The even chip sets the sign, added as invert and carry.
    assign same = chip_even == chip_odd;
    assign pair_i = (same ? pair_sum_i : pair_diff_i) ^ {5{chip_even}};
    assign pair_q = (same ? pair_sum_q : pair_diff_q) ^ {5{chip_even}};
    assign sum_i = accum_i + 19'(pair_i) + 19'(chip_even);
    assign sum_q = accum_q + 19'(pair_q) + 19'(chip_even);

    // Accumulate over the pass
    always_ff @(posedge clk) begin
        accum_i <= wiped_clear ? 19'sd0 : sum_i;
        accum_q <= wiped_clear ? 19'sd0 : sum_q;
    end

    // Hand the final sums to the shadow chain. Its clock is gated, so it
    // shifts only while the dump unloads it.
    assign shadow_next_i = wiped_last ? sum_i : shift_in_i;
    assign shadow_next_q = wiped_last ? sum_q : shift_in_q;

    always_ff @(posedge shadow_clk) begin
        shadow_i <= shadow_next_i;
        shadow_q <= shadow_next_q;
    end

endmodule
