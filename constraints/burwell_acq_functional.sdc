# Burwell-ACQ functional modes

# Hold test logic off
# In both functional modes the test muxes pass the functional clocks, the
# reset synchronizers are in use and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Sample interface, west edge
# The front end's data sheet times the samples at the pins, so these delays
# count from the clk_samp edge at its port and take no reference register.
set samples [get_ports {samp_i* samp_q*}]
set_input_delay -clock clk_samp -max 13.4 $samples
set_input_delay -clock clk_samp -min 1.5 $samples

# Stream ports and slot strobe, east edge
set fabric [at_mean_arrival clk_sys]
set stream_inputs [get_ports {cfg_data* cfg_valid cfg_last res_ready slot_strobe}]
set_input_delay {*}$fabric -max 9.0 $stream_inputs
set_input_delay {*}$fabric -min 0.0 $stream_inputs
set stream_outputs [get_ports {cfg_ready res_data* res_valid res_last}]
set_output_delay {*}$fabric -max 9.0 $stream_outputs
set_output_delay {*}$fabric -min 0.0 $stream_outputs

# Scan chain ports
# The chains carry data only while scan_mode is high, and in the functional
# modes nothing drives scan_in or samples scan_out. Bound them as static pins
# with no hold check, so that no path from or to them is left untimed.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 7.0 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Clock mux stages inside a chain
# The layout puts the mux's falling-edge stages, fast_stage1, fast_stage2,
# safe_stage1 and safe_stage2, followed by the sequencer's safe enable
# synchronizer, as one run inside one of the top's chains, behind a clk_core
# flop and a lockup latch on fast_stage1's clock (SCAN_GROUP of the top's
# layout settings). Three shift paths there cross clocks. The scan inputs and
# the latch exist only once the layout has added scan, so the bounds are set
# only where they are found.
set core_to_fast_scan [get_pins -quiet scan_lockup*/D]
set fast_to_safe_scan [get_pins -quiet u_clock_mux.safe_stage1*/SCD]
set safe_to_core_scan [get_pins -quiet u_sequencer.u_safe_sync.stages*/SCD]
# Each bound covers only launch and capture on different sources; the other
# paths of the run are timed as they are.
if {[llength $core_to_fast_scan] > 0 && $core_source ne "clk_fast"} {
  # scan_en is 0 here, so the latch never loads fast_stage1 through its scan input.
  set_max_delay -ignore_clock_latency 7.0 -from [get_clocks clk_core] -to $core_to_fast_scan
  set_false_path -hold -from [get_clocks clk_core] -to $core_to_fast_scan
}
if {[llength $fast_to_safe_scan] > 0} {
  # scan_en is 0 here, so fast_stage2 never loads safe_stage1 through its scan input.
  set_max_delay -ignore_clock_latency 7.0 -from [get_clocks clk_fast] -to $fast_to_safe_scan
  set_false_path -hold -from [get_clocks clk_fast] -to $fast_to_safe_scan
}
if {[llength $safe_to_core_scan] > 0 && $core_source ne "clk_safe"} {
  # scan_en is 0 here, so safe_stage2 never loads the synchronizer through its scan input.
  set_max_delay -ignore_clock_latency 7.0 -from [get_clocks clk_safe] -to $safe_to_core_scan
  set_false_path -hold -from [get_clocks clk_safe] -to $safe_to_core_scan
}

# Asynchronous resets
# rst_n clears the core, sample and mux domains at once and sys_rst_n the
# clk_sys side. Release reaches only the reset synchronizers and the mux's
# falling-edge stages, so the pins get no hold check and a bound of one
# clk_fast period.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports {rst_n sys_rst_n}]
set_false_path -hold -from [get_ports {rst_n sys_rst_n}]

# Crossings
# Every crossing below ends in a synchronizer, or in a register whose load
# follows from one. Each gets no hold check and a bound of 7.0 ns, under the
# shortest period of either clock, so that bits of a Gray pointer or a held
# word arrive within one cycle of one another.
set crossing_ns 7.0

# Configuration FIFO, clk_sys to clk_core
# The write pointer crosses in Gray code and the link request as a level.
set cfg_fifo_sync_core [get_pins {u_packet_port.u_cfg_fifo.g_pointer_sync*.u_write_pointer_sync.stages*/D u_packet_port.u_cfg_fifo.u_request_sync.stages*/D}]
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_sys] -to $cfg_fifo_sync_core
set_false_path -hold -from [get_clocks clk_sys] -to $cfg_fifo_sync_core

# The read pointer and the link phase return to clk_sys the same way.
set cfg_fifo_sync_sys [get_pins {u_packet_port.u_cfg_fifo.g_pointer_sync*.u_read_pointer_sync.stages*/D u_packet_port.u_cfg_fifo.g_phase_sync*.u_phase_sync.stages*/D}]
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_core] -to $cfg_fifo_sync_sys
set_false_path -hold -from [get_clocks clk_core] -to $cfg_fifo_sync_sys

# A stored word is read in clk_core only after the synchronized write pointer
# has passed it, so it is stable for at least two clk_core cycles.
set cfg_fifo_words [get_pins u_packet_port.u_cfg_fifo.memory*/CLK]
set_max_delay -ignore_clock_latency $crossing_ns -from $cfg_fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $cfg_fifo_words -to [get_clocks clk_core]

# Result FIFO, clk_core to clk_sys
# The write pointer crosses in Gray code and the link request as a level.
set res_fifo_sync_sys [get_pins {u_packet_port.u_res_fifo.g_pointer_sync*.u_write_pointer_sync.stages*/D u_packet_port.u_res_fifo.u_request_sync.stages*/D}]
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_core] -to $res_fifo_sync_sys
set_false_path -hold -from [get_clocks clk_core] -to $res_fifo_sync_sys

# The read pointer and the link phase return to clk_core the same way.
set res_fifo_sync_core [get_pins {u_packet_port.u_res_fifo.g_pointer_sync*.u_read_pointer_sync.stages*/D u_packet_port.u_res_fifo.g_phase_sync*.u_phase_sync.stages*/D}]
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_sys] -to $res_fifo_sync_core
set_false_path -hold -from [get_clocks clk_sys] -to $res_fifo_sync_core

# A stored word is read in clk_sys only after the synchronized write pointer
# has passed it, so it is stable for at least two clk_sys cycles. The output
# register and res_open load on the same pop.
set res_fifo_words [get_pins u_packet_port.u_res_fifo.memory*/CLK]
set_max_delay -ignore_clock_latency $crossing_ns -from $res_fifo_words -to [get_clocks clk_sys]
set_false_path -hold -from $res_fifo_words -to [get_clocks clk_sys]

# Slot strobe, clk_sys to clk_samp
# Each accepted strobe edge flips a clk_sys toggle, which a two-stage
# synchronizer and an edge detector take into clk_samp.
set strobe_sync [get_pins u_sample_input.u_toggle_sync.stages*/D]
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_sys] -to $strobe_sync
set_false_path -hold -from [get_clocks clk_sys] -to $strobe_sync

# The clk_sys reset state reaches the strobe receiver through its own
# synchronizer, so that no strobe counts while the stream side is in reset.
set sys_reset_sync [get_pins u_sample_input.u_sys_reset_sync.stages*/D]
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_sys] -to $sys_reset_sync
set_false_path -hold -from [get_clocks clk_sys] -to $sys_reset_sync

# Sample words, clk_samp to clk_core
# A word, its first flag and the capture end are held in clk_samp registers
# while a toggle announces them through a two-stage synchronizer.
set word_sync [get_pins u_sample_input.u_word_sync.stages*/D]
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks clk_samp] -to $word_sync
set_false_path -hold -from [get_clocks clk_samp] -to $word_sync

# clk_core loads the held word one cycle after the synchronized toggle, and
# the next word comes at least 16 clk_samp cycles later.
set word_register [get_pins {u_sample_input.transfer_data*/CLK u_sample_input.transfer_first*/CLK u_sample_input.transfer_last*/CLK}]
set_max_delay -ignore_clock_latency $crossing_ns -from $word_register -to [get_clocks clk_core]
set_false_path -hold -from $word_register -to [get_clocks clk_core]

# Clock mux select, clk_core to the falling-edge stages
# The rate-mode select and the other source's enable enter the first
# falling-edge stage of each source, which with the second forms a
# synchronizer. Only the stage of clk_core's own source sees a launch from
# the same source, the select from clk_core. It is bounded too, because the
# select changes while clk_core may come from either source; the mux test
# switches at random select times and checks every output phase.
if {$core_source eq "clk_fast"} {
  set other_source clk_safe
  set own_stage [get_pins u_clock_mux.fast_stage1*/D]
  set other_stage [get_pins u_clock_mux.safe_stage1*/D]
  set other_status_sync [get_pins u_sequencer.u_safe_sync.stages*/D]
} else {
  set other_source clk_fast
  set own_stage [get_pins u_clock_mux.safe_stage1*/D]
  set other_stage [get_pins u_clock_mux.fast_stage1*/D]
  set other_status_sync [get_pins u_sequencer.u_fast_sync.stages*/D]
}
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks [list clk_core $other_source]] -to $own_stage
set_false_path -hold -from [get_clocks [list clk_core $other_source]] -to $own_stage
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks [list clk_core $core_source]] -to $other_stage
set_false_path -hold -from [get_clocks [list clk_core $core_source]] -to $other_stage

# Clock mux status, back into clk_core
# The enables that the mux reports are synchronized in clk_core before the
# sequencer compares them with the rate mode. The enable of clk_core's own
# source is timed as an ordinary path.
set_max_delay -ignore_clock_latency $crossing_ns -from [get_clocks $other_source] -to $other_status_sync
set_false_path -hold -from [get_clocks $other_source] -to $other_status_sync
