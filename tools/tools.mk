# SYNTHESIS
# tools/synth.tcl takes its inputs from the environment (see README.rst).
SYNTH_RUN = gatesyn $(TOOLS_DIR)/synth.tcl

# $(call synth_log_check,LOG) prints the size and timing estimate and the
# self-check, and fails on a constraint line that synthesis could not apply.
synth_log_check = grep -E 'FLOW-040|PROOF-001' $(1) && ! grep -H -E '\[SDC-[0-9]+\]' $(1)

# PLACE AND ROUTE
# The layout flow runs the stock flow scripts on this executable, and the
# project's own layout scripts run on it too.
PNR_EXE := /usr/local/bin/laypnr
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Settings of the layout tool's own that the top's placement hook sources.
LAYOUT_TOOL_SETTINGS = $(CURDIR)/$(TOOLS_DIR)/layout_settings.tcl

# $(call pnr_cts_args,BUFFERS,SKEW) gives the clock tree options. The tree
# builder trades skew for slack unless -max_skew bounds it (ps).
pnr_cts_args = -sink_clustering_enable -repair_clock_nets -buf_list {$(1)} -max_skew $(2)

# $(call pnr_log_check,LOGS) fails on a constraint that matched nothing and
# on any error in the layout logs.
pnr_log_check = ! grep -H -E 'STA-[0-9]+\].*not found|\[ERROR' $(1)

# EQUIVALENCE
# $(call equiv_check,FOLDER,TOP,RTL FILES,PARAMETERS,REMOVED OUTPUTS,NETLIST,LIBERTY,STAGES,CONSTANTS)
# The checker refuses links and inputs in its own folder, so it runs in the
# real path of FOLDER with every input copied into FOLDER/in. Only exit 0
# is a pass; 2 (no answer) fails like 1.
define equiv_check
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) $(foreach lib,$(7),--lib $(lib)) $(foreach param,$(4),-G $(param)) \
	  $(foreach port,$(5),--remove-port $(port)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	cp $(6) $(1)/in/netlist.v
	cp -r $(8) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(7),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(9)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "equivalence exit $$status"; test $$status -eq 0
endef
comma := ,
empty :=
space := $(empty) $(empty)

# SIMULATION
SIM_RUN = poppy sim
