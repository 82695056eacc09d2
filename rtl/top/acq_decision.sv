// Global decision and result packets

// Lane count of a partition, 32 unless the product's design file sets it
`ifndef ACQ_LANES
`define ACQ_LANES 32
`endif

module acq_decision #(
    parameter int LANES = `ACQ_LANES
) (
    input  logic             clk_core,
    input  logic             rst_core_n,

    input  logic [3:0]       det_peak_valid,
    input  logic [3:0][31:0] det_peak_mag,
    input  logic [3:0][7:0]  det_peak_hyp,
    input  logic [3:0][3:0]  det_peak_bin,
    input  logic [3:0]       det_runner_done,
    input  logic [3:0]       det_runner_found,
    input  logic [3:0][31:0] det_runner_mag,
    input  logic [3:0][7:0]  det_runner_hyp,
    input  logic [3:0][3:0]  det_runner_bin,
    output logic [7:0]       det_gpeak_hyp,
    output logic [3:0]       det_gpeak_bin,
    output logic             det_sweep_start,

    input  logic             search_armed,
    input  logic             search_rate_mode,
    input  logic [7:0]       search_passes,
    input  logic [13:0]      search_window,
    input  logic             window_refused,
    input  logic             strobe_refused,
    input  logic             bad_packet,
    input  logic [31:0]      thr_peak,
    input  logic [7:0]       thr_ratio,
    input  logic             thr_applied,
    output logic             result_done,

    output logic [31:0]      res_word,
    output logic             res_word_last,
    output logic             res_word_valid,
    input  logic             res_word_ready,
    input  logic             res_link,
    input  logic             scan_en
);

    localparam logic [3:0] StatusDone = 4'd0;
    localparam logic [3:0] StatusEvent = 4'd1;
    localparam logic [3:0] StatusRefused = 4'd2;

    // two pick stages behind the input registers
    localparam logic [1:0] TreeDelay = 2'd2;

    typedef enum logic [3:0] {
        SearchIdle,
        SearchPeakLow,
        SearchPeakHigh,
        SearchPeakPick,
        SearchRunnerLow,
        SearchRunnerHigh,
        SearchRunnerPick,
        SearchProduct,
        SearchCompare,
        SearchReport
    } search_t;

    logic [3:0]       peak_valid;
    logic [3:0][31:0] peak_mag;
    logic [3:0][7:0]  peak_hyp;
    logic [3:0][3:0]  peak_bin;
    logic [3:0]       runner_done;
    logic [3:0]       runner_found;
    logic [3:0][31:0] runner_mag;
    logic [3:0][7:0]  runner_hyp;
    logic [3:0][3:0]  runner_bin;

    logic [1:0]       pair_peak_found;
    logic [1:0][31:0] pair_peak_mag;
    logic [1:0][7:0]  pair_peak_hyp;
    logic [1:0][3:0]  pair_peak_bin;
    logic             best_peak_found;
    logic [31:0]      best_peak_mag;
    logic [7:0]       best_peak_hyp;
    logic [3:0]       best_peak_bin;

    logic [1:0]       pair_runner_found;
    logic [1:0][31:0] pair_runner_mag;
    logic [1:0][7:0]  pair_runner_hyp;
    logic [1:0][3:0]  pair_runner_bin;
    logic             best_runner_found;
    logic [31:0]      best_runner_mag;
    logic [7:0]       best_runner_hyp;
    logic [3:0]       best_runner_bin;

    search_t          search_state;
    search_t          search_next;
    logic [1:0]       wait_count;
    logic [7:0]       search_number;
    logic [7:0]       report_number;
    logic [3:0]       report_status;
    logic             report_rate_mode;
    logic [7:0]       report_passes;
    logic [13:0]      report_window;
    logic [31:0]      report_peak_mag;
    logic [31:0]      report_runner_mag;
    logic             report_runner_found;
    logic [7:0]       report_runner_hyp;
    logic [3:0]       report_runner_bin;
    logic             report_detected;
    logic             peak_passes;

    logic [39:0]      product;
    logic [7:0]       ratio_bits;
    logic [2:0]       product_step;

    logic             pending_bad;
    logic             pending_strobe;
    logic [1:0]       packet_events;
    logic             writing;
    logic             writing_result;
    logic [2:0]       word_index;
    logic [31:0]      next_word;
    logic             code_edge;
    logic             doppler_edge;
    logic             start_result;
    logic             drop_result;
    logic             start_event;
    logic             word_taken;
    logic             packet_end;
    logic             core_running;

    logic [3:0]       fields_enable;
    logic [3:0]       fields_clk;
    logic [3:0][31:0] peak_mag_next;
    logic [3:0][7:0]  peak_hyp_next;
    logic [3:0][3:0]  peak_bin_next;
    logic [3:0]       runner_found_next;
    logic [3:0][31:0] runner_mag_next;
    logic [3:0][7:0]  runner_hyp_next;
    logic [3:0][3:0]  runner_bin_next;

    logic             flags_changing;
    logic [1:0]       change_history;
    logic             picks_enable;
    logic             picks_clk;

    logic             tallying;
    logic             decision_enable;
    logic             decision_clk;
    logic [7:0]       search_number_next;
    logic [7:0]       report_number_next;
    logic [3:0]       report_status_next;
    logic             report_rate_mode_next;
    logic [7:0]       report_passes_next;
    logic [13:0]      report_window_next;
    logic [7:0]       det_gpeak_hyp_next;
    logic [3:0]       det_gpeak_bin_next;
    logic [31:0]      report_peak_mag_next;
    logic             report_runner_found_next;
    logic [31:0]      report_runner_mag_next;
    logic [7:0]       report_runner_hyp_next;
    logic [3:0]       report_runner_bin_next;
    logic [39:0]      product_next;
    logic [7:0]       ratio_bits_next;
    logic [2:0]       product_step_next;
    logic             peak_passes_next;
    logic             report_detected_next;

    logic             pending_bad_next;
    logic             pending_strobe_next;
    logic             packet_due;
    logic             result_enable;
    logic             result_clk;
    logic [1:0]       packet_events_next;
    logic             writing_next;
    logic             writing_result_next;
    logic [2:0]       word_index_next;
    logic [31:0]      res_word_next;
    logic             res_word_last_next;
    logic             res_word_valid_next;

    // Register the valid flags of the partition outputs
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            peak_valid <= '0;
            runner_done <= '0;
        end else begin
            peak_valid <= det_peak_valid;
            runner_done <= det_runner_done;
        end
    end

    // Gate the output fields of each partition. A partition changes its
    // fields only while their flag is low, so they are taken once, at the
    // edge after the flag rises. The enable comes straight from the
    // partition's flag registers and their copies here.
    for (genvar k = 0; k < 4; k++) begin : g_fields
        assign fields_enable[k] = (det_peak_valid[k] && !peak_valid[k]) || (det_runner_done[k] && !runner_done[k])
                                  || !rst_core_n;

        acq_clock_gate u_gate_fields (
            .clk         (clk_core),
            .enable      (fields_enable[k]),
            .test_enable (scan_en),
            .gclk        (fields_clk[k])
        );

        always_ff @(posedge fields_clk[k] or negedge rst_core_n) begin
            if (!rst_core_n) begin
                peak_mag[k] <= '0;
                peak_hyp[k] <= '0;
                peak_bin[k] <= '0;
                runner_found[k] <= 1'b0;
                runner_mag[k] <= '0;
                runner_hyp[k] <= '0;
                runner_bin[k] <= '0;
            end else begin
                peak_mag[k] <= peak_mag_next[k];
                peak_hyp[k] <= peak_hyp_next[k];
                peak_bin[k] <= peak_bin_next[k];
                runner_found[k] <= runner_found_next[k];
                runner_mag[k] <= runner_mag_next[k];
                runner_hyp[k] <= runner_hyp_next[k];
                runner_bin[k] <= runner_bin_next[k];
            end
        end
    end

    assign peak_mag_next = det_peak_mag;
    assign peak_hyp_next = det_peak_hyp;
    assign peak_bin_next = det_peak_bin;
    assign runner_found_next = det_runner_found;
    assign runner_mag_next = det_runner_mag;
    assign runner_hyp_next = det_runner_hyp;
    assign runner_bin_next = det_runner_bin;

    // Gate both pick trees. Their inputs change only at an edge where a
    // partition flag differs from its copy here, and the trees settle in the
    // two cycles after. Every gate of this unit is also open in reset, so
    // that its registers see clock edges while their reset is low.
    assign flags_changing = (det_peak_valid != peak_valid) || (det_runner_done != runner_done);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            change_history <= '0;
        end else begin
            change_history <= {change_history[0], flags_changing};
        end
    end

    assign picks_enable = |change_history || !rst_core_n;

    acq_clock_gate u_gate_picks (
        .clk         (clk_core),
        .enable      (picks_enable),
        .test_enable (scan_en),
        .gclk        (picks_clk)
    );

    // Peak tree
    for (genvar pair = 0; pair < 2; pair++) begin : g_peak_pair
        acq_pick u_pick (
            .clk       (picks_clk),
            .reset_n   (rst_core_n),
            .a_found   (peak_valid[2*pair]),
            .a_mag     (peak_mag[2*pair]),
            .a_hyp     (peak_hyp[2*pair]),
            .a_bin     (peak_bin[2*pair]),
            .b_found   (peak_valid[2*pair+1]),
            .b_mag     (peak_mag[2*pair+1]),
            .b_hyp     (peak_hyp[2*pair+1]),
            .b_bin     (peak_bin[2*pair+1]),
            .win_found (pair_peak_found[pair]),
            .win_mag   (pair_peak_mag[pair]),
            .win_hyp   (pair_peak_hyp[pair]),
            .win_bin   (pair_peak_bin[pair])
        );
    end

    acq_pick u_peak_best (
        .clk       (picks_clk),
        .reset_n   (rst_core_n),
        .a_found   (pair_peak_found[0]),
        .a_mag     (pair_peak_mag[0]),
        .a_hyp     (pair_peak_hyp[0]),
        .a_bin     (pair_peak_bin[0]),
        .b_found   (pair_peak_found[1]),
        .b_mag     (pair_peak_mag[1]),
        .b_hyp     (pair_peak_hyp[1]),
        .b_bin     (pair_peak_bin[1]),
        .win_found (best_peak_found),
        .win_mag   (best_peak_mag),
        .win_hyp   (best_peak_hyp),
        .win_bin   (best_peak_bin)
    );

    // Runner-up tree, partitions without a runner-up never win
    for (genvar pair = 0; pair < 2; pair++) begin : g_runner_pair
        acq_pick u_pick (
            .clk       (picks_clk),
            .reset_n   (rst_core_n),
            .a_found   (runner_found[2*pair]),
            .a_mag     (runner_mag[2*pair]),
            .a_hyp     (runner_hyp[2*pair]),
            .a_bin     (runner_bin[2*pair]),
            .b_found   (runner_found[2*pair+1]),
            .b_mag     (runner_mag[2*pair+1]),
            .b_hyp     (runner_hyp[2*pair+1]),
            .b_bin     (runner_bin[2*pair+1]),
            .win_found (pair_runner_found[pair]),
            .win_mag   (pair_runner_mag[pair]),
            .win_hyp   (pair_runner_hyp[pair]),
            .win_bin   (pair_runner_bin[pair])
        );
    end

    acq_pick u_runner_best (
        .clk       (picks_clk),
        .reset_n   (rst_core_n),
        .a_found   (pair_runner_found[0]),
        .a_mag     (pair_runner_mag[0]),
        .a_hyp     (pair_runner_hyp[0]),
        .a_bin     (pair_runner_bin[0]),
        .b_found   (pair_runner_found[1]),
        .b_mag     (pair_runner_mag[1]),
        .b_hyp     (pair_runner_hyp[1]),
        .b_bin     (pair_runner_bin[1]),
        .win_found (best_runner_found),
        .win_mag   (best_runner_mag),
        .win_hyp   (best_runner_hyp),
        .win_bin   (best_runner_bin)
    );

    // Search sequence
    assign drop_result = (search_state == SearchReport) && !writing && !res_link;
    assign start_result = (search_state == SearchReport) && !writing && res_link;
    assign start_event = (search_state == SearchIdle) && !writing && res_link && (pending_bad || pending_strobe);

    always_comb begin
        search_next = search_state;
        case (search_state)
            SearchIdle: begin
                if (window_refused) begin
                    search_next = SearchReport;
                end else if (search_armed) begin
                    search_next = SearchPeakLow;
                end
            end
            SearchPeakLow: begin
                if (peak_valid == 4'b0000) begin
                    search_next = SearchPeakHigh;
                end
            end
            SearchPeakHigh: begin
                if (peak_valid == 4'b1111) begin
                    search_next = SearchPeakPick;
                end
            end
            SearchPeakPick: begin
                if (wait_count == TreeDelay) begin
                    search_next = SearchRunnerLow;
                end
            end
            SearchRunnerLow: begin
                if (runner_done == 4'b0000) begin
                    search_next = SearchRunnerHigh;
                end
            end
            SearchRunnerHigh: begin
                if (runner_done == 4'b1111) begin
                    search_next = SearchRunnerPick;
                end
            end
            SearchRunnerPick: begin
                if (wait_count == TreeDelay) begin
                    search_next = SearchProduct;
                end
            end
            SearchProduct: begin
                if (product_step == 3'd7) begin
                    search_next = SearchCompare;
                end
            end
            SearchCompare: begin
                search_next = SearchReport;
            end
            default: begin
                if (drop_result || (packet_end && writing_result)) begin
                    search_next = SearchIdle;
                end
            end
        endcase
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            search_state <= SearchIdle;
            wait_count <= '0;
            det_sweep_start <= 1'b0;
            result_done <= 1'b0;
        end else begin
            search_state <= search_next;
            result_done <= drop_result || (packet_end && writing_result);
            det_sweep_start <= (search_state == SearchPeakPick) && (wait_count == TreeDelay);
            if ((search_state == SearchPeakPick) || (search_state == SearchRunnerPick)) begin
                wait_count <= wait_count + 1'b1;
            end else if ((search_state == SearchPeakHigh) || (search_state == SearchRunnerHigh)) begin
                wait_count <= '0;
            end
        end
    end

    // Gate the search's report registers. They load when a search is armed
    // or refused, in the picks, and while the ratio product is formed and
    // compared. The state flag is registered from the next state, so that
    // the enable leaves a flop.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            tallying <= 1'b0;
        end else begin
            tallying <= (search_next == SearchPeakPick) || (search_next == SearchRunnerPick)
                        || (search_next == SearchProduct) || (search_next == SearchCompare);
        end
    end

    assign decision_enable = tallying || search_armed || window_refused || !rst_core_n;

    acq_clock_gate u_gate_decision (
        .clk         (clk_core),
        .enable      (decision_enable),
        .test_enable (scan_en),
        .gclk        (decision_clk)
    );

    // Number searches and latch their settings
    always_comb begin
        search_number_next = search_number;
        report_number_next = report_number;
        report_status_next = report_status;
        report_rate_mode_next = report_rate_mode;
        report_passes_next = report_passes;
        report_window_next = report_window;
        if ((search_state == SearchIdle) && (window_refused || search_armed)) begin
            search_number_next = search_number + 1'b1;
            report_number_next = search_number;
            report_status_next = window_refused ? StatusRefused : StatusDone;
            report_rate_mode_next = window_refused ? 1'b0 : search_rate_mode;
            report_passes_next = window_refused ? 8'd0 : search_passes;
            report_window_next = search_window;
        end
    end

    // Hold the global peak for the sweep and the packet
    always_comb begin
        det_gpeak_hyp_next = det_gpeak_hyp;
        det_gpeak_bin_next = det_gpeak_bin;
        report_peak_mag_next = report_peak_mag;
        if ((search_state == SearchIdle) && window_refused) begin
            det_gpeak_hyp_next = '0;
            det_gpeak_bin_next = '0;
            report_peak_mag_next = '0;
        end else if ((search_state == SearchPeakPick) && (wait_count == TreeDelay)) begin
            det_gpeak_hyp_next = best_peak_hyp;
            det_gpeak_bin_next = best_peak_bin;
            report_peak_mag_next = best_peak_mag;
        end
    end

    // Hold the global runner-up, zero when absent
    always_comb begin
        report_runner_found_next = report_runner_found;
        report_runner_mag_next = report_runner_mag;
        report_runner_hyp_next = report_runner_hyp;
        report_runner_bin_next = report_runner_bin;
        if ((search_state == SearchIdle) && window_refused) begin
            report_runner_found_next = 1'b0;
            report_runner_mag_next = '0;
            report_runner_hyp_next = '0;
            report_runner_bin_next = '0;
        end else if ((search_state == SearchRunnerPick) && (wait_count == TreeDelay)) begin
            report_runner_found_next = best_runner_found;
            report_runner_mag_next = best_runner_found ? best_runner_mag : 32'd0;
            report_runner_hyp_next = best_runner_found ? best_runner_hyp : 8'd0;
            report_runner_bin_next = best_runner_found ? best_runner_bin : 4'd0;
        end
    end

    // Form thr_ratio times the runner-up one ratio bit a cycle, most significant bit first. The product
    // has no timing need, so one adder over eight cycles replaces a 32 by 8 multiplier.
    always_comb begin
        product_next = product;
        ratio_bits_next = ratio_bits;
        product_step_next = product_step;
        if (search_state == SearchRunnerPick) begin
            product_next = '0;
            ratio_bits_next = thr_ratio;
            product_step_next = '0;
        end else if (search_state == SearchProduct) begin
            product_next = {product[38:0], 1'b0} + (ratio_bits[7] ? {8'd0, report_runner_mag} : 40'd0);
            ratio_bits_next = {ratio_bits[6:0], 1'b0};
            product_step_next = product_step + 1'b1;
        end
    end

    // Apply both thresholds
    always_comb begin
        peak_passes_next = peak_passes;
        report_detected_next = report_detected;
        if ((search_state == SearchIdle) && window_refused) begin
            peak_passes_next = 1'b0;
            report_detected_next = 1'b0;
        end else if (search_state == SearchProduct) begin
            peak_passes_next = report_peak_mag >= thr_peak;
        end else if (search_state == SearchCompare) begin
            report_detected_next = peak_passes && ({4'd0, report_peak_mag, 4'd0} >= product);
        end
    end

    always_ff @(posedge decision_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            search_number <= '0;
            report_number <= '0;
            report_status <= StatusDone;
            report_rate_mode <= 1'b0;
            report_passes <= '0;
            report_window <= '0;
            det_gpeak_hyp <= '0;
            det_gpeak_bin <= '0;
            report_peak_mag <= '0;
            report_runner_found <= 1'b0;
            report_runner_mag <= '0;
            report_runner_hyp <= '0;
            report_runner_bin <= '0;
            product <= '0;
            ratio_bits <= '0;
            product_step <= '0;
            peak_passes <= 1'b0;
            report_detected <= 1'b0;
        end else begin
            search_number <= search_number_next;
            report_number <= report_number_next;
            report_status <= report_status_next;
            report_rate_mode <= report_rate_mode_next;
            report_passes <= report_passes_next;
            report_window <= report_window_next;
            det_gpeak_hyp <= det_gpeak_hyp_next;
            det_gpeak_bin <= det_gpeak_bin_next;
            report_peak_mag <= report_peak_mag_next;
            report_runner_found <= report_runner_found_next;
            report_runner_mag <= report_runner_mag_next;
            report_runner_hyp <= report_runner_hyp_next;
            report_runner_bin <= report_runner_bin_next;
            product <= product_next;
            ratio_bits <= ratio_bits_next;
            product_step <= product_step_next;
            peak_passes <= peak_passes_next;
            report_detected <= report_detected_next;
        end
    end

    // Collect events, and keep those not yet sent
    always_comb begin
        if (start_result || start_event) begin
            pending_bad_next = bad_packet;
            pending_strobe_next = strobe_refused;
        end else begin
            pending_bad_next = pending_bad || bad_packet;
            pending_strobe_next = pending_strobe || strobe_refused;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pending_bad <= 1'b0;
            pending_strobe <= 1'b0;
        end else begin
            pending_bad <= pending_bad_next;
            pending_strobe <= pending_strobe_next;
        end
    end

    // Gate the result packer. A packet starts in the report state or with
    // events pending, and its words follow while it is written. One flag
    // register, loaded from the next state and the next events, covers both
    // starts.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            packet_due <= 1'b0;
        end else begin
            packet_due <= (search_next == SearchReport) || pending_bad_next || pending_strobe_next;
        end
    end

    assign result_enable = writing || packet_due || !rst_core_n;

    acq_clock_gate u_gate_result (
        .clk         (clk_core),
        .enable      (result_enable),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    // Flag a peak on the edge of the cells searched
    acq_edge_flags #(
        .LANES (LANES)
    ) u_edge_flags (
        .status       (report_status),
        .rate_mode    (report_rate_mode),
        .passes       (report_passes),
        .peak_hyp     (det_gpeak_hyp),
        .peak_bin     (det_gpeak_bin),
        .code_edge    (code_edge),
        .doppler_edge (doppler_edge)
    );

    // Compose the words of a packet, all but the events zero in an event packet
    always_comb begin
        next_word = '0;
        if (!writing_result) begin
            if (word_index == 3'd0) begin
                next_word = {4'hA, StatusEvent, 8'd0, 6'd0, packet_events, 8'd0};
            end
        end else begin
            case (word_index)
                3'd0: next_word = {4'hA, report_status, report_number, 6'd0, packet_events, 2'd0,
                                   !thr_applied && report_status == StatusDone, doppler_edge, code_edge,
                                   report_rate_mode, report_runner_found, report_detected};
                3'd1: next_word = {8'd0, report_passes, 4'd0, det_gpeak_bin, det_gpeak_hyp};
                3'd2: next_word = report_peak_mag;
                3'd3: next_word = {20'd0, report_runner_bin, report_runner_hyp};
                3'd4: next_word = report_runner_mag;
                3'd5: next_word = {2'd0, report_window, 16'd0};
                default: next_word = '0;
            endcase
        end
    end

    // Write the packet one word at a time
    assign word_taken = res_word_valid && res_word_ready;
    assign packet_end = writing && ((word_taken && res_word_last) || !res_link);

    always_comb begin
        packet_events_next = packet_events;
        writing_next = writing;
        writing_result_next = writing_result;
        word_index_next = word_index;
        if (start_result || start_event) begin
            packet_events_next = {pending_strobe, pending_bad};
        end
        if (packet_end) begin
            writing_next = 1'b0;
            writing_result_next = 1'b0;
            word_index_next = '0;
        end else if (start_result || start_event) begin
            writing_next = 1'b1;
            writing_result_next = start_result;
            word_index_next = '0;
        end else if (writing && (!res_word_valid || word_taken)) begin
            word_index_next = word_index + 1'b1;
        end
    end

    always_comb begin
        res_word_next = res_word;
        res_word_last_next = res_word_last;
        res_word_valid_next = res_word_valid;
        if (packet_end) begin
            res_word_valid_next = 1'b0;
        end else if (writing && (!res_word_valid || word_taken)) begin
            res_word_next = next_word;
            res_word_last_next = word_index == 3'd5;
            res_word_valid_next = 1'b1;
        end
    end

    always_ff @(posedge result_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            packet_events <= '0;
            writing <= 1'b0;
            writing_result <= 1'b0;
            word_index <= '0;
            res_word <= '0;
            res_word_last <= 1'b0;
            res_word_valid <= 1'b0;
        end else begin
            packet_events <= packet_events_next;
            writing <= writing_next;
            writing_result <= writing_result_next;
            word_index <= word_index_next;
            res_word <= res_word_next;
            res_word_last <= res_word_last_next;
            res_word_valid <= res_word_valid_next;
        end
    end

    // Check the result stream rule and the peak tree
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    assert property (@(posedge clk_core) disable iff (!core_running)
                     (search_state == SearchPeakPick) && (wait_count == TreeDelay) |-> best_peak_found)
        else $error("acq_decision: global peak taken before the tree settled");
    assert property (@(posedge clk_core) disable iff (!res_link)
                     res_word_valid && !res_word_ready |=> res_word_valid && $stable(res_word))
        else $error("acq_decision: result word withdrawn before taken");

endmodule
