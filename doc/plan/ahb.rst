=========
AHB slave
=========

``iqc_ahb`` is the block's 32-bit AHB-Lite slave. It runs on ``hclk_int``, holds
the control, status and configuration registers, and contains the fabric ends
of every crossing to clk_dp: the start toggle, the abort and rate requests, the
done event, the table bridge and the status synchronizers. Its flops use a
synchronous reset on ``hrst_n`` (``hresetn``). ``dp_reset_h_n`` tells it that the
datapath is in reset, and ``dp_clk_run`` that clk_dp is running.

The address-phase inputs (``hsel``, ``htrans``, ``hready``, ``haddr``,
``hwrite``, ``hsize``) are decoded straight into the registered ``hreadyout``,
``hresp`` and ``hrdata`` flops. There are no bare pin registers on them, so a
transfer can complete with zero wait states and ERROR can start with
``hreadyout`` low. ``hwdata`` is taken at the end of the data phase.

Register map
============

Every register is 32 bits wide and word addressed. An access with ``hsize``
other than 2 (word), an unaligned address or an unmapped address is answered
ERROR. Reads of a register return 0 in the bits the table does not list.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - CTRL
     - RW
     - [0] START (write 1, reads 0), [1] ABORT (write 1, reads 0), [2] RATE
       (requested rate, 0 = A, 1 = B), [3] IRQ_EN
   * - 0x004
     - STATUS
     - R, W1C
     - see `STATUS`_
   * - 0x008
     - TONE_COUNT
     - RW, config
     - [6:0] tones per chain, reset 0
   * - 0x00C
     - CHAIN_MASK
     - RW, config
     - [3:0] chains to calibrate, reset 0
   * - 0x010
     - SETTLE_A
     - RW, config
     - [15:0] clk_dp cycles, reset 64
   * - 0x014
     - SETTLE_B
     - RW, config
     - [15:0] clk_dp cycles, reset 48
   * - 0x018
     - GUARD_A
     - RW, config
     - [17:0] clk_dp cycles from the strobe, reset 8,192
   * - 0x01C
     - GUARD_B
     - RW, config
     - [17:0] clk_dp cycles from the strobe, reset 6,144
   * - 0x020
     - COND_THRESH
     - RW, config
     - [15:0] conditioning threshold (Q0.16), reset 0x8000
   * - 0x024
     - PIVOT_FLOOR
     - RW, config
     - [31:0] pivot floor of the fit, reset 448 (1.75 times the diagonal load)
   * - 0x028
     - COEF_VALID
     - R
     - [3:0] coefficient valid bit of each chain
   * - 0x02C
     - STROBES_MISSED
     - R
     - [15:0] strobes ignored while a run was active, saturating, cleared by
       an accepted START
   * - 0x030
     - PERF0
     - R, bridge
     - [15:0] worst set read span, [31:16] worst result latency, since START
   * - 0x034
     - PERF1
     - R, bridge
     - [15:0] last slot read span, [31:16] last set read span
   * - 0x400 to 0x4FC
     - TONE[0..63]
     - RW, bridge
     - [19:0] frequency word F (signed), [27:20] amplitude A
   * - 0x800 to 0xFFC
     - RESULT
     - R, bridge
     - entry *e*, word *w* at 0x800 + 32 *e* + 4 *w*, holding entry bits
       [32 *w* + 31 : 32 *w*]

A write to COEF_VALID, STROBES_MISSED, PERF0, PERF1 or RESULT is answered ERROR
and changes nothing. The configuration registers (TONE_COUNT to PIVOT_FLOOR)
and TONE are refused with ERROR while STATUS.BUSY is 1. Reads are always
accepted. PERF0, PERF1 and the performance counters behind them are described
in the sequencer's section.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 58

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - BUSY
     - R
     - set by an accepted START, cleared by the done event or a datapath reset
   * - 1
     - DONE
     - W1C
     - set by the done event of a run that was not aborted
   * - 2
     - START_ERR
     - W1C
     - set by a refused START
   * - 3
     - FIT_FAIL
     - W1C
     - set by a done event that reports a failed chain
   * - 4
     - DP_CLK_RUN
     - R
     - clk_dp is running
   * - 5
     - DP_RESET
     - R
     - the datapath is in reset
   * - 6
     - RATE_APPLIED
     - R
     - the applied rate (0 = A, 1 = B)
   * - 7
     - ABORTED
     - W1C
     - set by the done event of an aborted run, or by a datapath reset while
       BUSY
   * - 11:8
     - CHAIN_FAIL
     - R
     - the chains whose fit failed in the last run, cleared by START
   * - 15:12
     - CHAIN
     - R
     - the chain in progress, one-hot, 0 between chains and when idle

An accepted START clears DONE, FIT_FAIL, ABORTED and CHAIN_FAIL. Where a
hardware event sets a bit in the same edge as a W1C write clears it, the bit is
set. ``irq`` is a flop loaded with IRQ_EN AND DONE, so it follows them one
cycle later.

Transfers
=========

A transfer is accepted at the edge where ``hsel``, ``htrans[1]`` and ``hready``
are all 1 (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. Edge
*a* is the accepting edge, and the data phase starts there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Response
   * - register read or write, OKAY
     - ``hreadyout`` = 1, ``hresp`` = 0 after edge *a*, so the data phase ends
       at *a* + 1. Read data is loaded at *a*. A write takes ``hwdata`` at
       *a* + 1 and the register changes in that edge
   * - ERROR
     - ``hreadyout`` = 0, ``hresp`` = 1 for one cycle, then ``hreadyout`` = 1,
       ``hresp`` = 1 for one cycle
   * - back-to-back
     - a transfer accepted at the edge that ends the data phase of a write
       gets exactly one wait state (``hreadyout`` = 0, ``hresp`` = 0). Its
       response and read data are decided at the end of that wait state, after
       the write has taken effect
   * - table or PERF access
     - ``hreadyout`` stays 0 until the clk_dp side answers, then OKAY with the
       read data, or ERROR
   * - TONE write
     - ERROR at once while BUSY = 1. Otherwise one wait state to take
       ``hwdata``, then the frequency-word check, then the bridge as for any
       table access

The back-to-back rule applies after every write, including one that was
answered ERROR and a table write, and to every following transfer whatever its
address. So a read of STATUS right after the START write sees BUSY = 1, and a
configuration write right after START is answered ERROR.

A TONE write is accepted only when F is a nonzero multiple of 1,024 and F is
not -2^19 (as a signed 20-bit word, k = F / 1,024 lies in -511 to 511 and is
not 0). A write that breaks this rule is answered ERROR and is not sent to the
table. The check uses ``hwdata``, which is why a TONE write always has one
wait state before its request goes out.

CTRL writes
===========

RATE and IRQ_EN are stored by every CTRL write. START and ABORT are judged with
BUSY as it stood before the write's last edge.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Write
     - Effect at the edge that completes the write
   * - START = 1, BUSY = 0, checks pass
     - BUSY set, DONE, FIT_FAIL, ABORTED, CHAIN_FAIL and STROBES_MISSED
       cleared, start toggle sent
   * - START = 1, BUSY = 1
     - ignored, START_ERR set
   * - START = 1, TONE_COUNT < 8 or > 64, or CHAIN_MASK = 0
     - refused, START_ERR set, BUSY stays 0
   * - START = 1, DP_RESET = 1 or DP_CLK_RUN = 0
     - refused, START_ERR set, BUSY stays 0
   * - ABORT = 1, BUSY = 1
     - abort request set and held until the done event clears BUSY. A
       further ABORT has no effect
   * - ABORT = 1, BUSY = 0
     - ignored

A write with both START and ABORT set while BUSY aborts the run and sets
START_ERR. The response is OKAY in every case of this table. After an ABORT the
sequencer ends the run at once and returns a done event marked aborted, which
clears BUSY and sets ABORTED. If the run ends by itself while the abort is on
its way, the done event is not marked aborted and DONE is set; which of the two
is seen is free.

CTRL.RATE is a level that the sequencer applies at its next idle point
(see the sequencer's section). STATUS.RATE_APPLIED shows the result. When the
applied rate changes, the slave sends a one-cycle ``clear_valid`` to the
coefficient store, which clears the four valid bits.

Table bridge
============

TONE, RESULT, PERF0 and PERF1 live in the clk_dp domain and are reached through
a request and acknowledge handshake. The slave loads the address, the write
flag and the write data into registers and flips ``bridge_req_toggle`` in the
same edge. They stay unchanged until the acknowledge toggle comes back, and the
sequencer flips ``bridge_ack_toggle`` in the same edge in which it loads the
read data and the error flag.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Response
   * - DP_RESET = 1 or DP_CLK_RUN = 0 at the request
     - ERROR at once, nothing is sent
   * - an earlier request still without acknowledge
     - ERROR at once, nothing is sent
   * - acknowledge with the error flag
     - ERROR
   * - acknowledge
     - OKAY, read data from the acknowledge
   * - no acknowledge 40 cycles after the request edge
     - ERROR
   * - datapath reset while waiting
     - ERROR at the next edge

The clk_dp side answers within 24 hclk cycles at either rate. The 40-cycle
limit is only for a clk_dp that has stopped, and a request that ran into it
stays outstanding until its late acknowledge arrives, so a table write answered
ERROR this way can still take effect if clk_dp starts again. The longest data
phase of a table read is 42 cycles (40 waits and the two ERROR cycles), and of a
TONE write 43, with the cycle that takes ``hwdata``. The back-to-back wait
state adds one more, so ``hreadyout`` is never low for more than 43 cycles in a
row.

Crossings
=========

Every synchronizer is an ``iqc_sync`` (two flops). Multi-bit values cross
either held stable and qualified by a toggle, or in a code in which only one
bit changes at a time.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Signal
     - Direction
     - Scheme
   * - ``start_toggle``
     - to clk_dp
     - flips at an accepted START. The ``cfg_*`` outputs are the
       configuration registers, which cannot change while BUSY, so they are
       stable before the toggle is sent and until the done event
   * - ``abort_request``
     - to clk_dp
     - level, set at the first ABORT while BUSY and cleared by the done event
       that clears BUSY or by either reset
   * - ``rate_request``
     - to clk_dp
     - CTRL.RATE, a level
   * - ``bridge_req_toggle``
     - to clk_dp
     - with ``bridge_addr``, ``bridge_write`` and ``bridge_wdata`` held
   * - ``done_toggle``
     - from clk_dp
     - ``done_aborted`` and ``done_fit_fail`` are stable when it flips
   * - ``bridge_ack_toggle``
     - from clk_dp
     - ``bridge_rdata`` and ``bridge_error`` are stable when it flips
   * - ``rate_applied``
     - from clk_dp
     - level, synchronized. A change sends ``clear_valid``
   * - ``chain_active``
     - from clk_dp
     - one-hot level. The sequencer holds it at 0 for 8 clk_dp cycles
       between two chains, so a read never sees two bits set
   * - ``strobe_miss_gray``
     - from clk_dp
     - 3-bit Gray count of missed strobes. The slave adds the difference
       between successive synchronized values to STROBES_MISSED

The rate_applied synchronizer has no reset, because the applied rate survives a
reset of either domain alone. The synchronizers of ``done_toggle``,
``bridge_ack_toggle``, ``chain_active`` and ``strobe_miss_gray`` are cleared by
``dp_reset_h_n``.

Resets
======

``hresetn`` (``hrst_n``) returns every register of the slave to its reset
value, except CTRL.RATE, which is loaded with the synchronized applied rate
while ``hrst_n`` is low. A reset of the fabric side alone therefore asks for no
rate change. The sequencer sees ``hresetn`` through its own reset synchronizer
and aborts any run, so no done event follows.

While ``dp_reset_h_n`` is low the slave clears its ends of all handshakes
(start and bridge request toggles, abort request, done and acknowledge
trackers, the missed-strobe count tracker), clears BUSY and sets ABORTED if
BUSY was set, answers every table and PERF access ERROR and refuses START. A
bridge access that is waiting when the datapath enters reset ends with ERROR.
Register accesses still work. When ``dp_reset_h_n`` rises the slave opens
again. A request sent before the sequencer has left its own reset is kept by
the synchronizer and served once it has.

The minimum reset lengths are those of the specification: ``dp_rst_n`` low for
at least 32 ns and ``hresetn`` low for at least 8 hclk cycles.
