#!/usr/bin/env bash
# =============================================================================
# eqcheck.sh : eqcheck of a gatesyn netlist against its RTL
# =============================================================================

set -euo pipefail

design=${1:?usage: tools/eqcheck.sh DESIGN [SYNTH_DIR]}
synth_dir=${2:-build/synth/$design}
clocks=${EQCHECK_CLOCKS:-clk}
constants=${EQCHECK_CONSTANTS:-scan_en: 0}
wall_seconds=${EQCHECK_WALL_S:-3600}
threads=${NUM_CORES:-4}

for file in synth.v ref.v ref.v.boxes liberty.txt stages/hints.lec; do
    if [[ ! -e $synth_dir/$file ]]; then
        echo "eqcheck.sh: $synth_dir/$file is missing; run synthesis first" >&2
        exit 5
    fi
done

# ---- Work folder ------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
work=$(realpath -m "$synth_dir/eqcheck")
rm -rf "$work"
mkdir -p "$work/in"
cp "$synth_dir/synth.v" "$synth_dir/ref.v" "$synth_dir/ref.v.boxes" "$work/in/"
cp -r "$synth_dir/stages" "$work/in/stages"

libraries=$(sed -e '/^$/d' -e "s/.*/'&'/" "$synth_dir/liberty.txt" | paste -sd, -)
clock_list=$(printf "'%s'," $clocks)
clock_rule=""
if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
    clock_rule="control_rule: off"
fi

# ---- Job --------------------------------------------------------------------

# Scan enable (and the top's test mode) are held off, so the clock gates'
# test input and the scan paths are proved in the functional mode only. With
# several clocks the control rule is off, which leaves glitches unchecked.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%,}]
constants: {$constants}
$clock_rule
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
echo "eqcheck.sh: $design exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
exit $status
