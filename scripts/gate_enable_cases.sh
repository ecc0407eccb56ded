#!/bin/sh
# -----------------------------------------------------------------------------
# gate_enable_cases.sh
# Bad gate enables that the unit assertions must catch
# -----------------------------------------------------------------------------
# Each patch in tests/cases/gate_enables drops one term of a registered gate
# enable. The bench runs on a patched copy of the sources in the simulator
# that BENCH_SIMULATE names, and its gates run must fail a gate enable
# assertion. The proof of the unit that the patch names must fail as well.
# The script exits 1 when a case is not caught and 2 when one cannot run.
set -u
out=${1:-build/gate_enable_cases}
missed=0

if [ -z "${BENCH_SIMULATE:-}" ]; then
  echo "gate_enable_cases: BENCH_SIMULATE is not set"
  exit 2
fi

for case in tests/cases/gate_enables/*.patch; do
  name=$(basename "$case" .patch)
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl sim model tb "$copy"
  patch -s -p1 -d "$copy" < "$case" || { echo "$name: patch does not apply"; missed=2; continue; }

  (cd "$copy" && $BENCH_SIMULATE +test=gates +period_ns=0.678 > run.log 2>&1)

  if grep -q "GATE ENABLE" "$copy/run.log"; then
    echo "$name: caught by the bench, $(grep -m1 -o 'GATE ENABLE.*' "$copy/run.log")"
  elif grep -q "BENCH PASS\|BENCH FAIL" "$copy/run.log"; then
    echo "$name: not caught by a gate enable assertion"
    [ $missed -eq 2 ] || missed=1
  else
    echo "$name: bench did not finish"
    missed=2
  fi

  unit=${name%%-*}
  PROOF_TASKS=$unit scripts/prove_gate_enables.sh "$copy/proofs" "$copy" > "$copy/proofs.log" 2>&1
  if grep -q "^$unit: FAIL" "$copy/proofs.log"; then
    echo "$name: caught by the $unit proof"
  else
    echo "$name: not caught by the $unit proof ($(tail -1 "$copy/proofs.log"))"
    [ $missed -eq 2 ] || missed=1
  fi
done

exit $missed
