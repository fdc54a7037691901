# ==============================================================================
# pinout.tcl   Pad table of the final database
# ==============================================================================

set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]
set floorplan   [file join $project_dir flow floorplan.tcl]
set output_file [file join $project_dir doc pinout.rst]
if {[info exists ::env(PINOUT_FLOORPLAN)]} {
  set floorplan $::env(PINOUT_FLOORPLAN)
}
if {[info exists ::env(PINOUT_FILE)]} {
  set output_file $::env(PINOUT_FILE)
}

# ------------------------------------------------------------------------------
# Function and test-mode use (interface.rst 1 and 8, specification 10)
# ------------------------------------------------------------------------------

# The first pattern that matches a pad's name gives its row, and %s takes
# the bit index.
set pad_roles {
  {^adc_i\[([0-3])\]$}  "ADC I sample, bit %s"                 "scan input of chain %s"
  {^adc_i\[(\d+)\]$}    "ADC I sample, bit %s"                 "as in functional use"
  {^adc_q\[(\d+)\]$}    "ADC Q sample, bit %s"                 "as in functional use"
  {^adc_strobe$}        "ADC sample strobe"                    "as in functional use"
  {^clk$}               "core clock, 10 ns period"             "scan clock, 50 ns period"
  {^dac_i\[([0-3])\]$}  "DAC I sample, bit %s"                 "scan output of chain %s"
  {^dac_i\[(\d+)\]$}    "DAC I sample, bit %s"                 "as in functional use"
  {^dac_q\[(\d+)\]$}    "DAC Q sample, bit %s"                 "as in functional use"
  {^epoch_in$}          "time reference epoch, asynchronous"   "as in functional use"
  {^epoch_out$}         "transmit code epoch"                  "as in functional use"
  {^status_lock$}       "strobe lock status"                   "as in functional use"
  {^status_irq$}        "interrupt request"                    "as in functional use"
  {^rst_n$}             "chip reset, active low"               "held high by the tester"
  {^spi_sclk$}          "SPI clock, mode 0, 10 MHz at most"    "unused, the SPI logic runs on clk"
  {^spi_cs_n$}          "SPI chip select, active low"          "as in functional use"
  {^spi_mosi$}          "SPI data from the master"             "as in functional use"
  {^spi_miso$}          "SPI data to the master"               "as in functional use"
  {^test_mode$}         "test mode select, 0 in functional use" "held at 1"
  {^scan_en$}           "scan enable, 0 in functional use"     "1 to shift, 0 to capture"
  {^VDD$}               "core supply, 1.2 V"                   "supply"
  {^VSS$}               "core ground"                          "supply"
  {^IOVDD$}             "IO supply, 3.3 V"                     "supply"
  {^IOVSS$}             "IO ground"                            "supply"
}

proc pad_role {name} {
  foreach {pattern function test_use} $::pad_roles {
    if {[regexp $pattern $name -> index]} {
      return [list [string map [list %s $index] $function] [string map [list %s $index] $test_use]]
    }
  }
  error "pad $name has no row in the table of functions"
}

# ==============================================================================
# Pads of the database
# ==============================================================================

read_db $::env(PINOUT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

# Each port's pins stand on bond pads, so the pin shapes name the pads.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set port_at([list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]) $bterm
    }
  }
}

set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD_* [$master getType]] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  # place_bondpad names each bond pad after its pad cell.
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    puts "PINOUT FAIL: pad [$inst getName] has no bond pad"
    exit 1
  }
  set box [$bond getBBox]
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![info exists port_at($key)]} {
    puts "PINOUT FAIL: bond pad [$bond getName] carries no port"
    exit 1
  }
  set bterm $port_at($key)
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  # The nearest die edge is the pad's side.
  set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set side west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }

  switch [$bterm getSigType] {
    POWER   { set direction power }
    GROUND  { set direction ground }
    default { set direction [string tolower [$bterm getIoType]] }
  }
  lappend pads [list $side $x $y [$bterm getName] $direction [$master getName]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni [lmap pad $pads { lindex $pad 3 }]} {
    puts "PINOUT FAIL: port [$bterm getName] has no pad"
    exit 1
  }
}

# Order along each side, south to north and west to east
foreach side {west east north south} {
  set along [expr {$side in {west east} ? 2 : 1}]
  set row($side) [lsort -real -index $along [lsearch -all -inline -index 0 $pads $side]]
}

# ==============================================================================
# Order of the floorplan script
# ==============================================================================

# The pad_order command is taken from the floorplan script as it stands and
# evaluated on its own.
set input [open $floorplan]
set lines [split [read $input] \n]
close $input
set command ""
foreach line $lines {
  if {$command eq "" && ![regexp {^set pad_order } $line]} {
    continue
  }
  append command $line \n
  if {[info complete $command]} {
    break
  }
}
if {$command eq "" || ![info complete $command]} {
  puts "PINOUT FAIL: no pad_order in $floorplan"
  exit 1
}
set reader [interp create -safe]
set pad_order [$reader eval $command]
interp delete $reader

set mismatches 0
foreach {ring names} $pad_order {
  set side [string tolower [string range $ring 3 end]]
  set names [lrange $names 0 end]
  if {![info exists row($side)]} {
    puts "PINOUT FAIL: pad_order names the row $ring"
    incr mismatches
    continue
  }
  set placed [lmap pad $row($side) { lindex $pad 3 }]
  if {$placed ne $names} {
    puts "PINOUT FAIL: $side side of the database reads"
    puts "  $placed"
    puts "  where [file tail $floorplan] has"
    puts "  $names"
    incr mismatches
  }
}
if {[llength [dict keys $pad_order]] != 4} {
  puts "PINOUT FAIL: pad_order holds [dict keys $pad_order], not four sides"
  incr mismatches
}
if {$mismatches > 0} {
  exit 1
}

# ==============================================================================
# Document
# ==============================================================================

proc grouped {value} {
  set text [string trimright [string trimright [format %.2f $value] 0] .]
  while {[regsub {^(\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc wrap {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line eq ""} {
      set line $word
    } elseif {[string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      append line " " $word
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# Column widths follow the longest entry of each column.
proc table {header rows} {
  set widths {}
  foreach column [lindex [list $header {*}$rows] 0] {
    lappend widths 0
  }
  foreach line [list $header {*}$rows] {
    set index 0
    foreach cell $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat "%-" $width s }] "  "]
  set text [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach line $rows {
    lappend text [string trimright [format $format {*}$line]]
  }
  lappend text $rule
  return [join $text \n]
}

set rows {}
set pitches {}
foreach side {west north east south} {
  set order 0
  set previous ""
  set steps {}
  foreach pad $row($side) {
    lassign $pad - x y name direction cell
    lassign [pad_role $name] function test_use
    incr order
    set shown [expr {$direction in {power ground} ? $name : "``$name``"}]
    lappend rows [list $shown $side $order [format %.2f $x] [format %.2f $y] $direction "``$cell``" $function $test_use]
    set along [expr {$side in {west east} ? $y : $x}]
    if {$previous ne ""} {
      lappend steps [expr {$along - $previous}]
    }
    set previous $along
  }
  lappend pitches [list [string totitle $side] $order \
    [format %.2f [tcl::mathfunc::min {*}$steps]] [format %.2f [tcl::mathfunc::max {*}$steps]]]
}

set counts {}
foreach pad $pads {
  dict incr counts [lindex $pad 4]
}

set text {}
lappend text \
  ".. Generated by flow/pinout.tcl (make pinout) from the final database. Do not edit by hand." \
  ".. ============================================================================" \
  ".. pinout.rst" \
  ".. Pad table of the Roscoff-ISL chip" \
  ".. ============================================================================" \
  "" \
  "==================" \
  "Roscoff-ISL pinout" \
  "==================" \
  "" \
  "1 Pad ring" \
  "==========" \
  "" \
  [wrap "The die of ``[$block getName]`` measures [grouped $die_width] by [grouped $die_height] um\
    and carries [llength $pads] pads: [dict get $counts input] inputs, [dict get $counts output] outputs,\
    [dict get $counts power] supply and [dict get $counts ground] ground pads. Each pad cell has a 70 by 70 um\
    bond pad on TopMetal2 towards the die edge, and the bond pad carries the pin of its port.\
    Coordinates are bond pad centres in um, with the origin at the south-west corner of the die.\
    Pads are counted from south to north on the west and east sides and from west to east on the\
    north and south sides."] \
  "" \
  "The pads of each side stand at the pitches below, between bond pad centres." \
  "" \
  [table {Side Pads "Least pitch (um)" "Greatest pitch (um)"} $pitches] \
  "" \
  "2 Pads" \
  "======" \
  "" \
  [wrap "Every pad is listed below, side by side in the order west, north, east and south.\
    The test-mode column gives the use of the pad while ``test_mode`` is high\
    (``interface.rst``, section 8)."] \
  "" \
  [table {Pad Side Order "X (um)" "Y (um)" Direction "Pad cell" Function "Test mode"} $rows] \
  ""

set output [open $output_file w]
puts -nonewline $output [join $text \n]
close $output
puts "PINOUT PASS: [llength $pads] pads in the order of [file tail $floorplan], written to $output_file"
exit 0
