056: release 1.1, the register file's error responses as an ECO on release 1.0's top
==========================================================================================

Release 1.1 answers SLVERR for a read of an address that holds no register
and for a write to an address that holds no register or only read-only
fields (interface specification, section Register file). Release 1.0's top
(commit ``68bb7e1``, run 055) was already routed and signed off, so the
change was made as an ECO on its final database, with its own sign-off
configuration, ``signoff/mda_top_eco.toml``.

``RECORD=1 make signoff`` on a clean clone of commit ``b415790`` (build/
empty, layout at 4 threads, sign-off with 8 jobs) rebuilt release 1.0's
levels from their sources, made the ECO top from them, ran the whole
sign-off of all three with ``--record`` and then the project's own checks
of both tops. It took 69 minutes (04:57 to 06:06):

.. code-block:: text

   SIGNOFF PASS mda_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mda_top_eco: 31 passed; not applicable: rebuilt, faults, record

   pass  channel-flow       pass  floorplan-check      pass  eco-xcheck
   pass  channel-signoff    pass  xcheck               pass  eco-scan-shift
   pass  top-flow           pass  channel-scan-shift   pass  eco-clock-report
   pass  top-signoff        pass  top-scan-shift       pass  eco-flat-timing
   pass  eco-flow           pass  clock-report         pass  eco-current-density
   pass  eco-signoff        pass  flat-timing          pass  eco-power-report
                            pass  current-density      pass  eco-hold-share
                            pass  power-report         pass  eco-equivalence
                            pass  hold-share

The release 1.0 top of this build is the same database as run 055's:
``build/mda_top/final/mda_top.def`` has the same SHA-256 as that of run
055's build (beginning ``1e6bacdcd2395066``), and so has the partition's
(``3c8985f7d35f4d1e``). The ECO's start is that database.

The change
----------

The RTL change (``eco/slverr/rtl.patch``) adds two flops to the register
file, ``write_error_q`` and ``read_error_q``, which take the kind of each
response where its transfer is taken and drive bit 1 of ``BRESP`` and
``RRESP``. Every other register keeps its next-state function; the read data
of an address without a register was already 0. The bench change
(``eco/slverr/bench.patch``) lets the AXI master expect a response and adds
the error checks to the runs ``invalid`` (every word of the 4 kB space,
unaligned addresses, partial and zero strobes, bad and good accesses back to
back, and errors during a run) and ``resets`` (a bad access in the first
cycle after each reset ends), and the run ``collisions`` now expects SLVERR
for its four accesses to addresses without a register. The bench stays at
12 runs, sign-off's limit.

The patched bench was seen to fail on release 1.0's register file (a copy of
the ECO's configuration with the unpatched ``rtl/top/register_file.sv``, not
committed): three runs failed with 2,114 AXI errors, for example

.. code-block:: text

   ERROR 30320000 ns invalid: AXI write response 0 from 0x004, expected 2
   ERROR 3190000 ns collisions: AXI write response 0 from 0x020, expected 2
   ERROR 269150000 ns resets: AXI read response 0 from 0x10c, expected 2

Release 1.0 changes no state on such accesses either, so the checks of the
registers, the RC bits and the read data were seen to fail on a probe copy of
the bench with one fault each (a stray write to CH_CONFIG 0, a STATUS read in
the middle of the sweep, non-zero data on an error read), also not
committed.

ECO stage
---------

``flow/mda_top_eco/eco.tcl`` on ``build/mda_top/final/mda_top.odb``:

1. The patched RTL is synthesized by the flow's script with the top's
   settings (21,961 cells against 22,039). ``cones.py`` compares it with the
   start layout's netlist: two registers added, and ``s_axi_bresp[1]`` and
   ``s_axi_rresp[1]`` now driven by them instead of tie cells. It writes the
   fan-in cones of the two registers back to 1.0 registers and ports as
   database edits: 52 cells, 52 nets (synthesis buffers looked through).
2. The cones come in as new cells. Each output port gets a port buffer of
   the kind on the other outputs, and the two tie cells left without loads
   (``_37095_``, ``_37097_``) are removed.
3. The new cells start at the mean place of the 1.0 registers that they
   read and then move to the mean of their neighbours. Each input takes the
   nearest net of its 1.0 signal's buffer tree: ``aresetn`` enters at the
   south edge and reaches the register file at the north one through a
   buffer tree, and early tries that tapped the port's own net, or a tree
   cut short at its first delay cell, left a NOR gate in the middle of the
   die, 1.2 to 2.8 ns short of setup. A net that runs on TopMetal1 is
   joined beside one of its loads, where it already comes down. The
   legalizer places the new cells with every 1.0 cell locked.
4. Each new flop becomes a scan flop on the ``aclk`` leaf net of the nearest
   register file flop and goes onto that flop's chain just ahead of it, with
   its scan enable.
5. A net that only gains loads keeps its wire and gets a branch; a net that
   loses a pin is routed afresh (2 nets). New nets keep to Metal2 to Metal5.
   Incremental global route, detailed route, extraction.
6. Repair on the extraction with every 1.0 cell held: three fanout buffers
   on 1.0 nets that the taps took over the limit, and, with the 1.0 nets
   held too, setup and hold repair of the new paths, which found no
   violation there.
   Then 1.0 paths with less than 30 ps of setup get buffers on their 1.0
   nets: three on the configuration word into the outer partition's stage,
   whose 9 ps of flat slack the new wires beside two of its nets had taken
   by coupling (-0.002 ns in the flow's timing). Detailed route of the
   changed nets, fill, and the final stage's extraction at each corner,
   netlist and merged GDS.

The frozen check of TopVia1 and TopMetal1 failed on the way. A first
version destroyed the wires of every net that the new cells touched, and
their new routes changed the vias of three nets. Keeping the wires of nets
that only gain loads, but giving every other signal net the Metal2 to Metal5
range, had the router move 71 neighbours, 29 of them on TopMetal1. Limiting
only the new nets left one change, a new TopVia1 where a cone joined
``aresetn``'s long tree net, and joining that net beside one of its loads
removed it.

.. list-table:: Changes against release 1.0, from sign-off's frozen check
   :header-rows: 1

   * - Figure
     - Goal (the change's estimate)
     - Release 1.1
   * - Cells added
     - at most 80
     - 60 (52 from the cones, 2 port buffers, 3 fanout buffers, 3 setup buffers)
   * - Cells removed
     - at most 2
     - 2 (the dead tie cells)
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - at most 200
     - 137

The frozen check compares the final layout with release 1.0's final DEF:
ports, pin shapes, pin order, outline, placement and the clock tree are the
same, with the two new flops as new sinks of the ``aclk`` tree and the two
tie cells as removed cells under ``except``; TopVia1, TopMetal1, TopVia2 and
TopMetal2, which carry the H-tree and the grid's straps, are unchanged. The
change uses the base layers: it is not metal-only, because release 1.0 has
no spare cells.

Before and after
----------------

.. list-table:: Release 1.0 (run 055) against release 1.1 (this run)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Sign-off setup, worst (aresetn into ``u_crossing.aclock_reset_q``, slow)
     - +0.032 ns
     - +0.031 ns
   * - Sign-off setup, configuration word into ``g_stage[3]``
     - +0.086 ns
     - +0.307 ns
   * - Sign-off hold, worst (fast)
     - +0.072 ns
     - +0.072 ns
   * - Flat setup, top's own logic (slow)
     - +0.009 ns
     - +0.071 ns (the aresetn path; the configuration word +0.205 ns)
   * - Flat setup, inside the partitions
     - +0.240 ns
     - +0.240 ns
   * - Flat hold, worst (fast)
     - +0.074 ns
     - +0.074 ns
   * - Clock tap spread, slow / fast
     - 27 / 9 ps
     - 27 / 9 ps
   * - Insertion delay, slow / fast
     - 2.477 / 1.054 ns
     - 2.477 / 1.054 ns
   * - Skew, slow / fast
     - 0.474 / 0.233 ns
     - 0.474 / 0.233 ns
   * - Top tree against the partitions, slow / fast (limit 0.05 ns)
     - 0.046 / 0.045 ns
     - 0.046 / 0.045 ns
   * - ``aclk`` scan chain
     - 290 flops
     - 292 flops
   * - Hold buffers, share of the top's cell area
     - 1.47%
     - 1.46%
   * - Power, top, typical, workload
     - 156.8 mW
     - 156.8 mW
   * - Static IR drop, top, VDD
     - 0.623%
     - 0.623%
   * - DRC and LVS on the merged GDS
     - clean
     - clean (sign-off drc and lvs)

Run 055's record gave +0.032 ns as sign-off's figure for the configuration
word path; sign-off's report of that run gives +0.032 ns on the ``aresetn``
path and +0.086 ns on the configuration word.

Own checks of the ECO top, on the same build (``make mda_top_eco-checks``):

.. code-block:: text

   clock report, slow:   tap_spread 0.027 ns, insertion 2.477 ns, skew 0.474 ns, top_to_partitions 0.046 ns
   clock report, fast:   tap_spread 0.009 ns, insertion 1.054 ns, skew 0.233 ns, top_to_partitions 0.045 ns
   flat timing, func:    top register_to_register +0.205 ns (u_crossing.aclock_reset_done_q -> g_stage[3].u_stage.data_q[8]),
                         top input_to_register +0.071 ns (aresetn -> u_crossing.aclock_reset_q), slow;
                         inside the partitions +0.240 ns; hold +0.074 ns (fast), every position
   x check:              pass on the patched RTL
   scan shift:           20 chains, 22,463 scan flops, all on chains; chain 19 (aclk) 292 flops, with
                         u_registers.write_error_q at position 121 and read_error_q at 134
   equivalence:          RTL against its synthesis, and that against the ECO netlist: EQUIVALENT (exit 0 twice)
   IR drop, both levels: VDD 0.072% + 0.623% = 0.696%, VSS 0.061% + 0.069% = 0.130% (limit 3% a rail)
   current density:      at most 0.68 of the technology LEF's limit (top, VDD, Via1)
   hold cells:           1.31% of the partition's cell area, 1.46% of the top's (limit 2%)

``make handoff`` on the same build collected release 1.1's views, the ECO
top's GDS, netlist and SPEF at each corner with the partition's views of
release 1.0, under a manifest headed "Olivenite-MDA release 1.1 hand-off,
commit b415790 with local changes" (the local change being the
``runs/signoff.csv`` that this run wrote).

Mutants and coverage
--------------------

The ECO's sign-off drew the same 30 and 20 mutants as release 1.0's top and
caught 28 and 17 of them, with the same five survivors. Two of the drawn
mutants lie in the register file: one is caught by the run ``sparse`` and one
was proved equivalent. The survivors lie outside the change: three in the
partition's logic, which the partition's own bench covers at its level
(run 052), and one in the top's phase pipeline, where the reset term of a
clock-gate enable is held at 0; its registers behind the gate carry data
whose valid bits run on the free clock, so the bench sees no difference.
That last reason is an argument, not a proof. Lines and branches are
covered at 99.41% and 98.49%.

Beside the run
--------------

The stricter antenna deck that the sign-off help describes, which counts no
driver joined only by a higher metal as a diode, is no part of the sign-off.
It was run once on the merged top GDS of a build of the same commit whose
ECO DEF has the same checksum as this run's: 0 markers, in 18 minutes.

The landing checks (``make ci``) ran on a clean clone of ``b415790`` with an
empty HOME in 31 minutes: 20 passed, 0 failed, with the ECO's function checks
taking 484 s of it. The commits after ``b415790`` change only documents, run
records and the sign-off record ``runs/signoff.csv`` written by this run.

Not run
-------

- The kit's density rules, as for release 1.0 (the sign-off DRC notes that
  density was not checked).
- Power at other corners than typical.
- Metal-only implementation: release 1.0 has no spare cells, so the change
  could not be made on the metal layers alone.
