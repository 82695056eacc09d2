// Code replica generator

// Lane count of a partition, 32 unless the product's design file sets it
`ifndef ACQ_LANES
`define ACQ_LANES 32
`endif

module acq_code_gen #(
    parameter int LANES = `ACQ_LANES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        code_write,
    input  logic [7:0]  code_address,
    input  logic [63:0] code_write_data,
    input  logic [13:0] window_start,
    input  logic        rate_mode,
    input  logic        pass_prepare,
    input  logic [5:0]  pass_index,
    input  logic        code_run,
    output logic        code_chip,
    output logic        code_valid
);

    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;

    logic [13:0] pass_offset;
    logic [13:0] first_chip;
    logic [3:0]  prepare_stage;
    logic        load_word;
    logic        read_request;
    logic [7:0]  read_word;

    logic [7:0]  next_word;
    logic [63:0] current_word;
    logic [5:0]  chip_index;

    acq_sram u_code_ram (
        .clk(clk),
        .enable(ram_enable),
        .write(ram_write),
        .address(ram_address),
        .write_data(ram_write_data),
        .read_data(ram_read_data)
    );

    // Chips from one pass to the next: a pass covers L/4 hypotheses of half
    // a chip in full_rate and L/2 of half a chip in reduced_power (4 and 8
    // at 32 lanes)
    localparam int FullRateChips = LANES / 8;
    localparam int ReducedChips = LANES / 4;

    // Find the first chip of the pass, W + floor(p*S/2)
    always_comb begin
        if (rate_mode) begin
            pass_offset = 14'(pass_index) * 14'(ReducedChips);
        end else begin
            pass_offset = 14'(pass_index) * 14'(FullRateChips);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_chip <= '0;
            prepare_stage <= '0;
        end else begin
            prepare_stage <= {prepare_stage[2:0], pass_prepare};
            if (pass_prepare) begin
                first_chip <= window_start + pass_offset;
            end
        end
    end

    // Read the first word, then one word ahead
    assign load_word = prepare_stage[3] || (code_run && (chip_index == 6'd63));

    always_comb begin
        read_request = 1'b0;
        read_word = next_word;
        if (prepare_stage[0]) begin
            read_request = 1'b1;
            read_word = first_chip[13:6];
        end else if (load_word) begin
            read_request = 1'b1;
        end
    end

    // Register the memory inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= '0;
            ram_write_data <= '0;
        end else begin
            ram_enable <= code_write || read_request;
            ram_write <= code_write;
            if (code_write) begin
                ram_address <= code_address;
                ram_write_data <= code_write_data;
            end else if (read_request) begin
                ram_address <= read_word;
            end
        end
    end

    // Send one chip a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= '0;
            current_word <= '0;
            chip_index <= '0;
            code_chip <= 1'b0;
            code_valid <= 1'b0;
        end else begin
            code_valid <= code_run;
            if (prepare_stage[0]) begin
                next_word <= first_chip[13:6] + 8'd1;
                chip_index <= first_chip[5:0];
            end else if (load_word) begin
                next_word <= next_word + 8'd1;
            end
            if (code_run) begin
                code_chip <= current_word[chip_index];
                chip_index <= chip_index + 6'd1;
            end
            if (load_word) begin
                current_word <= ram_read_data;
            end
        end
    end

endmodule
