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

    logic b_wins;

    // Rank by magnitude, then lower hypothesis, then lower bin
    assign b_wins = b_found && (!a_found || ({b_mag, ~b_hyp, ~b_bin} > {a_mag, ~a_hyp, ~a_bin}));

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            win_found <= 1'b0;
            win_mag <= '0;
            win_hyp <= '0;
            win_bin <= '0;
        end else if (b_wins) begin
            win_found <= 1'b1;
            win_mag <= b_mag;
            win_hyp <= b_hyp;
            win_bin <= b_bin;
        end else begin
            win_found <= a_found;
            win_mag <= a_mag;
            win_hyp <= a_hyp;
            win_bin <= a_bin;
        end
    end

endmodule
