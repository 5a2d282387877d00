# QUEUE DEPTHS
# The top-level testbench at QUEUE_DEPTH 2 and 8, outside sign-off, whose bench may not override
# parameters. Each depth builds from a copy of the lane with its default depth changed, and runs
# every run of both designs' benches with +queue_depth set to match. The workload's figure is
# recorded at each depth, and from depth 4 up it must reach the specification's 16.00.
BENCH_DEPTHS     ?= 2 8
BENCH_DEPTH_DIR  ?= build/top_bench/depths
BENCH_DEPTH_JOBS ?= 4

BENCH_DEPTH_RTL = $(filter-out rtl/lane/dsc_lane.sv,$(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/spine/*.sv)) \
  $(wildcard rtl/macros/*.sv) tests/cells/ICGx1_ASAP7_75t_L.v
BENCH_DEPTH_JSON = python3 -c 'import json, sys; designs = [json.load(open(name)) for name in ("designs/dsc_core.json", "designs/dsc_lane.json")]; print(eval(sys.argv[1]))'

# The simulation is compiled without optimization. It builds in under a minute where -O1 took
# four, and the twelve runs still finish in about 20 s on four jobs.
BENCH_DEPTH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" -j $(BENCH_DEPTH_JOBS) --top-module dsc_tb -o bench -Itb

bench-depths:
	@status=0; \
	for depth in $(BENCH_DEPTHS); do \
	  $(MAKE) --no-print-directory bench-depth-$$depth || status=1; \
	done; \
	cat $(foreach depth,$(BENCH_DEPTHS),$(BENCH_DEPTH_DIR)/$(depth)/summary.txt) > $(BENCH_DEPTH_DIR)/summary.txt \
	  || status=1; \
	echo "BENCH DEPTHS $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) ($(BENCH_DEPTH_DIR)/summary.txt)"; \
	exit $$status

bench-depth-%:
	@rm -rf $(BENCH_DEPTH_DIR)/$* && mkdir -p $(BENCH_DEPTH_DIR)/$*

# LANE COPY AND BUILD
	sed 's/^  parameter int QUEUE_DEPTH = 4$$/  parameter int QUEUE_DEPTH = $*/' rtl/lane/dsc_lane.sv \
	  > $(BENCH_DEPTH_DIR)/$*/dsc_lane.sv
	grep -qx '  parameter int QUEUE_DEPTH = $*' $(BENCH_DEPTH_DIR)/$*/dsc_lane.sv
	$(BENCH_DEPTH_VERILATOR) --Mdir $(BENCH_DEPTH_DIR)/$*/obj $(BENCH_DEPTH_DIR)/$*/dsc_lane.sv $(BENCH_DEPTH_RTL) \
	  $$($(BENCH_DEPTH_JSON) '" ".join(designs[0]["bench"]["files"])') \
	  > $(BENCH_DEPTH_DIR)/$*/build.log 2>&1 || { tail -20 $(BENCH_DEPTH_DIR)/$*/build.log; exit 1; }

# RUNS, FOUR AT A TIME
	$(BENCH_DEPTH_JSON) '"\n".join(dict.fromkeys(run for design in designs for run in design["bench"]["plusargs"]))' \
	  > $(BENCH_DEPTH_DIR)/$*/runs.txt
	$(BENCH_DEPTH_JSON) 'designs[0]["clocks"][0]["period_ns"]' > $(BENCH_DEPTH_DIR)/$*/period.txt
	@tr '\n' '\0' < $(BENCH_DEPTH_DIR)/$*/runs.txt | xargs -0 -n 1 -P $(BENCH_DEPTH_JOBS) sh -c ' \
	  name=$$(echo "$$1" | sed "s/^+//; s/ +/,/g"); log=$(BENCH_DEPTH_DIR)/$*/$$name.log; start=$$(date +%s%N); \
	  $(BENCH_DEPTH_DIR)/$*/obj/bench $$1 +queue_depth=$* +period_ns=$$(cat $(BENCH_DEPTH_DIR)/$*/period.txt) \
	    > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=FAIL; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q -e "BENCH FAIL" -e "^%Error" $$log; then \
	    verdict=PASS; \
	  fi; \
	  echo "QUEUE_DEPTH $* $$verdict $$name $$((milliseconds / 1000)).$$((milliseconds % 1000 / 100)) s" \
	    > $(BENCH_DEPTH_DIR)/$*/$$name.result' run

# VERDICT AND FIGURE
	@status=0; summary=$(BENCH_DEPTH_DIR)/$*/summary.txt; : > $$summary; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed "s/^+//; s/ +/,/g"); \
	  if [ -s $(BENCH_DEPTH_DIR)/$*/$$name.result ]; then cat $(BENCH_DEPTH_DIR)/$*/$$name.result >> $$summary; \
	  else echo "QUEUE_DEPTH $* FAIL $$name (no result)" >> $$summary; fi; \
	done < $(BENCH_DEPTH_DIR)/$*/runs.txt; \
	grep -q " FAIL " $$summary && status=1; \
	figure=$$(sed -n 's/^FIGURE macs_per_cycle \([0-9.]*\)$$/\1/p' $(BENCH_DEPTH_DIR)/$*/test=workload.log 2>/dev/null | tail -1); \
	if [ -z "$$figure" ]; then \
	  echo "QUEUE_DEPTH $* FAIL no FIGURE macs_per_cycle in test=workload.log" >> $$summary; status=1; \
	elif [ $* -ge 4 ] && awk "BEGIN { exit !($$figure < 16.00) }"; then \
	  echo "QUEUE_DEPTH $* FAIL FIGURE macs_per_cycle $$figure, below 16.00" >> $$summary; status=1; \
	else \
	  echo "QUEUE_DEPTH $* FIGURE macs_per_cycle $$figure" >> $$summary; \
	fi; \
	cat $$summary; exit $$status

.PHONY: bench-depths
