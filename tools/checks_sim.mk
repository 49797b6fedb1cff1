# Simulator command lines of the project's own checks

POPPY ?= poppy

# Both in four states, the netlist with the cell timing off
RESET_X_SIM ?= $(POPPY) sim --threads $(THREADS) -f {files} --top {top}
SCAN_SHIFT_SIM ?= $(POPPY) sim -nospecify --threads $(THREADS) -f {files} --top {top}

# The kit's RVT models, which the netlist's L and SL cells are mapped onto
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
