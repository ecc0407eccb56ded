# -----------------------------------------------------------------------------
# scan_swap.tcl
# Every flop replaced by its scan twin
# -----------------------------------------------------------------------------
# The ASAP7 scan flops have only QN, like the DFFHQN and DFFLQN flops that
# synthesis uses, so each keeps its function. SE joins scan_en at once. SI is
# left open until the chains are stitched after global placement.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {^DFF([HL])QNx([0-9])} [$master getName] {SDF\1x\2} twin_name]} continue

  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: [$inst getName] ([$master getName]) has no scan twin $twin_name"
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
# A flop that is still plain would break a chain, so the run stops on one.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] flops without a scan twin, such as [lindex $plain 0]"
}

# Every scan flop must be clocked and enabled.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  foreach pin {CLK SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "scan_swap: [$inst getName] has no net on $pin"
    }
  }
}
puts "scan_swap: $swapped flops swapped, SE on [$scan_enable getName]"
