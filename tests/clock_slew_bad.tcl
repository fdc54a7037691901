# ==============================================================================
# clock_slew_bad.tcl   Copy of a final database with a weak pad buffer
# ==============================================================================

# The first buffer below the clk pad becomes an sg13g2_buf_1, whose output
# cannot drive the wire to the root within the slew limit. Its output pin
# is written to CLOCK_SLEW_BAD_PIN for the check's log to name.
read_db $::env(CLOCK_SLEW_BAD_SOURCE)
set block [ord::get_db_block]

set pad_output NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set output [[$iterm getInst] findITerm p2c]
  if {$output ne "NULL"} {
    set pad_output $output
  }
}
if {$pad_output eq "NULL" || [$pad_output getNet] eq "NULL"} {
  puts "CLOCK SLEW BAD: the clk pad drives no net"
  exit 1
}

set buffer NULL
foreach iterm [[$pad_output getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "NULL"} {
  puts "CLOCK SLEW BAD: no buffer on the net of the clk pad"
  exit 1
}

puts "[$buffer getName]: [[$buffer getMaster] getName] becomes sg13g2_buf_1"
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $::env(CLOCK_SLEW_BAD_ODB)

set channel [open $::env(CLOCK_SLEW_BAD_PIN) w]
puts $channel [$buffer getName]/X
close $channel
