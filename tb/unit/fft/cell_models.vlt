`verilator_config
// the cell models are not the project's RTL
lint_off -file "*/sim/ecp5/*"
lint_off -file "sim/ecp5/*"
