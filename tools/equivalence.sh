#!/usr/bin/env bash
set -euo pipefail

# a fault of this script must not read as exit 1, which eqcheck gives for not equivalent
trap 'exit 5' ERR

netlist=$1
stages=$2
folder=$(realpath -m "$3")
shift 3

# eqcheck refuses paths through a link and inputs in its own folder, so
# everything it reads is copied one folder below the real working folder
inputs=$folder/inputs
rm -rf "$inputs" "$folder/job.yaml" "$folder/report.json" "$folder"/*.log "$folder/summary.txt"
mkdir -p "$inputs/stages"
cp "$stages"/* "$inputs/stages/"
cp "$netlist" "$inputs/netlist.v"

# reference
options=()
for lib in $LIBERTY; do options+=(--lib "$lib"); done
for port in ${SCAN_PORTS:-}; do options+=(--remove-port "$port"); done
if ! gatesyn ref --top "$TOP" "${options[@]}" -o "$inputs/ref.v" --findings "$inputs/ref.findings" "$@" \
        > "$folder/reference.log" 2>&1; then
    tail -20 "$folder/reference.log"
    exit 5
fi

# netlist without the scan outputs
for port in ${SCAN_PORTS:-}; do
    PORT=$port perl -0pi -e '
        my $port = quotemeta $ENV{PORT};
        /\A(.*?\);)/s or die "no module header\n";
        my $header = $1;
        my $length = length $header;
        $header =~ s/\s*\b$port\b\s*,|,\s*\b$port\b(?=\s*\))// or die "$ENV{PORT} is no port of the netlist\n";
        substr($_, 0, $length) = $header;
        s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?$port\s*;)/$1wire$2/m or die "$ENV{PORT} is no output of the netlist\n";
    ' "$inputs/netlist.v"
done

# job
# the RTL reads low_key and high_key past their end, which the reference holds as x, so x is a
# don't care; the glitch and crossing rule needs a single clock and is off
liberty_list=$(printf "'%s', " $LIBERTY)
clock_list=$(printf "'%s', " $CLOCKS)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/netlist.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: ${GOLDEN_X:-dont_care}
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
budget_rss_gb: $BUDGET_GB
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ -n "${CONSTANTS:-}" ]; then
    echo "constants: {$CONSTANTS}" >> "$folder/job.yaml"
fi
# further keys of the job, one a line, for trials of the proof's settings (the copied clock gates of the designed
# clock tree, tools/logs/equivalence.txt)
if [ -n "${JOB_EXTRA:-}" ]; then
    printf '%s\n' "$JOB_EXTRA" >> "$folder/job.yaml"
fi

# proof
status=0
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
rm -rf "$inputs/stages"
grep 'Verdict:' "$folder/run.log" || tail -20 "$folder/run.log"

if [ -f "$folder/report.json" ]; then
    python3 - "$folder/report.json" "$netlist" > "$folder/summary.txt" <<'EOF'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
resources = report.get("resources") or {}
comparison = report.get("comparison") or {}
print(f"netlist {sys.argv[2]}")
print(f"verdict {report.get('verdict')} (exit {report.get('exit_code')})")
print(f"wall {resources.get('wall_s', 0):.1f} s, cpu {resources.get('cpu_s', 0):.1f} s, "
      f"peak {resources.get('peak_rss_mb', 0)} MB, {resources.get('hardware_threads')} threads")
print(f"compare points {comparison.get('compare_points_compared')}, "
      f"stores of reference and netlist {report.get('counted', {}).get('stores')}")
for assumption in report.get("assumes", []):
    print(f"assumes {assumption}")

# spare cells are read like any cell and dropped by neither side; with open outputs they reach no compare
# point, so the proof says nothing of them until a change connects them
spares = sum(1 for line in open(sys.argv[2]) if re.match(r"\s*\S+\s+\\?spare_\d+_\S*\s*\(", line))
print(f"spare cells {spares} (spare_*), instances dropped by the proof {report.get('counted', {}).get('instances_dropped')}")
EOF
    cat "$folder/summary.txt"
fi

# a failed proof is often a netlist synthesized from older RTL
if [ "$status" -ne 0 ] && [ -n "${DIGEST:-}" ] && [ -f "$DIGEST" ]; then
    changed=()
    for source in "$@"; do
        hash=$(sha256sum "$source" | cut -d' ' -f1)
        grep -qE "^$hash  (.*/)?$(basename "$source")\$" "$DIGEST" || changed+=("$source")
    done
    if [ ${#changed[@]} -gt 0 ]; then
        echo "the netlist was synthesized from other RTL than the reference: ${changed[*]}"
    fi
fi

exit "$status"
