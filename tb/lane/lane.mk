# LANE TESTBENCH
# The directed protocol tests at the ports of dsc_lane, built in Verilator with sign-off's options.
# LANE_BENCH_RTL and LANE_BENCH_TB select other sources, such as the late change's copy.
LANE_BENCH_DIR     ?= build/lane_bench
LANE_BENCH_RTL     ?= rtl
LANE_BENCH_TB      ?= tb/lane
LANE_BENCH_THREADS ?= 3
LANE_BENCH_TESTS   ?= fill_against_refill reservation short_write resident_after_commit odd_neighbor \
                      reads_against_commits commits_wait_drain

# $(call lane_bench_build,RTL FOLDER,BENCH FOLDER,OUTPUT FOLDER,TOP,EXTRA FILES)
lane_bench_build = mkdir -p $(3) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique -j $(LANE_BENCH_THREADS) --Mdir $(3)/obj \
  --top-module $(4) -o lane_bench -I$(2) tests/cells/ICGx1_ASAP7_75t_L.v $(1)/common/dsc_clock_gate.sv \
  $(1)/common/dsc_sram_256x64.sv $(1)/macros/fakeram_256x64.sv $(1)/lane/*.sv model/dsc_model_pkg.sv \
  $(2)/dsc_lane_fabric_agent.sv $(2)/dsc_lane_tb.sv $(5) > $(3)/build.log 2>&1 \
  || { tail -20 $(3)/build.log; exit 1; }

# $(call lane_bench_run,OUTPUT FOLDER,TEST) passes on exit 0 and BENCH PASS with no BENCH FAIL.
lane_bench_run = $(1)/obj/lane_bench +test=$(2) > $(1)/$(2).log 2>&1 \
  && grep -q '^BENCH PASS' $(1)/$(2).log && ! grep -q 'BENCH FAIL' $(1)/$(2).log

lane_bench_summary = -E '^[a-z_ ]+[0-9]*: .*(old word|back-to-back|ahead of MOVED|took at most|low for|stalled|met a pending)'

lane-bench:
	@$(call lane_bench_build,$(LANE_BENCH_RTL),$(LANE_BENCH_TB),$(LANE_BENCH_DIR),dsc_lane_tb)
	@failed=0; for test in $(LANE_BENCH_TESTS); do \
	  start=$$(date +%s%N); \
	  if $(call lane_bench_run,$(LANE_BENCH_DIR),$$test); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$test: $$verdict in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	  grep -h $(lane_bench_summary) $(LANE_BENCH_DIR)/$$test.log; \
	  grep -h 'BENCH FAIL' $(LANE_BENCH_DIR)/$$test.log | head -3; \
	done; test $$failed -eq 0

# FAULTS
# Each test must fail with its fault planted in a copy of rtl/ under build/lane_bench/faults.
LANE_BENCH_FAULTS ?= fill_last:fill_against_refill unreserved:reservation end_early:short_write \
                     commit_word:resident_after_commit odd_commit_lost:odd_neighbor \
                     slow_reads:reads_against_commits space_late:commits_wait_drain

lane-bench-faults:
	@missed=0; for pair in $(LANE_BENCH_FAULTS); do \
	  fault=$${pair%%:*}; test=$${pair##*:}; folder=$(LANE_BENCH_DIR)/faults/$$fault; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ \
	    && patch -s -d $$folder -p1 < tb/lane/faults/$$fault.patch || exit 1; \
	  $(call lane_bench_build,$$folder/rtl,tb/lane,$$folder,dsc_lane_tb); \
	  if $(call lane_bench_run,$$folder,$$test); then \
	    echo "$$test with $$fault: passed, the fault was missed"; missed=1; \
	  else \
	    echo "$$test with $$fault: failed as it must"; grep -h -m 2 'BENCH FAIL' $$folder/$$test.log; \
	  fi; \
	done; test $$missed -eq 0

# LATE CHANGE
# The read-after-write test comes with the late change's patches. Its bench lets END retire with
# commits pending, so that reads meet them inside the lane, and watches the order of reads and
# commits. It must fail on the frozen RTL and pass on the patched RTL.
LANE_HOLD_DIR = $(LANE_BENCH_DIR)/read_after_write

lane-read-after-write: eco-source
	@for rtl in rtl $(ECO_SOURCE)/rtl; do \
	  folder=$(LANE_HOLD_DIR)/$$(echo $$rtl | tr / _); \
	  $(call lane_bench_build,$$rtl,$(ECO_SOURCE)/tb/lane,$$folder,dsc_lane_hold_tb,$(ECO_SOURCE)/tb/lane/dsc_lane_hold_tb.sv); \
	done
	@frozen=$(LANE_HOLD_DIR)/rtl; patched=$(LANE_HOLD_DIR)/$$(echo $(ECO_SOURCE)/rtl | tr / _); status=0; \
	if $(call lane_bench_run,$$frozen,read_after_write); then \
	  echo "read_after_write on the frozen RTL: passed, but the frozen RTL has no hold"; status=1; \
	else \
	  echo "read_after_write on the frozen RTL: failed as it must"; grep -h -m 3 'BENCH FAIL' $$frozen/read_after_write.log; \
	fi; \
	if $(call lane_bench_run,$$patched,read_after_write); then \
	  echo "read_after_write on the patched RTL: passed"; \
	else \
	  echo "read_after_write on the patched RTL: failed"; grep -h -m 5 'BENCH FAIL' $$patched/read_after_write.log; status=1; \
	fi; \
	grep -h $(lane_bench_summary) $$frozen/read_after_write.log $$patched/read_after_write.log; \
	test $$status -eq 0

.PHONY: lane-bench lane-bench-faults lane-read-after-write
