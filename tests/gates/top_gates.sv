// Top clock gate checks

// Parser registers and settings
bind acq_config acq_gate_hold #(.WIDTH(560)) u_hold_config (
    .clk(clk_core), .enable(config_enable), .test_enable(scan_en),
    .live('1),
    .d({word_index_next, high_half_next, low_half_next, code_pointer_next, play_pointer_next,
        shadow_next[0], shadow_next[1], shadow_next[2], shadow_next[3],
        code_address_next, code_write_data_next, play_address_next, play_write_data_next,
        poly_c0_next, poly_c1_next, poly_c2_next, poly_d0_next, poly_d1_next,
        thr_peak_next, thr_ratio_next, thr_applied_next, rate_mode_next, store_shift_next, pass_limit_next, epoch_count_next}),
    .q({word_index, high_half, low_half, code_pointer, play_pointer,
        shadow[0], shadow[1], shadow[2], shadow[3],
        code_address, code_write_data, play_address, play_write_data,
        poly_c0, poly_c1, poly_c2, poly_d0, poly_d1,
        thr_peak, thr_ratio, thr_applied, rate_mode, store_shift, pass_limit, epoch_count}));

// Prediction, its multiplier and results
bind acq_predict acq_gate_hold #(.WIDTH(680)) u_hold_predict (
    .clk(clk), .enable(predict_enable), .test_enable(scan_en),
    .live('1),
    .d({running_next, step_next, epoch_next, operand_a_next, operand_b_next,
        partial_next[0], partial_next[1], partial_next[2], partial_next[3],
        pair_low_next, pair_high_next, product_next, c1_t_next, c2_t_next, d1_t_next, c2_t_t_next,
        phase_partial_next, phase_high_next, window_next, carrier_next,
        done_next, window_ok_next, window_start_next,
        nco_base_next[0], nco_base_next[1], nco_base_next[2], nco_base_next[3],
        first_bin_next[0], first_bin_next[1], first_bin_next[2], first_bin_next[3]}),
    .q({running, step, epoch, operand_a, operand_b,
        partial[0], partial[1], partial[2], partial[3],
        pair_low, pair_high, product, c1_t, c2_t, d1_t, c2_t_t,
        phase_partial, phase_high, window, carrier,
        done, window_ok, window_start,
        nco_base[0], nco_base[1], nco_base[2], nco_base[3],
        first_bin[0], first_bin[1], first_bin[2], first_bin[3]}));

// Partition fields, one gate for each partition. Peak fields are live
// while the partition's peak flag is high, runner-up fields while its done
// flag is high.
bind acq_decision acq_gate_hold #(.WIDTH(89)) u_hold_fields_0 (
    .clk(clk_core), .enable(fields_enable[0]), .test_enable(scan_en),
    .live({{44{det_peak_valid[0]}}, {45{det_runner_done[0]}}}),
    .d({peak_mag_next[0], peak_hyp_next[0], peak_bin_next[0],
        runner_found_next[0], runner_mag_next[0], runner_hyp_next[0], runner_bin_next[0]}),
    .q({peak_mag[0], peak_hyp[0], peak_bin[0], runner_found[0], runner_mag[0], runner_hyp[0], runner_bin[0]}));
bind acq_decision acq_gate_hold #(.WIDTH(89)) u_hold_fields_1 (
    .clk(clk_core), .enable(fields_enable[1]), .test_enable(scan_en),
    .live({{44{det_peak_valid[1]}}, {45{det_runner_done[1]}}}),
    .d({peak_mag_next[1], peak_hyp_next[1], peak_bin_next[1],
        runner_found_next[1], runner_mag_next[1], runner_hyp_next[1], runner_bin_next[1]}),
    .q({peak_mag[1], peak_hyp[1], peak_bin[1], runner_found[1], runner_mag[1], runner_hyp[1], runner_bin[1]}));
bind acq_decision acq_gate_hold #(.WIDTH(89)) u_hold_fields_2 (
    .clk(clk_core), .enable(fields_enable[2]), .test_enable(scan_en),
    .live({{44{det_peak_valid[2]}}, {45{det_runner_done[2]}}}),
    .d({peak_mag_next[2], peak_hyp_next[2], peak_bin_next[2],
        runner_found_next[2], runner_mag_next[2], runner_hyp_next[2], runner_bin_next[2]}),
    .q({peak_mag[2], peak_hyp[2], peak_bin[2], runner_found[2], runner_mag[2], runner_hyp[2], runner_bin[2]}));
bind acq_decision acq_gate_hold #(.WIDTH(89)) u_hold_fields_3 (
    .clk(clk_core), .enable(fields_enable[3]), .test_enable(scan_en),
    .live({{44{det_peak_valid[3]}}, {45{det_runner_done[3]}}}),
    .d({peak_mag_next[3], peak_hyp_next[3], peak_bin_next[3],
        runner_found_next[3], runner_mag_next[3], runner_hyp_next[3], runner_bin_next[3]}),
    .q({peak_mag[3], peak_hyp[3], peak_bin[3], runner_found[3], runner_mag[3], runner_hyp[3], runner_bin[3]}));

// Peak and runner-up pick trees
bind acq_decision acq_gate_hold #(.WIDTH(270)) u_hold_picks (
    .clk(clk_core), .enable(picks_enable), .test_enable(scan_en),
    .live('1),
    .d({g_peak_pair[0].u_pick.win_found_next, g_peak_pair[0].u_pick.win_mag_next,
        g_peak_pair[0].u_pick.win_hyp_next, g_peak_pair[0].u_pick.win_bin_next,
        g_peak_pair[1].u_pick.win_found_next, g_peak_pair[1].u_pick.win_mag_next,
        g_peak_pair[1].u_pick.win_hyp_next, g_peak_pair[1].u_pick.win_bin_next,
        u_peak_best.win_found_next, u_peak_best.win_mag_next, u_peak_best.win_hyp_next, u_peak_best.win_bin_next,
        g_runner_pair[0].u_pick.win_found_next, g_runner_pair[0].u_pick.win_mag_next,
        g_runner_pair[0].u_pick.win_hyp_next, g_runner_pair[0].u_pick.win_bin_next,
        g_runner_pair[1].u_pick.win_found_next, g_runner_pair[1].u_pick.win_mag_next,
        g_runner_pair[1].u_pick.win_hyp_next, g_runner_pair[1].u_pick.win_bin_next,
        u_runner_best.win_found_next, u_runner_best.win_mag_next, u_runner_best.win_hyp_next,
        u_runner_best.win_bin_next}),
    .q({pair_peak_found[0], pair_peak_mag[0], pair_peak_hyp[0], pair_peak_bin[0],
        pair_peak_found[1], pair_peak_mag[1], pair_peak_hyp[1], pair_peak_bin[1],
        best_peak_found, best_peak_mag, best_peak_hyp, best_peak_bin,
        pair_runner_found[0], pair_runner_mag[0], pair_runner_hyp[0], pair_runner_bin[0],
        pair_runner_found[1], pair_runner_mag[1], pair_runner_hyp[1], pair_runner_bin[1],
        best_runner_found, best_runner_mag, best_runner_hyp, best_runner_bin}));

// Search numbering, global peak and runner-up, ratio product and thresholds
bind acq_decision acq_gate_hold #(.WIDTH(185)) u_hold_decision (
    .clk(clk_core), .enable(decision_enable), .test_enable(scan_en),
    .live('1),
    .d({search_number_next, report_number_next, report_status_next, report_rate_mode_next,
        report_passes_next, report_window_next, det_gpeak_hyp_next, det_gpeak_bin_next, report_peak_mag_next,
        report_runner_found_next, report_runner_mag_next, report_runner_hyp_next, report_runner_bin_next,
        product_next, ratio_bits_next, product_step_next, peak_passes_next, report_detected_next}),
    .q({search_number, report_number, report_status, report_rate_mode,
        report_passes, report_window, det_gpeak_hyp, det_gpeak_bin, report_peak_mag,
        report_runner_found, report_runner_mag, report_runner_hyp, report_runner_bin,
        product, ratio_bits, product_step, peak_passes, report_detected}));

// Result packer
bind acq_decision acq_gate_hold #(.WIDTH(41)) u_hold_result (
    .clk(clk_core), .enable(result_enable), .test_enable(scan_en),
    .live('1),
    .d({packet_events_next, writing_next, writing_result_next, word_index_next,
        res_word_next, res_word_last_next, res_word_valid_next}),
    .q({packet_events, writing, writing_result, word_index, res_word, res_word_last, res_word_valid}));

// Capture counter
bind acq_sample_input acq_gate_hold #(.WIDTH(17)) u_hold_capture (
    .clk(clk_samp), .enable(capture_enable), .test_enable(scan_en),
    .live('1),
    .d({capturing_next, sample_index_next}),
    .q({capturing, sample_index}));

// Requantizer and packer. The nibble is live only behind a decimated sample.
bind acq_sample_input acq_gate_hold #(.WIDTH(77)) u_hold_packer (
    .clk(clk_samp), .enable(packer_enable), .test_enable(scan_en),
    .live({{4{decimated_valid}}, {73{1'b1}}}),
    .d({nibble_next, nibble_valid_next, nibble_last_next, packer_next, nibble_count_next,
        packer_full_next, packer_last_next, word_is_first_next}),
    .q({nibble, nibble_valid, nibble_last, packer, nibble_count, packer_full, packer_last, word_is_first}));

// Word held for clk_core
bind acq_sample_input acq_gate_hold #(.WIDTH(67)) u_hold_transfer (
    .clk(clk_samp), .enable(transfer_enable), .test_enable(scan_en),
    .live('1),
    .d({transfer_data_next, transfer_first_next, transfer_last_next, transfer_toggle_next}),
    .q({transfer_data, transfer_first, transfer_last, transfer_toggle}));
