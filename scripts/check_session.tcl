# -----------------------------------------------------------------------------
# check_session.tcl
# Tcl project check with its errors sorted out
# -----------------------------------------------------------------------------
# A Tcl error ends a session with exit 1, which is also a check's miss. The
# check named by CHECK_SCRIPT is sourced here instead, so that an error of the
# script or of the tool exits 2.
if {[catch {source $::env(CHECK_SCRIPT)} message]} {
  puts "$::env(CHECK_SCRIPT): could not run: $message"
  exit 2
}
