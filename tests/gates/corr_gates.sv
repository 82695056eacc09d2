// Partition clock gate checks

// Count the edges from a group's load on which its shadow chain still holds
// a word that the dump will take: every edge up to the last word but one.
// A group's chain holds one word for each of its lanes at full rate, and is
// joined to the next group's at the reduced rate.
module corr_shadow_live #(
    parameter int WORDS = 8
) (
    input  logic clk,
    input  logic load,
    input  logic rate_mode,
    output logic live
);

    int remaining = 0;

    always @(posedge clk) begin
        if (load) remaining <= rate_mode ? 2 * WORDS : WORDS;
        else if (remaining > 0) remaining <= remaining - 1;
    end

    assign live = load || remaining > 1;

endmodule

// Next and held words of one group's shadow chain, its first lane's first,
// taken from the lanes of the partition that it is bound into
module corr_shadow_words #(
    parameter int GROUP = 0,
    parameter int GROUP_LANES = 8
) (
    output logic [38*GROUP_LANES-1:0] d,
    output logic [38*GROUP_LANES-1:0] q
);

    for (genvar offset = 0; offset < GROUP_LANES; offset++) begin : g_word
        localparam int Lane = GROUP * GROUP_LANES + offset;
        localparam int Top = 38 * (GROUP_LANES - offset) - 1;
        assign d[Top -: 38] = {g_lane[Lane].u_lane.shadow_next_i, g_lane[Lane].u_lane.shadow_next_q};
        assign q[Top -: 38] = {g_lane[Lane].u_lane.shadow_i, g_lane[Lane].u_lane.shadow_q};
    end

endmodule

// Shadow chains, one gate for each lane group of the partition's own lane
// count
bind acq_corr corr_shadow_live #(.WORDS(GroupLanes)) u_shadow_live_0 (.clk(clk_core), .load(wiped_last[0]), .rate_mode(rate_mode), .live());
bind acq_corr corr_shadow_words #(.GROUP(0), .GROUP_LANES(GroupLanes)) u_shadow_words_0 (.d(), .q());
bind acq_corr acq_gate_hold #(.WIDTH(38 * GroupLanes)) u_hold_shadow_0 (
    .clk(clk_core), .enable(shadow_enable[0]), .test_enable(scan_en),
    .live({(38 * GroupLanes){u_shadow_live_0.live}}),
    .d(u_shadow_words_0.d), .q(u_shadow_words_0.q));
bind acq_corr corr_shadow_live #(.WORDS(GroupLanes)) u_shadow_live_1 (.clk(clk_core), .load(wiped_last[1]), .rate_mode(rate_mode), .live());
bind acq_corr corr_shadow_words #(.GROUP(1), .GROUP_LANES(GroupLanes)) u_shadow_words_1 (.d(), .q());
bind acq_corr acq_gate_hold #(.WIDTH(38 * GroupLanes)) u_hold_shadow_1 (
    .clk(clk_core), .enable(shadow_enable[1]), .test_enable(scan_en),
    .live({(38 * GroupLanes){u_shadow_live_1.live}}),
    .d(u_shadow_words_1.d), .q(u_shadow_words_1.q));
bind acq_corr corr_shadow_live #(.WORDS(GroupLanes)) u_shadow_live_2 (.clk(clk_core), .load(wiped_last[2]), .rate_mode(rate_mode), .live());
bind acq_corr corr_shadow_words #(.GROUP(2), .GROUP_LANES(GroupLanes)) u_shadow_words_2 (.d(), .q());
bind acq_corr acq_gate_hold #(.WIDTH(38 * GroupLanes)) u_hold_shadow_2 (
    .clk(clk_core), .enable(shadow_enable[2]), .test_enable(scan_en),
    .live({(38 * GroupLanes){u_shadow_live_2.live}}),
    .d(u_shadow_words_2.d), .q(u_shadow_words_2.q));
bind acq_corr corr_shadow_live #(.WORDS(GroupLanes)) u_shadow_live_3 (.clk(clk_core), .load(wiped_last[3]), .rate_mode(rate_mode), .live());
bind acq_corr corr_shadow_words #(.GROUP(3), .GROUP_LANES(GroupLanes)) u_shadow_words_3 (.d(), .q());
bind acq_corr acq_gate_hold #(.WIDTH(38 * GroupLanes)) u_hold_shadow_3 (
    .clk(clk_core), .enable(shadow_enable[3]), .test_enable(scan_en),
    .live({(38 * GroupLanes){u_shadow_live_3.live}}),
    .d(u_shadow_words_3.d), .q(u_shadow_words_3.q));

// SRAM port of the dump, live in a cycle that writes or reads
bind corr_dump acq_gate_hold #(.WIDTH(136)) u_hold_port (
    .clk(clk), .enable(port_enable), .test_enable(scan_en),
    .live({136{store || read_request}}),
    .d({address_next, data_next_i, data_next_q}),
    .q({sums_address, sums_data_i, sums_data_q}));

// Detector pipeline stages, live behind a valid cell of the word entering
bind corr_detect acq_gate_hold #(.WIDTH(256)) u_hold_square (
    .clk(clk), .enable(stage_enable[0]), .test_enable(scan_en),
    .live({256{|word_ok}}),
    .d({square_next_i[0], square_next_q[0], square_next_i[1], square_next_q[1], square_next_i[2], square_next_q[2], square_next_i[3], square_next_q[3], word_hyp}),
    .q({square_i[0], square_q[0], square_i[1], square_q[1], square_i[2], square_q[2], square_i[3], square_q[3], square_hyp}));
bind corr_detect acq_gate_hold #(.WIDTH(136)) u_hold_mag (
    .clk(clk), .enable(stage_enable[1]), .test_enable(scan_en),
    .live({136{|square_ok}}),
    .d({mag_next[0], mag_next[1], mag_next[2], mag_next[3], square_hyp}),
    .q({mag[0], mag[1], mag[2], mag[3], mag_hyp}));
bind corr_detect acq_gate_hold #(.WIDTH(76)) u_hold_pair (
    .clk(clk), .enable(stage_enable[2]), .test_enable(scan_en),
    .live({76{|mag_ok}}),
    .d({pair_mag_next[0], pair_slot_next[0], pair_mag_next[1], pair_slot_next[1], mag_hyp}),
    .q({pair_mag[0], pair_slot[0], pair_mag[1], pair_slot[1], pair_hyp}));
bind corr_detect acq_gate_hold #(.WIDTH(44)) u_hold_best (
    .clk(clk), .enable(stage_enable[3]), .test_enable(scan_en),
    .live({44{|pair_ok}}),
    .d({best_mag_next, best_bin_next, pair_hyp}),
    .q({best_mag, best_bin, best_hyp}));
bind corr_detect acq_gate_hold #(.WIDTH(44)) u_hold_rank (
    .clk(clk), .enable(stage_enable[4]), .test_enable(scan_en),
    .live({44{best_ok}}),
    .d({best_mag, best_bin, best_hyp}),
    .q({rank_mag, rank_bin, rank_hyp}));
