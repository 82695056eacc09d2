tb_acq_corr.sv
../../rtl/common/acq_clock_gate.sv
../../rtl/common/acq_sram.sv
../../rtl/corr/corr_nco.sv
../../rtl/corr/corr_code_line.sv
../../rtl/corr/corr_lane.sv
../../rtl/corr/corr_dump.sv
../../rtl/corr/corr_square.sv
../../rtl/corr/corr_detect.sv
../../rtl/corr/acq_corr.sv
