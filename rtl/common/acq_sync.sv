// Bit synchronizer

module acq_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_n,
    input  logic data_in,
    output logic data_out
);

    logic [STAGES-1:0] stages;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stages <= '0;
        end else begin
            stages <= (stages << 1) | STAGES'(data_in);
        end
    end

    assign data_out = stages[STAGES-1];

endmodule
