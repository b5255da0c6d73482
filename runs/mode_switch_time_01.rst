Mode-switch simulation run time
===============================

In a release run from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``
ended the mode-switch simulation of ECO 2 with::

   CHECK mode_switch FAIL none none
   note timed out after 900 s

after 18 of its 20 rounds, each equal to the model. The other four levels'
runs took 1 to 3 minutes in that release run, and ``make mode-switch-eco2``
alone on the same build passed in 4 min 36 s. We measured the run on the
routed netlists of the low-power build and of ECO 2 (``final.v``, sha256
8ae08a16... and 5538ca60...) and on the synthesized netlists of the release,
the low-power build and ECO 2, on the shared 15-core machine.

Cause
-----

The work does not vary. Every run of ECO 2's netlist printed byte-identical
MEASURE lines at 1 and 4 threads, and so did the low-power build's netlist and
the synthesized ones, so neither the seed nor the level's bench or netlist
changes what is simulated. Compilation is not a factor either, since a run of
zero rounds on ECO 2's routed netlist ends in 0.5 s. The simulator keeps no
build between runs: ``--cache`` pointed at an empty folder left it empty, and
the run with it took as long as the others.

What varies is the simulator's speed. We sampled each of its threads' run
time every 5 s. With four threads, long stretches show the main thread busy
and the four workers idle, and no round ends in them. In this run, which took
778 s, round 9 alone took 77 s, where a round normally takes 3 to 5 s::

   load=13.05 rounds=9 2789:5039/0 2793:0/0 2794:0/0 2795:0/0 2796:0/0
   load=12.97 rounds=9 2789:5039/0 2793:0/0 2794:0/0 2795:0/0 2796:0/0
   load=12.01 rounds=10 2789:5034/1 2793:169/20 2794:171/16 2795:177/12 2796:179/8

(thread id: ms run / ms waiting for a CPU in the 5 s). Runs on one thread
also start with slow rounds, with round 0 taking from 14 to 106 s, but over
the whole run they took less than half the time of four threads. When we gave the
run a third of its CPUs (8 busy loops on the same 4 CPUs), four threads took
876 s and one thread 306 s. So the time-out came from the four-thread mode's
idle stretches, which vary from run to run and were longest on a loaded
machine. ``make signoff`` runs its mode-switch simulations one after another
and nothing of its own beside them, so the load in the release run came from
other work on the machine.

Fix
---

``scripts/mode_switch.mk`` runs the simulator on one thread
(``MODE_SWITCH_THREADS = 1``), and ``MODE_SWITCH_LIMIT`` is 1,200 s. The limit
is twice the longest run measured (306 s) scaled by 1.8 for the release's
heavier run, as derived in the verification plan's section Mode-switch
simulation, Run time. ``scripts/run_check.py`` ends every CHECK line with the
wall time of the run. A run that reaches the limit still fails, and the make
target fails with it::

   note timed out after 30 s
   CHECK mode_switch FAIL none none in 30 s

(``make mode-switch-lp`` with ``MODE_SWITCH_LIMIT=30``). ``make
mode-switch-selftest`` passed both self-tests with one thread.

Before and after
----------------

Wall time of the whole check, from ``make`` to its CHECK line. Load is the
machine's one-minute load average at the start. "Third of a CPU" means the
run and 8 busy loops were held to 4 CPUs.

.. list-table::
   :header-rows: 1
   :widths: 22 14 40 24

   * - Netlist
     - Threads
     - Wall time (s)
     - Load at start
   * - ECO 2, routed
     - 4 (before)
     - 172, 191, 236, 408, 778
     - 5.3 to 23.5
   * - ECO 2, routed
     - 4 (before)
     - 876, third of a CPU
     - 3.8
   * - low-power, routed
     - 4 (before)
     - 140
     - 2.0
   * - ECO 2, routed
     - 1 (after)
     - 92, 99, 102, 121, 153, 184, 263
     - 1.8 to 15.8
   * - ECO 2, routed
     - 1 (after)
     - 306, third of a CPU
     - 2.6
   * - low-power, routed
     - 1 (after)
     - 66, 79, 79
     - 4.1 to 9.9
   * - release, synthesized
     - 1
     - 80
     - 12.3
   * - low-power, synthesized
     - 1
     - 46
     - 14.0
   * - ECO 2, synthesized
     - 1
     - 45
     - 13.9

The last runs after the fix, through the make targets themselves, ended::

   CHECK mode_switch PASS 452.1 452 in 102 s     (make mode-switch-eco2)
   CHECK mode_switch PASS 452.1 452 in 153 s     (make mode-switch-eco2)
   CHECK mode_switch PASS 452.1 452 in 79 s      (make mode-switch-lp)
   CHECK mode_switch PASS 452.1 452 in 66 s      (make mode-switch-lp)

Not measured
------------

The routed netlists of the release, ECO 1 and the grade were not built for
these runs, so their mode-switch times were not measured. The release's is
estimated from its synthesized netlist in the limit's derivation. The failed
release run itself was not repeated, and ``make signoff`` was not run with
the fix. Two and eight threads were not tried on a routed netlist, and
``--repeat`` only once, on one thread (121 s). Why the simulator idles its
workers was not found out from the simulator itself, and the slow first
rounds on one thread remain.
