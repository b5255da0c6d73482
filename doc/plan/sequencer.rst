=========
Sequencer
=========

``iqc_sequencer`` runs a calibration on clk_dp. It takes the chains of the mask
in order, lowest bit first, and the tones of each chain from 0 to TONE_COUNT - 1.
For each tone it arms on a prefetched tone entry and a released capture set,
starts the tone generator and the capture unit on the strobe, moves the LO,
decides with the solver whether and when the 45-degree capture is taken, and
writes the solver's entry into the results table. It also owns the tone and
results tables, the clk_dp end of the table bridge, the RF control outputs, the
applied-rate register and the performance counters.

The sequencer has two resets, ``rst_dp_n`` and ``rst_h_dp_n``. Either one
returns every register to its reset value, except the applied rate, which is
cleared only when both are low.

Interfaces
==========

A signal "at edge *e*" comes from a flop loaded at edge *e*, or from a few
gates behind such flops, so it is valid between edges *e* and *e* + 1 and the
receiver acts on it at *e* + 1. Pulses last one cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Unit
     - To the unit
     - From the unit
   * - Tone generator
     - ``tone_start`` pulse, ``tone_freq``, ``tone_amp`` (stable from arming
       to the end of the tone), ``tone_stop`` pulse
     - ``tone_running``
   * - Capture
     - ``tone_start``, ``capture_go`` pulse with ``capture_set``,
       ``capture_slot``, ``capture_settle`` (stable from the go until the
       next go)
     - ``capture_done`` pulse with ``capture_done_set``,
       ``capture_done_slot``, and ``capture_busy``
   * - Correlator
     -
     - ``slot_read_done`` pulse with ``slot_read_set``, ``slot_read_slot`` and
       ``slot_span``
   * - Solver
     - ``new_tone`` pulse with ``tone_index``, ``chain``, ``solve_freq``,
       ``deferred``, ``cond_thresh``
     - ``decision_valid`` pulse with ``need_third``, ``result_valid`` pulse
       with ``result_entry``
   * - Fit
     - ``fit_clear``, ``fit_update`` with ``fit_b_tx``, ``fit_b_rx``,
       ``fit_freq``, ``fit_solve`` with ``chain`` and ``pivot_floor``
     - ``fit_busy``, ``fit_done`` pulse with ``fit_fail``
   * - All of these
     - ``run_abort`` pulse
     -

``capture_done`` comes at the edge that writes the slot's last word into its
bank, which is L_CAP = 3 edges after the pin edge of the slot's last sample
(the capture unit's pin flop, pack stage and channel write register). The
capture unit starts
counting a slot's settle time at its go edge, and the slot takes the first
1,024 valid samples whose pin edge is at or after the go edge plus
``capture_settle``.

``fit_busy`` is 1 while the fit clears, updates or solves, from the edge after
the pulse that started the work. ``tone_running``, ``capture_busy``,
``fit_busy`` and the correlator's slot reports pass through an input flop, so
the sequencer acts on them one edge late. After a fit pulse it waits two edges
before it trusts ``fit_busy`` again. The fit raises ``fit_done`` only after the
chain's lock has been released, so the coefficient valid bit is already set on
hclk when the sequencer moves on. The solver's context (``tone_index``,
``solve_freq``, ``deferred``) describes the tone whose result is due next and
changes only at ``new_tone``, except ``deferred``, which rises when that tone's
third capture is deferred.

Run control
===========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - What happens
   * - IDLE
     - waits for the start toggle. On it, the configuration is copied into
       the run registers, the performance counters and the set state are
       cleared, and the run goes to GAP with the whole mask still to do
   * - GAP
     - ``chain_active`` = 0 for 8 cycles, then CHAIN
   * - CHAIN
     - one cycle. The chain is the lowest bit of the remaining mask, which is
       taken out of it. ``fit_clear`` is sent, the tone counters go to 0 and
       ``chain_active`` shows the chain
   * - TONES
     - the tones run (see below). When every tone of the chain has its result
       written and its update sent, and the fit is idle, ``fit_solve`` is
       sent
   * - SOLVE
     - waits for ``fit_done``, records ``fit_fail`` for the chain, then goes
       to GAP if chains remain and to END if not
   * - ABORT
     - entered when the synchronized abort request is 1 in GAP, CHAIN, TONES
       or SOLVE, or in IDLE in the cycle in which the start toggle arrives.
       ``run_abort`` and, if a tone runs, ``tone_stop`` are sent. The state
       waits until ``tone_running``, ``capture_busy`` and ``fit_busy`` are all
       0, then goes to END marked aborted
   * - END
     - ``done_aborted`` and ``done_fit_fail`` are loaded. After 8 cycles
       ``done_toggle`` flips and the run returns to IDLE

The 8 cycles of GAP and END are longer than two hclk periods at either rate.
They keep the one-hot chain display clean across the crossing, and they make
the last missed-strobe count reach hclk before the done event.

Tones
=====

The tone engine works inside TONES. It arms tone *k* when all of these hold:
*k* is below TONE_COUNT, the entry of tone *k* has been prefetched, set *k* mod
2 is released, no tone is running, at most one earlier tone still waits for its
result, and no rate change is pending. Arming copies the prefetched entry into
``tone_freq`` and ``tone_amp`` and sets ``capture_set`` = *k* mod 2,
``capture_slot`` = 0 and ``capture_settle`` = SETTLE. The next entry is then
prefetched from the tone table.

Edge *s* is the edge at which the strobe's pin flop first holds 1 after holding
0. The strobe is seen between *s* and *s* + 1 (pin flop 1, its delayed copy 0).
SETTLE and GUARD are those of the applied rate.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Event
   * - *s*
     - ``tone_start`` and ``capture_go`` (slot 0, settle SETTLE) when armed,
       decoded from the strobe flops and the armed flop
   * - *s* + 1
     - RF stage 1 holds ``rf_lb_en`` = 1, ``rf_lo_phase`` = 0. ``new_tone``
       if no earlier result is pending
   * - *s* + 2
     - ``rf_lb_en`` = 1 and ``rf_lo_phase`` = 0 on the pins
   * - *x0*, capture_done of slot 0
     - slot 0's last sample was at *e0* = *x0* - L_CAP
   * - *x0* + 1
     - ``capture_go`` for slot 1 with settle SETTLE - L_CAP - 1, so slot 1
       starts at or after *e0* + SETTLE. RF stage 1 holds 90 degrees
   * - *x0* + 2
     - ``rf_lo_phase`` = 1 (90 degrees) on the pins
   * - *x1*, capture_done of slot 1
     - *e1* = *x1* - L_CAP. The fits test is evaluated and registered at
       *x1* + 1
   * - *d*, decision_valid
     - at *d* + 1: no third capture, or a third capture now (go for slot 2
       with settle SETTLE - 1, RF stage 1 at 45 degrees), or a deferral
   * - *x2*, capture_done of slot 2
     - ``tone_stop`` at *x2* + 1, ``rf_lb_en`` falls on the pins at *x2* + 2

A third capture fits when (*e1* - *s*) + D_DECIDE + SETTLE + 1,024 <= GUARD,
with D_DECIDE = 1,280. The sequencer computes GUARD - SETTLE - 2,304 + L_CAP
when it arms the tone and compares it with its own count of cycles since *s*
at *x1*. The solver's decision also has to arrive in time, that is
*d* - *e1* <= D_DECIDE. The slot reads and the solve take far less, but a late
decision is treated like a third capture that does not fit, so slot 2 never
runs past the guard window.

At the decision edge *d*:

* ``need_third`` = 0: ``tone_stop`` at *d* + 1, ``rf_lb_en`` falls on the pins
  at *d* + 2. The tone is finished.
* ``need_third`` = 1, fits and in time: ``capture_go`` for slot 2 at *d* + 1,
  ``rf_lo_phase`` = 2 (45 degrees) on the pins at *d* + 2, slot 2 from
  *d* + SETTLE. The tone stops after slot 2.
* ``need_third`` = 1 otherwise: ``tone_stop`` at *d* + 1 and ``deferred`` = 1.
  Once ``tone_running`` is 0 the sequencer arms the same tone on the same set.
  At the next strobe *s'* it sends ``tone_start`` and ``capture_go`` for slot
  2 with settle SETTLE at *s'*, and RF stage 1 holds ``rf_lb_en`` = 1 and 45
  degrees at *s'* + 1. The tone stops after slot 2.

``rf_lo_phase`` keeps its last value after a tone stops and goes to 0 at the
next tone's start. ``rf_chain`` changes at the edge after CHAIN and is on the
pins one edge later. Every RF output is two flops from the decision: stage 1 is
loaded with the state, stage 2 drives the pin.

For slot 1 the LO reaches the pins at *x0* + 2. With a front end that returns
every sample at most *d* cycles after it leaves, stalls included, the first
sample sent at 90 degrees is in the loopback pin flop at *x0* + *d* + 3, so
SETTLE must be at least L_CAP + *d* + 3 (12 for *d* = 6) for slot 1 to hold
only samples of the new phase. Slot 0 and an in-period slot 2 need *d* + 3. At
the bound D = 14 of *Holsworthy-IQC ports and registers* (section Loopback
bound), that is 20 and 17. The reset values leave room for this.

Worked example
--------------

Take rate A with the reset values (SETTLE_A = 64, GUARD_A = 8,192) and a front
end that returns each sample 6 cycles after it leaves. The first loopback
sample is in the pin flop at *s* + 19, so slot 0 runs from *s* + 64 to
*e0* = *s* + 1,087. Slot 1 runs from *s* + 1,151 to *e1* = *s* + 2,174. The
test gives 2,174 + 1,280 + 64 + 1,024 = 4,542, so the third capture is taken in
the same guard period. With GUARD_A = 3,200 it is deferred.

Sets and results
================

A set is held from the arming of its tone until the tone has taken its last
capture and every slot it took has been read (``slot_read_done``). The
sequencer keeps, for each set, the slots that were started and the slots that
were read, and releases the set when they match and no further capture can
come. A deferred tone keeps its set through the wait for the next strobe.
Slot reports are taken only while the run is in TONES, and an abort clears the
set state, so a read of an aborted run that finishes late cannot hold a set.

The solver's entry is written into the results table at the edge after
``result_valid``, at the index of the tone whose result was due. The solver's
write has priority over the bridge, which waits one cycle. The tone's TX and RX
terms and F are copied from the entry into ``fit_b_tx``, ``fit_b_rx`` and
``fit_freq``, and ``fit_update`` is sent as soon as the fit is idle.

``new_tone`` is sent at *s* + 1 when no earlier result is pending. Otherwise
it follows the pending result, in the edge after ``result_valid``. A deferred
restart is the same tone and sends no ``new_tone``.

After an abort, no decision, result or update is taken. ``run_abort`` tells
the other units to drop the run's work. The fit completes an update whose lock
has been granted.

Rate changes
============

CTRL.RATE reaches the sequencer as the level ``rate_request``. The sequencer
applies a request that differs from the applied rate at the first idle point,
where all of these hold: no tone is armed for a deferred capture or running,
``tone_running``, ``capture_busy`` and ``fit_busy`` are 0, both sets are
released, no result is pending, no fit update or solve is outstanding, no
bridge transfer or prefetch read is in progress and no strobe starts a tone in
that cycle. The run may be idle, in GAP or CHAIN, or in TONES with the engine
idle. While a change is pending the engine arms no new tone, so the run drains
to an idle point.

A tone that is armed for its first capture when the request arrives is
dropped (``rate_drop``). In the first cycle in which the synchronized request
differs from the applied rate, with the engine in ARMED and no strobe starting
the tone, the engine returns to IDLE, the tone's capture set is released, the
prefetched entry is discarded and ``arm_index`` goes back to the dropped tone.
Nothing of the tone has started, so no result, sample or LO step is lost. The
change then needs no further strobe: it is applied at the next idle point, as
soon as the work of earlier tones is done. The run restarts from its first
chain and first tone in any case, so the dropped tone is taken again at the
new rate.

Where the request and the strobe meet, the strobe wins. If the strobe's edge
starts the tone in the same clk_dp cycle in which the synchronized request
first differs, the tone runs at the old rate and the change waits for its
captures and result, as for any running tone. If the request comes one or
more cycles earlier, the tone is dropped. A strobe that comes before the
restarted run has armed its first tone again, at the earliest 14 clk_dp
cycles after the request, is counted as missed. A later strobe starts that
tone at the new rate.

A request that returns to the applied rate before it is applied changes
nothing, and loses no tone. If it has dropped a tone, the engine prefetches
the same entry again and arms the same tone on the same set, which then waits
for the next strobe. A run that keeps its rate takes every tone exactly once.
Software can't tell which side of the idle point a withdrawal lands on. With
no earlier work in hand the change is applied one or two cycles after it
arrives, before any second CTRL write can reach the datapath, so a withdrawal
is then a second request. Both changes are applied in turn, the clock mux
switches there and back, and the run restarts at each. The fabric side may
miss an applied rate that lasts only a few clk_dp cycles, so whether the
coefficient valid bits clear is free.

A deferred third capture is not dropped, because its first two captures have
been taken and the solver is waiting for it. The change waits for the strobe
that takes it, so with the strobes stopped software must abort the run. This
also holds for a tone that was already running when the request came and then
defers its third capture.

With no other work in hand (no tone running, no result pending, no fit
update or solve), ``rate_applied`` takes the request at most five clk_dp
cycles of the old rate after CTRL.RATE changes: three for the synchronizer,
one for the drop and one for the apply. Two more hclk flops bring it to
STATUS.RATE_APPLIED. Each of the two crossings may add up to 0.9 ns, the
constraints' bound on a path between hclk and the clk_dp sources. A STATUS
read whose address phase ends *n* hclk edges after the edge that stores
CTRL.RATE therefore returns the new rate for *n* >= 7 at either rate
(5 x 1.3563 + 2 x 0.9 + 3 x 2.5 = 16.1 ns, under seven periods of hclk).

Work in hand adds its own time: the running tone's guard window, its result
latency (at most 3,600 cycles) and one fit update (992 cycles). A request that
arrives during a chain's solve (SOLVE) waits for the whole solve, 12,504 cycles
and the lock handshake, because SOLVE has no idle point.

At the idle point ``rate_applied`` takes the request. If a run is active it
restarts: the remaining mask is set to the whole mask, the fit failures recorded so far are cleared, and the run goes to GAP, so
the first chain starts again from tone 0 with ``fit_clear``. The fabric side
sees the change of the applied rate and clears the four coefficient valid bits.
No fit ever mixes captures taken at two sample rates.

``rate_applied`` drives the select of the clock mux. It is cleared only when
``rst_dp_n`` and ``rst_h_dp_n`` are both low, and a reset of one domain alone
keeps it. The settle, guard and fits limit of the applied rate are kept in
registers that follow a change three edges later. No tone is armed within nine
edges of a rate change or a run start, so a tone always sees the values of its
own rate.

Release 1.0
-----------

Release 1.0 has no ``rate_drop``. A tone armed before the request keeps its
set, runs at the old rate on the next strobe, and the change is applied once
its captures have been read. With the strobes stopped and a tone armed, that
release therefore applies no rate change until a strobe comes or the run is
aborted. ECO 1 changes only this, in the sequencer's next-state logic, and
adds no register.

Table bridge
============

The request toggle from hclk is synchronized, and on a change the sequencer
loads the address, the write flag and the write data (held stable by the
fabric side) into its own registers. It answers by loading ``bridge_rdata`` and
``bridge_error`` and flipping ``bridge_ack_toggle`` in the same edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address
     - Access
   * - 0x030, 0x034 read
     - PERF0, PERF1 answered in the cycle after the request is seen
   * - 0x400 to 0x4FC
     - tone table read or write at entry [7:2]. A read returns the entry in
       bits [27:0]. The bridge goes ahead of the prefetch, which waits
   * - 0x800 to 0xFFC read
     - results table read of entry [10:5], word [4:2] selected from the
       256-bit read. The bridge waits while the solver writes
   * - anything else
     - error

A read of a results entry that the solver writes in the same period returns
either the whole old word or the whole new one, because the single-port macro
does one or the other in a cycle. The acknowledge follows the request's
synchronizer by at most three clk_dp edges for a table read, and by one more
for each solver write in the way. With the two-flop synchronizers at both ends
an access takes under 12 hclk cycles at either rate, well inside the fabric
side's bound.

Performance counters
====================

The counters are cleared at the start of a run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Figure
     - Measured as
   * - slot read span
     - ``slot_span`` from the correlator, for every slot read
   * - set read span
     - the sum of the slot spans of the slots a set held, taken when the set
       is released
   * - result latency
     - edges from the tone's last ``capture_done`` (the bank write of its
       last sample) to the edge that writes its results entry

PERF0 holds the worst set read span and the worst result latency, PERF1 the
last slot span and the last set span. The counts saturate at 65,535.

Missed strobes are counted while a run is active (GAP to SOLVE) and the tone
engine is not armed. The count leaves the sequencer as a 3-bit Gray code, which
the fabric side accumulates into STROBES_MISSED.

Resets
======

``rst_h_dp_n`` (``hresetn`` alone) and ``rst_dp_n`` (``dp_rst_n`` alone) both
abort any run, one edge after they are seen, because their AND is registered
once before it fans out: the units are reset with the sequencer, the tone and the
captures stop, ``rf_lb_en`` falls and no done event is sent. Both clear the
sequencer's ends of the start, bridge and done handshakes. The synchronizers
of the start toggle, the abort request and the bridge toggle are cleared by
``rst_h_dp_n``, so after a fabric reset they show the fabric side's cleared
values at once. The rate request synchronizer has no reset. The results table
keeps its contents, which are undefined for the aborted run. The applied rate
is kept.

Memories
========

The tone table (``iqc_sram_tones``) and the results table
(``iqc_sram_results``) each have an ``iqc_clock_gate`` in front of the clock,
enabled only in a cycle in which the macro is accessed. The gates' test enable
is ``scan_en``. Read data is taken at the edge after the read.
