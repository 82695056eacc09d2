// Search edge flags of a result header

module acq_edge_flags #(
    parameter int LANES = 32
) (
    input  logic [3:0] status,
    input  logic       rate_mode,
    input  logic [7:0] passes,
    input  logic [7:0] peak_hyp,
    input  logic [3:0] peak_bin,
    output logic       code_edge,
    output logic       doppler_edge
);

    localparam logic [3:0] StatusDone = 4'd0;

    // hypotheses per pass
    localparam int FullStep = LANES / 4;
    localparam int ReducedStep = LANES / 2;

    // longest search of each mode, in hypotheses
    localparam int FullMost = ((1024 + LANES - 1) / LANES) * FullStep;
    localparam int ReducedMost = ((512 + LANES - 1) / LANES) * ReducedStep;

    // The stored range ends at hypothesis 255. Only a lane count whose
    // longest search runs past it gets the clamp and the wider product, so
    // that none of that logic is left untestable at 32 lanes.
    localparam bit Clamp = (FullMost > 256) || (ReducedMost > 256);
    localparam int ProductBits = Clamp ? 13 : 9;

    logic [4:0]             step;
    logic [ProductBits-1:0] product;
    logic [8:0]             searched;
    logic [9:0]             hyp_ahead;
    logic                   done;
    logic                   low_hyp;
    logic                   high_hyp;
    logic                   full_end;
    logic                   reduced_end;

    // Count the hypotheses searched
    assign step = rate_mode ? 5'(ReducedStep) : 5'(FullStep);
    assign product = ProductBits'(passes) * ProductBits'(step);

    if (Clamp) begin : g_clamp
        assign searched = (product > ProductBits'(256)) ? 9'd256 : product[8:0];
    end else begin : g_direct
        assign searched = product;
    end

    // Compare the peak with both ends. Adding 2 to the hypothesis, rather
    // than taking 2 from the count, cannot wrap.
    assign hyp_ahead = {2'd0, peak_hyp} + 10'd2;
    assign low_hyp = peak_hyp <= 8'd1;
    assign high_hyp = hyp_ahead >= {1'b0, searched};

    // Compare the bin with the end bins of the mode
    assign full_end = (peak_bin == 4'd0) || (peak_bin == 4'd15);
    assign reduced_end = (peak_bin == 4'd4) || (peak_bin == 4'd11);

    // Flag completed searches only
    assign done = status == StatusDone;
    assign code_edge = done && (low_hyp || high_hyp);
    assign doppler_edge = done && (rate_mode ? reduced_end : full_end);

endmodule
