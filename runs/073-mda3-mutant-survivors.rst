073: MDA3 mutant survivors, proved, tested or explained
=======================================================

Run 067's mutant draws left five survivors at the top (26, 28, 91, 106 and
110) and six at the partition (1, 10, 25, 29, 101 and 102), each with a
reason from the RTL and no proof. We took each one against the interface
specification and the RTL, wrote the mutated copy of its module, and gave it
an equivalence proof where the module alone is equivalent, a bench check
where a difference reaches a port, or else a stated reason. Neither the draw
nor the design changed, and the benches are unchanged.

``make mda3-mutant-checks`` runs the copies in ``mda3/mutants``. Each is a
patch against the derived sources with a header that names the check. A
proof synthesizes the mutated module and proves that netlist against the
mutated RTL and then against the original, register by register with the
SRAM as a box. Each proof has a wrong copy beside it that must come out
different. A bench check runs a partition bench run on the original copy,
where it must pass, and on the mutated one, where it must fail.

.. code-block:: text

   == channel-01: Partition survivor 1: bit 2 of biased stuck at 1 in 'biased < 0' (minmax_table)
   mutant's RTL to its netlist: exit 0; original's RTL to that netlist: exit 0
   PASS channel-01 (1 s)
   == channel-29-wrong: Wrong copy for the proof of partition survivor 29: bit 6 of biased stuck at 0 in 'biased > 63'
   mutant's RTL to its netlist: exit 0; original's RTL to that netlist: exit 1
   PASS channel-29-wrong (0 s)
   == top-28: Top survivor 28 (u_ch1): the partition's work busy left with only the result port's busy
   original, run commands: passed
   mutant, run commands: failed
   PASS top-28 (1 s)
   6 passed, 0 failed

Each check was seen to fail once on a wrong input. Copies of the two wrong
patches that expect an equivalent module, and survivor 110's check with the
``workload`` run alone, which does not reach the clear, give:

.. code-block:: text

   mutant's RTL to its netlist: exit 0; original's RTL to that netlist: exit 1
   FAIL channel-01-wrong-as-equivalent (1 s)
   FAIL channel-29-wrong-as-equivalent (0 s)
   original, run workload: passed
   mutant, run workload: passed
   FAIL top-110-workload-only (1 s)
   0 passed, 3 failed

The partition's bench fails on survivor 28's change with ``result arrived
before the previous record was sent`` and table records ahead of the run's
last result, and on survivor 110's with wrong sums and histogram counts after
the clear in ``commands``.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Survivor
     - Change
     - Outcome
     - Evidence or reason
   * - Partition 1
     - ``biased < 0`` with bit 2 of ``biased`` stuck at 1 (``minmax_table``)
     - proved equivalent
     - ``channel-01``. Only the sign bit decides the comparison.
   * - Partition 29
     - ``biased > 63`` with bit 0 stuck at 0 (``minmax_table``)
     - proved equivalent
     - ``channel-29``. 63 is odd, so no value changes sides.
   * - Top 28
     - work busy of ``u_ch1``'s control reduced to the result port's busy
     - caught at the partition's ports
     - ``top-28``, the partition bench's ``commands`` run. At the top the
       partition's drain ends early, but nothing reaches its ports. The top
       sends a clear or dump only when it is idle, after the run's last
       result record is in the readout buffer and the host has written the
       command, and every unit of the partition is idle long before.
   * - Top 110
     - ``u_ch2``'s clear ends without its settle count
     - caught at the partition's ports
     - ``top-110``, the same run. At the top the partition stops
       ignoring timestamps a cycle into the clear, but the top starts no run
       and sends no command during its fixed 264-cycle clear wait, which
       outlasts the partition's clear.
   * - Top 26
     - reset taken out of the phase pipeline's clock gate enable
     - equivalent by reasoning, proof undecided
     - Outside reset both copies clock the data stages in the same cycles.
       In a reset cycle with no pair in flight only the original clocks
       them. A phase word is written only under the last stage valid, and a
       pair reaches each stage behind a valid that the open gate carried, so
       the stale stages are never read. The equivalence checker gave no
       answer in three jobs (see below).
   * - Top 91
     - ``u_ch0``'s minimum/maximum clock gate always on
     - equivalent by reasoning
     - With the gate open the write-back reaches the SRAM one cycle after it
       is set, instead of at the table's next activity, and the SRAM output
       is captured in idle cycles. Every read comes after the write, and the
       table's read data is taken only with its valid, so only the RAM's
       pins change while idle. The table's read data output differs in idle
       cycles, so no module proof holds.
   * - Top 106
     - ``phase == FINISH`` inverted in the zeroing of the period exponent
       (``u_ch3``'s divider)
     - equivalent by reasoning
     - For an invalid window the exponent is zeroed in every phase but
       FINISH, after its load at the end of the period division, so it is
       zero when the result is taken. A valid window leaves it alone. The
       result FIFO takes the divider's fields only with its result valid.
       The divider's output differs while an invalid window is divided, so
       only a proof that includes the FIFO could hold.
   * - Partition 10
     - bit 2 of the dump's discard count stuck at 0
     - not reachable
     - The histogram read returns after 4 cycles and the table's after 3,
       so at most four reads are in flight and the count never passes 3.
       The sequencer alone takes any read valid, so no module proof holds.
   * - Partition 25
     - lane 2's bank write clock inverted
     - not reachable
     - The bank clock is also open in the cycle before each write edge,
       since the write's capture stage or the clear holds the gate enable,
       so each write lands at that cycle's falling edge, half a cycle early
       and with the same word. Only a read of the same address on that edge could tell,
       and the bank drops such reads (collision). Table reads come only
       in a dump, which meets neither hits nor a clear. A proof would need
       the SRAM model and the channel control.
   * - Partition 101
     - the window's reference time loaded at every clocked cycle but the
       record's
     - not reachable
     - The lanes hold the record time until the next record, at least 128
       cycles later, and the divider takes it well before that. At the
       module the output differs in the record's cycle.
   * - Partition 102
     - minimum/maximum SRAM enabled in idle cycles of a request
     - not reachable
     - The extra reads repeat the last address. The entry they capture is
       used only with the read or update valid, which follows its own read
       three cycles later. The read data output differs in idle cycles, so
       no module proof holds.

Figures
-------

Both draws are run 067's, with the same survivors, since neither the design
nor the benches changed. The proofs here are the project's own and are not
counted by sign-off, which replaces a survivor only on a proof of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 067
     - This run
   * - Partition mutants, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Top mutants, all / control
     - 28 of 30 / 17 of 20 (1 proved equivalent)
     - 28 of 30 / 17 of 20 (1 proved equivalent)
   * - Survivors with a proof, a bench check or a reason
     - 0 / 0 / 11
     - 2 / 2 / 7
   * - Partition coverage, lines / branches
     - 99.37% / 98.68%
     - 99.37% / 98.68%
   * - Top coverage, lines / branches
     - 99.41% / 98.50%
     - 99.41% / 98.50%
   * - Bench runs, partition / top
     - 12 / 12
     - 12 / 12

The figures of this run come from ``signoff run`` with ``--only
bench,mutants,coverage`` at each level, on sources derived from this branch,
whose RTL and benches are those of run 067. The mutant check took 270 s at
the partition and 1,268 s at the top with two jobs.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 270 s      (mda3_channel)
   PASS  mutants      2 of 2 items passed, 1268 s     (mda3_top)
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

What failed or was not proved
-----------------------------

Survivor 26 has no proof. The equivalence checker, after the reset and with
the data stages' values chosen freely, gave no answer in three jobs of 240 to
400 s, with the clock gate as a cell and as an enable. Its open points show
why: it pairs the two copies' clock gate latches, which differ in reset
cycles, and it finds no relation for data stages that agree only where a
stage valid is set. A miter of the two copies with a toggling clock in the
open tools' ABC gave no answer either: PDR was still adding clauses at
frame 10 after 400 s, and 16-step induction was stopped at 600 s. These
were hand runs and are not kept as a check.

Survivors 91, 102, 106, 10, 101 and 25 are equivalent only in the
partition's or the top's context (the SRAM behind the table, the FIFO behind
the divider, the read latency behind the dump, the lanes behind the window).
A proof at the partition would need relations of the same kind as survivor
26's and was not tried.

The top's survivors 28 and 110 stay survivors of the top's draw. Their
checks run the partition's bench, whose draw did not pick these changes.
