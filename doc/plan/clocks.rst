=================
Clocks and resets
=================

``iqc_clocks`` (``u_clocks``) makes the two internal clocks and the five reset
signals that the rest of the block uses. It holds the clk_dp mux
(``u_clock_mux``), the hclk test mux (``u_hclk_mux``), three reset
synchronizers and the clock-running detector (``u_clock_monitor``). Besides
the two hand-placed root cells it has 25 flops and a few gates.

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 56

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``clk_a``, ``clk_b``
     - in
     - own
     - source clocks of clk_dp
   * - ``hclk``
     - in
     - own
     - fabric clock
   * - ``scan_clk``
     - in
     - own
     - shift clock, passed when ``test_mode`` is 1
   * - ``test_mode``
     - in
     - static
     - 1 in shift, 0 in the functional modes
   * - ``dp_rst_n``
     - in
     - async
     - datapath reset pin
   * - ``hresetn``
     - in
     - hclk
     - fabric reset pin, asserted and released on hclk
   * - ``rate_applied``
     - in
     - clk_dp
     - the sequencer's applied rate, 1 selects clk_b
   * - ``clk_dp``
     - out
     -
     - datapath clock, the output of ``u_clock_mux/u_root``
   * - ``hclk_int``
     - out
     -
     - fabric clock after the test mux
   * - ``rst_dp_n``
     - out
     - clk_dp
     - ``dp_rst_n``, released on clk_dp
   * - ``rst_h_dp_n``
     - out
     - clk_dp
     - ``hresetn``, released on clk_dp
   * - ``rst_dp_h_n``
     - out
     - hclk_int
     - ``dp_rst_n``, released on ``hclk_int`` (datapath in reset)
   * - ``rst_h_n``
     - out
     - hclk_int
     - ``hresetn`` as it is
   * - ``dp_clk_run``
     - out
     - hclk_int
     - clk_dp has changed within the last 16 hclk cycles (STATUS.DP_CLK_RUN)

clk_dp mux
==========

The mux has one side for each source clock. A side's enable passes through two
flops clocked on the falling edge of its own clock, and the first of them only
loads 1 when the other side's final enable is 0. The root is a single
AO222x2 cell that ORs clk_a AND ``enable_a``, clk_b AND ``enable_b`` and
scan_clk AND ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Register or cell
     - Clock
     - Next value
   * - ``enable_a_first``
     - clk_a falling
     - (NOT ``select_b`` OR NOT ``reset_a_n``) AND NOT ``enable_b`` AND NOT
       ``test_mode``
   * - ``enable_a``
     - clk_a falling
     - ``enable_a_first``
   * - ``enable_b_first``
     - clk_b falling
     - ``select_b`` AND ``reset_b_n`` AND NOT ``enable_a`` AND NOT
       ``test_mode``
   * - ``enable_b``
     - clk_b falling
     - ``enable_b_first``
   * - ``reset_a_first``, ``reset_a_n``
     - clk_a falling
     - the raw mux reset through two flops
   * - ``reset_b_first``, ``reset_b_n``
     - clk_b falling
     - the same on clk_b
   * - ``u_root`` (AO222x2_ASAP7_75t_SL)
     -
     - A1 = clk_a, A2 = ``enable_a``, B1 = clk_b, B2 = ``enable_b``,
       C1 = scan_clk, C2 = ``test_mode``

Two properties give the pulse-width guarantee. An enable changes only just
after a falling edge of its own clock, while that clock is low, so a pulse that
has started is never cut and one that starts is whole. The new side's first
flop waits for the old side's final enable to be 0, so the old clock has
stopped in its low phase before the new one can start. Every clk_dp high or low
phase is therefore at least half a period of clk_a (452.1 ps), and a switch
only stretches one low phase.

The select is ``rate_applied``, a clk_dp register. While clk_a drives clk_dp,
a change of the select is sampled by the clk_a side about half a clk_a period
later. The first flop of each side is the synchronizer for both the select
and the other side's enable. The stretched low phase lasts 2.0 ns to 3.4 ns for
a switch from A to B (two falling edges of clk_b to raise ``enable_b``, then
half a clk_b period) and 1.4 ns to 2.3 ns from B to A. In clk_dp edges this is
two to three cycles of the new clock. The sequencer applies a rate only at an
idle point, so nothing in the datapath notices the pause.

Mux reset
---------

The raw mux reset is ``dp_rst_n`` OR ``hresetn_held``, asserted only while both
resets are. ``hresetn_held`` is ``hresetn`` taken by one ``hclk_int`` flop. The port
already carries the AHB input delay of 1.25 ns, more than the 0.9 ns bound on a
crossing, so the mux and the clk_dp synchronizer take the flop's copy, which
also gives their asynchronous assert a clean edge. It passes through two falling-edge flops on each source clock, in
assertion as well as release, so it can only act while that clock is low. On
the clk_a side it forces the select to A, and on the clk_b side it forces the
B enable off. The mux then reaches "clk_a running" by its normal handshake,
within about 4 falling edges of clk_b and 3 of clk_a, and no pulse is cut. A
reset of one domain alone leaves the mux as it is, so clk_dp keeps running at
the applied rate and the synchronous resets of that domain take effect.

The mux flops have no reset of their own. At power-up they leave X (or a random
state) only until the mux reset has passed both synchronizers, because each
next-value term above is forced by the reset or by an enable that is already 0.

Held clocks
-----------

A switch to a source clock that has no edges leaves clk_dp stopped. The old
side stops normally, and the new side's enable cannot rise without edges of its
own clock. clk_dp runs again as soon as that clock does, at the selected rate.
While clk_dp is stopped, the sequencer cannot change the select, DP_CLK_RUN
falls after 16 hclk cycles and the table bridge answers ERROR.

Asserting both resets recovers such a stop when the held clock is clk_b and its
enable never rose: the clk_a side sees the reset and starts clk_a, because
``enable_b`` is still 0. If a source clock stops while it is the one running,
its enable stays set and clk_dp stays stopped, resets included, until that
clock runs again. At power-up, clk_a and clk_b must both run while both resets
are asserted, for the same reason.

Test mode
---------

With ``test_mode`` = 1 the root passes scan_clk. Both enables are cleared by
their first flops within two falling edges of their clock, so the tester either
runs clk_a and clk_b for two cycles after raising ``test_mode`` or holds them
low during shift. Entering and leaving test mode can cut a pulse, which is
harmless because no functional state matters across it. These flops, like the
reset synchronizers, stay out of the scan chains.

Constraints
-----------

The constraints find the root by its instance path. In func_A they set
``test_mode`` = 0, ``u_clocks/u_clock_mux/u_root/A2`` = 1 and
``u_clocks/u_clock_mux/u_root/B2`` = 0, in func_B the reverse, and in shift
``test_mode`` = 1 with both enable pins at 0. The enable flops then time only
their own crossings. ``select_b`` enters each side from clk_dp and
``enable_a`` and ``enable_b`` cross between the sides. These are two-flop
synchronizers on the falling edge, bounded by a maximum delay of one clk_a
period. The hclk test mux is ``u_clocks/u_hclk_mux/u_root``, an AO22x2 with
A1 = hclk, A2 = NOT ``test_mode``, B1 = scan_clk and B2 = ``test_mode``.

Timing exceptions
-----------------

Every exception is between clocks or from an asynchronous reset port. None
lies inside one clock. The table gives what each one matches on the frozen
netlist, counted by the timer on the final database (endpoints with the
exception taken out, setup side).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Exception
     - Endpoints
     - Reason
   * - Maximum delay of 900 ps and no hold check, clk_a (clk_dp) to hclk
     - 78 in func_A
     - Synchronizer first stages, and the bridge and status registers that
       are loaded only after a synchronized handshake. Mirrored by clk_b in
       func_B.
   * - The same, hclk to clk_a (clk_dp)
     - 181 in func_A
     - Synchronizer first stages and the held bridge words, which are read
       only after the request toggle has crossed.
   * - The same between clk_a and clk_b, and hclk to the idle source
     - 1 or 2 each
     - The clock mux's enable and reset synchronizers
       (``enable_a_first``, ``enable_b_first``, ``reset_a_first``,
       ``reset_b_first``).
   * - Maximum delay of 900 ps and no hold check from ``dp_rst_n``
     - 6
     - Only the reset synchronizers of clk_dp, of the clk_dp-to-hclk reset and
       of the mux take it.
   * - Maximum delay of 900 ps and no hold check, scan_clk to clk_a and clk_b
       in shift
     - 1 each
     - The mux's enable synchronizers, which stay on their source clocks.

The implementation constraints time both rates at once and leave
``scan_en`` free, so they also bound the paths from ``scan_en`` into the
other trees (about 400 endpoints). They once carried a false path from
``hresetn`` to every clock but hclk, written when ``hresetn`` still fed the
clk_dp and mux synchronizers directly. Since ``hresetn`` reaches them through
``hresetn_held``, it matched nothing (its 413 endpoints are all on hclk), and
it was taken out.

The trees
=========

clk_dp is one tree rooted at ``u_clocks/u_clock_mux/u_root/Y``. It reaches
every datapath flop and, through the units' clock gates, every macro clock pin
except the coefficient read ports. The gates are one per capture bank pair and
one per other macro port (tone table, results table, both ports of the two
normal-equation files), and one that serves the write ports of both
coefficient files. The
insertion and skew budget is in *Holsworthy-IQC specification*, section Clock
tree. ``hclk_int`` is a second tree rooted at ``u_clocks/u_hclk_mux/u_root/Y``.
It clocks the AHB slave, the fabric ends of the crossings, the coefficient
store's read side and its two read-port clock gates.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Signal
     - Made by
     - Used by
   * - ``rst_dp_n``
     - ``u_dp_reset`` on clk_dp
     - every clk_dp unit, as ``rst_dp_n`` AND ``rst_h_dp_n``
   * - ``rst_h_dp_n``
     - ``u_h_dp_reset`` on clk_dp
     - the same, and the sequencer separately for its applied rate
   * - ``rst_dp_h_n``
     - ``u_dp_h_reset`` on ``hclk_int``
     - the AHB slave and the coefficient store (datapath in reset)
   * - ``rst_h_n``
     - wire from ``hresetn``
     - every hclk register, as a synchronous reset
   * - mux reset
     - ``dp_rst_n`` OR ``hresetn_held``, two falling-edge flops on each source
     - the clk_dp mux

Each reset synchronizer asserts its output as soon as its input falls and
releases it on the second rising edge of its clock after the input rises. Its
two flops and those of every two-flop synchronizer (``iqc_sync``) are the only
ones that reset asynchronously. Every other register resets synchronously, so a
reset takes effect at the first edge of the register's clock while it is
asserted.

What each reset does
--------------------

``dp_rst_n`` alone asserts ``rst_dp_n`` and ``rst_dp_h_n`` at once. Every clk_dp
register returns to reset at the next clk_dp edge, and the sequencer's one edge
later, because the sequencer registers its combined reset first. The exceptions
are the sequencer's applied-rate register and the clock-running divider, which
need both resets. The fabric side sees the datapath in reset on its next edge.
clk_dp keeps running at the applied rate.

``hresetn`` alone resets every hclk register at the next hclk edge and asserts
``rst_h_dp_n`` one hclk edge later, through ``hresetn_held``, so the clk_dp units reset at their next edge as they do
for ``dp_rst_n``. ``rst_dp_h_n`` stays high, and clk_dp keeps running at the
applied rate.

Both resets together do all of the above. In addition the applied rate clears
to A, the mux is reset, clk_dp runs on clk_a once the handshake has finished,
and the clock-running divider stops.

Minimum lengths
---------------

The minimum lengths are those of *Holsworthy-IQC ports and registers*, section
Resets (``dp_rst_n`` 32 ns, ``hresetn`` 8 hclk cycles). Here is how they cover
this unit and the handshakes. A reset may meet a rate switch, so we allow for
the longest clk_dp pause, 3.4 ns, before the first clk_dp edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step while ``dp_rst_n`` is low
     - Time (ns)
     - Running total
   * - first clk_dp edge, after a switch pause and one clk_b period, which
       clears every clk_dp register outside the sequencer
     - 4.8
     - 4.8
   * - next clk_dp edge, at which the sequencer clears its ends of the done,
       acknowledge, chain and missed-strobe crossings
     - 1.4
     - 6.2
   * - the cleared ends pass the fabric side's two-flop synchronizers
     - 5.0
     - 11.2
   * - the fabric side, in reset since its first edge, holds its end closed for
       one more cycle
     - 2.5
     - 13.7

Twice 13.7 ns is 27.4 ns, which the 32 ns minimum covers. For ``hresetn``, the
fabric side resets at its first edge, ``rst_h_dp_n`` follows one hclk cycle later
(2.5 ns), and it must stay asserted until the clk_dp side has cleared its ends
(4.8 ns, and 1.4 ns more for the sequencer's) and those cleared values have
passed the fabric side's synchronizers (5.0 ns), 13.7 ns in all. Eight hclk
cycles (20 ns) cover it with 6.3 ns to spare. Both resets together also need
the mux handshake to finish while both are asserted, about
4 x 1.356 + 3 x 0.904 = 8.1 ns, and one clk_a edge after it to clear the
applied rate, which the 20 ns of overlap that the two minimums give covers.

Clock-running detector
======================

A 3-bit counter on clk_dp divides it by 8, and its top bit goes through a
two-flop synchronizer on ``hclk_int``. The hclk side notes every change of the
synchronized bit. ``dp_clk_run`` resets to 1 with ``hresetn``, is set by each
change and falls after 16 hclk cycles (40 ns) without one. The bit changes
every 4 clk_dp cycles, at most 5.4 ns apart at clk_b, or 8.8 ns across a rate
switch, so a running clk_dp never lets ``dp_clk_run`` fall. The counter is
reset only when both resets are asserted, so ``dp_clk_run`` also falls when
both resets last longer than 40 ns.
