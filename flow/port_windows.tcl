# ==============================================================================
# port_windows.tcl   Timing windows at the pads in every mode
# ==============================================================================

set script_file [file normalize [info script]]
set project_dir [file dirname [file dirname $script_file]]

proc fail {message} {
  puts "PORT WINDOWS FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# ------------------------------------------------------------------------------
# Corners and rows
# ------------------------------------------------------------------------------

# Liberty views of each sign-off corner: standard cells, pads, SRAMs
set corner_views {
  slow_1p08V_125C  {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
  typ_1p20V_25C    {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast_1p32V_m40C  {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
set corner_titles {slow_1p08V_125C Slow typ_1p20V_25C Typical fast_1p32V_m40C Fast}
set srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Key, ports, kind of window, and the ports and window as the integration
# notes name them
set window_rows {
  adc.setup        {adc_i[*] adc_q[*]}              setup
    "``adc_i``, ``adc_q``"                "setup before the sample-phase edge"
  adc.hold         {adc_i[*] adc_q[*]}              hold
    "``adc_i``, ``adc_q``"                "hold after the sample-phase edge"
  strobe.setup     {adc_strobe}                     setup
    "``adc_strobe``"                      "setup before every edge"
  strobe.hold      {adc_strobe}                     hold
    "``adc_strobe``"                      "hold after every edge"
  dac.latest       {dac_i[*] dac_q[*] epoch_out}    latest
    "``dac_i``, ``dac_q``, ``epoch_out``" "latest change after the loading edge"
  dac.earliest     {dac_i[*] dac_q[*] epoch_out}    earliest
    "``dac_i``, ``dac_q``, ``epoch_out``" "earliest change after the loading edge"
  status.latest    {status_lock status_irq}         latest
    "``status_lock``, ``status_irq``"     "latest change after the loading edge"
  status.earliest  {status_lock status_irq}         earliest
    "``status_lock``, ``status_irq``"     "earliest change after the loading edge"
  mosi.setup       {spi_mosi}                       setup
    "``spi_mosi``"                        "setup before the rising ``spi_sclk`` edge"
  cs.fall          {spi_cs_n}                       fall
    "``spi_cs_n``"                        "fall before the first rising ``spi_sclk``"
  miso.latest      {spi_miso}                       latest
    "``spi_miso``"                        "latest change after the rising edge"
  miso.earliest    {spi_miso}                       earliest
    "``spi_miso``"                        "earliest change after the rising edge"
}

# Tester windows of mode shift, where clk is the tester's 50 ns clock
set shift_inputs {adc_i[*] adc_q[*] adc_strobe spi_cs_n spi_mosi}
set shift_outputs {dac_i[*] dac_q[*] epoch_out status_lock status_irq spi_miso}
set shift_rows [list \
  scan_en.setup   {scan_en}                          setup    - "Setup of ``scan_en`` before the edge" \
  inputs.setup    $shift_inputs                      setup    - "Setup of the other inputs before the edge" \
  inputs.hold     [concat $shift_inputs scan_en]     hold     - "Hold of the inputs after the edge" \
  outputs.latest  $shift_outputs                     latest   - "Latest output change after the edge" \
  outputs.earliest $shift_outputs                    earliest - "Earliest output change after the edge"]

set strobe_rows {
  pad_route      %.3f  "Falling strobe through the input pad and route"
  clock_arrival  %.3f  "Clock arrival at the strobe register"
  setup_time     %.3f  "Setup time of the strobe register"
  slack          %.3f  "Setup slack"
  lowest_clock   %.2f  "Lowest clock arrival that meets setup"
}

set strobe_register u_core.u_sample_input.strobe_q

# ==============================================================================
# One corner
# ==============================================================================

if {[info exists ::env(PORT_WINDOWS_CORNER)]} {
  set corner [setting PORT_WINDOWS_CORNER]
  set mode   [setting PORT_WINDOWS_MODE]
  if {$mode ni {func bist shift}} {
    fail "no windows of mode $mode, only func, bist and shift"
  }
  if {![dict exists $corner_views $corner]} {
    fail "no corner $corner, only [dict keys $corner_views]"
  }
  lassign [dict get $corner_views $corner] cell_view pad_view sram_view

  set platform_dir [file join [setting FLOW_HOME] platforms ihp-sg13g2 lib]
  set kit_dir      [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref]
  set libraries [list $platform_dir/sg13g2_stdcell_$cell_view.lib \
                      $kit_dir/sg13g2_io/lib/sg13g2_io_$pad_view.lib]
  foreach sram $srams {
    lappend libraries $kit_dir/sg13g2_sram/lib/${sram}_$sram_view.lib
  }
  set database    [setting PORT_WINDOWS_ODB]
  set parasitics  [setting PORT_WINDOWS_SPEF]
  set constraints [file join $project_dir constraints $mode.sdc]
  foreach file [concat $libraries [list $database $parasitics $constraints]] {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }

  # ----------------------------------------------------------------------------
  # Design, constraints and parasitics
  # ----------------------------------------------------------------------------

  foreach library $libraries {
    read_liberty $library
  }
  read_db $database

  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock] && [llength [get_lib_cells -quiet [$master getName]]] == 0} {
        fail "no Liberty view of [$master getName] at $corner"
      }
    }
  }

  set ::clock_tree_built 1
  source $constraints
  set_operating_conditions -analysis_type on_chip_variation

  # spi_cs_n releases the reset of the SPI frame registers, so its window is a
  # recovery check, which the timer leaves out unless asked.
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The SPEF comes after the constraints. A net that the timer reduced before
  # set_load would keep its load without the board's 5 pF.
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics: $message"
  }

  # ----------------------------------------------------------------------------
  # Worst path of a selection
  # ----------------------------------------------------------------------------

  # Reads the first path of a report sorted by slack, which is the worst of
  # the selection over every path group. Times are in ns from the launch edge
  # of the first period.
  proc worst_path {side selection what} {
    set command [list report_checks -path_delay $side {*}$selection -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1 -format full_clock -digits 6]
    set message [with_output_to_variable report $command]
    set number {(-?\d+\.\d+)}
    set path [dict create]
    set edges {}
    foreach line [split $report \n] {
      if {[regexp {^Startpoint: (\S+)} $line -> name]} {
        dict set path from $name
      } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
        dict set path to $name
      } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $line -> delay time]} {
        lappend edges $time
      } elseif {[regexp "^\\s*$number\\s+$number\\s+\[v^\] input external delay" $line -> delay]} {
        dict set path input_delay $delay
      } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> delay time]} {
        dict set path clock_arrival [expr {$time - $delay}]
      } elseif {[regexp "^\\s*$number\\s+$number\\s+library (setup|recovery) time" $line -> delay]} {
        dict set path setup_time [expr {-$delay}]
      } elseif {[regexp "^\\s*$number\\s+data arrival time" $line -> time] && ![dict exists $path arrival]} {
        dict set path arrival $time
      } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $line -> slack]} {
        dict set path slack $slack
        break
      }
    }
    if {![dict exists $path slack]} {
      fail "no constrained $side path $what ([string trim "$report $message"])"
    }
    if {[llength $edges] != 2 || ![dict exists $path arrival]} {
      fail "the $side path $what has no launch and capture edge"
    }
    dict set path launch  [lindex $edges 0]
    dict set path capture [lindex $edges 1]
    return $path
  }

  proc figure {path key} {
    if {![dict exists $path $key]} {
      fail "the path from [dict get $path from] to [dict get $path to] gives no $key"
    }
    return [dict get $path $key]
  }

  # ----------------------------------------------------------------------------
  # Windows
  # ----------------------------------------------------------------------------

  set rows {}
  proc row {args} {
    lappend ::rows [join $args "  "]
    puts [join $args "  "]
  }

  puts "Port windows of mode $mode at $corner (ns)"
  if {$mode eq "shift"} {
    set window_rows $shift_rows
  }

  # Input setup is the capture period less the input delay and the setup
  # slack, and hold the input delay less the hold slack, both counted from
  # the capture edge. At an output both windows are the pad arrival after the
  # loading edge, which is the capture period less the setup uncertainty,
  # output delay and setup slack, or the hold slack plus the hold uncertainty.
  foreach {key ports kind - -} $window_rows {
    set targets [get_ports -quiet $ports]
    if {[llength $targets] == 0} {
      fail "no port matches $ports"
    }
    switch $kind {
      setup    {set path [worst_path max [list -from $targets] "from $ports"]}
      fall     {set path [worst_path max [list -fall_from $targets] "from $ports"]}
      hold     {set path [worst_path min [list -from $targets] "from $ports"]}
      latest   {set path [worst_path max [list -to $targets] "to $ports"]}
      earliest {set path [worst_path min [list -to $targets] "to $ports"]}
    }
    dict with path {
      switch $kind {
        setup - fall {
          set value [expr {$capture - $launch - [figure $path input_delay] - $slack}]
        }
        hold {
          set value [expr {$launch + [figure $path input_delay] - $slack - $capture}]
        }
        default {
          set value [expr {$arrival - $launch}]
        }
      }
      row window $key [format %.6f $value] [format %.6f $slack] $from $to
    }
  }

  # ----------------------------------------------------------------------------
  # Strobe capture
  # ----------------------------------------------------------------------------

  if {$mode eq "func"} {
    set strobe_pins [get_pins -quiet "$strobe_register*/D"]
    if {[llength $strobe_pins] != 1} {
      fail "[llength $strobe_pins] data pins match the strobe register $strobe_register"
    }
    set path [worst_path max [list -fall_from [get_ports adc_strobe] -to $strobe_pins] \
                "from a falling adc_strobe to $strobe_register"]
    dict with path {
      set clock_latency [expr {[figure $path clock_arrival] - $capture}]
      set strobe(pad_route)     [expr {$arrival - $launch - [figure $path input_delay]}]
      set strobe(clock_arrival) $clock_latency
      set strobe(setup_time)    [figure $path setup_time]
      set strobe(slack)         $slack
      set strobe(lowest_clock)  [expr {$clock_latency - $slack}]
    }
    foreach {key - -} $strobe_rows {
      row strobe $key [format %.6f $strobe($key)]
    }
  }

  # ----------------------------------------------------------------------------
  # Worst slack of the mode
  # ----------------------------------------------------------------------------

  foreach {check side} {setup -max hold -min} {
    set slack [worst_slack $side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "no worst $check slack at $corner ($slack)"
    }
    row worst $check [format %.6f $slack]
  }

  if {[info exists ::env(PORT_WINDOWS_RESULT)]} {
    set result [open $::env(PORT_WINDOWS_RESULT) w]
    puts $result "corner  $corner\nmode  $mode"
    puts $result [join $rows \n]
    close $result
  }
  exit 0
}

# ==============================================================================
# Tables of all corners
# ==============================================================================

set work_dir   [setting PORT_WINDOWS_DIR]
set table_file [setting PORT_WINDOWS_TABLE]
set run        [setting PORT_WINDOWS_RUN]
set corners    [setting PORT_WINDOWS_CORNERS]
set shift_corners [setting PORT_WINDOWS_SHIFT_CORNERS]

foreach {mode mode_corners} [list func $corners bist $corners shift $shift_corners] {
  foreach corner $mode_corners {
    if {![dict exists $corner_titles $corner]} {
      fail "no corner $corner, only [dict keys $corner_titles]"
    }
    set result [file join $work_dir ${mode}_$corner.txt]
    if {![file exists $result]} {
      fail "no result of mode $mode at $corner, see [file rootname $result].log"
    }
    set channel [open $result]
    foreach line [split [string trim [read $channel]] \n] {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] in {window strobe worst}} {
        set value($mode.[lindex $fields 0].[lindex $fields 1].$corner) [lindex $fields 2]
      }
    }
    close $channel
  }
}

proc value {name corner format} {
  if {![info exists ::value($name.$corner)]} {
    fail "no figure $name at $corner"
  }
  return [format $format $::value($name.$corner)]
}

# Simple reStructuredText table, each column as wide as its longest cell
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    if {$row eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines \n]
}

set titles [lmap corner $corners { dict get $corner_titles $corner }]
set shift_titles [lmap corner $shift_corners { dict get $corner_titles $corner }]

foreach mode {func bist} {
  set windows($mode) {}
  foreach {key - - ports window} $window_rows {
    lappend windows($mode) [concat [list $ports $window] \
      [lmap corner $corners { value $mode.window.$key $corner %.2f }] [list $run]]
  }
}
set strobes {}
foreach {key format label} $strobe_rows {
  lappend strobes [concat [list $label] [lmap corner $corners { value func.strobe.$key $corner $format }] [list $run]]
}
set tester {}
foreach {key - - - label} $shift_rows {
  lappend tester [concat [list $label] [lmap corner $shift_corners { value shift.window.$key $corner %.2f }] [list $run]]
}
set summary {}
foreach mode {func bist shift} mode_corners [list $corners $corners $shift_corners] {
  foreach check {setup hold} {
    lappend summary [concat [list $mode $check] \
      [lmap corner $corners {
        expr {$corner in $mode_corners ? [value $mode.worst.$check $corner %+.3f] : "-"}
      }] [list $run]]
  }
}

set text [join [list \
  "Pad timing windows of modes func, bist and shift, written by flow/port_windows.tcl from" \
  "the results in $work_dir." \
  "" \
  "Windows at the pads (integration notes 4.3), in ns" \
  "" \
  [table [concat {Ports Window} $titles Run] $windows(func)] \
  "" \
  "Windows at the pads in mode bist (4.3), in ns" \
  "" \
  [table [concat {Ports Window} $titles Run] $windows(bist)] \
  "" \
  "Strobe capture (4.4), in ns" \
  "" \
  [table [concat Figure $titles Run] $strobes] \
  "" \
  "Timing summary (4.6), in ns" \
  "" \
  [table [concat {Mode Check} $titles Run] $summary] \
  "" \
  "Windows of mode shift (6.2), in ns" \
  "" \
  [table [concat Window $shift_titles Run] $tester]] \n]

set output [open $table_file w]
puts $output $text
close $output
puts $text
exit 0
