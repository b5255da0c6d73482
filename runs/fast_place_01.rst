Grade placement with the release's flow
=======================================

The first placement of the 1,228.8 MHz grade ran the release's scripts
unchanged at 813.8 ps, on the grade's synthesis (46,165 cells, commit
41ea567 less its placement repair). Synthesis estimated a miss of 43 ps at
``u_fit.mul_y`` to ``u_fit.product`` (FLOW-040). The release's floorplan and
pins were read onto the new netlist, and the taps placed again came out
identical to the release's.

Placed func_A setup at SS missed by 78.7 ps on 87 endpoints, against the 5% of
the period (40.7 ps) that we accept before the tree::

    Startpoint: u_fit.mul_y[13]$_SDFFE_PP0P_
    Endpoint: u_fit.product[24]$_SDFF_PP0_
    slack (VIOLATED)   -78.7

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Registers
     - Worst (ps)
     - Endpoints
   * - ``u_fit.product`` (17x17 multiplier)
     - -78.7
     - 21
   * - ``u_tone_gen.u_cordic.y_stage``, ``x_stage``
     - -60.1
     - 22
   * - ``u_correlator.lanes[*].u_cordic``
     - -33.1
     - 33
   * - ``u_solver.s_re``, ``s_im``
     - -22.5
     - 4
   * - ``u_correlator.lanes[*]`` accumulators
     - -12.5
     - 7

func_B had 308.8 ps to spare and hold 10.3 ps. The release's placement has
no setup repair, because at 904.2 ps it placed within 2.6 ps and the repair
behind the tree closed the rest. Every path above is a chain of adders or a
multiplier that sizing and threshold choice can shorten, so the next run added
a setup repair to the placement before any RTL change (``fast_place_02``).
