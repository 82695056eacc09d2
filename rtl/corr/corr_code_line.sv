// Code chip delay line

module corr_code_line #(
    parameter int LANES = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             rate_mode,
    input  logic             code,
    input  logic             code_valid,
    input  logic             pass_start,
    input  logic             pass_odd,
    output logic [LANES-1:0] chip_even,
    output logic [LANES-1:0] chip_odd
);

    localparam int GroupLanes = LANES / 4;
    localparam int HalfTaps = LANES / 2 + 1;
    localparam logic FullStepOdd = (GroupLanes % 2) == 1;
    localparam logic ReducedStepOdd = ((LANES / 2) % 2) == 1;

    logic [15:0]         line;
    logic                parity;
    logic [HalfTaps-1:0] half_tap;

    // Shift in one chip a cycle. The line is reset because lanes add zero
    // with any chip between passes, and that chip must not be unknown.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line <= 16'd0;
        end else if (code_valid) begin
            line <= {line[14:0], code};
        end
    end

    // Latch the parity of the pass offset in half chips
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
        end else if (pass_start) begin
            parity <= pass_odd && (rate_mode ? ReducedStepOdd : FullStepOdd);
        end
    end

    // Map half-chip offsets onto the line. The first sample pair arrives with
    // chip 16 of the pass, so chip 0 sits at the far end of the line.
    for (genvar i = 0; i < HalfTaps; i++) begin : g_half_tap
        assign half_tap[i] = parity ? line[15 - (i + 1) / 2] : line[15 - i / 2];
    end

    // Pick each lane's chips for its even and odd sample
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int Group = lane / GroupLanes;
        localparam int Offset = lane % GroupLanes;
        localparam int ReducedOffset = (Group % 2 == 1) ? Offset + GroupLanes : Offset;

        always_ff @(posedge clk) begin
            chip_even[lane] <= rate_mode ? half_tap[ReducedOffset] : half_tap[Offset];
            chip_odd[lane] <= rate_mode ? half_tap[ReducedOffset + 1] : half_tap[Offset + 1];
        end
    end

endmodule
