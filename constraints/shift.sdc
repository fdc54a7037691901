# ==============================================================================
# shift.sdc : scan mode, shift and capture at 20 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# In test mode the SPI flip-flops are clocked by clk through clock_mux, so
# every flip-flop is on one clock and there are no crossings to except.
create_clock -name clk -period 50.0 [get_ports clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# scan_en is left free so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# The tester holds the reset pin inactive while it shifts and captures.
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------------------------
# Tester interface (clk)
# ------------------------------------------------------------------------------

set tester_inputs  [get_ports {adc_i[*] adc_q[*] adc_strobe spi_cs_n spi_mosi scan_en}]
set tester_outputs [get_ports {dac_i[*] dac_q[*] epoch_out status_lock status_irq spi_miso}]

set_load 5.0 $tester_outputs
set_input_transition 1.0 $tester_inputs
set_input_transition 0.5 [get_ports clk]
set_input_transition 1.0 [get_ports {epoch_in spi_sclk}]

# The tester changes its inputs 5 ns to 10 ns after the clk edge at the pin
# (doc/interface.rst, test pins). The 5 ns minimum covers the clock insertion
# delay, below 3.5 ns, so the scan inputs need no hold delay cells.
set_input_delay  -clock clk -max 10.0 $tester_inputs
set_input_delay  -clock clk -min 5.0  $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs

# ------------------------------------------------------------------------------
# Asynchronous input
# ------------------------------------------------------------------------------

# epoch_in enters through a two-stage synchronizer in every mode. The zero
# input delay only gives the bound a start.
set_input_delay -clock clk 0.0 [get_ports epoch_in]

# The asynchronous input keeps a bound into its synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports epoch_in]

# The asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports epoch_in]
