// Carrier NCO and wipe-off

module corr_nco #(
    parameter int GROUP = 0
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [31:0]       nco_base,
    input  logic              rate_mode,
    input  logic              pass_start,
    input  logic [7:0]        samp,
    input  logic              samp_valid,
    input  logic              samp_last,
    output logic signed [4:0] pair_sum_i,
    output logic signed [4:0] pair_sum_q,
    output logic signed [4:0] pair_diff_i,
    output logic signed [4:0] pair_diff_q,
    output logic              wiped_last,
    output logic              wiped_clear
);

    localparam logic [31:0] BinStep = 32'd104960;
    localparam logic [31:0] FullOffset = BinStep * GROUP;
    localparam logic [31:0] ReducedOffset = BinStep * (GROUP / 2);

    logic [31:0] increment;
    logic [31:0] phase_even;
    logic [31:0] phase_odd;
    logic signed [3:0] even_i;
    logic signed [3:0] even_q;
    logic signed [3:0] odd_i;
    logic signed [3:0] odd_q;

    // Select the slot increment
    always_ff @(posedge clk) begin
        increment <= nco_base + (rate_mode ? ReducedOffset : FullOffset);
    end

    // Advance both phases by two samples a cycle
    always_ff @(posedge clk) begin
        if (pass_start) begin
            phase_even <= '0;
            phase_odd <= increment;
        end else if (samp_valid) begin
            phase_even <= phase_even + {increment[30:0], 1'b0};
            phase_odd <= phase_odd + {increment[30:0], 1'b0};
        end
    end

    // Expand a nibble to -3, -1, 1 or 3
    function automatic logic signed [3:0] level(input logic sign, input logic magnitude);
        logic signed [3:0] size;
        size = magnitude ? 4'sd3 : 4'sd1;
        level = sign ? -size : size;
    endfunction

    // Scale by a carrier value of -1, 0 or 1
    function automatic logic signed [3:0] scale(input logic signed [3:0] value, input logic active,
                                                input logic negative);
        if (!active) begin
            scale = 4'sd0;
        end else if (negative) begin
            scale = -value;
        end else begin
            scale = value;
        end
    endfunction

    // Wipe off one sample, returning {u_i, u_q}
    function automatic logic [7:0] wipe(input logic [3:0] nibble, input logic [2:0] octant);
        logic signed [3:0] s_i;
        logic signed [3:0] s_q;
        logic cos_active;
        logic cos_negative;
        logic sin_active;
        logic sin_negative;
        logic signed [3:0] u_i;
        logic signed [3:0] u_q;
        s_i = level(nibble[3], nibble[2]);
        s_q = level(nibble[1], nibble[0]);
        cos_active = (octant != 3'd2) && (octant != 3'd6);
        cos_negative = (octant == 3'd3) || (octant == 3'd4) || (octant == 3'd5);
        sin_active = (octant != 3'd0) && (octant != 3'd4);
        sin_negative = octant[2];
        u_i = scale(s_i, cos_active, cos_negative) + scale(s_q, sin_active, sin_negative);
        u_q = scale(s_q, cos_active, cos_negative) - scale(s_i, sin_active, sin_negative);
        wipe = {u_i, u_q};
    endfunction

    // Register the sum and difference of the wiped pair, zero outside the
    // pass. A lane then needs only a choice and a sign for its two chips.
    assign {even_i, even_q} = wipe(samp[7:4], phase_even[31:29]);
    assign {odd_i, odd_q} = wipe(samp[3:0], phase_odd[31:29]);

    always_ff @(posedge clk) begin
        if (samp_valid) begin
            pair_sum_i <= 5'(even_i) + 5'(odd_i);
            pair_sum_q <= 5'(even_q) + 5'(odd_q);
            pair_diff_i <= 5'(even_i) - 5'(odd_i);
            pair_diff_q <= 5'(even_q) - 5'(odd_q);
        end else begin
            pair_sum_i <= 5'sd0;
            pair_sum_q <= 5'sd0;
            pair_diff_i <= 5'sd0;
            pair_diff_q <= 5'sd0;
        end
    end

    // Give the group its own copy of the flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wiped_last <= 1'b0;
            wiped_clear <= 1'b0;
        end else begin
            wiped_last <= samp_valid && samp_last;
            wiped_clear <= pass_start;
        end
    end

endmodule
