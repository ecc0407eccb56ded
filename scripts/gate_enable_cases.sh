#!/bin/sh
# -----------------------------------------------------------------------------
# gate_enable_cases.sh
# Bad gate enables that the unit assertions must catch
# -----------------------------------------------------------------------------
# Each patch in tests/cases/gate_enables drops one term of a registered gate
# enable. The bench is built on a patched copy of the sources, and the gates
# run must end on a failed assertion.
set -u
out=${1:-build/gate_enable_cases}
missed=0

for case in tests/cases/gate_enables/*.patch; do
  name=$(basename "$case" .patch)
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl sim model tb "$copy"
  patch -s -p1 -d "$copy" < "$case" || { echo "$name: patch does not apply"; missed=1; continue; }

  (cd "$copy" &&
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
     --x-initial unique --x-assign unique -f tb/files.f --top-module wallowa_tb \
     -Mdir obj -o sim > build.log 2>&1 &&
   obj/sim +verilator+seed+1 +test=gates +period_ns=0.678 > run.log 2>&1)

  if grep -q "Assertion failed" "$copy/run.log"; then
    echo "$name: caught, $(grep -m1 'Assertion failed' "$copy/run.log" | sed 's/.*failed in //')"
  else
    echo "$name: not caught"
    missed=1
  fi
done

exit $missed
