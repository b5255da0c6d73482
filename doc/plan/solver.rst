=================
Per-tone solver
=================

``iqc_solver`` (``u_solver``) turns the correlator sums of a tone's two or
three captures into the image-to-tone ratio of each capture, the conditioning
figure, and the separated TX and RX image terms. After slot 1 it tells the
sequencer whether the 45-degree capture is needed, and after the tone's last
slot it hands over the 256-bit results entry. The unit is sequential: one
24x24 shift-and-add multiplier and one restoring divider do all the work, one
operation at a time, because a tone leaves more than a thousand cycles between
two slots' sums.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``corr_valid``, ``corr_slot[1:0]``
     - in
     - one slot's sums are ready (pulse) and which slot they belong to
   * - ``corr_t_re``, ``corr_t_im``, ``corr_i_re``, ``corr_i_im`` [43:0]
     - in
     - tone and image sums, two's complement, sampled with ``corr_valid``
   * - ``new_tone``
     - in
     - pulse, the context now describes the next tone. Drops any work in
       progress
   * - ``chain[1:0]``, ``solve_freq[19:0]``, ``cond_thresh[15:0]``
     - in
     - tone context, read when needed and held by the sequencer from
       ``new_tone`` until ``result_valid``
   * - ``deferred``
     - in
     - the third capture was taken after the next strobe. Read with slot 2's
       ``corr_valid``
   * - ``run_abort``
     - in
     - pulse, drops any work in progress
   * - ``decision_valid``, ``need_third``
     - out
     - pulse after slot 1, and whether slot 2 is needed (held until the next
       decision)
   * - ``result_valid``, ``result_entry[255:0]``
     - out
     - pulse after the tone's last slot. The entry is stable from the pulse
       until the next ``new_tone``

Arithmetic
==========

All quantities are two's complement integers. ``>>>`` is an arithmetic shift
right, which floors, and a division ``//`` floors towards minus infinity.
sat\ *n*\ (x) clamps x to the signed *n*-bit range, and every clamp that
changes a value sets the entry's SAT flag.

For each slot *k* the solver forms 24-bit terms, the tone power and the
image-to-tone ratio:

.. code-block:: text

   T.re = sat24(corr_t_re >>> 16)      T.im = sat24(corr_t_im >>> 16)
   I.re = sat24(corr_i_re >>> 16)      I.im = sat24(corr_i_im >>> 16)
   P_k  = T.re*T.re + T.im*T.im                            (48 bits, unsigned)
   N.re = I.re*T.re - I.im*T.im
   N.im = I.re*T.im + I.im*T.re                            (49 bits, signed)
   rho_k.re = sat24((N.re * 2^23) // P_k)
   rho_k.im = sat24((N.im * 2^23) // P_k)                  (Q1.23)

The ratio is I·T/\|T\|², which is the TX image term seen through the loopback
for a tone at the capture's LO phase. When P_k is 0 both parts of rho_k are 0
and SAT is set. Note that a tone whose sums reach 2^39 clamps T, which happens
above about half amplitude at unity loopback gain, and sets SAT.

After slot 1 the conditioning figure and the decision follow:

.. code-block:: text

   kappa      = min((min(P_0, P_1) * 2^16) // max(P_0, P_1), 0xFFFF)   (Q0.16)
   need_third = kappa < COND_THRESH

kappa is 0 when both powers are 0. The cap at 0xFFFF does not set SAT.

With two captures the terms are

.. code-block:: text

   b_tx = (rho_0 - rho_1) >>> 1        b_rx = (rho_0 + rho_1) >>> 1

per part. With three captures (LO at 0, 90 and 45 degrees) they are

.. code-block:: text

   s.re = rho_0.re - rho_1.re + rho_2.im      t.re = rho_0.re + rho_1.re + rho_2.re
   s.im = rho_0.im - rho_1.im - rho_2.re      t.im = rho_0.im + rho_1.im + rho_2.im
   b_tx.re = sat24((3*s.re - t.im) >>> 3)     b_rx.re = sat24((s.im + 3*t.re) >>> 3)
   b_tx.im = sat24((3*s.im + t.re) >>> 3)     b_rx.im = sat24((3*t.im - s.re) >>> 3)

which is b_tx = (3s + jt)/8 and b_rx = (-js + 3t)/8 for s = rho_0 - rho_1 -
j·rho_2 and t = rho_0 + rho_1 + rho_2, the least-squares solution of
rho_k = b_rx + b_tx·exp(j2θ_k).

The divider computes the unsigned quotient of \|N\|·2^23 by P_k (or of
min·2^16 by max) one bit at a time and applies the sign afterwards. For a
negative N the magnitude is rounded up when the remainder is not 0, which
gives the floor. A quotient that does not fit 25 bits is caught before the
first step and clamped.

Results entry
=============

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [23:0], [47:24]
     - b_tx.re, b_tx.im
   * - [71:48], [95:72]
     - b_rx.re, b_rx.im
   * - [111:96], [127:112]
     - rho_0.re[23:8], rho_0.im[23:8]
   * - [143:128], [159:144]
     - rho_1.re[23:8], rho_1.im[23:8]
   * - [175:160], [191:176]
     - rho_2.re[23:8], rho_2.im[23:8], 0 without a third capture
   * - [207:192]
     - kappa
   * - [208]
     - VALID, always 1
   * - [209]
     - THREE, the third capture was used (``need_third`` of the decision)
   * - [210]
     - DEFERRED, ``deferred`` as read with slot 2, 0 without a third capture
   * - [211]
     - SAT, any clamp in the terms, ratios or image terms of the slots used,
       or a zero tone power
   * - [213:212]
     - ``chain``
   * - [243:224]
     - ``solve_freq``
   * - [223:214], [255:244]
     - 0

The sequencer passes {b_tx.re, b_tx.im} and {b_rx.re, b_rx.im} from the entry
to the fit as ``fit_b_tx`` and ``fit_b_rx``.

Operation and timing
====================

Each ``corr_valid`` starts the slot's work in a fixed order: P_k, then the
decision if the slot is 1, then rho_k.re and rho_k.im, then the terms and the
entry if the slot is the tone's last. A product takes 26 cycles and a division
55, so every latency is a fixed number of cycles, counted from the edge that
samples ``corr_valid`` to the edge that raises the pulse:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Cycles
     - Bound
   * - ``decision_valid`` after slot 1's ``corr_valid``
     - 107
     - 200
   * - ``result_valid`` after slot 1's ``corr_valid``, two captures
     - 270
     - 400
   * - ``result_valid`` after slot 2's ``corr_valid``
     - 270
     - 400

Slots of one tone must arrive in order and at least 270 cycles apart, which the
correlator's 1,024-cycle read of a slot guarantees. Slot 0 sums received
without a following slot 1 produce nothing. ``new_tone`` and ``run_abort``
return the unit to idle and clear the third ratio and the flags, so a tone
that is dropped leaves nothing behind. ``need_third`` keeps its value until the
next decision.
