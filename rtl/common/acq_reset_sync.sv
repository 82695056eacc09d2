// Reset synchronizer

module acq_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n
);

    logic [1:0] stages;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // Bypass in scan mode
    assign reset_out_n = scan_mode ? reset_in_n : stages[1];

endmodule
