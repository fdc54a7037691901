# ==============================================================================
# layer_rc.tcl   Wire parasitics for estimates, fitted to extraction
# ==============================================================================

# Capacitance per layer is a least-squares fit of the extracted total
# capacitance of the signal nets longer than 200 um in run signoff-1 against
# their routed length per layer. The platform's values held Metal5 at half
# the extracted 0.17 fF/um, so a global-route estimate put 95 fF on a net
# that extracted at 207 fF, and a path met at global route failed by 2.0 ns.
# Resistances stay at the platform's, which include an allowance for vias.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.40E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.65E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.46E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.70E-04

set_layer_rc -via Via1    -resistance 2.0E-3
set_layer_rc -via Via2    -resistance 2.0E-3
set_layer_rc -via Via3    -resistance 2.0E-3
set_layer_rc -via Via4    -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# Placement estimates. Extracted signal nets averaged 0.151 fF/um. The clock
# figures are fitted to the sink arrivals of runs signoff-2 and route-3,
# extracted against estimated on 4_cts.odb, at both corners. Long clock
# wires, mostly on Metal4 and Metal5, extracted at 0.58 to 0.76 ohm/um and
# 0.10 to 0.16 fF/um of Steiner length. The earlier 0.90 ohm/um and 0.150
# fF/um put every tree stage a few ps late, and the long SRAM taps up to
# 0.1 ns late.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.55E-04
set_wire_rc -clock  -resistance 0.60E-03    -capacitance 1.30E-04
