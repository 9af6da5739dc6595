First routed run: clock trees, routing and GDS on the third placement
=====================================================================

This run took the third placement (RTL 6a5de14, 101,423 cells, the old rows B
and B') through the new stages after placement, to a GDS, and ran the whole
sign-off on it once, so that every class of violation has been seen. It was
started before the RTL and floorplan changes of the fourth and fifth
placements, and its figures belong to that old netlist. Each stage ran at 6
threads: ``make cts``, ``make global-route``, ``make route`` with the
detailed router stopped after its fourth iteration (``DROUTE_END_ITERATION``),
``make final`` and ``make gds``, then ``signoff run signoff/coot_trx.toml``
without ``--record``.

Stages
------

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
     - Time
   * - clock tree
     - -12.10 / -14,873
     - -1.52 / -153.0
     - 15.0 min with repair
   * - setup repair, one pass (385 buffers, 801 resized)
     - -11.63 / -6,696
     - -1.52 / -153.0
     -
   * - hold repair, at most 5 passes (944 buffers)
     - -11.63 / -6,751
     - -1.22 / -52.8
     -
   * - global route
     - -15.44 / -9,330
     - -1.25 / -30.8
     - 7.3 min
   * - extracted (OpenRCX)
     - -17.84 / -9,023
     - -0.99 / -28.1
     - 1.7 min

The three trees keep the kit's fanout limit of 8 on every net (core_clk 3,699
nets, io_clk 61, ring_clk 38). The 13 SRAM clock pins hang on register leaves
22 to 97 um from their drivers. Extracted insertion at slow runs from 1.74 to
3.71 ns on core_clk (1.97 ns of skew), 1.99 to 2.49 ns on io_clk and 0.80 to
0.96 ns on ring_clk. The core_clk skew comes from the 120 clock gates, which
the tree builder puts on a tree of their own instead of balancing them with
the registers.

Global route overflowed by 3,255 (Metal2 1,127, Metal3 308, Metal4 1,459,
Metal5 361), the old floorplan's congestion that floorplan B removed. The
detailed router left 3,986 markers after four iterations (43,704, 12,742,
11,912, 3,986), 3,127 of them shorts and 2,686 of those on Metal4, mostly at
the supply pins of row B' (y of 1,480 to 1,610 um). 40 signal nets had no
wires. 774 antenna diodes were placed beside SRAM pins, but repair_antennas
did not run: its check sat on one net for over 30 minutes while every other
thread stood idle, twice. Utilisation after routing was 57% without fillers.
The GDS has the seal ring, our own Activ and GatPoly fill (17,247 cells) and
the kit's metal fill, and the reserved corner holds no shape in it.

Sign-off
--------

Passed: design, bench, mutants, sdc, constrained, exceptions, and placement,
crossings, grid, equiv, parasitics, corners, coverage, power, macros, gatesim
and rtl (those last eleven failed only on pending rows that no longer matched,
which are now gone). Failed, with the figures that are now in the pending
list:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -19.91 ns slow, -7.85 typical, -1.32 fast; hold -1.74 slow, -1.00 fast; recovery -2.19; shift hold -1.92
     - the old RTL's logic depth; hold on ``scan_in[1]`` to SCD
   * - electrical
     - 14,785 pins over slew, 116 over capacitance
     - scan_en unbuffered (89 ns at its pad, 1,194 ns at the SCE pins), because repair_design skips a net under case analysis
   * - clocks
     - port skew of core_clk 1.15 ns against 0.5 ns
     - the clock gates' own tree
   * - routing
     - 441 shorts plus rule markers
     - the unfinished detailed route in row B'
   * - lvs
     - 35 shorts, VDD to VSS among them
     - the same
   * - structure
     - 5 latches
     - the scan lockup latches, now listed under [[allow]]
   * - size
     - 99,232 cells against 93,000
     - the old netlist; 80,498 at 4967b48
   * - antenna
     - timed out after 60 minutes
     - patience is now 3
   * - ir
     - no figure
     - the power sources named points of an older die
   * - drc
     - not finished when the run was read
     - M4.b 292, M2.b 81, M4.e 74, V4.b 64, NW.b1 58 at the SRAM sides, metal density in 64 windows so far

The whole run took over 90 minutes before the KLayout decks, of which
gatesim took 53, antenna 60 (its time-out) and lvs 87, side by side.

Next
----

Buffer scan_en at placement, bring the clock gates into the register tree's
balancing, find the net that stalls the antenna check, give the detailed
router more iterations once global route is clean (floorplan B is), and widen
the halo at the SRAMs' sides for NW.b1.
