// Registered pick of two cells

module acq_pick (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        a_found,
    input  logic [31:0] a_mag,
    input  logic [7:0]  a_hyp,
    input  logic [3:0]  a_bin,
    input  logic        b_found,
    input  logic [31:0] b_mag,
    input  logic [7:0]  b_hyp,
    input  logic [3:0]  b_bin,
    output logic        win_found,
    output logic [31:0] win_mag,
    output logic [7:0]  win_hyp,
    output logic [3:0]  win_bin
);

    logic        b_wins;
    logic        win_found_next;
    logic [31:0] win_mag_next;
    logic [7:0]  win_hyp_next;
    logic [3:0]  win_bin_next;

    // Rank by magnitude, then lower hypothesis, then lower bin
    assign b_wins = b_found && (!a_found || ({b_mag, ~b_hyp, ~b_bin} > {a_mag, ~a_hyp, ~a_bin}));

    assign win_found_next = b_wins || a_found;
    assign win_mag_next = b_wins ? b_mag : a_mag;
    assign win_hyp_next = b_wins ? b_hyp : a_hyp;
    assign win_bin_next = b_wins ? b_bin : a_bin;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            win_found <= 1'b0;
            win_mag <= '0;
            win_hyp <= '0;
            win_bin <= '0;
        end else begin
            win_found <= win_found_next;
            win_mag <= win_mag_next;
            win_hyp <= win_hyp_next;
            win_bin <= win_bin_next;
        end
    end

endmodule
