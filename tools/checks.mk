# PROJECT CHECKS
# The scan shift and reset scripts fill in {files} (a file list) and {top}.
CHECK_THREADS ?= 3
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {files} --top {top}

# A placed netlist carries no delays, so the cell models' timing checks stay off.
CHECK_GATE_SIM = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {files} --top {top}

# Layout databases are read by the router that wrote them.
CHECK_LAYOUT_RUN = $(PNR_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit
