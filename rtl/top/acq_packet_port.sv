// Stream ports and FIFOs

module acq_packet_port (
    input  logic        clk_sys,
    input  logic        rst_sys_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,

    input  logic [31:0] cfg_data,
    input  logic        cfg_valid,
    input  logic        cfg_last,
    output logic        cfg_ready,

    output logic [31:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,

    input  logic        slot_strobe,
    output logic        strobe_toggle,

    output logic [31:0] cfg_word,
    output logic        cfg_word_last,
    output logic        cfg_word_valid,
    input  logic        cfg_word_ready,
    output logic        cfg_link,

    input  logic [31:0] res_word,
    input  logic        res_word_last,
    input  logic        res_word_valid,
    output logic        res_word_ready,
    output logic        res_link
);

    localparam int Depth = 8;
    localparam int CountBits = $clog2(Depth) + 1;
    localparam logic [31:0] AbortWord = 32'hAF00_0000;

    logic [31:0]          cfg_pin_data;
    logic                 cfg_pin_last;
    logic                 cfg_pin_valid;
    logic                 cfg_open;
    logic                 cfg_discard;
    logic                 cfg_push;
    logic                 cfg_write_ready;
    logic [CountBits-1:0] cfg_write_count;
    logic [CountBits-1:0] cfg_committed;
    logic                 cfg_sys_link;
    logic                 cfg_core_link;
    logic [32:0]          cfg_read_data;

    logic                 res_sys_link;
    logic                 res_core_link;
    logic [32:0]          res_read_data;
    logic                 res_read_valid;
    logic                 res_pop;
    logic                 res_free;
    logic                 res_open;
    logic                 res_abort;
    logic                 res_load_abort;

    logic                 strobe_pin;
    logic                 strobe_previous;
    logic                 sys_link;
    logic                 sys_running;

    // Configuration FIFO, clk_sys to clk_core
    acq_async_fifo #(
        .WIDTH         (33),
        .DEPTH         (Depth)
    ) u_cfg_fifo (
        .write_clk     (clk_sys),
        .write_reset_n (rst_sys_n),
        .write_data    ({cfg_pin_last, cfg_pin_data}),
        .write_valid   (cfg_push),
        .write_ready   (cfg_write_ready),
        .write_count   (cfg_write_count),
        .write_link    (cfg_sys_link),
        .read_clk      (clk_core),
        .read_reset_n  (rst_core_n),
        .read_data     (cfg_read_data),
        .read_valid    (cfg_word_valid),
        .read_ready    (cfg_word_ready),
        .read_link     (cfg_core_link)
    );

    assign cfg_word = cfg_read_data[31:0];
    assign cfg_word_last = cfg_read_data[32];

    // Result FIFO, clk_core to clk_sys
    acq_async_fifo #(
        .WIDTH         (33),
        .DEPTH         (Depth)
    ) u_res_fifo (
        .write_clk     (clk_core),
        .write_reset_n (rst_core_n),
        .write_data    ({res_word_last, res_word}),
        .write_valid   (res_word_valid),
        .write_ready   (res_word_ready),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_count   (),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_link    (res_core_link),
        .read_clk      (clk_sys),
        .read_reset_n  (rst_sys_n),
        .read_data     (res_read_data),
        .read_valid    (res_read_valid),
        .read_ready    (res_pop),
        .read_link     (res_sys_link)
    );

    // Register link states for the core units
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cfg_link <= 1'b0;
            res_link <= 1'b0;
        end else begin
            cfg_link <= cfg_core_link;
            res_link <= res_core_link;
        end
    end

    // Sample the configuration pins
    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            cfg_pin_data <= '0;
            cfg_pin_last <= 1'b0;
            cfg_pin_valid <= 1'b0;
        end else begin
            cfg_pin_data <= cfg_data;
            cfg_pin_last <= cfg_last;
            cfg_pin_valid <= cfg_valid && cfg_ready;
        end
    end

    // Track the packet at the pins and drop its rest after the core side was reset
    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            cfg_open <= 1'b0;
            cfg_discard <= 1'b0;
        end else begin
            if (cfg_pin_valid) begin
                cfg_open <= !cfg_pin_last;
            end
            if (cfg_pin_valid && cfg_pin_last) begin
                cfg_discard <= 1'b0;
            end else if (!cfg_sys_link && (cfg_open || cfg_pin_valid)) begin
                cfg_discard <= 1'b1;
            end
        end
    end

    assign cfg_push = cfg_pin_valid && !cfg_discard;

    // Offer ready only with room for the word in the pin register and the one the sender may give next.
    // Either reset clears ready at its assertion (rst_cfg_n), so that no word is taken at a clk_sys edge
    // while the logic behind the port is in reset. Ready rises again only once the FIFO has relinked.
    assign cfg_committed = cfg_write_count + CountBits'(cfg_push) + CountBits'(cfg_ready);

    always_ff @(posedge clk_sys or negedge rst_cfg_n) begin
        if (!rst_cfg_n) begin
            cfg_ready <= 1'b0;
        end else begin
            cfg_ready <= cfg_sys_link && (cfg_committed < CountBits'(Depth));
        end
    end

    // Result output register
    assign res_free = !res_valid || res_ready;
    assign res_load_abort = res_free && res_abort && res_sys_link;
    assign res_pop = res_free && !res_abort && res_read_valid;

    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            res_data <= '0;
            res_last <= 1'b0;
            res_valid <= 1'b0;
        end else if (res_load_abort) begin
            res_data <= AbortWord;
            res_last <= 1'b1;
            res_valid <= 1'b1;
        end else if (res_pop) begin
            res_data <= res_read_data[31:0];
            res_last <= res_read_data[32];
            res_valid <= 1'b1;
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

    // Close a packet cut by a core reset. The word on offer is kept until taken, and the abort word
    // follows once the link is up again.
    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            res_open <= 1'b0;
            res_abort <= 1'b0;
        end else begin
            if (res_load_abort) begin
                res_open <= 1'b0;
            end else if (res_pop) begin
                res_open <= !res_read_data[32];
            end
            if (res_load_abort) begin
                res_abort <= 1'b0;
            end else if (!res_sys_link && res_open) begin
                res_abort <= 1'b1;
            end
        end
    end

    // Slot strobe edge to toggle
    assign sys_link = cfg_sys_link && res_sys_link;

    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            strobe_pin <= 1'b0;
            strobe_previous <= 1'b0;
            strobe_toggle <= 1'b0;
        end else begin
            strobe_pin <= slot_strobe;
            strobe_previous <= strobe_pin;
            if (strobe_pin && !strobe_previous && sys_link) begin
                strobe_toggle <= !strobe_toggle;
            end
        end
    end

    // Check the stream rules at the pins
    always_ff @(posedge clk_sys or negedge rst_sys_n) begin
        if (!rst_sys_n) begin
            sys_running <= 1'b0;
        end else begin
            sys_running <= 1'b1;
        end
    end

    assert property (@(posedge clk_sys) disable iff (!sys_running)
                     res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_last))
        else $error("acq_packet_port: result word withdrawn before taken");
    assert property (@(posedge clk_sys) disable iff (!sys_running)
                     cfg_push && cfg_sys_link |-> cfg_write_ready)
        else $error("acq_packet_port: configuration word lost at a full FIFO");

endmodule
