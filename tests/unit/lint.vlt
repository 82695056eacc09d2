`verilator_config
lint_off -file "*/RM_IHPSG13_1P_*"
lint_off -file "*/sg13g2_*"
