==========
Correlator
==========

``iqc_correlator`` (``u_correlator``) measures each captured slot at the tone
frequency and at its image. It takes the descriptor of a completed slot from
the capture unit, reads the slot's 512 words back through the capture unit's
read channel, and multiplies every sample by a reference that it regenerates
from the sample's index with its own NCO and CORDIC. Four 44-bit accumulators
per lane give the tone and image sums, which go to the solver. When the slot's
last word is in, the correlator tells the sequencer that the slot is read, and
reports how long the reads took.

The parameter ``LANES`` is 1 or 2. One lane takes one sample a cycle, so a
slot is read in 1,024 cycles, the rate at which the capture unit fills slots.
Two lanes take a whole word a cycle and read a slot in 512 cycles.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``corr_req_valid``, ``corr_req_ready``
     - in, out
     - descriptor handshake with the capture unit
   * - ``corr_req_set``, ``corr_req_slot[1:0]``, ``corr_req_v_start[9:0]``,
       ``corr_req_freq[19:0]``
     - in
     - the slot, its first sample index *v_start* mod 1,024 and the tone's F
   * - ``rd_valid``, ``rd_set``, ``rd_slot[1:0]``, ``rd_word[8:0]``
     - out
     - read request, from flops
   * - ``rd_data[63:0]``, ``rd_data_valid``
     - in
     - read word, two cycles after the request
   * - ``corr_valid``
     - out
     - one-cycle pulse, the sums of a slot are ready
   * - ``corr_slot[1:0]``, ``corr_t_re[43:0]``, ``corr_t_im[43:0]``,
       ``corr_i_re[43:0]``, ``corr_i_im[43:0]``
     - out
     - the slot and its tone and image sums, signed
   * - ``slot_read_done``
     - out
     - one-cycle pulse, the slot's last word has been read
   * - ``slot_read_set``, ``slot_read_slot[1:0]``, ``slot_span[15:0]``
     - out
     - the slot that was read and its read-issue span
   * - ``run_abort``
     - in
     - one-cycle pulse from the sequencer, drops the slot in progress

The sequencer's convention holds here too: a signal at edge *e* is valid
between *e* and *e* + 1 and is acted on at *e* + 1. ``rst_n`` is ``rst_dp_n``
AND ``rst_h_dp_n`` and resets the control flops, the accumulators and every
output synchronously. The read word, the CORDIC's data and the product and sum
registers have no reset.

Sums
====

A slot holds 1,024 samples *x*\ :sub:`j` = *x*\ :sub:`re` + j *x*\ :sub:`im`,
*j* = 0 to 1,023, where sample *j* has index *v* = *v_start* + *j*. With
inc = sign_extend(F) << 12 as in the tone generator, the reference of sample
*j* is

* (*c*\ :sub:`j`, *s*\ :sub:`j`) = CORDIC(((*v_start* mod 1,024) + *j*) x inc
  mod 2\ :sup:`32`)

with the CORDIC defined in the tone generator's section. For every sample the
correlator forms the four 16 x 16 products and adds them into the sums:

* P1 = *x*\ :sub:`re` *c*, P2 = *x*\ :sub:`im` *s*, P3 = *x*\ :sub:`im` *c*,
  P4 = *x*\ :sub:`re` *s*
* T_re += P1 + P2, T_im += P3 - P4 (the tone, *x* conj(*e*))
* I_re += P1 - P2, I_im += P3 + P4 (the image, *x* *e*)

The sums start at 0 for every slot and are exact. Their magnitude stays below
1,024 x 2 x 32,768 x 32,001, which is less than 2\ :sup:`41`, so the 44-bit
accumulators never wrap.

The correlator is given *v_start* mod 1,024 only. For an F that is a multiple
of 1,024, which the tone table's write rule enforces, inc is a multiple of
2\ :sup:`22`, so the reference depends on *v* mod 1,024 alone and equals the
reference of the true index. The tone then repeats every 1,024 samples, and
with the LO phase held the loopback stream does too. A capture that starts
anywhere in that stream holds one whole period, each sample matched with the
reference of its own index, so its sums do not depend on *v_start*. The bench
and the reference model rely on this, and the reference model's tests check it
for several bins and start indices.

Operation
=========

The capture unit's three-entry descriptor queue is the queue of completed
slots. The correlator holds one descriptor at a time, and ``corr_req_ready`` is
1 only while it is idle, out of reset and not aborting. With *a* as the edge
that takes a descriptor and *g* = *a* + 11:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Action
   * - *a*
     - the set, slot, *v_start* and F are registered
   * - *a* + 1 to *a* + 10
     - the start phase (*v_start* x F) mod 2\ :sup:`20` is formed by shift
       and add, one bit of *v_start* an edge, most significant bit first
   * - *g*
     - lane *l*'s NCO loads the start phase plus *l* x F, the accumulators
       clear
   * - *g* + *k*
     - each lane's NCO holds the phase of its sample *k*, stepping by
       ``LANES`` x F
   * - *g* + 5 + R *w*
     - the request for word *w* is on ``rd_*``, R = 2 at one lane and 1 at
       two
   * - *g* + 8 + R *w*
     - word *w* is in the input register
   * - *g* + *k* + 8
     - the lane's CORDIC holds the reference of its sample *k*
   * - *g* + *k* + 9, + 10, + 11
     - partial products, sums, accumulation of sample *k*
   * - *g* + 8 + 511 R
     - ``slot_read_done`` with the set, the slot and ``slot_span``
   * - *g* + 1,034 (one lane), *g* + 523 (two lanes)
     - ``corr_valid`` with the slot and the sums

At one lane, word *w* holds samples 2\ *w* in bits [63:32] and 2\ *w* + 1 in
bits [31:0], and the lane takes the high sample in the cycle after the word
arrives and the low one in the next. At two lanes, lane 0 takes the high sample
and lane 1 the low one, so lane *l*'s sample *k* is slot sample 2\ *k* + *l*,
and a last stage adds the two lanes' accumulators into the output registers.
The sums and ``corr_slot`` stay on the outputs until the next slot clears
them, at least 11 cycles after ``corr_valid``. The next descriptor can be taken
at the edge after ``corr_valid``, so one slot takes 1,046 cycles at one lane
and 535 at two.

The read requests follow one another without a gap, so ``slot_span``, the
cycles from the first request to the last plus one read interval R, is 1,024 at
one lane and 512 at two. The sequencer sums it over a tone's slots into
set_read_cycles (2,048 or 3,072 at one lane). ``slot_span`` is loaded at the
last request and is held until the next slot's last request.

From the edge that raises ``capture_done``, at which the capture unit offers
the descriptor, ``corr_valid`` follows after 1,046 cycles at one lane when the
correlator is idle. This is the correlator's share of result_latency_cycles.
Slots complete at least 1,024 + SETTLE cycles apart. With a settle time below
22 cycles a descriptor may wait in the capture unit's queue for a few cycles,
and the queue never holds more than one.

A slot is only read after it is complete and only refilled after the set has
been released, so reads never meet writes in a bank.

Abort
-----

``run_abort`` at edge *e* ends the slot in progress at *e* + 1. No read request
is loaded at *e* + 1 or later, and neither ``corr_valid`` nor
``slot_read_done`` follows for that slot. Data of requests already made comes
back and is ignored, and a descriptor offered with ``run_abort`` is not taken.
The next slot clears the accumulators at its own *g*, 12 or more edges after
the abort, by which time the CORDIC and the product and sum stages have
drained.

Timing and size
===============

Every path starts and ends at a flop of the unit, apart from ``rd_data`` and
``rd_data_valid``, which come from the capture unit's read registers and go
straight into the input register, so the 64-bit bus has a whole cycle to turn
the corner of the L. The NCOs and the start-phase step add two registered
20-bit operands, and the 44-bit accumulators add a registered sum to their own
value, so each closes in one cycle with a fast adder. The CORDIC's stages are
those of the tone generator. A whole 16 x 16 product in one stage needed
about 800 ps at the slow corner, so we split the reference into a signed high
byte and an unsigned low byte. The product stage holds eight 16 x 8 partial
products, and the sum stage adds four of them into each 33-bit sum. At two
lanes the lane sum is one more 44-bit addition of registered operands.

Synthesis of the unit alone at the slow corner (SS, RVT and LVT cells, 904.2 ps
clock, 27 ps uncertainty) gave the figures below. Both lane counts also met a
760 ps clock, which leaves room for the skew and OCV that a unit synthesis does
not see.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - LANES
     - Cells
     - Flops
     - At a 760 ps clock
   * - 1
     - 9,996
     - 1,130
     - met, 11,619 cells
   * - 2
     - 20,004
     - 2,244
     - met, 23,461 cells

The plan allowed 20,000 cells at one lane. One lane needs about half of that,
and it is not padded. Two lanes come to about the planned figure, and the block
uses two.
