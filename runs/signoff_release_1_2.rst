Sign-off of release 1.2
=======================

``make signoff THREADS=8`` ran on commit ``b1fc35c`` in a clean clone with an
empty ``build/``: the layout from synthesis to GDS, the whole ``signoff run
signoff/ttp.toml --record`` in all three modes at every corner, with the
kit's extra DRC rules, and then the project's own scripts on that layout.
The design is release 1.1's outline with the tracking clock stop in the RTL,
the smallest clock drivers below the taps, the ECO stage's pass over late
clock groups, and the grid without rail stacks at the boundary channel's
foot. Its DEF (sha256 ``87d0f9e78d34cb05``) is the same file as that of the
working build of commit ``7d461c9``. The run took 111 minutes, 103 of them in
DRC. Its verdict line:

.. code-block:: text

   SIGNOFF PASS ttp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=11835 synth_cells=88578 die_area_um2=6.554e+06 power_mw=22.486
            setup_slack_ns=0.5055 hold_slack_ns=0.057798

The own scripts ended ``signoff: 13 passed, 1 failed``. ``check_sleep``
failed on both netlists:

.. code-block:: text

   sleep check: FAIL  81 clamps by name, 82 AND gates under the isolation register, 81 expected
   sleep check: FAIL  AND gates under the isolation register but not named as clamps: _13449_

The check finds the clamps as the AND gates in the combinational fan-out of
the isolation register, and its walk ran on through the clamps' outputs. The
clock stop ANDs the clamped report valid, drop event and busy with the
domain gate's enable, and the gates that synthesis kept for that were
counted as clamps. The clamps themselves were right: every clamp output was
held at 0. The walk now stops at each AND gate (commit ``ab29ce6``), and
``make check_sleep`` on commit ``eb364e3`` passed on the same build (81 of 81
routed, 68 of 68 synthesized). ``make check_sleep_fail`` still fails on the
inverted case with the new walk. The other twelve scripts passed, among them
``clocks`` (skew 0.125 and 0.113 ns), ``netlist_sims`` (scan shift and the
capture with the domain gate's enable register at 0, power-up, three sleeps)
and ``clock_stop`` (15 of 15 runs, workload share 0.1207).

The clone was then brought to commit ``eb364e3``, which changes the sleep
check, documents and records only, and ``signoff run signoff/ttp.toml
--release -j 6 --out build/signoff_release`` ran on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2063 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 3091 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ttp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - setup, slow corner, every mode
     - +0.334 ns
     - +0.506 ns
   * - hold, both corners, every mode
     - +0.041 ns
     - +0.058 ns
   * - clocks, port budgets and port skew
     - 24 of 24 items
     - 24 of 24 items
   * - slew, capacitance, fan-out
     - 28 of 28 items
     - 28 of 28 items
   * - routing, antennas, LVS
     - pass
     - pass (the memories are black boxes in LVS)
   * - DRC with the kit's extra rules
     - 3 of 3 items in 6,433 s
     - 3 of 3 items in 6,173 s; density was not checked
   * - power of the workload run, typical corner
     - 86.49 mW
     - 22.49 mW (goal at most 50 mW)
   * - static IR drop, taps as sources (limit 1.6%)
     - VDD 0.69%, VDDT 0.73%, VSS 0.73%
     - VDD 0.66%, VDDT 0.078%, VSS 0.30%
   * - bench, coverage
     - 9 runs; lines 99.06%, branches 97.58%
     - 12 runs; lines 99.06%, branches 97.60%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - gate-level runs
     - 18 of 18
     - 24 of 24
   * - rtl check, compare points on random cycles
     - 91 of 71,416
     - 90 of 71,431
   * - utilization counting memories, ECO stage (strip, tracking)
     - 61.2%, 61.0%
     - 60.4%, 60.6%
   * - clock trees, slow corner (skew, insertion)
     - always-on 0.145, 2.767 ns; tracking 0.123, 2.739 ns
     - always-on 0.125, 2.748 ns; tracking 0.113, 2.759 ns
   * - global route before detailed routing
     - 9 tracks over on 9 edges
     - 5 tracks over on 5 edges
   * - own scripts
     - 13 passed, 0 failed
     - 13 passed, 1 failed (``check_sleep``, passed after its fix)

The drop on VDDT fell with the power, because the tracking domain works in
12% of the workload's cycles. The static analysis averages over the window,
and the drop while a frame is processed was not analysed.

Tests of the own checks on bad inputs
-------------------------------------

Each ``_fail`` and ``test_`` target ran once with ``THREADS=8`` on the working
build of ``7d461c9``, whose DEF is the release build's, and ``make
test_views`` on the release build itself. Every one failed its damaged
input as expected: ``test_check``, ``test_check_route``, ``check_sleep_fail``
(again after the fix), ``test_clocks``, ``test_equivalence``,
``netlist_sims_fail`` (seven bad inputs, among them the capture with the
domain gate's test enable on ``scan_en`` alone), ``bound_sim_fail``,
``sleep_clock_fail``, ``clock_stop_check_fail``, ``unit_sims_fail`` and
``test_views`` (ten damaged views). ``netlist_sims_fail`` ran for the first
time on a layout since release 1.0.

What was not run or not met
---------------------------

- The density rules were not run.
- Global route starts detailed routing 5 tracks over on 5 gcell edges
  (``congestion_route.rst``).
- Utilization is more than a point under 62% in both regions.
- The current step when the tracking clock starts again, and the drop while
  a frame is processed, were not analysed.
- The three clock stop cases of the extra bench are not counted at a
  release, and ``make clock_stop`` runs all six outside sign-off.
