Reference model
===============

The reference model computes, from the timestamps that one run feeds to the
four channels, every word the core sends for that run: the 16-word sub-gate
records, the histogram records and the minimum/maximum records. It is written
from the interface specification alone (Olivenite-MDA interface, sections
Result stream and Arithmetic) and follows its integer definitions exactly, so
the testbench can compare the RTL word by word. It is plain Python 3.11 with
the standard library only, in ``model/mda_model.py``, and the test case
generator builds its expected files with it.

How it computes
---------------

The model follows a channel from the ports to the result words.

* The run's cycles are cut into sub-gates of G cycles from b_0 on. Each
  sub-gate gives one lane record with S0, St, Stt, Sn and Stn at the record
  widths, its reference, and its steps dt and dn to the previous reference.
  A record whose dt is 2^26 or more restarts the window.
* The window sums are formed the way the window unit forms them. The sums are
  moved by the newest step, the newest record is added, and the oldest record
  is moved by the running sum of steps and subtracted. Every result is reduced
  to the window widths after each step. The model also sums the window
  directly from each timestamp's distance to the newest reference, which is
  the specification's definition, and the self-test holds the two equal.
* The solver forms Nm and Dn, decides validity, and the divider gives both
  mantissas and exponents and t0, each by its floor definition in exact
  integers.
* The results of the four channels of one sub-gate, with the six phase
  differences, make one sub-gate record.
* The histogram follows the predecessor rule cycle by cycle with a register
  that holds the last accepted timestamp, and the minimum/maximum table folds
  in the form of every valid result.

.. list-table:: Functions for the testbench
   :header-rows: 1

   * - Function
     - Returns
   * - ``lane_record_stream(cycles, G, lanes, enables=None)``
     - one record per complete sub-gate (``s0``, ``st``, ``stt``, ``sn``,
       ``stn``, ``dt``, ``dn``, ``time``, ``count``, ``first``, ``restart``,
       ``index``, ``points``)
   * - ``window_results(records, W, L=256)``
     - one result per record: window sums, ``freq_mantissa``,
       ``freq_exponent``, ``period_mantissa``, ``period_exponent``, ``t0``,
       ``flags``, ``valid``, ``index``, ``bin``, ``numerator``,
       ``denominator``
   * - ``window_sums_direct(records, W)``
     - the window sums summed from every timestamp
   * - ``channel_words(result)``, ``partition_result_record(result, hop)``
     - 3 words, and the 4-word kind 1 record of the hops
   * - ``subgate_record(results, dropped)``
     - the 16-word kind 4 record from the four channels' results
   * - ``histogram(cycles, offset, shift, lanes, prior=None, enables=None)``,
       ``histogram_record(hist, channel)``
     - per-lane bin counts continued from ``prior``, and the 257-word kind 2
       record
   * - ``minmax_table()``, ``minmax_update(table, results, L)``,
       ``minmax_record(table, channel)``
     - a cleared table, the table after a run, and the 257-word kind 3
       record
   * - ``run_core(streams, cfg)``
     - (last, word) of every sub-gate record of a run without drops
   * - ``partition_stream(cycles, clear_edge=None, enable_writes=())``
     - one channel's cycles as a partition accepts them, with the timestamps
       that a clear or a lane-enable word sampled in the run drops taken out
   * - ``run_tables(streams, cfg, histograms=None, tables=None)``,
       ``dump_words(histograms, tables)``
     - every channel's tables after a run, and (last, word) of a dump in
       channel order

``cycles`` is one channel's list of cycles from b_0 on, and each cycle is a
list of LANES entries that are ``None`` or (time, count). A record's ``time``
and ``count`` are the reference of its sub-gate, inherited when the sub-gate
is empty, and ``None`` before the run's first timestamp. ``first`` marks the
sub-gate that holds the run's first reference. Exponents are signed integers,
and ``channel_words`` packs them into 8 bits.

.. list-table:: Keys of ``cfg``
   :header-rows: 1

   * - Key
     - Meaning
     - Default
   * - ``G``, ``W``, ``L``
     - sub-gate cycles, window length, sweep length
     - G required, W 1, L 256
   * - ``lanes``
     - LANES
     - 3
   * - ``subgates``
     - complete sub-gates of the run
     - the shortest stream's cycles over G
   * - ``enables``
     - four lane-enable masks
     - every lane on
   * - ``offsets``, ``shifts``
     - four histogram offsets and shifts
     - 0

Running the self-test
---------------------

``python3 model/test_model.py`` runs every check, prints one line for each
and then ``N passed, N failed``, and exits with 1 if any check failed. The
checks are plain test functions, so pytest can collect them too. The run
takes about 4 seconds.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds the model to
   * - R1 translated sums
     - at W = 2, G = 128 and three events a cycle 85 LSB apart, every record
       has St = 6,274,944, the older record moved to the newest reference has
       St = -6,307,968 and the window has St = -33,024; at W = 1 the window
       keeps St = 6,274,944
   * - incremental against direct
     - at W = 1, 2, 3 and 128, the incremental sums equal the direct sums and
       the sums of unwrapped times and counts, on streams that wrap time and
       count, skip whole sub-gates and restart
   * - return to zero
     - the sums are exactly 0 once W empty sub-gates have passed
   * - R3 full-rate boundaries
     - every record's sums and reference against the sub-gate's own
       timestamps, at full rate and at random rates
   * - R8 four lanes
     - LANES = 4 and G = 4096 at full rate give S0 = 16,384 in 15 bits, and
       128 such records give window S0 = 2^21 and sums that match a closed
       form
   * - restart threshold
     - dt = 2^26 restarts and dt = 2^26 - 1 does not, with flags and fill
   * - empty and first sub-gates, lane enables
     - inherited references, steps of 0, runs that start empty, disabled
       lanes dropped from sums and histograms
   * - invalid windows and negative numerators
     - windows with no timestamp, one timestamp, Dn = 0 and Nm < 0 are
       invalid with zero fields, change no table and clear their phase bits
   * - divider and t0
     - mantissas and exponents against exact fractions, including exact
       powers of two, and t0 with negative terms against exact floors, also
       for window sums at the field widths whose period exponents are 96 and
       -102, the ends of the range
   * - form saturation
     - the form at Ef = -41, -40, 23 and 24
   * - three lanes, every enable mask
     - histograms under each of the eight lane-enable masks against the
       previous accepted event, records of three banks summed per bin, and
       S0 = 12,288 at full rate and G = 4096
   * - partition stream
     - the last edge that a clear ignores (259 after it) and the first edge at
       which a lane-enable word applies (the one after it)
   * - R12 swept frequency
     - the minimum/maximum table over a swept frequency against forms worked
       out from the raw timestamps
   * - R4 predecessor rule
     - histograms for one event in 15 cycles, alternating two and one lanes,
       and random patterns, against the previous event in arrival order
   * - histogram bins and saturation
     - bin edges, counts that stop at 2^32 - 1, and lane sums in 34 bits
   * - record words and run
     - every field of the kind 1, 2, 3 and 4 records, and the record order
       of a run

Note that the figures of finding R1 in the design review (St = -6,307,968
where +6,274,944 is right) are those of W = 1, where the faulty unit gives
-6,307,968 at the second sub-gate. At W = 2 the right window St is -33,024
and the faulty unit gives -25,198,848 from the third sub-gate on.

Every check is also run against a deliberately wrong copy of one model
function (for example, the oldest record subtracted in its own reference, a
histogram that takes its predecessor from the top lane of the previous cycle,
or a 14-bit S0), and counts as passed only if that copy makes it fail. A
check without such a copy is itself reported as a failure.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes these readings.

* St, Sn and Stn are read as two's complement at their widths, S0 and Stt as
  unsigned, both when the window unit moves them and when the solver uses
  them.
* A negative Dn, which only sums outside the operating range can give, makes
  the window invalid like Dn = 0.
* An invalid window still sends its S0 and its flags bits 1 and 2. Only the
  frequency, period, t0 and exponents are sent as 0.
* The time bin of sub-gate k is k mod L with k counted from the run start
  without the 16-bit wrap, as a bin counter that wraps at L would give. After
  65,536 sub-gates this differs from (k mod 2^16) mod L whenever L does not
  divide 2^16.
* Sub-gates before the run's first timestamp have no reference. Their results
  are invalid, and the first sub-gate with a timestamp has steps of 0 and is
  no restart.
* A sub-gate that restarts the window also carries flags bit 2 when W > 1,
  since its window then holds fewer than W sub-gates.
* The histogram takes only accepted timestamps of the run's complete
  sub-gates, and a disabled lane's timestamps are neither events nor
  predecessors.

What it leaves out
------------------

The model gives the words and their order, not the cycle in which they
appear. It does not model the readout buffer (drops are only an argument of
``subgate_record``), the hop protocol, the register file, resets, or the
timing of clear, dump and run commands, except for the timestamps that a
partition ignores after a clear and after a lane-enable word. A dump's order between channels is
free, so the testbench compares each channel's records on their own. Outside
the operating range (time across a window of 2^27 LSB or more, count of 2^30
or more) the incremental sums can differ from the direct ones, as the
hardware's would, and the self-test does not go there. Within that range the
sums at LANES = 4, G = 4096 and W = 128 reach 74 bits in Stt and 47 bits in
St, so no test can show that the last bit of those widths is needed.
