===========================
Holsworthy-IQC verification
===========================

The top-level testbench checks ``iqc_top`` at its ports and registers only. It
was written from the specification, *Holsworthy-IQC ports and registers* and
the specification's unit sections, and it never looks inside the design. It
reads the cases that the reference model writes to ``tests/cases/`` and plays
the front end itself: it sends TDD strobes, turns every tone sample into a
loopback sample with the channel of the case, and checks what comes back
through the AHB slave and the coefficient port against the model, bit for bit.

Testbench
=========

The design stands once, as ``dut``. Everything else is bench code in ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``iqc_tb.sv``
     - clocks, resets, the clk_dp tick, strobes, case loading, the run steps
       and the eleven runs, the verdict and the watchdog
   * - ``iqc_tb_pkg.sv``
     - register map, figures of the specification, the tone sample and the
       loopback channel arithmetic
   * - ``iqc_ahb_master.sv``
     - AHB-Lite master: single transfers and back-to-back sequences in which
       each address phase overlaps the previous data phase
   * - ``iqc_ahb_checker.sv``
     - AHB-Lite protocol checks on every run
   * - ``iqc_loopback.sv``
     - the loopback channel, with an optional stall FIFO
   * - ``iqc_tone_monitor.sv``
     - tone samples, strobe latency, RF control outputs and capture windows
   * - ``iqc_coef_reader.sv``
     - coefficient read port: single reads, tap streams across an update, and
       a check of every response
   * - ``iqc_port_checker.sv``
     - every output changes only on its own clock's rising edge and is never
       unknown after reset

clk_a runs at the period given by ``+period_ns`` (904.2 ps by default), clk_b
at 1,356.3 ps and hclk at 2.5 ns. scan_clk, ``test_mode`` and ``scan_en`` stay
low. clk_a and clk_b edges share a 226 ps grid, so clk_b starts 30 to 196 ps
off that grid (set by ``+seed``), and no clk_b edge meets a clk_a edge. hclk
takes a phase from the seed too. The bench drives the AHB inputs 100 ps after
an hclk edge and ``hresetn`` 50 ps after one. It samples outputs after its
own drive, so each sample is the value the design holds for that cycle.

The datapath runs on clk_dp, which the bench cannot see. The bench acts 10 ps
after each rising edge of the clock that clk_dp follows: the clock on which
the current tone started, or the applied rate last read from STATUS between
tones. At each tick the tone monitor runs first, then the loopback, then the
strobe driver.

The test steps live in a class inside ``iqc_tb``, because Verilator expands a
module task at every call and the bench would not compile in reasonable time.
Inputs of the design are never written from the class itself. The master's
pins and both resets follow variables of the class from a process of their own
module, 1 ps later, because Verilator did not re-evaluate the design's
continuous assignments after a write made in a class method.

Loopback channel
----------------

At each tick the loopback takes the sample on ``tone_data`` with the
``rf_lo_phase`` that the design drives in that cycle, applies the channel of
the tone's chain and index (``channel.hex``) with the specification's exact
integer arithmetic, and puts the result on ``lb_data`` with ``lb_valid`` = 1
six cycles later. ``lb_valid`` is 0 in every other cycle, with random data on
``lb_data``. In the tones64 run a stall FIFO also holds samples back at random
(5% of cycles, at most 8 cycles behind), never dropping or reordering one. The
channel does not look at ``rf_lb_en``, because the tone's last samples leave
after ``rf_lb_en`` has fallen and no capture takes them.

Which tone is running follows from the ports. A tone that starts with
``rf_lo_phase`` = 2 is the deferred third capture of the last tone, a change of
``rf_chain`` starts the next chain at tone 0, a new run or an applied rate
change starts the first chain at tone 0, and otherwise the index goes up by
one. The tone monitor checks each of these against the mask and tone count.

Checks in every run
===================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - AHB-Lite
     - IDLE and an empty bus get a zero-wait OKAY. ERROR is ``hreadyout`` = 0,
       ``hresp`` = 1, then ``hreadyout`` = 1, ``hresp`` = 1, and never one
       without the other. A register transfer has no wait state, or exactly
       one when its address phase met the data phase of an OKAY write (at
       most one after a refused write). A table or PERF transfer ends within
       40 wait states. In reset the slave shows a ready OKAY. ``hreadyout``,
       ``hresp`` and ``irq`` are never unknown, and the read data of an OKAY
       read never is. The master holds a pending address phase and its write
       data through wait states
   * - Outputs
     - every datapath output changes only on a rising edge of clk_a or clk_b,
       during a tone only on the tone's own clock, and every fabric output
       only on a rising edge of hclk. A change where clk_a and clk_b rise
       together counts for the clock that the bench runs clk_dp on. No output is unknown after reset.
       ``scan_out`` is not judged, since the stitched netlist drives it from
       each chain's last flop
   * - Tone
     - every sample of every tone equals (cos x A) >>> 8 and (sin x A) >>> 8
       from ``cordic_grid.hex``, one a cycle, sample *n* after edge *s* + 12
       + *n*. The first sample comes exactly 12 cycles after the strobe is
       sampled, and never without a strobe
   * - RF control
     - ``rf_lb_en`` rises at *s* + 2 and ``rf_lo_phase`` has its value by then.
       The LO goes to 90 degrees two edges after slot 0's capture_done
       (*e0* + 5), to 45 degrees only after slot 1, and only when the third
       capture fits the guard window and the decision came within 1,280
       cycles. ``rf_lb_en`` falls 5 edges after slot 2's last sample, and
       ``tone_valid`` falls 10 edges after ``rf_lb_en``. ``rf_chain`` holds
       through the tone
   * - Capture windows
     - the monitor counts valid loopback samples at the pin flop and finds
       each slot's last sample from the settle rule. A tone must not stop
       before its slots are complete. A deferred restart must follow a tone
       whose third capture did not fit or whose decision was late
   * - Coefficient port
     - a request in cycle *c* is answered in cycle *c* + 3, valid exactly when
       ``coef_ready`` of its chain was 1 in cycle *c* + 1. A response without
       a request is not valid, a not-valid response has zero data, and a
       valid one matches the bench's copy of the chain
   * - End of a run
     - STATUS (DONE, FIT_FAIL and CHAIN_FAIL from the case, RATE_APPLIED,
       nothing else), ``irq``, STROBES_MISSED equal to the strobes that
       started no tone, PERF0 and PERF1, every word of every results entry
       against ``results.hex``, the THREE and DEFERRED counts, all 32
       coefficient addresses against ``coef.hex``, COEF_VALID and
       ``coef_ready``, and DONE cleared with ``irq`` falling a cycle later

Each strobe stays high for at least the longer of 5 clk_a and 3 clk_b cycles,
and a strobe that falls sooner fails the run. Strobes follow the end of each
tone after 16 idle cycles and are repeated every 256 cycles while missed,
except in the workload, where they come at a fixed period, and in the third
run, where each waits for the result of the tone before it (see Runs). They stop once the last tone of the run is
complete, so every strobe falls inside the run and STROBES_MISSED must equal
the bench's own count. A watchdog ends every run with BENCH FAIL.

Runs
====

Each run is one ``+test=NAME`` plusarg. The findings are those of
*Holsworthy-IQC design review*.

.. list-table::
   :header-rows: 1
   :widths: 16 44 28 12

   * - Run
     - What it does
     - What it checks beyond every run's checks
     - Finding
   * - workload
     - case workload (chains 0 and 2, 16 tones each, rate A) with a strobe
       every 3,450 cycles (see Strobe interval below). Each results entry
       is polled from the end of its tone's slot 1 until the new word appears
     - a polled word is the old one or the new one and nothing else, PERF0's
       worst result latency is at or below the ports' bound. Prints the
       figures and gives the activity for power
     - R8, R9
   * - third
     - case third (chain 1, tones 2 and 5 need the 45-degree capture, which
       fits in the guard window). From tone 2 on, PERF0's worst result
       latency, read as a tone ends, places the next strobe so that the new
       tone starts in the cycle in which the ended tone presents its result
       (after a tone with a third capture, whose latency is shorter, it
       starts later). Then case modeswitch on chain 1 with COND_THRESH at
       tone 1's conditioning figure, so tone 0 takes the 45-degree capture
       and tone 1 does not. Tone 1's entry is polled until it changes, and
       the run is aborted
     - THREE on two entries, LO at 45 degrees in the same tone, and every
       entry right although four tones start as the previous result is
       written. PERF0's worst result latency, read once tone 1's entry has
       changed, is at least the latency that the last poll of the old entry
       bounds tone 1's by
     - R9
   * - deferred
     - case deferred (the same with GUARD_A = 3,200), then case third with
       GUARD_A = 65,536 + 3,200
     - two restarts at 45 degrees after the next strobe and DEFERRED on two
       entries, then the third captures back in the guard window, which needs
       all 18 bits of GUARD_A
     -
   * - modeswitch
     - case modeswitch (chains 0 and 1) with five rate requests at random
       points: inside the strobe-to-tone window, inside a capture, after a
       tone before its result. One returns to the applied rate before the
       next idle point. Strobes wait until a requested rate is applied. A
       sixth request comes during the last chain's fit solve. A request
       that an armed tone holds (release 1.0) gets the strobes back after
       5 us. Then the pause sweep (see Testbench change for release 1.3)
     - every applied switch restarts the run at the first chain and tone,
       COEF_VALID clears, the withdrawn request changes nothing, output edges
       stay on the tone's own clock, and the final results and coefficients
       equal the model's. The last request lets the run end with DONE, then
       applies and clears every valid bit. STATUS is read in every hclk
       cycle until then, and at most one read shows the new rate with BUSY
       still 1 (the rate and the done event cross in separate
       synchronizers, and BUSY is registered behind its own)
     - R4, S1
   * - resets
     - power-up with both resets at their minimum lengths from the start
       state; ``dp_rst_n`` alone (32 ns, random phase) in a capture; ``hresetn``
       alone (8 cycles) in a capture at rate B; both together at a random point
       with 8 cycles of overlap. A clean run after each
     - STATUS and ``coef_ready`` during ``dp_rst_n``, a STATUS read in the
       first cycle after it, the first table access after DP_RESET clears;
       a CTRL write and read-back as the first transfers after ``hresetn``,
       reset values, the rate kept at B after ``hresetn`` alone and back at A
       after both; nothing runs afterwards
     - R2, R4, R7
   * - handshake_resets
     - each reset alone at each of 12 hclk cycles after a START, and at each
       of 28 cycles of a tone-table read and of a tone-table write
     - nothing runs, nothing is written or repeated unasked (the entry holds
       the old word, or the new one after a write, and a later write stays),
       every transfer ends within its bound, and the first transfers after
       ``hresetn`` are answered normally
     - R5
   * - coef_update
     - at rate A and at rate B, a chain is updated from one case's
       coefficients to another's under a read every hclk cycle, cycling
       through taps 0 to 7. Then ``dp_rst_n`` is asserted at four points
       9.0 to 15.6 ns after ``coef_ready`` falls, across the grant and the
       eight write cycles
     - every valid word is old or new, no old word after a new one, no eight
       consecutive reads mix the two, and the stream covers eight cycles
       either side of the lock. After a reset inside an update the chain
       holds the whole new set or is not valid
     - R1
   * - status
     - reset values, field widths, back-to-back write and read pairs,
       read-only, unmapped, misaligned and short transfers, the tone-table
       write rule, STARTs refused for 0, 1, 7 and 65 tones and an empty mask,
       START followed at once by STATUS and by configuration writes at both
       rates, START while busy, START with ABORT, and tables with the
       datapath in reset
     - the refused writes change nothing, START_ERR sets and clears by W1C,
       ABORT ends a run with ABORTED
     - R2, R3, R10, S3
   * - tones64
     - case tones64 (64 tones over the whole grid, chain 3) through the stall
       FIFO, then case minimal (8 tones)
     - the results do not depend on where a capture starts
     - R10
   * - samefreq_band100
     - case minimal, then case samefreq on the same chain (64 entries at one
       frequency), then case band100 at rate B
     - FIT_FAIL and CHAIN_FAIL for chain 0, which keeps minimal's
       coefficients and stays ready, and a passing run at rate B
     - R10, S2
   * - heldclock
     - rate B is requested while clk_b is held low for about 2 us, then
       clk_b runs again and case minimal runs at rate B. Then clk_b is held
       four times after a rising edge, with 33 edges between holds, and
       STATUS is read in every hclk cycle. Last, ``dp_rst_n`` is held for
       its minimum length at rate B, clk_b is stopped just before its
       release, START is written as soon as DP_RESET reads 0, clk_b runs
       again, and rate A is requested in the run's first tone
     - DP_CLK_RUN falls, table accesses end within the bound while clk_dp
       stops and with ERROR at once after that, START is refused, registers
       work, the refused tone write never takes effect, the switch completes
       when clk_b returns. In each hold DP_CLK_RUN first reads 0 at the 19th
       hclk edge after the first one that follows the last change of the
       clock detector's divided clk_dp, which lies 0 to 3 edges before the
       stop (the second synchronizer flop, the edge that notes the change,
       16 cycles and the edge of the read). 33 edges move that change by one
       edge, so the four holds meet all four positions. The START taken
       before the datapath has left its reset is BUSY with no chain while
       clk_dp stops, the run begins once clk_b runs, and the restart after
       the rate change begins again at the mask's first chain and completes
       case minimal at rate A
     - R4

Results and coefficients are compared in full whenever the run uses the
case's own rate. At the other rate the DEFERRED flag is left out, because the
guard window differs, and a run on part of a case's mask checks only the
coefficients.

Figures
-------

The workload prints the sign-off figures and a few of the bench's own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Line
     - Meaning
   * - ``FIGURE set_read_cycles``
     - worst set read span, PERF0 [15:0]
   * - ``FIGURE result_latency_cycles``
     - worst result latency, PERF0 [31:16]
   * - ``FIGURE strobe_to_tone_cycles``
     - worst strobe-to-first-sample latency seen at the ports
   * - ``FIGURE cycles``
     - clk_dp cycles from START to the done interrupt
   * - ``FIGURE result_latency_port_cycles``
     - the ports' bound on result latency: from the pin edge of a tone's last
       captured sample to the poll that first returned its results entry
   * - ``FIGURE strobes_missed``
     - strobes that started no tone

Every run that completes a case prints the first three as well, so sign-off
takes the worst over all runs. PERF1's last slot span must be 1,024 (one lane)
or 512 (two lanes) in every run, and its last set span two or three of them.

Strobe interval
---------------

``+strobe_period=N`` gives the workload run another frame period. We ran it
with seed 1 at two lanes (``+test=workload +seed=1 +strobe_period=N``), and
with seeds 2, 3 and 5 at 2,834 to 2,838, which gave the same outcomes. With the case's reset SETTLE and
GUARD and no third capture, a strobe starts the next tone when its edge *s*
comes at least three edges after the first edge at which the previous tone's
``tone_valid`` is 0, which first happens 2,835 cycles after the strobe before.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Period (cycles)
     - Strobes missed
     - Run cycles
     - Outcome
   * - 2,000 to 2,834
     - 39 to 36
     - 156,618 to 206,494
     - pass, every other strobe comes before the next tone is armed
   * - 2,835 to 2,837
     - 6
     - 121,513 to 121,588
     - BENCH FAIL, 15 results entries of chain 2 and the coefficients of
       both chains differ from the model in the last bits
   * - 2,838
     - 6
     - 121,624
     - pass
   * - 2,900 to 3,310
     - 5
     - 123,919 to 139,088
     - pass, the misses all fall in the fit between the chains
   * - 3,320 to 4,000
     - 4
     - 136,137 to 160,617
     - pass, as above
   * - 5,000
     - 3
     - 191,618
     - pass, as above

At 2,835 to 2,837 the strobe comes three to five edges after the previous
tone stops, while one to three of that tone's loopback samples are still on
their way back through the six-cycle channel. The design counts them as valid
samples after the strobe, which is how *Holsworthy-IQC ports and registers*
(section Datapath ports) defines the count, so its count for the new tone
runs one to three samples ahead of the tone samples that arrive. The bench's
expectation assumes that the *v*-th valid sample after a strobe is tone sample
*v*. The specification does not say whether a front end may return samples of
the previous tone after a strobe, so this is listed as open rather than as a
fault of either side. Every other run of the bench waits 16 idle cycles, with
the channel empty, before a strobe. The committed workload keeps its 3,450
cycles, which the figures do not force to move. It now lies 615 cycles above
the tone interval instead of just above it.

Running it
==========

The bench runs from the repository root, in Verilator as sign-off runs it, or
in the simulator in four states from the same file list and plusargs. The kit
cells that the RTL instantiates need a model, which sign-off supplies. The
file list is the RTL, the macro models and, in this order, ``iqc_tb_pkg.sv``,
``iqc_ahb_master.sv``, ``iqc_ahb_checker.sv``, ``iqc_loopback.sv``,
``iqc_tone_monitor.sv``, ``iqc_coef_reader.sv``, ``iqc_port_checker.sv`` and
``iqc_tb.sv``.

::

   verilator --binary --timing --timescale 1ns/1ps --top iqc_tb -f FILES.f -o vtb
   obj_dir/vtb +test=workload +seed=1 +period_ns=0.9042

A run passes when its last line is ``BENCH PASS``. ``+seed`` moves the clock
phases and every random choice of the run.

With the frozen two-lane RTL, all eleven runs pass in Verilator with seeds 1
to 3 and with sign-off's seeds (one a run, 1 to 11), and in the simulator with
seeds 1 and 2 and sign-off's seeds. The runs with the most random choices
(modeswitch, resets, handshake_resets, coef_update, status and heldclock) also
pass in Verilator with seeds 12 to 21, heldclock with seeds 1 to 24, and every
run passes with each variable of design and bench started all ones, and
started random, as the netlist simulations of sign-off start them. The eleven
runs took 19.9 s together in Verilator in sign-off's bench check of the
mutant run below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Verilator
     - Figures (sign-off's seeds)
   * - workload
     - 2.3 s
     - set read 1,024, result latency 862, strobe to tone 12, 140,819
       cycles, port bound 895, 4 strobes missed (between the chains)
   * - third
     - 0.5 s
     - set read 1,536, PERF0's worst latency 862 after tone 1's result of
       the modeswitch case, against a floor of 848 from the polls
   * - deferred
     - 1.0 s
     -
   * - modeswitch
     - 1.3 s
     - four switches applied in the run, one request withdrawn, one applied
       after the done event
   * - resets
     - 2.2 s
     -
   * - handshake_resets
     - 0.7 s
     -
   * - coef_update
     - 4.0 s
     - ``coef_ready`` low for 11 reads at rate A, 14 at rate B
   * - status
     - under 0.1 s
     -
   * - tones64
     - 1.9 s
     -
   * - samefreq_band100
     - 4.5 s
     -
   * - heldclock
     - 1.4 s
     - DP_CLK_RUN first read 0 at 43.664, 48.572, 48.480 and 45.888 ns
       after the last clk_b edge, the first and last at the earliest time
       their holds allow, the other two at the latest

Planted faults
--------------

Each check was seen to fail once. These faults, planted in a copy of the RTL,
each failed its run on the first mismatch:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Run
     - First error
   * - coefficient store reads a chain during its update and keeps its valid
       bit through the lock
     - coef_update
     - a burst of eight reads mixes old and new coefficients
   * - the bridge request toggle not cleared by a datapath reset
     - handshake_resets
     - tone-table read answered ERROR after release, entry 7 read as 0 after
       a read interrupted 7 cycles in
   * - bit 0 of the tone's Q sample inverted
     - third
     - chain 1 tone 0 sample 0: ``tone_data`` 74360001, expected 74360000
   * - bit 16 of GUARD_A lost on its way to the sequencer
     - deferred
     - third capture deferred although it fitted in the guard window and the
       decision was in time
   * - the solver's frequency word not loaded when a tone starts in the
       cycle in which the previous tone's result is taken
     - third
     - entry 2 holds tone 1's frequency word (F ``1dc00``, expected
       ``ec000``)
   * - bit 9 of the result latency counter of set 1 held at 0
       (``latency1 <= (latency1 + 16'd1) & 16'hFDFF`` in ``iqc_sequencer``)
     - third
     - PERF0 worst result latency 807, below tone 1's 848 seen at the ports
       (seeds 1, 2, 3 and 12). The run passes without the fault
   * - a pending rate applied in the run's END and ABORT states too
     - modeswitch
     - rate applied before the done event, 5 STATUS reads with it and BUSY
   * - DP_CLK_RUN falls after 15 hclk cycles without a change instead of 16
     - heldclock
     - DP_CLK_RUN fell 41.204 ns after clk_b stopped, expected 43.704 to
       48.704 (seed 11)

Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in the control logic,
and a mutant is caught when a run fails or hangs. The draw follows the RTL's
text, so the same mutants come back while the RTL stays as it is. On the frozen
two-lane RTL with this bench, ``signoff run signoff/iqc.toml --only
bench,mutants`` caught 29 of 30 (three more proved equivalent by sign-off)
and 18 of 20 (one more proved equivalent). Three mutants survive. We show
below that each of them changes no output in any cycle, so no test at the
ports can catch them, and they are not counted as covered. The key steps for
24 and 93 are also proved with a model checker by ``make proofs``, which runs
outside CI. Each proof also runs on RTL with a planted fault and must find a
counterexample there, so every proof is seen to fail once. All eight runs gave
the expected verdict in run ``proofs_01``. The argument for 97 rests on
reasoning and on the latency figure that every run reads. No proof was run for
it, because its step 3 needs the correlator, the solver and the sequencer
together and an invariant that ties the latency counter to their progress
over some 860 cycles. ECO 2's draws leave two more survivors in the fit, 91
and 27, which the same target proves on ECO 2's copy (sections Floor value
taken beside an update and Multiplier operand reset value), and 97 again,
whose argument carries over to that copy unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Draw
     - Mutant
     - Outcome
   * - 95
     - ``iqc_sequencer``: ``start_event`` inverted as the condition that
       loads ``run_mask``
     - caught by heldclock, whose restarted run begins on chain 3
   * - 24
     - ``iqc_fit``: ``mem_read_rx`` stuck at 1
     - survives, equivalent at the ports
   * - 93
     - ``iqc_capture``: ``!rst_n`` inverted in ``!rst_n || run_abort``, in
       the logic of ``capture_busy``
     - survives, equivalent at the ports
   * - 97
     - ``iqc_sequencer``: bit 10 of the next value of ``latency1`` stuck at 0
     - survives, equivalent at the ports with two lanes
   * - ECO 2, 27
     - ``iqc_fit``: reset value of ``mul_x`` 2 instead of 0
     - survives, equivalent at the ports
   * - ECO 2, 91
     - ``iqc_fit``: update condition stuck at 0 in the logic of
       ``floor_value``
     - survives, equivalent at the ports
   * - ECO 2, 97
     - ``iqc_sequencer``: bit 10 of the next value of ``latency1`` stuck at 0
     - survives, equivalent at the ports with two lanes

Run mask loaded a cycle early
-----------------------------

The mutant of 95 loads CHAIN_MASK into ``run_mask`` in every idle cycle
except the one with the start event, so at the start it holds the value of
the cycle before. The register is read only when a rate change restarts the
run. With the clocks running both values are always equal. After
``dp_rst_n`` the fabric side needs two hclk edges (up to 5 ns) before
DP_RESET reads 0 and one more to take START, while the sequencer leaves its
reset three clk_dp edges (at most 4.1 ns at rate B) after the pin rises, so
it always spends idle cycles with the new mask before the start event.

The last step of the heldclock run removes that margin. clk_b is stopped
just before ``dp_rst_n`` rises, so the clk_dp side is still in reset when the
fabric side takes START. The start toggle waits in its synchronizer, which
the specification's AHB slave section (Resets) allows for a request sent
before the sequencer has left its reset, and the start event comes in the
sequencer's first cycle out of reset once clk_b runs. The mutant's
``run_mask`` then keeps its reset value 0, and the restart after the rate
request takes chain 3 instead of chain 0. The tone monitor reports the run
starting on chain 3, and the results and coefficients differ.

RX read enable held on
----------------------

With ``mem_read_rx`` stuck at 1 (24) the RX normal-equation macro reads, and
its clock gate opens, in every clk_dp cycle.

1. The writes do not change. The macro's write port shares the gated clock
   but has its own enable, ``mem_write_rx``, so the same words are written at
   the same edges. A read never changes the contents, also when it meets a
   write to its own address, where the model returns X.
2. The fit takes ``read_data_rx`` in three places: ``start_re`` and
   ``start_im`` at read step 2, ``value_re`` and ``value_im`` at read step 3,
   and ``coef_wdata_rx`` in TAP_WRITE at taps 2 to 9. Each load of RX data
   follows a cycle with ``mem_read_rx`` = 1, which the fit sets at read steps
   0 and 1 and at taps 0 to 7. At the edge before each load the design
   therefore reads as well, with the same address, write enable, write
   address and contents, and its read register holds the same word, or the
   same X, as the mutant's.
3. In every other cycle the mutant's read register holds a word that no
   register takes, and nothing else in the fit depends on ``read_data_rx``.
4. In reset the extra reads load only the read register, which the fit again
   takes only after a read of its own.

Every register outside the macro's read register is therefore the same in
both designs in every cycle, in func_A, func_B and shift (in the RTL the scan
outputs are tied low). The mutant costs read power and nothing else.

Step 2 is proved for ``iqc_fit`` alone (``tests/proofs/fit_rx_read.sv``). Its
inputs and both macros' read data are free in every cycle, and the fit may start
in any state. From the first reset on, each of the three loads must follow a
cycle with ``mem_read_rx`` = 1. The planted fault drops the RX read of a start
word, and the checker finds the first such load 967 cycles in, in the second
update. That run holds the macros' read data at 0, which is one of the free
model's choices, because with free data the fault was still undecided after
900 s. Only the start-word load is seen to fail. A fault at TAP_WRITE, which
follows a whole solve, gave no answer within 900 s, and the value load has no
planted fault. Steps 1, 3 and 4 rest on reasoning.

Capture busy flag cleared out of reset
--------------------------------------

With the mutation of 93, ``capture_busy`` is cleared at every edge at which
the capture unit is out of reset. In reset it holds its value, and a go can
still set it.

1. The flag is read in two places: ``go_accept`` = ``capture_go`` and not
   ``capture_busy`` in the capture unit, and the sequencer's registered copy
   ``capture_busy_q``, which holds back a rate change and the end of
   RUN_ABORT.
2. In the design a go never meets a set flag while the capture unit is out of
   reset. The sequencer sends a go with ``tone_start`` from ARMED or
   DEFER_ARMED, or as ``go_pulse`` after slot 0's ``capture_done`` or after
   the decision. The flag rises only with an accepted go and falls at the edge
   that raises ``capture_done``, and in between the sequencer stays in SLOT0,
   SLOT1 or SLOT2, where it sends no go. An abort clears the flag in both
   designs. So ``go_accept`` is the same out of reset.
3. In the design the copy is never 1 while the tone engine is IDLE or ARMED
   at an idle point of the run, which a rate change needs, nor in RUN_ABORT
   from timer value 3, where the abort ends. So it decides neither.
4. The capture unit takes ``rst_run_n`` directly and the sequencer registers
   it once, so the sequencer enters and leaves reset one edge later. The
   reset synchronizers hold each reset for at least two edges, so in the
   capture unit's first cycle out of reset the sequencer's registers are
   reset and it sends no go. Whatever the mutant's flag held in reset is
   cleared at that cycle's edge, while the sequencer is still in reset and
   holds its copy at 0.
5. A go in the capture unit's first reset cycle (the sequencer still runs for
   that edge) may be accepted by the design and refused by the mutant. It
   loads only the settle count, the slot's set, number and frequency, the
   take count and, through a take, the pack registers and ``slot_v_start``.
   The next go out of reset loads each of them again before it is used, and
   the write selects and done flags are held in reset.

Both designs therefore give the same outputs in every cycle, from any start
state and in every mode. A START as the first transfer after ``dp_rst_n``,
from an all-ones or a random start state, meets only the cases of steps 4
and 5. From the all-ones start of sign-off's mutant runs ``run_abort`` is
also 1 at the first clk_dp edge, so both designs clear the flag there.

Steps 2 to 4 are proved for the sequencer and the capture unit together
(``tests/proofs/capture_harness.sv``). Every other unit's outputs, the
memories' read data and the start state are free. The proof assumes one reset
low in the first cycle and each reset low for at least two edges whenever it
falls, as the reset synchronizers give it, and checks from the third cycle on.
Each step has its own proof and planted fault:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Step
     - Proved
     - Planted fault
   * - 2
     - no go while ``capture_busy`` is 1 and the capture unit is out of reset
     - ``armed`` kept at a tone start, so the next strobe sends a second go
   * - 3
     - ``capture_busy_q`` is 0 with the tone engine IDLE, or ARMED without a
       start, at an idle point of the run, and in RUN_ABORT from timer value 3
     - ``capture_busy`` not cleared by ``run_abort``
   * - 4
     - in the capture unit's first cycle out of reset the sequencer is still
       in reset and sends no go
     - the sequencer takes the combined reset without its register

Step 1 and the claims of step 5 about the registers that a go loads rest on
reasoning.

Result latency bit 10
---------------------

The mutant of 97 keeps bit 10 of set 1's result latency counter at 0, so the
counter never reaches 1,024. The counter is seen only through PERF0's worst
result latency, which takes the counter of the tone's set in the cycle in
which the tone's result is written.

1. The counter restarts at 2 at every ``capture_done`` of set 1, the last
   slot of the tone whose result comes next included.
2. A slot takes at least 1,024 valid samples, and slots are captured one at a
   time. With two lanes the correlator spends a fixed 534 cycles on a slot
   (setup, 512 reads and the sums), so it is idle whenever a slot completes,
   and the solver's multiplies and divisions for a slot follow in a fixed
   order, which an overflowing division can only shorten.
3. Every result latency is therefore at most 862 cycles, the figure that
   every run reads in PERF0. Below 1,024 both counters hold the same value,
   so PERF0 is the same.

At one lane a slot takes 1,024 read cycles and the latency is 1,373, and the
third run caught this mutant. The planted fault of the PERF0 check therefore
holds bit 9 instead (see Planted faults), which every two-lane latency above
511 needs.

Floor value taken beside an update
----------------------------------

ECO 2's control draw, on the patched copy that the rectangular derivative
shares, leaves mutant 91 in the fit alive (``runs/eco2_mutant91_01.rst``).
Sign-off's own proof gave no answer for it, so it is counted as a survivor
and not as covered. In IDLE the fit tests an update before a solve. The
solve's branch loads ``solve_chain`` and ``floor_value``, from which
THRESHOLD forms the pivot threshold (PIVOT_FLOOR, in 1/256 of the diagonal
load). The mutant holds the update's condition ``!fit_clear && fit_update``
at 0 in the logic of ``floor_value`` alone, so that register also loads
PIVOT_FLOOR when an update and a solve come in one cycle. The fit still runs
the update.

1. The sequencer never raises ``fit_update`` and ``fit_solve`` in one cycle.
   It sets ``fit_update`` only while ``update_pending`` is set, and
   ``fit_solve`` only on ``chain_finished``, which needs ``update_pending``
   clear. Both requests are registers on the same clock whose next values
   come from the same ``update_pending``, so the cycle in which the mutant
   differs never comes.
2. Even with both requests together, ``floor_value`` is read only in
   THRESHOLD. The fit reaches THRESHOLD only through the expansion that a
   solve starts in IDLE with no clear and no update beside it, and at that
   edge both designs load ``floor_value`` from PIVOT_FLOOR. A value taken
   earlier is overwritten before it is read.

Each step alone keeps the mutant from the ports, in every mode. Both are
proved on ECO 2's copy by ``make proofs``, which runs them on
``build/eco2/src/rtl`` (``PROOF_ECO2_RTL``, made by ``make eco2-copy``), and
``make proofs-eco2`` runs them alone. Step 1 is proved for ``iqc_sequencer``
alone (``tests/proofs/fit_requests.sv``), with every other unit's outputs
and the macros' read data free. The copy's sequencer uses ``read_done``
before its declaration, so the reader is given
``--allow-use-before-declare`` there. Step 2 is proved for ``iqc_fit`` alone
(``tests/proofs/fit_floor.sv``), with its inputs and the normal-equation
macros' read data free. It checks that in THRESHOLD ``floor_value`` equals
PIVOT_FLOOR as taken by the last solve accepted alone in IDLE, and it also
runs on the copy with mutant 91, where it must hold as well. Both check from
the first reset on. The planted faults and the mutant are patches against
ECO 2's copy.

.. list-table::
   :header-rows: 1
   :widths: 8 28 40 24

   * - Step
     - Run
     - RTL
     - Verdict in run ``proofs_02``
   * - 1
     - ``fit_requests proof``
     - ECO 2's copy
     - proved, 2 s
   * -
     - ``fit_requests fault``
     - ``chain_finished`` without ``!update_pending``
     - counterexample at step 17, 2 s
   * - 2
     - ``fit_floor proof``
     - ECO 2's copy
     - proved, 9 s
   * -
     - ``fit_floor mutant``
     - mutant 91
     - proved, 9 s
   * -
     - ``fit_floor fault``
     - no load of ``floor_value`` at a solve
     - counterexample at step 935, 104 s

The fit's planted fault is seen only after an update has filled the normal
equations and a solve has expanded them, 935 cycles from reset, and the run
is the longest of ``make proofs``. Its read data stays free, because holding
it at 0, as ``fit_rx_read``'s fault run does, gave no faster answer.

Multiplier operand reset value
------------------------------

ECO 2's draw over all modules leaves mutant 27 in the fit alive on the
copy and on the rectangular derivative. It inverts bit 1 of the reset
value of ``mul_x``, the factor operand of the fit's 17 by 17 multiplier, so
the register comes out of reset holding 2 instead of 0.

1. ``mul_x`` has one reader, ``product``, which takes ``mul_x * mul_y`` at
   every edge of the multiplier's clock out of reset.
2. ``mul_x`` and ``mul_y`` are loaded together, in JOB_PASS without an
   abort, and reset together. Until the first such load after a reset
   ``mul_y`` is 0, so ``product`` is 0 in both designs whatever ``mul_x``
   holds.
3. The first load gives ``mul_x`` the same factor in both designs, and from
   then on they cannot be told apart. Another reset starts the argument
   again.

Step 2 is proved for ``iqc_fit`` alone (``tests/proofs/fit_operand.sv``),
with its inputs and the normal-equation macros' read data free: from the
first reset on, until the first operand load after the last reset,
``mul_y`` and ``product`` are 0. It also runs on the copy with mutant 27,
where it must hold as well. The planted fault leaves ``mul_y`` out of the
reset, and the checker finds a free start value in the first cycle out of
reset. Steps 1 and 3 rest on the RTL's text, where ``mul_x`` is written in
two places and read in one. As in the other proofs the clock gates pass the
clock through. ``mul_x``, ``mul_y`` and ``product`` share the multiplier's
gate, which is open in reset and in JOB_PASS, so a closed gate only holds
all three.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Run
     - RTL
     - Verdict in run ``proofs_03``
   * - ``fit_operand proof``
     - ECO 2's copy
     - proved, 4 s
   * - ``fit_operand mutant``
     - mutant 27
     - proved, 5 s
   * - ``fit_operand fault``
     - ``mul_y`` not reset
     - counterexample at step 1, 3 s

Result latency bit 10 on ECO 2's copy
-------------------------------------

ECO 2's control draw holds the same bit of the same counter as the release's
mutant 97 (section Result latency bit 10), and it survives for the same
reason. The copy keeps two correlator lanes. Its patches add clock gates to
the solver and to the sequencer's context registers, whose enables cover
``tone_start``, ``capture_done`` and ``result_valid``, and leave the latency
counters, ``result_take`` and the choice of counter by ``tone_index`` as
they were. Every tone takes the set given by bit 0 of its index, so the
counter sampled at a result is the one that the tone's own last slot
restarted. An abort clears the solver, and a rate change waits until no
result is pending, so no result is written for an older tone after either.
In the rectangular derivative's sign-off run, every log of an unmutated
bench run (RTL, coverage, gate-level and the mutant check's reference runs,
136 logs) gives a worst result latency of 862 cycles, below the 1,024 at
which the mutant differs.

As on the release, no proof was run for it. Each step that bounds the
latency needs the correlator, the solver and the sequencer together, and
the bound holds only over some 860 cycles, so the argument rests on
reasoning and on the figure that every run reads. The release's planted
fault of the PERF0 check, which holds bit 9 instead, shows that the bench
sees a counter that is wrong above 511. That fault was run on the release's
RTL, not on ECO 2's copy.

Mode-switch simulation
======================

The specification asks that clk_dp shows no pulse shorter than 452 ps in a
mode-switch simulation under traffic, and that the results match the reference
model across the switch. ``make mode-switch`` runs that simulation on the
routed netlist of the final database (``build/final/final.v``) with the kit's
cell models and our macro models, in the simulator in four states. Its bench,
``tb/own/mode_switch_tb.sv``, was written from the specification. Like the
other own benches it watches clk_dp on the net that the root AO222 drives, and
otherwise it drives and checks the ports only. The target prints one line
``CHECK mode_switch PASS|FAIL figure 452``, where the figure is the narrowest
clk_dp phase in ps, and it fails on any fault the bench reports. ``make
signoff`` runs it after the project checks.

Delay model
-----------

The netlist runs with zero delay. The cell models' specify blocks and timing
checks are off, and only flop and latch outputs carry the 10 ps that the cell
model script adds, so that a flop behind the tree does not race its neighbour.
Each clk_dp phase at the root net is therefore a whole phase of clk_a or clk_b,
or a pause, and the run shows that the mux's logic never cuts one. It leaves
out the rise and fall delays of the clock port buffer, the AO222 and the tree,
pulses narrower than a cell delay, which a real cell may swallow, and
metastability in the mux's falling-edge synchronizers.

The unequal rise and fall delays matter here, because a phase of clk_a is
452.1 ps and leaves 0.1 ps for them. The phases of clk_a in func_A on the
final database with its SPEF, without OCV, are these. The row of the sinks
comes from the clock check ``clock_phase`` of ``make checks`` on the release
1.0 database. The row of the root's output is a timer probe run by hand on
``signoff_03``'s database, which no project script repeats.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Where
     - SS
     - TT
     - FF
   * - root AO222 output, high / low (ps)
     - 465.7 / 438.5
     - 460.6 / 443.6
     - 458.3 / 445.9
   * - narrowest of the 6,646 clk_dp sinks, high / low (ps)
     - 440.7 / 419.1
     - 445.3 / 428.5
     - 447.6 / 433.1

The falling edge is slower than the rising one, so the low phase shrinks. In
func_B the phases of clk_b (678.15 ps) stay far above 452 ps. Read at the mux,
the target holds. Read at the pins of the tree, it is missed at every corner
in func_A, by up to 33.0 ps at SS. Sign-off's own pulse-width items, against
the cells' minimum widths, pass with at least 373 ps to spare.

A run
-----

A run has 20 rounds. Each round loads a case, starts a run of 8 tones on one
chain at the applied rate, requests the other rate at one point of a tone,
waits for the switch on clk_dp, and lets the restarted run finish. Rounds
alternate between the minimal case (chain 0) and the modeswitch case on chain 1
alone, so every results entry of a round differs from what the round before
left in the table. Strobes follow each tone after 16 idle cycles, as a TDD
front end sends them, and the bench returns each tone sample on ``lb_data``
six cycles later through the case's channel. Tone-table and STATUS reads go on
through every switch.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request point
     - Where it lands
   * - strobe window
     - 2 to 6 edges after the strobe of tone 1, 2 or 3, before the tone's
       first sample
   * - slot 0
     - inside the 0-degree capture of tone 0 to 3
   * - slot 1
     - inside the 90-degree capture of tone 0 to 3
   * - between tones
     - 6 to 16 edges after tone 0 to 3 ends, before the next strobe
   * - run start
     - right after START, before the first tone

The points take turns, so each comes four times, twice in each direction. In
rounds 3, 7, 11 and 15 a request is also made and withdrawn 20 edges later
inside slot 1 of the tone before, which must change nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - clk_dp phases
     - every high and low phase from the release of ``dp_rst_n`` at least
       452 ps, and clk_dp never unknown
   * - switch
     - exactly one rate change on clk_dp for each request, none for a
       withdrawn one, with no tone running and ``rf_lb_en`` low. At most the
       one tone armed before the request starts between the request and the
       switch, and none for a request inside a capture. COEF_VALID reads 0
       after the switch
   * - tones
     - every sample of every tone, before and after each switch, equals the
       model's CORDIC grid value for its tone index, which restarts at 0 after
       a switch. The first sample comes exactly 12 edges after the strobe. The
       LO goes from 0 to 90 degrees once a tone, and no tone stops before both
       captures are complete
   * - end of each run
     - STATUS shows DONE, DP_CLK_RUN and the new rate and nothing else,
       COEF_VALID and ``coef_ready`` show the chain, and all 8 results entries
       (64 words) and the chain's 8 TX and RX taps equal the model's files
   * - coverage
     - at least 10 switches each way, and requests that landed in a capture,
       between tones and in the strobe window

Results
-------

On the final database of ``signoff_03`` with seed 1 at 4 threads, the run
made 10 switches from A to B and 10 from B to A, all 20 runs equalled the
model, 560,768 tone samples were checked, and the narrowest phase was
452.1 ps high and low. The longest pause at a switch was 3.456 ns. Seeds 1
to 3 had also passed on the final netlist of an earlier one-lane build. A
request inside a capture was applied after that tone, and one
between tones or in the strobe window after the tone that was already armed,
as in this line::

   MEASURE round 3 B to A, case modeswitch chain 1, requested between tones, 14 edges
   after tone 2 ended at 178921.790 ns, applied at 184442.985 ns after 1 more tones,
   entries and taps equal the model

``make mode-switch-selftest`` runs the same bench on two RTL copies with a
fault each, from the patches in ``tests/cases/checks``, and passes only if the
check fails on each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - What the check printed
   * - clock mux without break-before-make
     - FAIL 138.5 452, low phases of 138.5, 436.1 and 361.1 ps at three
       switches, results still equal to the model
   * - a rate-switch restart does not clear the normal equations
     - FAIL 452.1 452, taps of both chains differ from the model in 16 of 20
       runs. The 4 runs whose request came before the first tone pass, since
       no tone had updated the fit

Run time
--------

The bench's work is fixed by the seed. Every run on one netlist prints the same
MEASURE lines, whatever the thread count, and the low-power build's and ECO 2's
netlists print identical ones. What varies is how fast the simulator gets
through that work. With four threads it spent stretches of a minute or more
with its worker threads idle while its main thread ran alone, more slowly than
a run on one thread, and the run on ECO 2's netlist took 172 to 876 s. On one
thread the same run took 92 to 263 s on the shared machine, and 306 s when it
had a third of a CPU (run mode_switch_time_01). The target therefore runs the
simulator on one thread, and the CHECK line ends with the run's wall time, for
example ``CHECK mode_switch PASS 452.1 452 in 92 s``.

The limit is derived from the longest run measured, 306 s. The release's
netlist was not measured. Its run took 1.8 times as long as ECO 2's on the
synthesized netlists (80 s against 45 s on one thread), so we take
1.8 x 306 = 550 s as its longest run. The limit is twice that, rounded up to
1,200 s. A run that reaches it is stopped and fails.

Not covered
-----------

* With strobes withheld after a tone, a rate request waits. The next tone is
  armed as soon as a tone stops, an armed tone holds its capture set, and the
  sequencer applies a rate only with both sets released, so the switch comes
  after the next strobe and one more tone at the old rate, as the
  specification's sequencer section says. ``+hold_strobes`` shows it, and the
  target's runs, which keep strobes going, do not judge it.
* Requests during the fit solve, after the last tone, are not made here. The
  testbench's modeswitch run makes one.
* No tone takes a third capture, and every run has one chain, so a switch
  between chains or during a 45-degree capture is not exercised.
* Rewritten results entries of tones before the switch hold the same words as
  before it, so for those tones only the taps show the run after the switch.

ECO 1
=====

ECO 1 lets a rate request drop a tone that is armed but has not started, so a
rate switch needs no further strobe (the specification's section Rate
changes). The released RTL, bench and model stay as they are. The change and
its tests are patches in ``eco/eco1/``, which ``make eco1-copy`` applies to a
copy in ``build/eco1/src``: ``rtl.patch`` to the sequencer, ``model.patch`` to
the model and its cases, ``bench.patch`` to this testbench and the copy's
``design.json``, and ``mode_switch.patch`` to the mode-switch bench. Sign-off
starts every bench run in the project's root, so the patched testbench reads
the copy's cases from ``build/eco1/src/tests/cases``.

Model and cases
---------------

The model gains ``rates.py``, the tone engine at the level of events:
arming, strobes, rate requests, the drop, a withdrawal, a deferred third
capture and each reset alone, as the sequencer section gives them. The
generator writes from it ``tests/cases/rate_requests.hex``, one row for each
kind of request that the run rate_drop makes. A row holds the strobes
missed, whether the armed tone is dropped, whether a tone runs at the old rate
first, whether the change waits for a strobe, whether the new rate is applied
in the end, and whether that is free. Each case also gets
``results_other.hex``, its results table at the other rate. The patched bench
therefore compares the results in full at either rate, DEFERRED flags
included, where the released bench leaves those flags out at the other rate.
``model/tests/test_rates.py`` holds the engine to the specification's
statements and checks the bound on RATE_APPLIED that the bench uses: 6 hclk
edges from rate A and 7 from rate B, with 0.9 ns at each of the two
crossings. All 101 model tests pass on the copy.

Run rate_drop
-------------

The twelfth run, ``+test=rate_drop``, plays these steps in order. Every tone
in it must start on the clock of the applied rate.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Step
     - What it does
     - What it checks
   * - strobes stopped
     - case modeswitch. The strobes stop after tone 0, after tone 1, on the
       restarted run's first tone twice and twice in case deferred, and the
       request comes 1,984 cycles after the last tone ends, once its result
       and fit update are done
     - STATUS is read in every hclk cycle after the CTRL write. RATE_APPLIED
       shows the new rate at most 7 hclk edges after the edge that stores
       CTRL.RATE, no tone starts, COEF_VALID clears and no strobe is counted.
       Prints ``FIGURE rate_apply_hclk_cycles``, the worst of the six
   * - request against the strobe
     - the strobe's pin edge from 1 before to 6 after the edge that stores
       CTRL.RATE, each from both rates. CTRL.RATE is stored between 15% and
       85% of a clk_dp period from any clk_dp edge
     - the outcome changes once, from the tone running at the old rate to a
       drop, and the edge where it changes, the request's arrival, lies 1 to
       3 edges after CTRL.RATE. Each strobe from two edges before to two
       after the arrival gives the model's row, missed strobes included. A
       drop applies the rate within the bound, and a tone that ran holds the
       change until its result. The run then completes at the last rate with
       results and coefficients equal to the model's
   * - strobe after a drop
     - case modeswitch, a tone armed with nothing in hand. One strobe at 5,
       9, 12, 13, 14, 15, 16, 17 and 20 clk_dp edges after the request's
       arrival, each from both rates. The bench counts clk_dp edges by the
       mux rule of the specification's section on the clk_dp mux: after the
       arrival, the drop, the apply and one more edge of the old clock, then
       edges of the new clock once its enable has passed two of its falling
       edges
     - RATE_APPLIED within the bound. Every strobe before the first one that
       starts a tone is missed and counted in STROBES_MISSED, and that first
       one comes 14 or more edges after the arrival. A strobe that starts a
       tone starts the first chain's tone 0 on the new rate's clock, at the
       edge the bench counted
   * - request in the solve
     - case modeswitch, strobes held after chain 0's last tone. The request
       comes at a random point from 4,659 to 8,659 cycles after that tone's
       last sample, when the result (at most 3,600 cycles) and the fit update
       (992) are done and the solve (12,504) has not ended
     - RATE_APPLIED keeps the old rate until ``coef_ready[0]`` rises at the
       end of the chain's coefficient update, and the request came before
       that. The new rate is read within the solve, the lock handshake (17
       hclk and 14 clk_dp cycles) and 7 hclk cycles of the request
       (11,376 ns from rate A), COEF_VALID clears, and the run restarts and
       ends at the new rate with the model's results
   * - withdrawn request
     - case deferred. Tone 0 has ended and tone 1 is armed with tone 0's
       result pending. A request, a strobe 16 cycles later, then the
       withdrawal
     - the strobe is missed, RATE_APPLIED keeps the old rate for 3,000
       cycles, and the next strobe starts tone 1 at the old rate
   * - deferred third capture
     - tone 2, whose third capture is deferred at rate A. First a request
       once the deferral is armed, later (after a switch back to A) a request
       between slot 1 and the decision
     - RATE_APPLIED keeps the old rate for 3,000 cycles with the strobes
       stopped, the next strobe restarts the tone at 45 degrees on the old
       clock, and the rate is applied after its result. The run completes at
       rate B, where tones 2 and 5 take their third capture in the guard
       window, and equals the model's results at rate B
   * - withdrawal with nothing in hand
     - case deferred run again at rate B, chain 1 valid from the run before.
       After tone 0, with tone 1 armed and its result and update done,
       CTRL.RATE to A and back to B in consecutive transfers, then 16 STATUS
       reads
     - every transfer OKAY, RATE_APPLIED at B from 7 hclk edges after the
       second write and for 640 cycles, COEF_VALID either as before (0x2) or
       0, no strobe counted, and the next strobe starts tone 0 of the
       restarted run at rate B
   * - ABORT of a deferred third capture
     - the same run, switched to A with the strobes stopped, reaches tone 2.
       The request comes 16 to 400 cycles after its strobe, in slot 0, and
       the tone defers its third capture. Then CTRL.ABORT with RATE at the
       request
     - RATE_APPLIED keeps A for 2,976 cycles with the strobes stopped. After
       ABORT the run ends with ABORTED and without DONE, at most one STATUS
       read shows the new rate with BUSY, the new rate is read within 7
       reads of BUSY clearing, COEF_VALID is 0 and no run goes on
   * - resets in a drop
     - case minimal with tone 0 armed. ``dp_rst_n`` for 32 ns at about 0.5,
       4, 7.5 and 11 ns after the edge that stores CTRL.RATE, and ``hresetn``
       for 8 cycles from 0 to 5 hclk edges after it. Then a clean run
     - after ``dp_rst_n``, STATUS in the first hclk cycle (BUSY 0, ABORTED
       1), the first table access, the new rate applied and nothing running.
       After ``hresetn``, CTRL and STATUS as the first transfers, with
       CTRL.RATE equal to RATE_APPLIED (either rate is allowed), that rate
       kept and nothing running

Results
-------

The patched bench on the patched RTL, in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Runs
     - Outcome
   * - the twelve runs with sign-off's seeds,
       ``signoff run signoff/iqc_eco1.toml --only design,bench``
     - design 14 of 14, bench 18 of 18 items, the runs 13.6 and 21.3 s
       together in two such checks, rate_drop 2.7 and 3.8 s (402 to 419 us
       simulated), ``bench_max_rate_apply_hclk_cycles`` 5
   * - the twelve runs with seeds 1 to 3, rate_drop also with 13 to 16
     - all pass

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - rate_drop, seeds 1, 2, 3 and 12 to 16
     - Figures
   * - strobes stopped, hclk edges to the first read of the new rate
     - 4 after tones 0 and 1 (A to B) every time, 4 or 5 on a restarted
       run's first tone and in case deferred (both B to A).
       ``FIGURE rate_apply_hclk_cycles`` 4 (seeds 1, 2, 3, 15, 16) and 5
       (12, 13, 14), against a bound of 7
   * - request against the strobe
     - the request arrives 2 clk_dp edges after the edge that stores
       CTRL.RATE at both rates and every seed. A strobe at that edge or
       before runs the tone at the old rate, a later one is missed and the
       new rate is read 4 (60 times) or 5 (4 times) hclk edges after
       CTRL.RATE
   * - strobe after a drop
     - strobes at 5, 9, 12 and 13 edges after the arrival are missed and
       counted, from 14 edges on they start tone 0 at the new rate, from
       both rates and with every seed. RATE_APPLIED is read 4 (134 times) or
       5 (10 times) hclk edges after CTRL.RATE
   * - request in the solve
     - requested 4,838 to 8,474 cycles after the last sample, the update
       completes 5.4 to 8.6 us later and the new rate is read 3 hclk cycles
       after ``coef_ready[0]`` rises, 5,365 to 8,652 ns after the request
       against a bound of 11,376 ns
   * - withdrawal with nothing in hand
     - the other rate is seen in 1 (seeds 1, 15) or 2 STATUS reads, and
       COEF_VALID clears from 0x2 to 0 with every seed
   * - ABORT of a deferred third capture
     - one read shows the new rate with BUSY still 1, and none shows BUSY 0
       at the old rate
   * - resets in a drop
     - after ``dp_rst_n`` the new rate every time. After ``hresetn`` the old
       rate at 0 edges (every seed) and at 1 edge (3 of 8 seeds), the new
       rate from 2 edges on

The released bench (with the workload's ``+strobe_period``) on the patched RTL
passes all eleven runs with sign-off's seeds and seeds 1 to 3, and each run's
summary is the same, to the cycle, as on the released RTL. None of their
requests met an armed tone with these seeds, so no released run changed its
outcome. The modeswitch run's request after a tone comes 1 to 400 cycles after
the tone ends, and the next strobe 16 cycles after it. A request that arrives
before that strobe now drops the armed tone and the strobe is missed, which
that run accepts because it counts the missed strobes itself. On the released
RTL the run rate_drop fails at its first step, because no rate is applied
without a strobe.

Mode-switch simulation of ECO 1
-------------------------------

With ``+stopped_strobes`` the mode-switch bench holds the strobes at the
first two of its requests between tones (rounds 3 and 8), so the armed tone
is dropped and the switch must come without a strobe and with no tone between
the request and the switch. In round 3 the last tone's result is still due,
in round 8 the request comes 1,400 edges after the tone, with nothing in hand.
The run fails with fewer than two such requests. ``make mode-switch-eco1``
runs it on the ECO's netlist. We ran it only on the patched RTL, in the
simulator in four states with seed 1 and 20 rounds: it passed (452.1 ps, 20
of 20 runs equal to the model), round 3 switched 1.64 us after its request and
round 8 7.2 ns after it. The same bench on the released RTL fails in rounds 3
and 8 (no switch within 60 us). Without ``+stopped_strobes`` the bench
behaves as released.

The 1,228.8 MHz grade carries ECO 1, so ``make mode-switch-fast`` runs the
grade's copy of this bench with ``+stopped_strobes`` on the grade's netlist,
with clk_a at 813.8 ps and a pulse limit of 406.9 ps, half the grade's clk_a
period. Its verdict line prints that limit rounded to whole picoseconds (407),
because the line lies in the context of ``mode_switch.patch``. The line
``MEASURE pulse_limit_ps`` gives the limit that the bench applied.

Planted faults of ECO 1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Run
     - First error
   * - ``tests/faults/eco1_drop_keeps_set.patch``: the dropped tone's set is
       not released (``tone_closed`` without ``rate_drop``)
     - rate_drop, seed 12
     - rate B with the strobes stopped after tone 0: RATE_APPLIED not seen
       within 12 reads, then the run stops at its watchdog. Sign-off's faults
       check with this entry caught it (42 s). The run passes without it
   * - ``arm_index`` not taken back on a drop (in a copy of the RTL)
     - rate_drop
     - after the withdrawn request tone 2 starts where tone 1 is due, chain
       1 tone 1 sample 0: ``tone_data`` 445c0000, expected 65900000

Mutants on the patched RTL
--------------------------

``signoff run signoff/iqc_eco1.toml --record`` drew the same mutants as the
release, since the draw follows each expression's text and the patch adds new
text only in the sequencer, where none was drawn. The patched bench caught 29
of 30 and 18 of 20. The survivors are the release's 24, 93 and 97, for the
reasons given in section Mutants. The proofs behind 24 and 93 also pass on the
patched RTL (``make proofs PROOF_RTL=build/eco1/src/rtl``: eight of eight
verdicts as expected, 51 s). No mutant fell inside ``rate_drop`` or its
terms, so the new logic is held only by the rate_drop run and its planted
faults.

Not covered in ECO 1
--------------------

* The bench cannot see where the synchronized request arrives, and takes it
  from the edge where the outcome changes. With no wire delay in the RTL it is
  always 2 edges after CTRL.RATE, so the metastable cases of the synchronizer
  are not reached.
* The bench counts clk_dp edges after a drop from the mux rule, not from
  clk_dp, which it cannot see. A tone's strobe edge is checked against that
  count, but a missed strobe's is not, so the count of the edges before the
  first new one rests on the rule alone.
* The first strobe that starts the restarted run came 14 edges after the
  arrival with every seed, the specification's earliest. The check has no
  margin there, so a mux rule in the bench that is one edge off would fail
  the run or report 13 or 15.
* A request during the solve after the last chain is made only by the
  modeswitch run. The time from the end of the update to the new rate (3
  hclk cycles here) has no bound of its own in the specification, so only
  the whole time from the request is held to one.
* With the strobes stopped, ABORT is tried only for a request made in slot
  0. A request between slot 1 and the decision leaves only through a strobe.
* The withdrawal with nothing in hand cleared COEF_VALID with every seed, so
  the outcome in which it keeps its bits is allowed but not seen.
* The measured apply time is that of the RTL, without the 0.9 ns that each
  crossing may add in the layout.
* The ECO's netlist has not been simulated with either bench here.

The 1,228.8 MHz grade
=====================

The grade's copy runs the locked bench, with ECO 1's patches, at clk_a
813.8 ps (``+period_ns=0.8138`` from the copy's ``design.json``). In the
grade's sign-off run (``runs/fast_layout_02.rst``) 11 of its 12 runs passed,
with the release's figures: strobe to first tone 12, set read 1,024 to 1,536,
result latency 862 and RATE_APPLIED in 5 hclk cycles. The planted fault
``g2_gap_strobe_not_counted`` failed rate_drop seed 12.

At release 1.2 heldclock seed 11 failed there, from a fault of the bench
itself, and a 4-cycle strobe could be lost in the pause of a rate switch.
Both are fixed in the bench of release 1.3 (next section), and the grade's 12
runs pass.

Not covered in the grade
------------------------

* The tone monitor's choice of clock for a tone that starts on a shared
  clk_a and clk_b edge is not reached by the sign-off seeds. Only the seed
  regression reaches it (heldclock seeds 24 and 26, samefreq_band100 seeds 85
  and 88, coef_update seed 54 at 813.8 ps fail on release 1.2's bench and pass
  now).

Testbench change for release 1.3
================================

Release 1.2 left two faults of the bench open at 813.8 ps (*Holsworthy-IQC
design review*, section 1,228.8 MHz grade, G1 and G2), and the seed regression
below found a third at 904.2 ps. The change is in the three files
``tb/iqc_tb.sv`` (393 lines added, 4 removed), ``tb/iqc_port_checker.sv`` (11
added, 2 removed) and ``tb/iqc_tone_monitor.sv`` (4 added, 1 removed), counted
against release 1.2 at commit 759f6bd. ECO 1's patch still applies to them
with line offsets only. No run or seed of ``design.json`` changed, and every
check of release 1.2 keeps its condition and bound.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check or stimulus
     - Change
     - Why
   * - Output clock (port checker)
     - A datapath output change at an instant where clk_a and clk_b both rise
       is counted for the clock that the bench runs clk_dp on (the tone
       monitor's ``active_rate``). At any other edge it is counted by the edge,
       as before.
     - G1. At 813.8 ps the simulated periods (814 and 1,356 ps) share a 2 ps
       grid, so with an odd clk_b offset the rising edges meet every
       551.892 ns, and a clk_b change there was counted for clk_a. The offsets
       stay, because the clock mux must meet coincident edges too.
   * - Tone start (tone monitor)
     - A tone whose first sample comes at a shared edge is taken on the bench's
       clk_dp clock instead of on clk_a.
     - G1. The bench then drove the strobe and the loopback on the wrong
       clock and checked wrong latencies.
   * - Strobe length
     - Every strobe that the clk_dp ticks drive stays high for at least 4
       ticks and at least the longer of 5 clk_a and 3 clk_b cycles in time, so
       a rate switch inside it adds ticks. A new check fails any strobe that
       falls sooner, and each run prints how many strobes it drove and the
       shortest.
     - G2. The ports document asks for 5 clk_a or 3 clk_b cycles, above the
       longest clk_dp pause of a switch (3.80 ns at 813.8 ps, 3.84 ns at
       904.2 ps). The bench drove 4 ticks (3.26 ns at 813.8 ps).
   * - Pause sweep (modeswitch run, and ``+test=strobe_gap`` alone)
     - New, see below.
     - G2. A directed case with a strobe of exactly the minimum length at
       every phase across the pause.
   * - Rate switch with the strobes held (modeswitch run)
     - When a requested rate is still not applied 5 us after the last tone
       and the request, the strobes resume.
     - Release 1.0 keeps a tone that was armed before the request until its
       strobe (*Holsworthy-IQC specification*, section Rate changes). At the
       release the bench held the strobes until its 40 us time-out, and
       modeswitch seed 8 failed. ECO 1 drops the armed tone, so there the
       strobes never had to resume in seeds 1 to 40.

The pause sweep runs after the modeswitch run's own steps. Each trial starts a
run at one rate and requests the other two transfers later, before the run
arms a tone, with both writes stored at an hclk edge that lies 15% to 85% of a
period away from the old clock's edges. The switch then comes a fixed number of
old-clock edges after the request, and the restarted run cannot arm a tone for
14 cycles. A probe strobe of 0.9 old-clock periods, placed over one edge after
the other, finds the last edge that clk_dp passes before the pause (the third
after the request's first edge, A to B and B to A, at both periods). The sweep
then places a strobe of the shortest length the ports allow (3 clk_b cycles,
4.068 ns) and one a clk_a cycle shorter at 45 ps steps from half an old period
before that edge to past the longest pause, alternating A to B and B to A.
Five further steps just after the edge wait for the new clock's phase that
gives the longest pause. Each trial ends with an abort and a read of
STROBES_MISSED.

* A sweep strobe must be counted in STROBES_MISSED. One that starts a tone,
  or is neither counted nor starts a tone, fails the run.
* The bench predicts each trial's pause from the mux of the specification's
  section Clocks (the old side's enable falls half an old period after its last
  edge, and the new side's passes two of its own falling edges). A strobe
  whose outcome disagrees with that prediction fails the run.
* The shorter strobe must be lost A to B at least once, or the sweep has not
  met the pause. Its count is printed as the figure ``short_strobe_lost_phases``
  and is not a pass condition. From B to A every pause (2.71 ns at most at
  813.8 ps) is shorter than that strobe, so it is never lost there.

In the grade's modeswitch run (seed 4, 813.8 ps) the sweep made 432 trials,
102 phases each way and 5 at the longest pause. The longest pause met just
after the last edge was 3.795 ns A to B against the bound of 3.797 ns, and
2.713 ns B to A. No 4.068 ns strobe was lost, and the 3.254 ns strobe was lost
in 7 phases A to B. At 904.2 ps the bench's fixed clock offsets let A-to-B
pauses reach only 3.568 ns of the 3.842 ns bound, and the 3.164 ns strobe was
lost in 5 phases. Seeds 1 to 30 of the sweep alone pass at both periods.

Each changed check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Seen
   * - a change at a shared edge while clk_dp runs on the other clock, in a
       tone on the first, and a change at an unshared edge of the other clock
     - reported by ``make bench-selftest``. Release 1.2's checker misses the
       first (``make bench-selftest-v12``)
   * - the strobe driver cut back to 4 ticks
     - "strobe high for 3.256 ns, the minimum is 4.070 ns" on every strobe of
       the workload run at 813.8 ps
   * - the planted fault ``g2_gap_strobe_not_counted`` (a strobe in the 8 GAP
       cycles after a restart not counted), at the release and at the grade
     - modeswitch seed 4 fails on 20 sweep strobes "not counted". Sign-off's
       faults check names this run for both
   * - a restart that skips the GAP cycles (a copy made by the review)
     - before the review's fix the sweep accepted the tones that started, now
       each one fails the run

Seed regression
---------------

``make seed-regression`` runs every bench run over seeds 1 to 40 at clk_a
904.2 and 813.8 ps on the grade's RTL (ECO 1's design and bench), and seeds 1
to 10 at 904.2 ps on the release's, 8 at a time. With ``BENCH_REV`` it takes the
three bench files from another revision. It counts a run with no verdict, a
missing log, a time-out and a simulator error as failures, and its self-test
(``make seed-regression-selftest``) shows the first two. The tables are
``runs/seed_regression_v1.2.csv`` (the runs that G1 and G2 touch),
``runs/seed_regression_v1.2_all.csv`` (every run, at the commit before the
change) and ``runs/seed_regression_1.3.csv``, and the record is
``runs/bench_01.rst``.

Seed regression of the low-power build and ECO 2
------------------------------------------------

``make seed-regression-lp`` and ``make seed-regression-eco2`` run the same
regression on copies made as ``make lp-copy`` and ``make eco2-copy`` make
them, every run over seeds 1 to 40 at clk_a 904.2 ps, each into its own table
(``REGRESSION_LEVELS`` names the copies of a plain ``make seed-regression``).
Run ``bench_02`` (``runs/bench_02.rst``) made them at 4 jobs, on the bench of
release 1.3 with ECO 1's patch and, for ECO 2, ECO 2's. Every run passed, and
the tables are ``runs/seed_regression_lp.csv`` and
``runs/seed_regression_eco2.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 20 32

   * - Set, clk_a
     - Runs
     - Seeds
     - Passed
   * - low-power build, 904.2 ps
     - 12
     - 1 to 40
     - 480 of 480
   * - ECO 2 on the low-power build, 904.2 ps
     - 12
     - 1 to 40
     - 480 of 480

Review of the change
--------------------

The change was read, line by line against release 1.2, by a reviewer who did
not write it, looking for a check weakened, removed, narrowed or made
unreachable and for a stimulus that no longer reaches a case it used to. No
check was found weakened or removed, and at 904.2 ps the old and the new bench
print the same strobe and measure lines in every run. The findings and what
followed:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Severity
     - Finding
     - Fix
   * - moderate
     - The sweep accepted a sweep strobe that started a tone, which the ports
       document rules out before the restarted run has armed one.
     - Such a trial now fails.
   * - moderate
     - The sweep left the new clock's phase to chance, so its longest pause
       just after the last edge was 3.395 ns of 3.797 ns.
     - Trials that wait for the phase of the longest pause, and the pause
       predicted and checked in every trial.
   * - minor
     - The shorter strobe's count was printed and never checked, and the
       summary said the minimum strobes were never lost even when some were.
     - A sweep that never loses the shorter strobe A to B fails, and the lost
       counts are printed.
   * - minor
     - The calibration takes the first lost probe. With the planted G2 fault
       it found the pause an edge early.
     - Left as it is, since the run fails on that fault anyway. The check
       against the predicted pause now catches a calibration that is off.
   * - minor
     - A count of strobes ending on the other clock could only read 0.
     - Dropped. The time rule covers a strobe that spans a switch, and the
       review found such strobes in rate_drop seeds 1 to 40, all at full length.
   * - minor
     - At a shared edge the attribution trusts the bench's clk_dp clock,
       which is stale between a switch and the bench's reading of
       RATE_APPLIED. The self-test's shared-edge case cannot arise in the
       full bench, where a tone start sets that clock.
     - Left open (below). Over 240 runs at 813.8 ps the review found no output
       change at a shared edge while the bench's clock differed from the mux.
   * - minor
     - The documents still described release 1.2's bench.
     - Rewritten here, in the design review and in the README.

Not covered by the change
-------------------------

* At a shared clk_a and clk_b edge the bench cannot see which clock drives
  clk_dp, so a design that changed an output there on the wrong clock would be
  caught only at the next unshared edge. Where the bench's clock is stale,
  just after a switch, a tone starting on a shared edge would be taken on the
  old clock.
* The pause sweep reaches the longest pause of the specification at 813.8 ps
  only. At 904.2 ps the bench's clock offsets give clk_a and clk_b a fixed
  phase pattern, and the longest A-to-B pause met is 3.568 ns of 3.842 ns.
* The sweep's trials need the request to arrive before the run arms a tone.
  A design that armed its first tone within the first few cycles of a run
  would end the probe search without a pause, which fails the run.

The low-power build
===================

The level's copy runs the locked bench of release 1.3 with ECO 1's patches, at
the release's clocks, and the bench is unchanged. In the level's recorded
sign-off run (``runs/lp_signoff_01.rst``) all 12 runs passed with the
release's figures: strobe to first tone 12, set read 1,024 to 1,536, result
latency 862 and RATE_APPLIED in 5 hclk cycles, and ``tb/pending`` stayed
empty. Coverage of the level's RTL is 97.55% of lines and 95.16% of branches,
and mutants were killed 29 of 30 (19 of 20 in control). The survivors are
mutant 27, the reset value of the fit's ``mul_x`` with one bit inverted,
which no product reads before ``mul_x`` loads again, and control mutant 97,
bit 10 of a result latency counter, which survives in the release too. The
bench is locked in this level, so neither gets a new test here.

Some else-branches in the fit's and the sequencer's gated always blocks can no
longer be reached, because the gate opens only when their condition holds
(``iqc_fit.v`` lines 1123 to 1223, ``iqc_sequencer.v`` line 562). They stay,
so that each block is right whatever its gate does, and count as uncovered.

The review of the level (*Holsworthy-IQC design review*, section Low-power
build) found no fault in the RTL, so the level has no planted fault of its
own. Its lockstep benches, which ran the level beside ECO 1 on the bench's
stimulus over seeds 1 to 20 and single units under random resets and aborts,
are not committed and do not run in make. The project's scan shift check
passed through the 16 chains of the level's stitched netlist, with every gate
open under ``scan_en``. ``make lp-gate-share`` measures the share of the
workload's cycles in which each gate is open, from counters bound into the
gate wrapper beside the locked bench, and fails on a cut log or on counters
that bind to nothing (``make lp-gate-share-selftest``).

Not covered in the low-power build
----------------------------------

* The bench sees the gates only at the ports. A gate that opens for more
  cycles than it must, or a drain that is shorter but still long enough
  (the correlator's lanes need about 3 of their 10 cycles), passes.
* The correlator's unit proof against ECO 1 finds a difference at the lane
  sums, from read responses that the capture unit never gives (a response
  with no read outstanding, then a missing one). A proof with the read
  channel modelled in the wrapper was undecided in 900 s, and is not in make.
  The capture unit's and tone generator's proofs stay undecided.
  For these three units the bench and the review's lockstep simulations stand
  for the function (*Holsworthy-IQC specification*, section The low-power
  build).
* Enables that come from another unit (``capture_go``, ``corr_req_valid``,
  ``result_valid``) are timed by sign-off's clock-gating checks, which pass,
  and were not simulated with delays.

ECO 2 on the low-power build
============================

ECO 2 holds both arming transitions after a tone stops until the loopback
bound D = 14 has passed (*Holsworthy-IQC ports and registers*, section
Loopback bound, and the specification's section ECO 2: strobe hold-off). The
patches in ``eco/eco2/`` go on top of the low-power build's, and ``make
eco2-copy`` applies them to a copy in ``build/eco2/src``. The copy's
testbench reads its cases from ``build/eco2/src/tests/cases``. Every run of
the locked bench is unchanged and passes on the copy
(``signoff run signoff/iqc_lp_eco2.toml --only lock,design,bench``, 12 runs,
with the low-power build's figures: strobe to tone 12, set read 1,024 to
1,536, result latency 862, rate apply 5 hclk edges, workload 140,819 cycles
with 4 strobes missed).

Model and cases
---------------

The model gains ``holdoff.py``: D from the bench's six-cycle channel and its
stall lag of eight, the arming edges that the drain of 22 edges gives
(*tv* + 14 for a deferred third capture, *tv* + 15 for the next tone), and
the stopped tone's samples that a strobe would count. The generator writes
the bound and the two edges to ``tests/cases/strobe_holdoff.hex``, and a new
case ``holdoff``: the third case's tones and channel with GUARD_A and GUARD_B
at 3,200, so that tones 2 and 5 defer their third capture at either rate.
The 111 model tests pass on the copy.

Test strobe_interval
--------------------

The test runs case ``holdoff`` at rate A and then at rate B, with the loopback
model's stalls on at 100% and a lag of 8, so that every sample comes back
exactly 14 cycles after it leaves and the last one of each tone reaches the
pin flop at *tv* + D. After each stop but the run's last, the bench places the
strobe's pin edge at the stop's arming edge, or one edge before it, in turn
for each kind of stop, and follows a missed strobe with another 64 edges
later. It checks that a strobe before the arming edge starts nothing and one
at it starts the tone that the stop left armed, with its strobe edge where
it was placed, and at the end of each run STROBES_MISSED against its own
count and the results and coefficients against the model. It fails if the
latest loopback sample after *tv* was not at *tv* + D, so that the run
cannot pass with the channel short of the bound. It prints
``FIGURE loopback_return_edges`` and ``FIGURE holdoff_arm_edges``, the
earliest edge after *tv* at which a strobe started a tone.

Sign-off allows twelve bench runs and the locked bench has twelve, so the
test is not one of them. ``signoff/iqc_lp_eco2.toml`` names it as an extra
bench, for coverage and mutants, and ``make strobe-interval-eco2`` runs it
with seeds 1 to 5 and the workload at frame periods of 2,830 to 2,845 cycles
with the same seeds (``scripts/strobe_interval.py``, 6 jobs, 57 s).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Runs
     - Outcome
     - Figures
   * - strobe_interval, seeds 1 to 5
     - 5 of 5 pass
     - per rate 15 strobes, 5 missed, STROBES_MISSED 5. Each rate has 2
       trials after a deferral (*tv* + 13 missed, *tv* + 14 started) and 7
       after a normal stop (*tv* + 14 missed, *tv* + 15 started).
       loopback_return_edges 14, holdoff_arm_edges 14
   * - workload, periods 2,830 to 2,838, seeds 1 to 5
     - 45 of 45 pass
     - 36 strobes missed, 206,227 to 206,765 cycles
   * - workload, periods 2,839 to 2,845, seeds 1 to 5
     - 35 of 35 pass
     - 35 strobes missed, 206,830 to 207,232 cycles

Every other strobe of the sweep is missed, because a strobe after a tone now
starts the next one only from 2,847 cycles after the strobe before. Single runs at seed 1 gave 35 strobes
missed at 2,846 cycles and 5 at 2,847 and 2,848 (121,958 and 121,994 cycles),
and the committed 3,450 cycles still give 4 missed in 140,819 cycles.

Planted faults of ECO 2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Run
     - First error
   * - ``tests/faults/eco2_holdoff_short.patch``: the low bits reloaded with
       10, so the hold-off is one edge short
     - strobe_interval, seed 13 (``make strobe-interval-eco2`` in sign-off's
       faults check)
     - rate A: strobe at *tv* + 14 started a tone, the next tone is armed at
       *tv* + 15. The faults check caught it in 10 s, and the run passes
       without it
   * - the low-power build's RTL under the ECO's bench, no hold-off
       (``make strobe-interval-eco2-selftest``)
     - strobe_interval seed 1, workload at 2,835 to 2,837 seed 1
     - strobe_interval: the strobe at *tv* + 14 started a tone. Workload:
       results entry 15 word 6 0021ffb9, expected 0021ffba, as the
       Strobe interval section found

The mode-switch bench needs no change for ECO 2: its copy from ECO 1 passed
on the ECO's RTL with ``+stopped_strobes``, 20 rounds, every entry and tap
equal to the model. The ECO's final netlist does not exist yet, so
``make mode-switch-eco2`` and ``make checks-eco2`` have not run.

Resets inside the hold-off
--------------------------

After a stop the tone generator holds ``tone_running`` for 22 edges, from
*tv* - 10 to *tv* + 11, and a reset or an abort can meet it anywhere in that
window. Two benches cover this, and neither is one of sign-off's bench runs.
Both run on the ECO's copy in well under a minute, and each has a self-test
that must fail on the low-power build's tone generator, whose drain count
holds ``tone_running`` for 10 edges only. The low-power build's RTL differs
from the ECO's copy in ``iqc_tone_gen.v`` alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it runs
   * - ``make tone-gen-holdoff``
     - ``tb/unit/tb_tone_gen_holdoff.sv`` on the copy's tone generator
   * - ``make tone-gen-holdoff-selftest``
     - the same bench on the low-power build's tone generator, which must
       fail
   * - ``make holdoff-resets-eco2``
     - tests ``holdoff_resets`` and ``holdoff_settle0`` at seeds 1 to 4,
       three runs at a time (``scripts/strobe_interval.py --test``)
   * - ``make holdoff-resets-eco2-selftest``
     - both tests at seed 1 on the low-power build's RTL, which must fail

The unit bench drives the tone generator alone and models what the
specification's section ECO 2: strobe hold-off gives for its ports: a start is
taken only while ``tone_running`` is 0, the first sample is on the pins 11
edges after it, the last one 9 edges after the stop, and ``tone_running``
stays 1 for 22 edges from the stop. A reset clears the drain count and the
pins in one edge. Every edge is compared with that model, ``tone_data`` sample
by sample from the CORDIC grid of the cases, and so is ``tone_busy``, which
the bench takes through a flop as the sequencer does. Around 72 tones on grid
frequencies it puts a second stop, a start, and a one-cycle reset followed by
a start in the first cycle after it, at each of the 24 edges from the stop to
the first one at which a start is taken again. It checks 72 holds and 1,992
samples. Each hold is measured with ``tone_running`` 0 from *tv* + 12 and
``tone_busy`` from *tv* + 13, which put the arming edges at *tv* + 14 and
*tv* + 15.

The test ``holdoff_resets`` is added to a copy of the ECO's testbench by
``tb/own/holdoff_resets.patch``, so that the ECO's patches and the bench that
sign-off runs stay as they are. It runs case ``holdoff`` with the loopback at
its bound, as strobe_interval does, up to the stop of tone 1 (two captures)
or of tone 2 (third capture deferred), and then asks for ABORT, ``dp_rst_n``
alone (32 ns) or ``hresetn`` alone (8 hclk cycles) at an edge after the stop.
That gives 12 trials a run, at rates A (clk_a 904.2 ps) and B (clk_b
1,356.3 ps). It then checks what the run
``resets`` checks after each reset (STATUS during and after it, the first
access after it, quiet outputs, no tone for a strobe), or BUSY clearing with
ABORTED after the abort, and follows each trial with a whole run of case
``holdoff`` in the manner of strobe_interval, so strobes one edge before the
arming edge are missed and the results and coefficients equal the model's.

To make sure that each trial lands in the hold-off, the test looks inside
the design. It takes the edge at which the tone generator's reset or the
sequencer's abort acts, fails the trial unless ``tone_running`` was held by the
drain count there, and fails it if a done event comes while ``tone_running``
is 1. ABORT and ``hresetn`` reach the tone generator up to 11 and 6 edges
after they are asked for (``dp_rst_n`` one edge), so they are asked earlier.
Over seeds 1 to 4 the 48 trials landed at these edges:

.. list-table::
   :header-rows: 1
   :widths: 26 10 32 32

   * - Trial
     - Rate
     - After a normal stop
     - After a deferred stop
   * - ABORT
     - A
     - *tv* - 1 to *tv* + 7
     - *tv* - 1 to *tv* + 7
   * - ABORT
     - B
     - *tv* - 2 to *tv* + 4
     - *tv* - 2 to *tv* + 6
   * - ``dp_rst_n`` alone
     - A
     - *tv* - 9 to *tv* + 5
     - *tv* - 6 to *tv* + 11
   * - ``dp_rst_n`` alone
     - B
     - *tv* - 7 to *tv* + 10
     - *tv* - 8 to *tv* + 9
   * - ``hresetn`` alone
     - A
     - *tv* - 6 to *tv* + 5
     - *tv* - 3 to *tv* + 8
   * - ``hresetn`` alone
     - B
     - *tv* - 4 to *tv* + 6
     - *tv* - 5 to *tv* + 6

24 of the 48 trials landed after *tv*, in the part of the hold that ECO 2
added.

The test ``holdoff_settle0`` repeats the case of review H1 (*Holsworthy-IQC
design review*, section ECO 2: strobe hold-off). It runs case ``holdoff`` at
rate A with SETTLE_A = 0 and then 1, with the last loopback sample of each
tone at *tv* + 14, and puts every strobe after a stop at the deferred
capture's arming edge *tv* + 14. Such a strobe must start exactly the
deferred third captures, and STROBES_MISSED must match. Inside the design the
test finds the edge whose sample slot 2 takes first. With a settle of 0 that
is the stopped tone's last sample, in the pin flop at the strobe edge, as the
capture unit's section says. With a settle of 1 it is the restarted tone's
first sample, as the derivation of the arming edge assumes. The results are
not compared in these two runs, because below the settle minimum of 20 slot 1
takes samples at both LO phases. The tone monitor expects a settle of at least
1, so it reports ``rf_lb_en`` one edge early after each capture that took the
stale sample. The test expects exactly one such report per capture and takes
those reports off the monitor's count. Two whole runs of case ``holdoff`` at
the case's settle follow, at rates A and B, against the model.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Target
     - Outcome
     - Figures
   * - ``make tone-gen-holdoff``
     - pass
     - 72 tones, 72 holds, 1,992 samples, 0 errors, under a second
   * - ``make tone-gen-holdoff-selftest``
     - fails as it must
     - 4,809 errors, the first at *tv*: ``tone_running`` 0, expected 1
   * - ``make holdoff-resets-eco2``
     - 8 of 8 runs pass
     - 12 trials a run, 4 to 7 of them after *tv*. STROBES_MISSED equal
       to the bench's count in every whole run, loopback_return_edges 14.
       About 20 s with the build
   * - ``make holdoff-resets-eco2-selftest``
     - both runs fail as they must
     - holdoff_resets: the strobe at *tv* + 14 started a tone, the next tone
       is armed at *tv* + 15. holdoff_settle0: the strobe at *tv* + 14
       started tone 1, which is not a deferred third capture. About 12 s

These benches leave some things out:

* Resets and aborts are applied only while ``tone_running`` is held after a
  stop. They are not applied in the edges from *tv* + 12 to the arming edges,
  where only the sequencer's ``tone_busy`` and state still wait.
* Over seeds 1 to 4 the top-level trials reach 21 of the 22 edges of the
  hold, all but the stop edge *tv* - 10, and each combination of kind, stop
  and rate gets four trials. Only the unit bench puts a reset at every edge.
* The arming edges themselves are checked at the ports by strobe_interval and
  by the whole runs after each trial. The unit bench checks ``tone_busy`` on a
  flop of its own and not the sequencer's.
* Resets of both domains together and resets shorter than their minimum
  are not applied inside the hold-off.
* The benches run on the copy's RTL only, not on the ECO's netlist.

Not covered in ECO 2
--------------------

* The bench's loopback model can hold a sample back by at most its stall lag
  of 8, so a front end that breaks D is not tried. The design does not
  detect it, as before.
* A short hold-off is caught by the outcome of the strobe one edge before
  the arming edge, before any stale sample reaches a result. That stale
  samples spoil the results is shown only by the self-test's workload runs
  on the low-power build's RTL.
* ``signoff run signoff/iqc_lp_eco2.toml --only coverage,mutants`` passed
  (lines 97.6%, branches 95.2%, mutants 29 of 30 and 18 of 20), with
  strobe_interval among the runs. Its survivors 27 and 91 are in the fit and
  97 in the sequencer's PERF latency register. None of them changes an
  output (section Mutants). No mutant was drawn in the
  drain count, so the new logic is held by strobe_interval, the sweep, the
  planted fault and the runs of section Resets inside the hold-off
  (``make tone-gen-holdoff holdoff-resets-eco2``), which sign-off does not
  count for mutants.

The rectangular derivative
==========================

The derivative's RTL, bench, model and cases are ECO 3's patched copy, that
is ECO 2's with the abort sent as a level and the run ``abort_stopped_clock``
(section ECO 3: abort as a level). Its sign-off configuration names that
copy's ``design.json`` and runs the twelve bench runs, the extra runs
``strobe_interval`` and ``abort_stopped_clock`` and the planted faults
``eco2_holdoff_short`` and ``eco3_abort_same_cycle``. Its gate-level runs,
coverage and mutants are its own, on its own synthesis. What runs on ECO 2's
RTL alone (the strobe-interval sweep, the hold-off's tone generator bench and
reset runs, the seed regression of bench_02 and the proofs of proofs_02 and
proofs_03) was not run again on ECO 3's copy, whose change is confined to the
abort's crossing. CI runs the derivative's bench in a step of its own.

The derivative's own checks are those of its layout. ``make checks-rect``
runs the project's checks on its final database with the rectangle's
floorplan rules and the reach check (every clk_dp sink within 250 um of the
clock pins), and ``make mode-switch-rect`` runs the mode-switch simulation on
its routed netlist. ``make checks-rect-selftest`` and ``make
check-floorplan-rect-selftest`` show each new rule failing on a damaged copy:
a pin on the wrong edge or out of order, a clk_dp flop moved into the
northwest corner (292.6 um from the clock pins), a spare cluster taken out or
moved, and a phase floor that the tree cannot meet.

ECO 3: abort as a level
=======================

ECO 3's bench patch adds the run ``abort_stopped_clock`` and a held clk_a
beside the held clk_b. The run works the two cases of the ports document's
section Requests that meet, each from both rates, with the case ``minimal``
(TONE_COUNT 8, one chain).

* An ABORT that meets a waiting START. A rate write to the held clock stops
  clk_dp, START is taken while DP_CLK_RUN still reads 1, and ABORT follows
  16 hclk cycles later. DP_CLK_RUN must fall within 16 hclk cycles of the
  START, so the START has waited for the stopped clock.
* A repeated ABORT. A run starts two tones, the strobes stop, a rate write to
  the held clock stops clk_dp, and two ABORTs follow 2, 7 or 60 hclk cycles
  apart while DP_CLK_RUN reads 0.

In each of the eight trials the held clock then starts with the strobes on.
STATUS must show BUSY = 0 and ABORTED = 1 within 24 hclk cycles (10 to 14 were
measured), with DONE, START_ERR and CHAIN at 0. For 2,000 clk_dp cycles after
that no tone may start, ``irq`` must stay low, and the results entries, the
coefficient valid bits and ``coef_ready`` must be as they were.

``make abort-stopped-clock`` runs seeds 1 to 3 on ECO 3's copy (the seed moves
the START between hclk edges 9 and 14), and ``make
abort-stopped-clock-selftest`` runs the same bench on ECO 2's RTL, where every
trial fails with STATUS 0x1051 50 hclk cycles after the clock starts and the
run goes on to DONE with new coefficients. The planted fault
``eco3_abort_same_cycle`` makes the sequencer take the abort only in the cycle
in which it arrives and only in an active run. Both trials of the first case
catch it.

Not covered in ECO 3:

* The run uses one case at the nominal clock periods, and no reset while the
  abort waits.
* A sequencer without the start term of ``go_abort`` passes the run, because
  the held level still ends the run one cycle later in GAP. The only
  difference at the ports is a strobe in that cycle counting in
  STROBES_MISSED, which no run places.
* That the level's fall reaches clk_dp before the next run's start rests on
  reasoning (*Holsworthy-IQC design review*, section ECO 3: abort as a level),
  since the simulator has no metastability.

What the bench does not check
=============================

* The clk_dp pulse width. clk_dp is internal and the bench may not reach
  inside the design, so the project's own script checks the pulse width on
  the design itself. The bench sees a short or extra clk_dp pulse only as an
  output change off the clk_a and clk_b edges or as a wrong tone sample.
* Reads of a results entry that no run has written return unknown data in four
  states, since the macro holds nothing yet. The workload's polls may meet
  such an entry before its tone's result arrives, so for those polls alone an
  unknown ``hrdata`` is not an error.
* The tone table is taken to keep its contents through either reset, as a
  macro without a reset does.
* The exact write cycles of a coefficient update are not visible at the ports,
  so the resets of the coef_update run are placed by time from ``coef_ready``
  falling, as the undisturbed update measured it.
* ``hresetn`` in the middle of a transfer is taken to end the transfer, as an
  AHB master does. The bench does not check what the slave does with the
  rest of that transfer's data phase.
