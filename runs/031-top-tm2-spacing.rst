031: TopMetal2 wide-line spacing at the top
===========================================

Run 030's DRC failed one rule of the kit's deck on the merged GDS:

.. code-block:: text

   FAIL drc        rule/TM2.bR: 10 markers, at (2766.68, 800.00),
                   (2958.00, 50.65), (2958.00, 10.65) and 7 more

TM2.bR asks 5 um between two TopMetal2 lines where one of them is wider
than 5 um and they run side by side for more than 50 um. The router's rules
only know the layer's 2 um, and our supply straps are 6 um wide with 14 um
between them. The markers had two causes:

* Two of them ran the whole width of the die at y = 10.65 and 50.65 um: the
  narrow TopMetal2 pair over the south row stood 4.7 um below the first wide
  strap, and its pitch added a stray ``VSS`` strap 4.7 um below the third.
  These are the power grid's own, not the clock's.
* Eight were H-tree wires 2 to 4 um from a wide strap: ``htree_west``
  (three), ``htree_tap_top`` (two) and ``htree_east`` along the north strip
  (y = 1139 to 1153 um), and ``htree_top`` twice, beside the split ``VSS``
  strap at the strip's north edge and where it leaves the root at
  y = 801 um. TopMetal2 had a track every 4 um, and the north strip carried
  two wide straps of its own, so most of its tracks sat too close.

The power grid now keeps the spacing itself. The south pair ends 6 um under
the first wide strap, a second narrow pair feeds the north strip's rows, and
the wide straps are blocked from the partitions' north edge to that pair
while the grid is built. The H-tree script then lays the TopMetal2 tracks
again from the straps it finds in the layout: a track stays only where a
2 um wire keeps 5 um from every strap wider than 5 um and 2 um from the
others. That leaves one track midway between each pair of wide straps over
the die and seven in the north strip, four of them in the channel under the
north pair, and the script stops if the strip has fewer than four. The
global router keeps to the tracks (``-keep_to_tracks``), because it
otherwise lays closer tracks on the upper layers of a full die as a last
resort, which put ``htree_west`` back 2 um from a strap in the first try.
The grid now has 28 wide ``VDD`` and 29 wide ``VSS`` straps and the two
narrow pairs, all across the die.

The TopMetal1, TopVia2 and TopMetal2 tables of the kit's deck
(``-rd tables="topmetal2 topmetal1 topvia2"``, half a minute to nine minutes
on the merged GDS) served to judge each step:

.. list-table::
   :header-rows: 1

   * - Layout
     - TM2.bR markers
     - Other TopMetal markers
   * - Run 030 (sign-off's checked GDS)
     - 10
     - 0
   * - Tracks from the straps, router free to add tracks
     - 3
     - 0
   * - Tracks kept, partition views of run 030
     - 0
     - 0

Sign-off's DRC then ran once on the final top, laid out against the
partition of run 050 (views, GDS and its own passing DRC and LVS copied
from that run), with ``signoff run signoff/mda_top.toml --only drc --out
build/so-drc -j 4`` in 13 minutes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 791 s
           fail pending/rule/TM2.bR: nothing fails under the pending row mda_top:drc:rule/TM2.bR: remove the row
           note: black boxes, not checked inside: mda_channel (passed in build/signoff/mda_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

All nine marker databases of the deck (front, back, wells and the six of the
extra rules) are empty, so the row goes from ``signoff/pending`` and the
check passes as it stands; it was not run again after that. On the same
layout sign-off's grid, routing, antenna and clocks checks pass (``--only
clocks,grid,routing,antenna``), and the router's own DRC report is empty.

The narrow north pair costs supply drop in the strip. Sign-off's static
drop (``--only ir``) reads 0.882% on ``VDD`` at ``clkbuf_4_13_0_clock_top``
in the strip at x = 4,248 um, against 0.589% in run 030 and the level's
1.5%, and 0.072% on ``VSS``. Our current density check on that run passes
at 0.70 of the LEF's limit, on the Metal1-to-Metal5 via stacks of a strip
row at x = 4,662 um (0.53 in run 030). Straps of 4 um in the north pair,
still under the wide-line width, would take some of that back at the cost
of one channel track; that was not tried.
