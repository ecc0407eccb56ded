#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# own_check.sh
# Runs a project check against its open-item row
# -----------------------------------------------------------------------------
# Usage: scripts/own_check.sh KEY COMMAND [ARGUMENTS...]
# A failing check passes CI only while signoff/pending holds a row KEY. A row
# whose check passes is reported, to be removed once the pass holds.
set -uo pipefail

key="$1"
shift
pending="$(dirname "$0")/../signoff/pending"

listed=""
if [ -f "$pending" ]; then
  listed="$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print }' "$pending")"
fi

"$@"
status=$?

if [ "$status" -eq 0 ] && [ -n "$listed" ]; then
  echo "CHECK $key PASS (signoff/pending still lists it: remove the row once the pass holds)"
  exit 0
fi
if [ "$status" -eq 0 ]; then
  echo "CHECK $key PASS"
  exit 0
fi
if [ -n "$listed" ]; then
  echo "CHECK $key OPEN (listed in signoff/pending: $listed)"
  exit 0
fi
echo "CHECK $key FAIL (exit $status, not listed in signoff/pending)"
exit 1
