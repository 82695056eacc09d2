// Packet parser and configuration registers

module acq_config (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic [31:0] cfg_word,
    input  logic        cfg_word_last,
    input  logic        cfg_word_valid,
    output logic        cfg_word_ready,
    input  logic        cfg_link,

    input  logic        busy,
    input  logic        search_started,
    input  logic        scan_en,

    output logic [31:0] poly_c0,
    output logic [31:0] poly_c1,
    output logic [31:0] poly_c2,
    output logic [31:0] poly_d0,
    output logic [31:0] poly_d1,
    output logic [15:0] epoch_count,
    output logic [31:0] thr_peak,
    output logic [7:0]  thr_ratio,
    output logic        thr_applied,   // a well-formed THRESH applied since rst_n
    output logic        rate_mode,
    output logic [2:0]  store_shift,
    output logic [7:0]  pass_limit,

    output logic        code_write,
    output logic [7:0]  code_address,
    output logic [63:0] code_write_data,
    output logic        play_write,
    output logic [10:0] play_address,
    output logic [63:0] play_write_data,

    output logic        start_request,
    output logic        packet_open,
    output logic        playback_open,
    output logic        bad_packet
);

    localparam logic [7:0] TypePoly = 8'h01;
    localparam logic [7:0] TypeCode = 8'h02;
    localparam logic [7:0] TypeThresh = 8'h03;
    localparam logic [7:0] TypeMode = 8'h04;
    localparam logic [7:0] TypePlayback = 8'h05;
    localparam logic [7:0] TypeStart = 8'h06;

    localparam logic [8:0]  CodeWords = 9'd256;
    localparam logic [10:0] StoreWords = 11'd1280;

    typedef enum logic [1:0] {
        StateHeader,
        StateClaim,
        StateData,
        StateSkip
    } state_t;

    typedef enum logic [2:0] {
        KindPoly,
        KindCode,
        KindThresh,
        KindMode,
        KindPlayback,
        KindStart,
        KindUnknown
    } kind_t;

    logic [31:0] word_data;
    logic        word_last;
    logic        word_valid;
    logic        consume;

    state_t      state;
    kind_t       kind;
    kind_t       header_kind;
    logic        header_reserved;
    logic        header_bad;
    logic        header_needs_data;
    logic        claim_bad;

    logic [2:0]  word_index;
    logic        high_half;
    logic [31:0] low_half;
    logic [8:0]  code_pointer;
    logic [10:0] play_pointer;
    logic [31:0] shadow [4];
    logic        data_take;
    logic        data_fault;
    logic        data_ends;
    logic        poly_commit;
    logic        thresh_commit;
    logic        header_take;

    logic        config_enable;
    logic        config_clk;
    logic [2:0]  word_index_next;
    logic        high_half_next;
    logic [31:0] low_half_next;
    logic [8:0]  code_pointer_next;
    logic [10:0] play_pointer_next;
    logic [31:0] shadow_next [4];
    logic [7:0]  code_address_next;
    logic [63:0] code_write_data_next;
    logic [10:0] play_address_next;
    logic [63:0] play_write_data_next;
    logic [31:0] poly_c0_next;
    logic [31:0] poly_c1_next;
    logic [31:0] poly_c2_next;
    logic [31:0] poly_d0_next;
    logic [31:0] poly_d1_next;
    logic [31:0] thr_peak_next;
    logic [7:0]  thr_ratio_next;
    logic        thr_applied_next;
    logic        rate_mode_next;
    logic [2:0]  store_shift_next;
    logic [7:0]  pass_limit_next;
    logic [15:0] epoch_count_next;

    // Decode the header in the input register
    always_comb begin
        header_kind = KindUnknown;
        header_reserved = 1'b0;
        case (word_data[31:24])
            TypePoly: begin
                header_kind = KindPoly;
                header_reserved = |word_data[23:0];
            end
            TypeCode: begin
                header_kind = KindCode;
                header_reserved = |word_data[23:8];
            end
            TypeThresh: begin
                header_kind = KindThresh;
                header_reserved = |word_data[23:0];
            end
            TypeMode: begin
                header_kind = KindMode;
                header_reserved = |word_data[15:11] || |word_data[7:1];
            end
            TypePlayback: begin
                header_kind = KindPlayback;
                header_reserved = |word_data[23:11] || (word_data[10:0] >= StoreWords);
            end
            TypeStart: begin
                header_kind = KindStart;
                header_reserved = |word_data[23:0];
            end
            default: begin
                header_kind = KindUnknown;
                header_reserved = 1'b0;
            end
        endcase
    end

    assign header_needs_data = (header_kind != KindMode) && (header_kind != KindStart);
    assign header_bad = (header_kind == KindUnknown) || header_reserved || (header_needs_data == word_last);

    // Take words into the input register
    assign consume = word_valid && ((state == StateData) || (state == StateSkip) || ((state == StateClaim) && !busy));
    assign cfg_word_ready = cfg_link && (!word_valid || consume);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            word_data <= '0;
            word_last <= 1'b0;
            word_valid <= 1'b0;
        end else if (!cfg_link) begin
            word_valid <= 1'b0;
        end else if (cfg_word_ready) begin
            word_data <= cfg_word;
            word_last <= cfg_word_last;
            word_valid <= cfg_word_valid;
        end
    end

    // Parser state. A header is claimed first and executed one cycle later, so that a busy raised at the
    // claiming edge withdraws the claim and the header waits.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state <= StateHeader;
            kind <= KindUnknown;
            claim_bad <= 1'b0;
            packet_open <= 1'b0;
            playback_open <= 1'b0;
        end else if (!cfg_link) begin
            state <= StateHeader;
            packet_open <= 1'b0;
            playback_open <= 1'b0;
        end else begin
            case (state)
                StateHeader: begin
                    if (word_valid && !busy) begin
                        state <= StateClaim;
                        kind <= header_kind;
                        claim_bad <= header_bad;
                        packet_open <= 1'b1;
                        playback_open <= (header_kind == KindPlayback) && !header_bad;
                    end
                end
                StateClaim: begin
                    if (busy || word_last) begin
                        state <= StateHeader;
                        packet_open <= 1'b0;
                        playback_open <= 1'b0;
                    end else if (claim_bad) begin
                        state <= StateSkip;
                    end else begin
                        state <= StateData;
                    end
                end
                StateData: begin
                    if (data_take && data_ends) begin
                        state <= (data_fault && !word_last) ? StateSkip : StateHeader;
                        packet_open <= data_fault && !word_last;
                        playback_open <= 1'b0;
                    end
                end
                default: begin
                    if (word_valid && word_last) begin
                        state <= StateHeader;
                        packet_open <= 1'b0;
                        playback_open <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Judge each data word
    assign header_take = (state == StateClaim) && word_valid && !busy && cfg_link;
    assign data_take = (state == StateData) && word_valid && cfg_link;

    always_comb begin
        data_fault = 1'b0;
        poly_commit = 1'b0;
        thresh_commit = 1'b0;
        case (kind)
            KindPoly: begin
                data_fault = (word_index == 3'd4) != word_last;
                poly_commit = (word_index == 3'd4) && word_last;
            end
            KindThresh: begin
                data_fault = (word_index == 3'd1) != word_last;
                thresh_commit = (word_index == 3'd1) && word_last;
            end
            KindCode: begin
                data_fault = !high_half && (word_last || (code_pointer == CodeWords));
            end
            KindPlayback: begin
                data_fault = !high_half && (word_last || (play_pointer == StoreWords));
            end
            default: begin
                data_fault = 1'b1;
            end
        endcase
    end

    assign data_ends = word_last || data_fault;

    // Gate the registers behind the parser. They change only while a header
    // is claimed or a packet's data is taken, and the epoch count also at a
    // search start. The input register and the pulses stay on clk_core.
    // The gate is also open in reset, so that its registers see clock edges
    // while their reset is low.
    assign config_enable = (state != StateHeader) || search_started || !rst_core_n;

    acq_clock_gate u_gate_config (
        .clk         (clk_core),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    // Count data words and pair halves
    always_comb begin
        word_index_next = word_index;
        high_half_next = high_half;
        low_half_next = low_half;
        code_pointer_next = code_pointer;
        play_pointer_next = play_pointer;
        for (int n = 0; n < 4; n++) begin
            shadow_next[n] = shadow[n];
        end
        if (header_take) begin
            word_index_next = '0;
            high_half_next = 1'b0;
            code_pointer_next = {1'b0, word_data[7:0]};
            play_pointer_next = word_data[10:0];
        end else if (data_take && !data_fault) begin
            word_index_next = word_index + 1'b1;
            high_half_next = !high_half;
            if (!high_half) begin
                low_half_next = word_data;
            end
            if (high_half) begin
                code_pointer_next = code_pointer + 1'b1;
                play_pointer_next = play_pointer + 1'b1;
            end
            if (word_index < 3'd4) begin
                shadow_next[word_index[1:0]] = word_data;
            end
        end
    end

    always_ff @(posedge config_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            word_index <= '0;
            high_half <= 1'b0;
            low_half <= '0;
            code_pointer <= '0;
            play_pointer <= '0;
            for (int n = 0; n < 4; n++) begin
                shadow[n] <= '0;
            end
        end else begin
            word_index <= word_index_next;
            high_half <= high_half_next;
            low_half <= low_half_next;
            code_pointer <= code_pointer_next;
            play_pointer <= play_pointer_next;
            for (int n = 0; n < 4; n++) begin
                shadow[n] <= shadow_next[n];
            end
        end
    end

    // Write code and store words
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            code_write <= 1'b0;
            play_write <= 1'b0;
        end else begin
            code_write <= data_take && high_half && (kind == KindCode);
            play_write <= data_take && high_half && (kind == KindPlayback);
        end
    end

    always_comb begin
        code_address_next = code_address;
        code_write_data_next = code_write_data;
        play_address_next = play_address;
        play_write_data_next = play_write_data;
        if (data_take && high_half) begin
            code_address_next = code_pointer[7:0];
            code_write_data_next = {word_data, low_half};
            play_address_next = play_pointer;
            play_write_data_next = {word_data, low_half};
        end
    end

    always_ff @(posedge config_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            code_address <= '0;
            code_write_data <= '0;
            play_address <= '0;
            play_write_data <= '0;
        end else begin
            code_address <= code_address_next;
            code_write_data <= code_write_data_next;
            play_address <= play_address_next;
            play_write_data <= play_write_data_next;
        end
    end

    // Apply settings packets
    always_comb begin
        poly_c0_next = poly_c0;
        poly_c1_next = poly_c1;
        poly_c2_next = poly_c2;
        poly_d0_next = poly_d0;
        poly_d1_next = poly_d1;
        thr_peak_next = thr_peak;
        thr_ratio_next = thr_ratio;
        thr_applied_next = thr_applied;
        rate_mode_next = rate_mode;
        store_shift_next = store_shift;
        pass_limit_next = pass_limit;
        if (data_take && poly_commit) begin
            poly_c0_next = shadow[0];
            poly_c1_next = shadow[1];
            poly_c2_next = shadow[2];
            poly_d0_next = shadow[3];
            poly_d1_next = word_data;
        end
        if (data_take && thresh_commit) begin
            thr_peak_next = shadow[0];
            thr_ratio_next = word_data[7:0];
            thr_applied_next = 1'b1;
        end
        if (header_take && !claim_bad && (kind == KindMode)) begin
            rate_mode_next = word_data[0];
            store_shift_next = word_data[10:8];
            pass_limit_next = word_data[23:16];
        end
    end

    always_ff @(posedge config_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            poly_c0 <= '0;
            poly_c1 <= '0;
            poly_c2 <= '0;
            poly_d0 <= '0;
            poly_d1 <= '0;
            thr_peak <= '0;
            thr_ratio <= 8'd32;
            thr_applied <= 1'b0;
            rate_mode <= 1'b1;
            store_shift <= 3'd2;
            pass_limit <= '0;
        end else begin
            poly_c0 <= poly_c0_next;
            poly_c1 <= poly_c1_next;
            poly_c2 <= poly_c2_next;
            poly_d0 <= poly_d0_next;
            poly_d1 <= poly_d1_next;
            thr_peak <= thr_peak_next;
            thr_ratio <= thr_ratio_next;
            thr_applied <= thr_applied_next;
            rate_mode <= rate_mode_next;
            store_shift <= store_shift_next;
            pass_limit <= pass_limit_next;
        end
    end

    // Pulses
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            start_request <= 1'b0;
            bad_packet <= 1'b0;
        end else begin
            start_request <= header_take && !claim_bad && (kind == KindStart);
            bad_packet <= (header_take && claim_bad) || (data_take && data_fault);
        end
    end

    // Count searches since the last POLY packet
    always_comb begin
        epoch_count_next = epoch_count;
        if (data_take && poly_commit) begin
            epoch_count_next = '0;
        end else if (search_started && (epoch_count != 16'hFFFF)) begin
            epoch_count_next = epoch_count + 1'b1;
        end
    end

    always_ff @(posedge config_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            epoch_count <= '0;
        end else begin
            epoch_count <= epoch_count_next;
        end
    end

endmodule
