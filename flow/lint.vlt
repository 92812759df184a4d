`verilator_config
// primitive declarations for synthesis only, linted by their users
lint_off -file "*/flow/ecp5_blackbox.sv"
lint_off -file "flow/ecp5_blackbox.sv"
