ECO 1 on the released database
==============================

ECO 1 lets a rate request drop a tone that is armed and has not started
(*Holsworthy-IQC specification*, section Rate changes). The RTL change is
``eco/eco1/rtl.patch``: one new term, ``rate_drop``, and new next-state terms
for 13 registers of the sequencer (``armed``, ``tone_state[0]``,
``next_valid``, ``prefetch_wait``, ``arm_index[6:0]`` and ``set_open[1:0]``).
It adds no register. The ECO is a script on the released routed database
(``build/final/final.odb``, sha256 13b4c0e0...), which ``make final`` still
builds byte for byte.

The change at gate level
------------------------

``flow/eco1_edit.tcl`` finds the sequencer's registers by their RTL names and
reads 17 of them through their QN nets. It builds the drop term from them,
puts one gate on each of the 13 edited D pins, and places every new cell on
fill beside its registers. The fill under each new cell gives way, the
standing cells are locked, and the legalizer moved nothing. The other stages
route the touched nets incrementally, write the final database, parasitics
and GDS, and time the result against the release in every mode.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Cells added
     - 28, all RVT: INVx1 10, AO22x1 6, AND2x2 5, OA21x2 2, and one each of
       XOR2x1, AND4x1, OR3x1, NAND3x1 and NOR2x1
   * - Cells removed, resized, moved
     - 0, 0, 0 (31 fill cells gave way and 48 new ones close the gaps)
   * - Nets with changed pins
     - 58: 28 new, 17 read nets with a new load, 13 old D nets
   * - Nets rerouted
     - 62, the 58 and four neighbours that the router moved
   * - Route violations
     - 8, 1, then 0 from the third pass on
   * - Stage times (8 threads)
     - edit 1 s, route 14 s, final 18 s, GDS 33 s; about 3 min with the
       timing sessions
   * - Equivalence
     - the patched RTL's synthesis against the patched RTL, then the ECO's
       netlist against that synthesis register by register, both
       ``EQUIVALENT (exit 0)``

A second clean run gave the same ``final.odb``, ``final.def``, ``final.v``
and ``final.spef`` byte for byte (``final.odb`` sha256 f3f4859b...).

Timing before and after
-----------------------

Worst slack in ps on the extracted parasitics, release against ECO. The whole
design's setup and hold did not move in any mode or corner. The worst edited
endpoint is ``tone_state[0]/D`` in func_A at SS, and the worst new hold is at
``set_open[1]/D`` at FF, well above the release ECO's 15 ps hold margin, so no
repair was needed and the flow has no repair stage.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 18 18 18

   * - Mode
     - Corner
     - Design setup / hold
     - Edited D pins, setup
     - Edited D pins, hold
     - From read registers, setup / hold
   * - func_A
     - SS
     - 30.2 / 40.8, unchanged
     - 155.6 to 110.4
     - 121.5 to 110.9
     - 144.8 to 108.1 / 64.4 to 74.2
   * - func_A
     - FF
     - 260.1 / 17.7, unchanged
     - 519.2 to 497.6
     - 50.2 to 44.4
     - 302.5 to 295.5 / 22.4 to 27.1
   * - func_B
     - SS
     - 267.6 / 40.8, unchanged
     - 593.7 to 548.5
     - 121.5 to 110.9
     - 432.6 to 418.3 / 64.4 to 74.2
   * - func_B
     - FF
     - 480.1 / 17.7, unchanged
     - 957.3 to 935.7
     - 50.2 to 44.4
     - 527.7 to 520.3 / 22.4 to 27.1
   * - shift
     - SS
     - 560.9 / 40.8, unchanged
     - 8,978.4 to 8,933.2
     - 121.5 to 110.9
     - 8,967.6 to 8,930.9 / 64.4 to 74.2

Sign-off of the ECO
-------------------

The first whole run of ``signoff run signoff/iqc_eco1.toml`` in the working
build failed only ``record``, because ``runs/signoff.csv`` had no row for the
ECO yet::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 32 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for iqc_eco1: run once with --record, and commit it
    SIGNOFF FAIL iqc_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Before it, ``[frozen]`` could not start at the released ``.odb``, which
sign-off's own reader refuses (``incompatible database schema revision``), so
it starts at the released DEF. ``frozen`` then passed 6 of 6 with no change
to ports, pins, pin order, outline, clock tree or placement. The fill that
gave way counts in none of its items or figures. The run with ``--record``
followed (see *Release 1.1*).

Not checked
-----------

* The edit stage has no timing of its own: with estimated wires on a routed
  design the timer stops, so timing starts at the route stage.
* The edit stage's own stops were tried with ``make eco1-stops``, which runs
  the released edit script on three damaged copies of the release database,
  made by the scripts in ``tests/eco1_stops/``, and passes only where the stage
  fails with that fault's own message (about 8 s at 4 threads). With the QN
  pin of ``rate_applied`` left open it stopped with ``register
  u_sequencer.rate_applied has no QN net``, and with the D pin of
  ``next_valid`` left open with ``register u_sequencer.next_valid has no D
  net``. The script wires every new net to one output and at least one input
  by construction, so the net check can only be reached through the library.
  The third copy marks the output pin of the XOR gate as a ground pin, and the
  reader refuses that library when the database is read, unless the stage
  lets that one message pass. The try therefore runs the released script under
  a stage name of its own, ``eco1_edit_try``, which does, and it stopped with
  ``net eco1_rate_pending has 0 drivers and 2 loads``. A register missing from the database, or a database
  that already holds ECO 1's cells, also stops the stage, but on a Tcl error
  and not on one of these messages. The route stage's stops were tried before.
* The four rerouted neighbours were not timed apart from the whole design.
