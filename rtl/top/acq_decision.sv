// Global decision and result packets

module acq_decision (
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
    output logic             result_done,

    output logic [31:0]      res_word,
    output logic             res_word_last,
    output logic             res_word_valid,
    input  logic             res_word_ready,
    input  logic             res_link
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
    logic             start_result;
    logic             drop_result;
    logic             start_event;
    logic             word_taken;
    logic             packet_end;
    logic             core_running;

    // Register the partition outputs
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            peak_valid <= '0;
            peak_mag <= '0;
            peak_hyp <= '0;
            peak_bin <= '0;
            runner_done <= '0;
            runner_found <= '0;
            runner_mag <= '0;
            runner_hyp <= '0;
            runner_bin <= '0;
        end else begin
            peak_valid <= det_peak_valid;
            peak_mag <= det_peak_mag;
            peak_hyp <= det_peak_hyp;
            peak_bin <= det_peak_bin;
            runner_done <= det_runner_done;
            runner_found <= det_runner_found;
            runner_mag <= det_runner_mag;
            runner_hyp <= det_runner_hyp;
            runner_bin <= det_runner_bin;
        end
    end

    // Peak tree
    for (genvar pair = 0; pair < 2; pair++) begin : g_peak_pair
        acq_pick u_pick (
            .clk       (clk_core),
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
        .clk       (clk_core),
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
            .clk       (clk_core),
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
        .clk       (clk_core),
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

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            search_state <= SearchIdle;
            wait_count <= '0;
            det_sweep_start <= 1'b0;
            result_done <= 1'b0;
        end else begin
            det_sweep_start <= 1'b0;
            result_done <= drop_result || (packet_end && writing_result);
            case (search_state)
                SearchIdle: begin
                    if (window_refused) begin
                        search_state <= SearchReport;
                    end else if (search_armed) begin
                        search_state <= SearchPeakLow;
                    end
                end
                SearchPeakLow: begin
                    if (peak_valid == 4'b0000) begin
                        search_state <= SearchPeakHigh;
                    end
                end
                SearchPeakHigh: begin
                    wait_count <= '0;
                    if (peak_valid == 4'b1111) begin
                        search_state <= SearchPeakPick;
                    end
                end
                SearchPeakPick: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == TreeDelay) begin
                        det_sweep_start <= 1'b1;
                        search_state <= SearchRunnerLow;
                    end
                end
                SearchRunnerLow: begin
                    if (runner_done == 4'b0000) begin
                        search_state <= SearchRunnerHigh;
                    end
                end
                SearchRunnerHigh: begin
                    wait_count <= '0;
                    if (runner_done == 4'b1111) begin
                        search_state <= SearchRunnerPick;
                    end
                end
                SearchRunnerPick: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == TreeDelay) begin
                        search_state <= SearchProduct;
                    end
                end
                SearchProduct: begin
                    if (product_step == 3'd7) begin
                        search_state <= SearchCompare;
                    end
                end
                SearchCompare: begin
                    search_state <= SearchReport;
                end
                default: begin
                    if (drop_result || (packet_end && writing_result)) begin
                        search_state <= SearchIdle;
                    end
                end
            endcase
        end
    end

    // Number searches and latch their settings
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            search_number <= '0;
            report_number <= '0;
            report_status <= StatusDone;
            report_rate_mode <= 1'b0;
            report_passes <= '0;
            report_window <= '0;
        end else if ((search_state == SearchIdle) && (window_refused || search_armed)) begin
            search_number <= search_number + 1'b1;
            report_number <= search_number;
            report_status <= window_refused ? StatusRefused : StatusDone;
            report_rate_mode <= window_refused ? 1'b0 : search_rate_mode;
            report_passes <= window_refused ? 8'd0 : search_passes;
            report_window <= search_window;
        end
    end

    // Hold the global peak for the sweep and the packet
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            det_gpeak_hyp <= '0;
            det_gpeak_bin <= '0;
            report_peak_mag <= '0;
        end else if ((search_state == SearchIdle) && window_refused) begin
            det_gpeak_hyp <= '0;
            det_gpeak_bin <= '0;
            report_peak_mag <= '0;
        end else if ((search_state == SearchPeakPick) && (wait_count == TreeDelay)) begin
            det_gpeak_hyp <= best_peak_hyp;
            det_gpeak_bin <= best_peak_bin;
            report_peak_mag <= best_peak_mag;
        end
    end

    // Hold the global runner-up, zero when absent
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            report_runner_found <= 1'b0;
            report_runner_mag <= '0;
        end else if ((search_state == SearchIdle) && window_refused) begin
            report_runner_found <= 1'b0;
            report_runner_mag <= '0;
        end else if ((search_state == SearchRunnerPick) && (wait_count == TreeDelay)) begin
            report_runner_found <= best_runner_found;
            report_runner_mag <= best_runner_found ? best_runner_mag : 32'd0;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            report_runner_hyp <= '0;
            report_runner_bin <= '0;
        end else if ((search_state == SearchIdle) && window_refused) begin
            report_runner_hyp <= '0;
            report_runner_bin <= '0;
        end else if ((search_state == SearchRunnerPick) && (wait_count == TreeDelay)) begin
            report_runner_hyp <= best_runner_found ? best_runner_hyp : 8'd0;
            report_runner_bin <= best_runner_found ? best_runner_bin : 4'd0;
        end
    end

    // Form thr_ratio times the runner-up one ratio bit a cycle, most significant bit first. The product
    // has no timing need, so one adder over eight cycles replaces a 32 by 8 multiplier.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            product <= '0;
            ratio_bits <= '0;
            product_step <= '0;
        end else if (search_state == SearchRunnerPick) begin
            product <= '0;
            ratio_bits <= thr_ratio;
            product_step <= '0;
        end else if (search_state == SearchProduct) begin
            product <= {product[38:0], 1'b0} + (ratio_bits[7] ? {8'd0, report_runner_mag} : 40'd0);
            ratio_bits <= {ratio_bits[6:0], 1'b0};
            product_step <= product_step + 1'b1;
        end
    end

    // Apply both thresholds
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            peak_passes <= 1'b0;
            report_detected <= 1'b0;
        end else if ((search_state == SearchIdle) && window_refused) begin
            peak_passes <= 1'b0;
            report_detected <= 1'b0;
        end else if (search_state == SearchProduct) begin
            peak_passes <= report_peak_mag >= thr_peak;
        end else if (search_state == SearchCompare) begin
            report_detected <= peak_passes && ({4'd0, report_peak_mag, 4'd0} >= product);
        end
    end

    // Collect events, and start the next packet with those not yet sent
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pending_bad <= 1'b0;
            pending_strobe <= 1'b0;
            packet_events <= '0;
        end else if (start_result || start_event) begin
            pending_bad <= bad_packet;
            pending_strobe <= strobe_refused;
            packet_events <= {pending_strobe, pending_bad};
        end else begin
            pending_bad <= pending_bad || bad_packet;
            pending_strobe <= pending_strobe || strobe_refused;
        end
    end

    // Compose the words of a packet, all but the events zero in an event packet
    always_comb begin
        next_word = '0;
        if (!writing_result) begin
            if (word_index == 3'd0) begin
                next_word = {4'hA, StatusEvent, 8'd0, 6'd0, packet_events, 8'd0};
            end
        end else begin
            case (word_index)
                3'd0: next_word = {4'hA, report_status, report_number, 6'd0, packet_events, 5'd0, report_rate_mode,
                                   report_runner_found, report_detected};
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

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            writing <= 1'b0;
            writing_result <= 1'b0;
            word_index <= '0;
        end else if (packet_end) begin
            writing <= 1'b0;
            writing_result <= 1'b0;
            word_index <= '0;
        end else if (start_result || start_event) begin
            writing <= 1'b1;
            writing_result <= start_result;
            word_index <= '0;
        end else if (writing && (!res_word_valid || word_taken)) begin
            word_index <= word_index + 1'b1;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            res_word <= '0;
            res_word_last <= 1'b0;
            res_word_valid <= 1'b0;
        end else if (packet_end) begin
            res_word_valid <= 1'b0;
        end else if (writing && (!res_word_valid || word_taken)) begin
            res_word <= next_word;
            res_word_last <= word_index == 3'd5;
            res_word_valid <= 1'b1;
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
