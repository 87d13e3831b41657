#!/usr/bin/env bash
# =============================================================================
# eqcheck.sh : eqcheck of a gatesyn or laypnr netlist against its RTL
# =============================================================================

set -euo pipefail

design=${1:?usage: tools/eqcheck.sh DESIGN [SYNTH_DIR]}
synth_dir=${2:-build/synth/$design}
netlist=${EQCHECK_NETLIST:-$synth_dir/synth.v}
work_dir=${EQCHECK_WORK:-$synth_dir/eqcheck}
clocks=${EQCHECK_CLOCKS:-clk}
constants=${EQCHECK_CONSTANTS:-scan_en: 0}
removed_ports=${EQCHECK_REMOVE_PORTS:-}
extra_liberty=${EQCHECK_LIBERTY:-}
rtl_files=${EQCHECK_RTL:-}
wall_seconds=${EQCHECK_WALL_S:-3600}
threads=${NUM_CORES:-4}

for file in "$netlist" "$synth_dir"/{ref.v,ref.v.boxes,liberty.txt,stages/hints.lec} $extra_liberty; do
    if [[ ! -e $file ]]; then
        echo "eqcheck.sh: $file is missing; run synthesis or the layout first" >&2
        exit 5
    fi
done
if [[ -n $removed_ports && -z $rtl_files ]]; then
    echo "eqcheck.sh: EQCHECK_REMOVE_PORTS needs the RTL in EQCHECK_RTL" >&2
    exit 5
fi

# ---- Work folder ------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one level below.
work=$(realpath -m "$work_dir")
candidate=in/$(basename "$netlist")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/$candidate"
cp -r "$synth_dir/stages" "$work/in/stages"

liberty_files=$(sed '/^$/d' "$synth_dir/liberty.txt"; printf '%s\n' $extra_liberty)
libraries=$(sed -e '/^$/d' -e "s/.*/'&'/" <<< "$liberty_files" | paste -sd, -)
clock_list=$(printf "'%s'," $clocks)
clock_rule=""
if [[ $(wc -w <<< "$clocks") -gt 1 ]]; then
    clock_rule="control_rule: off"
fi

# ---- Reference --------------------------------------------------------------

# A port that the layout drives and the RTL ties off (the scan outputs) is
# taken off both sides. The reference is then read again from the RTL, and
# the netlist copy keeps the port's net as an internal wire.
if [[ -z $removed_ports ]]; then
    cp "$synth_dir/ref.v" "$synth_dir/ref.v.boxes" "$work/in/"
else
    ref_options=()
    while read -r library; do
        ref_options+=(--lib "$library")
    done < <(sed '/^$/d' "$synth_dir/liberty.txt")
    for port in $removed_ports; do
        ref_options+=(--remove-port "$port")
    done
    gatesyn ref --top "$design" "${ref_options[@]}" --threads "$threads" \
        -o "$work/in/ref.v" --findings "$work/ref.findings" $rtl_files > "$work/ref.log" 2>&1 \
        || { tail -5 "$work/ref.log"; exit 5; }

    for port in $removed_ports; do
        if ! grep -Eq "^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?$port\s*;" "$work/$candidate"; then
            echo "eqcheck.sh: $netlist has no output $port" >&2
            exit 5
        fi
        PORT=$port perl -0777 -i -pe '
            my $port = $ENV{PORT};
            s{^(module\s+\S+\s*\()(.*?)(\);)}{
                my ($head, $list, $tail) = ($1, $2, $3);
                $head . join(",\n    ", grep { $_ ne $port } map { s/^\s+|\s+$//gr } split /,/, $list) . $tail
            }mse;
            s{^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+\Q$port\E\s*;}{$1wire$2 $port;}m;
        ' "$work/$candidate"
        if grep -Eq "^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?$port\s*;" "$work/$candidate"; then
            echo "eqcheck.sh: output $port could not be taken off the netlist copy" >&2
            exit 5
        fi
    done
fi

# ---- Job --------------------------------------------------------------------

# Scan enable (and the top's test mode) are held off, so the clock gates'
# test input and the scan paths are proved in the functional mode only. With
# several clocks the control rule is off, which leaves glitches unchecked.
# no_guess refuses a cell that no library defines, such as a tap, where the
# check would otherwise drop it and still pass.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$candidate', 'in/ref.v.boxes']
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
no_guess: true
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
echo "eqcheck.sh: $design $(basename "$netlist") exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
exit $status
