// Search sequencer

// Lane count of a partition, 32 unless the product's design file sets it
`ifndef ACQ_LANES
`define ACQ_LANES 32
`endif

module acq_sequencer #(
    parameter int LANES = `ACQ_LANES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        active_fast,
    input  logic        active_safe,
    output logic        select_safe,
    input  logic        rate_mode,
    input  logic [7:0]  pass_limit,
    input  logic [2:0]  store_shift,
    input  logic        packet_open,
    input  logic        playback_open,
    input  logic        start_request,
    output logic        busy,
    output logic        search_started,
    input  logic        word_valid,
    input  logic        word_first,
    input  logic        word_last,
    output logic        capture_write,
    output logic [10:0] capture_address,
    output logic        predict_start,
    input  logic        predict_done,
    input  logic        window_ok,
    input  logic [13:0] window_start,
    output logic        search_armed,
    output logic        search_rate_mode,
    output logic [7:0]  search_passes,
    output logic [13:0] search_window,
    output logic [2:0]  search_store_shift,
    output logic        window_refused,
    output logic        strobe_refused,
    input  logic        result_done,
    output logic        pass_prepare,
    output logic [5:0]  pass_index,
    output logic        pass_start,
    output logic        code_run,
    output logic        samp_run,
    output logic        samp_run_last
);

    localparam logic [13:0] StartCycle = 14'd8;
    localparam logic [13:0] SampleCycle = 14'd24;
    localparam logic [13:0] LastCycle = 14'd10253;

    typedef enum logic [2:0] {
        Idle,
        Capture,
        WaitStart,
        Predict,
        Passes,
        Result
    } state_t;

    state_t      state;
    logic [3:0]  settle_count;
    logic        settled;
    logic        fast_seen;
    logic        safe_seen;
    logic        clock_ok;
    logic        ready;

    logic        pending_valid;
    logic        pending_first;
    logic        pending_last;
    logic        pending_playback;
    logic        discarding;
    logic [10:0] capture_count;

    logic [1:0]  start_delay;
    logic [7:0]  full_passes;
    logic [7:0]  passes;
    logic [13:0] pass_cycle;

    // Passes of a full search: 1,024 lane slots in full_rate and 512 in
    // reduced_power, L lanes a pass (32 and 16 at 32 lanes)
    localparam int FullRatePasses = (1024 + LANES - 1) / LANES;
    localparam int ReducedPasses = (512 + LANES - 1) / LANES;

    // Bring the active source into clk_core
    acq_sync u_fast_sync (
        .clk(clk),
        .reset_n(rst_n),
        .data_in(active_fast),
        .data_out(fast_seen)
    );

    acq_sync u_safe_sync (
        .clk(clk),
        .reset_n(rst_n),
        .data_in(active_safe),
        .data_out(safe_seen)
    );

    assign clock_ok = select_safe ? (safe_seen && !fast_seen) : (fast_seen && !safe_seen);

    // Settle after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
        end else if (!settled) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    assign settled = settle_count == 4'd15;

    // Follow the rate mode only while idle, so that a search always runs
    // on the clock that it started on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_safe <= 1'b1;
        end else if (!busy) begin
            select_safe <= rate_mode;
        end
    end

    assign ready = (state == Idle) && settled && clock_ok && (select_safe == rate_mode) && !pending_playback && !start_request;

    // Raise busy at the edge after a first word arrives and decide one cycle
    // later. A header claimed at that same edge is withdrawn by the parser,
    // so only a PLAYBACK packet already open in the arrival cycle refuses it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_first <= 1'b0;
            pending_last <= 1'b0;
            pending_playback <= 1'b0;
        end else begin
            pending_valid <= word_valid;
            pending_first <= word_valid && word_first;
            pending_last <= word_valid && word_last;
            pending_playback <= playback_open;
        end
    end

    assign busy = (state != Idle) || pending_first;

    // Count the passes
    always_comb begin
        full_passes = select_safe ? 8'(ReducedPasses) : 8'(FullRatePasses);
        if ((pass_limit != 8'd0) && (pass_limit < full_passes)) begin
            passes = pass_limit;
        end else begin
            passes = full_passes;
        end
    end

    // Sequence captures, prediction and passes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= Idle;
            discarding <= 1'b0;
            capture_count <= '0;
            capture_write <= 1'b0;
            capture_address <= '0;
            strobe_refused <= 1'b0;
            start_delay <= '0;
            search_started <= 1'b0;
            predict_start <= 1'b0;
            search_armed <= 1'b0;
            window_refused <= 1'b0;
            search_rate_mode <= 1'b1;
            search_passes <= '0;
            search_window <= '0;
            search_store_shift <= '0;
            pass_cycle <= '0;
            pass_index <= '0;
            pass_prepare <= 1'b0;
            pass_start <= 1'b0;
            code_run <= 1'b0;
            samp_run <= 1'b0;
            samp_run_last <= 1'b0;
        end else begin
            capture_write <= 1'b0;
            strobe_refused <= 1'b0;
            search_started <= 1'b0;
            predict_start <= 1'b0;
            search_armed <= 1'b0;
            window_refused <= 1'b0;
            pass_prepare <= 1'b0;

            // Write or discard capture words
            if (pending_first) begin
                if (ready) begin
                    capture_write <= 1'b1;
                    capture_address <= '0;
                    capture_count <= 11'd1;
                    state <= Capture;
                end else begin
                    strobe_refused <= 1'b1;
                    discarding <= !pending_last;
                end
            end else if (pending_valid && discarding) begin
                if (pending_last) begin
                    discarding <= 1'b0;
                end
            end else if (pending_valid && (state == Capture)) begin
                capture_write <= 1'b1;
                capture_address <= capture_count;
                capture_count <= capture_count + 11'd1;
                if (pending_last) begin
                    state <= WaitStart;
                    start_delay <= '0;
                end
            end

            case (state)
                Idle: begin
                    if (start_request) begin
                        state <= WaitStart;
                        start_delay <= '0;
                    end
                end

                // Start once an open packet has ended and the clock is settled
                WaitStart: begin
                    if (packet_open || !clock_ok) begin
                        start_delay <= '0;
                    end else if (start_delay != 2'd3) begin
                        start_delay <= start_delay + 2'd1;
                    end else begin
                        state <= Predict;
                        search_started <= 1'b1;
                        predict_start <= 1'b1;
                        search_rate_mode <= select_safe;
                        search_passes <= passes;
                        search_store_shift <= store_shift;
                    end
                end

                Predict: begin
                    if (predict_done) begin
                        search_window <= window_start;
                        if (window_ok) begin
                            search_armed <= 1'b1;
                            state <= Passes;
                            pass_index <= '0;
                            pass_cycle <= '0;
                            pass_prepare <= 1'b1;
                        end else begin
                            window_refused <= 1'b1;
                            state <= Result;
                        end
                    end
                end

                Passes: begin
                    pass_cycle <= pass_cycle + 14'd1;
                    if (pass_cycle == StartCycle - 14'd1) begin
                        pass_start <= 1'b1;
                        code_run <= 1'b1;
                    end
                    if (pass_cycle == StartCycle) begin
                        pass_start <= 1'b0;
                    end
                    if (pass_cycle == SampleCycle - 14'd1) begin
                        samp_run <= 1'b1;
                    end
                    if (pass_cycle == LastCycle - 14'd1) begin
                        samp_run_last <= 1'b1;
                    end
                    if (pass_cycle == LastCycle) begin
                        code_run <= 1'b0;
                        samp_run <= 1'b0;
                        samp_run_last <= 1'b0;
                        pass_cycle <= '0;
                        if (pass_index == 6'(search_passes - 8'd1)) begin
                            state <= Result;
                        end else begin
                            pass_index <= pass_index + 6'd1;
                            pass_prepare <= 1'b1;
                        end
                    end
                end

                Result: begin
                    if (result_done) begin
                        state <= Idle;
                    end
                end

                default: ;
            endcase
        end
    end

endmodule
