Second routed run: the present RTL on floorplan B
=================================================

This run took the fifth placement (RTL 4967b48, 80,498 cells, floorplan B)
through the stages after placement to a GDS, at 6 threads, with the stage
scripts that landed in the back-end merge (the copy that ran differs from them
in comments only). Sign-off then ran its timing groups alone
(``signoff run signoff/coot_trx.toml --only slack,clocks,electrical``), because
the whole sign-off of a routed chip takes over 90 minutes. The detailed
router stopped after its fourth iteration, as the Makefile sets.

Against the first routed run on the old netlist and floorplan, the route now
closes. Global route has no overflow after the tree and the fillers, and the
detailed router went from 30,163 markers to 7,581, 6,520 and 130, where the
first run ended at 3,986. Extracted setup is -8.35 ns against -17.84 ns, and
TNS -220 ns against -9,023 ns.

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
   * - clock tree
     - -7.49 / -613
     - -1.59 / -196
   * - setup repair, one pass
     - -6.75 / -167
     - -1.59 / -196
   * - hold repair
     - -6.75 / -186
     - -1.27 / -52.4
   * - global route
     - -7.08 / -465
     - -1.21 / -29.5
   * - extracted (OpenRCX, the flow's own)
     - -8.35 / -220
     - -0.92 / -25.5

Run times at 6 threads: clock tree with repair and global route 12.5 minutes
together, detailed route, final database and GDS 39.7 minutes together.
Utilisation after routing is 56% without fillers. 762 antenna diodes were
placed at the SRAM pins, and repair_antennas did not run (as in the first
run).

Sign-off's timing groups
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, slow
     - -9.58 ns, ``syntax[125]`` to ``cur_state[0]``, 1,470 of 26,350 endpoints, 568 ns in all
   * - setup, func, typical
     - -2.07 ns, same path, 10 endpoints
   * - hold, func, slow / typical / fast
     - -1.76 / -1.23 / -0.94 ns, ``scan_in[1]`` into the SCD pin of a ``ctx_select`` register
   * - hold, shift, slow
     - -1.77 ns, ``u_ring_node.request_data[1]`` to ``u_reg_file.transrate``
   * - slew, every mode and corner
     - about 13,000 pins over, worst 1,509 ns at SCE pins: scan_en is still one unbuffered net
   * - capacitance
     - 7 to 16 pins over, the read data of ``u_mv_orig`` (106 fF against 64 fF)
   * - clocks
     - port skew of core_clk 0.90 ns at slow (limit 0.5), one clock pin at typical 158 ps of slew (limit 150)

Setup at the fast corner passed, and so did every other item of the three
groups. The setup miss is the decoder's path of the fifth placement, 1.2 ns
worse with extracted wires than at placement. The hold misses start at
the ``scan_in[1]`` pad and end at the first flop of chain 1; the flow's hold
repair after the tree did not reach them, and the cause is not yet read. scan_en remains the largest
electrical fault: repair_design skips the net under case analysis, so it
needs its own buffer tree at placement.

Not run on this database: the layout, deck, logic, power and IR groups, and
``--record``.
