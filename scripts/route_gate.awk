# -----------------------------------------------------------------------------
# route_gate.awk
# Global route held to its overflow and setup gates
# -----------------------------------------------------------------------------
# Usage: awk -v level=LEVEL -v floor=PS -v most=TRACKS -f scripts/route_gate.awk
#            GATES GRT_LOG GRT_REPORT
# The rows route_LEVEL of the gates file replace the default floor and most.

function fault(message) {
  print "route gate: " message
  faulty = 1
}

function bound(recorded, margin, kind,    amount) {
  amount = margin
  sub(/%$/, "", amount)
  if (margin ~ /%$/)
    amount = (recorded < 0 ? -recorded : recorded) * amount / 100
  return kind == "min" ? recorded - amount : recorded + amount
}

# Gate rows of the level
FILENAME == ARGV[1] && $1 == "route_" level {
  if (NF < 5 || $4 !~ /^-?[0-9.]+$/ || $5 !~ /^[0-9.]+%?$/) {
    fault("unreadable row of " FILENAME ": " $0)
  } else if ($2 == "overflow" && $3 == "max") {
    most = int(bound($4, $5, $3))
    source = " from " FILENAME
  } else if ($2 == "setup_wns_slow" && $3 == "min") {
    floor = bound($4, $5, $3)
    source = " from " FILENAME
  } else {
    fault("no gate for " $2 " as " $3 " in " FILENAME)
  }
  next
}

# Figures of the global route
FILENAME == ARGV[2] && $1 == "Total" && $4 ~ /%$/ { overflow = $NF }
FILENAME == ARGV[3] && $1 == "setup_wns_slow"     { wns = $2 }

END {
  if (faulty)
    exit 2
  if (overflow == "" || wns == "") {
    print "route gate: overflow or setup slack not found"
    exit 2
  }
  printf "route gate: overflow %d (at most %d), setup WNS %.1f ps (at least %.1f)%s\n",
         overflow, most, wns, floor, source
  if (overflow + 0 > most + 0 || wns + 0 < floor + 0)
    exit 1
}
