==============
Tone generator
==============

``iqc_tone_gen`` (``u_tone_gen``) sends the calibration tone to the
tone-injection pins. A 32-bit NCO gives the phase of each sample, the CORDIC
``iqc_cordic`` turns it into cosine and sine, and the two are scaled by the
tone's amplitude and registered at the pins. The first sample leaves a fixed
number of cycles after the strobe, because the front end aligns its capture
window to it. The same CORDIC module gives the correlator its reference and the
fit its basis values, so its arithmetic is specified here once, to the bit.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``tone_start``
     - in
     - one-cycle pulse from the sequencer at edge *s*, decoded from the
       strobe flops
   * - ``tone_freq[19:0]``
     - in
     - frequency word F, signed
   * - ``tone_amp[7:0]``
     - in
     - amplitude A, unsigned
   * - ``tone_stop``
     - in
     - one-cycle pulse, ends the tone
   * - ``tone_data[31:0]``, ``tone_valid``
     - out
     - the pin flops, I in [31:16] and Q in [15:0]
   * - ``tone_running``
     - out
     - a tone is starting, running or still draining from the pipeline

The convention of the sequencer holds: a signal at edge *e* is valid between
*e* and *e* + 1, and the tone generator acts on it at *e* + 1. ``tone_freq`` and
``tone_amp`` are not registered here. They are read from the edge after
``tone_start`` until ``tone_running`` falls, and the sequencer holds them for
that time. ``rst_n`` resets the control flops and the pin flops synchronously.
The CORDIC's data registers and the scaling registers have no reset.

CORDIC
======

``iqc_cordic`` is a rotation-mode CORDIC of 16 iterations. Its input is a
32-bit phase *p*, in which 2\ :sup:`32` is one turn, and its outputs are
``cos`` and ``sin``, 16-bit signed, at an amplitude of about 32,000. All
arithmetic is on two's-complement integers, and ``>>>`` is an arithmetic right
shift, which rounds toward minus infinity.

Phase bits [7:0] are not used. The remaining 24 bits *t* = *p*\ [31:8] are
folded into a quadrant and a residual angle in [-45, 45) degrees:

* quadrant *q* = (*t*\ [23:22] + *t*\ [21]) mod 4
* residual *z*\ :sub:`0` = *t*\ [21:0] read as a 22-bit signed number, in
  units of 2\ :sup:`-24` turn

The quadrant selects the start vector, so the outputs need no negation
afterwards. X_INIT = 310,914 is round(32,000 x 16 / K) with the CORDIC gain
K = 1.6467602578654548 of 16 iterations.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - *q*
     - *x*\ :sub:`0`
     - *y*\ :sub:`0`
   * - 0
     - X_INIT
     - 0
   * - 1
     - 0
     - X_INIT
   * - 2
     - -X_INIT
     - 0
   * - 3
     - 0
     - -X_INIT

Iteration *i*, for *i* = 0 to 15, rotates toward the residual angle:

* *d* = +1 if *z*\ :sub:`i` >= 0, else -1
* *x*\ :sub:`i+1` = *x*\ :sub:`i` - *d* (*y*\ :sub:`i` >>> *i*)
* *y*\ :sub:`i+1` = *y*\ :sub:`i` + *d* (*x*\ :sub:`i` >>> *i*)
* *z*\ :sub:`i+1` = *z*\ :sub:`i` - *d* *a*\ :sub:`i`

The angles *a*\ :sub:`i` are round(atan(2\ :sup:`-i`) / 2 pi x 2\ :sup:`24`):

.. list-table::
   :header-rows: 1
   :widths: 10 23 10 23 10 24

   * - *i*
     - *a*\ :sub:`i`
     - *i*
     - *a*\ :sub:`i`
     - *i*
     - *a*\ :sub:`i`
   * - 0
     - 2,097,152
     - 6
     - 41,718
     - 12
     - 652
   * - 1
     - 1,238,021
     - 7
     - 20,860
     - 13
     - 326
   * - 2
     - 654,136
     - 8
     - 10,430
     - 14
     - 163
   * - 3
     - 332,050
     - 9
     - 5,215
     - 15
     - 81
   * - 4
     - 166,669
     - 10
     - 2,608
     -
     -
   * - 5
     - 83,416
     - 11
     - 1,304
     -
     -

*x* and *y* are 20 bits wide and *z* is 22 bits wide, signed, and no input
overflows them. The outputs keep 4 guard bits off with rounding half up:

* ``cos`` = (*x*\ :sub:`16` + 8) >>> 4
* ``sin`` = (*y*\ :sub:`16` + 8) >>> 4

Both lie in [-32,001, 32,001]. Against 32,000 cos(2 pi *p* / 2\ :sup:`32`) and
32,000 sin(2 pi *p* / 2\ :sup:`32`) the error is below 1.9 LSB for every
input. The model reaches 1.84 LSB at worst over all 2\ :sup:`24` inputs. The
reference model's ``cordic()`` is this definition, and the RTL matches it bit
for bit.

Pipeline
--------

The CORDIC takes one phase a cycle and never stalls. ``in_valid`` travels with
the data. A phase sampled at edge *t* gives its result in the output registers
after edge *t* + 7, so the latency is 8 register stages.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Stage
     - Loaded at
     - Work
   * - 1
     - *t*
     - fold and iterations 0 to 2
   * - 2 to 7
     - *t* + 1 to *t* + 6
     - two iterations each (3 and 4, up to 13 and 14)
   * - 8
     - *t* + 7
     - iteration 15 and rounding, the output registers

Iterations 0 and 1 cost no adders in the RTL. The start vector is a constant
per quadrant, and *z*\ :sub:`1` differs from *z*\ :sub:`0` only in bit 21, so
stage 1 holds one 22-bit angle addition ahead of iteration 2. A middle stage
is the longest path: the angle addition of its first iteration (22 bits) gives
the sign that steers the second iteration's *x* and *y* additions (20 bits),
two carry chains in series. The last stage adds only the small term
*y* >>> 15 and the rounding constant. The last pair stage keeps only the sign
of the angle, which is all that iteration 15 needs.

Tone
====

The NCO phase of sample *n* is *p*\ :sub:`n` = *n* x inc mod 2\ :sup:`32` with
inc = sign_extend(F) << 12, and *n* = 0 is the first sample after the strobe.
inc leaves phase bits [11:0] at zero, so the accumulator keeps bits [31:12]
only and adds F to them, modulo 2\ :sup:`20`. The sample on the pins is

* I = (``cos`` x A) >>> 8, Q = (``sin`` x A) >>> 8
* ``tone_data`` = {I[15:0], Q[15:0]}

with ``cos`` and ``sin`` the CORDIC's outputs for *p*\ :sub:`n`. A tone whose F
is a multiple of 1,024 repeats exactly every 1,024 samples. At A = 255 the peak
is 31,875.

Start
-----

Edge *s* is the edge at which the strobe's pin flop first holds 1. The
sequencer raises ``tone_start`` at *s*, and the first sample is on the pins
after edge *s* + 12, so L_TONE = 12.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Action
   * - *s*
     - the sequencer's strobe flops and armed flop give ``tone_start``
   * - *s* + 1
     - the start flop takes ``tone_start`` if ``tone_running`` is 0
   * - *s* + 2
     - the phase register loads 0 and the NCO runs
   * - *s* + 3
     - CORDIC stage 1 takes *p*\ :sub:`0`
   * - *s* + 10
     - the CORDIC's output registers hold sample 0
   * - *s* + 11
     - the scaling registers hold I and Q of sample 0
   * - *s* + 12
     - the pin flops hold sample 0 and ``tone_valid`` is 1
   * - *s* + 12 + *n*
     - the pin flops hold sample *n*

The NCO then adds F at every edge, and ``tone_valid`` stays 1 without gaps
until the tone stops. ``tone_running`` is 1 from *s* + 1. A ``tone_start``
while ``tone_running`` is 1 is ignored, so a tone can only start on an empty
pipeline, and every tone has the same latency.

Stop
----

``tone_stop`` at edge *u* stops the NCO at *u* + 1: the phase loaded at *u* is
the last one to enter the CORDIC. That sample is on the pins after edge
*u* + 10, and after edge *u* + 11 ``tone_valid`` is 0 and ``tone_data`` is 0. A
tone started at *s* and stopped at *u* therefore sends *u* - *s* - 1 samples.
``tone_running`` falls at the same edge as ``tone_valid``, *u* + 11.

``tone_stop`` takes effect only while a tone is starting or running, and it
wins over the start flop: a stop at *s* + 1 leaves the tone with no samples,
and ``tone_running`` still falls at *s* + 12. The sequencer sends ``tone_stop``
on an abort too, because the tone generator has no abort input.

While ``tone_valid`` is 0, ``tone_data`` is 0. After reset ``tone_valid``,
``tone_data`` and ``tone_running`` are 0, and a ``tone_start`` in the first
cycle after reset is taken normally.

Timing and size
===============

Every path in the unit starts and ends at a flop inside it, except the reads of
``tone_freq`` and ``tone_amp``, which come from the sequencer's flops. The NCO
adds two registered 20-bit operands and closes in one cycle. The longest logic
is in the CORDIC's middle stages, two 20- to 22-bit carry chains in series. The
scaling stage is a 16 x 8 signed-by-unsigned multiply into a register, and the
pin flops have only the zeroing gate in front of them, so they can sit at the
notch edge with a full cycle for the wire from the scaling registers.

Synthesis of the unit alone at the slow corner (SS, RVT and LVT cells) met a
904.2 ps clock with 27 ps uncertainty at 5,070 cells, 524 of them flops, of
which the CORDIC is 4,253 cells. The unit also met a 760 ps clock (5,960 cells)
and the CORDIC alone a 720 ps clock (4,877 cells), which leaves room for the
clock skew and OCV that a unit synthesis does not see. The plan allows 7,000
cells.
