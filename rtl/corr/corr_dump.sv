// Lane sum dump

module corr_dump #(
    parameter int LANES = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               rate_mode,
    input  logic [2:0]         store_shift,
    input  logic               dump_start,
    output logic               dump_active,
    input  logic [10:0]        dump_base,
    input  logic               dump_final,
    input  logic signed [18:0] head_i [4],
    input  logic signed [18:0] head_q [4],
    input  logic               read_request,
    input  logic [7:0]         read_address,
    output logic               sums_enable,
    output logic               sums_write,
    output logic [7:0]         sums_address,
    output logic [63:0]        sums_data_i,
    output logic [63:0]        sums_data_q,
    output logic               cell_valid,
    output logic [7:0]         cell_hyp,
    output logic               cell_end,
    output logic               cell_final
);

    localparam int GroupLanes = LANES / 4;
    localparam logic [4:0] FullWords = 5'(GroupLanes);
    localparam logic [4:0] ReducedWords = 5'(2 * GroupLanes);

    logic               active;
    logic [4:0]         index;
    logic [4:0]         position;
    logic               dumping;
    logic [4:0]         last_position;
    logic [10:0]        hyp;

    logic signed [18:0] slot_i [4];
    logic signed [18:0] slot_q [4];
    logic signed [19:0] half;
    logic               store;
    logic               port_enable;
    logic               port_clk;
    logic [7:0]         address_next;
    logic [63:0]        data_next_i;
    logic [63:0]        data_next_q;

    // Step through the shadow chains, one word a cycle
    assign dumping = dump_start || active;
    assign position = dump_start ? 5'd0 : index;
    assign last_position = (rate_mode ? ReducedWords : FullWords) - 5'd1;
    assign hyp = dump_base + 11'(position);
    assign store = dumping && (hyp < 11'd256);
    assign dump_active = active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            index <= 5'd0;
        end else if (dumping) begin
            active <= position != last_position;
            index <= position + 5'd1;
        end
    end

    // Map chain heads onto slots. In reduced_power the odd groups feed the
    // even ones, so groups 0 and 2 carry both halves of their bin.
    always_comb begin
        slot_i[0] = head_i[0];
        slot_q[0] = head_q[0];
        slot_i[1] = rate_mode ? head_i[2] : head_i[1];
        slot_q[1] = rate_mode ? head_q[2] : head_q[1];
        slot_i[2] = head_i[2];
        slot_q[2] = head_q[2];
        slot_i[3] = head_i[3];
        slot_q[3] = head_q[3];
    end

    // Round, shift and saturate to 16 bits
    assign half = (store_shift == 3'd0) ? 20'sd0 : 20'sd1 <<< (store_shift - 3'd1);

    function automatic logic [15:0] stored(input logic signed [18:0] value, input logic signed [19:0] rounding,
                                           input logic [2:0] shift);
        logic signed [19:0] shifted;
        shifted = (20'(value) + rounding) >>> shift;
        if (shifted > 20'sd32767) begin
            stored = 16'h7fff;
        end else if (shifted < -20'sd32768) begin
            stored = 16'h8000;
        end else begin
            stored = shifted[15:0];
        end
    endfunction

    // Register the SRAM port, writes of the dump ahead of sweep reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_enable <= 1'b0;
            sums_write <= 1'b0;
        end else begin
            sums_enable <= store || read_request;
            sums_write <= store;
        end
    end

    always_comb begin
        address_next = store ? hyp[7:0] : read_address;
        for (int s = 0; s < 4; s++) begin
            if (rate_mode && s >= 2) begin
                data_next_i[16 * s +: 16] = 16'd0;
                data_next_q[16 * s +: 16] = 16'd0;
            end else begin
                data_next_i[16 * s +: 16] = stored(slot_i[s], half, store_shift);
                data_next_q[16 * s +: 16] = stored(slot_q[s], half, store_shift);
            end
        end
    end

    // Gate the port's address and data. They matter only in a cycle that
    // writes or reads the SRAMs, which the dump and the sweep cover.
    assign port_enable = dump_start || active || read_request;

    acq_clock_gate u_gate_port (
        .clk         (clk),
        .enable      (port_enable),
        .test_enable (scan_en),
        .gclk        (port_clk)
    );

    always_ff @(posedge port_clk) begin
        sums_address <= address_next;
        sums_data_i <= data_next_i;
        sums_data_q <= data_next_q;
    end

    // Tag the written word for the peak search
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid <= 1'b0;
            cell_end <= 1'b0;
        end else begin
            cell_valid <= store;
            cell_end <= dumping && (position == last_position);
        end
    end

    always_ff @(posedge clk) begin
        cell_hyp <= hyp[7:0];
        cell_final <= dump_final;
    end

endmodule
