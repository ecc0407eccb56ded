#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh
# Netlist of one level proved against its RTL
# -----------------------------------------------------------------------------
set -euo pipefail

# Exit 1 means a difference found, so any other failing command exits 2.
trap 'exit 2' ERR

netlist=$1
work=$2
top=$SYNTH_TOP
started=$SECONDS

fail() {
  echo "equiv: $top: $*"
  exit 2
}

[[ -s $netlist ]] || fail "no netlist $netlist"

rm -rf "$work"
mkdir -p "$work/in" "$work/synth"
work=$(realpath "$work")

# -----------------------------------------------------------------------------
# Synthesis stages
# -----------------------------------------------------------------------------
# The flow's synthesis keeps no inner stages, so the level is synthesized once
# more with them. Equal inputs give the flow's netlist byte for byte, and the
# checker takes the stages as a guide only, never as proof.
SYNTH_OUT=$work/synth EQUIV_STAGES=$work/in/stages \
  "$SYNTH_EXE" -e 'rename synthesize flow_synthesize' \
                  'proc synthesize {args} { flow_synthesize -stages $::env(EQUIV_STAGES) {*}$args }' \
                  'source tools/synth.tcl' \
  > "$work/synth/synth.log" 2>&1 || fail "synthesis failed, see $work/synth/synth.log"
[[ -s $work/in/stages/hints.lec ]] || fail "synthesis wrote no stages"

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
reference_args=()
for lib in $EQUIV_LIBS; do
  reference_args+=(--lib "$lib")
done
for box in $SYNTH_BLACKBOXES; do
  reference_args+=(--blackbox "$box")
done
for port in $EQUIV_UNCHECKED_OUTPUTS; do
  reference_args+=(--remove-port "$port")
done

"$SYNTH_EXE" ref --top "$top" "${reference_args[@]}" --threads "$NUM_CORES" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $SYNTH_RTL \
  > "$work/reference.log" 2>&1 || fail "no reference, see $work/reference.log"

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------
# Outputs that the RTL ties low but layout drives, such as the scan chain
# ends, are taken off the top module of the copy and left as wires.
cp "$netlist" "$work/in/net.v"
for port in $EQUIV_UNCHECKED_OUTPUTS; do
  perl -0777 -i -pe '
    BEGIN { $port = shift @ARGV }
    s/^(\s*module\s+\w+\s*\([^;]*?)(?:,\s*\Q$port\E(?=\s*\))|\b\Q$port\E\s*,)/$1/m
      or die "no port $port in the module header\n";
    s/^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?\Q$port\E\s*;)/$1wire$2/m
      or die "no output declaration of $port\n";
  ' "$port" "$work/in/net.v" || fail "output $port not found in $netlist"
done

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
# Registers are left for the checker to match, not paired by name, because
# synthesis drops those that nothing reads or that stay constant.
quoted_libs=$(printf "'%s', " $EQUIV_LIBS)
held=$(printf '%s, ' $EQUIV_HELD | sed 's/=/: /g')

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$EQUIV_CLOCK']
constants: {${held%, }}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
status=0
(cd "$work" && "$EQUIV_EXE" --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
elapsed=$((SECONDS - started))

grep -v 'search is at work' "$work/eqcheck.out" | grep -E 'Verdict:|diagnosis:|Found difference for' | cut -c 1-400 || true

case $status in
  0) echo "equiv: $top: $netlist equals the RTL ($elapsed s)" ;;
  1) echo "equiv: $top: $netlist differs from the RTL ($elapsed s)"
     exit 1 ;;
  *) fail "no proof for $netlist, checker exit $status ($elapsed s), see $work/eqcheck.out" ;;
esac
