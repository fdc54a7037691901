# roscoff.limits.toml: Roscoff-ISL limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling on synthesized logic cells, twice the planned 32,000
cells = 64000

[timing]
max_delay_ns = 10.0

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.3]

# Converter and SPI interfaces, against the clock at its pad
[[timing.port]]
name     = ["adc_i", "adc_q", "adc_strobe"]
modes    = ["func", "bist"]
input_ns = [9.0, 9.0]
against  = "pin"

[[timing.port]]
name      = ["dac_i", "dac_q", "epoch_out"]
modes     = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff   = 5000.0
against   = "pin"

[[timing.port]]
name      = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes     = ["func", "bist"]
input_ns  = [0.0, 40.0]
output_ns = [0.0, 45.0]
load_ff   = 5000.0
against   = "pin"

# Static drop of 2% at 1.25 times the virus power, stated at the virus power
[limits]
ir_drop_pct = 1.6

[power]
corner = "typ_1p20V_25C"

[routing]
top_layer = "Metal5"

[decks]
density = true

# Throughput and latency from the workload and the other bench runs
[[goal]]
figure = "bench_decoder_cycles_per_bit"
max    = 4.0

[[goal]]
figure = "bench_correlator_cycles_per_sample"
max    = 2.0

[[goal]]
figure = "search_phases_covered"
value  = "bench_search_dwells * bench_correlators"
min    = 2046.0

[[goal]]
figure = "search_phases_before_last_dwell"
value  = "(bench_search_dwells - 1) * bench_correlators"
max    = 2045.0

[[goal]]
figure = "bench_max_turnaround_cycles"
max    = 11.0

[[goal]]
figure = "turnaround_cycles_spread"
value  = "bench_max_turnaround_cycles - bench_min_turnaround_cycles"
max    = 0.0

# Outline of the RTL freeze: 52% utilization of the frozen netlist gives a die
# of 2,312.64 um by 2,760 um (6,382,886.4 um2). The bounds are closer than one
# site column (0.48 um by 2,760 um), so they hold this outline alone.
[[goal]]
figure = "die_area_um2"
min    = 6382300.0
max    = 6383500.0
