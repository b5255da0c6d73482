========
Fit unit
========

``iqc_fit`` (``u_fit``) builds each chain's normal equations from the per-tone
TX and RX image terms and, after the chain's last tone, solves them for the
8-tap TX and RX corrector FIRs. The two systems share one matrix, so the unit
factors it once and carries both right-hand sides through the elimination. It
owns the two normal-equation macros (``u_normal_tx`` and ``u_normal_rx``,
``iqc_sram_normal``, each behind its own ``iqc_clock_gate``) and drives the
write side of the coefficient store. One 17x17 multiplier with a 66-bit
accumulator, one restoring divider (``iqc_divider``) and a serial CORDIC
(``iqc_cordic_serial``) do all the arithmetic, one step at a time.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Meaning
   * - ``fit_clear``
     - in
     - pulse, empties the normal equations
   * - ``fit_update``, ``fit_b_tx[47:0]``, ``fit_b_rx[47:0]``,
       ``fit_freq[19:0]``
     - in
     - pulse, adds one tone. The terms are {re[23:0], im[23:0]} in Q1.23,
       sampled with the pulse
   * - ``fit_solve``, ``chain[1:0]``, ``pivot_floor[31:0]``
     - in
     - pulse, solves and writes the chain's taps. Chain and floor are sampled
       with the pulse
   * - ``fit_busy``
     - out
     - 1 from the edge after any of the three pulses until the work is done
   * - ``fit_done``, ``fit_fail``
     - out
     - pulse at the end of a solve, and whether a pivot failed (held until
       the next ``fit_done``)
   * - ``run_abort``
     - in
     - pulse, drops the work in progress (see Abort)
   * - ``lock_req[3:0]``, ``lock_grant[3:0]``
     - out, in
     - coefficient lock of each chain
   * - ``coef_we``, ``coef_waddr[4:0]``, ``coef_wdata_tx[45:0]``,
       ``coef_wdata_rx[45:0]``
     - out
     - one tap of both coefficient files, from flops
   * - ``update_done_toggle``, ``update_chain[1:0]``
     - out
     - changes once per completed coefficient update
   * - ``scan_en``
     - in
     - test enable of the two clock gates

The sequencer sends a pulse only while ``fit_busy`` is 0.

Normal equations
================

Tone *k* with frequency word F_k contributes at the frequencies
w_k = 2π·F_k/2^20. Its basis values are the CORDIC of the tone generator,

.. code-block:: text

   e_d = (c_d, s_d) = cordic((d * inc) mod 2^32),   inc = sext(F) << 12,   d = 0..7

with amplitude 32,000 and e_0 = (32000, 0) exactly. ``iqc_cordic_serial``
runs the same 16 rotations as ``iqc_cordic``, bit for bit, but one a cycle on
one set of adders. An update needs only 8 values, so a second pipelined CORDIC
of 8 stages would sit idle almost all the time. The matrix
G[m][n] = Σ exp(jw_k(m - n)) is Toeplitz, so only its row 0 is accumulated, and
each right-hand side gets one product per tap:

.. code-block:: text

   R[d].re += c_d        R[d].im -= s_d                       R[d] = G[0][d], 32 bits
   B[d].re += (c_d*beta.re - s_d*beta.im + 2^13) >>> 14
   B[d].im += (c_d*beta.im + s_d*beta.re + 2^13) >>> 14     for beta = b_tx and b_rx

Every sum is clamped to 32 bits, which 64 tones of any terms never reach. R is
32,000 times row 0 of G, and B is 2^9·32,000 times Σ exp(jw_k·m)·beta_k with
beta taken as a fraction.

Each word holds re in [63:32] and im in [31:0]. The TX and RX systems share
the matrix, so it is kept once, in the TX macro, and the RX macro holds only
its right-hand side.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0 to 7
     - TX macro: row 0 of the matrix, R[0] to R[7]
   * - 8 to 35
     - TX macro: rows 1 to 7 of the upper triangle, written at the solve.
       Entry (m, n) with m <= n is at 8m - m(m-1)/2 + n - m
   * - 36 to 43
     - each macro: its own right-hand side B[0] to B[7], later y and h
   * - others
     - not used

``fit_clear`` only sets an empty flag. While it is set, the next update reads
zeros in place of the stored words, so no clearing pass is needed. Reset,
``run_abort`` and the end of a solve set the flag too, because the solve works
in place and leaves no usable equations behind. A solve of empty equations
fails at once.

Solve
=====

The solve loads the matrix, factors it as L·D·L^H while it eliminates both
right-hand sides, and substitutes back. All working values are 32-bit words in
the two macros. Only the operands of the step in progress, the pivot, the
threshold and the 66-bit accumulator are in flops.

Load. With N tones, R[0].re = 32,000·N. The load is

.. code-block:: text

   load      = sat32(R[0].re << 10) >>> 8
   A[m][m+n] = (sat32(R[n].re << 10), sat32(R[n].im << 10))     n = 1..7
   A[m][m]   = (sat32(sat32(R[0].re << 10) + load), 0)

so every diagonal entry carries G[0][0]/256 on top of G, at a scale of
2^10·32,000 a tone, and load = 128,000·N. The imaginary part of R[0] is not
used.

Pivot rule. PIVOT_FLOOR is in units of 1/256 of the load:

.. code-block:: text

   threshold = min(ceil(PIVOT_FLOOR * load / 256), 2^31 - 1)     PIVOT_FLOOR unsigned
   pivot d_k fails when d_k <= 0 or d_k < threshold

The reset value of PIVOT_FLOOR is 448, a floor of 1.75 times the load. A floor
on the raw pivot cannot tell a sweep at one frequency from a narrow-band sweep,
because the load itself keeps every pivot of the loaded matrix at or above the
load. What differs is how far the pivots rise above it. With 64 tones at one
frequency the pivots fall to 2.0, 1.5, 1.33 and on to 1.14 times the load, so
the third pivot fails, and 32 tones at each of two frequencies fail too (1.63
at most). A narrow-band sweep within +/-69 bins (the 100 MHz plan at clk_b)
with one tone in each equal part of the band kept its smallest pivot above 3.1
times the load in 360 random sweeps of 8 to 64 tones, and sweeps spread the
same way over the whole band stayed above 5.8 times. Tones picked at random are less safe: the smallest pivot of 2,000
random sets of 8 bins within +/-69 was 1.81 times the load, so a narrow-band
tone table should spread its tones. A failed pivot ends the solve at once.

Elimination. For k = 0 to 7, with the pivot d = A[k][k].re:

.. code-block:: text

   for i = k+1..7:
       u = (sat32((A[k][i].re << 26) // d), sat32((A[k][i].im << 26) // d))   Q5.26
       for j = i..7:
           A[i][j] = mac(A[i][j], conj(u) * A[k][j])     im forced to 0 for j = i
       y[i] = mac(y[i], conj(u) * y[k])                  TX and RX
       A[k][i] = u
   y[k] = (sat32((y[k].re << 30) // d), sat32((y[k].im << 30) // d))   TX and RX

where mac(a, p) = (sat32((a.re·2^26 - p.re) >>> 26), sat32((a.im·2^26 - p.im)
>>> 26)) with the complex product p exact. y starts as B. Row *k* of A[k][j]
is read before it is overwritten by u, because the rows are taken in order.

Back substitution. For i = 6 down to 0, for TX and RX:

.. code-block:: text

   h[i] = (sat32((y[i].re·2^26 - Σ_{j>i} (u[i][j]·h[j]).re) >>> 26),
           sat32((y[i].im·2^26 - Σ_{j>i} (u[i][j]·h[j]).im) >>> 26))

with h[7] = y[7] and u[i][j] the stored A[i][j]. h is 2^29 times the tap.

Taps. The coefficient word is {re[22:0], im[22:0]} of

.. code-block:: text

   tap = (sat23(h.re >>> 7), sat23(h.im >>> 7))       Q1.22

so a tap of 1.0 would read 2^22. The TX taps go to the TX file and the RX taps
to the RX file, at address {chain, m}.

Precision
=========

The model (``iqc_model.fit``) is bit-exact with the RTL. Its tests hold these
tolerances, in taps of Q1.22 (1 LSB = 2^-22):

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Sweep
     - Reference
     - Tolerance
   * - 8 to 64 distinct tones, one drawn from each equal part of +/-511 bins
     - same loaded integer system solved in double precision
     - 16 LSB
   * - the same
     - loaded fit of the same terms with the exact basis exp(jwd)
     - 2^-9 of the largest tap
   * - 8 to 64 distinct tones spread over +/-69 bins
     - same loaded integer system solved in double precision
     - 32 LSB
   * - 64 tones at one frequency word
     - none
     - fails the pivot rule

The largest errors seen over 840 random sweeps were 7.5 LSB, 1.4·2^-10 of the
largest tap and 17 LSB. Against the exact basis the narrow-band fit is off by
up to 2% of its largest tap, because a 16-bit basis value carries about 2^-15
of error and the narrow band amplifies it by the condition number of about
1,500. That is a limit of the basis, not of the solve. The load moves every
solution by about 1/257 towards zero compared with an unloaded fit.

Operation and timing
====================

Every multiply-accumulate is a job on the shared accumulator: the operands are
read from the macros, eight 16x16-bit partial products per complex part are
added into the 66-bit accumulator, and the clamped result is written back.
Latencies, counted from the edge that samples the pulse to the edge that
clears ``fit_busy`` or raises ``fit_done``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Work
     - Cycles
   * - ``fit_clear``
     - 1
   * - ``fit_update``
     - 992, or 872 on empty equations
   * - ``fit_solve``, passing, to the rise of ``lock_req``
     - 12,504
   * - ``fit_solve`` on empty equations, or failing at pivot 0
     - 0, or 80

A solve spends about 5,900 of its cycles in the 88 divisions of 67 cycles each.
A failing pivot ends it one cycle after the check, with ``fit_fail`` = 1, no
lock request and no write. The lock handshake adds the coefficient store's
grant and release times and 11 cycles of its own.

After a good solve the unit raises ``lock_req[chain]``, waits for
``lock_grant[chain]``, writes the 8 taps of both files in 8 consecutive cycles
(taps 0 to 7, the first two edges after the grant is seen), then one edge
after the last write flips ``update_done_toggle`` with ``update_chain`` = chain
and drops the request at the same edge. When the grant has fallen it sends
``fit_done`` with ``fit_fail`` = 0. The request is raised only while the grant
is low.

Abort
-----

``run_abort`` ends an update or a solve at once and leaves the equations
empty. A solve that has already raised its lock request completes the write
and the release instead, because the coefficient store may already have
cleared the chain's valid bit. In both cases ``fit_busy`` falls with no
``fit_done``.
