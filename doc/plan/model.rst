=========================
Reference model and cases
=========================

The reference model is the Python package ``model/iqc_model``. It gives, to the
bit, what a calibration run leaves in the results table, the coefficient store
and STATUS. The CORDIC, tone, correlator, solver and fit modules follow the
arithmetic of their units' sections. The engine (``engine.py``) runs them in the
sequencer's order, ``channel.py`` is the loopback channel that the testbench
applies between the tone pins and the loopback pins, and ``registers.py`` holds
the register rules that the testbench's expectations are read from (reset
values, START refusals, the tone-table write rule, ERROR responses).
``model/gen_cases.py`` writes the cases in ``tests/cases/``.

Engine
======

For each chain in CHAIN_MASK, lowest first, the engine starts an empty fit and
takes tones 0 to TONE_COUNT - 1. For each tone it

#. generates the tone's 1,024-sample period,
#. passes the period through the chain's channel at LO 0 and 90 degrees and
   takes the correlator sums of each capture,
#. takes the solver's conditioning figure and decision,
#. when a third capture is needed, decides the deferral and takes the
   45-degree capture,
#. forms the results entry and adds the entry's TX and RX terms to the fit.

After the chain's last tone the fit solves with PIVOT_FLOOR. The expected end
state of a run is the results table of the last chain in the mask, the
coefficients of every chain whose fit passed, the fit-fail bits, and the
numbers of third captures and of deferrals in the last chain.

The model has no cycle timing. Every tone lies on the 1,024-sample grid and the
LO phase is constant during a capture, so the loopback stream is periodic in
*v* and the sums do not depend on where a capture starts. The engine takes
each capture from *v* = 0 and stops if a capture from *v* = 357 gives other
sums.

Deferral
--------

The fits rule of the sequencer section needs *e1* - *s*. The model takes the
nominal schedule of the sequencer's worked example:

.. code-block:: text

   e1 - s = LB_DELAY + 2*(SETTLE + 1024) - 8 = 2*(SETTLE + 1024) - 2
   deferred = need_third and (e1 - s) + 1280 + SETTLE + 1024 > GUARD

The loopback delay (6 cycles) and the strobe-to-tone latency (12) are hidden
inside SETTLE, since the first loopback sample reaches its pin flop 19 edges
after *s*. The sequencer's own count may differ by a few cycles, so every case
keeps GUARD at least 256 cycles from the deferral boundary and at least 256
cycles beyond *e1*, at both rates. The generator stops on a case that does not.

Rate switches
-------------

A rate switch restarts the run from its first chain and first tone with empty
normal equations. The rate enters the results only through SETTLE and GUARD in
the deferral, so a run in which no tone takes a third capture ends in the same
state whatever switches it went through. The generator checks this for the
modeswitch case by running it at both rates.

Loopback channel
================

Each chain and tone index has seven Q1.15 integers: btx, brx (complex) and the
gains g0, g90 and g45. A tone sample *x* on the tone pins while the LO phase is
θ becomes

.. code-block:: text

   y.re = x.re + ((btx.re*x.re + btx.im*x.im) >>> 15)
   y.im = x.im + ((btx.im*x.re - btx.re*x.im) >>> 15)
   z    = y                                               θ = 0
   z    = (-y.im, y.re)                                   θ = 90
   z    = (((y.re - y.im)*23170) >>> 15,
           ((y.re + y.im)*23170) >>> 15)                  θ = 45
   w    = z + brx·conj(z), as for y
   out  = (sat16((w.re*gθ) >>> 15), sat16((w.im*gθ) >>> 15))

in exact integers. The sample reaches ``lb_data`` 6 cycles after it left
``tone_data``, and the *v*-th valid loopback sample after a strobe is tone
sample *n* = *v* through the channel.

This gives rho_θ = brx + btx·exp(j2θ) to first order, so
the solver's b_tx and b_rx are btx and brx scaled to Q1.23. The generator draws,
for each chain, an 8-tap complex TX FIR and an 8-tap RX FIR whose responses lie
between -45 and -30 dBc over the case's band, and sets btx and brx of each tone
to those responses at the tone's frequency. The fit should then return the
FIRs. All three gains are 14,746 (0.45), which keeps a tone of amplitude 255
below the level where the solver's 24-bit tone terms clamp.

Cases
=====

Every case has a full table of 64 valid tone entries and channel integers for
all four chains, so any tone count and mask can be run from it. Only the first
TONE_COUNT entries and the chains in the mask are expected. Tones are on
distinct bins within the case's band unless stated, with amplitudes 128 to
255. Rate A cases use bins within +/-185 (400 MHz at 1,105.92 MHz), and
band100 uses +/-69 (100 MHz at 737.28 MHz). Every case writes PIVOT_FLOOR =
448, the fit's floor of 1.75 times the load. At the register's reset value of
16 no pivot of a loaded matrix fails, so samefreq would pass.

.. list-table::
   :header-rows: 1
   :widths: 14 9 8 6 33 30

   * - Case
     - Mask
     - Tones
     - Rate
     - Settings other than reset values
     - Expected
   * - workload
     - 0x5
     - 16
     - A
     -
     - no fit failure, third capture or deferral
   * - third
     - 0x2
     - 8
     - A
     - g90 = g0/4 on tones 2 and 5 (kappa about 0x1000)
     - 2 third captures, none deferred
   * - deferred
     - 0x2
     - 8
     - A
     - as third, GUARD_A = 3,200
     - 2 third captures, both deferred
   * - modeswitch
     - 0x3
     - 8
     - A
     - SETTLE_A = 64, SETTLE_B = 48, rate requests from the testbench
     - no fit failure, third capture or deferral
   * - tones64
     - 0x8
     - 64
     - A
     - bins over the whole grid, -511 to 511
     - no fit failure, third capture or deferral
   * - samefreq
     - 0x1
     - 64
     - A
     - every entry at F = 37·1,024
     - fit-fail bits 0x1, no coefficients for chain 0
   * - band100
     - 0x4
     - 16
     - B
     - bins within +/-69
     - no fit failure, third capture or deferral
   * - minimal
     - 0x1
     - 8
     - A
     -
     - no fit failure, third capture or deferral

Case files
----------

All files are ``$readmemh`` text with one hexadecimal value a line and no
comments.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - File
     - Lines
     - Line contents
   * - ``cordic_grid.hex``
     - 1,024
     - {cos[15:0], sin[15:0]} of CORDIC(*i* << 22). Tone sample *n* of bin
       *k* and amplitude A is (cos·A >>> 8, sin·A >>> 8) of line
       (*n*·*k*) mod 1,024
   * - ``params.hex``
     - 16
     - TONE_COUNT, CHAIN_MASK, SETTLE_A, SETTLE_B, GUARD_A, GUARD_B,
       COND_THRESH, PIVOT_FLOOR, rate (0 or 1), expected fit-fail bits,
       expected third captures and deferrals in the last chain, then 4 zeros
   * - ``tones.hex``
     - 64
     - tone table image, {A[7:0], F[19:0]}
   * - ``channel.hex``
     - 256
     - line chain·64 + tone: {btx.re, btx.im, brx.re, brx.im, g0, g90, g45},
       16 bits each
   * - ``results.hex``
     - 64
     - expected results entry (256 bits), 0 beyond TONE_COUNT
   * - ``coef.hex``
     - 32
     - line chain·8 + tap: {tx[45:0], rx[45:0]}, 0 for a chain not in the mask
       or whose fit fails
   * - ``notes.txt``
     -
     - what the case exercises and its expected flags

``cordic_grid.hex`` sits in ``tests/cases/`` itself, and each case has its own
folder.

Model tests
===========

``model/tests/test_engine.py`` runs every case through the engine and checks
the following. The channel's tolerance is per part, the others are magnitudes
of a complex difference.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Tolerance
   * - channel against a floating-point channel, random inputs and
       integers, each LO phase
     - 6 LSB
   * - fit taps of every chain against a floating loaded least-squares fit
       of the same terms
     - 256 LSB of the Q1.22 tap (2^-14)
   * - the fit fails exactly where a floating factorization of the loaded
       matrix has a pivot below 1.75 times the load
     - exact
   * - workload and band100: fitted FIR response against the true FIR at
       the tones / over the tones' span, and each tap
     - 10^-3 / 5·10^-3, and 10^-2
   * - committed case files against a fresh run of the generator
     - exact

The same file checks the flags of the third and deferred entries, the guard
margin check, and the tone-table and START rules of ``registers.py``.

ECO 1
=====

ECO 1's copy of the model (``eco/eco1/model.patch``) adds ``rates.py``, the
tone engine at the level of events: arming, strobes, rate requests, the drop
of an armed tone, a withdrawal, a deferred third capture and each reset alone,
as section Rate changes gives them. The generator then also writes
``tests/cases/rate_requests.hex``, the expected outcome of each kind of request
that the testbench makes, and ``results_other.hex`` for each case, its results
table at the other rate with the DEFERRED flags. ``model/tests/test_rates.py``
holds the engine to the specification's statements and to the bound on
RATE_APPLIED.
