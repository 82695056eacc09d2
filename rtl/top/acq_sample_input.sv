// Sample input and capture

module acq_sample_input (
    input  logic        clk_samp,
    input  logic        rst_samp_n,
    input  logic [3:0]  samp_i,
    input  logic [3:0]  samp_q,
    input  logic        strobe_toggle,
    input  logic        sys_reset_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    output logic        word_valid,
    output logic        word_first,
    output logic        word_last,
    output logic [63:0] word_data
);

    localparam int unsigned CaptureSamples = 40920;
    localparam int unsigned SettleEdges = 4;

    logic [3:0]  pin_i;
    logic [3:0]  pin_q;
    logic [3:0]  history_i [7];
    logic [3:0]  history_q [7];

    logic        toggle_sync;
    logic        toggle_reference;
    logic        sys_ready;
    logic [2:0]  settle_count;
    logic        receiver_ready;
    logic        strobe_seen;
    logic        capture_start;

    logic        capturing;
    logic [15:0] sample_index;

    logic signed [9:0] filter_i;
    logic signed [9:0] filter_q;
    logic signed [9:0] decimated_i;
    logic signed [9:0] decimated_q;
    logic        decimated_valid;
    logic        decimated_last;

    logic [3:0]  nibble;
    logic        nibble_valid;
    logic        nibble_last;
    logic [3:0]  nibble_count;
    logic [63:0] packer;
    logic        packer_full;
    logic        packer_last;
    logic        word_is_first;

    logic [63:0] transfer_data;
    logic        transfer_first;
    logic        transfer_last;
    logic        transfer_toggle;

    logic        core_toggle;
    logic        core_reference;

    logic        capture_enable;
    logic        capture_clk;
    logic        capturing_next;
    logic [15:0] sample_index_next;

    logic        capture_start_next;
    logic        decimated_valid_next;
    logic        packer_due;
    logic        packer_enable;
    logic        packer_clk;
    logic [3:0]  nibble_next;
    logic        nibble_valid_next;
    logic        nibble_last_next;
    logic [3:0]  nibble_count_next;
    logic [63:0] packer_next;
    logic        packer_full_next;
    logic        packer_last_next;
    logic        word_is_first_next;

    logic        transfer_enable;
    logic        transfer_clk;
    logic [63:0] transfer_data_next;
    logic        transfer_first_next;
    logic        transfer_last_next;
    logic        transfer_toggle_next;

    // Register the pins
    always_ff @(posedge clk_samp or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            pin_i <= '0;
            pin_q <= '0;
        end else begin
            pin_i <= samp_i;
            pin_q <= samp_q;
        end
    end

    // Shift the sample history, newest first
    always_ff @(posedge clk_samp or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            for (int n = 0; n < 7; n++) begin
                history_i[n] <= '0;
                history_q[n] <= '0;
            end
        end else begin
            history_i[0] <= pin_i;
            history_q[0] <= pin_q;
            for (int n = 1; n < 7; n++) begin
                history_i[n] <= history_i[n-1];
                history_q[n] <= history_q[n-1];
            end
        end
    end

    // Synchronize the strobe toggle and the sys reset
    acq_sync u_toggle_sync (
        .clk(clk_samp),
        .reset_n(rst_samp_n),
        .data_in(strobe_toggle),
        .data_out(toggle_sync)
    );

    acq_sync u_sys_reset_sync (
        .clk(clk_samp),
        .reset_n(rst_samp_n),
        .data_in(sys_reset_n),
        .data_out(sys_ready)
    );

    // Hold the receiver for a few edges after either reset so that the
    // reference has taken the synchronized toggle level before edges count.
    always_ff @(posedge clk_samp or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            settle_count <= '0;
        end else if (!sys_ready) begin
            settle_count <= '0;
        end else if (settle_count != 3'(SettleEdges)) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    assign receiver_ready = sys_ready && (settle_count == 3'(SettleEdges));

    // Check the strobe a second time one edge later, because the sys reset
    // synchronizer can resolve one edge after the toggle that it clears.
    assign capture_start_next = strobe_seen && sys_ready && !capturing;

    always_ff @(posedge clk_samp or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            toggle_reference <= 1'b0;
            strobe_seen <= 1'b0;
            capture_start <= 1'b0;
        end else begin
            toggle_reference <= toggle_sync;
            strobe_seen <= receiver_ready && (toggle_sync != toggle_reference) && !capturing;
            capture_start <= capture_start_next;
        end
    end

    // Count the capture by the index of history[0]. Sample x[0] sits there
    // while capture_start is high and, being even, gives no output, so the
    // count starts at x[1]. Every gate of the clk_samp side is also open in
    // reset, so that its registers see clock edges while their reset is low.
    assign capture_enable = capture_start || capturing || !rst_samp_n;

    acq_clock_gate u_gate_capture (
        .clk         (clk_samp),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    always_comb begin
        capturing_next = capturing;
        sample_index_next = sample_index;
        if (capture_start) begin
            capturing_next = 1'b1;
            sample_index_next = 16'd1;
        end else if (capturing) begin
            sample_index_next = sample_index + 16'd1;
            if (sample_index == 16'(CaptureSamples - 1)) begin
                capturing_next = 1'b0;
            end
        end
    end

    always_ff @(posedge capture_clk or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            capturing <= 1'b0;
            sample_index <= '0;
        end else begin
            capturing <= capturing_next;
            sample_index <= sample_index_next;
        end
    end

    // Decimate on odd indices
    always_comb begin
        filter_i = 10'(signed'(history_i[2])) * 10'sd9;
        filter_i = filter_i + 10'(signed'(history_i[4])) * 10'sd9;
        filter_i = filter_i + (10'(signed'(history_i[3])) <<< 4);
        filter_i = filter_i - 10'(signed'(history_i[0]));
        filter_i = filter_i - 10'(signed'(history_i[6]));
        filter_q = 10'(signed'(history_q[2])) * 10'sd9;
        filter_q = filter_q + 10'(signed'(history_q[4])) * 10'sd9;
        filter_q = filter_q + (10'(signed'(history_q[3])) <<< 4);
        filter_q = filter_q - 10'(signed'(history_q[0]));
        filter_q = filter_q - 10'(signed'(history_q[6]));
    end

    assign decimated_valid_next = capturing && sample_index[0];

    always_ff @(posedge clk_samp or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            decimated_i <= '0;
            decimated_q <= '0;
            decimated_valid <= 1'b0;
            decimated_last <= 1'b0;
        end else begin
            decimated_i <= filter_i;
            decimated_q <= filter_q;
            decimated_valid <= decimated_valid_next;
            decimated_last <= capturing && (sample_index == 16'(CaptureSamples - 1));
        end
    end

    // Gate the requantizer, the packer and its flags. They change with a
    // decimated sample, with a full word and at the capture start, and a
    // flag register set one cycle ahead of these marks the edges. The
    // requantized nibble is left to hold between decimated samples, where
    // the packer never takes it.
    always_ff @(posedge clk_samp or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            packer_due <= 1'b0;
        end else begin
            packer_due <= capture_start_next || decimated_valid_next || nibble_valid_next || packer_full_next;
        end
    end

    assign packer_enable = packer_due || !rst_samp_n;

    acq_clock_gate u_gate_packer (
        .clk         (clk_samp),
        .enable      (packer_enable),
        .test_enable (scan_en),
        .gclk        (packer_clk)
    );

    // Requantize to sign and magnitude
    always_comb begin
        nibble_next[3] = decimated_i < 0;
        nibble_next[2] = (decimated_i >= 10'sd48) || (decimated_i <= -10'sd48);
        nibble_next[1] = decimated_q < 0;
        nibble_next[0] = (decimated_q >= 10'sd48) || (decimated_q <= -10'sd48);
        nibble_valid_next = decimated_valid;
        nibble_last_next = decimated_last;
    end

    // Pack 16 samples a word
    // The first nibble of a word clears the rest, which leaves the unused
    // nibbles of the short last word at zero.
    always_comb begin
        packer_full_next = nibble_valid && ((nibble_count == 4'd15) || nibble_last);
        packer_last_next = nibble_valid && nibble_last;
        packer_next = packer;
        nibble_count_next = nibble_count;
        word_is_first_next = word_is_first;
        if (packer_full) begin
            word_is_first_next = 1'b0;
        end
        if (capture_start) begin
            nibble_count_next = '0;
            word_is_first_next = 1'b1;
        end else if (nibble_valid) begin
            nibble_count_next = nibble_count + 4'd1;
            if (nibble_count == 4'd0) begin
                packer_next = {60'd0, nibble};
            end else begin
                // Write each slot under a constant index, because a
                // variable part-select read back by synthesis loses bits.
                for (int slot = 1; slot < 16; slot++) begin
                    if (nibble_count == 4'(slot)) begin
                        packer_next[4*slot +: 4] = nibble;
                    end
                end
            end
        end
    end

    always_ff @(posedge packer_clk or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            nibble <= '0;
            nibble_valid <= 1'b0;
            nibble_last <= 1'b0;
            packer <= '0;
            nibble_count <= '0;
            packer_full <= 1'b0;
            packer_last <= 1'b0;
            word_is_first <= 1'b0;
        end else begin
            nibble <= nibble_next;
            nibble_valid <= nibble_valid_next;
            nibble_last <= nibble_last_next;
            packer <= packer_next;
            nibble_count <= nibble_count_next;
            packer_full <= packer_full_next;
            packer_last <= packer_last_next;
            word_is_first <= word_is_first_next;
        end
    end

    // Hold the word for clk_core
    assign transfer_enable = packer_full || !rst_samp_n;

    acq_clock_gate u_gate_transfer (
        .clk         (clk_samp),
        .enable      (transfer_enable),
        .test_enable (scan_en),
        .gclk        (transfer_clk)
    );

    always_comb begin
        transfer_data_next = transfer_data;
        transfer_first_next = transfer_first;
        transfer_last_next = transfer_last;
        transfer_toggle_next = transfer_toggle;
        if (packer_full) begin
            transfer_data_next = packer;
            transfer_first_next = word_is_first;
            transfer_last_next = packer_last;
            transfer_toggle_next = !transfer_toggle;
        end
    end

    always_ff @(posedge transfer_clk or negedge rst_samp_n) begin
        if (!rst_samp_n) begin
            transfer_data <= '0;
            transfer_first <= 1'b0;
            transfer_last <= 1'b0;
            transfer_toggle <= 1'b0;
        end else begin
            transfer_data <= transfer_data_next;
            transfer_first <= transfer_first_next;
            transfer_last <= transfer_last_next;
            transfer_toggle <= transfer_toggle_next;
        end
    end

    // Take the word in clk_core after its toggle
    acq_sync u_word_sync (
        .clk(clk_core),
        .reset_n(rst_core_n),
        .data_in(transfer_toggle),
        .data_out(core_toggle)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_reference <= 1'b0;
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_last <= 1'b0;
            word_data <= '0;
        end else begin
            core_reference <= core_toggle;
            word_valid <= core_toggle != core_reference;
            if (core_toggle != core_reference) begin
                word_first <= transfer_first;
                word_last <= transfer_last;
                word_data <= transfer_data;
            end
        end
    end

endmodule
