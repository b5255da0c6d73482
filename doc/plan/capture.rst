=======
Capture
=======

``iqc_capture`` (``u_capture``) takes the loopback stream into the capture
banks and serves the correlator's reads. It registers ``lb_data`` and
``lb_valid`` at the pins, counts the valid samples of the current tone, waits
out the settle time, packs two samples into each 64-bit word and writes a
slot's 1,024 samples into its pair of banks. When a slot is complete it tells
the sequencer and queues the slot for the correlator, which then reads it back
through a two-cycle read channel. The unit holds the 12 capture banks and is
planned at about 3,000 cells.

Interfaces
==========

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``lb_data[31:0]``, ``lb_valid``
     - in
     - loopback pins, I in [31:16] and Q in [15:0], registered at the pin
   * - ``tone_start``
     - in
     - the tone's strobe pulse from the sequencer, restarts the sample count
   * - ``tone_freq[19:0]``
     - in
     - the tone's frequency word, taken at the go for the slot's descriptor
   * - ``capture_go``
     - in
     - pulse, starts a slot with ``capture_set``, ``capture_slot[1:0]`` and
       ``capture_settle[15:0]``
   * - ``run_abort``
     - in
     - pulse, drops the slot in progress and the queued descriptors
   * - ``capture_busy``
     - out
     - a slot is in progress, from the go to ``capture_done``
   * - ``capture_done``
     - out
     - one-cycle pulse with ``capture_done_set`` and ``capture_done_slot``
   * - ``corr_req_valid``, ``corr_req_ready``
     - out, in
     - descriptor handshake to the correlator
   * - ``corr_req_set``, ``corr_req_slot[1:0]``, ``corr_req_v_start[9:0]``,
       ``corr_req_freq[19:0]``
     - out
     - the descriptor of the oldest completed slot
   * - ``rd_valid``, ``rd_set``, ``rd_slot[1:0]``, ``rd_word[8:0]``
     - in
     - the correlator's read request, one word a cycle at most
   * - ``rd_data[63:0]``, ``rd_data_valid``
     - out
     - the read word, two cycles after the request
   * - ``scan_en``
     - in
     - test enable of the six bank-pair clock gates

``rst_n`` is ``rst_dp_n`` AND ``rst_h_dp_n`` and resets every control register
synchronously. The data registers (samples, words and read data) have no reset.

Banks
=====

A slot of 1,024 samples fills two banks of 256 words. Word *w* (0 to 511) of a
slot holds samples 2\ *w* in bits [63:32] and 2\ *w* + 1 in bits [31:0], and it
lies in bank *set* x 6 + *slot* x 2 + *w*\ [8] at address *w*\ [7:0]. The banks
are grouped in three channels of four, which match the three vertical channels
of the bank field. Each channel has its own write register, its own read
register and the clock gates of its two bank pairs.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Channel
     - Banks
     - Slots
   * - 0
     - 0 to 3
     - set 0 slot 0, set 0 slot 1
   * - 1
     - 4 to 7
     - set 0 slot 2, set 1 slot 0
   * - 2
     - 8 to 11
     - set 1 slot 1, set 1 slot 2

A bank pair's clock gate is enabled only in a cycle in which one of its two
banks is written or read, so an idle pair sees no clock edges.

Taking a slot
=============

The sample count *v* restarts at 0 at the edge that samples ``tone_start`` and
then counts every valid sample that the pin flops load. A sample's index is the
count of valid samples that came before it since the strobe, which is the tone
sample *n* = *v* that produced it.

The go edge is the edge after which ``capture_go`` is 1. The slot takes the
first 1,024 valid samples whose pin edge is at or after the go edge plus
``capture_settle``, so a settle of 0 includes the sample that the pin flops
loaded at the go edge itself. ``capture_set``, ``capture_slot``,
``capture_settle`` and ``tone_freq`` are taken at the go, and the first sample
taken fixes *v_start* = *v* mod 1,024. A go while ``capture_busy`` is 1 is
ignored.

Samples pass three stages on their way into a bank. With *p* as the pin edge of
a sample:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - *p*
     - the pin flops load the sample
   * - *p* + 1
     - an even sample waits in the packing register, an odd one completes its
       word with the even sample before it
   * - *p* + 2
     - the word, its address and its bank select load the write register of
       the bank's channel
   * - *p* + 3
     - the bank writes the word

The capture latency L_CAP is therefore 3. ``capture_done`` is 1 in the cycle
after the edge that writes the slot's last word, *e* + 3 for a last sample at
pin edge *e*, and ``capture_busy`` falls at the same edge. The sequencer's
result latency counts from this edge. Gaps in ``lb_valid`` only stretch the
slot, because a word is written whenever its second sample arrives.

``run_abort`` clears the slot in progress, the words in the two pipeline stages
and the descriptor queue at its edge. No ``capture_done`` follows for the
aborted slot.

Descriptor queue
================

At the edge that raises ``capture_done`` the slot's descriptor (set, slot,
*v_start* and the frequency word) enters a three-entry queue, and the oldest
entry is offered to the correlator with ``corr_req_valid``. It leaves at the
edge where ``corr_req_valid`` and ``corr_req_ready`` are both 1. A descriptor is
offered one cycle after its slot's last word has been written, so any read of
the slot comes after the write.

A slot takes at least 1,024 cycles to capture, and at one lane the correlator
reads one in 1,024 cycles, so in a run the queue holds one waiting descriptor
at most. The other two entries leave room for a correlator that is held up for
two slots. A descriptor that arrives while three are queued is lost.

Read channel
============

The correlator drives a read request from its flops in cycle *n*, and the data
comes back in cycle *n* + 2.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - *n*
     - the correlator's flops present ``rd_valid``, ``rd_set``, ``rd_slot``
       and ``rd_word``. The bank is decoded from them and its pair's clock
       gate is enabled
   * - *n* + 1
     - the bank reads the word at ``rd_word[7:0]``
   * - *n* + 2
     - the channel's read register loads the bank's output, and
       ``rd_data_valid`` rises

``rd_data`` is the read register of the channel that was read, and 0 in a cycle
after no read. A write and a read of the same bank in one cycle are never
requested, because a set is only read after its slots are complete and only
written after the correlator has released it. If it happens, the write goes
ahead and the read returns 0 with ``rd_data_valid`` = 1.
