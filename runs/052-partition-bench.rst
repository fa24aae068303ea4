052: the partition's own bench
==============================

Runs 028 and 029 tested the partition where it stands, through the top's bench,
and its mutant draw scored 25 or 26 of 30 against a bar of 26, depending on
whether the proof that survivor 29 is equivalent finished in time. Two of the
survivors were behaviours that the top never shows at a partition's ports: a
run started while the partition still clears its tables (the drain flag that
a strobe clears), and the order in which the result port gives the hop to
forwarded and own records (the preference register). Both are now written
into the interface's partition timing and hop sections, and the model gives
the timestamps that a clear or a lane-enable word drops.

The partition now has a bench of its own, ``tb/mda_channel_tb.sv``, which
plays every channel of the model's cases at the partition's ports, with an
outer neighbour on ``res_in`` and a receiver on ``res_out``. Its ``commands``
run starts a run 9 cycles before a clear ends, which catches the drain flag,
and its ``hops`` run checks the turn rule after ``rst_n`` and under
back-pressure, which catches the preference register. The top's bench still
checks the partitions inside the top.

The function checks at the partition, on its RTL as frozen at ``96f33e8``, on
a machine with a load of 7 to 12 on 15 cores:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 37 s
         lines: 99.364 % (at least 90), 937 of 943 covered
         branches: 98.448 % (at least 90), 444 of 451 covered
   PASS  mutants      2 of 2 items passed, 141 s
         all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
         control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  gatesim      22 of 22 items passed, 86 s

A second ``--only mutants`` took 117 s and proved survivor 29 equivalent,
which gave 28 of 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029 (top's bench)
     - Run 052 (own bench)
   * - Mutants, all
     - 25 or 26 of 30
     - 27 or 28 of 30
   * - Mutants, control
     - 18 of 20
     - 18 of 20
   * - Coverage, lines and branches
     - 99.4% and 98.2%
     - 99.4% and 98.4%
   * - Mutant check
     - 851 s
     - 117 to 141 s
   * - Gate-level simulation
     - 707 s
     - 86 s

No test within the interface can catch the five survivors left:

* ``biased < 0`` with bit 2 of ``biased`` stuck at 1 and ``biased > 63`` with
  bit 0 stuck at 0 give the same answer for every value, since only the sign
  bit decides the first and 64 is even. Neither changes any output.
* Bit 2 of the dump's discard count stuck at 0: at most four reads are in
  flight, so the count never passes 3.
* The window's reference time loaded one cycle after the record (control
  draw): the divider takes it tens of cycles later, and records are at least
  128 cycles apart.
* The minimum/maximum SRAM enabled in idle cycles of a request (control
  draw): it then reads the address it last used, and no output takes that
  read.

The upper saturation of the minimum/maximum form cannot be reached by
timestamps in time order, as the interface now notes, so the ``ranges`` run
tests the form at frequency exponents -41 to -39 and 22 to 23 instead. Layout,
timing and the other checks were not run.
