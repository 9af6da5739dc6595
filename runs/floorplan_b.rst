Floorplan B: each view in its own channel
=========================================

This run rearranged the SRAM rows after the trial global route of the third
placement overflowed by 6,294, and placed and globally routed the same
netlist again (the synthesis of the third placement run, 101,423 cells). It
ran ``make place groute`` at 4 threads with flow/macros.tcl and
flow/groute_check.tcl changed and every other flow file as before. The global
route now has no overflow.

Cause
-----

Nearly all of the old overflow sat in gcells without any capacity: 5,921 of
the report's 6,046 entries read ``capacity:0 usage:1``. The SRAMs block
Metal2 and Metal4 over their whole area, and the I/O cells block every
signal layer, so these are wires that crossed a macro row upright or ran
through the pad ring. The average usage was only 23.8%.

Rows B and B' and the slot (1,674 overflow inside the core) came from the
engines being split across the two rows. ``u_nbr_orig`` and ``u_nbr_rew`` faced
north into the stream channel, and ``u_ctx_init`` sat at the north edge, so
the placer pulled each engine's ``ctx_select``, the decoder's engine and the
encoder's block, issue and syntax stages up there, while both context windows
stayed in the engine channel beside ``u_ctx_dec`` and ``u_ctx_enc``. The
decoder's window and its ``ctx_select`` ended up 1,170 um apart, and the
encoder's window and issue stage 1,274 um apart, with every wire between them
crossing two rows through 390 to 730 um gaps.

The pad ring (4,620 overflow by gcell centre, 4,571 in the old record's count
by core height) took the same crossings. ``u_mv_orig``, ``u_mv_rew``,
``u_nbr_orig`` and ``u_nbr_rew`` were flush with the west and east core
edges, so a wire that had to pass one of them near the edge went out across
the pads, up or down in the bond-pad band, and back in. The 230 nets with
overflow in the ring were 222 core nets and 8 pad nets. One example is
``_017289_``, from (2,536, 1,606) to (2,536, 1,372) under ``u_nbr_rew``,
which ran out through the east pads. The pad nets (``io_clk``,
``in_start``, ``in_data[1:0]``, ``out_start``, ``out_valid`` and
``out_data[1:0]``) ran from pads below rows B and B' to registers above
them, past the same flush macros, so the pad order was left as it was. The core ring is on
TopMetal1 and TopMetal2 and took no part, and the reserved corner had no
overflow.

Fix
---

Each view now has a channel of its own, and every SRAM faces the logic that
reads it. The decoder's SRAMs (``u_ctx_dec``, ``u_mv_orig``, ``u_nbr_orig``
and both syntax buffer macros) face the south channel, and the encoder's
(``u_ctx_enc``, ``u_mv_rew``, ``u_nbr_rew``) and ``u_ctx_init`` face the
north channel. Rows B and B' stand back to back as one barrier, each row B'
macro on its partner, and keep a lane of 207 um from the west and east core
edges, with a gap of 415 um between the two stacks. The plan's floorplan
section gives the rows and how they follow a smaller core.
flow/check_floorplan.py now holds the new rows and checks two new rules. Each
SRAM's pin edge must face at least 100 um of free core, and a macro between
rows A and C must keep at least 100 um to the west and east edges. Both were
seen to fail, the lanes on the third placement's database (four macros flush)
and the pin faces on a copy of this floorplan with ``u_nbr_orig`` turned to
MX, where it faces ``u_nbr_rew``. The router writes no congestion report when
there is no overflow, and the copy of the old one then looked like this run's,
so flow/groute_check.tcl now deletes it first. It also saves a picture with
the routing congestion heat map.

From ``groute.log``::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          509803        208984           40.99%             0 /  0 /  0
   Metal3          920760        316550           34.38%             0 /  0 /  0
   Metal4         1237699        240405           19.42%             0 /  0 /  0
   Metal5         1578044        135657            8.60%             0 /  0 /  0
   Total          4246306        901596           21.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9113882 um
   [INFO GRT-0303] Global routing runtime = 00:14:06

From ``2_floorplan.log`` and ``3_place.log``::

   SRAM rows: south channel 642.1 um, north channel 798.5 um, barrier lanes 207.4 um, middle gap 414.6 um
   setup after repair_design: wns -20.036 ns, tns -38673.7 ns
   setup after repair_timing: wns -10.046 ns, tns -13219.6 ns

Overflow by region, counted from the congestion reports by gcell centre:

.. list-table::
   :header-rows: 1

   * - Region
     - Third placement
     - Floorplan B
   * - pad ring, east side
     - 3,042
     - 0
   * - pad ring, west side
     - 1,578
     - 0
   * - over ``u_nbr_orig`` and ``u_nbr_rew`` (row B')
     - 1,309
     - 0
   * - over ``u_syn_1`` (row B)
     - 189
     - 0
   * - slot between rows B and B'
     - 176
     - 0
   * - total (Metal2, Metal3, Metal4, Metal5)
     - 6,294 (425, 4,167, 933, 769)
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Third placement
     - Floorplan B
   * - core and die (um)
     - 2,299.20 x 2,298.24 in 3,019.2 x 3,020
     - unchanged
   * - utilisation (floorplan check)
     - 53.8%
     - 53.8%
   * - WNS and TNS after one pass of repair_timing (ns)
     - -11.86, -12,749
     - -10.05, -13,220
   * - violating endpoints after repair (sum of the per-unit lines)
     - 6,404
     - 5,524
   * - global route wirelength (um)
     - 10,011,232
     - 9,113,882
   * - global route time
     - 33 min 31 s at 8 threads
     - 8 min 47 s to 14 min 32 s in four runs at 4 threads
   * - placement time at 4 threads
     - not run
     - 10 min 14 s
   * - decoder window to decoder ``ctx_select`` (um)
     - 1,170
     - 540
   * - encoder window to encoder issue stage (um)
     - 1,274
     - 513
   * - decoder output queue to syntax buffer control (um)
     - 658
     - 434

The distances join the centres of each unit's named cells. Timing is still
set by logic depth. The decoder's worst path (``syntax[247]`` to
``cur_state[3]``, -10.05 ns) runs through 68 cells, 3.3 mm from cell to
cell, and its ends stand 1,300 um apart, because the decoder's top level lies
between its window at the south-west and its output queue by the syntax
buffer at the south-east. With placement parasitics its wires add 0.17 ns to
17.46 ns of cell delay (0.32 ns to 18.96 ns on the old worst path), though
their load is also inside the cell delays. The encoder's block stage was
placed by the syntax buffer in the south channel, 1,341 um from the
encoder's window, and crosses the barrier through the east lane. No region
or placement guide was added, since pulling a unit together would save a
fraction of a nanosecond on paths that miss by 5 to 10 ns.

Not checked: routing with the clock tree and a buffered scan enable (both
are still single nets of 11,812 and 14,211 pins here), detailed routing, hold,
static IR drop with the new macro positions, and a smaller netlist. The rows
were only placed, not routed, on cores of 2,045 um and 1,895 um made from
this netlist. pdngen now reports 58 Metal1 rails beside the east edges of
``u_syn_0`` and ``u_syn_1`` that miss one via to TopMetal1 (PDN-0110), where
a TopMetal1 strap overlaps the rail's cut end. Those rails still reach the
next strap, and ``make ci-checks``, whose power grid check found both nets
connected, passed in ``func`` and ``shift``. ``signoff run --early`` on
the placed database gave SIGNOFF PARTIAL with sdc, constrained and
exceptions passed. TNS came out 470 ns worse although WNS and the number of
failing endpoints improved.
