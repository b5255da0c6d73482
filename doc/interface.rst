==================================
Holsworthy-IQC ports and registers
==================================

Holsworthy-IQC presents three interfaces: the datapath ports on the sample
clock, a 32-bit AHB-Lite slave, and the coefficient read port, both on the
fabric clock. This document gives what is seen at them, fully enough to check
the design from outside. The arithmetic behind the results and coefficients,
and the per-tone schedule to the edge, are in the specification's unit
sections (the per-tone schedule in its section Sequencer).

Ports
=====

Every output comes from a flop. ``lb_data``, ``lb_valid``, ``tdd_strobe``,
``coef_rd_en`` and ``coef_rd_addr`` are registered in a flop at the pin. The
AHB address-phase inputs are decoded straight into the registered response
(``hreadyout``, ``hresp``, ``hrdata``). The datapath ports run on clk_dp, so
at the boundary they are timed against clk_a in func_A and against clk_b in
func_B.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 14 10 42

   * - Port
     - Width
     - Dir
     - Clock
     - Reset
     - Description
   * - ``clk_a``
     - 1
     - in
     -
     -
     - sample clock for rate A, 1,105.92 MHz
   * - ``clk_b``
     - 1
     - in
     -
     -
     - sample clock for rate B, 737.28 MHz
   * - ``hclk``
     - 1
     - in
     -
     -
     - fabric clock, 400 MHz
   * - ``scan_clk``
     - 1
     - in
     -
     -
     - tester clock, 100 MHz, used in shift only
   * - ``dp_rst_n``
     - 1
     - in
     - async
     -
     - datapath reset, active low
   * - ``hresetn``
     - 1
     - in
     - hclk
     -
     - fabric reset, active low, asserted and released on hclk
   * - ``lb_data``
     - 32
     - in
     - clk_dp
     -
     - loopback sample, I in [31:16] and Q in [15:0], two's complement
   * - ``lb_valid``
     - 1
     - in
     - clk_dp
     -
     - ``lb_data`` holds a sample
   * - ``tdd_strobe``
     - 1
     - in
     - clk_dp
     -
     - start of a TDD guard period, seen on its rising edge
   * - ``tone_data``
     - 32
     - out
     - clk_dp
     - 0
     - tone sample, I in [31:16] and Q in [15:0], two's complement
   * - ``tone_valid``
     - 1
     - out
     - clk_dp
     - 0
     - ``tone_data`` holds a tone sample
   * - ``rf_chain``
     - 2
     - out
     - clk_dp
     - 0
     - chain under calibration
   * - ``rf_lo_phase``
     - 2
     - out
     - clk_dp
     - 0
     - loopback LO phase shift: 0 for 0, 1 for 90 and 2 for 45 degrees
   * - ``rf_lb_en``
     - 1
     - out
     - clk_dp
     - 0
     - loopback enable
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     -
     - in
     - hclk
     -
     - AHB-Lite slave inputs
   * - ``hreadyout``
     - 1
     - out
     - hclk
     - 1
     - transfer done
   * - ``hresp``
     - 1
     - out
     - hclk
     - 0
     - 1 for ERROR
   * - ``hrdata``
     - 32
     - out
     - hclk
     - 0
     - read data
   * - ``irq``
     - 1
     - out
     - hclk
     - 0
     - interrupt, see STATUS
   * - ``coef_rd_en``
     - 1
     - in
     - hclk
     -
     - coefficient read request
   * - ``coef_rd_addr``
     - 5
     - in
     - hclk
     -
     - {chain[1:0], tap[2:0]}
   * - ``coef_rd_tx``, ``coef_rd_rx``
     - 46 each
     - out
     - hclk
     - 0
     - TX and RX coefficient words
   * - ``coef_rd_valid``
     - 1
     - out
     - hclk
     - 0
     - the coefficient words hold a read's data
   * - ``coef_ready``
     - 4
     - out
     - hclk
     - 0
     - per chain, its coefficients are valid and readable
   * - ``test_mode``
     - 1
     - in
     -
     -
     - puts scan_clk on both clock trees
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     -
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - scan_clk
     - 0
     - scan chain ends

The RTL parameter ``LANES`` (1 or 2, default 2) sets the correlator's lane
count. It changes no port or register, only the read rate of a capture.

Resets
======

Both resets are active low. ``dp_rst_n`` asserts asynchronously and is released
on clk_dp through a two-flop synchronizer. ``hresetn`` is synchronous to hclk.
The clock mux is reset only while both are asserted, so clk_dp keeps running at
the applied rate through a reset of one domain.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Reason
   * - ``dp_rst_n``
     - 32 ns
     - At least twice the time for the first two clk_dp edges after a
       rate-switch pause to clear every clk_dp register and end of a
       handshake, for the cleared ends to pass the fabric side's two-flop
       synchronizers, and for one more fabric cycle.
   * - ``hresetn``
     - 8 hclk cycles (20 ns)
     - Longer than the time for the hclk flop that carries it into the clk_dp
       domain, for the clk_dp side to clear its ends of every handshake and
       abort the run, and for the cleared ends to pass the fabric side's
       synchronizers.
   * - both together
     - 8 hclk cycles of overlap
     - Long enough for the clock mux to finish its handshake to clk_a and for
       the applied rate to clear to A.

The specification's clocks section adds these times up. Every register except
the synchronizers resets synchronously, so the clocks must run during a reset:
hclk and the applied sample clock for either reset, and both clk_a and clk_b
while both resets are asserted.

A reset of one domain alone does this to a run in progress:

* ``dp_rst_n`` alone returns every clk_dp register to reset, except the
  applied rate and the clock-running divider. The run is
  aborted, the sets are released and the normal equations count as empty. The
  results table keeps its contents, but they are undefined for the aborted
  run. On the fabric side STATUS.BUSY clears, STATUS.ABORTED sets if BUSY was
  set, and STATUS.DP_RESET reads 1 until the fabric side has released the
  reset. Table accesses are answered ERROR and ``coef_ready`` is 0 for every
  chain while it lasts. A chain whose update had been granted stays not valid,
  and the other chains' valid bits are kept. The applied rate is kept.
* ``hresetn`` alone returns every fabric register to reset: CTRL, the
  configuration registers, STATUS and the four coefficient valid bits, so
  ``coef_ready`` stays 0 until the chain's next completed update. The clk_dp
  side aborts the run at once. The tone stops, ``rf_lb_en`` falls, captures
  stop and no done event follows. The applied rate is kept, and CTRL.RATE is
  loaded with it while ``hresetn`` is low, so the reset asks for no rate
  change.

Either reset clears both ends of every handshake between the domains (START,
ABORT, rate, done, the table bridge and the coefficient lock), and each side
stays closed until it sees the other out of reset. A START or table access that
was in flight is lost, never repeated. After ``hresetn`` ends, the first AHB
transfer is answered normally. While STATUS.DP_RESET = 1, START is refused and
table accesses are answered ERROR. The first table access after DP_RESET
returns to 0 reaches the tables, even if the clk_dp side has not quite left
its own reset, because its synchronizer holds the request until it has. The
tone table keeps its contents through either reset.

Datapath ports
==============

The datapath ports follow the per-tone schedule, which the specification's
sequencer section gives to the edge, with the tone generator's and capture
unit's latencies in their own sections. At the ports it looks like this.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Behaviour
   * - ``tdd_strobe``
     - Its pin flop going from 0 to 1 starts the armed tone. A strobe while
       no tone is armed is ignored, and counted in STROBES_MISSED during a
       run. The level is otherwise not used. The strobe must stay high, and low
       between pulses, for at least 5 clk_a or 3 clk_b cycles. A rate switch
       from A to B leaves up to half a clk_a period and two and a half clk_b
       periods between two clk_dp edges (3.84 ns, or 3.80 ns with the
       1,228.8 MHz clk_a), and a shorter strobe that falls between them is
       never sampled. It then neither starts a tone nor counts in
       STROBES_MISSED.
   * - ``tone_data``, ``tone_valid``
     - Sample *n* of the tone is on the pins L_TONE + *n* edges after the
       strobe edge, with ``tone_valid`` = 1 and no gaps until the tone stops.
       It is I = (cos x A) >>> 8 and Q = (sin x A) >>> 8, where cos and sin
       are the CORDIC outputs for the phase *n* x (F << 12) mod 2\ :sup:`32`.
       ``tone_data`` is 0 while ``tone_valid`` is 0.
   * - ``rf_lb_en``
     - 1 from two edges after the strobe. It falls ten edges before
       ``tone_valid`` does, and stays 0 for a tone that an abort stops in its
       start cycle.
   * - ``rf_lo_phase``
     - 0 from the tone's start, 1 from slot 0's end, 2 for a third capture.
       It keeps its last value after the tone stops. A deferred third capture
       restarts the tone with 2 from the start.
   * - ``rf_chain``
     - the chain under calibration, changed between chains.
   * - ``lb_data``, ``lb_valid``
     - The *v*-th valid sample after the strobe is taken as the loopback of
       tone sample *n* = *v*. A slot takes the first 1,024 valid samples from
       the end of its settle time, gaps in ``lb_valid`` only stretch it, and
       samples outside a slot are ignored. The count starts at the strobe, so
       the front end must return no sample of an earlier tone after it. The
       strobe must come at least the loopback delay after the previous tone's
       ``tone_valid`` falls. The design does not detect a strobe that comes
       sooner, and the tone's captures then shift by the samples in flight.
       With ECO 2 the design holds off such a strobe itself (see Loopback
       bound below).

Loopback bound
--------------

Let *tv* be the first clk_dp edge at which ``tone_valid`` is 0 after a tone,
so that the tone's last sample is on the pins from edge *tv* - 1. The front
end returns every valid loopback sample of that tone into the ``lb_valid`` pin
flop by edge *tv* + D at the latest, stalls included, with

    D = 14 clk_dp edges.

This covers a channel of six cycles and stalls that hold a sample back by up
to eight cycles more. The front end may return the samples sooner and with
gaps. With SETTLE at least D + 3, as the settle rows require, a sample at the
pin flop at edge *tv* + D is never counted for a strobe at edge *tv* + D or
later, because a slot takes no sample before its settle time ends.

Level ``iqc_lp_eco2`` (the low-power build with ECO 2) arms no tone before the
edge that D gives, for the next tone and for a deferred third capture alike.
A strobe that comes earlier finds no tone armed, so it is ignored and counted
in STROBES_MISSED, and a later strobe starts the tone. The arming edges are
derived in the specification's section ECO 2: strobe hold-off. An accepted
strobe still gives its first tone sample L_TONE = 12 edges later. The
release, ECO 1, the grade and the low-power build without ECO 2 have no
hold-off, so there the strobe itself must keep the rule in the row above.

AHB-Lite slave
==============

A transfer is accepted at the hclk edge where ``hsel``, ``htrans[1]`` and
``hready`` are all 1. IDLE and BUSY transfers get a zero-wait OKAY. Whenever
no transfer that the slave accepted is in its data phase, ``hsel`` = 0
included, ``hreadyout`` = 1 and ``hresp`` = 0. The slave takes word transfers
only. A transfer with ``hsize`` other than 2, an unaligned address, an
unmapped address or a write to a read-only register is answered ERROR and
changes nothing. ERROR is the two-cycle AHB response: ``hreadyout`` =
0 and ``hresp`` = 1, then ``hreadyout`` = 1 and ``hresp`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Data phase
   * - register read or write
     - no wait state, OKAY. A write takes ``hwdata`` at the end of the data
       phase, and the register changes at that edge
   * - any transfer right after a write
     - exactly one wait state (``hreadyout`` = 0, ``hresp`` = 0) when its
       address phase coincides with the data phase of a write. Its response
       and read data are decided after the write has taken effect
   * - tone table, results table, PERF0, PERF1
     - ``hreadyout`` = 0 until the bridge answers, then OKAY with the read
       data, or ERROR
   * - tone-table write
     - ERROR at once while BUSY = 1. Otherwise one wait state to take
       ``hwdata`` and check the frequency word, then the bridge as for any
       table access

The back-to-back rule applies after every write, including a table write and a
write answered ERROR, and to the next transfer whatever its address. So a
STATUS read right after the START write returns BUSY = 1, and a configuration
write right after START is refused.

The tables and the performance registers are in the clk_dp domain and are
reached through a bridge. Its answer depends on the state of the datapath.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - When the access is accepted
     - Response
   * - STATUS.DP_RESET = 1 or STATUS.DP_CLK_RUN = 0
     - ERROR at once, no request sent
   * - an earlier request has not been answered
     - ERROR at once, no request sent
   * - otherwise
     - OKAY with the data, or ERROR for an address the datapath rejects,
       within 24 hclk cycles at either rate
   * - no answer 40 hclk cycles after the request
     - ERROR
   * - datapath reset while waiting
     - ERROR at the next edge

The longest data phase of a table read is 42 cycles (40 waits and the two
ERROR cycles), and of a tone-table write 43, with the cycle that takes
``hwdata``. With the back-to-back wait state, ``hreadyout`` is never low for
more than 43 cycles in a row. Only a clk_dp that has stopped reaches the
40-cycle limit. The
request then stays outstanding, so a tone-table write answered ERROR this way
still takes effect if clk_dp starts again.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 12 40

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - RW
     - 0
     - control, below
   * - 0x004
     - STATUS
     - R, W1C
     - see below
     - status, below
   * - 0x008
     - TONE_COUNT
     - RW, cfg
     - 0
     - [6:0] tones per chain
   * - 0x00C
     - CHAIN_MASK
     - RW, cfg
     - 0
     - [3:0] chains to calibrate
   * - 0x010
     - SETTLE_A
     - RW, cfg
     - 64
     - [15:0] settle time at rate A, clk_dp cycles, at least 20 (L_CAP + D + 3, section
       Loopback bound)
   * - 0x014
     - SETTLE_B
     - RW, cfg
     - 48
     - [15:0] settle time at rate B, at least 20 (L_CAP + D + 3, section
       Loopback bound)
   * - 0x018
     - GUARD_A
     - RW, cfg
     - 8,192
     - [17:0] guard window at rate A, clk_dp cycles from the strobe
   * - 0x01C
     - GUARD_B
     - RW, cfg
     - 6,144
     - [17:0] guard window at rate B
   * - 0x020
     - COND_THRESH
     - RW, cfg
     - 0x8000
     - [15:0] conditioning threshold, Q0.16
   * - 0x024
     - PIVOT_FLOOR
     - RW, cfg
     - 448
     - [31:0] pivot floor of the fit, in 1/256 of the diagonal load
   * - 0x028
     - COEF_VALID
     - R
     - 0
     - [3:0] per-chain coefficient valid bits
   * - 0x02C
     - STROBES_MISSED
     - R
     - 0
     - [15:0] strobes ignored during a run, saturating, cleared by START
   * - 0x030
     - PERF0
     - R, bridge
     - 0
     - [15:0] worst set_read_cycles, [31:16] worst result_latency_cycles,
       since START
   * - 0x034
     - PERF1
     - R, bridge
     - 0
     - [15:0] last slot's read-issue span, [31:16] last set's read-issue span
   * - 0x400 to 0x4FC
     - TONE[0..63]
     - RW, bridge
     -
     - tone entry at address 0x400 + 4 x index
   * - 0x800 to 0xFFC
     - RESULT
     - R, bridge
     -
     - word *w* of results entry *e* at 0x800 + 32 x *e* + 4 x *w*, holding
       entry bits [32 *w* + 31 : 32 *w*]

Bits that a register does not define read 0 and ignore writes. The "cfg"
registers and the tone table refuse writes with ERROR while STATUS.BUSY = 1, and
are read at any time. Writes to COEF_VALID, STROBES_MISSED, PERF0, PERF1 and
RESULT are answered ERROR.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - START
     - write 1 to start a run, reads 0
   * - 1
     - ABORT
     - write 1 to abort the run, reads 0
   * - 2
     - RATE
     - requested rate, 0 for A and 1 for B
   * - 3
     - IRQ_EN
     - ``irq`` follows STATUS.DONE

A CTRL write always stores RATE and IRQ_EN and is answered OKAY. Its START and
ABORT bits are judged with BUSY as it stood before the write completes.

* START = 1 while BUSY = 1 is ignored and sets START_ERR.
* START = 1 with TONE_COUNT below 8 or above 64, with CHAIN_MASK = 0, with
  STATUS.DP_RESET = 1 or with STATUS.DP_CLK_RUN = 0 is refused. START_ERR sets
  and BUSY stays 0.
* Any other START = 1 sets BUSY and clears DONE, FIT_FAIL, ABORTED,
  CHAIN_FAIL and STROBES_MISSED at the hclk edge that completes the write's
  data phase. PERF0 and PERF1 restart from 0 when the run starts.
* ABORT = 1 while BUSY = 1 ends the run at once. The tone stops and no further
  results entry or coefficient is written, except that an update already
  granted completes its 8 taps. BUSY clears and ABORTED sets when the done
  event returns. A further ABORT before then has no effect (level
  ``iqc_rect``, with ECO 3). START and ABORT together while BUSY abort the run
  and set START_ERR.
* ABORT = 1 while BUSY = 0 has no effect.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - BUSY
     - R
     - a run is in progress, set by an accepted START and cleared by the done
       event or a datapath reset
   * - 1
     - DONE
     - W1C
     - the last run ended without an abort
   * - 2
     - START_ERR
     - W1C
     - a START was ignored or refused
   * - 3
     - FIT_FAIL
     - W1C
     - the done event reported a chain whose fit hit the pivot floor
   * - 4
     - DP_CLK_RUN
     - R
     - clk_dp is running, 0 when no clk_dp activity has been seen for 16 hclk
       cycles
   * - 5
     - DP_RESET
     - R
     - the datapath is in reset
   * - 6
     - RATE_APPLIED
     - R
     - rate in use, 0 for A and 1 for B
   * - 7
     - ABORTED
     - W1C
     - the last run ended by ABORT, or a datapath reset came while BUSY
   * - 11:8
     - CHAIN_FAIL
     - R
     - the chains whose fit failed in the last run (before the abort in an
       aborted run), cleared by START
   * - 15:12
     - CHAIN
     - R
     - the chain in progress, one-hot, 0 between chains and when idle

When a hardware event sets a W1C bit in the same edge as a write clears it, the
bit is set. ``irq`` is IRQ_EN and DONE, registered, so it follows them one hclk
cycle later. After ``hresetn`` STATUS reads 0 except DP_CLK_RUN, DP_RESET,
RATE_APPLIED and CHAIN, which follow the datapath.

Tone entries
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - F
     - signed frequency word, tone frequency F x fs / 2\ :sup:`20`
   * - 27:20
     - A
     - unsigned amplitude
   * - 31:28
     -
     - read 0

A tone-table write must hold an F that is a nonzero multiple of 1,024 and is not
-2\ :sup:`19`, the half sample rate. The tone's bin in a 1,024-sample capture,
*k* = F / 1,024, is then in -511 to 511 and not 0, and the tone is periodic in
one capture. A write that breaks this rule is answered ERROR and the entry is
not written.

Results entry
=============

Each tone's results entry is 256 bits, written at the tone's index in the
results table. The table holds the last run's last chain. Numeric fields are
two's complement.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - b_tx.re
     - TX image term, real part, Q1.23
   * - 47:24
     - b_tx.im
     - TX image term, imaginary part
   * - 71:48
     - b_rx.re
     - RX image term, real part, Q1.23
   * - 95:72
     - b_rx.im
     - RX image term, imaginary part
   * - 111:96
     - rho0.re
     - image-to-tone ratio of slot 0 (LO 0 degrees), bits [23:8] of the
       Q1.23 value
   * - 127:112
     - rho0.im
     -
   * - 143:128
     - rho1.re
     - same for slot 1 (LO 90 degrees)
   * - 159:144
     - rho1.im
     -
   * - 175:160
     - rho2.re
     - same for slot 2 (LO 45 degrees), 0 when no third capture was taken
   * - 191:176
     - rho2.im
     -
   * - 207:192
     - kappa
     - conditioning figure, Q0.16
   * - 208
     - VALID
     - 1
   * - 209
     - THREE
     - the third capture was used
   * - 210
     - DEFERRED
     - the third capture was taken after the next strobe, 0 without a third
       capture
   * - 211
     - SAT
     - a clamp in the solver's arithmetic for the slots used, or a zero tone
       power
   * - 213:212
     - chain
     - chain of the run
   * - 223:214
     -
     - 0
   * - 243:224
     - F
     - the tone's frequency word
   * - 255:244
     -
     - 0

Coefficient read port
=====================

The port reads one tap a cycle on hclk, and a request every cycle gives a word
every cycle. The address is {chain[1:0], tap[2:0]}, and a read returns the TX
and RX words of that tap together.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - hclk edge
     - Action
   * - *n*
     - the pin flops load ``coef_rd_en`` and ``coef_rd_addr``
   * - *n* + 1
     - the read takes place if ``coef_rd_en`` was 1 and ``coef_ready`` of the
       addressed chain is 1 on the pins in the cycle before this edge
   * - *n* + 2
     - the outputs load ``coef_rd_valid`` = 1 and both words, or
       ``coef_rd_valid`` = 0 and zero data when no read took place at *n* + 1

A coefficient word is {re[22:0], im[22:0]}, two's complement, in the format
that the specification's fit section gives. ``coef_ready[c]`` comes from a
flop. It is 1 when chain *c* has a complete set of coefficients, no update of
the chain is pending and the datapath is not in reset, each as it was in the
previous cycle.

An update of chain *c* goes through a lock. When the fit asks to write the
chain, ``coef_ready[c]`` falls and new reads of *c* are refused, the reads
already in flight finish with the old words, and the chain's valid bit clears.
The fit then writes the 8 TX and 8 RX taps, and only when the update is
complete does the valid bit set and ``coef_ready[c]`` rise again. Reads of chain
*c* across an update therefore return, in order, old words with
``coef_rd_valid`` = 1, then ``coef_rd_valid`` = 0 with zero data, then new words
with ``coef_rd_valid`` = 1. Every word with ``coef_rd_valid`` = 1 belongs to a
complete set, and a burst of the 8 taps is wholly old or wholly new if the
corrector restarts it whenever a word comes back with ``coef_rd_valid`` = 0.
The coefficient store's section bounds how long ``coef_ready[c]`` stays 0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Solver write and an AHB read of the results table
     - The solver's write goes first and the bridge read waits, within the
       bridge's bound. A read of the entry being written returns either the
       whole old 32-bit word or the whole new one. Which one is free.
   * - AHB tone-table write during a run
     - Refused with ERROR while BUSY = 1, and the entry is not written.
       Tone-table reads are served during a run. The bridge goes ahead of the
       sequencer's prefetch, which waits.
   * - Coefficient read during an update
     - A read of the chain being updated returns ``coef_rd_valid`` = 0 from
       the lock request until the update completes, and never a new word
       before the whole set is written. Reads of the other chains are not
       affected.
   * - Rate change and a completing update
     - The rate change clears the valid bit, so the chain stays not ready.
   * - START while busy
     - Ignored, START_ERR set, OKAY. The run goes on.
   * - ABORT and the run's own end
     - If the run ends before the abort reaches the datapath, the done event
       sets DONE and not ABORTED. Which of the two is seen is free.
   * - ABORT and a START that waits for a stopped clk_dp (``iqc_rect``)
     - The run ends aborted once clk_dp runs. BUSY clears and ABORTED sets,
       no tone is sent and no results entry or coefficient is written. The
       same holds whenever the abort reaches the datapath in the clk_dp cycle
       in which its run's start does.
   * - ABORT written again while BUSY = 1 (``iqc_rect``)
     - No further effect, also while clk_dp is stopped. The run ends aborted
       as for one ABORT, once clk_dp runs.
   * - Either of the two rows above on a level without ECO 3
     - The abort is lost and the run goes on to its end with DONE. Levels
       ``iqc``, ``iqc_eco1``, ``iqc_fast``, ``iqc_lp`` and ``iqc_lp_eco2``
       send the abort as a toggle, which a start in the same clk_dp cycle
       consumes and a second ABORT while clk_dp is stopped cancels.
   * - Rate request during a run
     - RATE is stored at once and applied at the next idle point between
       tones, or after the chain's solve. A tone that is armed and not yet
       started is dropped, so the
       change needs no further strobe. A tone that has started, or a deferred
       third capture, completes first at the old rate. When the applied rate
       changes, the coefficient valid bits clear and the run restarts from its
       first chain and first tone.
   * - Rate request and the strobe of an armed tone
     - If the strobe starts the tone in the clk_dp cycle in which the
       synchronized request arrives, the tone runs at the old rate and the
       change follows its result. If the request arrives one or more cycles
       earlier, the tone is dropped. A strobe that comes before the restarted
       run has armed its first tone again (at the earliest 14 clk_dp cycles
       after the request) is counted in STROBES_MISSED.
   * - Rate request withdrawn before it is applied
     - Nothing changes. A tone that the request dropped is armed again, on the
       same set, and waits for the next strobe, so no tone of the run is lost.
       This is seen only while earlier work delays the change.
   * - Rate request withdrawn after it is applied, or with no work in hand
     - Both changes are applied in turn, and the run restarts at each.
       RATE_APPLIED may show the intermediate rate briefly or not at all, and
       whether COEF_VALID clears is free.
   * - AHB access while the datapath is in reset or clk_dp is stopped
     - Register accesses are served as usual, START is refused with
       START_ERR, and tone-table, results and PERF accesses are answered ERROR
       at once. The fabric side judges this from STATUS.DP_RESET and
       DP_CLK_RUN. A START taken while both still read ready, although the
       source clock has just stopped or the clk_dp side has not yet left its
       reset, sets BUSY, waits in its synchronizer, and starts the run at the
       first clk_dp edges after that, on the mask's first chain.
   * - AHB transfer right after a write
     - One wait state, then the response as if the write had completed
       earlier.
   * - Table access while an earlier one is still unanswered
     - ERROR at once. This happens only after an access that timed out.
   * - W1C write and a hardware event on the same STATUS bit
     - The bit is set.
   * - Strobe while the sequencer is not armed
     - Ignored, and counted in STROBES_MISSED during a run.
   * - Strobe within the hold-off after a tone stops (``iqc_lp_eco2``)
     - The same: no tone is armed yet, so the strobe is ignored and counted in
       STROBES_MISSED.

Performance figures
===================

The design measures its own schedule in PERF0 and PERF1, which count in clk_dp
cycles, saturate at 65,535 and are cleared when a run starts.

* *set_read_cycles* of a set is the sum over the slots it used of each slot's
  read-issue span. The span is the cycle of the slot's last read issue less
  that of its first, plus one read interval (2 cycles at one lane, 1 at two).
  It is exactly 1,024 a slot at one lane without bubbles.
* *result_latency_cycles* counts from the edge that writes a tone's last
  captured sample into its bank to the edge that writes its results entry.
* *strobe_to_tone_cycles* is seen at the ports, from the clk_dp edge at which
  ``tdd_strobe`` is first sampled high to the edge after which ``tone_valid``
  is first 1. It equals L_TONE, the tone generator's fixed latency given in the
  specification.

The limits are 3,072 for set_read_cycles, 3,600 for result_latency_cycles and
16 for strobe_to_tone_cycles.
