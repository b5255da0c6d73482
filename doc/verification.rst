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
       only on a rising edge of hclk. No output is unknown after reset.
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

Strobes follow the end of each tone after 16 idle cycles and are repeated
every 256 cycles while missed, except in the workload, where they come at a
fixed period, and in the third run, where each waits for the result of the
tone before it (see Runs). They stop once the last tone of the run is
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
       every 3,450 cycles, just above the design's tone interval (at 3,300
       every other strobe is missed, from 3,360 up only four or five, during
       the fit between the chains). Each results entry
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
       sixth request comes during the last chain's fit solve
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
       STATUS is read in every hclk cycle
     - DP_CLK_RUN falls, table accesses end within the bound while clk_dp
       stops and with ERROR at once after that, START is refused, registers
       work, the refused tone write never takes effect, the switch completes
       when clk_b returns. In each hold DP_CLK_RUN first reads 0 at the 19th
       hclk edge after the first one that follows the last change of the
       clock detector's divided clk_dp, which lies 0 to 3 edges before the
       stop (the second synchronizer flop, the edge that notes the change,
       16 cycles and the edge of the read). 33 edges move that change by one
       edge, so the four holds meet all four positions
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

With the RTL at the time of writing, all eleven runs pass in Verilator with
seeds 1 to 3 and with sign-off's seeds (one a run, 1 to 11), and in the
simulator with seeds 1 and 2 and sign-off's seeds. The runs with the most
random choices (modeswitch, resets, handshake_resets, coef_update, status and
heldclock) also pass in Verilator with seeds 12 to 21, and every run passes
with each variable of design and bench started all ones, and started random,
as the netlist simulations of sign-off start them. The eleven runs took 16.3 s
together in Verilator in the measurement below, and 17.7 s in sign-off's bench
check.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Verilator
     - Figures (seed 1)
   * - workload
     - 1.5 s
     - set read 2,048, result latency 1,373, strobe to tone 12, 141,328
       cycles, port bound 1,400, 4 strobes missed (between the chains)
   * - third
     - 0.6 s
     - set read 3,072, PERF0's worst latency 1,373 after tone 1's result of
       the modeswitch case, against a floor of 1,351 from the polls
   * - deferred
     - 0.9 s
     -
   * - modeswitch
     - 1.3 s
     - four switches applied in the run, one request withdrawn, one applied
       after the done event
   * - resets
     - 1.8 s
     -
   * - handshake_resets
     - 0.5 s
     -
   * - coef_update
     - 3.3 s
     - ``coef_ready`` low for 11 reads at rate A, 13 at rate B
   * - status
     - under 0.1 s
     -
   * - tones64
     - 2.6 s
     -
   * - samefreq_band100
     - 3.3 s
     -
   * - heldclock
     - 0.5 s
     - DP_CLK_RUN first read 0 at 48.834, 46.242, 46.150 and 43.558 ns
       after the last clk_b edge, the first at the latest time its hold
       allows and the last at the earliest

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
   * - bit 10 of the result latency counter of set 1 held at 0
     - third
     - PERF0 worst result latency 1,318, below tone 1's 1,351 seen at the
       ports
   * - a pending rate applied in the run's END and ABORT states too
     - modeswitch
     - rate applied before the done event, 5 STATUS reads with it and BUSY
   * - DP_CLK_RUN falls after 15 hclk cycles without a change instead of 16
     - heldclock
     - DP_CLK_RUN fell 41.204 ns after clk_b stopped, expected 43.704 to
       48.704 (seed 11)

Surviving mutants
=================

Three mutants of sign-off's draw survive every run. For each of them the
reasoning below finds no sequence of port inputs that changes an output, so
the bench has no test for it. Sign-off's own proof did not decide them within
its time. They are listed here as misses and are not counted as covered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``iqc_fit``: ``mem_read_rx`` stuck at 1, so the RX normal-equation
       macro and its clock gate are enabled in every cycle
     - Every read that the fit uses is still made, at the same address and
       beside the same write, so it returns the same word. The extra reads
       only load the macro's read register in cycles whose data the fit does
       not take, and cost power. The macro's model returns X after a cycle
       without a read, and every run passes in four states, so no output
       takes data from such a cycle in the runs.
   * - ``iqc_capture``: ``!rst_n`` inverted in ``!rst_n || run_abort``, so
       ``capture_busy`` is cleared in every cycle out of reset
     - The flag keeps a go from starting a slot while one is in progress, and
       the sequencer waits for it before a rate change and at the end of an
       abort. The sequencer sends a go only after the previous slot's
       ``capture_done``, which comes as the flag falls, and ``run_abort``
       clears it, so each of these conditions already holds when it is
       tested. A probe in a copy of the RTL saw no go while busy and no wait
       held by the flag in the eleven runs, with two seeds each.
   * - ``iqc_sequencer``: ``start_event`` inverted as the condition that
       loads ``run_mask``
     - ``run_mask`` then follows CHAIN_MASK in every idle cycle but the one
       with the start event, so it takes the value of one cycle earlier. The
       configuration registers are written before the START and refused while
       BUSY, and the start toggle needs two clk_dp cycles through its
       synchronizer, so both values are equal. The register is only read at
       a restart during the run.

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
  macro without a reset does. The specification says this of the results
  table only.
* The exact write cycles of a coefficient update are not visible at the ports,
  so the resets of the coef_update run are placed by time from ``coef_ready``
  falling, as the undisturbed update measured it.
* ``hresetn`` in the middle of a transfer is taken to end the transfer, as an
  AHB master does. The bench does not check what the slave does with the
  rest of that transfer's data phase.
