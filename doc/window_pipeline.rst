Window pipeline
===============

The window pipeline of a channel turns each sub-gate record into one result.
It is built as three stages (window update, solve, divide), and each stage
ends within 128 cycles, the shortest record spacing. A stage therefore is
free again before the next record reaches it, and nothing in the pipeline
waits or stalls.

The window update keeps the last 128 records in a ring in the two window
SRAMs and the window sums in the reference of the newest record. For every
record it reads the oldest record of a full window, writes the new one into
the same ring, and runs a fixed program of 43 operations on the shared
multiplier (signed 34 x 34 bits, three stages). The first 30 operations move
the sums by the newest step (d, e), take the oldest record out at the running
step sums (D, E) and add the raw record fields. The last 13 form Nm and Dn in
104 bits, in the same accumulator. The solve stage finds K S0 - Sn from the
remainder of the rounded mean count, with its own one-bit-a-cycle divider. In
the divide stage a restoring divider gives the period and then the frequency,
one bit a cycle, and a second one as wide as S0 then gives the t0 quotient,
two bits a cycle.

Schedule
--------

Cycles count from the cycle in which ``record_valid`` is high (cycle 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Work
   * - Window update
     - 1 to 60
     - oldest record read in 1 and 2 and captured in 2 and 3, new record
       written in 3 and 4, D and E in 3, multiplier operations issued in
       1 to 43 and summed three cycles later, Nm and Dn checked in 47 and
       normalized in 48 to 60
   * - Solve
     - 18 to 74
     - 53 divider steps from Sn and S0, which are final in cycle 18, then
       S0 - r in 72, K S0 - Sn in 73 and the hand-off in 74
   * - Divide
     - 75 to 189
     - 33 quotient bits of Dn/Nm in 75 to 107, 33 of Nm/Dn in 108 to 140
       (t0 dividend formed alongside, at most 25 cycles), 96 of the t0
       quotient in 141 to 188, t0 and the zero fields of an invalid window
       in 189

``result_valid`` is high in cycle 190 after its record, for every record. The
multiplier is busy in 43 of at least 128 cycles. While a window is filling,
the 16 operations with the oldest record are skipped, and the schedule stays
the same.

The divider reads Nm, Dn and K S0 - Sn where the window update and the solve
stage leave them. It reads Nm until cycle 107, K S0 - Sn until cycle 108 and
Dn until cycle 140. The next record, 128 cycles later at the earliest, writes
them at the end of its cycles 34, 73 and 38, that is in cycles 162, 201 and
166 counted from the earlier record. Assertions in the divider check this.

Record ring
-----------

A record takes slot k mod 128 of the ring after a window restart, two words in
each SRAM at addresses 2 x slot and 2 x slot + 1. The 249 bits are packed as
{stn, stt, sn, st, s0, dn, dt} from bit 0 up (dt at bit 0) and cut into four
64-bit words: bits 0 to 63 and 64 to 127 go to the first SRAM, bits 128 to 191
and 192 to 255 to the second. The first record of a window is stored with
zero steps, so the running step sums never hold the step that led into the
window.

Exactness
---------

The window sums equal the specification's definition for any record values:
St and Sn are kept as 64-bit integers, which hold them exactly, and Stt and
Stn modulo their widths. Nm and Dn are exact in 104 bits. The frequency and
period mantissas and exponents are exact for every valid window.

The t0 quotient floor((St + c) / S0) is exact for every valid window. Dn is
below 2^97 and Nm at least 1, so Ep is at most 96, and K S0 - Sn is at most
S0 / 2 in size, so the dividend St + c is below S0 2^96 in size. The divider
forms (K S0 - Sn) mp, shifts it left by 65 and then right by 96 - Ep (at most
118, beyond which the result is 0 or -1 either way), adds St and takes the
magnitude, all in 119 bits while the frequency is divided. The bits of the
magnitude above bit 95 are then below S0 and start the division as its
remainder, and the other 96 bits give a 96-bit quotient in 48 cycles of two
bits each, compared with S0, 2 S0 and 3 S0 at once. Windows of event counts
that rise with time have periods below the time they span, so their exponents
stay below 28. Counts that stand still but for one step reach the large
exponents (53 and 54 in the bench run ``flat_counts``). The divider
testbench takes every period exponent from -102 to 96, and dividends of the
largest size at both signs.

Minimum and maximum table
-------------------------

The table takes each valid result in a read-modify-write of four cycles. A
dump read returns ``minmax_read_data`` three cycles after
``minmax_read_valid``, one read a cycle. A clear writes every bin in 256
cycles, with ``clear_busy`` high in cycles 1 to 256 after ``clear_start``.

Clocks
------

The window update, the solve stage, the divider and the table each have a
clock gate that opens for reset, for the strobe that starts their work and
while they are busy. The window update also opens at run start to take W. The
two capture banks of the window SRAMs each have their own gate, open for one
edge per record, so they hold the oldest record without a load enable in
front of the capture flops.
