// Sample store

module acq_sample_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        capture_write,
    input  logic [10:0] capture_address,
    input  logic [63:0] capture_data,
    input  logic        play_write,
    input  logic [10:0] play_address,
    input  logic [63:0] play_write_data,
    input  logic        pass_prepare,
    input  logic        samp_run,
    input  logic        samp_run_last,
    output logic [7:0]  samp_pair,
    output logic        samp_valid,
    output logic        samp_last
);

    localparam int unsigned Banks = 5;
    localparam int unsigned StoreWords = 1280;

    logic [Banks-1:0] bank_enable;
    logic             bank_write;
    logic [7:0]       bank_address;
    logic [63:0]      bank_write_data;
    logic [63:0]      bank_read_data [Banks];

    logic             write_request;
    logic [10:0]      write_word;
    logic [63:0]      write_data;
    logic             read_request;
    logic [10:0]      read_word;
    logic [2:0]       read_bank;
    logic [63:0]      fetched_word;
    logic [2:0]       prepare_stage;
    logic             load_word;

    logic [10:0]      next_word;
    logic [63:0]      current_word;
    logic [2:0]       pair_count;

    // Place word w in bank w/256 at row w%256
    acq_sram u_bank0 (
        .clk(clk),
        .enable(bank_enable[0]),
        .write(bank_write),
        .address(bank_address),
        .write_data(bank_write_data),
        .read_data(bank_read_data[0])
    );

    acq_sram u_bank1 (
        .clk(clk),
        .enable(bank_enable[1]),
        .write(bank_write),
        .address(bank_address),
        .write_data(bank_write_data),
        .read_data(bank_read_data[1])
    );

    acq_sram u_bank2 (
        .clk(clk),
        .enable(bank_enable[2]),
        .write(bank_write),
        .address(bank_address),
        .write_data(bank_write_data),
        .read_data(bank_read_data[2])
    );

    acq_sram u_bank3 (
        .clk(clk),
        .enable(bank_enable[3]),
        .write(bank_write),
        .address(bank_address),
        .write_data(bank_write_data),
        .read_data(bank_read_data[3])
    );

    acq_sram u_bank4 (
        .clk(clk),
        .enable(bank_enable[4]),
        .write(bank_write),
        .address(bank_address),
        .write_data(bank_write_data),
        .read_data(bank_read_data[4])
    );

    // Select the write source
    always_comb begin
        write_request = capture_write || play_write;
        write_word = capture_write ? capture_address : play_address;
        write_data = capture_write ? capture_data : play_write_data;
    end

    // Request the next read of a pass
    assign load_word = prepare_stage[2] || (samp_run && (pair_count == 3'd7));

    always_comb begin
        read_request = 1'b0;
        read_word = next_word;
        if (pass_prepare) begin
            read_request = 1'b1;
            read_word = '0;
        end else if (load_word) begin
            read_request = next_word < 11'(StoreWords);
        end
    end

    // Register the memory inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write <= 1'b0;
            bank_address <= '0;
            bank_write_data <= '0;
        end else begin
            bank_enable <= '0;
            bank_write <= 1'b0;
            if (write_request) begin
                bank_enable[write_word[10:8]] <= 1'b1;
                bank_write <= 1'b1;
                bank_address <= write_word[7:0];
                bank_write_data <= write_data;
            end else if (read_request) begin
                bank_enable[read_word[10:8]] <= 1'b1;
                bank_address <= read_word[7:0];
            end
        end
    end

    // Track the bank of the read in flight
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= '0;
            prepare_stage <= '0;
        end else begin
            prepare_stage <= {prepare_stage[1:0], pass_prepare};
            if (read_request && !write_request) begin
                read_bank <= read_word[10:8];
            end
        end
    end

    always_comb begin
        case (read_bank)
            3'd1:    fetched_word = bank_read_data[1];
            3'd2:    fetched_word = bank_read_data[2];
            3'd3:    fetched_word = bank_read_data[3];
            3'd4:    fetched_word = bank_read_data[4];
            default: fetched_word = bank_read_data[0];
        endcase
    end

    // Unpack two samples a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= '0;
            current_word <= '0;
            pair_count <= '0;
            samp_pair <= '0;
            samp_valid <= 1'b0;
            samp_last <= 1'b0;
        end else begin
            samp_valid <= samp_run;
            samp_last <= samp_run && samp_run_last;
            if (pass_prepare) begin
                next_word <= 11'd1;
                pair_count <= '0;
            end else if (load_word) begin
                next_word <= next_word + 11'd1;
            end
            if (samp_run) begin
                samp_pair <= {current_word[3:0], current_word[7:4]};
                pair_count <= pair_count + 3'd1;
                current_word <= {8'd0, current_word[63:8]};
            end
            if (load_word) begin
                current_word <= fetched_word;
            end
        end
    end

endmodule
