.. ============================================================================
.. trial-fp1.rst
.. Trial of the reworked north band to global routing
.. ============================================================================

=====================================================
Run record: trial fp1, the north band to global route
=====================================================

Trial ``fp1`` ran the flow from the floorplan to global routing on the
synthesized netlist of run ``signoff-2`` (the RTL freeze) with the first
version of the reworked north band: TB at core (720, 1300), RXFB1 at the
east end of the band, an inclusive placement region over the band for the
SPI slave, register file, memory BIST and receive frame-buffer ports, a
buffer at SRAM pins, the Metal4 hot-spot straps, the padded clock buffers
and the clock wire RC fitted to extraction. It was not committed as one
commit; its flow files lie between 7ecbd4c and 0147e7c. It ran on 8 threads.

1 Results
=========

Placement and the tree came out as below. The figures are the flow's own
reports (slow corner of mode ``func``).

=========================================  ===================================
Item                                       fp1
=========================================  ===================================
Setup before the tree (ideal clocks)       -1.19 ns (the ``adc_strobe`` input
                                           path, as in ``freeze-place``)
Setup, hold after the tree and repair      +0.19 ns, +0.10 ns
Standard-cell area after the tree          723,034 um2
SRAM pin buffers                           236 at outputs, 530 at inputs
Hot-spot straps                            41 on Metal4, 13,304 um, 248 taps,
                                           8 PDN-0110 (see below)
Global-route overflow                      14 (M2 7, M3 4, M4 2, M5 1)
=========================================  ===================================

The global router stopped with these lines after its 30 extra iterations:

::

  Metal2          311480         97614           31.34%             0 /  1 /  7
  Metal3          557770        147918           26.52%             1 /  0 /  4
  Metal4          762131        102272           13.42%             0 /  1 /  2
  Metal5          950808         64930            6.83%             1 /  0 /  1
  [ERROR GRT-0116] Global routing finished with congestion.

2 Diagnosis
===========

Every overflowed tile lies at one of TB's two upper corners: x 1080 to
1116 um at y 1771 to 1800 (west end) and x 1879 to 1987 um at y 1670 to
1800 (east end, in the 28 um left between TB's halo and the core edge and
beyond the core). Their nets are RXFB0 and RXFB1 BIST read data and the
band's logic reaching the centre around TB.

A review of the trial placement found why the band's nets went so far. The
region held only the units' 211 named flip-flops, since flat synthesis
leaves their logic unnamed. Global placement counted the region's 314,953
um2 as blocked for every other cell, and legalization after timing repair
moved 173 cells out of it, by up to 387 um. The same review found 167 SRAM
inputs still on far drivers, because the pin-buffer script counted the
buffer just added for a neighbouring pin on the same net as the pin's
nearest cell (``doc/design_review.rst``, rows F1 to F4).

The eight PDN-0110 warnings ("No via inserted between Metal5 and
TopMetal1") lie at x 1606.58 to 1606.68 um over TXFB1, 0.1 um slivers
where an SRAM strap end meets a TopMetal1 stripe. The strap step's grid
reads every existing shape, so it sees them; the floorplan's grid had
joined those straps already. The first version of the strap script, whose
taps lay between rail stacks, gave 237 of them on the signoff-2 placement.

3 Fixes for the closing run
===========================

- The region is dropped (``flow/floorplan.tcl`` says why).
- TB moves 60 um west, which leaves 108 um beside its east end and 123 um
  between its west end and ACQ0.
- An SRAM input counts only its driver, an output its nearest load, and
  the buffers at south-facing pins start below the halo.
- ``make check_floorplan`` fails when an SRAM signal pin has no cell
  within 60 um; on the fp1 placement before the fix it failed on 67 pins.

Detailed routing, extraction and sign-off were not run on fp1.
