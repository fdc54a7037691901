# ==============================================================================
# check_views.tcl   Hand-off views load in plain sessions
# ==============================================================================

set design    $::env(DESIGN_NAME)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set modes     $::env(VIEWS_MODES)
set corners   $::env(VIEWS_CORNERS)
set jobs      $::env(VIEWS_JOBS)
set supplies  {VDD VSS IOVDD IOVSS}

file delete -force $check_dir
file mkdir $check_dir

proc view {suffix} {
  return [file join $::views_dir $::design$suffix]
}

proc write_script {name lines} {
  set path [file join $::check_dir $name.tcl]
  set output [open $path w]
  puts $output [join $lines \n]
  close $output
  return $path
}

# ==============================================================================
# Session scripts
# ==============================================================================

# Each session reads the views and nothing else: no project file, no flow
# variable and no sign-off helper.
set sessions {}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints, every mode at every corner
# ------------------------------------------------------------------------------

foreach corner $corners {
  set role [string toupper [lindex [split $corner _] 0]]
  foreach mode $modes {
    set name $mode.$corner
    set lines {}
    foreach library $::env(${role}_LIB_FILES) {
      lappend lines [list read_liberty $library]
    }
    lappend lines \
      [list read_verilog [view .v]] \
      [list link_design $design] \
      {set ports {}} \
      {foreach port [get_ports *] { lappend ports [get_full_name $port]:[get_property $port direction] }} \
      {puts "PORTS [lsort $ports]"} \
      [list read_spef [view _$corner.spef]] \
      [list read_sdc [view _$mode.sdc]] \
      {puts "VIEWS LOADED"} \
      {puts "CLOCKS [lsort [lmap clock [all_clocks] { get_name $clock }]]"} \
      {puts [format "SLACK %.3f %.3f" [worst_slack -max] [worst_slack -min]]}
    lappend sessions [list $name sta [write_script $name $lines]]
  }
}

# ------------------------------------------------------------------------------
# Timing model of each corner, read alone
# ------------------------------------------------------------------------------

foreach corner $corners {
  set name lib.$corner
  set lines [list \
    [list read_liberty [view _$corner.lib]] \
    {puts "VIEWS LOADED"} \
    {set pins {}} \
    "foreach pin \[get_lib_pins ${design}_$corner/$design/*\] {lappend pins \[get_name \$pin\]:\[get_property \$pin direction\]}" \
    {puts "PINS [lsort $pins]"}]
  lappend sessions [list $name sta [write_script $name $lines]]
}

# ------------------------------------------------------------------------------
# Abstract on the kit's technology LEF
# ------------------------------------------------------------------------------

set lines [list \
  [list read_lef $::env(TECH_LEF)] \
  [list read_lef [view .lef]] \
  {puts "VIEWS LOADED"} \
  "set master \[\[ord::get_db\] findMaster $design\]" \
  {set dbu [[ord::get_db_tech] getDbUnitsPerMicron]} \
  {set pins {}} \
  {foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}] \
          [expr {min([$box xMin], [$master getWidth] - [$box xMax], [$box yMin], [$master getHeight] - [$box yMax]) / double($dbu)}]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] $shapes]
  }} \
  {puts "LEFPINS $pins"}]
lappend sessions [list lef openroad [write_script lef $lines]]

# ==============================================================================
# Run
# ==============================================================================

puts "Loading the views of $views_dir in [llength $sessions] sessions"
for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
  set script "pids=\n"
  foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
    lassign $session name tool path
    if {$tool eq "sta"} {
      set command "$::env(OPENSTA_EXE) -no_init -exit"
    } else {
      set command "$::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1"
    }
    append script "$command $path > [file join $check_dir $name.log] 2>&1 &\npids=\"\$pids \$!\"\n"
  }
  append script "for pid in \$pids; do wait \$pid; done\n"

  # A failed session shows in its log, which is judged below.
  catch {exec sh -c $script}
}

# ==============================================================================
# Verdicts
# ==============================================================================

set failures 0
proc fail {message} {
  puts "  FAIL $message"
  incr ::failures
}

# Every log must reach the end of its loading with no warning or error.
foreach session $sessions {
  set name [lindex $session 0]
  set log [file join $check_dir $name.log]
  if {![file exists $log]} {
    fail "$name: no log"
    continue
  }
  set input [open $log]
  set text [read $input]
  close $input
  set result($name) {}
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)|\[(WARNING|ERROR)} $line]} {
      fail "$name: $line"
    }
    if {[regexp {^([A-Z]+) (.*)$} $line -> key value]} {
      dict set result($name) $key $value
    }
  }
  if {![dict exists $result($name) VIEWS]} {
    fail "$name: the views did not load, see $log"
  }
}

# ------------------------------------------------------------------------------
# Ports, pins and clocks agree
# ------------------------------------------------------------------------------

set ports {}
set reference none
foreach session $sessions {
  set name [lindex $session 0]
  if {[dict exists $result($name) PORTS]} {
    set reference $name
    set ports [dict get $result($name) PORTS]
    break
  }
}
if {[llength $ports] == 0} {
  fail "no session linked the netlist"
}
set port_names [lmap port $ports { lindex [split $port :] 0 }]

puts ""
puts [format "%-6s %-16s %8s %8s  %s" mode corner "setup" "hold" clocks]
foreach corner $corners {
  foreach mode $modes {
    set name $mode.$corner
    if {![dict exists $result($name) PORTS] || [dict get $result($name) PORTS] ne $ports} {
      fail "$name: netlist ports differ from those of $reference"
    }
    if {![dict exists $result($name) SLACK] || ![dict exists $result($name) CLOCKS]} {
      puts [format "%-6s %-16s not loaded" $mode $corner]
      continue
    }
    lassign [dict get $result($name) SLACK] setup hold
    puts [format "%-6s %-16s %8s %8s  %s" $mode $corner $setup $hold [dict get $result($name) CLOCKS]]
  }
}
puts "Worst slack in ns, from the hand-off views alone; sign-off judges it."
puts ""

foreach corner $corners {
  set name lib.$corner
  if {![dict exists $result($name) PINS]} {
    fail "$name: no pin list"
    continue
  }

  # Buses are listed beside their bits, and only the bits are compared.
  set pins [dict get $result($name) PINS]
  set signals {}
  foreach pin $pins {
    set pin_name [lindex [split $pin :] 0]
    if {$pin_name ni $::supplies && [lsearch -glob $pins "$pin_name\\\[*"] < 0} {
      lappend signals $pin
    }
  }
  if {[lsort $signals] ne $ports} {
    fail "$name: Liberty pins differ from the netlist's ports"
  }

  set input [open [view _$corner.lib]]
  set arcs [regexp -all {timing\s*\(\s*\)} [read $input]]
  close $input
  if {$arcs == 0} {
    fail "$name: no timing arc"
  }
  puts "$name: [llength $signals] signal pins as in the netlist, $arcs timing groups"
}

# ------------------------------------------------------------------------------
# Abstract pins on the bond pads
# ------------------------------------------------------------------------------

# A bond pad is a 70 um square of TopMetal2 at most 140 um from the die edge.
if {[dict exists $result(lef) LEFPINS]} {
  set names {}
  set shapes 0
  foreach pin [dict get $result(lef) LEFPINS] {
    lassign $pin name use boxes
    lappend names $name
    if {[llength $boxes] == 0} {
      fail "lef: $name has no shape"
    }
    foreach box $boxes {
      lassign $box layer width height edge
      incr shapes
      if {$layer ne "TopMetal2" || abs($width - 70) > 0.001 || abs($height - 70) > 0.001 || $edge > 140} {
        fail "lef: $name has $box, not a bond pad"
      }
    }
  }
  foreach name [concat $port_names $::supplies] {
    if {$name ni $names} {
      fail "lef: no pin $name"
    }
  }
  foreach name $names {
    if {$name ni $port_names && $name ni $::supplies} {
      fail "lef: pin $name is no port of the netlist"
    }
  }
  puts "lef: [llength $names] pins on $shapes bond pads"
} else {
  fail "lef: no pin list"
}

if {$failures > 0} {
  puts "VIEWS CHECK FAIL: $failures problems"
  exit 1
}
puts "VIEWS CHECK PASS: [llength $sessions] sessions"
exit 0
