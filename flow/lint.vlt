`verilator_config
// primitive declarations for synthesis only, linted by their users
lint_off -file "*/flow/ecp5_blackbox.sv"
lint_off -file "flow/ecp5_blackbox.sv"
// write_ready and release_ready are three-copy vectors; each copy reads its own bit and drives a
// registered valid, so the circle verilator sees is at vector granularity only
lint_off -rule UNOPTFLAT -file "*nic_packetizer_copy.sv" -match "*write_ready*"
lint_off -rule UNOPTFLAT -file "*nic_packetizer_copy.sv" -match "*release_ready*"
