#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# own_check.sh
# Runs a project check against its open-item row
# -----------------------------------------------------------------------------
# Usage: scripts/own_check.sh KEY COMMAND [ARGUMENTS...]
# The command runs one check, and the check's recipe must end in
# scripts/verdict.sh. Only a miss passes CI, and only while signoff/pending
# holds a row KEY. A check that could not run, or that gave no verdict, always
# fails. A row whose check passes is reported, to be removed once the pass
# holds. CHECK_PENDING names another list, for the tests.
set -uo pipefail

key="$1"
shift
pending="${CHECK_PENDING:-$(dirname "$0")/../signoff/pending}"

listed=""
if [ -f "$pending" ]; then
  listed="$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print }' "$pending")"
fi

verdicts="$(mktemp)"
trap 'rm -f "$verdicts"' EXIT

CHECK_VERDICTS="$verdicts" "$@"
status=$?

# Verdicts
count=$(wc -l < "$verdicts")
errors=$(awk '$2 != "pass" && $2 != "missed" { print $1 }' "$verdicts" | paste -sd ' ' -)
misses=$(awk '$2 == "missed" { print $1 }' "$verdicts" | paste -sd ' ' -)
last=$(awk 'END { print $2 }' "$verdicts")

if [ "$count" -eq 0 ]; then
  echo "CHECK $key FAIL (no verdict, the check did not run to its end: exit $status)"
  exit 2
fi
if [ -n "$errors" ]; then
  echo "CHECK $key FAIL (could not run: $errors)"
  exit 2
fi
if [ "$status" -eq 0 ] && [ -z "$misses" ]; then
  if [ -n "$listed" ]; then
    echo "CHECK $key PASS (signoff/pending still lists $key: remove the row once every check under it passes)"
  else
    echo "CHECK $key PASS"
  fi
  exit 0
fi

# A miss must be the last thing the command did. Any other failure means that
# something after the verdict could not run.
if [ "$status" -eq 0 ] || [ "$last" != missed ]; then
  echo "CHECK $key FAIL (exit $status after the verdicts: $(awk '{ print $1, $2 }' "$verdicts" | paste -sd , -))"
  exit 2
fi
if [ -n "$listed" ]; then
  echo "CHECK $key OPEN (missed: $misses; listed in signoff/pending: $listed)"
  exit 0
fi
echo "CHECK $key FAIL (missed: $misses; not listed in signoff/pending)"
exit 1
