============================
Holsworthy-IQC design review
============================

The plan was reviewed before any design work, by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept
(R1 to R13), and the plan was changed for each. A second review of the revised
plan, done by reading it with nothing run, found four more (S1 to S4). The
specification carries every fix.

A row's status names the run that covers it: the bench runs, planted faults and
project checks of the whole sign-off run ``signoff_04`` (``runs/signoff_04.rst``). Each serious
finding that a bench run covers, and R8, also has a planted fault, a small RTL
patch in ``tests/faults`` that brings the failing case back. The status of a
planted fault comes from the sign-off's faults check, which applies each patch to
a copy of the project and must see the named bench run fail.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The fit wrote a chain's 8 taps in 7.2 ns at rate A while the lock took
       5 to 7.5 ns to reach ``coef_ready``, so a corrector reading across the
       update got taps 0 to 5 old and 6 and 7 new, all marked valid.
     - serious
     - Request-and-grant lock, per-chain valid bit on hclk set only by a
       completed update, reads of a chain that is not ready return
       ``coef_rd_valid`` = 0.
     - coef_update run; fault ``r1_ready_at_update_start``
     - passed (coef_update, signoff_04); fault caught by coef_update
       (signoff_04)
   * - R2
     - With every AHB pin registered, an IDLE after a transfer got a wait state
       and ERROR could not start with ``hreadyout`` low. A write in the first
       cycle after a synchronized ``hresetn`` rose was answered OKAY and lost.
     - serious
     - Address-phase inputs decode straight into the registered response.
       ``hresetn`` is synchronous to hclk and timed with the AHB budget.
     - AHB protocol checker in every run, resets run (transfers in the first
       cycle after ``hresetn``); fault ``r2_late_hreset``
     - passed (every run, signoff_04); fault caught by resets (signoff_04)
   * - R3
     - BUSY came back from clk_dp through two crossings, so a STATUS poll right
       after START read the previous run's DONE and a configuration write
       slipped in while clk_dp sampled it.
     - serious
     - The START write sets BUSY and clears DONE on hclk and locks the
       configuration. Only the done event clears BUSY.
     - status run; fault ``r3_busy_from_datapath``
     - passed (status, signoff_04); fault caught by status (signoff_04)
   * - R4
     - CTRL.RATE drove the mux directly. A switch mid-capture lost one to three
       samples, a strobe in the gap was lost, ``hresetn`` alone in func_B
       returned the rate to A mid-capture, and a switch to a stopped clock hung
       the bridge.
     - serious
     - The sequencer applies a rate only between tones with nothing in flight,
       settle and guard are held per rate, the applied rate clears only under
       both resets, STATUS shows whether clk_dp runs, and the bridge answers
       ERROR when it does not.
     - modeswitch run, resets run (``hresetn`` alone at rate B), heldclock
       run; fault ``r4_rate_mid_tone``
     - passed (modeswitch, resets, heldclock, signoff_04); fault caught by
       modeswitch (signoff_04)
   * - R5
     - Each end of a toggle handshake was reset by its own domain only, so
       ``hresetn`` alone after a START made the datapath see a new START, and
       ``dp_rst_n`` alone after an odd number of bridge transfers repeated one
       or left ``hreadyout`` low for good.
     - serious
     - Either reset clears both ends of every handshake and the bridge, each
       side stays closed until the other is out of reset, and the bridge
       answers ERROR while the datapath is in reset.
     - handshake_resets run; fault ``r5_start_toggle_own_reset``
     - passed (handshake_resets, signoff_04); fault caught by
       handshake_resets (signoff_04)
   * - R6
     - A root of port buffer, gate, OR and test mux took 104 to 127 ps at SS
       and a six-level tree over 216 um added 215 to 255 ps, 380 to 440 ps
       against the 350 ps insertion limit.
     - serious
     - One AO222 cell forms the glitch-free combine and the test mux, clock
       cells are SLVT, the trunk runs on M5 to M7 with a non-default rule,
       macros hang on the register tree. Budget 85 + 240 + 25 ps.
     - clock-tree step, insertion and skew measured at SS, TT and FF in
       func_A and func_B
     - passed: 229.8 ps, 18.9 ps (signoff_04)
   * - R7
     - The clock mux reset was not synchronized to clk_a or clk_b. Its flops
       could go metastable on release, an assertion while clk_b was high cut a
       pulse below 452 ps, and a reset that stopped clk_dp never applied the
       synchronous datapath resets.
     - moderate
     - Falling-edge reset synchronizers on each source clock, and the mux
       resets into clk_a running.
     - resets run (both resets from the start state at their minimum
       lengths), four-state simulation, clk_dp pulse-width check
     - passed: 452.1 ps (signoff_04)
   * - R8
     - set_read_cycles had no definition that fitted the schedule: end to end
       a set spans over 4,096 cycles, busy time adds pipeline fill, and a
       sample count always gives 3,072.
     - moderate
     - Sum over slots of each slot's read-issue span, 1,024 a slot at one
       lane. Fill counts in result_latency_cycles.
     - workload run; fault ``r8_read_stall`` (three idle cycles a read)
     - figure passed (1,024); fault caught by the workload run's read-span
       check, which printed set_read_cycles 4,090 (signoff_04).
       The goal itself was not judged, because the faults check does not
       take a goal and a failing bench measures no figure.
   * - R9
     - Eight complex fields at 16 + 16 bits filled the 256-bit results entry
       with no room for the conditioning figure and flags.
     - moderate
     - Image-to-tone ratios at 16 + 16 bits per capture, TX and RX terms at
       24 + 24 bits, a 16-bit conditioning figure and flags.
     - workload run, every field against the model with a -60 dBc image
     - passed (workload, signoff_04)
   * - R10
     - Fewer than 8 tones, or repeated frequencies, make the 8x8 normal matrix
       singular, and the zero pivot wrote garbage into the live store.
     - moderate
     - START refuses fewer than 8 tones, and a pivot below the floor fails the
       chain with its coefficients and ready bit unchanged.
     - status run (0, 1, 7 and 65 tones), tones64 run (64 and 8 tones),
       samefreq_band100 run
     - passed (samefreq_band100, status, signoff_04)
   * - R11
     - The IR budget left out the macros' Liberty power, about 3 mW a
       free-running port at 1,105.92 MHz on top of the 2.0 and 1.0 mW budgets.
     - moderate
     - A clock gate for each macro or bank pair, straps over the banks sized
       for about 5 mW a bank, feed over the M9 pins.
     - sign-off power and IR checks on the workload activity
     - passed: IR 2.39% (signoff_04, estimate)
   * - R12
     - Hold repair adds about five buffers to each of the 1,680 macro inputs,
       so a netlist sized at 49,000 cells places near 60,000.
     - moderate
     - ``LANES`` is chosen against the placed count projected from the first
       synthesis, and the channels carry the hold buffers.
     - placed cell count after hold repair on the first placed database
     - passed: 49,498 placed (signoff_04)
   * - R13
     - Two generated clocks on the mux output stop the tree builder, and in
       shift a clk_a edge falls 10.4 ps before a scan_clk edge, so port delays
       left on clk_a fail.
     - moderate
     - Clocks at the mux output are created only after the tree, and the shift
       constraints give port delays against scan_clk.
     - clock-tree step with the flow's constraints, early sign-off in all
       three modes
     - passed (signoff_04, early run in CI)
   * - S1
     - A rate switch between tones put captures at two sample rates into one
       fit, although the frequency words are relative to the sample rate.
     - serious
     - Applying a rate switch clears every chain's coefficient valid bit and
       restarts an active run from its first chain and tone with cleared
       normal equations.
     - modeswitch run; fault ``s1_valid_kept_on_rate_switch``
     - passed (modeswitch, signoff_04); fault caught by modeswitch
       (signoff_04)
   * - S2
     - For 100 MHz carrier plans at 737.28 MHz the tones lie within
       +/-0.426 rad a sample, and the 8-tap fit's last pivot falls to about one
       LSB of a 32-bit part.
     - serious
     - A diagonal load of G[0][0] >>> 8 on every diagonal entry, with the
       pivot floor below it.
     - samefreq_band100 run, the model's floating-point comparison; fault
       ``s2_load_first_entry_only``
     - passed (samefreq_band100, signoff_04); fault caught by
       samefreq_band100 (signoff_04)
   * - S3
     - A tone off the 1,024-sample grid leaks into the image measurement:
       word 10,496 gives 10.25 cycles a capture and -36 dB of leakage.
     - moderate
     - A tone-table write must hold a nonzero multiple of 1,024 that is not
       half the sample rate, or it is answered ERROR and not written.
     - status run
     - passed (status, signoff_04)
   * - S4
     - A transfer right after a write saw the old state: STATUS after START
       read BUSY = 0 and DONE = 1, and a configuration write after START
       slipped past the busy check.
     - serious
     - One wait state for a transfer whose address phase meets a write's data
       phase.
     - status run; fault ``s4_no_wait_state``
     - passed (status, signoff_04); fault caught by status (signoff_04)

ECO 1
=====

ECO 1 lets a rate request drop an armed tone that has not started (the
specification's section Rate changes). Its change was reviewed in the same
way, against the statement of work and the specification, by working the
cases of the change through the patched sequencer cycle by cycle, with a small
bench of the sequencer alone for the timing of each case. The fabric side,
the clock mux and the crossing delays were reasoned through and not
simulated. The review found no fault in the RTL. The six faults below were in
the documents, and the text was fixed for each. The cases that showed no
fault included every request offset from two cycles before to two after the
strobe, a withdrawal before, in and after the drop cycle, a prefetch in
flight, an abort in the drop cycle, a deferred third capture, each reset alone
in mid-drop and a stopped clk_dp.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A request that arrives during a chain's solve waits for the whole
       solve (12,504 cycles and the lock handshake), beyond the stated bound
       of the guard window and the result latency.
     - minor
     - The bound on work in hand names the fit update and the solve.
     - rate_drop, request during chain 0's solve
     - passed (rate_drop)
   * - E2
     - The integration notes promised 6 hclk cycles with no tone running,
       but a pending result or fit update comes first (about 4,600 clk_dp
       cycles).
     - minor
     - The bound holds with no tone armed or running, no result pending and
       no fit update or solve in progress.
     - rate_drop, strobes-stopped step (request after the last result and
       update) and the solve step
     - passed (rate_drop)
   * - E3
     - The derivation of the bound counted edges only. With the constraints'
       0.9 ns on each of the two crossings, a read 6 edges after the write
       can return the old rate.
     - minor
     - The bound is 7 hclk cycles (16.1 ns with both crossings).
     - rate_drop's FIGURE rate_apply_hclk_cycles against the goal of 7;
       sign-off's slack of the crossings' maximum delay
     - passed (5 cycles; slack in sign-off)
   * - E4
     - A withdrawal that comes after the change was applied was left open:
       the clock switches there and back, the run restarts twice, and
       COEF_VALID may or may not clear.
     - minor
     - A row of Requests that meet gives that outcome and leaves COEF_VALID
       free.
     - rate_drop, rate changed and back in consecutive transfers
     - passed (rate_drop)
   * - E5
     - A strobe 14 or more cycles after the request starts the restarted
       run's first tone, so "counted in STROBES_MISSED" held only until then.
     - editorial
     - A strobe is missed only until the restarted run has armed its first
       tone again.
     - rate_drop, strobes 5 to 20 edges after a drop
     - passed (rate_drop)
   * - E6
     - A tone that was running when the request came can still defer its
       third capture, and the change then waits for a strobe.
     - editorial
     - The rate-switch procedure says so, with ABORT as the way out while the
       strobes are stopped.
     - rate_drop, deferred capture with a strobe and with ABORT
     - passed (rate_drop)

1,228.8 MHz grade
=================

The grade runs clk_a at 813.8 ps in the release's outline and pins, with ECO 1's
RTL and no RTL change of its own (the specification's section The 1,228.8 MHz
grade). Its change was reviewed against the statement of work and the
specification by working the cases through the constraints, the clock mux and
the testbench at the grade's clock. The bench was run on private copies at
813.8 ps over seeds 1 to 40 with the grade's RTL, and the clock mux was
simulated through 341 rate switches. Timing was read from the grade's first
sign-off reports. No fault was found in the crossings at the 810 ps bound
(the qualified words keep about 0.8 ns of margin, and the RATE_APPLIED bound
of 7 hclk cycles holds with 15.9 ns), in the port budgets and their SDC, in
the grade's pins, outline and macro places, or in the clock mux, whose
shortest clk_dp phase was 406.9 ps. The cases that name a retimed register
(a pivot at the threshold, a solve aborted in a new cycle, a reset in a
retimed register's load cycle) have nothing to work on, since no register
moved. The faults below were in the testbench at the grade's clock, in the
strobe's timing at a switch, in one layout step, in the make targets and in
the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The bench starts clk_b at an offset that keeps its edges off clk_a's
       only while the two periods share a 226 ps grid. At 813.8 ps the
       simulated periods (814 and 1,356 ps) share a 2 ps grid, so with an odd
       offset their rising edges meet every 551.892 ns. The port checker then
       counted an output change at that instant as clk_a's, and the tone
       monitor started a tone there on clk_a, after which the bench drove the
       strobe and the loopback on the wrong clock. heldclock seed 11 failed
       with 10 reports, each 10 ps after a shared edge (96 output changes met
       one), and seeds 24 and 26 failed with a strobe-to-tone count of 21 and
       wrong results. The failing run left coverage and mutants unmeasured,
       failed gate simulation, and hid a planted fault that makes DP_CLK_RUN
       fall one hclk cycle early
     - serious
     - None in the design, which changes every datapath output on a clk_b
       edge. The bench keeps its clock offsets, since the clock mux must meet
       coincident edges, and at a shared edge the port checker and the tone
       monitor now take the clock that the bench runs clk_dp on
     - heldclock seed 11 at 813.8 ps; ``make bench-selftest`` and
       ``bench-selftest-v12``; the seed regression (*Holsworthy-IQC
       verification*, section Testbench change for release 1.3)
     - fixed
   * - G2
     - A 4-cycle strobe at rate A that rises just after the last clk_a edge of
       an A-to-B switch is never sampled. clk_dp has no rising edge for up to
       0.5 x 0.8138 + 2.5 x 1.3563 = 3.80 ns, and the strobe was high for
       3.26 ns, so it neither started a tone nor counted in STROBES_MISSED,
       against the row "Rate request and the strobe of an armed tone" of
       *Holsworthy-IQC ports and registers*. rate_drop failed in 19 of seeds 1
       to 40 at 813.8 ps (STROBES_MISSED 6, the bench saw 7) and in none at
       904.2 ps, where the bench's clock phases can't reach the gap. The gap
       is 3.84 ns there, so the release has the same hazard
     - serious
     - The ports document gives a minimum strobe high time of 5 clk_a or
       3 clk_b cycles, above the longest clk_dp gap at a switch, and says
       that a shorter strobe in the gap is lost uncounted. The bench holds
       every strobe for the longer of the two, checks each strobe's high
       time, and sweeps strobes of the shorter length across the pause of
       A-to-B and B-to-A switches
     - modeswitch seed 4 (the pause sweep), which catches the planted fault
       ``g2_gap_strobe_not_counted`` at the release and the grade, as
       rate_drop seed 12 does at the grade; the seed regression
     - fixed
   * - G3
     - The grade's setup repair after the scan stitch removed 838 buffers,
       among them the port buffer of ``hwdata[11]``, whose OR5 gate then sat
       on the port net. Sign-off's electrical check failed on it
       (port_buffers: 1 port meets logic with no buffer).
     - serious
     - The placement repair keeps every buffer (``-skip_buffer_removal``).
     - sign-off's electrical check on the grade's final database
     - fixed
   * - G4
     - At the first grade commit the grade was in neither the CI target nor
       the whole sign-off target, and had no project checks. The pulse-width
       and mode-switch benches ran clk_a at 904.2 ps with a 452 ps limit, so
       the grade's mode-switch simulation did not exist.
     - moderate
     - The grade's lock, design and bench runs and its early run joined CI,
       its sign-off, checks and mode-switch simulation joined ``make
       signoff``, and the benches take the grade's period and pulse limit.
     - ``make checks-fast`` and ``make mode-switch-fast`` (406.9 ps over 20
       switches)
     - fixed
   * - G5
     - The documents gave the release's clock only: 904.2 ps and 1,105.92 MHz,
       the 452 ps pulse limit (406.9 ps at the grade), the 0.9 ns crossing
       bound, the Rate changes derivation, the port and scan budgets and what
       they leave inside, the setup budget and the macro power budgets.
     - moderate
     - The specification's section The 1,228.8 MHz grade restates each figure
       for the grade, and the integration notes have a section for it.
     - reading of the documents
     - fixed

Low-power build
===============

The low-power build (level ``iqc_lp``) clocks register groups of every
datapath unit through ``iqc_clock_gate`` only while they work, gives
``scan_en`` to the units that had none, and adds a gate on the coefficient
port's output flops. Together with the release's 12 macro gates the level has
36. Its change was reviewed against the statement of work and the
specification by working each gate through the patched RTL: for every
register behind a gate, whether it loads or changes in a cycle in which the
gate is closed, where its enable comes from and when it changes, and which
other unit reads the register. Every patch of the level was read, from the
scan enable to the coefficient store.

Simulation backed the reading. The locked bench passed on the
level's copy (18 of 18 items, strobe to tone 12 cycles). A lockstep bench ran
the level's ``iqc_top`` beside ECO 1's on the stimulus of every bench test
over seeds 1 to 20 (240 runs) and compared every port and every wire between
units 3 ps after each falling edge of clk_dp and hclk. It found no difference,
with the first four patches alone and with all eight. Random lockstep benches
held single units against ECO 1's: the tone generator (400,000 cycles a
seed), the capture unit with the correlator, the solver (2,000,000 cycles a
seed each) and the fit with the coefficient store (3,000,000 cycles a seed,
with coefficient reads and separate datapath and fabric resets). They drove
starts, goes with settles of 0 to 5, slot sums, updates and solves, aborts and
resets of 1 to 12 cycles at random points, with a request in the first cycle
after about half of the resets, over eight seeds each, and found no
difference. Each lockstep bench was seen to fail on a planted change of an
enable. An RTL simulation of shift (``test_mode`` and ``scan_en`` high, the
functional enables left as they came up) saw each of the 36 gates pass all 200
scan_clk edges. The project's RTL checks (unknowns after reset, strobe to
tone, clk_dp pulse width of 452.1 ps) passed on the level's copy.

Not simulated were the netlist, the scan shift through the level's stitched
chains and the timing of the enables against the gates' early clocks, because
the review had no stitched netlist or placed database of the level. Enables
that come from another unit have the longest way to their gate and should be
read first in the level's clock-gating checks: ``capture_go``, which the
capture unit's slot gate takes from the sequencer's strobe flops,
``corr_req_valid`` from the capture unit's queue into the correlator's slot
gate, ``capture_done``, ``decision_valid`` and ``result_valid`` into the
sequencer's context gate, the combined run reset into the gates of the
correlator, capture unit and tone generator, and the ``hresetn`` port into
the coefficient port's output gate, which also takes a 92-bit OR of the
output words.

The review found no fault in the RTL. The cases that showed no fault were:

* the first cycle after each reset ends, with a tone start, a go with a settle
  of 0 (whose go cycle takes the first sample), slot sums, a fit request or a
  table access in it
* each reset alone in mid-slot, mid-tone, mid-solve and during a coefficient
  update, at lengths down to one cycle, and both resets as the bench gives
  them
* aborts at random points of the capture unit's, the correlator's, the
  solver's and the fit's work, among them aborts while the solver or the fit
  waits for its divider, which then runs on to its done with its own gate
  open
* the first cycle after a rate switch's clk_dp pause, in the bench's
  modeswitch, rate_drop and heldclock runs, where every gate's enable comes
  from flops that do not change during the pause
* a tone-table write and a results or performance read over the bridge while
  the run is idle, which opens the sequencer's bridge gate on the request
  event
* a descriptor offered, and a decision or result taken, while the receiving
  unit's gates are closed
* an enable that changes while the clock is high, which the kit's gate holds
  off until the clock is low, in RTL with the kit's latch model

The registers that do not hold while their gate is closed are never read
without a valid bit or a load, and each valid bit or carry is cleared before
its gate closes. The correlator's lane gates stay open ten edges after the
return to IDLE, which is the last edge that clears ``sum_valid`` after an
abort. The last edge that the tone generator's gate passes is the one that
clears ``tone_valid``. The fit's multiplier gate stays open while a product,
the carry into the accumulator's high half or a nonzero high operand is in
flight. The pulses (``decision_valid``, ``result_valid``, ``coef_we``,
``done`` of the divider and the CORDIC) each keep their own gate open for the
edge that clears them. The faults below are in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The unit sections' interface tables do not list the new ``scan_en``
       input of the tone generator, the correlator and the solver. The
       capture unit's row still gives it as the test enable of the six
       bank-pair gates and the fit's as that of its two macro gates, while it
       now also opens the slot, queue and channel gates and the fit's
       engine, multiplier, operand, request, divider and CORDIC gates. The
       coefficient store's section names two gates and not the output gate.
     - minor
     - The specification's section The low-power build names every gate
       of the level and the ``scan_en`` input of the three units. The unit
       sections keep describing the release, which has neither.
     - reading of the documents
     - fixed
   * - L2
     - The specification has no section on the level's clock gates. Their
       register groups, enables and the cycles in which each opens, which a
       test of a gate needs, are given only in the RTL's comments.
     - minor
     - Add the section: a table of the groups with their flip-flop counts,
       each gate's enable and when it opens, and the share of the workload's
       cycles in which it is open.
     - reading of the documents
     - fixed (specification, section The low-power build)

ECO 2: strobe hold-off
======================

ECO 2 holds both arming transitions of the low-power build until the front end
can return no more samples of a stopped tone (the specification's section ECO
2: strobe hold-off). Its change was reviewed against the statement of work and
the specification by working each case through the patched tone generator and
sequencer edge by edge, by checking the metal-only edit's logic table against
the patched RTL, and by simulating the ECO's copy (``make eco2-copy``).

These runs were made on the copy. The sign-off bench (``signoff run
signoff/iqc_lp_eco2.toml --only lock,design,bench``) passed its 12 runs with
strobe to tone 12, result latency 862 and rate apply 5 hclk cycles.
``make strobe-interval-eco2`` passed 85 of 85 runs, with the last loopback
sample at *tv* + 14 and the first strobe taken at *tv* + 14. The faults check
(``--only faults``) saw ``eco2_holdoff_short`` fail strobe_interval seed 13.
The project's RTL checks ``strobe_to_tone_rtl``, ``clock_pulse_rtl`` and
``reset_x_rtl`` passed (12 cycles, 452.1 ps, no unknown output), and so did
the model's 111 tests. The workload passed at frame periods of 2,834 to
2,850 cycles with seed 1. The low-power build's synthesis (``make lp-synth``)
was read where the edit finds its nets. The review used three benches of its
own:

* a comparison of the edit's logic table with the patched tone generator over
  all 1,024 states and inputs, which was seen to fail on two planted table
  errors
* a bench of the tone generator alone with a stop, a start and a one-cycle
  reset at every edge of the hold-off, which was seen to fail on the
  low-power build's tone generator
* a variant of the testbench (tests ``review_holdoff`` and ``review_settle0``)
  that puts ABORT, ``dp_rst_n`` alone or ``hresetn`` alone inside the
  hold-off after a normal and a deferred stop at both rates, each followed by
  a whole run of the case ``holdoff`` against the model, and that runs a
  deferred capture with a settle of 0

The second and third were later written again in the project as
``make tone-gen-holdoff`` and ``make holdoff-resets-eco2`` (tests
``holdoff_resets`` and ``holdoff_settle0``), each seen to fail on the
low-power build's tone generator, and ``make signoff`` runs them. The table
bench was not committed.

The ECO's synthesis, the edit and its layout, equivalence, sign-off's frozen,
timing and layout checks, the database checks of ``make checks-eco2`` and the
mode-switch simulation were not run by the review, which had no database of
the ECO. They were run after it, in the ECO's recorded run (eco2_01), and the
rows below give their results.

The review found no fault in the RTL or in the edit's logic table. The faults
below were in the documents and in the sign-off configuration, and are fixed
there. Rows P1 to P5 are the plan's own findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - With SETTLE_A = 0, which the ports document allowed, a deferred third
       capture started by a strobe at its arming edge *tv* + 14 takes the
       stopped tone's last loopback sample, returned at the bound
       *tv* + 14, as slot 2's first sample, with *v_start* = 674 left from
       the stopped tone. The section Loopback bound of *Holsworthy-IQC ports
       and registers* said that such a sample is never counted. The capture
       unit does what its section says, since a settle of 0 includes the
       sample that the pin flops loaded at the go edge.
     - minor
     - The SETTLE_A and SETTLE_B rows give the settle minimum of the
       specification's section Sequencer at the bound, 20 (L_CAP + D + 3),
       and the Loopback bound paragraph holds for a settle of at least
       D + 3. A settle below that minimum already mixes two LO phases in
       slot 1, so the RTL is not changed.
     - review_settle0 (case holdoff, SETTLE 0, stall lag 8, rate A), which
       lies under the minimum; reading of the documents
     - fixed in the documents
   * - H2
     - ``[frozen]`` excepted ``spare_c*_dff_*``, which matches both flops of
       every cluster and not only the one that the edit clocks. An edit that
       also clocked a second spare flop would add a sink to the tree and
       still pass the frozen check's clock_tree item.
     - minor
     - The except names the one flop that the edit report lists.
     - sign-off's frozen check on iqc_lp_eco2 (eco2_01)
     - fixed
   * - H3
     - D had two meanings in the specification. In section Sequencer it was
       the front end's return delay, and SETTLE must be at least
       L_CAP + D + 3 (12 for D = 6). In section ECO 2: strobe hold-off and
       in the ports document it is the latest return with stalls (14), which
       in the same rule asks for 20.
     - editorial
     - Section Sequencer calls the return delay *d*, includes stalls in it,
       and gives the settle minimum at the bound D.
     - reading of the documents
     - fixed
   * - P1
     - The metal-only rule as first written let only spare and tie cells
       change connections, so a spare's output could reach no existing D
       cone without a second driver on its net.
     - serious
     - Existing cells keep master and place, and the edit moves named input
       pins of existing cells onto spare outputs.
     - sign-off's frozen check (base_layers, clock_tree, ports, pins,
       pin_order and outline kept, cells_added and cells_moved at 0); the
       ECO's run record eco2_01
     - passed (eco2_01): frozen 7 of 7 items, 0 cells added or moved, three
       D pins and five loads of ``tone_running`` moved
   * - P2
     - The hold-off had no source. The bench's tones64 run stalls the
       channel up to eight more cycles, so a last sample can return 14 edges
       after *tv*, later than a hold-off of 6.
     - serious
     - The ports document states the bound D = 14 on the latest valid
       return, stalls included, and the specification derives the arming
       edges from it once.
     - ``make strobe-interval-eco2``, the strobe_interval run
     - passed: 85 of 85 runs, FIGURE loopback_return_edges 14 in each
       strobe_interval run (both rates)
   * - P3
     - TONE_DEFER_STOP armed at *tv* + 2 and the next tone at *tv* + 3, so a
       strobe at *tv* + 2 restarted a deferred tone with four samples in
       flight.
     - serious
     - Both arming transitions are named and held: the deferred capture at
       *tv* + 14, the next tone at *tv* + 15.
     - ``make strobe-interval-eco2``, the strobe_interval run; fault
       ``eco2_holdoff_short``
     - passed: strobes at *tv* + 13 after a deferral and *tv* + 14 after a
       normal stop missed and counted, one edge later taken, FIGURE
       holdoff_arm_edges 14; fault caught by strobe_interval seed 13
   * - P4
     - A hold-off flop on a leaf behind the wave gate or the context gate
       stops at *tv*, holds its state, and every later strobe is missed
       until a reset.
     - serious
     - The hold-off is the tone generator's drain count. Its one new bit is
       a spare flop on an ungated clk_dp leaf that is not one of the
       deepest.
     - sign-off's frozen clock_tree check, ``make checks-eco2`` (clock phase
       and skew), hold at FF
     - edit read: the flop takes the clock net of ``drain[0]``, which is
       ungated clk_dp in the RTL and in the low-power build's synthesis.
       Passed (eco2_01): the flop is on ``clknet_leaf_48``, the shortest low
       phase stays on ``clknet_leaf_53`` at 418.9 ps (the level's own miss),
       skew 21.0 ps, hold at FF +16.8 ps, and the frozen clock tree differs
       only by that flop
   * - P5
     - A delay of ``tone_busy`` by four edges needed four flops or a counter
       and about six gates, more than a cluster holds near the arming logic,
       and the plan had an except with no clock_tree kept.
     - serious
     - As P4, with two flops a cluster and clock_tree kept.
     - sign-off's frozen check; the run record eco2_01, which lists each
       spare used, its distance and the nets rerouted
     - passed (eco2_01): 15 spares from four clusters, the farthest 18.4 um
       from its logic, 33 nets rerouted against at most 45

The cases below were worked and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 37 18 10

   * - ID
     - Case
     - What was seen
     - Covered by
     - Status
   * - C1
     - The arming edges
     - After a stop the tone generator holds ``tone_running`` 22 edges, to
       *tv* + 12, and ``tone_busy`` follows one edge later.
       TONE_DEFER_STOP arms at *tv* + 14, and TONE_STOP reaches TONE_IDLE
       at *tv* + 14 and arms the next tone at *tv* + 15. A strobe with pin
       edge *s* starts a tone only if ``armed`` is already set at *s*.
     - reading; tone generator bench (``tone_running`` 0 from *tv* + 12)
     - passed
   * - C2
     - Strobes at the arming edge and one edge before it, next tone after a
       normal stop, rates A and B
     - The strobe at *tv* + 14 is missed and counted, the one at *tv* + 15
       starts the tone with its first sample 12 edges later.
     - strobe_interval, seeds 1 to 5
     - passed
   * - C3
     - The same for a deferred third capture
     - The strobe at *tv* + 13 is missed and counted, the one at *tv* + 14
       restarts the tone for slot 2 at 45 degrees, and the results and
       coefficients equal the model's.
     - strobe_interval, seeds 1 to 5
     - passed
   * - C4
     - The first tone of a run
     - ``tone_busy`` is 0 when a run starts, because a run ends only after
       its last result and solve or, after ABORT, once ``tone_busy`` is 0.
     - sign-off bench, 12 runs
     - passed
   * - C5
     - ECO 1's drop of an armed tone
     - A drop leaves TONE_ARMED only, which comes after the hold-off. A
       pending rate keeps TONE_IDLE from arming after the stop.
     - rate_drop run of the sign-off bench
     - passed
   * - C6
     - START and ABORT inside the hold-off
     - START can't meet the hold-off, since a run is idle only after its
       end or a reset. The stop that ABORT sends finds no running tone and
       leaves the drain alone. RUN_ABORT waits for ``tone_busy``, so DONE
       comes up to 12 cycles later. The next run matches the model.
     - review_holdoff (``go_abort`` after edges *tv* + 7 to *tv* + 12, both
       rates, both kinds of stop); tone generator bench (a stop at each edge)
     - passed
   * - C7
     - Each reset alone inside the hold-off
     - The tone generator's ``rst_run_n`` clears the drain at the next edge
       and the sequencer's registered reset clears the run one edge later.
       No tone is armed before a new START, and the next run matches the
       model.
     - review_holdoff (``dp_rst_n`` alone reaching the tone generator after
       *tv* + 2 to *tv* + 12, ``hresetn`` alone after *tv* + 3 to
       *tv* + 13, both rates); tone generator bench (a one-cycle reset at
       each edge)
     - passed
   * - C8
     - A rate request at a tone's end, and ECO 1's bound of 7 hclk cycles
     - A rate is applied only with no result pending. A stopped tone's
       result comes at least 163 cycles after its decision, and
       ``tone_busy`` is 0 about 25 edges after it, so the hold-off never
       decides when a change is applied.
     - reading; rate_drop and modeswitch runs (rate apply 5 hclk cycles)
     - passed
   * - C9
     - Scan shift
     - The wave gate opens on ``scan_en``. The new flop is off the chains
       and feeds only ``tone_running``, which reaches functional D pins and
       the gate's enable, neither of them used in shift.
     - reading; the scan shift check of ``make checks-eco2``
     - passed: scan shift through 16 of 16 chains on the ECO's database
       (eco2_01)
   * - C10
     - The low-power build's clock gates
     - The wave gate stays open 12 edges longer. In those edges the phase
       holds, the CORDIC and the scaling take values that are never read
       without their valid bits, which are 0, and ``tone_valid`` and
       ``tone_data`` stay 0. The context gate's TONE_DEFER_STOP term also
       opens longer, over registers that hold.
     - reading; tone generator bench (pins and enable at every edge of the
       hold-off); ``reset_x_rtl``
     - passed
   * - C11
     - STROBES_MISSED
     - A strobe in the hold-off finds ``armed`` at 0 and is counted as any
       strobe with no tone armed.
     - strobe_interval (5 missed a rate, register equal); workload at
       2,830 to 2,845 cycles (35 or 36 missed, register equal)
     - passed
   * - C12
     - Strobe to first tone
     - Only arming moves. ``tone_running`` is 0 from *tv* + 12, so the
       tone generator takes every strobe that the sequencer takes.
     - ``strobe_to_tone_rtl`` (12 against 16); sign-off bench (12 at least
       and at most); strobe_interval (strobe edge of each tone)
     - passed
   * - C13
     - The metal-only edit's logic table
     - With each ``qn:`` net the complement of its register, the table gives
       the specification's equations: ``drain[4]`` = ``rst_n`` &
       (*stop* | ``drain[4]`` & *nz*), an OR term ``rst_n`` & *reload* on
       ``drain[0]``, ``drain[1]`` and ``drain[3]``, and ``tone_running`` OR
       ``drain[4]``. A reload and a stop together give 11 in the RTL and in
       the table. The table takes the reset net that the edit finds as the
       active-high reset. In the low-power build's synthesis the wave gate's
       enable is an OR2 of that reset (the OR of the two reset
       synchronizers' inverted outputs) and of ``tone_running``, an
       inverter's output, and every reader of ``tone_running`` in either
       polarity is on those two nets. The routed database can differ, so the
       equivalence of the final netlist remains the proof.
     - by hand; table bench (1,024 states and inputs, 0 mismatches);
       netlist of ``make lp-synth``; equivalence of the ECO's final netlist
     - passed; the ECO's final netlist is EQUIVALENT to the patched
       synthesis (eco2_01)
   * - C14
     - The frame period that the hold-off gives
     - At 2,846 cycles 35 strobes are missed in 207,301 cycles, at 2,847 5
       strobes in 121,958, as the specification's 2,847 says.
     - workload at 2,834 to 2,850 cycles, seed 1
     - passed

The rectangular derivative
==========================

The derivative ``iqc_rect`` lays ECO 2's RTL out on a plain rectangle (the
specification's section The rectangular derivative). Its plan was reviewed
against the statement of work and the specification by working the clock
paths, the area and the pin counts through the rectangle. The review found one
serious and two minor faults, and the plan was changed for each before the
floorplan was written. It also checked 72 pins on the east edge (about 2.2 um
each), 191 on the south and 39 on the west, a macro area of 10,743 um2, a bank
band 84.3 um tall with about 70 um below it and 40 um west of it, and the
capture write of about 150 um between registers, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The plan compared a straight 225 um from the clock pins to the west
       corners with the L's rectilinear 216 um. Rectilinear, the west corners
       are about 295 um from the middle of the east edge, 35% farther, and
       with a third of the tree growing with length that costs about 28 ps,
       more than the tree's 25 ps margin.
     - serious
     - The floorplan removes the rows of both west corners beyond 250 um of
       the clock pins and west of the bank band, so no clk_dp sink can stand
       there, and the specification derives the tree's budget on the
       rectilinear path from the low-power tree's measured stage delays.
     - floorplan log and picture (rect_place_01); tree trial before routing,
       insertion and skew in func_A and func_B at SS and FF (rect_tree_01);
       ``make checks-rect`` on the final database
     - fixed; trial 291.2 ps and 15.6 ps, routed 284.7 ps and 23.8 ps,
       against 350 ps and 80 ps
   * - R2
     - The die-area goal of 34,600 um2 was set before the level's synthesis.
       At 1.4:1 it holds about 33,790 um2 of core, so at 54% at most about
       7,500 um2 of placed cells.
     - minor
     - None to the goal. The level's netlist is ECO 2's copy, whose area is
       known within a fraction of a percent, and a larger figure would be
       listed as open rather than met by raising utilization.
     - floorplan log (rect_place_01): 34,096.6 um2
     - passed
   * - R3
     - The clock-phase floor of 419.1 ps had no derivation in the plan and is
       not half of any period at this level.
     - minor
     - The specification states that it is the release's own shortest clk_a
       low phase at the sinks at SS, held so that no later tree narrows it,
       and that the 452 ps limit applies at the mux in the mode-switch
       simulation.
     - ``clock_phase`` of ``make checks-rect``; ``make mode-switch-rect``
     - fixed in the documents

ECO 3: abort as a level
=======================

ECO 3 sends the abort from hclk to clk_dp as a level, set by the first ABORT
while BUSY = 1 and held until the done event clears BUSY, and the sequencer
acts on it in every active state and in the IDLE cycle that takes the start.
The change was reviewed against the statement of work, the specification and
the patched RTL by working cases cycle by cycle and with a review bench of its
own, which ended the run aborted on ECO 3's copy and failed on ECO 2's. It
found no fault in the RTL and three in the documents and the tests, each
fixed before the derivative was laid out again.

Cases that did not fail: a stale ABORT written while the run was already in
END or IDLE with the done event in flight, and in the done event's own hclk
cycle, followed by a START as soon as BUSY fell (the new run was never
aborted); the abort level frozen at 1 in the stopped synchronizer after an
aborted run, followed by a START (both synchronizers shift together, so the
level reads 0 when the start shows); each reset alone and both in five phases
of an aborted run; START and ABORT in one write; ABORT against a rate restart.
The level's fall comes at least one hclk cycle (2.5 ns) before the next
start's toggle, against a crossing bound of 0.9 ns, so the clk_dp side never
sees the new start with the old level. That ordering was reasoned, not
simulated, since RTL simulation has no metastability.

The start term of ``go_abort`` only ends such a run one cycle sooner, because
the level is still 1 in GAP. It keeps a strobe in that one cycle out of
STROBES_MISSED, so a mutant without it is expected to survive.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The ports document's new rows for an ABORT meeting a waiting START
       and for a repeated ABORT read as true of every level, but on ECO 2's
       copy, as on the release, STATUS stays 0x1051 with the run in TONES
       2 us after clk_b starts.
     - moderate
     - The rows and the CTRL sentence name ``iqc_rect``, and a row gives the
       outcome on the five levels without ECO 3. The README and the releases
       document name those levels.
     - ``make abort-stopped-clock-selftest`` (fails on ECO 2's RTL)
     - fixed in the documents
   * - E2
     - The integration notes' rate-switch steps told software to wait for the
       done interrupt after an ABORT. ``irq`` follows DONE only, so with
       IRQ_EN = 1 an aborted run reads STATUS 0x90 and ``irq`` stays 0.
     - moderate
     - The step polls STATUS until BUSY = 0 and ABORTED = 1 and says that an
       aborted run raises no interrupt.
     - none; the design is unchanged
     - fixed in the documents
   * - E3
     - Nothing in the project wrote ABORT while clk_dp was stopped, so both
       cases passed the bench on ECO 2's copy.
     - moderate
     - ECO 3's bench patch adds the run ``abort_stopped_clock`` (case 1 from
       each rate, case 2 with ABORTs 2, 7 and 60 hclk cycles apart from each
       rate), and the derivative's sign-off plants ``eco3_abort_same_cycle``.
     - ``make abort-stopped-clock`` and its self-test; sign-off's faults on
       ``iqc_rect``
     - fixed
