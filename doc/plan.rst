############################
Holsworthy-IQC specification
############################

Holsworthy-IQC measures and corrects the IQ imbalance of the four transmit and
four receive chains of a 4T4R TDD transceiver. In each TDD guard period it sends
a tone into one transmit chain, captures what comes back through the loopback
mixer at two or three LO phases, and measures the tone and its image in each
capture. A small complex solve per tone separates the transmitter's image from
the receiver's. After a sweep of 8 to 64 tones, a least-squares fit gives an
8-tap complex corrector FIR for the transmit side and one for the receive side
of the chain, and the chain's correctors read the taps over a port on the
fabric clock. The four chains are calibrated in turn by one engine.

The block is flat, in ASAP7, with the top module ``iqc_top`` and the sign-off
level ``iqc``. Software drives it over a 32-bit AHB-Lite slave. What is seen at
the ports and registers, the results entry and the coefficient port are given in
*Holsworthy-IQC ports and registers*. This document explains how the block
works inside and how its main sizes follow from the targets.

===============
Design overview
===============

The block is built from nine units, each one module under ``iqc_top``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Module (instance)
     - Contents
   * - Sequencer
     - ``iqc_sequencer`` (``u_sequencer``)
     - run control, tone table, results table, datapath end of the table
       bridge, RF control outputs, rate change
   * - AHB slave
     - ``iqc_ahb`` (``u_ahb``)
     - registers, fabric ends of the handshakes and of the bridge, irq
   * - Clocks and resets
     - ``iqc_clocks`` (``u_clocks``)
     - clk_dp mux, hclk test mux, reset synchronizers, clock-running detector
   * - Tone generator
     - ``iqc_tone_gen`` (``u_tone_gen``)
     - 32-bit NCO, pipelined CORDIC, amplitude scaling, tone output flops
   * - Capture
     - ``iqc_capture`` (``u_capture``)
     - loopback pin flops, sample counter, packing, 12 capture banks with
       their clock gates, read channel to the correlator
   * - Correlator
     - ``iqc_correlator`` (``u_correlator``)
     - reference NCO and CORDIC, complex multiply, tone and image
       accumulators
   * - Solver
     - ``iqc_solver`` (``u_solver``)
     - per-tone two- or three-capture solve, conditioning figure, decision,
       results entry
   * - Fit
     - ``iqc_fit`` (``u_fit``)
     - normal-equation accumulation in two register files, diagonal load,
       8x8 complex solve with a pivot floor
   * - Coefficient store
     - ``iqc_coef_store`` (``u_coef_store``)
     - two coefficient register files, per-chain update lock and valid bits,
       coefficient read port

The parameter ``LANES`` sets the correlator's lane count. It was planned at 1
and may be 2. We set it after the first layouts, to the value whose placed count
is nearest the planned 49,000 cells, and it is 2 (see `cell count
<plan-cell-count_>`_).

Each SRAM, clock gate and synchronizer sits behind a wrapper (``iqc_sram_*``,
``iqc_clock_gate``, ``iqc_sync``, ``iqc_reset_sync``, ``iqc_clock_mux``). A
wrapper holds only the kit cell or macro and its tie-offs, so the rest of the
RTL is plain Verilog that all the tools read.

================
Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Clocks
   * - clk_a
     - 904.2 ps (1,105.92 MHz)
     - 27 / 8 ps
     - clk_dp in func_A, for the 400 MHz carrier plans
   * - clk_b
     - 1,356.3 ps (737.28 MHz)
     - 41 / 8 ps
     - clk_dp in func_B, for the 100 and 200 MHz plans
   * - hclk
     - 2.5 ns (400 MHz)
     - 75 / 8 ps
     - the AHB slave, the registers and the coefficient read side
   * - scan_clk
     - 10 ns (100 MHz)
     - 300 / 8 ps
     - both trees in shift

clk_a, clk_b and hclk are asynchronous to each other. clk_dp is not a port. It
is the output of a glitch-free mux of clk_a and clk_b, which also passes
scan_clk in shift. clk_dp feeds all datapath flops and macro clock pins
except the read ports of the two coefficient register files, on one tree. The
fabric clock passes through a test mux of its own, so that in shift all
scanned flops run on scan_clk.

The mux select is the sequencer's applied-rate register, which is in the clk_dp
domain. Software asks for a rate with CTRL.RATE, and the sequencer applies the
request only at an idle point between tones, so the short pause in clk_dp that
a switch causes goes unnoticed. The clocks section gives the mux, its
pulse-width guarantee and its reset.

There are three modes, on one placement and one clock tree.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Case analysis
     - Timed
   * - func_A
     - ``test_mode`` = 0, ``scan_en`` = 0, the mux's B enable held off
     - clk_a through the mux, hclk, and the mux's synchronizers on clk_b
   * - func_B
     - ``test_mode`` = 0, ``scan_en`` = 0, the mux's A enable held off
     - clk_b through the mux, hclk, and the mux's synchronizers on clk_a
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan_clk on both trees, with the functional ports' delays given
       against scan_clk

clk_a and clk_b are defined in all three modes because the mux's synchronizers
sit on them. The sign-off constraints create no clock at the mux output.
During the flow, clk_a and clk_b propagate through the mux while the tree is
built, and the exclusive clocks ``clk_dp_a`` and ``clk_dp_b`` are created at
the mux output only once the tree exists, because two generated clocks on one
pin stop the tree builder.

========
Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 8 20 16 26

   * - Use
     - Count
     - Kit macro
     - Size (um)
     - Clocks
   * - Capture banks
     - 12
     - fakeram_256x64
     - 16.72 x 42.0
     - clk_dp, gated per bank pair
   * - Results table, one 256-bit entry per tone
     - 1
     - fakeram7_64x256
     - 33.25 x 46.8
     - clk_dp, gated
   * - Tone table, 20-bit frequency and 8-bit amplitude
     - 1
     - fakeram7_64x28
     - 14.63 x 6.0
     - clk_dp, gated
   * - Normal equations, TX and RX systems
     - 2
     - fakeregfile_64x64
     - 8.36 x 28.0
     - clk_dp on both ports, gated
   * - Coefficients, TX and RX, 4 chains x 8 taps
     - 2
     - fakeregfile_32x46
     - 6.08 x 16.8
     - write clk_dp, read hclk_int

The capture banks hold two sets, a ping-pong pair, of three slots each, one
slot for each LO phase. A macro is clocked only in cycles in which it is
accessed, through a clock gate of its own or of its bank pair, which keeps the
macros' clock power down.

The kit has no usable behavioural model for most of these macros, so we wrote
our own with the LEF's pins. A single-port read is valid only in the cycle
after the read edge, and a read that meets a write to the same address in the
same cycle returns X. The kit's Liberty for these macros is a single typical
view, so their instances carry a 10% derate, and the figures that rest on
them are estimates.

=========
Data flow
=========

A tone starts when the sequencer has armed it and ``tdd_strobe`` is seen. The
tone generator runs the NCO from phase 0 and sends one sample a cycle to
``tone_data``. The sequencer drives the RF controller, which closes the
loopback with the LO at 0 degrees. The front end returns the tone on
``lb_data``. The capture unit counts the valid loopback samples from the strobe
and writes 1,024 of them into slot 0 of the tone's set, after the settle time.
The LO then moves to 90 degrees and slot 1 is taken the same way.

As soon as a slot is complete the capture unit hands it to the correlator. The
correlator reads its 512 words, regenerates the reference phase for each sample
from the sample's index with the same CORDIC as the tone generator, and
accumulates the tone and image sums. Because the tones lie on the 1,024-sample
grid, the sums do not depend on where in the tone the capture started. The
solver takes the sums of slots 0 and 1, forms the image-to-tone ratio of each
and the conditioning figure, and tells the sequencer whether a third capture at
45 degrees is needed. With two or three captures it then separates the TX and
RX image terms and hands the results entry to the sequencer, which writes it at
the tone's index in the results table.

The same TX and RX terms go to the fit, which adds the tone's contribution to
the chain's normal equations. After the chain's last tone the fit loads the
diagonal, solves both 8x8 systems and, if all pivots clear the floor, writes
the 8 TX and 8 RX taps into the coefficient store under the chain's lock. The
corrector reads them on hclk through the coefficient port.

=================
Per-tone schedule
=================

A tone takes one guard period, or two when its third capture is deferred. The
sequencer arms the tone ahead of the guard period and starts it on the strobe.
The tone leaves the block a fixed number of cycles after the strobe, because
the front end aligns its capture window to it. After the settle time slot 0
is taken at 0 degrees, and after a second settle time slot 1 at 90 degrees,
while the correlator reads slot 0. When slot 1 is complete the correlator reads
it and the solver decides on the third capture. The sequencer has already
worked out whether slot 2 still fits in the guard window, so the 45-degree
capture is taken at once or after the next strobe. The tone stops after its
last capture.

Tone *k* of a chain uses set *k* mod 2, so the correlator reads set *k* while
set *k* + 1 fills. A set is released when all slots the tone used have been
read, and a tone never starts on a set that has not been released, so a slow
read costs a guard period and never data. The results entry is written when
the solver is done, and the fit's update follows. After the chain's last tone
the fit solves and writes the coefficients, and the next chain in the mask
starts with cleared normal equations. After the last chain the done event goes
to the fabric side.

A rate request is applied only at an idle point between tones, so no capture
spans a switch. Applying a changed rate clears the four coefficient valid bits
and restarts an active run from its first chain and first tone, because the
frequency words are relative to the sample rate and a fit must not mix
captures taken at two rates.

The sequencer's section gives the schedule to the edge, the third-capture test
and a worked example. The tone generator's and the capture unit's sections
give their fixed latencies.

====================
Crossings and resets
====================

.. list-table::
   :header-rows: 1
   :widths: 14 14 38 34

   * - From
     - To
     - What
     - Scheme
   * - hclk
     - clk_dp
     - START
     - toggle through a two-flop synchronizer, configuration held stable
       while BUSY and qualified by the start toggle
   * - hclk
     - clk_dp
     - ABORT
     - level through a two-flop synchronizer, set by the first ABORT while
       BUSY and held until the done event clears BUSY. Levels before ECO 3
       send the abort as a toggle, which a start in the same clk_dp cycle
       consumes and a second ABORT while clk_dp is stopped cancels.
   * - hclk
     - clk_dp
     - rate request
     - level through a two-flop synchronizer
   * - hclk
     - clk_dp
     - AHB access to the tables and performance registers
     - request and acknowledge toggles, address and data held until the
       acknowledge, HREADYOUT low meanwhile, bounded wait
   * - clk_dp
     - hclk
     - done event with its flags, rate change
     - toggle, flags stable when the toggle changes
   * - clk_dp
     - hclk
     - applied rate, chain in progress
     - synchronized levels that change rarely, the chain display one-hot
   * - clk_dp
     - hclk
     - missed strobes
     - Gray count, accumulated on the fabric side
   * - clk_dp
     - hclk
     - clock running
     - a slow toggle on clk_dp, synchronized and watched for changes
   * - clk_dp
     - hclk
     - coefficient words
     - through the two-port register file, under the per-chain lock
   * - clk_dp
     - clk_a, clk_b
     - applied rate
     - falling-edge synchronizers inside the clock mux

The coefficient lock is a request and grant per chain, with a valid bit on the
fabric side that only a completed update sets. The coefficient store's section
gives its states and timing.

``dp_rst_n`` is asynchronous and ``hresetn`` is synchronous to hclk, as AHB
has it. Each is asserted at once in the other domains and released there
through a reset synchronizer. Scan flops in ASAP7 have no asynchronous reset,
so datapath and fabric registers reset synchronously, and only the
reset synchronizers and the two-flop synchronizers (``iqc_sync``) reset
asynchronously. The clock mux's flops take the mux reset as data on their own
clocks. The clock mux is reset only while both resets are asserted, so a reset
of one domain alone never stops or cuts clk_dp. The clocks section lists the
reset signals and which registers each one clears.

Either reset clears both ends of every handshake and of the bridge, and each
side stays closed until it sees the other out of reset. The minimum length of
each reset and what it does to a run in progress are given in
*Holsworthy-IQC ports and registers*, section Resets.

====
Scan
====

The block has 16 scan chains, inserted in layout. No chain crosses between the
clk_dp tree and the hclk tree, so no lockup latches are needed. Clock gates are
ICG cells behind ``iqc_clock_gate`` with their test enable on ``scan_en``. In
the RTL the scan outputs are tied low, because the chains exist only after
stitching. The floorplan section gives the chains' split between the trees,
the flops left out and the order of stitching.

.. include:: plan/sequencer.rst

.. include:: plan/tone_gen.rst

.. include:: plan/capture.rst

.. include:: plan/correlator.rst

.. include:: plan/solver.rst

.. include:: plan/fit.rst

.. include:: plan/coef_store.rst

.. include:: plan/ahb.rst

.. include:: plan/clocks.rst

=========
Floorplan
=========

The die is an L: a 1.4:1 rectangle, wider than tall, with its northeast
quarter notched out for the front end's loopback decimation block. The main
arm runs along the south edge and the short arm up the west side. The outline
is derived in `the budgets <plan-outline_>`_.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - Southwest quadrant, the L's corner
     - the 12 capture banks in two rows of six, with channels between them for
       each group's write registers, read mux, clock gates and the hold
       buffers on the macro inputs
   * - West arm, above the banks
     - the correlator, the capture unit along the notch's vertical edge, the
       RF control output flops at the west edge
   * - South arm, under the notch
     - the tone generator and the sequencer along the notch's horizontal edge,
       the solver and the fit with their macros, the results table, the
       coefficient macros and the AHB slave along the south edge
   * - Notch inner corner
     - clock pins, the clock mux and the root of the tree, ``dp_rst_n``

Samples enter at the notch, are packed by the capture unit and written into the
banks, which start at the notch's inner corner. The 64-bit reads leave the
banks northward into the correlator. Buses that cross regions are registered
at both ends, and the RF control outputs are two register stages from the
sequencer.

Signals route on M2 to M7. M8 and M9 carry power alone, and the block is fed
over its M9 pins.

.. include:: plan/floorplan.rst

=======
Budgets
=======

.. _plan-outline:

Outline
=======

Utilization counts the placed cells, taps included, and the macros against
the core, and at RTL freeze it is 54%. The placed cell area is the synthesized
area, with flops at their scan size, grown by what placement adds (the
floorplan section gives the factor). The plan has about 7,300 um2 of placed
cells (49,000 cells at a mean of about 0.15 um2), so the core must hold

   core area = (placed cell area + macro area) / 0.54
   = (7,300 + 10,743) / 0.54 = 33,413 um2.

The die is an L of width *W* = 1.4 *H* whose northeast quarter is cut away.
Taken as three quarters of its bounding box, its area is
0.75 x 1.4 *H*\ :sup:`2` = 1.05 *H*\ :sup:`2`, which gives *H* = 178.4 um and
*W* = 249.7 um as a first estimate. The floorplan section solves the same
condition for the L core exactly, with the core margin and the rounding to the
row and site grid. At the planned area that gives a die of 253.26 x 180.90 um
with the notch above *x* = 126.63 um and *y* = 90.45 um.

These are planned figures. The floorplan script computes the same from the
synthesized netlist. For the netlist frozen at RTL freeze (44,351 cells,
6,648 um2 with flops at scan size, grown by 1.06 to 7,047 um2 placed) the core
must hold (7,047 + 10,743) / 0.54 = 32,944 um2, and the die is an L in a
bounding box of 251.748 x 179.820 um (45,269 um2) with the notch above
*x* = 125.874 um and *y* = 89.910 um (11,317 um2), so the L itself covers
33,952 um2. The floorplan section gives the derivation step by step.

Macro area
==========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Count x area (um2)
     - Total (um2)
   * - fakeram_256x64
     - 12 x 702.24
     - 8,426.9
   * - fakeram7_64x256
     - 1 x 1,556.10
     - 1,556.1
   * - fakeregfile_64x64
     - 2 x 234.08
     - 468.2
   * - fakeregfile_32x46
     - 2 x 102.14
     - 204.3
   * - fakeram7_64x28
     - 1 x 87.78
     - 87.8
   * - All 18
     -
     - 10,743.2

.. _plan-cell-count:

Cell count
==========

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Units
     - Planned cells
   * - Correlator, at one lane
     - 20,000
   * - Solver, fit and coefficient store
     - 13,000
   * - Tone generator
     - 7,000
   * - Sequencer, AHB slave, clocks and synchronizers
     - 6,000
   * - Capture
     - 3,000
   * - Total, placed
     - 49,000

The total is the placed count we plan for, and it includes the hold buffers.
ASAP7's macros need about 50 ps of hold on each input at all corners, about
five buffers an input. The macros have 1,680 inputs:

   12 x 74 (capture) + 264 (results) + 36 (tones) + 2 x 142 (normal
   equations) + 2 x 104 (coefficients) = 1,680,

so we planned about 8,400 of the placed cells as hold buffers on macro inputs,
with the flops' hold buffers and the clock trees on top.

The layouts came out differently. At one lane the block synthesized to 34,813
cells, and the routed database placed 38,490, because hold repair needed about
1,100 buffers in all, not 8,400. The tree builder starts each macro's clock
gate early, which leaves most macro inputs with hold margin of their own. Two
lanes add one correlator lane, about 10,000 cells, and synthesize to 44,369, so
their placed count lies nearest 49,000 and ``LANES`` is 2. The run records give
the placed count of the routed database at two lanes. The
locked ceiling is 98,000 cells, twice the plan, because synthesis settings
alone move the count by half.

Setup at the slow corner
========================

Setup is checked at SS, 0.63 V, 100 C, with 5% OCV on clock and data. A
register-to-register path has this much left for its logic and wire:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ps
     - func_A
     - func_B
     - shift
   * - Period
     - 904.2
     - 1,356.3
     - 10,000
   * - Setup uncertainty
     - -27
     - -41
     - -300
   * - Clock OCV, 5% of the 240 ps tree on launch and capture
     - -24
     - -24
     - -24
   * - Clock-to-output and setup of an RVT flop at SS
     - -130
     - -130
     - -130
   * - Left for the data path
     - 723
     - 1,161
     - 9,546
   * - Logic and wire after 5% data OCV (divide by 1.05)
     - 689
     - 1,106
     - 9,091

A path between leaves at opposite ends of the tree can lose up to the 80 ps
skew limit as well, which leaves 613 ps in func_A. Rate A sets the pipeline.
Multipliers wider than 16x16 are split or pipelined, and adders wider than
about 48 bits are registered. The capture bank read takes 218 ps from the clock
(240 ps with the derate) and lands in a register in the read channel.

Clock tree
==========

clk_dp must reach all flops and macro clock pins within 350 ps of the clock
pins, with at most 80 ps of skew, in func_A and func_B at all corners. The
insertion budget at SS is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - ps
   * - Root: port buffer and the AO222 cell
     - 85
   * - Tree, including its clock gates
     - 240
   * - Margin
     - 25
   * - Insertion limit
     - 350

The root sits at the notch's inner corner, at the planned size about 217 um
(Manhattan) from each of the L's three outer corners, which is the longest
branch. Clock cells are SLVT, and the trunk runs on M5 to M7 with a
non-default rule. The macros' clock
pins hang on the register tree rather than a tree of their own, so macro and
flop arrivals stay within the skew limit.

Ports
=====

Each port budget is the external share of the period, counted from the mean
clock arrival at the port registers. What is left inside is the period less
that share and the setup uncertainty. The datapath budgets are the same
fraction of the period in both rates.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 22 22

   * - Interface
     - Share
     - Clock
     - External (ps)
     - Left inside (ps)
   * - Loopback input
     - 45%
     - clk_a / clk_b
     - 407 / 610
     - 470 / 705
   * - TDD strobe input
     - 40%
     - clk_a / clk_b
     - 362 / 542
     - 515 / 773
   * - Tone output
     - 50%
     - clk_a / clk_b
     - 452 / 678
     - 425 / 637
   * - RF control output
     - 55%
     - clk_a / clk_b
     - 497 / 746
     - 380 / 569
   * - AHB-Lite, in and out
     - 50%
     - hclk
     - 1,250
     - 1,175
   * - Coefficient port, in and out
     - 45%
     - hclk
     - 1,130
     - 1,295
   * - Scan chains 2 to 15, in and out
     - 20%
     - clk_a / clk_b
     - 180 / 270
     - 697 / 1,045
   * - Scan chains 0 and 1, in and out
     - 20%
     - hclk
     - 500
     - 1,925
   * - Every port in shift
     - 20%
     - scan_clk
     - 2,000
     - 7,700

The scan ports have a fifth of the period outside in all modes, against
their chains' clock in the functional modes and against scan_clk in shift,
where all other ports have the same share.

The datapath inputs and the coefficient port's inputs land in a flop next to
the pin, and each output comes from a flop next to its pin. The RF control
outputs have the least room (380 ps in func_A for clock-to-output, the output
buffer and 10 fF of load), so their flops sit at the west edge beside the pins.
The AHB address-phase inputs decode straight into the registered response
flops, which leaves 1,175 ps for that decode. Inputs are driven by a
BUFx2_ASAP7_75t_R, and outputs drive 5 fF (10 fF on the RF control outputs).

IR drop
=======

The static drop on each rail must stay within 3% of the supply, 21 mV on VDD
and on VSS at the typical 0.7 V. Sign-off adds a fixed power to each macro on
top of the Liberty power of all cells and macros under the workload's activity:

   12 capture banks x 2.0 mW + 6 other macros x 1.0 mW = 30 mW,

which alone draws 43 mA. The straps over the bank quadrant are sized for about
5 mW a bank, the 2.0 mW budget plus the Liberty power of a bank clocked at
1,105.92 MHz. The clock gates keep the real figure lower, since only the banks
being accessed are clocked.

The 3% is measured with ideal supplies at the block's M9 pins. Inside a
hierarchy the drops of the levels add, so the chip's rail budget is shared out
between them. The block's share is its measured drop, and the grid above
gets what is left. If the chip holds the same 3% from bump to cell, the block
must be signed off at its smaller share, for example 2% with 1% for the grid
above it.

=====================
The 1,228.8 MHz grade
=====================

A faster grade of the chip runs clk_a at 813.8 ps (1,228.8 MHz). clk_b, hclk
and scan_clk keep their periods. The grade takes the release's place in the
chip: the outline, macro places, pins and pin order are the release's, and
every port behaves as in the release, cycle for cycle. Its RTL is the
release's with ECO 1 applied, and its sign-off level is ``iqc_fast``.

Budgets at 813.8 ps
===================

The register-to-register budget of *Setup at the slow corner* becomes:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ps
     - func_A
   * - Period
     - 813.8
   * - Setup uncertainty
     - -27
   * - Clock OCV, 5% of the 240 ps tree on launch and capture
     - -24
   * - Clock-to-output and setup of an RVT flop at SS
     - -130
   * - Left for the data path
     - 633
   * - Logic and wire after 5% data OCV (divide by 1.05)
     - 603

With the full 80 ps skew limit against it, a path keeps 527 ps. The datapath
port budgets keep their shares of the period, and the scan ports keep a fifth.
func_B is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Interface, func_A
     - Share
     - External (ps)
     - Left inside (ps)
   * - Loopback input
     - 45%
     - 367
     - 420
   * - TDD strobe input
     - 40%
     - 326
     - 461
   * - Tone output
     - 50%
     - 407
     - 380
   * - RF control output
     - 55%
     - 448
     - 339
   * - Scan chains 2 to 15, in and out
     - 20%
     - 163
     - 624

Every bound between asynchronous clocks is one clk_a period, 810 ps in place
of 900 ps, with the same exceptions and reasons as the release. The
RATE_APPLIED bound of *Rate changes* still holds: 5 x 1.3563 + 2 x 0.81 +
3 x 2.5 = 15.9 ns is under seven hclk periods. The macro power budgets scale
with the clock, 2.23 mW for each capture bank and 1.12 mW for each other
macro, 33.5 mW in all.

The shortest clk_dp phase is clk_a's own high phase, so the mode-switch
limit is half the grade's period, 406.9 ps. A switch from A to B leaves up to
half a clk_a period and two and a half clk_b periods, 3.80 ns, between two
rising edges of clk_dp.

What changed
============

No RTL changed. With the release's flow at 813.8 ps the placed database
missed setup in func_A at SS by 78.7 ps on 87 endpoints (runs fast_place_01).
The worst were the fit's multiplier (``mul_y`` to ``product``, -78.7 ps), the
tone generator's CORDIC (``y_stage``, -60.1 ps), the correlator lanes' CORDICs
(-33.1 ps) and the solver (``s_re``, -22.5 ps). The grade adds one step to
the flow: setup repair of the placement after the scan stitch, with a 10 ps
margin and the port buffers kept. That placed the design at -6.9 ps, inside
the 5% of the period that we accept before the tree (fast_place_02), and the
routed database meets setup with +22.4 ps at SS (fast_layout_02). The
release's first paths close by sizing and threshold choice: in the routed
grade at SS the pivot compare into ``u_fit.state`` and ``u_fit.empty`` has
+98.6 ps, the tone CORDIC +28.7 ps, the correlator's CORDICs +23.8 ps and the
fit's multiplier +41.7 ps. No path called for a pipeline change, and the
microarchitecture is the release's.

Port-visible latencies
======================

The RTL is the release's with ECO 1, so each latency is the release's, in
clk_dp cycles. The bench figures are from the grade's sign-off run at
813.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Latency
     - Release
     - Grade
   * - Strobe to first tone sample, both rates
     - 12
     - 12 (bench)
   * - Capture set read by the correlator
     - 1,024 to 1,536
     - 1,024 to 1,536 (bench)
   * - Result latency, last sample to results entry (PERF0)
     - 862
     - 862 (bench)
   * - Fit update
     - 992
     - 992 (same RTL)
   * - Solve of one chain
     - 12,504
     - 12,504 (same RTL)
   * - CTRL.RATE to STATUS.RATE_APPLIED with no work in hand
     - at most 7 hclk cycles
     - at most 7 hclk cycles (bench 5)

The bench also reports the result latency as seen by polling the results
table over AHB, 895 cycles in ECO 1's sign-off run and 888 in the grade's.
That figure counts the poll's hclk cycles in clk_dp periods, so it follows
the ratio of the two clocks and is not a latency of the design.


=====================
The low-power build
=====================

The low-power build (sign-off level ``iqc_lp``) gives back part of the
workload power at the release's clocks. It drops into the release's place in
the chip: outline, macro places, pins and pin order are the release's, and
every port behaves as in release 1.1, cycle for cycle, so the strobe still
meets the first tone sample 12 clk_dp cycles later. Its RTL is the release's
with ECO 1 applied and the level's own patches in ``lowpower/``, which make
applies to a copy.

A datapath flip-flop in ASAP7 takes 1.3 to 1.5 uW at 1,105.92 MHz whether its
data moves or not, so the flip-flops' power and the clock tree's follow the
clock. Most register groups work for a small part of each tone. We stop their
clock while they are idle with clock gates, each an ``iqc_clock_gate`` (the
kit's integrated clock-gating cell) at the root of its group. A gate's enable
is a register output or shallow logic of register outputs that the RTL
already has, or the unit's idle state, so the gate opens in every cycle in
which a register of its group may load. Every enable includes its unit's
reset, so a gate is open while the reset is asserted and in the first cycle
after it ends.

Clock gates
===========

Each gate's ``test_enable`` is ``scan_en``, so every gate is open in shift and
the scan chains reach every flip-flop. In this level the tone generator, the
correlator and the solver take ``scan_en`` as an input, which the unit
sections, written for the release, do not list. The share is the part of the workload
run's clk_dp cycles in which the gate is open (``make lp-gate-share``, run
lp_signoff_01), over the whole run of 144,214 cycles. The flip-flops are the
register bits behind each gate in the level's synthesis. 6,235 of the 7,080
flip-flops are behind the 24 new gates.

.. list-table::
   :header-rows: 1
   :widths: 26 30 8 28 8

   * - Gate
     - Register group
     - Flip-flops
     - Open when (and in reset)
     - Share
   * - ``u_tone_gen.u_gate_wave``
     - NCO, CORDIC, scaling and tone pins
     - 539
     - a tone running, to its last sample at the pins
     - 62.9%
   * - ``u_capture.u_gate_slot``
     - slot control, descriptors, pack stage and busy
     - 172
     - a go, a capture in progress or its done
     - 48.4%
   * - ``u_fit.u_gate_engine``
     - sequence and job control, memory ports, divider operands
     - 206
     - any job or sequence state but idle, a request, a memory access
     - 39.4%
   * - ``u_correlator.u_gate_slot``
     - slot setup, tick, read port, read span and slot release
     - 181
     - as the lanes, or a request pending
     - 24.3%
   * - ``u_correlator.lanes[0].u_gate_lane``
     - NCO, CORDIC, products and accumulators of lane 0
     - 975
     - from a slot request's accept to ten cycles after the return to IDLE
     - 24.2%
   * - ``u_correlator.lanes[1].u_gate_lane``
     - the same of lane 1
     - 975
     - as lane 0
     - 24.2%
   * - ``u_capture.channel_gate[0].u_gate_channel``
     - bank channel 0: write data, address, read data
     - 136
     - the channel's own write or read
     - 20.1%
   * - ``u_fit.u_gate_multiplier``
     - multiplier inputs, product and accumulator
     - 176
     - a pass, or a product or carry in flight
     - 18.5%
   * - ``u_solver.u_gate_tone``
     - state, decision and result flags
     - 57
     - the datapath enable, a new tone, an abort, or a flag to clear
     - 13.3%
   * - ``u_solver.u_gate_datapath``
     - steps, slot terms, power, numerator, multiplier
     - 332
     - the solver busy, a correlation in, or a divide started
     - 13.2%
   * - ``u_fit.u_gate_operand``
     - job operands and results
     - 256
     - a job's read, drain or write, a divide or CORDIC result
     - 12.6%
   * - ``u_capture.channel_gate[1].u_gate_channel``
     - bank channel 1
     - 136
     - as channel 0
     - 11.4%
   * - ``u_capture.channel_gate[2].u_gate_channel``
     - bank channel 2
     - 136
     - as channel 0
     - 11.4%
   * - ``u_fit.u_divider.u_gate_divider``
     - the fit's divider
     - 139
     - as the solver's divider
     - 8.1%
   * - ``u_solver.u_divider.u_gate_divider``
     - the solver's divider
     - 161
     - a start, a divide in progress, or its done
     - 6.1%
   * - ``u_sequencer.u_gate_bridge``
     - bridge and performance registers
     - 125
     - a bus request, a read done or a latency sample
     - 3.6%
   * - ``u_fit.u_cordic.u_gate_cordic``
     - serial CORDIC
     - 68
     - a start, an iteration in progress, or its done
     - 3.3%
   * - ``u_fit.u_gate_request``
     - beta, phase, floor, pivot, lock and coefficient write port
     - 426
     - an update or solve request, or the states that load them
     - 0.3%
   * - ``u_solver.u_gate_result``
     - power, correlations, kappa, solution
     - 361
     - a divide done, or the combine states
     - 0.3%
   * - ``u_sequencer.u_gate_context``
     - tone and solver context
     - 245
     - a tone start, a result, a decision, a capture done or a prefetch
     - 0.2%
   * - ``u_capture.u_gate_queue``
     - descriptor queue
     - 101
     - a slot's last write, or a descriptor queued
     - 0.2%
   * - ``u_correlator.two_lanes.u_gate_sums``
     - lane sums read by the solver
     - 112
     - the last RUN cycle, from a flag set a cycle ahead
     - 0.1%
   * - ``u_sequencer.u_gate_config``
     - run configuration
     - 127
     - a start while idle
     - 0.08%
   * - ``u_coef_store.u_gate_output``
     - coefficient port output flops (hclk)
     - 93
     - a read issued, or an output word not zero
     - 0.1% of hclk

The gates are hold-equivalent, with two exceptions in the tone generator.
While its gate is closed, its registers keep the value that ECO 1's would keep,
so the register sequence is ECO 1's. In the tone generator the 32 scaling
registers follow ``tone_amp`` in ECO 1 but hold here, and they are read only
together with their valid flag, which loads on the same edges. Its CORDIC
stages stop before they settle if a reset shorter than ten cycles cuts a tone,
and each stage is loaded again before its valid bit is set.

The correlator's lanes stay open for ten cycles after the slot returns to
IDLE, so that the CORDIC, products and sums settle on the last phase and read
word. Its lane sums, which the solver reads, load only in the last RUN cycle,
and their gate opens on a flag set one cycle before it. The release's 12 gates
on the macros' clocks are unchanged. The capture banks of the third capture
are not clocked in the workload, which has no third capture.

Clock tree
==========

The tree is built with the gates in it. Three settings differ from the
release's, for clk_a's low phase at the sinks. The clock mux's AO222 output
cell narrows the low phase by about 16 ps, more with more load, so the tree
starts with a BUFx6f in place of the release's BUFx12f, and the builder makes
no copy of the muxes at the roots. The wrapper's ICGx1 narrows the phase by
about 8 ps and is slow, so the gates are resized to ICGx4 before the tree is
built. The tree leaves out BUFx4, whose stages narrow the phase most.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - clk_dp tree, func_A and func_B
     - Release
     - Low-power build
   * - Clock buffers
     - 335
     - 443
   * - Clock gates (macros, registers)
     - 12 (12, 0)
     - 36 (12, 24)
   * - Skew / insertion, limit 80 / 350 ps
     - 18.9 / 229.8 ps
     - 20.5 / 249.1 ps
   * - Shortest low phase at the sinks, SS, func_A
     - 419.1 ps
     - 418.8 ps
   * - Clock-tree power in the workload
     - 4.17 mW
     - 1.92 mW

The gated branches cost 108 buffers more than the release's tree, and the
tree's power still falls by more than half, because the buffers below a gate
are clocked only while it is open. The shortest low phase is 0.3 ps under the
release's. The worst sinks are ungated sequencer registers at the end of the
deepest branches, which the builder pads to the insertion of the gated ones
(record lp_tree_01).

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload power at TT (mW)
     - Release
     - Low-power build
     - Change
   * - Clock tree
     - 4.17
     - 1.92
     - -2.25
   * - Flip-flops
     - 9.76
     - 3.63
     - -6.13
   * - Combinational
     - 3.92
     - 3.87
     - -0.05
   * - Macros (30.0 of fixed budgets)
     - 35.22
     - 35.22
     - 0
   * - Total, limit 48.0
     - 53.07
     - 44.64
     - -8.43

The flip-flops' power by unit falls from 3.39 to 1.30 mW in the correlator,
1.64 to 0.24 mW in the fit, 1.15 to 0.09 mW in the solver, 1.17 to 0.54 mW in
the sequencer, 1.05 to 0.38 mW in the capture unit and 1.10 to 0.87 mW in the
tone generator, whose gate is open while a tone lasts. The release's figures
are from its power check on release 1.3's database, the level's from its
sign-off run (lp_signoff_01).

With the block configured and idle (clocks running, no run, no strobes), an
estimate from the layout tool's power report on a short netlist simulation of
our own (``make idle-power``, ``idle-power-lp``) gives 15.76 mW for the
release and 4.37 mW for the low-power build, without the macros' fixed
budgets, which apply while they are accessed (record lp_signoff_01).

Port-visible latencies
======================

Every latency is the release's with ECO 1, in clk_dp cycles, as the bench
measures them in the level's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Latency
     - Release
     - Low-power build
   * - Strobe to first tone sample
     - 12
     - 12 (bench)
   * - Capture set read by the correlator
     - 1,024 to 1,536
     - 1,024 to 1,536 (bench)
   * - Result latency, last sample to results entry (PERF0)
     - 862
     - 862 (bench)
   * - CTRL.RATE to STATUS.RATE_APPLIED with no work in hand
     - at most 7 hclk cycles
     - at most 7 hclk cycles (bench 5)

Equivalence
===========

The level's synthesis is proved equal to its RTL, and its placed and final
netlists to that synthesis. Against ECO 1, with each clock gate taken as its
registers' enable, the solver, fit, sequencer and coefficient store are each
proved equal to ECO 1's unit (``make lp-unit-proofs``). The tone generator's
gate is not hold-equivalent, and its proof stays undecided. The correlator's
proof finds a difference at its lane sums, because the proof drives
``rd_data_valid`` freely: a read response while the correlator is idle loads
ECO 1's read-data register and not the level's, whose gate is closed, and a
later slot whose first response is missing then reads the stale word. The
capture unit gives a response exactly two cycles after each read and clears
both on the run reset, so this cannot happen in the block. The capture unit's
proof is undecided. A proof of the whole design
against ECO 1 was undecided too. For these three units the testbench and the
review's lockstep simulations stand for the function.

Spare cells
===========

From release 1.5 the level carries spare cells for metal-only ECOs. They stand
in clusters that a stage of their own (``flow/lp/spares.tcl``) places on the
stitched placement, before the clock tree, so that every later step sees them.
Their placement is FIRM, and later detailed placements leave them where they
are. A cluster holds the cells below. Each cell takes the threshold that keeps
the spares at the level's own mix of logic cells (23% LVT, 66% RVT, 11% SLVT).

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 42

   * - Kind
     - Master
     - Per cluster
     - Instance names
   * - Inverter
     - INVx1
     - 2
     - ``spare_cNN_inv_0``, ``spare_cNN_inv_1``
   * - NAND2
     - NAND2x1
     - 2
     - ``spare_cNN_nand2_0``, ``spare_cNN_nand2_1``
   * - NOR2
     - NOR2x1
     - 2
     - ``spare_cNN_nor2_0``, ``spare_cNN_nor2_1``
   * - AOI22
     - AOI22x1
     - 1
     - ``spare_cNN_aoi22_0``
   * - OAI22
     - OAI22x1
     - 1
     - ``spare_cNN_oai22_0``
   * - XOR2
     - XOR2x1
     - 1
     - ``spare_cNN_xor2_0``
   * - AO22
     - AO22x1
     - 1
     - ``spare_cNN_ao22_0``
   * - Buffer
     - BUFx2
     - 1
     - ``spare_cNN_buf_0``
   * - Flip-flop
     - DFFHQNx1
     - 2
     - ``spare_cNN_dff_0``, ``spare_cNN_dff_1``
   * - Tie low
     - TIELOx1
     - 1
     - ``spare_cNN_tie``, driving net ``spare_cNN_low``

NN is the cluster's number in two digits, so the second NAND2 of cluster 7 is
``spare_c07_nand2_1``. Masters carry the threshold suffix of the kit
(``NAND2x1_ASAP7_75t_R``). An ECO finds its spares by these names and masters,
nearest first, and the stage's list (``build/lp/place/reports/spares.txt``)
gives each cluster's middle, the middle of its cells' bounding box.

Our registers take their reset synchronously in their D logic, so the spare
flip-flops are the plain D flip-flop that synthesis maps them to. They are not
scan flip-flops and stand on no chain. Every input of a cluster, the
flip-flops' clock and data included, is on the cluster's tie net, and every
output is left open. The tie net and every spare but the flip-flops are
dont_touch, so that repair neither buffers the tie net nor resizes or removes
a spare. The flip-flops are left out because the clock tree builder stops at a
dont_touch flip-flop. With its clock on a tie net a spare flip-flop is no sink
of any tree, and the level's trees keep their 6,651 clk_dp sinks.

Pitch. Every row site must lie within 30 um of a cluster's middle. A site in
one box of a square grid is at most half the box's diagonal from the box's
middle, so a pitch up to 30 x 1.414 = 42.4 um would do with every cluster at
its box's middle. We keep the pitch to at most 36 um, which leaves about 5 um
for a cluster that stands off its box's middle, where a macro covers the
middle, and for the cluster's own extent of about 2 by 3 um. The rows span
249.6 by 177.7 um, so the grid has 7 by 5 boxes of 35.66 by 35.53 um. A box
that holds rows gets a cluster at the point of its rows nearest its middle.
The six boxes inside the notch hold none, which leaves 29 clusters. The stage
then samples the rows every 1 um and adds a cluster at the farthest sample
while one lies more than 29 um from every cluster. In run lp_spares_01 the
farthest sample was 25.3 um away, so none was added.

Dense group. Four more clusters stand on a circle of 8 um radius about the
point midway between the tone generator's cells and the sequencer's tone
state register, (142.3, 72.4) um, about 24 um from the notch's inner corner.
Their middles are at (148.0, 78.2), (136.7, 78.2), (136.6, 66.8) and
(148.0, 67.0) um (clusters 29 to 32). With them, eight clusters lie within
30 um of the tone state register, against four from the grid alone.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Spare cells, run lp_spares_01
     - Figure
   * - Clusters (grid, dense group)
     - 33 (29, 4)
   * - Spare cells, tie cells included
     - 462
   * - Area of one cluster, of all
     - 1.735 um2, 57.26 um2
   * - Share of the standard-cell area (7,082.9 um2 with spares and taps)
     - 0.81%
   * - Utilization of the L after placement, before and after the spares
     - 53.8%, 54.0%
   * - Utilization of the L in the final database, before (lp_signoff_01) and after
     - 54.7%, 54.9%
   * - Farthest row site from a cluster's middle, limit 30 um
     - 25.26 um, at (250.64, 1.22) um

The utilization is the floorplan check's figure, the area of cells, taps and
macros over the core area. ``make checks-lp`` measures the reach and counts each cluster's cells
against the stage's list (``scripts/spare_check.py``), and its self-test
shows the check failing on a final DEF without cluster 0 and on one with
every spare moved onto cluster 0.


==========================
ECO 2: strobe hold-off
==========================

ECO 2 is the first metal-only change on the low-power build's routed
database (sign-off level ``iqc_lp_eco2``). In the low-power build a strobe
that comes a few edges after a tone stops starts the next tone while samples
of the stopped tone are still in the loopback channel. The capture unit counts
them as the new tone's first samples, so every capture of that tone is
shifted by the samples in flight and its result is wrong in the last bits.
With the bench's six-cycle channel this happened at frame periods of 2,835 to
2,837 cycles (*Holsworthy-IQC verification*, section Strobe interval).

ECO 2 holds both arming transitions until the front end can return no more
samples of the stopped tone. Nothing else changes: no port, register or
field, strobe to first tone sample stays L_TONE = 12, and a strobe that comes
while no tone is armed is ignored and counted in STROBES_MISSED, as before.
Its RTL, model and bench changes are the patches in ``eco/eco2/``, which make
applies to a copy of the low-power build's sources (``make eco2-copy``).

The arming edge
===============

Edges are counted from *tv*, the first edge at which ``tone_valid`` is 0
after a tone. *Holsworthy-IQC ports and registers* (section Loopback bound)
has the front end return every valid sample of the tone into the ``lb_valid``
pin flop by edge *tv* + D, with D = 14. A strobe whose pin edge is *s* starts
an armed tone at *s*, and the capture unit clears its sample count at *s* + 1,
which drops the sample that the pin flop took at *s*. With a settle time of
at least one cycle (the ports document asks for 20), only samples whose pin
edge is after *s* are counted. A strobe at *s* >= *tv* + D therefore counts
no sample of the stopped tone, and the first edge at which a tone may be
armed is

    *tv* + D = *tv* + 14.

The sequencer arms a deferred third capture when it leaves TONE_DEFER_STOP,
and the next tone one edge after it leaves TONE_STOP, from TONE_IDLE. Both
states wait for ``tone_busy``, its input flop of ``tone_running``, to be 0.
The tone generator takes ``tone_stop`` ten edges before *tv* and holds
``tone_running`` for its drain count, so the count sets both arming edges.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - Low-power build (drain 10)
     - ECO 2 (drain 22)
   * - ``tone_stop`` taken by the tone generator
     - *tv* - 10
     - *tv* - 10
   * - ``tone_running`` is 0 from
     - *tv*
     - *tv* + 12
   * - ``tone_busy`` is 0 from
     - *tv* + 1
     - *tv* + 13
   * - TONE_DEFER_STOP to TONE_DEFER_ARMED
     - *tv* + 2
     - *tv* + 14
   * - TONE_STOP to TONE_IDLE
     - *tv* + 2
     - *tv* + 14
   * - TONE_IDLE to TONE_ARMED (next tone)
     - *tv* + 3
     - *tv* + 15

A drain of *N* edges arms the deferred capture at *tv* + *N* - 8 and the next
tone at *tv* + *N* - 7. The deferred capture is the earlier of the two, so
*N* - 8 >= 14 gives *N* = 22. A strobe at *tv* + 13 after a deferral, or at
*tv* + 14 after any other stop, finds no tone armed. The next tone may also be
armed later for its own reasons (its entry not yet prefetched, its set not yet
read, two results pending), exactly as before.

With the workload case the shortest frame period at which each strobe after
a tone starts the chain's next tone grows by these 12 edges, from 2,835 to
2,847 cycles. The workload's 3,450 cycles are not affected.

The drain count
===============

The drain count was 4 bits with a load of 10, and 22 needs a fifth bit. The
change has to be made from spare cells in metal alone, so we keep the low four
bits and their load and let the new bit ``drain[4]`` reload them once: the
stop loads ``drain[4]`` = 1 and the low bits with 10, the low bits count down
to 0, and on the next edge ``drain[4]`` clears and reloads them with 11, which
count down again. ``tone_running`` is 1 while any of the five bits is set,
that is for 10 + 1 + 11 = 22 edges. A reload of 11 (1011) touches only the
low bits whose reload value is 1, and the low bits keep their load of 10, so
bit 2 is not changed at all.

With *stop* = ``tone_stop`` & (``starting`` | ``running``), *nz* = the OR of
``drain[3:0]`` and *reload* = ``drain[4]`` & !*nz*, the new next-state
functions are:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register or output
     - Next state (low-power build's function where unchanged)
   * - ``drain[0]``, ``drain[1]``, ``drain[3]``
     - the low-power build's function, OR (``rst_n`` & *reload*)
   * - ``drain[2]``
     - unchanged
   * - ``drain[4]`` (new)
     - ``rst_n`` & (*stop* | (``drain[4]`` & *nz*))
   * - ``tone_running``
     - ``starting`` | ``running`` | *nz* | ``drain[4]``

The low-power build's function of low bit *i* is ``rst_n`` & (*stop* ? L\ :sub:`i`
: *nz* & (``drain[3:0]`` - 1)\ :sub:`i`), with L = 1010. These equations are
those of the patched RTL for every value of the inputs, since the reload goes
ahead of the stop in the RTL. The two never meet, because ``drain[4]`` keeps
``tone_running`` at 1, so no tone can start while it is set. The wave clock
gate's enable is ``tone_running``, so the gate stays open for the 12 extra
edges of each tone, 12 of the workload's 3,450 cycles a tone.

The new bit is the one new flip-flop. In the metal-only change it is a spare
flip-flop on an ungated clk_dp leaf, because a leaf behind the wave gate or
the sequencer's context gate would stop with the tone and hold the count. It
is not on a scan chain, so scan does not test it.

Rates, aborts and resets
========================

``tone_running`` also holds the rate change, an abort and the end of a run.

* A rate request that meets a tone's end waits for that tone's result in any
  case. The solver raises ``result_valid`` 163 cycles after ``decision_valid``
  (section Solver), and a tone without a third capture stops on the decision,
  so ``tone_busy`` is 0 again about 25 edges after the decision, long before
  the result. A third capture's result comes later still. The 12 extra edges
  therefore never decide when a change is applied. With no work in hand no
  tone runs, so CTRL.RATE still reaches STATUS.RATE_APPLIED within seven hclk
  cycles (section Rate changes), and the bench still measures 5.
* ABORT stops a running tone and waits for ``tone_busy``, so an aborted run
  can reach DONE up to 12 cycles later than before.
* A reset clears the drain count in one edge, as before.

Verification
============

The model (``model/iqc_model/holdoff.py``) holds D and the arming edges, and
writes them to ``tests/cases/strobe_holdoff.hex`` for the bench. Its case
``holdoff`` has the third case's tones with GUARD_A and GUARD_B at 3,200, so
tones 2 and 5 defer their third capture at either rate. The bench's test
``strobe_interval`` runs that case at rate A and at rate B with every
loopback sample held back by the bench's full stall lag, so that the last
sample of each tone returns at exactly *tv* + D. After each stop it places
the strobe at the arming edge or one edge before it, in turn, and checks
which strobes start a tone, the strobe edge of each tone, STROBES_MISSED and
the results and coefficients against the model. ``make strobe-interval-eco2``
runs it with seeds 1 to 5 together with the workload at frame periods of
2,830 to 2,845 cycles. The bench already has the twelve runs that sign-off
allows, so ``strobe_interval`` is not one of its runs.

==========================
The rectangular derivative
==========================

A second chip places the front end's loopback decimation block east of the
engine rather than in its notch, so the block gets a plain rectangle (level
``iqc_rect``). Its RTL is ECO 3's patched copy (``make eco3-copy``), that is
ECO 2's with the abort sent as a level. It is synthesized afresh, so the
strobe hold-off is ordinary logic and no spare cell is spent on it. Clocks,
modes, constraints, port budgets, uncertainties, the 48.0 mW power goal, the
IR limit and macro budgets, routing layers, the spare-cell rule and every
port-visible latency are the low-power build's. The model and cases are
ECO 2's, and the bench is ECO 2's with ECO 3's abort run. Only the physical
design is new. Its scripts are ``flow/rect/`` and ``flow/rect.mk``, and every
other stage runs the low-power build's scripts.

Outline of the rectangle
========================

The outline is sized by the 54% rule exactly as the L is, from the level's
own netlist. The spare clusters are counted in from the start at their planned
share of 1% of the cell area, since the rectangle carries them from its first
placement. With *m* = 1.08 um of core margin and *W* = 1.4 *H*, the core
(*W* - 2\ *m*)(*H* - 2\ *m*) must hold the core area, which is solved for *H*
and rounded up to two rows, with *W* then rounded to two sites.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Figure (floorplan log of record rect_place_01)
     - Value
   * - Synthesized cells, flops at scan size
     - 6,643.0 um2
   * - Placed cells: x 1.06 for placement, x 1.01 for spares
     - 7,112.0 um2
   * - Macros
     - 10,743.2 um2
   * - Core area at 54%
     - 33,065.2 um2
   * - Die
     - 218.484 x 156.060 um
   * - Die area, goal at most 34,600 um2
     - 34,096.6 um2

The bank band (two rows of 42.12 um) and the results table under it
(46.8 um with its halo) need at least 133.4 um of height, well under the
156.06 um that the area gives, so the area sets the outline.

The outline is frozen at these figures, which ECO 2's netlist gave at the
level's RTL freeze, so that a change of the RTL keeps the die and the pins.
ECO 3's netlist has 6,880.4 um2 of synthesized cells, which fill the frozen
core to 54.4% (floorplan log of record rect_02), inside the floorplan check's
54% +- 2.

Floorplan of the rectangle
==========================

Samples enter on the east edge, are packed and written westward into the
banks, and the 64-bit reads leave the banks southward into the correlator.
The solver, fit and their macros sit along the south edge next to the
coefficient port.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - East strip, 35 um
     - the clock mux and the clk_dp root near the clock pins, the loopback
       registers and the capture's packing, the tone generator and the tone
       engine, and the tone table south of the root
   * - North band
     - the 12 capture banks in two rows of six (set 0 above) against the east
       strip, from x = 55.93 to 182.40 um, with their pins facing three
       channels as in the L
   * - Middle band
     - the correlator, each lane under the bank columns it reads
   * - South band
     - the results table, normal-equation and coefficient macros along the
       south edge, with the solver, fit, AHB slave and coefficient store
   * - West corners
     - no rows (below)

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins, in order
   * - East
     - clk_a, clk_b, hclk, scan_clk and dp_rst_n at the middle, lb_valid and
       lb_data north of them, tdd_strobe, tone_valid and tone_data south of
       them
   * - South
     - AHB-Lite from the west end, then the coefficient read port ending at
       the east strip
   * - West
     - rf_chain, rf_lo_phase and rf_lb_en at 36% of the height, the scan ports
       north of them

The clock pins stand at the middle of the east edge, so the west corners are
about 295 um from them, rectilinear, against 216 um from the L's inner corner
to its outer corners. The floorplan therefore removes the rows of both west
corners wherever a cell would stand more than 250 um from the clock pins
(``clock_sink_reach``), and every row west of the bank band above the band's
lower edge. No cell of any clock can stand there, so no clk_dp sink does.
The rows left cover 15,715 um2, which the placed cells fill to about 45%
(record rect_place_01).

Placement keeps the AHB slave next to the register file and the sequencer it
serves rather than in the southwest corner, which the plan had proposed for
it. The corner is left without rows instead, which keeps it free of clk_dp
sinks whatever placement does.

Clock tree of the rectangle
===========================

The low-power tree was measured at 250.2 ps of insertion and 21.0 ps of skew
at SS, with 36 clock gates, for a longest branch of 216 um (record
lp_spares_01). Of that, 85 ps is the root (the port buffer and the mux's
AO222), which does not grow with length, and 165 ps is the tree. Taking a
third of the tree as wire and repeaters that grow with the branch gives
55 ps over 216 um, or 0.26 ps/um. At the rectangle's 250 um reach the tree
then takes 9 ps more, about 259 ps in all, and 91 ps stays under the 350 ps
limit. Without the row cut the corners at 295 um would have added 20 ps.

The tree trial on the placed design (record rect_tree_01) measured at most
291.2 ps of insertion (func_B, SS) and 15.6 ps of skew, with placement's wire
estimates, against 260.1 ps for the low-power build's tree measured the same
way. The estimate above is therefore about 30 ps short for this tree, whose
latest sinks are the capture unit's read registers in the bank channels
rather than the farthest flops. The trial is still 58.8 ps under the limit,
more than the 30 ps at which clk_dp logic would have had to move, and the
routed tree has 278.4 ps of insertion and 22.7 ps of skew on ECO 3's netlist
(record rect_02).

The clock-phase floor stays 419.1 ps. It is the release's own shortest clk_a
low phase at the clk_dp sinks at SS, and it is held so that no later tree
narrows the phase below that of the signed-off release. It is not half of a
clock period (clk_a's half period is 452.1 ps). The statement's 452 ps pulse
limit applies to clk_dp at the mux output and is checked in the mode-switch
simulation, and sign-off's minimum pulse-width checks apply at the sinks.


=====================
Verification approach
=====================

This specification and a bit-exact reference model come before the RTL. The
model writes stimulus and expected results for each case, and the
self-checking testbench reads them and checks the design at its ports and
registers only. Each run checks the AHB-Lite protocol with assertions and
compares the results entries and coefficients with the model.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it exercises
   * - workload
     - a sustained sweep, which measures the throughput and latency figures
       and gives the activity for power
   * - third
     - tones whose conditioning figure calls for the 45-degree capture
   * - deferred
     - a guard window too short for the third capture, which is then taken
       after the next strobe
   * - modeswitch
     - rate requests at random points under traffic, with the clk_dp pulse
       width checked and the results compared across the switch
   * - resets
     - each reset alone in mid-traffic, both together from a random start
       state, and an access in the first cycle after each reset ends
   * - handshake_resets
     - each reset alone in each cycle of a START handshake and of a bridge
       read and write
   * - coef_update
     - coefficient read bursts stepped across an update, and a datapath reset
       at each write cycle
   * - status
     - STATUS and configuration writes right after START, STARTs refused for
       0, 1 and 7 tones or an empty mask, tone-table writes off the grid,
       back-to-back transfers after a write
   * - tones64
     - 64 tones spread over the whole grid
   * - samefreq_band100
     - a 100 MHz carrier plan at rate B, and 64 entries at one frequency,
       against the diagonal load and the pivot floor
   * - heldclock
     - a rate switch to a clock that is held, the clock-running flag and the
       bridge's ERROR

Besides the testbench, the project's scripts run a scan shift simulation
through all chains, a short four-state simulation in which no control output
is unknown after reset, and the measurements that sign-off does not make
(utilization, skew, insertion delay, SLVT share, strobe-to-tone latency on the
netlist and the clk_dp pulse width).

.. include:: plan/model.rst

.. include:: plan/checks.rst
