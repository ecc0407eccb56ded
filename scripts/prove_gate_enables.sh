#!/bin/sh
# -----------------------------------------------------------------------------
# prove_gate_enables.sh
# Gate enable proofs of the group, lane and mesh channel
# -----------------------------------------------------------------------------
# Usage: scripts/prove_gate_enables.sh [OUT] [SOURCES]
# SOURCES is a copy of the project root whose rtl/ is proved, by default the
# project itself, and PROOF_TASKS may name fewer tasks. The frozen lane and
# mesh channel are taken from the freeze commit. A task passes only when the
# prover reports PASS within its budget. The script exits 1 when a proof
# finds a counterexample and 2 when one is undecided or cannot run.
set -u
root=$(pwd)
out=${1:-build/gate_enable_proofs}
sources=${2:-.}
freeze=cb16959
budget=600
tasks=${PROOF_TASKS:-lane mesh mesh_data group}

rm -rf "$out"
mkdir -p "$out/src"

for file in rtl/common/wallowa_pkg.sv rtl/common/clock_gate.sv rtl/top/group_arbiter.sv \
            rtl/top/bank_address.sv rtl/top/store_bank.sv rtl/top/window_rotate.sv \
            rtl/top/return_crossbar.sv rtl/top/store_group.sv rtl/top/return_lane.sv \
            rtl/top/mesh_channel.sv; do
  cp "$sources/$file" "$out/src/"
done
cp sim/models/ICGx1_ASAP7_75t_R.sv scripts/gate_enables/*.sv "$out/src/"
cp scripts/gate_enables/gate_enables.sby "$out/"

# The proof reader takes immediate assertions only, so the units' own
# concurrent checks are left out of their copies.
python3 - "$out/src" <<'PYTHON'
import pathlib, re, sys
for path in pathlib.Path(sys.argv[1]).glob("*.sv"):
    text = path.read_text()
    path.write_text(re.sub(r"\n  assert property \(.*?\);\n", "\n", text, flags=re.S))
PYTHON

git show "$freeze:rtl/top/return_lane.sv" \
  | sed 's/^module return_lane$/module frozen_return_lane/' > "$out/src/frozen_return_lane.sv"
git show "$freeze:rtl/top/mesh_channel.sv" \
  | sed 's/^module mesh_channel$/module frozen_mesh_channel/' > "$out/src/frozen_mesh_channel.sv"

verdict=0
cd "$out"
for task in $tasks; do
  timeout $budget sby -f gate_enables.sby $task > $task.log 2>&1
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $task.log | tail -1)
  echo "$task: ${status:-TIMEOUT}"
  case "$status" in
    PASS) ;;
    FAIL) [ $verdict -eq 2 ] || verdict=1 ;;
    *)    verdict=2 ;;
  esac
done
cd "$root"
exit $verdict
