054: first make signoff from a clean checkout
=============================================

``RECORD=1 make signoff`` on a clean clone of commit ``e3f7efd`` (build/
empty) rebuilt both levels from their sources and ran the whole sign-off of
each and the project's own checks, in about 45 minutes:

.. code-block:: text

   SIGNOFF PASS mda_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL mda_top (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

   FAIL drc  rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is
             wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (1848.28, 1140.60)
             and (2197.60, 1140.60) in mda_top

Every own check passed (floorplan, four-state run, both scan shifts, clock
report, flat timing, current density, power report, hold share).

The two markers are edge pairs 3.2 um apart: the top edge of the north
strip's 6 um TopMetal2 strap at y = 1,139 um, and the bottom edge of 2 um
TopMetal2 wires of ``htree_tap_west`` (x = 1,661 to 2,035 um) and
``htree_west`` (x = 2,042 to 2,353 um) at y = 1,143.2 um, off the tracks
that the H-tree script lays clear of the wide straps. The H-tree had been
on its tracks after the first detailed route. The balance step on the
routed top (run 053) then resized one delay buffer at the top's tap in the
north strip, and the detailed route of its two nets moved the neighbouring
tree wires. With ``-keep_to_tracks`` on every incremental global route the
kept step still left them there, so the cause is the detailed router's
repair around the touched nets, not the global router's extra tracks.

Fix (``68bb7e1``): once a balance step is kept, the tree nets lose their
wires and are routed again first, on guides that keep to the tracks. A
scan of the routed DEF then finds no horizontal H-tree segment on
TopMetal2 off its tracks, and the clock report still passes:

.. code-block:: text

   routed balance: resize sg13g2_buf_1 clock_top_delay6146, then +0.041 ns at slow and -0.046 ns at fast
   routed balance: H-tree routed again, +0.046 ns at slow and -0.045 ns at fast
