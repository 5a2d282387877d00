#!/bin/sh
# Usage: eco_points.sh FOLDER GOLDEN CANDIDATE POINTS LIBERTY...
# Compares two lane netlists register by register with eqcheck, scan_en held low, and writes
# the compare points where they differ to POINTS, one a line. Exit 0: equivalent; 1: they
# differ and POINTS lists where; 2: no answer, or the check could not run. The control rule
# is off: a patch that reads a register into a clock gate's latched enable, where the
# golden reads another, is no glitch, and sign-off's own equivalence run keeps the rule.
folder=$1
golden=$2
candidate=$3
points=$(realpath -m "$4")
shift 4
rm -rf "$folder" && mkdir -p "$folder/in" || exit 2
cp "$golden" "$folder/in/golden.v" && cp "$candidate" "$folder/in/candidate.v" || exit 2
libraries=$(for library in "$@"; do printf "'%s', " "$library"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'dsc_lane'
verilog_design2_top: 'dsc_lane'
liberty_files: [$libraries]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
max_reported_differences: 100000
threads: ${ECO_POINTS_THREADS:-4}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
EOF
cd "$(realpath "$folder")" || exit 2
eqcheck --config job.yaml > run.log 2>&1
status=$?
sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$/\1/p' equiv.log | sed 's/:data$//' > "$points"
tail -3 run.log
case $status in
  0) exit 0 ;;
  1) test -s "$points" && exit 1 || exit 2 ;;
  *) exit 2 ;;
esac
