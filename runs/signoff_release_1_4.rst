Release 1.4 sign-off
====================

Release 1.4 makes the outline smaller, so that each region places close to
62% of its area, with the RTL, port names, edges, order and timing, and the
UPF of release 1.3. ``make signoff THREADS=8`` ran on commit ``23de0e1`` in
a clean clone with an empty ``build/``, and ``signoff run signoff/ttp.toml
--release -j 6`` then ran on the same build at the release commit
``0f3bc69``, which adds only documents, run records and this run's
``runs/signoff.csv``. The
final DEF has sha256 ``1acc8b9e``, the same as the working build on which
the outline was judged.

make signoff
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  crossings    10 of 10 items passed, 353 s
   PASS  slack        60 of 60 items passed, 462 s
   PASS  clocks       24 of 24 items passed, 974 s
   PASS  lvs          11 of 11 items passed, 1386 s
   PASS  power        4 of 4 items passed, 1449 s
   PASS  ir           3 of 3 items passed, 3063 s
   PASS  drc          3 of 3 items passed, 6593 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_frame_cycles=11835 ... synth_cells=88578 die_area_um2=6.4597e+06
   core_area_um2=6.3478e+06 cell_area_um2=2.598e+06 ... power_mw=22.569 period_ns=6.45
   setup_slack_ns=0.56068 hold_slack_ns=0.061971
   SIGNOFF PASS ttp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the die goal of the limits, 6,400,000 to 6,535,000 um2
(``die_area_um2/min`` and ``/max``: 6.4597e+06), and the power goal of
50 mW. The DRC ran the kit's 862 rules with the extra rules and found no
marker. Density was not checked.

The project's own scripts then ran on the same layout and all 17 passed
(``signoff: 17 passed, 0 failed``), the new tap check among them:

.. code-block:: text

   check: pass  utilization of the strip 61.10%, within its band of 61.0% to 62.0%, counting memories
   check: pass  utilization of the tracking region 61.93%, within its band of 61.5% to 62.0%, counting memories
   check: pass  157 spare groups of 13 cells each, 30 / 94 / 33 in the strip / TRK / TRK_FRAME
   taps: 0 failed
   always-on  slow       2824    2.616    2.661    2.732    0.116     2.732 0.377..0.395
   tracking   slow      19135    2.661    2.708    2.785    0.124     2.785 0.348..0.409
   BUSY WINDOW PASS
   PASS  ir           3 of 3 items passed, 1072 s
   figures: power_mw=87.571
   signoff: 17 passed, 0 failed

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - die
     - 3,135.36 x 2,090.34 um (6,553,968 um2)
     - 3,112.80 x 2,075.22 um (6,459,745 um2)
   * - utilization, strip and tracking region
     - 60.94%, 60.91%
     - 61.10%, 61.93%
   * - setup, hold (sign-off)
     - +0.592, +0.065 ns
     - +0.561, +0.062 ns
   * - power, workload mean
     - 22.83 mW
     - 22.57 mW
   * - drop, workload mean (VDD, VDDT, VSS)
     - 0.69%, 0.081%, 0.29%
     - 0.68%, 0.094%, 0.34%
   * - drop, busy window (VDD, VDDT, VSS)
     - 0.71%, 0.70%, 0.72% (87.56 mW)
     - 0.70%, 0.80%, 0.79% (87.57 mW)
   * - clock skew, always-on and tracking
     - 0.122, 0.122 ns
     - 0.116, 0.124 ns
   * - insertion, always-on and tracking
     - 2.748, 2.776 ns
     - 2.732, 2.785 ns
   * - memory leads
     - 0.360 to 0.423 ns
     - 0.348 to 0.409 ns
   * - decap, VDD and VDDT
     - 0.911 nF, 4.611 nF
     - 0.895 nF, 4.337 nF
   * - spare groups
     - 168 (2,184 cells)
     - 157 (2,041 cells), farthest row point 150.0 um
   * - global route before detailed routing
     - 5 tracks over on 5 edges
     - 4 tracks over on 4 edges

Setup lost 31 ps against release 1.3, under the 0.1 ns that would call for a
trace of its paths, after the ECO fix of ``runs/eco_outline_1_4.rst``. The
drop over the busy window rose on VDDT and VSS (0.80% and 0.79%) with the
same taps on a narrower grid, within the limit of 1.6%.

Each own check's ``_fail`` or ``test_`` target ran once on the 1.4 layout
(the working build of ``23de0e1``, same DEF), and each failed its damaged
input as expected: ``test_check`` (a moved pin, a spare flop moved into the
strip, a spare group moved onto its neighbour, and copies of the ECO-stage
layout set under and over each utilization band), ``test_check_route``,
``test_clocks``, ``check_taps_fail`` (the south VSS tap moved onto the next
VSS strap, and a stale VDDT source), ``check_sleep_fail``,
``test_equivalence``, ``netlist_sims_fail``, ``bound_sim_fail``,
``sleep_clock_fail``, ``busy_window_check_fail``,
``clock_stop_check_fail``, ``gate_terms_fail`` and ``unit_sims_fail``. On
the release build, ``test_views`` and ``current_profile_decaps`` did the
same.

Hand-off views
--------------

``make views THREADS=8`` on the release build (DEF sha256 ``1acc8b9e``)
wrote every view and read each back (``views as built: check exit 0, power
intent check exit 0``), and ``make test_views`` failed on each damaged copy
as expected. The LEF gives the outline as 3,112.8 x 2,075.22 um with 215
pins. ``make pin_table`` wrote the pin table of ``doc/integration.rst`` from
the views' ``pins.csv``, and ``make check_pin_table`` found the two equal.
``make leakage``, ``make current_profile`` (``PROFILE PASS``) and ``make
current_profile_decaps`` ran on the same build:

.. code-block:: text

   first 1 cycle after the gate opens                  17.81    48.57
   largest single cycle                                33.68   124.21
   decap cells                                         0.895    4.337
   total                                               1.295    6.649
   first-cycle droop estimate on VDDT: 13.61 mV (1.134 %), charge over capacitance alone 47.1 mV

The droop estimate rose from 12.2 to 13.6 mV with 5.9% less decap on VDDT
and the narrower grid. It stays an estimate; sign-off analyses static drop
only.

Release run
-----------

``signoff run signoff/ttp.toml --release -j 6 --out build/signoff_release``
on the same build at commit ``0f3bc69`` took 68 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1844 s
   PASS  ir           3 of 3 items passed, 2875 s
   PASS  rtl          7 of 7 items passed, 4061 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=88578 die_area_um2=6.4597e+06 ... power_mw=22.569 period_ns=6.45
   SIGNOFF PASS ttp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars hold, with the die goal and the power goal of 50 mW among
the goals, and the record item finds this run's figures equal to
``runs/signoff.csv``.

CI
--

``.ci/run`` in a clean clone of commit ``8a4d635`` with an empty ``HOME``
passed all seven steps (``ci: 7 passed, 0 failed``) in about 14 minutes.
The later commits change documents and run records only.
