# -----------------------------------------------------------------------------
# one_gate.awk
# AND before the request valid register made an OR
# -----------------------------------------------------------------------------
# Read the netlist twice: the first pass finds the gate that drives the
# register's data pin, the second writes the copy with that gate changed.
BEGIN {
  register = "\\u_window_requester.s1_valid$_DFF_P_"
}

FNR == NR && /^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ *\($/ {
  header = FNR
  in_target = (index($0, " " register " ") > 0)
}

FNR == NR && /\.Y\(/ {
  net = $0
  sub(/.*\.Y\(/, "", net)
  sub(/\).*/, "", net)
  driver[net] = header
}

FNR == NR && in_target && /\.D\(/ {
  data = $0
  sub(/.*\.D\(/, "", data)
  sub(/\).*/, "", data)
}

FNR == NR {
  next
}

FNR == 1 {
  if (data == "" || !(data in driver)) {
    print "one_gate.awk: no driver of the data pin of " register > "/dev/stderr"
    exit 1
  }
  target = driver[data]
}

FNR == target {
  if (!sub(/^ *AND2x/, "  OR2x")) {
    print "one_gate.awk: the gate before " register " is no AND2: " $0 > "/dev/stderr"
    exit 1
  }
  changed = 1
}

{
  print
}

END {
  if (!changed) {
    exit 1
  }
}
