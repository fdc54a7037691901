# ==============================================================================
# spare_faults.tcl   Placed database with two spare cell faults
# ==============================================================================

foreach variable {FAULT_ODB FAULT_OUT} {
  if {![info exists ::env($variable)]} {
    puts "SPARE FAULT FAIL: $variable is not set"
    exit 1
  }
}
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_tielo$} [$inst getName] - group]} {
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - ([$core xMin] + [$core xMax]) / 2.0, $y - ([$core yMin] + [$core yMax]) / 2.0)}]
    lappend groups [list $group $distance]
  }
}
if {[llength $groups] < 2} {
  puts "SPARE FAULT FAIL: [llength $groups] spare groups in $::env(FAULT_ODB)"
  exit 1
}
set groups [lsort -real -index 1 $groups]

# ------------------------------------------------------------------------------
# Group removed
# ------------------------------------------------------------------------------

# The group nearest the core centre stands in a full grid tile.
set removed [lindex $groups 0 0]
set nets {}
foreach net [$block getNets] {
  if {[string match ${removed}_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach inst [$block getInsts] {
  if {[string match ${removed}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "SPARE FAULT removed $removed"

# ------------------------------------------------------------------------------
# Spare flip-flop on a clock net
# ------------------------------------------------------------------------------

# The next group's first flip-flop takes the clock net of a scan flip-flop.
set clock_net NULL
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
set flop [$block findInst [lindex $groups 1 0]_dfrbp_0]
if {$clock_net eq "NULL" || $flop eq "NULL"} {
  puts "SPARE FAULT FAIL: no scan flip-flop clock or no spare flip-flop [lindex $groups 1 0]_dfrbp_0"
  exit 1
}
# The marks are lifted for the move and set again, so that only the clock
# and tie rules see the fault.
set tie_net [[$flop findITerm CLK] getNet]
$flop setDoNotTouch 0
$tie_net setDoNotTouch 0
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net
$flop setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "SPARE FAULT clocked [$flop getName]/CLK from [$clock_net getName]"

write_db $::env(FAULT_OUT)
