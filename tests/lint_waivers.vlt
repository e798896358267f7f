`verilator_config

// The kit's cell models are read only for the cells that the RTL instantiates.
lint_off -file "*/asap7sc7p5t_*.v"
