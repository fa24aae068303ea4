060: the MDA3 partition routed
==============================

The partition of run 058 was taken through the clock tree, routing, the ECO
round, the final database, the GDS, parasitics at each corner and its LEF
and Liberty views (each corner in its own session). Run 060 has the tree
routed with the default rule, run 061 the one that is kept.

Clock tree
----------

Release 1.x's partition spreads its clock paths over 0.46 ns at the slow
corner (its view's shortest and longest clock tree paths), and the same
tree on a partition a quarter larger would spread about 0.58 ns. The tree
is now built with 0.08 ns of skew (0.15 in release 1.x) and leaf clusters
of at most 50 um, which also makes it about 0.2 ns shorter. The SRAM clock
advance is release 1.x's: each macro's buffer sits on the net of its own
branch that puts it nearest 0.25 ns ahead of its capture flops.

.. code-block:: text

   [INFO CTS-0901]  Latency 1388.1 - 1470.6 ps, skew 82.5 ps, largest slew at a register 90.5 ps
   [WARNING CTS-0928] By the timer the registers of clk lie 225.4 ps apart, ... derates included.
   u_minmax.u_ram.u_macro     clknet_2_2_0__000393_  sg13g2_buf_1  capture mean 1.510 ns  lead 0.216 ns

Without the skew bound and the cluster span (release 1.x's settings) the
same registers lay 272 ps apart at 1.63 to 1.73 ns. In run 060 routing
made the flops in the bank channels the latest by about 0.1 ns: their
trunks run along the 700 um channels. Run 061 gives every level above the
leaves the wider rule.

.. list-table:: Clock paths at the slow corner (extracted)
   :header-rows: 1

   * - Figure
     - Release 1.x
     - Run 060
     - Run 061
   * - View, shortest / longest clock tree path (ns)
     - 1.331 / 1.795
     - 1.190 / 1.693
     - 1.185 / 1.605
   * - Spread in the view, slow / typical / fast (ns)
     - 0.464 / 0.319 / 0.230
     - 0.503 / 0.335 / 0.233
     - 0.419 / 0.276 / 0.201
   * - Registers, early to late with derates (ns)
     - 1.487 to 1.978
     - 1.265 to 1.849
     - 1.260 to 1.757
   * - With the SRAM clock pins (ns)
     - 0.629
     - 0.654
     - 0.565

Release 1.x's figures are from its layout rebuilt on ``6793fe6``. The SRAM
leads are 0.180 to 0.247 ns. The mean register arrival is 1.482
ns at slow and 0.656 ns at fast, and the latest register is clocked 1.757
ns after the pin at slow.

Routing
-------

.. code-block:: text

   [INFO GRT-9041] The design will route. The tightest area, (0.0, 518.4) (28.8, 547.2) um,
   asks for 134% of what detailed routing fills with ease; 0% of the die asks for over 100%
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 060
     - Run 061
   * - Setup at global route, before / after repair (ns)
     - -1.120 / +0.309
     - -1.063 / +0.299
   * - Routed setup / hold in the flow (ns)
     - +0.322 / +0.039
     - +0.315 / +0.007
   * - After the ECO round (ns)
     - +0.322 / +0.063
     - +0.315 / +0.071
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Hold cells after the ECO
     - 734, 1.29%
     - 789, 1.37%
   * - Final cells, cell area, utilization
     - 58,394, 903,437 um2, 62.2%
     - 58,478, 904,952 um2, 62.3%

On run 061's final layout, with each corner's parasitics in a session of its
own:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.229
     - +0.211
   * - func, typical
     - +0.619
     - +0.159
   * - func, fast
     - +0.935
     - +0.069
   * - shift, slow / fast
     - +17.139 / +18.694
     - +0.211 / +0.069

No path misses, so both totals are 0. The worst setup path is the
three-bank readout sum, ``u_histogram.g_lane[0].u_bank.read_data[1]`` to
``u_histogram.hist_read_data[32]``, with 0.229 ns. It is also the worst
path at each global route.

Cells by stage (run 061): 48,262 at the floorplan, 54,820 placed, 57,307
after the tree (2,240 clock cells, 651 hold cells), 58,433 routed and
58,478 final.

Not run: sign-off (no ``signoff/mda3_channel.toml`` in this tree), DRC and
LVS decks, IR drop, the scan shift and equivalence. The output loads are the
plan's (48 fF on a hop, 193 fF on a scan output) until the placed top gives
its own, and the inputs keep the ``sg13g2_buf_4`` driver.
