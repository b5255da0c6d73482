Release 1.0
===========

Release 1.0 is commit eca4441, the design of ``signoff_04`` with make's stage
rules keyed on the content of the source files. Two release runs were made,
each from a fresh clone with an empty ``HOME`` on 15 cores, with
``make signoff SIGNOFF_FLAGS=--release`` and then
``make views views-readback picture``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Commit
     - ``make signoff`` with ``--release``
     - ``make views views-readback picture``
     - Verdict
   * - 084238b
     - 17 min 19 s
     - 2 min 2 s
     - SIGNOFF PASS iqc: 30 passed
   * - eca4441 (tagged ``v1.0``)
     - 18 min 27 s
     - 2 min 0 s
     - SIGNOFF PASS iqc: 30 passed

The first run was made on the commit that carried ``signoff_04``'s record.
The stage rules changed after it, so the release was made again from the
commit that is tagged. Both built the same final database (``final.odb``
sha256 13b4c0e0..., as in ``signoff_03`` and ``signoff_04``), so every layout
figure of those records stands. The release run printed::

    PASS  slack        72 of 72 items passed, 159 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 89 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    CHECK mode_switch PASS 452.1 452
    Result: PASS, every figure present and within 5.0 ps

Sign-off's notes say what its checks left out. The ones that matter for a
reader of the figures:

* ``drc``: the deck ran on 94 of the die's 468 windows, and 44,614 markers lie
  in 16 rules that stock blocks break too, which are not judged.
* ``equiv``: not a full proof, since 584 of 23,109 compare points rest on
  20,000 random cycles. The project's own equivalence runs on the same
  netlists (``make final``, ``make equivalence``) ended EQUIVALENT.
* ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins, and the SRAM macros are black boxes taken as their LEF pins.
* ``power`` and ``ir``: the macros' power is only what their typical Liberty
  and the specification's budgets give, so both figures are estimates.
* ``crossings``: structure only, and shift was not searched.

The views' read-back gave the same figures as the final reports except setup
at FF in func_B (4.9 ps lower) and in shift (1.2 ps higher), both port paths,
whose SDC views refer their port delays to the register chosen at SS. The
manifest names the commit and a clean tree. The views of the two release runs
had the same checksums, except the GDS, whose records carry the time they were
written. The redrawn pictures equalled the committed ones, and CI passed on a
clean clone of eca4441 in 8 min 50 s.
