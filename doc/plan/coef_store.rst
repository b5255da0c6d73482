=================
Coefficient store
=================

``iqc_coef_store`` (``u_coef_store``) holds the corrector taps of the four
chains in two 32x46 two-port register files, one for TX and one for RX. The fit
writes them on clk_dp, and the chains' correctors read them on ``hclk_int``
through the coefficient read port. A per-chain lock keeps the two sides apart,
and a per-chain valid bit on the fabric side says whether the chain's taps form
a complete set. Both files use the address {chain[1:0], tap[2:0]} and are always
accessed together.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``lock_req[3:0]``
     - in
     - clk_dp
     - the fit asks to update a chain (level, from a flop)
   * - ``lock_grant[3:0]``
     - out
     - clk_dp
     - the chain may be written, synchronized from the fabric side
   * - ``coef_we``, ``coef_waddr[4:0]``, ``coef_wdata_tx[45:0]``,
       ``coef_wdata_rx[45:0]``
     - in
     - clk_dp
     - one tap of both files, written at the next clk_dp edge
   * - ``update_done_toggle``, ``update_chain[1:0]``
     - in
     - clk_dp
     - the toggle changes once per completed update, ``update_chain`` is
       stable around it
   * - ``coef_rd_en``, ``coef_rd_addr[4:0]``
     - in
     - hclk
     - read request pins, registered at the pin
   * - ``coef_rd_tx[45:0]``, ``coef_rd_rx[45:0]``, ``coef_rd_valid``
     - out
     - hclk
     - read result, from flops
   * - ``coef_ready[3:0]``
     - out
     - hclk
     - the chain can be read, from flops
   * - ``clear_valid``
     - in
     - hclk
     - one-cycle pulse from the AHB slave when the applied rate changes
   * - ``coef_valid[3:0]``
     - out
     - hclk
     - the valid bits, for the COEF_VALID register

The write side uses ``clk`` (clk_dp) with ``rst_n`` (``rst_dp_n`` AND
``rst_h_dp_n``). The fabric side uses ``hclk`` (``hclk_int``) with ``hrst_n``
(``hresetn``) and ``dp_reset_h_n`` (``rst_dp_h_n``). One clock gate on clk_dp
serves both write ports and is enabled by ``coef_we``. One on ``hclk_int``
serves both read ports and is enabled only in a cycle that reads.

Read port
=========

A read passes three hclk edges.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - *n*
     - the pin flops load ``coef_rd_en`` and ``coef_rd_addr``
   * - *n* + 1
     - both files read the address if ``coef_rd_en`` was 1 and
       ``coef_ready`` of the address's chain is 1 in the cycle before this edge
   * - *n* + 2
     - ``coef_rd_valid`` = 1 with both words, or ``coef_rd_valid`` = 0 with
       zero data when no read took place at *n* + 1

A request every cycle gives a word every cycle. ``coef_ready[c]`` is a flop that
holds the valid bit of chain *c* AND no lock pending for *c* AND the datapath
not in reset, each as it was in the previous cycle. The read decision at *n* + 1
uses the value of ``coef_ready`` that a corrector sees on the pins in the cycle
before it, so a corrector that issues a read while it sees ``coef_ready[c]`` = 1
at the pin edge *n* + 1 gets a valid word.

Update lock
===========

The fabric side keeps a small state for each chain.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - State
     - ``coef_ready``
     - Leaves when
   * - IDLE
     - valid bit
     - the synchronized request is seen, to DRAIN
   * - DRAIN
     - 0
     - after 2 cycles, to GRANT, clearing the valid bit and raising the grant
   * - GRANT
     - 0
     - the update-done toggle changes with ``update_chain`` = *c*, to
       CLOSING, setting the valid bit and dropping the grant. Or the
       synchronized request has been low for 2 cycles without it, to IDLE
       with the grant dropped and the valid bit left 0
   * - CLOSING
     - valid bit
     - the synchronized request is low, to IDLE

The fit keeps to three rules, which the lock relies on:

* it raises ``lock_req[c]`` only while it sees ``lock_grant[c]`` low, and it
  writes chain *c* only while it sees ``lock_grant[c]`` high,
* it changes ``update_done_toggle``, with ``update_chain`` = *c* already set, no
  later than the edge at which ``lock_req[c]`` falls and after the edge that
  writes the last tap,
* it keeps ``coef_we`` and the data in flops, so the write lands at the next
  clk_dp edge.

The 2-cycle wait in DRAIN covers the reads in flight. The last read that can
still reach the files is the one at the edge where DRAIN starts, and its data
is in the output flops before the grant is raised. The first write comes two or
three clk_dp edges after the grant, when the grant has crossed. In the other
direction the valid bit is set two or three hclk edges after the toggle changes,
and the first read of the new taps is at least one edge after that. So the two
ports never touch one chain's words within two cycles of each other.

The request and the toggle pass separate synchronizers and can arrive one
cycle apart even when the fit changes them at the same edge. That is why GRANT
only treats a request as withdrawn after it has been low for two cycles, by
which time a toggle sent with it has been seen. A withdrawn request leaves the
chain not valid, because the grant may already have let a write through.

Timing of an update
-------------------

Let *r* be the hclk edge at which the synchronized request is first seen,
which is two or three edges after the fit raises it. ``coef_ready[c]`` falls at
*r* + 1 and the grant rises at *r* + 3. The grant reaches the fit within three
clk_dp edges, the fit takes *T* clk_dp cycles to write its 8 taps and change
the toggle, the toggle is seen within three hclk edges, and ``coef_ready[c]``
rises one edge after the valid bit. At rate B ``coef_ready[c]`` is therefore 0
for at most

   2 + ceil((3 + *T*) x 1.356 / 2.5) + 3 + 1

hclk cycles. For *T* = 10 that is 2 + 8 + 3 + 1 = 14 cycles (35 ns). A corrector
waits that long at most for a chain under update, and reads of the other chains
go on as before.

A read of chain *c* across an update returns, in order, old words with
``coef_rd_valid`` = 1, then ``coef_rd_valid`` = 0 with zero data while the lock
is held, then new words with ``coef_rd_valid`` = 1. Every word with
``coef_rd_valid`` = 1 belongs to a complete set. A burst of the 8 taps is wholly
old or wholly new if the corrector restarts it whenever a word comes back with
``coef_rd_valid`` = 0.

Valid bits and resets
=====================

A valid bit is set only by a completed update. It is cleared by the grant, by
``clear_valid`` (which wins over a completion in the same cycle) and by
``hresetn``. ``dp_reset_h_n`` low returns every chain to IDLE with the grant
dropped and clears the request and toggle synchronizers, but keeps the valid
bits, so the chain being updated stays not valid and the others keep their
taps. ``coef_ready`` is 0 for every chain while the datapath is in reset.
``hresetn`` clears the valid bits, the lock states and the read pipeline.
On the write side ``rst_n`` clears the grant synchronizer, and the fit clears
its own request and toggle, so both ends of the lock restart closed after
either reset.
