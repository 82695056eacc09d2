set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(din\[0\])" {1e+07 0.5}
set "::so::activity(din\[1\])" {2e+06 0.1}
set "::so::activity(clkbuf_0_clk.X)" {2e+08 0.5}
set "::so::activity(clkbuf_leaf_0_clk.X)" {2e+08 0.5}
set "::so::activity(clkbuf_leaf_1_clk.X)" {2e+08 0.5}
set "::so::activity(clkbuf_leaf_2_clk.X)" {2e+08 0.5}
set "::so::activity(u_beta_gate.u_cell.GCLK)" {2e+07 0.05}
set "::so::activity(u_alpha.count\[0\]\$_DFF_P_.Q)" {5e+07 0.5}
set "::so::activity(u_alpha.count\[1\]\$_DFF_P_.Q)" {2.5e+07 0.5}
set "::so::activity(u_alpha.count\[2\]\$_DFF_P_.Q)" {0 0}
set "::so::activity(u_beta.held\$_DFF_P_.Q)" {1e+06 0.3}
set "::so::activity(_1_.Y)" {5e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
