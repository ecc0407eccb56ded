#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prove_edit.sh
# Edited RTL module proved equal to the original
# -----------------------------------------------------------------------------
# Usage: tb/survivors/prove_edit.sh MODULE FILE EDIT.sed WORK SOURCES...
# Exits 0 when every signal of the edited copy is proved equal to its
# original, 1 when a proof fails and 2 when the proof cannot run.
set -uo pipefail

module=$1
file=$2
edit=$3
work=$4
shift 4
sources=("$@")

fail() {
  echo "survivor: $(basename "$edit"): $*"
  exit 2
}

rm -rf "$work"
mkdir -p "$work/rtl"

# -----------------------------------------------------------------------------
# Edited copy
# -----------------------------------------------------------------------------
copy=$work/rtl/$(basename "$file")
edited=()
for source in "${sources[@]}"; do
  if [[ $source == "$file" ]]; then
    sed -f "$edit" "$source" > "$copy" || fail "the edit does not apply"
    edited+=("$copy")
  else
    edited+=("$source")
  fi
done
[[ -f $copy ]] || fail "$file is not among the sources"
cmp -s "$file" "$copy" && fail "the edit changes nothing in $file"

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# Ports and register outputs are paired by name, and other wires lose their
# names so that the edited signal itself is not compared. Each pair is proved
# over its cone, and what is left by induction over two cycles.
cat > "$work/prove.ys" <<EOF
read_slang --top $module --ignore-assertions ${sources[*]}
proc
flatten
memory
opt_clean
rename -hide w:* x:* %d t:\$*dff* %x:+[Q] w:* %i %d
rename $module gold
design -stash gold

read_slang --top $module --ignore-assertions ${edited[*]}
proc
flatten
memory
opt_clean
rename -hide w:* x:* %d t:\$*dff* %x:+[Q] w:* %i %d
rename $module gate
design -copy-from gold -as gold gold

equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
EOF

yosys -q -l "$work/prove.log" -s "$work/prove.ys" > /dev/null 2>&1
status=$?
grep -A3 -E "Found [0-9]+ \\\$equiv cells|unproven" "$work/prove.log" | head -8

if [[ $status -eq 0 ]]; then
  echo "survivor: $(basename "$edit"): $module equals its original"
  exit 0
fi
grep -q "unproven \$equiv cells" "$work/prove.log" || fail "the proof did not run, see $work/prove.log"
echo "survivor: $(basename "$edit"): $module differs from its original"
exit 1
