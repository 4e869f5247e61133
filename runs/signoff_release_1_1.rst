Sign-off of release 1.1
=======================

``make signoff THREADS=8`` ran on commit ``3b72c3d`` in a clean clone with an
empty ``build/``: the layout from synthesis to GDS, the whole ``signoff run
signoff/ttp.toml --record`` in all three modes at every corner, with the
kit's extra DRC rules, and then the project's own scripts on that layout.
The design is release 1.0's RTL on the outline at 62% counting memories, the
memory rows with channels sized from the crossing nets, the clock levels
below the taps sized by measurement, and the sleep constraints on the
clamps' enable. Its ECO stage's DEF (sha256 ``8832762c``) is the same file as
that of the working build of commit ``1e3b2c6``, whose flow inputs are the
same, and the views, pictures and figures taken from that build hold for the
release. The sign-off command took about 113 minutes. Its verdict line:

.. code-block:: text

   SIGNOFF PASS ttp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=11835 synth_cells=89064 die_area_um2=6.554e+06 power_mw=86.494
            setup_slack_ns=0.33448 hold_slack_ns=0.04116

The own scripts ended ``signoff: 13 passed, 0 failed``: the build, the sign-off
command and the eleven scripts (``check``, ``check_route``, ``check_sleep``,
``seam_bypass``, ``clocks``, ``netlist_sims``, ``bound_sim``, ``sleep_clock``,
``unit_sims``, ``equivalence``, ``equivalence_final``), so the block is
signed off as a whole. ``make clocks`` passed for the first time in a
sign-off run, and ``signoff/pending`` holds no row since.

A first start of the same run on commit ``1e3b2c6`` was stopped after its
flow stages, because ``signoff/ttp.toml`` still fed the drop analysis at
release 1.0's tap positions, which no longer lie on the die's edges. The
sources were written again by ``make power_sources`` (commit ``3b72c3d``),
and the run was started again from an empty build.

``signoff run signoff/ttp.toml --release -j 6 --out build/signoff_release``
then ran on the same build and commit, with the release bars, started as soon
as the recorded run had printed its verdict, alongside the own scripts:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2246 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 3266 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ttp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - setup, slow corner, every mode
     - +0.464 ns
     - +0.334 ns
   * - hold, both corners, every mode
     - +0.064 ns
     - +0.041 ns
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
     - 3 of 3 items
     - 3 of 3 items in 6,433 s; density was not checked
   * - power of the workload run, typical corner
     - 70.08 mW
     - 86.49 mW
   * - static IR drop, taps as sources (limit 1.6%)
     - VDD 0.515%, VDDT 0.515%, VSS 0.620%
     - VDD 0.69%, VDDT 0.73%, VSS 0.73%
   * - bench, coverage
     - 13 of 13; lines 99.06%, branches 97.49%
     - 13 of 13; lines 99.06%, branches 97.58%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - gate-level runs
     - 18 of 18
     - 18 of 18
   * - rtl check, compare points on random cycles
     - 93 of 71,416
     - 91 of 71,416
   * - die
     - 2,978.40 x 1,995.84 um
     - 3,135.36 x 2,090.34 um
   * - utilization counting memories, ECO stage (strip, tracking)
     - 70.2%, 65.9%
     - 61.2%, 61.0%
   * - clock trees, slow corner (skew, insertion)
     - always-on 0.286, 2.846 ns; tracking 0.313, 2.949 ns (fail)
     - always-on 0.145, 2.767 ns; tracking 0.123, 2.739 ns (pass)
   * - global route before detailed routing
     - 32 tracks over on 31 edges
     - 9 tracks over on 9 edges
   * - own scripts
     - 10 passed, 1 failed (clocks)
     - 13 passed, 0 failed

Setup and hold are lower than in release 1.0 but met with margin, and the
worst hold is in shift mode at the fast corner. The drop rose with the power
and with taps that stand further apart on the larger die. The control
mutants that survive are those of release 1.0 (``tb/README.rst``), and the
survivor of the tracking clock gate's test enable is caught by ``make
sleep_clock`` outside the sign-off bench.

What was not run or not met
---------------------------

- The density rules were not run.
- Global route starts detailed routing 9 tracks over on 9 gcell edges
  (``congestion_route.rst``).
- ``make netlist_sims_fail``, ``make test_views`` and the other tests of the
  project's checks on bad inputs were not part of this run. ``make views``,
  ``make test_views``, ``make leakage``, ``make workload_power`` and ``make
  picture`` ran on the working build of ``1e3b2c6``, whose DEF is this
  build's.
