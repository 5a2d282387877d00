# ECO PROOF
# $(ECO_PROVE) LIBERTY... is the command that the ECO's patch script calls to prove the
# patched lane netlist against the patched synthesis, register by register; the script fills
# in {folder}, {golden}, {candidate} and {points}. See eco_points.sh for its exit codes.
ECO_PROVE = ECO_POINTS_THREADS=$(FLOW_THREADS) sh $(TOOLS_DIR)/eco_points.sh {folder} {golden} {candidate} {points}
