# ECO PROOF
# $(ECO_PROVE) LIBERTY... is the command that the ECO's patch script calls to prove the
# patched lane netlist against the patched synthesis, register by register; the script fills
# in {folder}, {golden}, {candidate} and {points}. See eco_points.sh for its exit codes.
ECO_PROVE = ECO_POINTS_THREADS=$(FLOW_THREADS) sh $(TOOLS_DIR)/eco_points.sh {folder} {golden} {candidate} {points}

# SYNTHESIS WITH KEPT BORDERS
# $(SYNTH_BORDERS_RUN) synthesizes as tools/synth.tcl does, but keeps the modules of
# SYNTH_KEEP_PORTS with their ports and writes the netlist with its modules, so that the late
# change finds the read grant and the commit unit's compare at their borders.
# $(SYNTH_GROUP_RUN) synthesizes a block of logic without registers (SYNTH_TOP, SYNTH_FILES,
# SYNTH_SDC with a virtual clock and the delays at its ports), for the group of cells that the
# late change adds.
SYNTH_BORDERS_RUN = gatesyn $(TOOLS_DIR)/synth_borders.tcl
SYNTH_GROUP_RUN = gatesyn $(TOOLS_DIR)/synth_group.tcl
