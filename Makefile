TOOLS_DIR = tools
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/checks.mk
include flow/dsc_lane.mk
include flow/dsc_core.mk
include flow/checks.mk
include tb/bench.mk
include tb/lane/lane.mk
include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk

# FUNCTION
# Design, testbench, coverage and mutant checks of both levels; the lane is
# tested where it stands in the top. Coverage runs here since RTL freeze.
function-lane:
	signoff run signoff/dsc_lane.toml --only lock,design,bench,coverage,mutants --out build/ci/lane_function -j $(FLOW_THREADS)

function-core:
	signoff run signoff/dsc_core.toml --only lock,design,bench,coverage,mutants --out build/ci/core_function -j $(FLOW_THREADS)

fabric-latency:
	python3 scripts/fabric_latency.py --threads $(FLOW_THREADS)

# PROTOCOL MODELS
# Outside continuous integration: needs the Murphi compiler.
model:
	$(MAKE) -C model/protocol

# README PICTURES
# The placed top, drawn at 0.25 um a pixel, and the routed lane that
# lane-final draws, each scaled to 860 pixels wide and committed as
# doc/images/dsc_core.png and doc/images/dsc_lane.png.
readme-picture: core-picture lane-final
	mkdir -p doc/images
	convert $(CORE_PICTURES)/dsc_core_placed.png -resize 860x doc/images/dsc_core.png
	convert $(LANE_PICTURES)/final.png -resize 860x doc/images/dsc_lane.png

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the lane to GDS and its views, the lane's whole run, the top on those
# views, the top's whole run, then the late change: the patch on the signed-off lane's database
# with its placement and clock tree held, its whole run, the top's GDS merged again on it and the
# top's whole run on its views. Then the project's own checks on both designs and the hand-off folders. Outside
# continuous integration; one whole run at a time. Each run writes its figures to
# runs/signoff.csv; SIGNOFF_RECORD= compares them with the committed figures instead, which
# shows that a rebuild repeats them, and SIGNOFF_RECORD=--release runs each configuration with
# the release bars, which compare the figures with the committed record too and allow nothing
# open. SIGNOFF_RUN_NAME names the run in the hand-off manifests.
SIGNOFF_RECORD ?= --record
SIGNOFF_RUN_NAME ?= signoff-9

signoff:
	$(MAKE) --no-print-directory lane-final
	$(MAKE) --no-print-directory lane-abstract LANE_ABSTRACT_STAGE=6_final
	signoff run signoff/dsc_lane.toml --out build/signoff/dsc_lane $(SIGNOFF_RECORD) -j $(FLOW_THREADS)
	$(MAKE) --no-print-directory core-final core-sources-check LANE_ABSTRACT_STAGE=6_final
	signoff run signoff/dsc_core.toml --out build/signoff/dsc_core $(SIGNOFF_RECORD) -j $(FLOW_THREADS)
	$(MAKE) --no-print-directory lane-eco
	signoff run signoff/dsc_lane_eco.toml --out build/signoff/dsc_lane_eco $(SIGNOFF_RECORD) -j $(FLOW_THREADS)
	$(MAKE) --no-print-directory core-eco LANE_ABSTRACT_STAGE=6_final
	signoff run signoff/dsc_core_eco.toml --out build/signoff/dsc_core_eco $(SIGNOFF_RECORD) -j $(FLOW_THREADS)
	$(MAKE) --no-print-directory core-flat-timing core-flat-timing-fault checks checks-scan-core checks-ir checks-faults fabric-latency core-pin-order \
	  LANE_ABSTRACT_STAGE=6_final CHECK_LANE_NETLIST=build/dsc_lane/final/dsc_lane.v CHECK_CORE_DEF=build/dsc_core/final/dsc_core.def
	$(MAKE) --no-print-directory eco-flat-timing eco-checks lane-read-after-write LANE_ABSTRACT_STAGE=6_final
	$(MAKE) --no-print-directory eco-read-grant
	$(MAKE) --no-print-directory handoff handoff-eco LANE_ABSTRACT_STAGE=6_final HANDOFF_RUN=$(SIGNOFF_RUN_NAME) HANDOFF_ECO_RUN=$(SIGNOFF_RUN_NAME)

# CONTINUOUS INTEGRATION
ci: function-lane function-core fabric-latency lane-ci core-early

.PHONY: function-lane function-core fabric-latency model readme-picture signoff ci
