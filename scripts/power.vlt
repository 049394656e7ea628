`verilator_config
lint_off
