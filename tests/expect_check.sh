#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# expect_check.sh
# Project check held to its expected outcome
# -----------------------------------------------------------------------------
# Usage: tests/expect_check.sh OUTCOME KEY LOG EXPECTED -- COMMAND [ARGUMENTS...]
# The command runs under scripts/own_check.sh with the test's open items.
# OUTCOME is one of pass, open (a miss that a row excuses), missed (a miss
# without a row) and error (the check could not run). Every line of the file
# EXPECTED must be in the log, and EXPECTED may be "-" for none.
set -uo pipefail

outcome="$1"
key="$2"
log="$3"
expected="$4"
shift 4
[ "${1:-}" = "--" ] && shift
root="$(cd "$(dirname "$0")/.." && pwd)"

mkdir -p "$(dirname "$log")"
CHECK_PENDING="${CHECK_PENDING:-$root/tests/cases/own_check/pending}" \
  "$root/scripts/own_check.sh" "$key" "$@" > "$log" 2>&1
status=$?

case "$outcome" in
  pass)   want_status=0; want_line="CHECK $key PASS" ;;
  open)   want_status=0; want_line="CHECK $key OPEN (missed:" ;;
  missed) want_status=1; want_line="CHECK $key FAIL (missed:" ;;
  error)  want_status=2; want_line="CHECK $key FAIL (" ;;
  *)      echo "expect_check: unknown outcome $outcome"; exit 2 ;;
esac

fault=""
if [ "$status" -ne "$want_status" ]; then
  fault="exit $status, not $want_status"
elif ! grep -qF -- "$want_line" "$log"; then
  fault="no line '$want_line'"
elif [ "$outcome" = open ] || [ "$outcome" = missed ]; then
  grep -qE '^VERDICT .* missed \(exit 1\)$' "$log" || fault="no verdict 'missed'"
fi
if [ -z "$fault" ] && [ "$expected" != "-" ]; then
  while IFS= read -r line; do
    grep -qF -- "$line" "$log" || { fault="not reported: $line"; break; }
  done < "$expected"
fi

if [ -n "$fault" ]; then
  echo "expect_check: $key, expected $outcome: $fault (see $log)"
  grep -E '^(VERDICT|CHECK) ' "$log"
  exit 1
fi
echo "expect_check: $key $outcome as expected ($(grep -E "^CHECK $key " "$log"))"
