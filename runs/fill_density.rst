Fill for the density rules
==========================

This record covers the fill of the GDS (``make gds``, flow/gds), tried on
the routed database that the main build wrote for the present design
(``6_final.def`` with its reserved corner). The GDS was streamed twice
from that DEF, once with the flow/gds of b863772 and once with the new
fill, and each was read by the kit's density deck alone::

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
     --path=build/flow/6_final.gds --density_only --density_thr=1 --run_dir=DIR

The deck takes the die's seal-ring boundary (8.742 mm2) as the chip area and
steps its 800 um windows by 400 um, with extra windows along the top and
right edges, 49 in all.

Cause
-----

Without fill, the routed wiring covers 7 to 22% of each window on Metal2,
and 6 to 39% on Metal3 to Metal5 (by the script named under Results). The kit's metal fill keeps 0.42 um from
every shape and places 3.5 or 4 um squares on a 5 or 6 um pitch, then 1 um
squares on a fixed 2.5 or 3 um grid in what is left. That gives 44 to 49%
where a layer is empty, at most 11 to 16% between routed wires, where only
the 1 um squares fit, and nothing on Metal2 where the pins and via landings
of packed cells leave no 1.84 um gap. All 51 windows under 25% (counted
per layer) lie over the core (x and y from 400 to 2,400 um), and Metal2
also stayed under its 35% global minimum. The pad ring and the reserved
corner were not the cause, since the windows that hold them passed.

Fix
---

``fill.py`` now fills Metal1 to Metal5 itself, in three passes with the
origin chosen per polygon: 4 um squares, then 1 x 4 um bars along the
routing direction in the channels that the squares leave, then 1 um squares.
The squares take a tighter pitch on Metal2 (72% where empty) and Metal1
(64%) than on Metal3 to Metal5 (44%), so that the open areas around the
packed core make up its windows. Fill keeps 0.45 um from the wiring and
0.44 um from other fill (rules 0.42 um). The kit's script still fills
TopMetal1 and TopMetal2. The Activ and GatPoly cell is denser (45% Activ,
27% GatPoly where free), because with the old cell both layers sat within
0.7% of their global minimums (Activ 35.69%, GatPoly 15.30%).

Results
-------

The deck passed the new GDS with no marker. Before, it broke M2.j and the
window minimum on all five metals. The window figures in parentheses come
from a small probe of our own, not committed, that sums each layer's merged area over the
deck's 49 windows, since the deck reports only the windows that break a
rule. Its global figures agree with the deck's to within 0.1%.

.. list-table::
   :header-rows: 1

   * - Rule (limit)
     - Before
     - After
   * - M1Fil.h, M1Fil.k (25 to 75% per window)
     - 1 window under (22.82%)
     - none broken (lowest 30.2%, highest 59.2%)
   * - M2Fil.h, M2Fil.k
     - 15 windows under (15.06 to 23.65%)
     - none broken (26.3% to 61.7%)
   * - M3Fil.h, M3Fil.k
     - 11 windows under (17.09 to 23.81%)
     - none broken (29.0% to 60.2%)
   * - M4Fil.h, M4Fil.k
     - 12 windows under (14.46 to 24.99%)
     - none broken (32.4% to 63.1%)
   * - M5Fil.h, M5Fil.k
     - 12 windows under (15.22 to 24.91%)
     - none broken (35.8% to 61.9%)
   * - M1.j, M1.k (35 to 60% global)
     - 38.86%
     - 49.01%
   * - M2.j, M2.k
     - 33.69%, broken
     - 49.26%
   * - M3.j, M3.k
     - 40.80%
     - 48.29%
   * - M4.j, M4.k
     - 41.28%
     - 51.37%
   * - M5.j, M5.k
     - 40.44%
     - 52.06%
   * - TM1.c, TM1.d (25 to 70% global)
     - 46.20%
     - 46.20%
   * - TM2.c, TM2.d
     - 39.11%
     - 39.11%
   * - AFil.g, AFil.g1 (35 to 55% global)
     - 35.69%
     - 37.48%
   * - AFil.g2, AFil.g3 (25 to 65% per window)
     - none broken
     - none broken (32.6% to 41.8%)
   * - GFil.g (15% global minimum)
     - 15.30%
     - 16.91%

Run time of ``flow/gds/stream.sh`` on the same DEF, one thread a step,
from its log (``6_gds.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Before (s)
     - After (s)
   * - merge, seal ring
     - 15 + 8
     - 17 + 13
   * - Activ and GatPoly fill
     - 11
     - 15
   * - Metal1 to Metal5 fill
     - 324 (kit, with TopMetal)
     - 501 (Metal1 110, Metal2 182, Metal3 116, Metal4 52, Metal5 33)
   * - TopMetal fill
     - in the kit's step
     - 17
   * - reserved corner check
     - 5
     - 7
   * - whole step
     - 6 min 5 s
     - 9 min 32 s

The after run shared the machine with a density deck, so its figures are
somewhat high. The reserved corner check found no shape in the corner on
either GDS.

What was not checked
--------------------

- Sign-off's drc and lvs groups did not run on the new GDS, and neither did
  the kit's whole deck. Besides the density deck, only the fill tables of
  the kit's main deck ran (``--table`` metalnfiller, activfiller,
  gatpolyfiller, topmetal1filler and topmetal2filler: AFil.c, c1, d, e, j,
  GFil.d, e, i, MnFil.a2 and c, TM1Fil and TM2Fil.a1 and c, no marker, 710 s
  at 2 threads), with a probe of our own, not committed, for the fill rules of the extra
  deck. The script (width, spacing, size and spacing to metal and TRANS of
  the metal fill, the TopMetal, Activ and GatPoly fill rules, and Activ fill
  under GatPoly fill) found 15,366 markers on Metal2 to Metal5 in an earlier
  version, whose last pass had lost the holes of its area, and none on this
  GDS.
- Metal2's lowest window holds 26.3% against the 25% minimum. Those windows
  have little free area, so denser squares raise them little (about 26% in
  a trial at 64%). A change of the core's placement or routing can take
  them under again.
- The effect of the denser fill on timing is not known: the flow's own
  extraction does not see fill.
- That no Activ or GatPoly fill covers a cell follows from the keep-out
  (each instance's outline and 1.5 um) and was not checked apart.
