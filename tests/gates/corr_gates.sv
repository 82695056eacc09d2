// Partition clock gate checks

// Count the edges from a group's load on which its shadow chain still holds
// a word that the dump will take: every edge up to the last word but one.
module corr_shadow_live (
    input  logic clk,
    input  logic load,
    input  logic rate_mode,
    output logic live
);

    int remaining = 0;

    always @(posedge clk) begin
        if (load) remaining <= rate_mode ? 16 : 8;
        else if (remaining > 0) remaining <= remaining - 1;
    end

    assign live = load || remaining > 1;

endmodule

// Shadow chains, one gate for each lane group
bind acq_corr corr_shadow_live u_shadow_live_0 (.clk(clk_core), .load(wiped_last[0]), .rate_mode(rate_mode), .live());
bind acq_corr corr_shadow_live u_shadow_live_1 (.clk(clk_core), .load(wiped_last[1]), .rate_mode(rate_mode), .live());
bind acq_corr corr_shadow_live u_shadow_live_2 (.clk(clk_core), .load(wiped_last[2]), .rate_mode(rate_mode), .live());
bind acq_corr corr_shadow_live u_shadow_live_3 (.clk(clk_core), .load(wiped_last[3]), .rate_mode(rate_mode), .live());
bind acq_corr acq_gate_hold #(.WIDTH(304)) u_hold_shadow_0 (
    .clk(clk_core), .enable(shadow_enable[0]), .test_enable(scan_en),
    .live({304{u_shadow_live_0.live}}),
    .d({g_lane[0].u_lane.shadow_next_i, g_lane[0].u_lane.shadow_next_q, g_lane[1].u_lane.shadow_next_i, g_lane[1].u_lane.shadow_next_q, g_lane[2].u_lane.shadow_next_i, g_lane[2].u_lane.shadow_next_q, g_lane[3].u_lane.shadow_next_i, g_lane[3].u_lane.shadow_next_q, g_lane[4].u_lane.shadow_next_i, g_lane[4].u_lane.shadow_next_q, g_lane[5].u_lane.shadow_next_i, g_lane[5].u_lane.shadow_next_q, g_lane[6].u_lane.shadow_next_i, g_lane[6].u_lane.shadow_next_q, g_lane[7].u_lane.shadow_next_i, g_lane[7].u_lane.shadow_next_q}),
    .q({g_lane[0].u_lane.shadow_i, g_lane[0].u_lane.shadow_q, g_lane[1].u_lane.shadow_i, g_lane[1].u_lane.shadow_q, g_lane[2].u_lane.shadow_i, g_lane[2].u_lane.shadow_q, g_lane[3].u_lane.shadow_i, g_lane[3].u_lane.shadow_q, g_lane[4].u_lane.shadow_i, g_lane[4].u_lane.shadow_q, g_lane[5].u_lane.shadow_i, g_lane[5].u_lane.shadow_q, g_lane[6].u_lane.shadow_i, g_lane[6].u_lane.shadow_q, g_lane[7].u_lane.shadow_i, g_lane[7].u_lane.shadow_q}));
bind acq_corr acq_gate_hold #(.WIDTH(304)) u_hold_shadow_1 (
    .clk(clk_core), .enable(shadow_enable[1]), .test_enable(scan_en),
    .live({304{u_shadow_live_1.live}}),
    .d({g_lane[8].u_lane.shadow_next_i, g_lane[8].u_lane.shadow_next_q, g_lane[9].u_lane.shadow_next_i, g_lane[9].u_lane.shadow_next_q, g_lane[10].u_lane.shadow_next_i, g_lane[10].u_lane.shadow_next_q, g_lane[11].u_lane.shadow_next_i, g_lane[11].u_lane.shadow_next_q, g_lane[12].u_lane.shadow_next_i, g_lane[12].u_lane.shadow_next_q, g_lane[13].u_lane.shadow_next_i, g_lane[13].u_lane.shadow_next_q, g_lane[14].u_lane.shadow_next_i, g_lane[14].u_lane.shadow_next_q, g_lane[15].u_lane.shadow_next_i, g_lane[15].u_lane.shadow_next_q}),
    .q({g_lane[8].u_lane.shadow_i, g_lane[8].u_lane.shadow_q, g_lane[9].u_lane.shadow_i, g_lane[9].u_lane.shadow_q, g_lane[10].u_lane.shadow_i, g_lane[10].u_lane.shadow_q, g_lane[11].u_lane.shadow_i, g_lane[11].u_lane.shadow_q, g_lane[12].u_lane.shadow_i, g_lane[12].u_lane.shadow_q, g_lane[13].u_lane.shadow_i, g_lane[13].u_lane.shadow_q, g_lane[14].u_lane.shadow_i, g_lane[14].u_lane.shadow_q, g_lane[15].u_lane.shadow_i, g_lane[15].u_lane.shadow_q}));
bind acq_corr acq_gate_hold #(.WIDTH(304)) u_hold_shadow_2 (
    .clk(clk_core), .enable(shadow_enable[2]), .test_enable(scan_en),
    .live({304{u_shadow_live_2.live}}),
    .d({g_lane[16].u_lane.shadow_next_i, g_lane[16].u_lane.shadow_next_q, g_lane[17].u_lane.shadow_next_i, g_lane[17].u_lane.shadow_next_q, g_lane[18].u_lane.shadow_next_i, g_lane[18].u_lane.shadow_next_q, g_lane[19].u_lane.shadow_next_i, g_lane[19].u_lane.shadow_next_q, g_lane[20].u_lane.shadow_next_i, g_lane[20].u_lane.shadow_next_q, g_lane[21].u_lane.shadow_next_i, g_lane[21].u_lane.shadow_next_q, g_lane[22].u_lane.shadow_next_i, g_lane[22].u_lane.shadow_next_q, g_lane[23].u_lane.shadow_next_i, g_lane[23].u_lane.shadow_next_q}),
    .q({g_lane[16].u_lane.shadow_i, g_lane[16].u_lane.shadow_q, g_lane[17].u_lane.shadow_i, g_lane[17].u_lane.shadow_q, g_lane[18].u_lane.shadow_i, g_lane[18].u_lane.shadow_q, g_lane[19].u_lane.shadow_i, g_lane[19].u_lane.shadow_q, g_lane[20].u_lane.shadow_i, g_lane[20].u_lane.shadow_q, g_lane[21].u_lane.shadow_i, g_lane[21].u_lane.shadow_q, g_lane[22].u_lane.shadow_i, g_lane[22].u_lane.shadow_q, g_lane[23].u_lane.shadow_i, g_lane[23].u_lane.shadow_q}));
bind acq_corr acq_gate_hold #(.WIDTH(304)) u_hold_shadow_3 (
    .clk(clk_core), .enable(shadow_enable[3]), .test_enable(scan_en),
    .live({304{u_shadow_live_3.live}}),
    .d({g_lane[24].u_lane.shadow_next_i, g_lane[24].u_lane.shadow_next_q, g_lane[25].u_lane.shadow_next_i, g_lane[25].u_lane.shadow_next_q, g_lane[26].u_lane.shadow_next_i, g_lane[26].u_lane.shadow_next_q, g_lane[27].u_lane.shadow_next_i, g_lane[27].u_lane.shadow_next_q, g_lane[28].u_lane.shadow_next_i, g_lane[28].u_lane.shadow_next_q, g_lane[29].u_lane.shadow_next_i, g_lane[29].u_lane.shadow_next_q, g_lane[30].u_lane.shadow_next_i, g_lane[30].u_lane.shadow_next_q, g_lane[31].u_lane.shadow_next_i, g_lane[31].u_lane.shadow_next_q}),
    .q({g_lane[24].u_lane.shadow_i, g_lane[24].u_lane.shadow_q, g_lane[25].u_lane.shadow_i, g_lane[25].u_lane.shadow_q, g_lane[26].u_lane.shadow_i, g_lane[26].u_lane.shadow_q, g_lane[27].u_lane.shadow_i, g_lane[27].u_lane.shadow_q, g_lane[28].u_lane.shadow_i, g_lane[28].u_lane.shadow_q, g_lane[29].u_lane.shadow_i, g_lane[29].u_lane.shadow_q, g_lane[30].u_lane.shadow_i, g_lane[30].u_lane.shadow_q, g_lane[31].u_lane.shadow_i, g_lane[31].u_lane.shadow_q}));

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
