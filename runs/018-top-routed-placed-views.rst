018: the top routed on the placed partition's views
===================================================

The top went through ``make mda_top-finish`` on the views that the partition
then had, written from its placement with an ideal clock. Those views give
the partition's ``clk`` pin 1.05 pF (every register's clock pin) and no
clock latency, so this run could check the routing and the flow, not the
clock balance between the levels.

The first detailed route had no violation and no antenna fault, but the
slow corner missed setup by 0.085 ns on the extraction:

.. code-block:: text

   1    0.157    2.341    1.856    6.252 ^ _22361_/Y (sg13g2_o21ai_1)
   1    0.155    1.301    1.850    8.131 v _22362_/Y (sg13g2_nor2_1)
                                    -0.085   slack (VIOLATED)

The net ran 992 um for a 320 um span, across both readout SRAMs. Global
routing had priced it short, and the slow corner's 12% more capacitance
made the rest. The route step now extracts each corner after detailed
routing, repairs setup, hold and the limits once more, and routes the
touched nets again. A first version of that round kept part of the old
wires of the nets it touched, and OpenROAD's extraction in sign-off then
found 16 partition scan-out nets whose wire started away from any pin
("cannot order") and wrote their parasitics without connections, which
stopped the timing checks. The round now clears the wires of every net of a
new, resized or moved cell first.

Sign-off's timing and layout groups (``--only timing,layout``) then also
stopped on a net and a cell that shared the name ``htree_tap_top``; the tap
buffer is now ``htree_tap``.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Router violations
   * - first route
     - -0.085
     - +0.041
     - 0
   * - with the round on extracted wires
     - +0.467
     - +0.041
     - 0

What stayed open in this run belongs to the views: the clock report found
the partition taps 0.61 ns behind the top's tap at slow (the 1.05 pF pins),
and sign-off's pulse-width check failed at each partition's ``clk`` (-32 ns
at slow), against a 6.43 ns minimum pulse that the placed view states.
Neither was judged further.
