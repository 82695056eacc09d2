// Asynchronous FIFO with reset link

module acq_async_fifo #(
    parameter int WIDTH = 33,
    parameter int DEPTH = 8
) (
    input  logic                     write_clk,
    input  logic                     write_reset_n,
    input  logic [WIDTH-1:0]         write_data,
    input  logic                     write_valid,
    output logic                     write_ready,
    output logic [$clog2(DEPTH):0]   write_count,
    output logic                     write_link,

    input  logic                     read_clk,
    input  logic                     read_reset_n,
    output logic [WIDTH-1:0]         read_data,
    output logic                     read_valid,
    input  logic                     read_ready,
    output logic                     read_link
);

    localparam int AddressBits = $clog2(DEPTH);
    localparam int PointerBits = AddressBits + 1;

    // Pointers cross in three stages and the link flags in two. A reset of one side therefore blocks the
    // other side no later than the edge at which it first sees the cleared pointer.
    localparam int PointerStages = 3;
    localparam int LinkStages = 2;

    logic [WIDTH-1:0]       memory [DEPTH];

    // Read side link phases, a Gray cycle, so that the write side never reads a phase that the read side
    // did not pass through
    localparam logic [1:0] PhaseIdle = 2'b00;
    localparam logic [1:0] PhaseSeenLow = 2'b01;
    localparam logic [1:0] PhaseAcked = 2'b11;
    localparam logic [1:0] PhaseDropped = 2'b10;

    logic                   write_request;
    logic                   write_up;
    logic [1:0]             phase_sync;
    logic [PointerBits-1:0] write_binary;
    logic [PointerBits-1:0] write_gray;
    logic [PointerBits-1:0] read_gray_sync;
    logic [PointerBits-1:0] read_binary_sync;
    logic                   write_full;
    logic                   push;

    logic                   request_sync;
    logic [LinkStages-1:0]  read_settle;
    logic [1:0]             read_phase;
    logic [PointerBits-1:0] read_binary;
    logic [PointerBits-1:0] read_gray;
    logic [PointerBits-1:0] write_gray_sync;
    logic                   pop;

    // link phase and request across
    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_phase_sync
        acq_sync #(.STAGES(LinkStages)) u_phase_sync (
            .clk      (write_clk),
            .reset_n  (write_reset_n),
            .data_in  (read_phase[bit_index]),
            .data_out (phase_sync[bit_index])
        );
    end

    acq_sync #(.STAGES(LinkStages)) u_request_sync (
        .clk      (read_clk),
        .reset_n  (read_reset_n),
        .data_in  (write_request),
        .data_out (request_sync)
    );

    // pointers across
    for (genvar bit_index = 0; bit_index < PointerBits; bit_index++) begin : g_pointer_sync
        acq_sync #(.STAGES(PointerStages)) u_read_pointer_sync (
            .clk      (write_clk),
            .reset_n  (write_reset_n),
            .data_in  (read_gray[bit_index]),
            .data_out (read_gray_sync[bit_index])
        );

        acq_sync #(.STAGES(PointerStages)) u_write_pointer_sync (
            .clk      (read_clk),
            .reset_n  (read_reset_n),
            .data_in  (write_gray[bit_index]),
            .data_out (write_gray_sync[bit_index])
        );
    end

    // Write side link. The request rises only when the read side reports that it has seen the request low,
    // and falls when the link loses its acknowledge, or when the read side leaves the seen-low phase
    // before it acknowledges (it was reset). It then stays low until the read side has seen it low again.
    always_ff @(posedge write_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_request <= 1'b0;
            write_up <= 1'b0;
        end else if (write_up && phase_sync != PhaseAcked) begin
            write_request <= 1'b0;
            write_up <= 1'b0;
        end else if (!write_request) begin
            write_request <= phase_sync == PhaseSeenLow;
        end else if (phase_sync == PhaseAcked) begin
            write_up <= 1'b1;
        end else if (phase_sync != PhaseSeenLow) begin
            write_request <= 1'b0;
        end
    end

    assign write_link = write_up && phase_sync == PhaseAcked;

    // Ignore the request synchronizer until it holds real samples. Its reset value of zero must not be taken
    // for a low request, or a short read reset could end before the write side had seen the acknowledge fall.
    always_ff @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_settle <= '0;
        end else begin
            read_settle <= {read_settle[LinkStages-2:0], 1'b1};
        end
    end

    // Read side link. A low request moves the phase from idle to seen-low, and a high one from there to
    // acknowledged. A request that falls after the acknowledge ends the link, and the phase returns to
    // idle through dropped, so that a new request needs the request seen low again.
    always_ff @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_phase <= PhaseIdle;
        end else if (!read_settle[LinkStages-1]) begin
            read_phase <= PhaseIdle;
        end else begin
            case (read_phase)
                PhaseIdle:    if (!request_sync) read_phase <= PhaseSeenLow;
                PhaseSeenLow: if (request_sync) read_phase <= PhaseAcked;
                PhaseAcked:   if (!request_sync) read_phase <= PhaseDropped;
                default:      read_phase <= PhaseIdle;
            endcase
        end
    end

    assign read_link = read_phase == PhaseAcked && request_sync;

    // Fill level seen from the write side
    always_comb begin
        read_binary_sync[PointerBits-1] = read_gray_sync[PointerBits-1];
        for (int n = PointerBits - 2; n >= 0; n--) begin
            read_binary_sync[n] = read_binary_sync[n+1] ^ read_gray_sync[n];
        end
    end

    assign write_count = write_binary - read_binary_sync;
    assign write_full = write_count[AddressBits];
    assign write_ready = write_link && !write_full;
    assign push = write_valid && write_ready;

    // Write pointer, cleared while unlinked
    always_ff @(posedge write_clk or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (!write_link) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_binary <= write_binary + 1'b1;
            write_gray <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
        end
    end

    // Storage, no reset
    always_ff @(posedge write_clk) begin
        if (push) begin
            memory[write_binary[AddressBits-1:0]] <= write_data;
        end
    end

    // Read pointer, cleared while unlinked
    assign read_valid = read_link && (read_gray != write_gray_sync);
    assign read_data = memory[read_binary[AddressBits-1:0]];
    assign pop = read_valid && read_ready;

    always_ff @(posedge read_clk or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (!read_link) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_binary <= read_binary + 1'b1;
            read_gray <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
        end
    end

    // Check fill bounds
    assert property (@(posedge write_clk) disable iff (!write_link) push |-> !write_full)
        else $error("acq_async_fifo: write while full");
    assert property (@(posedge write_clk) disable iff (!write_link) 1'b1 |-> write_count <= PointerBits'(DEPTH))
        else $error("acq_async_fifo: fill level above depth");
    assert property (@(posedge read_clk) disable iff (!read_link) pop |-> read_gray != write_gray_sync)
        else $error("acq_async_fifo: read while empty");

endmodule
