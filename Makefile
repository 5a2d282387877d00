TOOLS_DIR = tools
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/dsc_lane.mk
include flow/dsc_core.mk
