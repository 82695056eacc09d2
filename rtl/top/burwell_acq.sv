// Burwell-ACQ top level

// Scan chains of a partition, 10 unless the product's design file sets it
`ifndef ACQ_CHAINS
`define ACQ_CHAINS 10
`endif

// Chain ports: the top's own 10 chains, then each partition's in turn
`define ACQ_SCAN_PORTS (10 + 4 * `ACQ_CHAINS)

module burwell_acq (
    input  logic        clk_fast,
    input  logic        clk_safe,
    input  logic        clk_sys,
    input  logic        scan_clk,
    input  logic        rst_n,
    input  logic        sys_rst_n,
    input  logic        clk_samp,
    input  logic [3:0]  samp_i,
    input  logic [3:0]  samp_q,
    input  logic [31:0] cfg_data,
    input  logic        cfg_valid,
    input  logic        cfg_last,
    output logic        cfg_ready,
    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,
    input  logic        slot_strobe,
    input  logic        scan_mode,
    input  logic        scan_en,
    // The top's own chain inputs, bits 9:0, are connected at scan insertion.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [`ACQ_SCAN_PORTS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [`ACQ_SCAN_PORTS-1:0] scan_out
);

    localparam int TopChains = 10;
    localparam int CorrChains = `ACQ_CHAINS;

    // Clocks and resets
    logic        clk_fast_root;
    logic        clk_safe_root;
    logic        clk_mux_out;
    logic        clk_core_root;
    logic        clk_samp_root;
    logic        clk_sys_root;
    logic        rst_core_n;
    logic        rst_samp_n;
    // The stream-port reset also reaches the strobe receiver as data
    // through a synchronizer in clk_samp.
    /* verilator lint_off SYNCASYNCNET */
    logic        rst_sys_n;
    /* verilator lint_on SYNCASYNCNET */
    logic        rst_cfg_n;
    logic        select_safe;
    logic        active_fast;
    logic        active_safe;

    // Stream side
    logic        strobe_toggle;
    logic [31:0] cfg_word;
    logic        cfg_word_last;
    logic        cfg_word_valid;
    logic        cfg_word_ready;
    logic        cfg_link;
    logic [31:0] res_word;
    logic        res_word_last;
    logic        res_word_valid;
    logic        res_word_ready;
    logic        res_link;

    // Configuration
    logic [31:0] poly_c0;
    logic [31:0] poly_c1;
    logic [31:0] poly_c2;
    logic [31:0] poly_d0;
    logic [31:0] poly_d1;
    logic [15:0] epoch_count;
    logic [31:0] thr_peak;
    logic [7:0]  thr_ratio;
    logic        thr_applied;
    logic        rate_mode;
    logic [2:0]  store_shift;
    logic [7:0]  pass_limit;
    logic        code_write;
    logic [7:0]  code_address;
    logic [63:0] code_write_data;
    logic        play_write;
    logic [10:0] play_address;
    logic [63:0] play_write_data;
    logic        start_request;
    logic        packet_open;
    logic        playback_open;
    logic        bad_packet;

    // Capture
    logic        word_valid;
    logic        word_first;
    logic        word_last;
    logic [63:0] word_data;
    logic        capture_write;
    logic [10:0] capture_address;

    // Search control
    logic        busy;
    logic        search_started;
    logic        predict_start;
    logic        predict_done;
    logic        window_ok;
    logic [13:0] window_start;
    logic [31:0] nco_base [4];
    logic [3:0]  first_bin [4];
    logic        search_armed;
    logic        search_rate_mode;
    logic [7:0]  search_passes;
    logic [13:0] search_window;
    logic [2:0]  search_store_shift;
    logic        window_refused;
    logic        strobe_refused;
    logic        result_done;
    logic        pass_prepare;
    logic [5:0]  pass_index;
    logic        pass_start;
    logic        code_run;
    logic        samp_run;
    logic        samp_run_last;

    // Broadcast
    logic        code_chip;
    logic        code_valid;
    logic [7:0]  samp_pair;
    logic        samp_valid;
    logic        samp_last;
    logic        bc_pass_start;
    logic [5:0]  bc_pass_index;
    logic        bc_code;
    logic        bc_code_valid;
    logic [7:0]  bc_samp;
    logic        bc_samp_valid;
    logic        bc_samp_last;
    logic [31:0] srch_nco_base [4];
    logic [3:0]  srch_first_bin [4];
    logic        srch_rate_mode;
    logic [5:0]  srch_pass_count;
    logic [2:0]  srch_store_shift;

    // Partition results
    logic [3:0]       det_peak_valid;
    logic [3:0][31:0] det_peak_mag;
    logic [3:0][7:0]  det_peak_hyp;
    logic [3:0][3:0]  det_peak_bin;
    logic [3:0]       det_runner_done;
    logic [3:0]       det_runner_found;
    logic [3:0][31:0] det_runner_mag;
    logic [3:0][7:0]  det_runner_hyp;
    logic [3:0][3:0]  det_runner_bin;
    logic [7:0]       det_gpeak_hyp;
    logic [3:0]       det_gpeak_bin;
    logic             det_sweep_start;

    // Mux the clock roots for test
    acq_scan_clock_mux u_scan_mux_fast (
        .clk_in(clk_fast),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_fast_root)
    );

    acq_scan_clock_mux u_scan_mux_safe (
        .clk_in(clk_safe),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_safe_root)
    );

    acq_clock_mux u_clock_mux (
        .clk_fast(clk_fast_root),
        .clk_safe(clk_safe_root),
        .rst_n(rst_n),
        .select_safe(select_safe),
        .clk_out(clk_mux_out),
        .active_fast(active_fast),
        .active_safe(active_safe)
    );

    acq_scan_clock_mux u_scan_mux_core (
        .clk_in(clk_mux_out),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_core_root)
    );

    acq_scan_clock_mux u_scan_mux_samp (
        .clk_in(clk_samp),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_samp_root)
    );

    acq_scan_clock_mux u_scan_mux_sys (
        .clk_in(clk_sys),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(clk_sys_root)
    );

    // Synchronize the resets
    acq_reset_sync u_reset_core (
        .clk(clk_core_root),
        .reset_in_n(rst_n),
        .scan_mode(scan_mode),
        .reset_out_n(rst_core_n)
    );

    acq_reset_sync u_reset_samp (
        .clk(clk_samp_root),
        .reset_in_n(rst_n),
        .scan_mode(scan_mode),
        .reset_out_n(rst_samp_n)
    );

    acq_reset_sync u_reset_sys (
        .clk(clk_sys_root),
        .reset_in_n(sys_rst_n),
        .scan_mode(scan_mode),
        .reset_out_n(rst_sys_n)
    );

    // Either reset clears the configuration port's ready at once, and its
    // release follows clk_sys
    acq_reset_sync u_reset_cfg (
        .clk(clk_sys_root),
        .reset_in_n(rst_n && sys_rst_n),
        .scan_mode(scan_mode),
        .reset_out_n(rst_cfg_n)
    );

    // Connect the stream side
    acq_packet_port u_packet_port (
        .clk_sys(clk_sys_root),
        .rst_sys_n(rst_sys_n),
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .rst_cfg_n(rst_cfg_n),
        .cfg_data(cfg_data),
        .cfg_valid(cfg_valid),
        .cfg_last(cfg_last),
        .cfg_ready(cfg_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_ready(res_ready),
        .slot_strobe(slot_strobe),
        .strobe_toggle(strobe_toggle),
        .cfg_word(cfg_word),
        .cfg_word_last(cfg_word_last),
        .cfg_word_valid(cfg_word_valid),
        .cfg_word_ready(cfg_word_ready),
        .cfg_link(cfg_link),
        .res_word(res_word),
        .res_word_last(res_word_last),
        .res_word_valid(res_word_valid),
        .res_word_ready(res_word_ready),
        .res_link(res_link)
    );

    acq_config u_config (
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .cfg_word(cfg_word),
        .cfg_word_last(cfg_word_last),
        .cfg_word_valid(cfg_word_valid),
        .cfg_word_ready(cfg_word_ready),
        .cfg_link(cfg_link),
        .busy(busy),
        .search_started(search_started),
        .scan_en(scan_en),
        .poly_c0(poly_c0),
        .poly_c1(poly_c1),
        .poly_c2(poly_c2),
        .poly_d0(poly_d0),
        .poly_d1(poly_d1),
        .epoch_count(epoch_count),
        .thr_peak(thr_peak),
        .thr_ratio(thr_ratio),
        .thr_applied(thr_applied),
        .rate_mode(rate_mode),
        .store_shift(store_shift),
        .pass_limit(pass_limit),
        .code_write(code_write),
        .code_address(code_address),
        .code_write_data(code_write_data),
        .play_write(play_write),
        .play_address(play_address),
        .play_write_data(play_write_data),
        .start_request(start_request),
        .packet_open(packet_open),
        .playback_open(playback_open),
        .bad_packet(bad_packet)
    );

    acq_decision u_decision (
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .det_peak_valid(det_peak_valid),
        .det_peak_mag(det_peak_mag),
        .det_peak_hyp(det_peak_hyp),
        .det_peak_bin(det_peak_bin),
        .det_runner_done(det_runner_done),
        .det_runner_found(det_runner_found),
        .det_runner_mag(det_runner_mag),
        .det_runner_hyp(det_runner_hyp),
        .det_runner_bin(det_runner_bin),
        .det_gpeak_hyp(det_gpeak_hyp),
        .det_gpeak_bin(det_gpeak_bin),
        .det_sweep_start(det_sweep_start),
        .search_armed(search_armed),
        .search_rate_mode(search_rate_mode),
        .search_passes(search_passes),
        .search_window(search_window),
        .window_refused(window_refused),
        .strobe_refused(strobe_refused),
        .bad_packet(bad_packet),
        .thr_peak(thr_peak),
        .thr_ratio(thr_ratio),
        .thr_applied(thr_applied),
        .result_done(result_done),
        .res_word(res_word),
        .res_word_last(res_word_last),
        .res_word_valid(res_word_valid),
        .res_word_ready(res_word_ready),
        .res_link(res_link),
        .scan_en(scan_en)
    );

    // Capture and store samples
    acq_sample_input u_sample_input (
        .clk_samp(clk_samp_root),
        .rst_samp_n(rst_samp_n),
        .samp_i(samp_i),
        .samp_q(samp_q),
        .strobe_toggle(strobe_toggle),
        .sys_reset_n(rst_sys_n),
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .scan_en(scan_en),
        .word_valid(word_valid),
        .word_first(word_first),
        .word_last(word_last),
        .word_data(word_data)
    );

    acq_sample_store u_sample_store (
        .clk(clk_core_root),
        .rst_n(rst_core_n),
        .capture_write(capture_write),
        .capture_address(capture_address),
        .capture_data(word_data),
        .play_write(play_write),
        .play_address(play_address),
        .play_write_data(play_write_data),
        .pass_prepare(pass_prepare),
        .samp_run(samp_run),
        .samp_run_last(samp_run_last),
        .samp_pair(samp_pair),
        .samp_valid(samp_valid),
        .samp_last(samp_last)
    );

    // Run the search
    acq_sequencer u_sequencer (
        .clk(clk_core_root),
        .rst_n(rst_core_n),
        .active_fast(active_fast),
        .active_safe(active_safe),
        .select_safe(select_safe),
        .rate_mode(rate_mode),
        .pass_limit(pass_limit),
        .store_shift(store_shift),
        .packet_open(packet_open),
        .playback_open(playback_open),
        .start_request(start_request),
        .busy(busy),
        .search_started(search_started),
        .word_valid(word_valid),
        .word_first(word_first),
        .word_last(word_last),
        .capture_write(capture_write),
        .capture_address(capture_address),
        .predict_start(predict_start),
        .predict_done(predict_done),
        .window_ok(window_ok),
        .window_start(window_start),
        .search_armed(search_armed),
        .search_rate_mode(search_rate_mode),
        .search_passes(search_passes),
        .search_window(search_window),
        .search_store_shift(search_store_shift),
        .window_refused(window_refused),
        .strobe_refused(strobe_refused),
        .result_done(result_done),
        .pass_prepare(pass_prepare),
        .pass_index(pass_index),
        .pass_start(pass_start),
        .code_run(code_run),
        .samp_run(samp_run),
        .samp_run_last(samp_run_last)
    );

    acq_predict u_predict (
        .clk(clk_core_root),
        .rst_n(rst_core_n),
        .start(predict_start),
        .scan_en(scan_en),
        .epoch_count(epoch_count),
        .rate_mode(search_rate_mode),
        .poly_c0(poly_c0),
        .poly_c1(poly_c1),
        .poly_c2(poly_c2),
        .poly_d0(poly_d0),
        .poly_d1(poly_d1),
        .done(predict_done),
        .window_ok(window_ok),
        .window_start(window_start),
        .nco_base(nco_base),
        .first_bin(first_bin)
    );

    acq_code_gen u_code_gen (
        .clk(clk_core_root),
        .rst_n(rst_core_n),
        .code_write(code_write),
        .code_address(code_address),
        .code_write_data(code_write_data),
        .window_start(search_window),
        .rate_mode(search_rate_mode),
        .pass_prepare(pass_prepare),
        .pass_index(pass_index),
        .code_run(code_run),
        .code_chip(code_chip),
        .code_valid(code_valid)
    );

    acq_broadcast u_broadcast (
        .clk(clk_core_root),
        .rst_n(rst_core_n),
        .pass_start(pass_start),
        .pass_index(pass_index),
        .code_chip(code_chip),
        .code_valid(code_valid),
        .samp_pair(samp_pair),
        .samp_valid(samp_valid),
        .samp_last(samp_last),
        .search_arm(search_armed),
        .nco_base(nco_base),
        .first_bin(first_bin),
        .rate_mode(search_rate_mode),
        .pass_count(search_passes[5:0]),
        .store_shift(search_store_shift),
        .bc_pass_start(bc_pass_start),
        .bc_pass_index(bc_pass_index),
        .bc_code(bc_code),
        .bc_code_valid(bc_code_valid),
        .bc_samp(bc_samp),
        .bc_samp_valid(bc_samp_valid),
        .bc_samp_last(bc_samp_last),
        .srch_nco_base(srch_nco_base),
        .srch_first_bin(srch_first_bin),
        .srch_rate_mode(srch_rate_mode),
        .srch_pass_count(srch_pass_count),
        .srch_store_shift(srch_store_shift)
    );

    // Connect the correlator partitions
    acq_corr u_corr0 (
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .srch_nco_base(srch_nco_base[0]),
        .srch_first_bin(srch_first_bin[0]),
        .srch_rate_mode(srch_rate_mode),
        .srch_pass_count(srch_pass_count),
        .srch_store_shift(srch_store_shift),
        .bc_samp(bc_samp),
        .bc_samp_valid(bc_samp_valid),
        .bc_samp_last(bc_samp_last),
        .bc_code(bc_code),
        .bc_code_valid(bc_code_valid),
        .bc_pass_start(bc_pass_start),
        .bc_pass_index(bc_pass_index),
        .det_gpeak_hyp(det_gpeak_hyp),
        .det_gpeak_bin(det_gpeak_bin),
        .det_sweep_start(det_sweep_start),
        .det_peak_valid(det_peak_valid[0]),
        .det_peak_mag(det_peak_mag[0]),
        .det_peak_hyp(det_peak_hyp[0]),
        .det_peak_bin(det_peak_bin[0]),
        .det_runner_done(det_runner_done[0]),
        .det_runner_found(det_runner_found[0]),
        .det_runner_mag(det_runner_mag[0]),
        .det_runner_hyp(det_runner_hyp[0]),
        .det_runner_bin(det_runner_bin[0]),
        .scan_en(scan_en),
        .scan_in(scan_in[TopChains + 0 * CorrChains +: CorrChains]),
        .scan_out(scan_out[TopChains + 0 * CorrChains +: CorrChains])
    );

    acq_corr u_corr1 (
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .srch_nco_base(srch_nco_base[1]),
        .srch_first_bin(srch_first_bin[1]),
        .srch_rate_mode(srch_rate_mode),
        .srch_pass_count(srch_pass_count),
        .srch_store_shift(srch_store_shift),
        .bc_samp(bc_samp),
        .bc_samp_valid(bc_samp_valid),
        .bc_samp_last(bc_samp_last),
        .bc_code(bc_code),
        .bc_code_valid(bc_code_valid),
        .bc_pass_start(bc_pass_start),
        .bc_pass_index(bc_pass_index),
        .det_gpeak_hyp(det_gpeak_hyp),
        .det_gpeak_bin(det_gpeak_bin),
        .det_sweep_start(det_sweep_start),
        .det_peak_valid(det_peak_valid[1]),
        .det_peak_mag(det_peak_mag[1]),
        .det_peak_hyp(det_peak_hyp[1]),
        .det_peak_bin(det_peak_bin[1]),
        .det_runner_done(det_runner_done[1]),
        .det_runner_found(det_runner_found[1]),
        .det_runner_mag(det_runner_mag[1]),
        .det_runner_hyp(det_runner_hyp[1]),
        .det_runner_bin(det_runner_bin[1]),
        .scan_en(scan_en),
        .scan_in(scan_in[TopChains + 1 * CorrChains +: CorrChains]),
        .scan_out(scan_out[TopChains + 1 * CorrChains +: CorrChains])
    );

    acq_corr u_corr2 (
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .srch_nco_base(srch_nco_base[2]),
        .srch_first_bin(srch_first_bin[2]),
        .srch_rate_mode(srch_rate_mode),
        .srch_pass_count(srch_pass_count),
        .srch_store_shift(srch_store_shift),
        .bc_samp(bc_samp),
        .bc_samp_valid(bc_samp_valid),
        .bc_samp_last(bc_samp_last),
        .bc_code(bc_code),
        .bc_code_valid(bc_code_valid),
        .bc_pass_start(bc_pass_start),
        .bc_pass_index(bc_pass_index),
        .det_gpeak_hyp(det_gpeak_hyp),
        .det_gpeak_bin(det_gpeak_bin),
        .det_sweep_start(det_sweep_start),
        .det_peak_valid(det_peak_valid[2]),
        .det_peak_mag(det_peak_mag[2]),
        .det_peak_hyp(det_peak_hyp[2]),
        .det_peak_bin(det_peak_bin[2]),
        .det_runner_done(det_runner_done[2]),
        .det_runner_found(det_runner_found[2]),
        .det_runner_mag(det_runner_mag[2]),
        .det_runner_hyp(det_runner_hyp[2]),
        .det_runner_bin(det_runner_bin[2]),
        .scan_en(scan_en),
        .scan_in(scan_in[TopChains + 2 * CorrChains +: CorrChains]),
        .scan_out(scan_out[TopChains + 2 * CorrChains +: CorrChains])
    );

    acq_corr u_corr3 (
        .clk_core(clk_core_root),
        .rst_core_n(rst_core_n),
        .srch_nco_base(srch_nco_base[3]),
        .srch_first_bin(srch_first_bin[3]),
        .srch_rate_mode(srch_rate_mode),
        .srch_pass_count(srch_pass_count),
        .srch_store_shift(srch_store_shift),
        .bc_samp(bc_samp),
        .bc_samp_valid(bc_samp_valid),
        .bc_samp_last(bc_samp_last),
        .bc_code(bc_code),
        .bc_code_valid(bc_code_valid),
        .bc_pass_start(bc_pass_start),
        .bc_pass_index(bc_pass_index),
        .det_gpeak_hyp(det_gpeak_hyp),
        .det_gpeak_bin(det_gpeak_bin),
        .det_sweep_start(det_sweep_start),
        .det_peak_valid(det_peak_valid[3]),
        .det_peak_mag(det_peak_mag[3]),
        .det_peak_hyp(det_peak_hyp[3]),
        .det_peak_bin(det_peak_bin[3]),
        .det_runner_done(det_runner_done[3]),
        .det_runner_found(det_runner_found[3]),
        .det_runner_mag(det_runner_mag[3]),
        .det_runner_hyp(det_runner_hyp[3]),
        .det_runner_bin(det_runner_bin[3]),
        .scan_en(scan_en),
        .scan_in(scan_in[TopChains + 3 * CorrChains +: CorrChains]),
        .scan_out(scan_out[TopChains + 3 * CorrChains +: CorrChains])
    );

    // Tie off the top chains until scan insertion
    assign scan_out[TopChains-1:0] = '0;

endmodule
