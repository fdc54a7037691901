# ==============================================================================
# scan_netlist.tcl   Netlist and chain probes for the scan simulation
# ==============================================================================

foreach variable {SCAN_ODB SCAN_CHAINS SCAN_DIR} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "SCAN FAIL: $variable does not name a file or folder"
    exit 1
  }
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set observe [expr {[info exists ::env(SCAN_SRAM)] && $::env(SCAN_SRAM) eq "observe"}]

# ------------------------------------------------------------------------------
# Enable requests
# ------------------------------------------------------------------------------

# The functional and BIST enable requests ahead of the test_mode gate have
# no macro pin. Each is found by its wrapper net, which must reach a cell of
# the wrapper's read select through buffers only, and the net that the cell
# reads is inverted. They are found before any cut.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

set requests {}
set errors   0
foreach macro [$block getInsts] {
  if {!$observe || ![[$macro getMaster] isBlock]} {
    continue
  }
  set wrapper [regsub {\.[^.]+$} [$macro getName] ""]
  foreach enable {men_request bist_men_request} {
    set net [$block findNet $wrapper.$enable]
    if {$net eq "NULL"} {
      puts "SCAN FAIL: no net $wrapper.$enable"
      incr errors
      continue
    }
    set tapped {}
    foreach tree_net [buffer_tree $net] {
      foreach iterm [$tree_net getITerms] {
        if {[$iterm isInputSignal] && [string match $wrapper.u_read_select.* [[$iterm getInst] getName]]} {
          lappend tapped [$tree_net getName]
        }
      }
    }
    set tapped [lsort -unique $tapped]
    if {[llength $tapped] != 1} {
      puts "SCAN FAIL: $wrapper.$enable reaches the read select on [llength $tapped] nets, 1 expected"
      incr errors
      continue
    }
    lappend requests [list "$wrapper.$enable" [lindex $tapped 0]]
  }
}
set requests [lsort -index 0 $requests]

# ------------------------------------------------------------------------------
# Cut pin or request
# ------------------------------------------------------------------------------

proc tie_low_net {} {
  set block [ord::get_db_block]
  set tie_net [$block findNet scan_cut_net]
  if {$tie_net eq "NULL"} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
    set tie_net [odb::dbNet_create $block scan_cut_net]
    [$tie findITerm L_LO] connect $tie_net
  }
  return $tie_net
}

# A bad input for the pin check: every load of the pin's net except the pin
# itself moves to a tie-low net, so that nothing but the macro sees the pin.
# The flow marks the pin nets dont_touch, which odb applies to connections.
if {[info exists ::env(SCAN_CUT_PIN)] && $::env(SCAN_CUT_PIN) ne ""} {
  if {![regexp {^(.+)/([^/]+)$} $::env(SCAN_CUT_PIN) - cut_inst_name cut_pin_name]} {
    puts "SCAN FAIL: SCAN_CUT_PIN '$::env(SCAN_CUT_PIN)' is not INSTANCE/PIN"
    exit 1
  }
  set cut_inst [$block findInst $cut_inst_name]
  set cut_iterm [expr {$cut_inst eq "NULL" ? "NULL" : [$cut_inst findITerm $cut_pin_name]}]
  if {$cut_iterm eq "NULL" || [$cut_iterm getNet] eq "NULL"} {
    puts "SCAN FAIL: SCAN_CUT_PIN '$::env(SCAN_CUT_PIN)' is no connected pin in the database"
    exit 1
  }
  set cut_net [$cut_iterm getNet]
  $cut_net setDoNotTouch 0
  set tie_net [tie_low_net]
  set moved 0
  foreach iterm [$cut_net getITerms] {
    if {$iterm ne $cut_iterm && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tie_net
      incr moved
    }
  }
  puts "SCAN cut [$cut_net getName] at $::env(SCAN_CUT_PIN): $moved loads moved to a tie-low net"
}

# The same for an enable request: its read-select inputs move to a tie-low
# net, and the net that they read stays in the list.
if {[info exists ::env(SCAN_CUT_REQUEST)] && $::env(SCAN_CUT_REQUEST) ne ""} {
  set cut_net [$block findNet $::env(SCAN_CUT_REQUEST)]
  if {$cut_net eq "NULL"} {
    puts "SCAN FAIL: SCAN_CUT_REQUEST '$::env(SCAN_CUT_REQUEST)' is no net in the database"
    exit 1
  }
  set tie_net [tie_low_net]
  set moved 0
  foreach tree_net [buffer_tree $cut_net] {
    $tree_net setDoNotTouch 0
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && [string match *.u_read_select.* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $tie_net
        incr moved
      }
    }
  }
  if {$moved == 0} {
    puts "SCAN FAIL: SCAN_CUT_REQUEST '$::env(SCAN_CUT_REQUEST)' reaches no read-select cell"
    exit 1
  }
  puts "SCAN cut $::env(SCAN_CUT_REQUEST): $moved read-select inputs moved to a tie-low net"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Bond pads, corners and I/O fillers have no function and no model.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} \
  $::env(SCAN_DIR)/roscoff_chip.v

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# The database escapes brackets in instance names, and write_verilog drops the
# backslashes, so a probe names the instance as the netlist spells it.
proc verilog_name {name} {
  return "\\[string map {\\ {}} $name] "
}

set chain_file [open $::env(SCAN_CHAINS)]
set chain -1
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+adc_i\[(\d+)\]\s+dac_i\[(\d+)\]\s+(\d+)\s*$} $line - chain scan_in scan_out length]} {
    if {$scan_in != $chain || $scan_out != $chain} {
      puts "SCAN FAIL: chain $chain runs from adc_i\[$scan_in\] to dac_i\[$scan_out\]"
      incr errors
    }
    set declared($chain) $length
    set flops($chain) {}
  } elseif {$chain >= 0 && [regexp {^\s+(\S+)\s*$} $line - name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      puts "SCAN FAIL: $name of chain $chain is not a scan flip-flop in the database"
      incr errors
    }
    lappend flops($chain) $name
  } else {
    puts "SCAN FAIL: unreadable chain list line '$line'"
    incr errors
  }
}
close $chain_file

set chains [lsort -integer [array names flops]]
if {$chains ne {0 1 2 3}} {
  puts "SCAN FAIL: chains '$chains' listed, 0 to 3 expected"
  incr errors
}
foreach chain $chains {
  if {[llength $flops($chain)] != $declared($chain)} {
    puts "SCAN FAIL: chain $chain lists [llength $flops($chain)] flip-flops for a length of $declared($chain)"
    incr errors
  }
}
if {$errors > 0} {
  exit 1
}

# ------------------------------------------------------------------------------
# Bench include
# ------------------------------------------------------------------------------

set lengths {}
foreach chain $chains {
  lappend lengths [llength $flops($chain)]
}
set longest [tcl::mathfunc::max {*}$lengths]

set include [open $::env(SCAN_DIR)/scan_chains.svh w]
puts $include "// Written by tests/scan_netlist.tcl from [file tail $::env(SCAN_ODB)] and [file tail $::env(SCAN_CHAINS)]"
puts $include ""
foreach chain $chains length $lengths {
  puts $include "localparam int LENGTH_$chain = $length;"
}
puts $include "localparam int LONGEST = $longest;"
puts $include ""

# Q of every flip-flop, indexed by its place in the chain from the scan input
foreach chain $chains {
  puts $include "wire \[LONGEST-1:0\] chain_q_$chain;"
  set position 0
  foreach name $flops($chain) {
    puts $include "assign chain_q_$chain\[$position\] = dut.[verilog_name $name].Q;"
    incr position
  }
  for {} {$position < $longest} {incr position} {
    puts $include "assign chain_q_$chain\[$position\] = 1'b0;"
  }
  puts $include ""
}

# ------------------------------------------------------------------------------
# Flip-flops that capture SRAM outputs
# ------------------------------------------------------------------------------

# The SRAMs are not on the chains and are written by the shifting logic, so
# their contents at capture are unknown on a tester. The flip-flops whose D
# input a macro output reaches through logic are marked, and the bench leaves
# their captured values unjudged.
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
array set visited {}
array set sram_fed {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[info exists visited($net)]} {
    continue
  }
  set visited($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set sram_fed([$inst getName]) 1
      }
    } elseif {[$master isCore] && [$inst findITerm CLK] eq "NULL"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}

puts $include "// Flip-flops whose D input an SRAM output reaches ([array size sram_fed] in all)"
foreach chain $chains {
  set mask ""
  for {set position [expr {$longest - 1}]} {$position >= 0} {incr position -1} {
    set name [lindex $flops($chain) $position]
    append mask [expr {$name ne "" && [info exists sram_fed($name)] ? 1 : 0}]
  }
  puts $include "localparam bit \[LONGEST-1:0\] SRAM_FED_$chain = $longest'b$mask;"
}

if {!$observe} {
  close $include
  puts "scan netlist and probes written for chains of $lengths flip-flops, [array size sram_fed] of them fed by SRAM outputs"
  exit 0
}

# ------------------------------------------------------------------------------
# Read requests
# ------------------------------------------------------------------------------

# The pattern sets each wrapper's read_pending_q, so that every read register
# loads its word in the capture.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != 7} {
  puts "SCAN FAIL: [llength $macros] SRAM macros in the database, 7 expected"
  incr errors
}

foreach chain $chains {
  foreach name $flops($chain) {
    if {[regexp {^(.+)\.read_pending_q\$} $name - wrapper]} {
      lappend read_pending($wrapper) $name
    }
  }
}
foreach macro $macros {
  set wrapper [regsub {\.[^.]+$} $macro ""]
  if {![info exists read_pending($wrapper)] || [llength $read_pending($wrapper)] != 1} {
    puts "SCAN FAIL: no single read_pending_q flip-flop of $wrapper on the chains"
    incr errors
  } else {
    set request([lindex $read_pending($wrapper) 0]) 1
  }
}

puts $include ""
puts $include "// Read request flip-flops of the SRAM wrappers"
foreach chain $chains {
  set mask ""
  for {set position [expr {$longest - 1}]} {$position >= 0} {incr position -1} {
    set name [lindex $flops($chain) $position]
    append mask [expr {$name ne "" && [info exists request($name)] ? 1 : 0}]
  }
  puts $include "localparam bit \[LONGEST-1:0\] READ_PENDING_$chain = $longest'b$mask;"
}

# ------------------------------------------------------------------------------
# SRAM input pins
# ------------------------------------------------------------------------------

# Address, data and enable pins of both ports. A_DLY, the bit masks and the
# clocks are left out. A pin that is unconnected, undriven or tied fails here
# and is left out of the simulation.
set pin_pattern {^A_(BIST_)?(MEN|WEN|REN|ADDR\[\d+\]|DIN\[\d+\])$|^A_BIST_EN$}
set pins {}
set listed 0
set unusable 0
foreach macro $macros {
  set inst [$block findInst $macro]
  set names {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp $pin_pattern $pin]} {
      lappend names $pin
    }
  }
  foreach pin [lsort -dictionary $names] {
    incr listed
    set net [[$inst findITerm $pin] getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$net eq "NULL"} {
      puts "SCAN FAIL: $macro/$pin is not connected"
      incr unusable
    } elseif {[$net getSigType] in {POWER GROUND}} {
      puts "SCAN FAIL: $macro/$pin is on supply net [$net getName]"
      incr unusable
    } elseif {$driver eq ""} {
      puts "SCAN FAIL: $macro/$pin is on net [$net getName] without a driver"
      incr unusable
    } elseif {[string match sg13g2_tie* $driver]} {
      puts "SCAN FAIL: $macro/$pin is tied by $driver"
      incr unusable
    } else {
      lappend pins [list "$macro/$pin" [verilog_name [$net getName]]]
    }
  }
}

set pin_count [llength $pins]
foreach entry $requests {
  lappend pins [list [lindex $entry 0] [verilog_name [lindex $entry 1]]]
}

puts $include ""
puts $include "// Address, data and enable pins of the SRAM macros, then the enable"
puts $include "// requests, and their nets"
puts $include "localparam int SRAM_PINS = $pin_count;"
puts $include "localparam int SRAM_REQUESTS = [llength $requests];"
puts $include ""
puts $include "function automatic string sram_pin_name(input int pin);"
puts $include "  case (pin)"
set index 0
foreach pin $pins {
  puts $include "    $index: return \"[lindex $pin 0]\";"
  incr index
}
puts $include "    default: return \"\";"
puts $include "  endcase"
puts $include "endfunction"
puts $include ""

# Forced to a constant, the inverse of the value that the net carries when
# the force starts
puts $include "task automatic invert_sram_pin(input int pin);"
puts $include "  case (pin)"
set index 0
foreach pin $pins {
  set net "dut.[lindex $pin 1]"
  puts $include "    $index: if ($net === 1'b1) force $net = 1'b0; else force $net = 1'b1;"
  incr index
}
puts $include "    default: ;"
puts $include "  endcase"
puts $include "endtask"
puts $include ""
puts $include "task automatic release_sram_pin(input int pin);"
puts $include "  case (pin)"
set index 0
foreach pin $pins {
  puts $include "    $index: release dut.[lindex $pin 1];"
  incr index
}
puts $include "    default: ;"
puts $include "  endcase"
puts $include "endtask"
close $include

if {$errors > 0} {
  exit 1
}
puts "SCAN SRAM input pins listed $listed on [llength $macros] macros, $unusable of them tied or unconnected, [array size request] read requests set"
puts "SCAN SRAM enable requests listed [llength $requests] on [llength $macros] wrappers"
puts "scan netlist and probes written for chains of $lengths flip-flops, [array size sram_fed] of them fed by SRAM outputs"
