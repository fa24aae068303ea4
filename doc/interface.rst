Olivenite-MDA interface
=======================

This is what the core shows at its ports and registers. It is written so that a
testbench and a reference model can be built from it alone. Sizes that depend on
the lane count use ``LANES`` (the package ``mda_pkg``), which is 1 in this
release. Every number is an unsigned integer unless it is called signed, and
signed numbers are two's complement.

The three-lane derivative MDA3 (levels ``mda3_top`` and ``mda3_channel``) is the
same core at ``LANES`` = 3 with the register file of release 1.1. Everything
here holds for it at that lane count, and the section Three-lane derivative
(MDA3) lists what differs from release 1.x.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Function mode
     - Shift mode
   * - ``clk``
     - clock, rising edge
     - 6.667 ns (150 MHz)
     - 40 ns
   * - ``aclk``
     - ``clk`` divided by two, rising edges on every other ``clk`` rising edge
     - 13.333 ns
     - 80 ns
   * - ``rst_n``
     - active low, synchronous to ``clk``, at least 2 cycles
     -
     -
   * - ``aresetn``
     - active low, synchronous to ``aclk``, at least 1 ``aclk`` cycle
     -
     -

``scan_en`` and ``scan_mode`` are 0 in the function mode and 1 in the shift
mode. Every flop is a scan flop after layout, and the scan outputs read 0 until
the chains are stitched. Both resets are synchronous, so the core has no
asynchronous input and no synchroniser.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``aclk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - reset of the ``clk`` domain
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - reset of the ``aclk`` domain
   * - ``tsN_valid`` (N = 0 to 3)
     - in
     - LANES
     - ``clk``
     - bit k: timestamp k of this cycle is present
   * - ``tsN_time``
     - in
     - 40 x LANES
     - ``clk``
     - bits [40k+39:40k]: time of timestamp k
   * - ``tsN_count``
     - in
     - 24 x LANES
     - ``clk``
     - bits [24k+23:24k]: event count of timestamp k
   * - ``res_valid``, ``res_last``
     - out
     - 1
     - ``clk``
     - result stream, ``res_last`` marks the last word of a record
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result word
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the host takes the word
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``aclk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``aclk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``aclk``
     - AXI4-Lite read data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - ``clk`` or ``aclk``
     - bits [4c+3:4c] are the chains of ``u_chc``, bits [19:16] the top's, bit 19 the ``aclk`` chain

The timestamps of one channel arrive in increasing time order, lane 0 first
within a cycle. Valid bits may take any pattern. Time is 40 bits with 256 LSB
per ``clk`` period (26.04 ps) and wraps. Count is a 24-bit wrapping event
count. Both are compared by modular difference.

Partition ports
---------------

``mda_channel`` has these ports. Every input is captured in a flop before use,
and every output leaves from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the top's registered reset
   * - ``ts_valid``, ``ts_time``, ``ts_count``
     - in
     - LANES, 40 x LANES, 24 x LANES
     - the channel's timestamps, as at the top
   * - ``ctl_strobe``
     - in
     - 1
     - a sub-gate boundary, one cycle
   * - ``ctl_bin``
     - in
     - 8
     - time bin of the sub-gate that starts at this strobe
   * - ``ctl_run``
     - in
     - 1
     - high from the first strobe of a run up to the final strobe
   * - ``ctl_clear``, ``ctl_dump``
     - in
     - 1
     - one-cycle commands
   * - ``cfg_wr``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 32
     - configuration write, one cycle
   * - ``res_in_valid``, ``res_in_last``, ``res_in_data``
     - in
     - 1, 1, 64
     - records from the outer neighbour
   * - ``res_in_ready``
     - out
     - 1
     - hop ready to the outer neighbour
   * - ``res_out_valid``, ``res_out_last``, ``res_out_data``
     - out
     - 1, 1, 64
     - records towards the top
   * - ``res_out_ready``
     - in
     - 1
     - hop ready from the inner neighbour or the top
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Partition configuration words (``cfg_addr``):

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Meaning
     - After reset
   * - 0
     - [31:0]
     - histogram offset
     - 0
   * - 1
     - [4:0] histogram shift, [8+k] lane k enable
     - shift and lane enables
     - shift 0, every lane on
   * - 2
     - [7:0]
     - window length W, 1 to 128
     - 1

Other addresses are ignored. A written word applies from the next cycle.

Hop protocol
~~~~~~~~~~~~

A hop carries 64-bit words with valid and last. Both ends register, so ready is
a reserve of room and not a handshake:

* A receiver takes every word that arrives with valid high.
* A receiver drives ready high only while it has room for at least 5 more
  words, counting none that are on their way.
* A sender changes its output to a new valid word at an edge only if its own
  registered copy of ready was 1 in the cycle before that edge.

So each word arrives exactly once. The top's merge is a receiver of the same
kind. The words of a record are never interleaved with another record's on one
hop.

A partition's result port sends one record at a time, either the outer
neighbour's or its own. When both have a record waiting as the port becomes
free, the source that did not send the record just finished goes first, so
under back-pressure the two take turns. After ``rst_n`` the neighbour's record
goes first. A forwarded record waits from the edge after its first word is
sampled at ``res_in``, and the first table record of a dump from the second
edge after ``ctl_dump`` is sampled.

A partition holds one own result while it waits for the hop. During a run and
its drain the receiver on ``res_out`` must therefore keep ready high for at
least 64 cycles in every 128. Table records wait for ready without limit.

Partition timing
~~~~~~~~~~~~~~~~

Edges here are the ``clk`` edges at which a partition samples its ports. The
top drives the ports so that the rules of the later sections hold at its own
ports, and a testbench of the partition alone drives them by the rules below.

* A strobe sampled with ``ctl_run`` high while no run is in progress starts a
  run and its sub-gate 0 at edge s_0. Every later strobe with ``ctl_run`` high,
  at edge s_k, starts sub-gate k. The first strobe with ``ctl_run`` low, at
  s_N, ends the run. ``ctl_run`` is not looked at without a strobe.
* A timestamp sampled at an edge in [s_k, s_k+1) belongs to sub-gate k.
  Timestamps sampled outside a run, and at s_N, are ignored.
* Strobes come at least 128 edges apart. A run starts only after the last
  result record of the run before has been sent.
* The sub-gate index counts from 0 at s_0, and the time bin of sub-gate k is
  ``ctl_bin`` as sampled at s_k. W is taken at s_0. A configuration word
  sampled at edge e applies to the timestamps sampled from e + 1 on.
* Each sub-gate gives one result record (kind 1, hop count 0), in sub-gate
  order.

``ctl_clear`` or ``ctl_dump`` sampled at edge e while the partition is idle (no
run, drain, clear or dump in progress) starts the command. A clear sets every
histogram bin to 0 and every minimum/maximum entry to its cleared value, and
the timestamps sampled at edges e + 1 to e + 259 are ignored. A run may start
during a clear, and it then counts the timestamps from e + 260 on. A dump
sends the histogram record and then the minimum/maximum record, with hop count
0 and header bits [57:0] at 0. A command sampled while the partition is busy
waits, at most one of each kind, and starts once the partition is idle. A
waiting dump goes before a waiting clear, also when both are sampled at one
edge. The drain of a run lasts until its last result record has been sent and
no unit has been busy for three cycles.

``rst_n`` sampled low resets every register of the partition. From the edge
after it is first sampled low until the edge after it is sampled high again,
``res_out_valid`` and ``res_in_ready`` are low. The configuration words take
their reset values, and the tables keep their contents, which the top clears
after ``rst_n``. Hits still on their way into the histogram banks may be
lost. In MDA3 from release 2.1 a run of hits to one bin is written to its
bank only by its last hit, so ``rst_n`` in mid-traffic may drop the whole
unwritten run. The clear that follows ``rst_n`` sets every bin to 0, so the
loss is never seen at the ports. Words on either hop during the reset are
lost, since both neighbours reset with it. Inputs sampled at the first edge at which ``rst_n``
is sampled high are taken.

Sub-gates and runs
------------------

A run is a sequence of sub-gates, each of G ``clk`` cycles. Let e_w be the
``clk`` edge at which an AXI write that sets RUN completes (the edge at which
the last of AWVALID/AWREADY and WVALID/WREADY is sampled high). If the core is
idle, sub-gate 0 starts at edge b_0 = e_w + 5 and sub-gate k at b_k = b_0 + k G.
A timestamp belongs to sub-gate k when it is sampled at the ``tsN_*`` ports at
an edge in [b_k, b_k+1). Timestamps sampled before b_0 or outside a run are
ignored.

A write that clears RUN and completes at edge e_s ends the run at the first
boundary b_k >= e_s + 5. No sub-gate starts there, and sub-gates 0 to k-1 are
complete. Timestamps from b_k on are ignored. The channels then finish every
accepted timestamp and every result, and STATUS.RUNNING falls within 1,024
cycles of b_k, once every result record has been written to the readout buffer.

The sub-gate index k counts from 0 at each run start and wraps at 2^16. The time
bin of sub-gate k is k mod L, with k counted from the run start without the
16-bit wrap, where L is the sweep length. G, W and L are taken from their
registers at run start, so writing them during a run changes the next run
only.

Register file
-------------

AXI4-Lite on ``aclk``, 32-bit data, 12-bit byte address. Addresses are decoded
on bits [11:2]. Byte strobes are honoured. The slave takes one write (address
and data may come in either order or together) and one read at a time.

Responses, from release 1.1:

- A read of an address in the table answers OKAY with the register's value. A
  read of an address that holds no register (the words from 0x020 to 0x0FC,
  words 2 and 3 of each channel page, 0x108 + 0x10 c and 0x10C + 0x10 c, and
  the words from 0x140 to 0xFFC) answers SLVERR (``RRESP = 2'b10``) with
  ``RDATA = 0``, and changes nothing. STATUS bits are cleared only by a read
  of STATUS.
- A write to an address that has an RW or W field (CONTROL, SUBGATE_CYCLES,
  WINDOW_LENGTH, SWEEP_LENGTH, CH_OFFSET and CH_CONFIG) answers OKAY, whatever
  its byte strobes, and acts as the table says. A write to an address that
  holds only read-only fields (STATUS, DROP_TOTAL, SUBGATE_INDEX and VERSION)
  or holds no register answers SLVERR (``BRESP = 2'b10``) and changes nothing.
- Every other behaviour is that of release 1.0: the handshakes, the order and
  timing of the responses, byte strobes, the requests that meet below, and
  what each reset does. A response keeps its kind through ``rst_n`` alone,
  as it keeps its valid flag; a write that meets the start of ``rst_n`` keeps
  its outcome below, with SLVERR where its address is not writable.

Release 1.0 answers OKAY to every access: an address that holds no register
reads 0 and ignores writes, and a write to a read-only register is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CONTROL
     - [0] RUN
     - RW
     - 0
     - 1 starts a run (when idle), 0 ends it at the next boundary
   * -
     -
     - [1] CLEAR
     - W
     - 0
     - writing 1 clears the histograms and minimum/maximum tables, reads 0
   * -
     -
     - [2] DUMP
     - W
     - 0
     - writing 1 dumps the tables of every channel, reads 0
   * - 0x004
     - STATUS
     - [0] RUNNING
     - R
     - 0
     - a run or its drain is in progress
   * -
     -
     - [1] CLEARING
     - R
     - 0
     - a clear is in progress
   * -
     -
     - [2] DUMPING
     - R
     - 0
     - a dump is in progress
   * -
     -
     - [8] DROPPED
     - RC
     - 0
     - a sub-gate record was dropped because the readout buffer was full
   * -
     -
     - [9] RESTARTED
     - RC
     - 0
     - a channel restarted its window (time step too long)
   * -
     -
     - [10] REJECTED
     - RC
     - 0
     - a CLEAR, DUMP or RUN command was ignored
   * -
     -
     - [11] CLK_RESET
     - RC
     - 1
     - ``rst_n`` was asserted
   * - 0x008
     - SUBGATE_CYCLES
     - [12:0]
     - RW
     - 128
     - G, 128 to 4,096. The whole written word, merged with the register by
       its byte strobes, is clamped (0x2000 written to SUBGATE_CYCLES reads
       4,096)
   * - 0x00C
     - WINDOW_LENGTH
     - [7:0]
     - RW
     - 1
     - W, 1 to 128, clamped as G is
   * - 0x010
     - SWEEP_LENGTH
     - [8:0]
     - RW
     - 256
     - L, 1 to 256, clamped as G is
   * - 0x014
     - DROP_TOTAL
     - [31:0]
     - R
     - 0
     - sub-gate records dropped since run start, saturating
   * - 0x018
     - SUBGATE_INDEX
     - [15:0]
     - R
     - 0
     - index of the sub-gate in progress, or of the next after a run
   * - 0x01C
     - VERSION
     - [31:8] 0x4D4441, [7:0] LANES
     - R
     - 0x4D444101 (release 1.x), 0x4D444103 (MDA3)
     - identification
   * - 0x100 + 0x10 c
     - CH_OFFSET (c = 0 to 3)
     - [31:0]
     - RW
     - 0
     - histogram offset of channel c
   * - 0x104 + 0x10 c
     - CH_CONFIG
     - [4:0] shift, [8+k] lane k enable
     - RW
     - lane enables all 1 (0x00000100 at LANES = 1, 0x00000700 at LANES = 3)
     - histogram shift and lane enables of channel c; enable bits at and above LANES read 0

The Access column gives the response of release 1.1: an address whose fields
are all R or RC answers a write with SLVERR, and one with an RW or W field
answers it with OKAY. Addresses that the table does not list answer reads and
writes with SLVERR.

RC bits are cleared by a read that returns them as 1. An event in the cycle of
that read sets the bit again, so an event is never lost. CLK_RESET is set while
``rst_n`` is asserted.

Requests that meet
~~~~~~~~~~~~~~~~~~

These are the cases in which two requests can meet on one register, table or
port, with their outcomes.

At the AXI4-Lite port, a write and a read taken on the same ``aclk`` edge act
in that order, so a read of the register being written returns the new value
(for CONTROL, RUN as written, with CLEAR and DUMP reading 0). BVALID rises
two ``aclk`` cycles after the edge that takes the write, so the master first
samples it at the third ``aclk`` edge after that edge. The ``clk`` side has
acted on the write by then, so a STATUS read issued after the response shows
what a command did to RUNNING, CLEARING, DUMPING and REJECTED. A STATUS read
that meets an event follows the RC rule above.

Writes to CONTROL that meet a command in progress:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Written
     - While
     - Outcome
   * - RUN
     - a clear or dump is in progress, or together with CLEAR or DUMP
     - The run waits, then starts at the first edge at which the core is
       idle, with b_0 five edges later. RUNNING reads 0 while it waits.
   * - RUN cleared and set again
     - the run has not finished its drain
     - The run still ends at its boundary and drains. The next run starts
       after the drain, with b_0 five edges after the first idle edge, from
       sub-gate 0 and with G, W and L as the registers hold them then.
       RUNNING stays 1 in between.
   * - RUN cleared
     - a run waits for a clear, dump or drain
     - The waiting run is withdrawn and REJECTED is set. None of its
       sub-gates is sent.
   * - CLEAR or DUMP
     - running, draining, clearing or dumping
     - Ignored, and REJECTED is set.
   * - CLEAR or DUMP
     - as the activity that a waiting run waits for ends
     - Either the command starts and the run waits for it, or the command is
       ignored with REJECTED and the run starts. STATUS after the response
       shows which.
   * - CLEAR and DUMP in one write
     - any time
     - Both are ignored, and REJECTED is set. RUN in the same write acts as if
       written alone.
   * - CLEAR, DUMP or RUN
     - the clear that follows ``rst_n``
     - Held and taken after that clear, in the order clear, dump, run, each
       once however often it was written. REJECTED is not set. ``aresetn``
       drops whatever is held.

Configuration reaches the partitions on ``cfg_*`` as whole words, and each
word is sent with its register's value at the time it is sent. A write that
meets an earlier write of the same register still on its way, or the rewrite
after a reset, merges with it, and the partitions always end with the last
value written. CH_OFFSET and CH_CONFIG are sent at once, also during a run.
The channel then uses the new value from the cycle it arrives, so hits of that
sub-gate may fall into bins of either setting, and disabling a lane drops its
timestamps from then on. The host should change them only while stopped.
WINDOW_LENGTH is sent only while no run is in progress, that is outside the
time from a run's first strobe to the end of its drain, so a run keeps the W
it started with, and a run that waits for a drain starts with the W written
before it.

CLEARING reads 0 again within 270 ``clk`` cycles of the edge that takes the
CLEAR write. A dump sends, for each channel, its histogram record and then its
minimum/maximum record, and the order between channels is free. Histogram
hits and minimum/maximum updates never meet a clear or a dump, because a
clear or dump starts only when the core is idle, timestamps outside a run are
ignored, and a run asked for during either starts after it. A dump therefore
returns the tables as they stood when DUMP was written.

When the readout buffer has no room for a whole sub-gate record, one that
arrives is dropped whole and counted, and a table word waits for room (see
Result stream). A dump ends, and DUMPING falls, when its last word has entered
the buffer, so while ``res_ready`` is held low the buffer fills and the dump
does not end.
Meanwhile CLEAR and DUMP are rejected and RUN waits, as in the table above.
When the host takes words again, the dump completes and a waiting run starts.

Resets
~~~~~~

``rst_n`` alone
   The sequencer, datapath, result merge, readout buffer and result port
   reset, and ``res_valid`` is low. The run ends without a drain. CONTROL.RUN
   is cleared, so the host must start the core again, and DROP_TOTAL and
   SUBGATE_INDEX read 0. The other registers keep their values. When the
   reset ends the tables are cleared, and CLEARING reads 0 again within 285
   cycles of the end of ``rst_n``. The register file writes every channel's
   configuration to its partition again during the clear. Commands written
   meanwhile are taken after the clear.

``aresetn`` alone
   Every register but SUBGATE_INDEX returns to its reset value.
   SUBGATE_INDEX keeps following the sequencer, and DROP_TOTAL counts the
   drops after the reset. RUN is 0, so a run in progress ends at the first
   boundary b_k >= y + 3, where y is the first ``aclk`` edge at which
   ``aresetn`` is sampled low, and drains. The result port keeps running, and
   a word that the host has not taken is not withdrawn. The partitions keep
   their settings while ``aresetn`` is asserted and take the reset values
   within 8 ``clk`` cycles after it ends, so hits and lane enables of a run
   that is ending may follow either setting in between.

Either reset
   The AXI4-Lite port accepts no transfer while ``aresetn`` is asserted.
   ``rst_n`` belongs to ``clk``, so the port can still take a transfer at the
   first ``aclk`` edge at which ``rst_n`` reads low, but at no later edge
   until the reset ends. A write taken at that edge acts on its register, and
   the command in a CONTROL write is dropped, as ``rst_n`` clears RUN, CLEAR
   and DUMP. Counting the first ``aclk`` edge at which a reset is sampled
   high as the first, a transfer presented as ``rst_n`` ends is taken at the
   sixth ``aclk`` edge after it, and one presented as ``aresetn`` ends at the
   second, also where ``rst_n`` ended at an earlier ``aclk`` edge. A response
   that waits when ``aresetn`` is asserted is dropped, and no response follows
   for a transfer taken before the reset or at an edge at which ``aresetn``
   is sampled low. BVALID and RVALID are low from the first ``aclk`` edge
   after the one that samples ``aresetn`` low. A response that waits through
   ``rst_n`` alone stays valid until taken. Timestamps are ignored during
   ``rst_n`` and during a clear.

Result stream
-------------

The top sends records on ``res_*`` as 64-bit words, with ``res_last`` on the
last word of each record. It holds ``res_valid``, ``res_data`` and ``res_last``
steady until ``res_ready`` takes the word. Bits are numbered from 0. Fields
marked 0 are sent as 0.

Sub-gate record
~~~~~~~~~~~~~~~

One 16-word record for each complete sub-gate, in sub-gate order.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0, header
     - [63:60] kind 4, [59:54] phase valid (bit i for pair i), [53:50] channel
       valid (bit c: the window of channel c is valid), [47:32] records
       dropped just before this one (saturating), [31:16] sub-gate index,
       [15:8] time bin
   * - 1 + 3c
     - channel c: [63:32] frequency mantissa, [31:0] period mantissa
   * - 2 + 3c
     - channel c: [63:24] t0, [23:16] frequency exponent (signed), [15:8]
       period exponent (signed), [7:0] flags
   * - 3 + 3c
     - channel c: [21:0] window S0
   * - 13
     - [63:32] phase of pair 0 (0, 1), [31:0] pair 1 (0, 2)
   * - 14
     - [63:32] pair 2 (0, 3), [31:0] pair 3 (1, 2)
   * - 15
     - [63:32] pair 4 (1, 3), [31:0] pair 5 (2, 3)

Flags: [0] invalid, [1] window restarted at this sub-gate, [2] window not yet
full (fewer than W sub-gates since run start or restart).

When fewer than 16 of the 512 words of the readout buffer's FIFO are free as
a sub-gate record is about to be written, the whole record is dropped and
counted. Up to 5 more words wait beyond the FIFO, so a record is never dropped
while at most 496 words wait for the host, and always dropped when more than
501 wait. The count appears in the next record written and in DROP_TOTAL, and
sets DROPPED. The channels never wait for the buffer.

Table records
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Record
     - Header
     - Words 1 to 256 (bin 0 first)
   * - histogram
     - [63:60] kind 2, [59:58] channel
     - [33:0] sum over the lanes of the bin's counts
   * - minimum/maximum
     - [63:60] kind 3, [59:58] channel
     - [63:32] maximum form, [31:0] minimum form

Table records are 257 words. They wait for the buffer and the host, and are
never dropped.

Bits that the record tables do not list are 0.

Partition records
~~~~~~~~~~~~~~~~~

On the hops a partition sends a 4-word result record (kind 1) for each
sub-gate and the two table records. In every header [59:58] is the hop count,
0 from the sender and one more at each partition that forwards it. The top
turns the hop count and chain into the channel number. A result record is the
header ([63:60] kind 1, [59:58] hop, [31:16] sub-gate index, [15:8] time bin)
followed by the three channel words above.

Arithmetic
----------

Lane sums
~~~~~~~~~

The reference (T0, N0) of a sub-gate is its first accepted timestamp, lowest
lane first. For each accepted timestamp (t, n) of the sub-gate, tau = (t - T0)
mod 2^40, taken as 20 bits, and nu = (n - N0) mod 2^24. The sub-gate's sums
are S0 (count), St (sum of tau), Stt (sum of tau^2), Sn (sum of nu) and Stn
(sum of tau nu), unsigned with widths 15, 34, 54, 38 and 58.

A sub-gate with no timestamp keeps the previous reference and has all sums 0.
Its steps are 0.

The record of sub-gate k also carries the time step dt = (T0_k - T0_p) mod
2^40 and the count step dn = (N0_k - N0_p) mod 2^24 to the previous reference
T0_p of the run. The first reference of a run has steps 0. When dt >= 2^26 the
window restarts: it holds sub-gate k alone, and flags bit 1 is set.

Window sums
~~~~~~~~~~~

The window at sub-gate k holds the records of sub-gates max(k - W + 1, r) to
k, where r is the run's start or its last restart. Let (Tr, Nr) be the newest
reference (that of sub-gate k, or inherited). Take a timestamp of the window
from sub-gate j, with lane values tau and nu against its own reference. Its
distances to the newest reference are a = tau - (dt_j+1 + ... + dt_k) and
b = nu - (dn_j+1 + ... + dn_k), with the steps of the later sub-gates added
as integers. The window sums are

* S0 = number of timestamps, 22 bits
* St = sum of a, signed 49 bits
* Stt = sum of a^2, 75 bits
* Sn = sum of b, signed 52 bits
* Stn = sum of a b, signed 80 bits

each reduced modulo 2 to the power of its width. They are exact in the operating range
(time across a window below 2^27 LSB and count across it below 2^30).

Frequency, period and t0
~~~~~~~~~~~~~~~~~~~~~~~~

From the window sums, as integers, Nm = S0 Stn - St Sn and Dn = S0 Stt - St St.
The window is invalid (flags bit 0) when S0 < 2, Dn = 0 or Nm <= 0. An invalid
window sends frequency, period, t0 and their exponents as 0.

For a valid window, with X / Y the exact ratio:

* frequency exponent Ef = floor(log2(Nm / Dn)), mantissa mf = floor(Nm 2^(31 - Ef) / Dn), so 2^31 <= mf < 2^32;
* period exponent Ep = floor(log2(Dn / Nm)), mantissa mp = floor(Dn 2^(31 - Ep) / Nm);
* frequency is mf 2^(Ef - 31) counts per LSB and period mp 2^(Ep - 31) LSB per count.

The fitted event time t0 is where the fitted line reaches the count nearest
the window's mean count:

* K = floor((2 Sn + S0) / (2 S0)), the rounded mean of b
* c = floor((K S0 - Sn) mp 2^(Ep - 31))
* t0 = (Tr + floor((St + c) / S0)) mod 2^40

Every floor rounds towards minus infinity, also for negative numbers.

These definitions hold for every valid window. At the widths of the window
sums Nm < 2^102 and Dn < 2^97, so Ep lies between -102 and 96 and Ef between
-97 and 101, and K S0 - Sn lies between -S0 / 2 and S0 / 2. Counts that stand
still but for one step give the largest exponents, since Nm is then small
while Dn grows with the square of the time that the window spans.

Minimum and maximum
~~~~~~~~~~~~~~~~~~~

The form of a frequency is {e, mf[31:6]} with e = Ef + 40 in 6 bits. When Ef +
40 < 0 the form is 0x00000000, and when it is above 63 the form is
0xFFFFFFFF. For each valid result of a sub-gate, the entry of its time bin
takes the smaller form as minimum and the larger as maximum, compared as
unsigned 32-bit numbers. A clear sets every minimum to 0xFFFFFFFF and every
maximum to 0. Invalid results leave the table alone.

Note that timestamps in time order never give Ef above 23. The fitted slope is
a weighted mean of the slopes between timestamps next to each other in time,
which are at least 1 LSB apart and at most 2^24 - 1 counts apart, so Nm / Dn
stays below 2^24. The upper saturation of the form is only a guard, while the
lower one is reached by counts that nearly stand still.

Phase difference
~~~~~~~~~~~~~~~~

For pair (A, B), with both windows valid, let d = (t0A - t0B) mod 2^40 taken as
signed 40 bits and P = d mf_A. The phase is floor(P 2^(Ef_A + 1)) mod 2^32, a
fraction of a cycle of channel A. If either window is invalid the phase is 0
and its valid bit is 0.

Histogram
~~~~~~~~~

Every accepted timestamp is an event. Its predecessor is the nearest lower lane
of the same cycle with an accepted timestamp, or else the last accepted
timestamp of the channel in an earlier cycle of the run. The first event of a
run has none and makes no hit. For an event with predecessor time tp, the
period is P = (t - tp) mod 2^40 and the bin is

* 0 when P < offset,
* min(255, (P - offset) >> shift) otherwise.

The event adds one to that bin of its lane's bank, saturating at 2^32 - 1. A
histogram record gives, for each bin, the sum of the lanes' counts. Counts
build up over runs until a clear. Every back-to-back pattern of bins (X X, X Y
X, X Y Z X and longer) is counted exactly.

Three-lane derivative (MDA3)
----------------------------

MDA3 takes up to three timestamps of each channel in every cycle, one on each
lane, and gives every lane a histogram bank of its own. Its register file is
that of release 1.1, with the error responses of the section Register file,
and every other rule of this specification holds for it with ``LANES`` = 3.
These are the differences that a testbench sees.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 1.x (``LANES`` = 1)
     - MDA3 (``LANES`` = 3)
   * - Levels
     - ``mda_top``, ``mda_channel``
     - ``mda3_top``, ``mda3_channel``
   * - ``tsN_valid``, ``tsN_time``, ``tsN_count``, and the partition's
       ``ts_valid``, ``ts_time``, ``ts_count``
     - 1, 40 and 24 bits
     - 3, 120 and 72 bits, timestamp k in bit k, bits [40k+39:40k] and
       [24k+23:24k]
   * - Events a channel accepts per cycle
     - 1
     - 3
   * - VERSION
     - 0x4D444101
     - 0x4D444103
   * - CH_CONFIG after reset
     - 0x00000100 (lane 0 enabled)
     - 0x00000700 (lanes 0 to 2 enabled), bits [10:8] writable
   * - Histogram banks per channel
     - 1
     - 3, one for each lane
   * - Histogram record, word 1 + b
     - the count of bin b
     - the sum of the three banks' counts of bin b, at most 3 (2^32 - 1),
       which fits its 34 bits
   * - Timestamps in one sub-gate record (S0)
     - at most G, so 4,096
     - at most 3 G, so 12,288

Throughput. With every lane valid in every cycle a channel accepts ``LANES``
timestamps a cycle, three on MDA3, and none is lost. While ``res_ready`` stays
high the sub-gate records of a run then leave one every G cycles, also at the
shortest sub-gate of 128 cycles.

Hits that meet. Hits of two or three lanes to one bin in one cycle, and hits
of any lanes to one bin in the cycles that follow, all count. Each lane adds to
its own bank, where every back-to-back pattern counts exactly (section
Histogram), so the lanes meet only in the sum that a dump reads. A lane that is disabled in CH_CONFIG
takes no timestamp, so it gives no hit and is no predecessor of another lane.
