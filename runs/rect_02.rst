Rectangular derivative with ECO 3: layout and sign-off
======================================================

ECO 3 sends the abort from the AHB slave to the sequencer as a level held
until the done event (``eco/eco3/rtl.patch``). The derivative is the one
level that carries it, so its layout was made again from ECO 3's copy with
``make rect-layout`` at 8 threads, in about six minutes from synthesis, and
``signoff run signoff/iqc_rect.toml --record`` judged it. The project's
equivalence proofs gave EQUIVALENT for the synthesis against ECO 3's patched
RTL and for the placed and final netlists against that synthesis.

First database
--------------

Synthesis of ECO 3's copy gave 47,745 cells, against 44,384 for ECO 2's copy
with the same script, constraints and four threads. The difference is spread
over the whole design (its worst path moved from the tone generator's CORDIC
to the correlator's, and SLVT cells went from 4,368 to 7,105 at synthesis),
not confined to the two changed units. The floorplan's 54% rule then gave a
larger die::

   outline: cells 6880.4 um2 (placed 7366.1 um2 with growth and spares), macros 10743.2 um2,
   core 33535.8 um2 at 54%, die 219.996 x 157.140 um = 34570.2 um2

That is inside the 34,600 um2 goal, but it would move every pin of the
second chip. Sign-off of this database failed one check::

   FAIL  crossings    12 of 15 items passed
           fail unlisted/func_A: 1 crossings with no [[crossing]] entry: u_ahb.abort_request (hclk)
           to u_sequencer.u_abort_sync.meta (clk_a)
           fail synchroniser/u_ahb.start_toggle: u_ahb.abort_toggle: matches no crossing that an
           earlier entry has not taken
   SIGNOFF FAIL iqc_rect (not signed off): 28 passed; failed: crossings

The shared handshake entry named ``u_ahb.abort_toggle``, which ECO 3 renames.
It now names ``u_ahb.abort_*``, which matches the toggle on the five older
levels and the request on the derivative (``signoff run
signoff/iqc_lp_eco2.toml --only crossings`` passed with it). The floorplan now
takes the outline frozen at release 1.6's 218.484 x 156.060 um and prints the
rule's outline beside it::

   outline: frozen at 218.484 x 156.060 um = 34096.6 um2, core 33292.3 um2 at 54.4%

Signed-off database
-------------------

::

   SIGNOFF PASS iqc_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``final.odb`` sha256 70710fb5..., GDS 8312867c... A fresh clone of commit
2c618a5 with an empty ``HOME`` rebuilt every level with ``make signoff
SIGNOFF_FLAGS=--release`` to the same ``final.odb``, and the five older
levels' databases unchanged (13b4c0e0..., f3f4859b..., 67129763...,
c96e3b46..., 8b8a3caf...).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ECO 2's RTL (rect_01)
     - ECO 3's RTL
   * - Setup at SS, func_A / func_B / shift (ps)
     - +26.0 / +271.1 / +426.9
     - +22.8 / +314.8 / +313.6
   * - Hold at SS / FF (ps)
     - +40.8 / +17.9
     - +40.5 / +17.7
   * - Sign-off's worst setup / hold (ps)
     - +30.9 / +17.3
     - +32.3 / +17.1
   * - Synthesized / placed cells, utilization, die area
     - 44,366 / 52,846, 54.7%, 34,097 um2
     - 47,727 / 55,737, 55.3%, 34,097 um2
   * - clk_dp insertion / skew at SS (ps)
     - 284.7 / 23.8
     - 278.4 / 22.7
   * - Shortest clk_a low phase at the sinks, SS (ps)
     - 420.9
     - 419.7
   * - Farthest clk_dp sink from the clock pins / spare reach (um)
     - 244.6 / 24.17
     - 247.5 / 24.07
   * - SLVT share of placed cells
     - 9.88%
     - 9.67%
   * - Workload power at TT (mW)
     - 44.60
     - 44.84
   * - Clock tree / flip-flops / logic / macros (mW)
     - 1.80 / 3.62 / 3.96 / 35.22
     - 1.86 / 3.59 / 4.17 / 35.22
   * - Static IR drop, worst rail
     - 1.91%
     - 1.93%
   * - Lines / branches covered, mutants all and control
     - 97.6% / 95.2%, 29 of 30, 18 of 20
     - 97.6% / 95.2%, 29 of 30, 18 of 20
   * - Congested gcells after global route / detailed-route violations
     - 81 / 0
     - 55 / 0

The per-corner timing comes from the level's final reports, the clock, phase,
reach, SLVT and utilization figures from ``make checks-rect`` (14 of 14
passed), the component power from ``make power-by-unit
POWER_RUN=build/signoff/iqc_rect``, and the rest from the sign-off run, whose
rows are in ``runs/signoff.csv``. The survivors are the same three mutants as
before: 27 and 91 in the fit and 97 in the sequencer's latency counter. Both
planted faults were caught, ECO 3's ``eco3_abort_same_cycle`` by ``make
abort-stopped-clock``.

After the sign-off, ``make mode-switch-rect`` passed (``CHECK mode_switch
PASS 452.1 452 in 165 s``), ``make abort-stopped-clock`` passed on seeds 1 to
3 and its self-test failed on ECO 2's RTL as it must.

Not checked: the seed regression, the strobe-interval sweep and the mutant
proofs were not run again on ECO 3's copy. The phase at the sinks, 419.7 ps,
is 0.6 ps above the floor, and the farthest sink 2.5 um inside the reach.
