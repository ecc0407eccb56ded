#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh
# Checks the Murphi models and their broken variants
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

model_dir=model/murphi
case_dir=tests/cases/murphi
build_dir=${MODEL_BUILD_DIR:-build/model}
threads=${MODEL_THREADS:-2}
time_limit=${MODEL_TIME_LIMIT:-300}
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# Tools
for tool in rumur gcc patch timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found (the checker is Debian's rumur package)"
    exit 1
  fi
done
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd -P)

# Build one model into a verifier. Never add -march=native here, because
# gcc 12 miscompiles under it on some hosts.
build() {
  local source=$1 name=$2
  rumur --threads "$threads" --output "$build_dir/$name.c" "$source" \
    > "$build_dir/$name.rumur.log" 2>&1 || return 1
  gcc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
    > "$build_dir/$name.gcc.log" 2>&1
}

# Run a verifier with the time limit. The result line is
# "N states, M rules fired in Ss."
verify() {
  local name=$1
  timeout "$time_limit" "$build_dir/$name" > "$build_dir/$name.log" 2>&1
}

summary() {
  grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$build_dir/$1.log" \
    | tail -1 | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired in ([0-9]+)s\./\1 \2 \3/'
}

first_error() {
  grep -A2 'error trace for the error' "$build_dir/$1.log" | sed -n 3p | sed -E 's/^[[:space:]]+//'
}

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
printf '%-10s %10s %12s %8s  %s\n' model states rules seconds result
for name in protocol pipeline; do
  if ! build "$model_dir/$name.m" "$name"; then
    fail "$name does not build (see $build_dir/$name.rumur.log and $name.gcc.log)"
    continue
  fi

  verify "$name"
  status=$?
  read -r states rules seconds <<< "$(summary "$name")"
  if [ "$status" -eq 124 ]; then
    fail "$name ran past $time_limit s"
    continue
  fi
  if [ -z "${states:-}" ]; then
    fail "$name printed no result line (status $status)"
    continue
  fi
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build_dir/$name.log"; then
    printf '%-10s %10s %12s %8s  %s\n' "$name" "$states" "$rules" "$seconds" "error"
    fail "$name: $(first_error "$name")"
    continue
  fi
  printf '%-10s %10s %12s %8s  %s\n' "$name" "$states" "$rules" "$seconds" "pass"
done

# What each model checked
echo
for name in protocol pipeline; do
  echo "$name checks:"
  grep -oE '(error|liveness) "[^"]+"' "$model_dir/$name.m" | sort -u | sed 's/^/  /'
done

# -----------------------------------------------------------------------------
# Broken variants
# -----------------------------------------------------------------------------
# Each patch breaks one rule of a model, and its first line names the error
# that the checker must report.
echo
printf '%-32s  %s\n' variant result
for patch_file in "$case_dir"/*.patch; do
  [ -e "$patch_file" ] || { fail "no broken variants in $case_dir"; break; }
  variant=$(basename "$patch_file" .patch)
  name=${variant%%-*}
  expected=$(sed -n '1s/^Expect: //p' "$patch_file")
  if [ -z "$expected" ]; then
    fail "$variant has no Expect line"
    continue
  fi

  if ! patch -s -o - "$model_dir/$name.m" < "$patch_file" \
      > "$build_dir/$variant.m" 2> "$build_dir/$variant.patch.log"; then
    fail "$variant does not apply to $name.m"
    continue
  fi
  if ! build "$build_dir/$variant.m" "$variant"; then
    fail "$variant does not build"
    continue
  fi

  verify "$variant"
  status=$?
  found=$(first_error "$variant")
  if [ "$status" -eq 124 ]; then
    fail "$variant ran past $time_limit s"
  elif [ "$status" -eq 0 ] || [ "$found" != "$expected" ]; then
    fail "$variant: expected \"$expected\", got \"${found:-no error}\""
  else
    printf '%-32s  caught: %s\n' "$variant" "$found"
  fi
done

echo
if [ "$failures" -ne 0 ]; then
  echo "model: $failures failure(s)"
  exit 1
fi
echo "model: pass"
