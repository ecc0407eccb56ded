#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# verdict.sh
# Verdict of one project check from its status
# -----------------------------------------------------------------------------
# Usage: scripts/verdict.sh CHECK STATUS
# A make recipe ends with this, because make itself exits 2 for any failing
# recipe and so hides whether the check missed or could not run.
set -uo pipefail

check="$1"
status="$2"

case "$status" in
  0) verdict=pass;   text="pass" ;;
  1) verdict=missed; text="missed" ;;
  *) verdict=error;  text="could not run" ;;
esac
echo "VERDICT $check $text (exit $status)"

if [ -n "${CHECK_VERDICTS:-}" ]; then
  echo "$check $verdict $status" >> "$CHECK_VERDICTS" || exit 2
fi

case "$verdict" in
  pass)   exit 0 ;;
  missed) exit 1 ;;
  *)      exit 2 ;;
esac
