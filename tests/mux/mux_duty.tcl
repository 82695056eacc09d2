# Clock mux duty distortion

set corner $::env(MUX_CORNER)
set limit 0.071

# Load the netlist at one corner
read_liberty $::env(MUX_LIB)
read_verilog $::env(MUX_NETLIST)
link_design mux_top
read_sdc $::env(MUX_SDC)
set_propagated_clock [all_clocks]

# Sum the input capacitance of library pins named cell/pin
proc pin_load {lib_pins} {
    set total 0.0
    foreach lib_pin $lib_pins {
        set total [expr {$total + [get_property [get_lib_pins */$lib_pin] capacitance]}]
    }
    return $total
}

# Replace the SDC's loads with the routed ones. Each line holds a driver pin,
# its net's extracted capacitance and resistance, and the routed load pins.
# Routed load pins beyond those that the net has here are added as wire load,
# and a port counts as none. The resistance is left out because it is small
# against the gates' drive. A clock pin's wire (port/NAME) is lumped at the
# pin's driving cell, which gives the first test mux about the input slew
# that the routed top's timing gives it (0.25 ns at the slow corner).
# A cell line names a gate's routed cell, which must be the one here.
if {[info exists ::env(MUX_LOADS)] && $::env(MUX_LOADS) ne ""} {
    set load_file [open $::env(MUX_LOADS)]
    foreach line [split [read $load_file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[lindex $line 0] eq "cell"} {
            set here [get_property [get_cells [lindex $line 1]] ref_name]
            if {$here ne [lindex $line 2]} {
                puts "MUX cell [lindex $line 1] is [lindex $line 2] in the layout and $here here"
                puts "MUX duty distortion $corner FAIL"
                exit 1
            }
            continue
        }
        if {[string match port/* [lindex $line 0]]} {
            set net [get_nets [string range [lindex $line 0] 5 end]]
        } else {
            set net [get_nets -of_objects [get_pins [lindex $line 0]]]
        }
        set own {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            lappend own [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
        }
        set extra [expr {[pin_load [lrange $line 3 end]] - [pin_load $own]}]
        set load [expr {[lindex $line 1] + max(0.0, $extra)}]
        set port [get_ports -quiet [get_full_name $net]]
        if {[llength $port]} {
            set_load $load $port
        } else {
            set_load $load $net
        }
        puts [format "MUX load %s %s %s pF" $corner [get_full_name $net] [format %.5f $load]]
    }
    close $load_file
}

# Write the delays for simulation
write_sdf -digits 4 $::env(MUX_SDF)
puts "MUX sdf $corner $::env(MUX_SDF)"

# Find the output pin of one gate
proc output_pin {cell} {
    return [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
}

# Take the delay from one clk_fast edge at the pin to clk_core_root
proc edge_delay {edge} {
    set paths [find_timing_paths -unconstrained -${edge}_from [get_ports clk_fast] \
        -through [output_pin u_scan_mux_fast.u_gate_out] \
        -through [output_pin u_clock_mux.u_gate_fast] \
        -through [output_pin u_clock_mux.u_gate_out] \
        -through [output_pin u_scan_mux_core.u_gate_out] \
        -to [get_ports clk_core_root]]
    if {[llength $paths] != 1} {
        puts "MUX no $edge path from clk_fast to clk_core_root"
        exit 1
    }
    set points [get_property [lindex $paths 0] points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    return [expr {$end - $start}]
}

# Report each arc of both paths
report_checks -unconstrained -rise_from [get_ports clk_fast] -through [output_pin u_clock_mux.u_gate_fast] \
    -to [get_ports clk_core_root] -fields {slew cap} -digits 4
report_checks -unconstrained -fall_from [get_ports clk_fast] -through [output_pin u_clock_mux.u_gate_fast] \
    -to [get_ports clk_core_root] -fields {slew cap} -digits 4

# Compare rise and fall
set rise [edge_delay rise]
set fall [edge_delay fall]
set distortion [expr {abs($fall - $rise)}]
puts [format "MUX path delay %s rise ns %.4f fall ns %.4f" $corner $rise $fall]
puts [format "MUX duty distortion %s ns %.4f (limit %.3f)" $corner $distortion $limit]

# Show how the distortion follows the chip's drive at the pin, unjudged
foreach drive {sg13g2_buf_1 sg13g2_buf_16} {
    set_driving_cell -lib_cell $drive -pin X [get_ports clk_fast]
    puts [format "MUX duty distortion %s with clk_fast driven by %s ns %.4f" $corner $drive \
        [expr {abs([edge_delay fall] - [edge_delay rise])}]]
}

if {$distortion > $limit} {
    puts "MUX duty distortion $corner FAIL"
    exit 1
}
puts "MUX duty distortion $corner PASS"
exit 0
