`verilator_config
lint_off -file "*/RM_IHPSG13_1P_*"
