// Peak and runner-up detector of release 1.3

module corr_detect #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rate_mode,
    input  logic [3:0]  first_bin,
    input  logic [5:0]  pass_count,
    input  logic        pass_start,
    input  logic        cell_valid,
    input  logic [7:0]  cell_hyp,
    input  logic        cell_end,
    input  logic        cell_final,
    input  logic [63:0] cell_data_i,
    input  logic [63:0] cell_data_q,
    input  logic        sweep_start,
    input  logic [7:0]  gpeak_hyp,
    input  logic [3:0]  gpeak_bin,
    output logic        read_request,
    output logic [7:0]  read_address,
    input  logic [63:0] read_data_i,
    input  logic [63:0] read_data_q,
    output logic        det_peak_valid,
    output logic [31:0] det_peak_mag,
    output logic [7:0]  det_peak_hyp,
    output logic [3:0]  det_peak_bin,
    output logic        det_runner_done,
    output logic        det_runner_found,
    output logic [31:0] det_runner_mag,
    output logic [7:0]  det_runner_hyp,
    output logic [3:0]  det_runner_bin
);

    localparam int GroupLanes = LANES / 4;

    logic               in_search;
    logic               search_begin;

    logic               sweeping;
    logic [7:0]         sweep_address;
    logic [2:0]         read_tag_valid;
    logic [2:0]         read_tag_last;
    logic [7:0]         read_tag_hyp [3];

    logic [7:0]         zone_hyp;
    logic [3:0]         zone_bin_near;
    logic [10:0]        cell_limit;

    logic               pick_sweep;
    logic [63:0]        word_i;
    logic [63:0]        word_q;
    logic [7:0]         word_hyp;
    logic               hyp_near;
    logic [3:0]         word_ok;

    logic               product_live;
    logic               square_live;
    logic               mag_live;
    logic               pair_live;
    logic [4:0]         stage_enable;
    logic [4:0]         stage_clk;

    logic signed [15:0] product_high_next_i [4];
    logic signed [16:0] product_middle_next_i [4];
    logic [15:0]        product_low_next_i [4];
    logic signed [15:0] product_high_next_q [4];
    logic signed [16:0] product_middle_next_q [4];
    logic [15:0]        product_low_next_q [4];
    logic [30:0]        square_next_i [4];
    logic [30:0]        square_next_q [4];
    logic [31:0]        mag_next [4];
    logic [31:0]        pair_mag_next [2];
    logic [1:0]         pair_slot_next [2];
    logic [31:0]        best_mag_next;
    logic [3:0]         best_bin_next;

    logic               product_sweep;
    logic               product_sweep_done;
    logic               product_dump_done;
    logic [7:0]         product_hyp;
    logic [3:0]         product_ok;
    logic signed [15:0] product_high_i [4];
    logic signed [16:0] product_middle_i [4];
    logic [15:0]        product_low_i [4];
    logic signed [15:0] product_high_q [4];
    logic signed [16:0] product_middle_q [4];
    logic [15:0]        product_low_q [4];

    logic               square_sweep;
    logic               square_sweep_done;
    logic               square_dump_done;
    logic [7:0]         square_hyp;
    logic [3:0]         square_ok;
    logic [30:0]        square_i [4];
    logic [30:0]        square_q [4];

    logic               mag_sweep;
    logic               mag_sweep_done;
    logic               mag_dump_done;
    logic [7:0]         mag_hyp;
    logic [3:0]         mag_ok;
    logic [31:0]        mag [4];

    logic               pair_sweep;
    logic               pair_sweep_done;
    logic               pair_dump_done;
    logic [7:0]         pair_hyp;
    logic [1:0]         pair_ok;
    logic [31:0]        pair_mag [2];
    logic [1:0]         pair_slot [2];

    logic               best_sweep;
    logic               best_sweep_done;
    logic               best_dump_done;
    logic [7:0]         best_hyp;
    logic               best_ok;
    logic [31:0]        best_mag;
    logic [3:0]         best_bin;
    logic               take_high;

    logic               peak_found;

    // Track the search from its first pass to its last dump
    assign search_begin = pass_start && !in_search;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_search <= 1'b0;
        end else if (pass_start) begin
            in_search <= 1'b1;
        end else if (best_dump_done) begin
            in_search <= 1'b0;
        end
    end

    // Read every word once per sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping <= 1'b0;
            sweep_address <= 8'd0;
        end else if (sweep_start) begin
            sweeping <= 1'b1;
            sweep_address <= 8'd0;
        end else if (sweeping) begin
            sweeping <= sweep_address != 8'd255;
            sweep_address <= sweep_address + 8'd1;
        end
    end

    assign read_request = sweeping;
    assign read_address = sweep_address;

    // Follow each read to the wrapper's output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_tag_valid <= 3'd0;
            read_tag_last <= 3'd0;
        end else begin
            read_tag_valid <= {read_tag_valid[1:0], sweeping};
            read_tag_last <= {read_tag_last[1:0], sweeping && (sweep_address == 8'd255)};
        end
    end

    always_ff @(posedge clk) begin
        read_tag_hyp[0] <= sweep_address;
        read_tag_hyp[1] <= read_tag_hyp[0];
        read_tag_hyp[2] <= read_tag_hyp[1];
    end

    // Latch the exclusion zone
    always_ff @(posedge clk) begin
        if (sweep_start) begin
            zone_hyp <= gpeak_hyp;
            for (int s = 0; s < 4; s++) begin
                zone_bin_near[s] <= (5'(first_bin) + 5'(s) + 5'd1 >= 5'(gpeak_bin))
                                    && (5'(first_bin) + 5'(s) <= 5'(gpeak_bin) + 5'd1);
            end
        end
        cell_limit <= (11'(pass_count) * 11'(GroupLanes)) << rate_mode;
    end

    // Choose the word and its cells
    assign pick_sweep = read_tag_valid[2];
    assign word_i = pick_sweep ? read_data_i : cell_data_i;
    assign word_q = pick_sweep ? read_data_q : cell_data_q;
    assign word_hyp = pick_sweep ? read_tag_hyp[2] : cell_hyp;
    assign hyp_near = (9'(word_hyp) + 9'd2 >= 9'(zone_hyp)) && (9'(word_hyp) <= 9'(zone_hyp) + 9'd2);

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            if (rate_mode && s >= 2) begin
                word_ok[s] = 1'b0;
            end else if (pick_sweep) begin
                word_ok[s] = (11'(word_hyp) < cell_limit) && !(hyp_near && zone_bin_near[s]);
            end else begin
                word_ok[s] = cell_valid;
            end
        end
    end

    // Split each square into byte products
    function automatic logic signed [15:0] high_product(input logic [7:0] high);
        high_product = 16'($signed(high)) * 16'($signed(high));
    endfunction

    function automatic logic signed [16:0] middle_product(input logic [7:0] high, input logic [7:0] low);
        middle_product = 17'($signed(high)) * $signed({9'd0, low});
    endfunction

    function automatic logic [15:0] low_product(input logic [7:0] low);
        low_product = 16'(low) * 16'(low);
    endfunction

    // Gate each stage of the pipeline on a word entering it. A stage's
    // value is read only behind its ok flags, which stay free.
    assign stage_enable = {pair_live, mag_live, square_live, product_live, pick_sweep || cell_valid};

    for (genvar k = 0; k < 5; k++) begin : g_stage
        acq_clock_gate u_gate_stage (
            .clk         (clk),
            .enable      (stage_enable[k]),
            .test_enable (scan_en),
            .gclk        (stage_clk[k])
        );
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            product_high_next_i[s] = high_product(word_i[16 * s + 8 +: 8]);
            product_middle_next_i[s] = middle_product(word_i[16 * s + 8 +: 8], word_i[16 * s +: 8]);
            product_low_next_i[s] = low_product(word_i[16 * s +: 8]);
            product_high_next_q[s] = high_product(word_q[16 * s + 8 +: 8]);
            product_middle_next_q[s] = middle_product(word_q[16 * s + 8 +: 8], word_q[16 * s +: 8]);
            product_low_next_q[s] = low_product(word_q[16 * s +: 8]);
        end
    end

    always_ff @(posedge stage_clk[0]) begin
        product_high_i <= product_high_next_i;
        product_middle_i <= product_middle_next_i;
        product_low_i <= product_low_next_i;
        product_high_q <= product_high_next_q;
        product_middle_q <= product_middle_next_q;
        product_low_q <= product_low_next_q;
        product_hyp <= word_hyp;
    end

    // Sum the byte products into squares. The sum is below 2**31, so the
    // negative middle product needs no bits above 30.
    function automatic logic [30:0] square(input logic signed [15:0] high, input logic signed [16:0] middle,
                                           input logic [15:0] low);
        square = (31'(high) << 16) + (31'(middle) << 9) + 31'(low);
    endfunction

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            square_next_i[s] = square(product_high_i[s], product_middle_i[s], product_low_i[s]);
            square_next_q[s] = square(product_high_q[s], product_middle_q[s], product_low_q[s]);
        end
    end

    always_ff @(posedge stage_clk[1]) begin
        square_i <= square_next_i;
        square_q <= square_next_q;
        square_hyp <= product_hyp;
    end

    // Add I and Q
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            mag_next[s] = 32'(square_i[s]) + 32'(square_q[s]);
        end
    end

    always_ff @(posedge stage_clk[2]) begin
        mag <= mag_next;
        mag_hyp <= square_hyp;
    end

    // Reduce the word to its best cell, lower slot first on a tie
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            if (mag_ok[2 * p + 1] && (!mag_ok[2 * p] || mag[2 * p + 1] > mag[2 * p])) begin
                pair_mag_next[p] = mag[2 * p + 1];
                pair_slot_next[p] = 2'(2 * p + 1);
            end else begin
                pair_mag_next[p] = mag[2 * p];
                pair_slot_next[p] = 2'(2 * p);
            end
        end
    end

    always_ff @(posedge stage_clk[3]) begin
        pair_mag <= pair_mag_next;
        pair_slot <= pair_slot_next;
        pair_hyp <= mag_hyp;
    end

    assign take_high = pair_ok[1] && (!pair_ok[0] || pair_mag[1] > pair_mag[0]);
    assign best_mag_next = take_high ? pair_mag[1] : pair_mag[0];
    assign best_bin_next = first_bin + 4'(take_high ? pair_slot[1] : pair_slot[0]);

    always_ff @(posedge stage_clk[4]) begin
        best_mag <= best_mag_next;
        best_bin <= best_bin_next;
        best_hyp <= pair_hyp;
    end

    // Carry the word's flags and valid cells through the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_live <= 1'b0;
            square_live <= 1'b0;
            mag_live <= 1'b0;
            pair_live <= 1'b0;
            product_ok <= 4'd0;
            square_ok <= 4'd0;
            mag_ok <= 4'd0;
            pair_ok <= 2'd0;
            best_ok <= 1'b0;
            product_sweep <= 1'b0;
            product_sweep_done <= 1'b0;
            product_dump_done <= 1'b0;
            square_sweep <= 1'b0;
            square_sweep_done <= 1'b0;
            square_dump_done <= 1'b0;
            mag_sweep <= 1'b0;
            mag_sweep_done <= 1'b0;
            mag_dump_done <= 1'b0;
            pair_sweep <= 1'b0;
            pair_sweep_done <= 1'b0;
            pair_dump_done <= 1'b0;
            best_sweep <= 1'b0;
            best_sweep_done <= 1'b0;
            best_dump_done <= 1'b0;
        end else begin
            product_live <= pick_sweep || cell_valid;
            square_live <= product_live;
            mag_live <= square_live;
            pair_live <= mag_live;
            product_ok <= word_ok;
            square_ok <= product_ok;
            mag_ok <= square_ok;
            pair_ok <= {mag_ok[3] || mag_ok[2], mag_ok[1] || mag_ok[0]};
            best_ok <= pair_ok[0] || pair_ok[1];
            product_sweep <= pick_sweep;
            product_sweep_done <= pick_sweep && read_tag_last[2];
            product_dump_done <= cell_end && cell_final;
            square_sweep <= product_sweep;
            square_sweep_done <= product_sweep_done;
            square_dump_done <= product_dump_done;
            mag_sweep <= square_sweep;
            mag_sweep_done <= square_sweep_done;
            mag_dump_done <= square_dump_done;
            pair_sweep <= mag_sweep;
            pair_sweep_done <= mag_sweep_done;
            pair_dump_done <= mag_dump_done;
            best_sweep <= pair_sweep;
            best_sweep_done <= pair_sweep_done;
            best_dump_done <= pair_dump_done;
        end
    end

    // Rank a cell against the best so far
    function automatic logic beats(input logic [31:0] cand_mag, input logic [7:0] cand_hyp,
                                   input logic [3:0] cand_bin, input logic [31:0] held_mag,
                                   input logic [7:0] held_hyp, input logic [3:0] held_bin);
        if (cand_mag != held_mag) begin
            beats = cand_mag > held_mag;
        end else if (cand_hyp != held_hyp) begin
            beats = cand_hyp < held_hyp;
        end else begin
            beats = cand_bin < held_bin;
        end
    endfunction

    // Update the peak while dumping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_found <= 1'b0;
            det_peak_valid <= 1'b0;
            det_peak_mag <= 32'd0;
            det_peak_hyp <= 8'd0;
            det_peak_bin <= 4'd0;
        end else if (search_begin) begin
            peak_found <= 1'b0;
            det_peak_valid <= 1'b0;
            det_peak_mag <= 32'd0;
            det_peak_hyp <= 8'd0;
            det_peak_bin <= 4'd0;
        end else begin
            if (!best_sweep && best_ok
                && (!peak_found || beats(best_mag, best_hyp, best_bin, det_peak_mag, det_peak_hyp, det_peak_bin))) begin
                peak_found <= 1'b1;
                det_peak_mag <= best_mag;
                det_peak_hyp <= best_hyp;
                det_peak_bin <= best_bin;
            end
            if (best_dump_done) begin
                det_peak_valid <= 1'b1;
            end
        end
    end

    // Update the runner-up while sweeping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_runner_done <= 1'b0;
            det_runner_found <= 1'b0;
            det_runner_mag <= 32'd0;
            det_runner_hyp <= 8'd0;
            det_runner_bin <= 4'd0;
        end else if (sweep_start) begin
            det_runner_done <= 1'b0;
            det_runner_found <= 1'b0;
            det_runner_mag <= 32'd0;
            det_runner_hyp <= 8'd0;
            det_runner_bin <= 4'd0;
        end else begin
            if (best_sweep && best_ok
                && (!det_runner_found
                    || beats(best_mag, best_hyp, best_bin, det_runner_mag, det_runner_hyp, det_runner_bin))) begin
                det_runner_found <= 1'b1;
                det_runner_mag <= best_mag;
                det_runner_hyp <= best_hyp;
                det_runner_bin <= best_bin;
            end
            if (best_sweep_done) begin
                det_runner_done <= 1'b1;
            end
        end
    end

endmodule
