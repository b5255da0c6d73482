Release 1.1
===========

Release 1.1 is commit 18e7347, tagged ``v1.1``: release 1.0 with ECO 1. A
fresh clone with an empty ``HOME`` on 15 cores ran::

   make signoff SIGNOFF_FLAGS=--release     # 30 min 20 s
   make views picture                       # 2 min 46 s

The first rebuilt both levels from the RTL to the GDS, the ECO from the
rebuilt 1.0 database, and signed off both::

    PASS  frozen       6 of 6 items passed, 141 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 29 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS iqc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS iqc_eco1: 31 passed; not applicable: antenna, rebuilt, levels

All twelve project checks and the mode-switch simulation passed on each
database (``CHECK mode_switch PASS 452.1 452`` twice). The final databases
were the 1.0 one (sha256 13b4c0e0...) and the ECO's (sha256 f3f4859b...),
the same as in the working build. The views of both levels were written with
their manifests, and the pictures came out the same as the committed ones.
The views' read-back was not run for the ECO.
