// Partition pin monitor

package corr_pin_file;

    int handle = 0;

    // Open the file of +pin_file once for all monitors
    function automatic int open_file();
        string path;
        if (handle == 0) begin
            if (!$value$plusargs("pin_file=%s", path)) begin
                $error("PINS no +pin_file given");
                return 0;
            end
            handle = $fopen(path, "w");
            if (handle == 0) $error("PINS cannot open %s", path);
        end
        return handle;
    endfunction

endpackage

module corr_pin_monitor (
    input logic        clk,
    input logic        det_peak_valid,
    input logic [31:0] det_peak_mag,
    input logic [7:0]  det_peak_hyp,
    input logic [3:0]  det_peak_bin,
    input logic        det_runner_done,
    input logic        det_runner_found,
    input logic [31:0] det_runner_mag,
    input logic [7:0]  det_runner_hyp,
    input logic [3:0]  det_runner_bin,
    input logic [9:0]  scan_out
);

    localparam int PINS = 10;

    string       names [PINS] = '{"det_peak_valid", "det_peak_mag", "det_peak_hyp", "det_peak_bin",
                                  "det_runner_done", "det_runner_found", "det_runner_mag", "det_runner_hyp",
                                  "det_runner_bin", "scan_out"};
    logic [31:0] values [PINS];
    logic [31:0] last [PINS];
    longint      cycle = 0;
    string       instance_path;
    int          handle;

    initial begin
        instance_path = $sformatf("%m");
        handle = corr_pin_file::open_file();
    end

    always_comb begin
        values[0] = 32'(det_peak_valid);
        values[1] = det_peak_mag;
        values[2] = 32'(det_peak_hyp);
        values[3] = 32'(det_peak_bin);
        values[4] = 32'(det_runner_done);
        values[5] = 32'(det_runner_found);
        values[6] = det_runner_mag;
        values[7] = 32'(det_runner_hyp);
        values[8] = 32'(det_runner_bin);
        values[9] = 32'(scan_out);
    end

    // Write each pin that changed since the last edge, as it stood before this one
    always @(posedge clk) begin
        for (int p = 0; p < PINS; p++) begin
            if (values[p] !== last[p]) begin
                if (handle != 0) begin
                    $fwrite(handle, "%0d %0.3f %s %s %h\n", cycle, $realtime, instance_path, names[p], values[p]);
                end
                last[p] = values[p];
            end
        end
        cycle++;
    end

    final begin
        if (handle != 0) $fflush(handle);
    end

endmodule

bind acq_corr corr_pin_monitor u_pin_monitor (
    .clk              (clk_core),
    .det_peak_valid   (det_peak_valid),
    .det_peak_mag     (det_peak_mag),
    .det_peak_hyp     (det_peak_hyp),
    .det_peak_bin     (det_peak_bin),
    .det_runner_done  (det_runner_done),
    .det_runner_found (det_runner_found),
    .det_runner_mag   (det_runner_mag),
    .det_runner_hyp   (det_runner_hyp),
    .det_runner_bin   (det_runner_bin),
    .scan_out         (scan_out)
);
