074: release 2.0's hand-off and MDA3's power by unit
====================================================

``make handoff`` built release 1.1's views until now, and MDA3 had none. It
now packages release 2.0, MDA3, into ``build/handoff/``, and release 1.1's
target moves unchanged to ``make handoff-1.1`` (``build/handoff-1.1/``).
Both share one packaging step, which fails on a view that is missing or
empty, where the old step checked only that the file existed. The
constraints and the H-tree script of release 2.0 come from the derived
source tree, because the derivative's patches change them.

Hand-off
--------

We packaged the build of run 067 (commit ``4a32f4f``, whose flow and
constraints are those of this commit) from a copy in this build folder. That
build was made at four layout threads, as ``make signoff`` makes it, and
every stage's stamp holds the thread count. So ``make handoff THREADS=4``
ran with the synthesis, layout and extraction tools replaced by stubs that
fail, so that any stage that was not current would have stopped the target
instead of running. No stage ran, and the package took 3.5 s:

.. code-block:: text

   # Olivenite-MDA release 2.0 (MDA3) hand-off, commit a2eaa52
   9238da944e9521c6611992fc6a04bfe504706923f531baf5f8c282be3fe5dd12 74967000 mda3_channel/mda3_channel.gds build/mda3_channel/final/mda3_channel.gds mda3_channel-finish
   cc7f002ee3597e9748d5ed417e44cec6d7cd8be991c750e3b694bb950a3aa90d 112816372 mda3_top/mda3_top.gds build/mda3_top/final/mda3_top.gds mda3_top-finish

The partition's GDS has the checksum that run 067's top stamped for it. The
manifest lists 20 files, 505 MB in all:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - ``mda3_channel/``
     - ``mda3_channel.lef``; ``mda3_channel_{slow,typical,fast}.lib``;
       ``mda3_channel.gds``; ``mda3_channel.v``;
       ``mda3_channel_{slow,typical,fast}.spef``; ``func.sdc``, ``shift.sdc``
   * - ``mda3_top/``
     - ``mda3_top.gds`` (partitions merged); ``mda3_top.v``;
       ``mda3_top_{slow,typical,fast}.spef``; ``func.sdc``, ``shift.sdc``;
       ``htree.tcl``
   * - the package
     - ``budgets.rst``; ``MANIFEST``

With the partition's fast view moved away, the package failed as it
should:

.. code-block:: text

   view mda3_channel/mda3_channel_fast.lib is missing or empty: build/mda3_channel/views/mda3_channel_fast.lib
   make: *** [mda3/mda3.mk:73: handoff-package] Error 1

``make handoff-1.1-package`` packaged release 1.1's 20 files from a copy of
run 068's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``make handoff``
     - release 1.1
     - release 2.0 (MDA3), 20 files
   * - Release 1.1's hand-off
     - ``make handoff``
     - ``make handoff-1.1``, the same 20 files
   * - A missing or empty view
     - fails if missing, passes if empty
     - fails

Power by unit
-------------

``make mda3-power-by-unit`` splits the sign-off power runs of run 067 by
unit and by kind. Its totals equal sign-off's figures:

.. code-block:: text

   unit                                              SRAMs clock tree  registers      logic     all mW
   u_histogram                                       18.88       2.31       7.04       0.79      29.02
   u_lanes                                            0.00       3.65      12.71       4.32      20.67
   u_window                                           0.05       2.62       7.27       1.67      11.61
   all                                               19.33      10.43      30.85       8.52      69.14

The same split of release 1.x's levels (run 068) gives the comparison that
the plan (section on MDA3, Power) draws: the partition's 36.2 mW over release
1.x lie in the two added lanes and their banks, whose SRAMs are read in 76%
of the derivative's workload against 29% of release 1.x's, and the top's
6.0 mW in its clock tree of ``sg13g2_buf_16`` cells. The corrected estimate
is 69 mW a partition and 308 mW in all.

Not run or not checked
----------------------

* ``make handoff`` from a clean checkout, which rebuilds both levels. The
  package holds run 067's build, and its views were not rebuilt here.
* Deriving the MDA3 sources anew gives every derived file a new time, so
  the partition's extraction and GDS merge, whose rules go by file time,
  would run again after each derivation although their inputs have not
  changed. We set the derived files' times back for this test.
* ``make handoff-1.1`` as a whole; only its packaging step ran.
* Power at corners other than typical. The split between units rests on the
  attribution of unnamed cells and is an estimate.
