// Edge flag unit testbench

`timescale 1ns/1ps

module edge_flags_tb;

    parameter int LANES = 32;

    logic [3:0] status = '0;
    logic       rate_mode = 1'b0;
    logic [7:0] passes = '0;
    logic [7:0] peak_hyp = '0;
    logic [3:0] peak_bin = '0;
    logic       code_edge;
    logic       doppler_edge;

    acq_edge_flags #(
        .LANES (LANES)
    ) dut (
        .status       (status),
        .rate_mode    (rate_mode),
        .passes       (passes),
        .peak_hyp     (peak_hyp),
        .peak_bin     (peak_bin),
        .code_edge    (code_edge),
        .doppler_edge (doppler_edge)
    );

    int checks = 0;
    int clamped = 0;
    int code_sets = 0;
    int doppler_sets = 0;
    int mismatches = 0;

    // Most passes of a search, as the sequencer resolves a pass limit of 0
    function automatic int full_passes(input int rate);
        int cells;
        cells = rate ? 512 : 1024;
        return (cells + LANES - 1) / LANES;
    endfunction

    // Expected flags, written from the header's rules
    function automatic logic [1:0] expected(input int state, input int rate, input int count, input int hyp,
                                            input int bin);
        int searched;
        bit code;
        bit doppler;
        searched = count * (rate ? LANES / 2 : LANES / 4);
        if (searched > 256) searched = 256;
        code = hyp <= 1 || hyp >= searched - 2;
        doppler = rate ? bin == 4 || bin == 11 : bin == 0 || bin == 15;
        if (state != 0) return 2'b00;
        return {doppler, code};
    endfunction

    initial begin
        logic [1:0] want;
        $display("edge flags at LANES=%0d: %0d and %0d passes at most", LANES, full_passes(0), full_passes(1));

        // Step through every input up to the longest search of each mode
        for (int state = 0; state < 16; state++) begin
            for (int rate = 0; rate < 2; rate++) begin
                for (int count = 0; count <= full_passes(rate); count++) begin
                    for (int hyp = 0; hyp < 256; hyp++) begin
                        for (int bin = 0; bin < 16; bin++) begin
                            status = 4'(state);
                            rate_mode = 1'(rate);
                            passes = 8'(count);
                            peak_hyp = 8'(hyp);
                            peak_bin = 4'(bin);
                            #1;
                            want = expected(state, rate, count, hyp, bin);
                            checks++;
                            if (count * (rate ? LANES / 2 : LANES / 4) > 256) clamped++;
                            if (want[0]) code_sets++;
                            if (want[1]) doppler_sets++;
                            if ({doppler_edge, code_edge} !== want) begin
                                mismatches++;
                                if (mismatches <= 10) begin
                                    $display("  MISMATCH status %0d rate %0d passes %0d hyp %0d bin %0d: flags %b%b, expected %b",
                                             state, rate, count, hyp, bin, doppler_edge, code_edge, want);
                                end
                            end
                        end
                    end
                end
            end
            if (state == 0 || state == 2) begin
                $display("  status %0d done: %0d checks, %0d mismatches so far", state, checks, mismatches);
            end
        end

        // A lane count past 32 must reach the clamp, or it is not tested
        $display("edge flags at LANES=%0d: %0d checks, clamp in %0d, code edge in %0d, Doppler edge in %0d, %0d mismatches",
                 LANES, checks, clamped, code_sets, doppler_sets, mismatches);
        if (LANES > 32 && clamped == 0) begin
            $display("  FAIL no check reached the clamp");
            mismatches++;
        end
        if (mismatches == 0) $display("UNIT PASS");
        else $display("UNIT FAIL");
        $finish;
    end

endmodule
