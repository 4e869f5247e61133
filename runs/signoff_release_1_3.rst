Release 1.3 sign-off
====================

Release 1.3 adds decap, spare cells and the busy window analysis to release
1.2, with the same RTL, outline, pins, taps and port timing. ``make signoff
THREADS=8`` ran on commit ``5bb7b33`` in a clean clone with an empty
``build/``, and ``signoff run signoff/ttp.toml --release -j 6`` then ran on
the same build at commit ``dd642c7``, which adds only this run's
``runs/signoff.csv``, the spare table and the layout pictures.

First attempt
-------------

A first ``make signoff`` on commit ``f7fc4c8`` was stopped after its
sign-off run had reported two failures:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 1 s
           fail files: 1 of 57 locked files are missing or changed: tb/ttp_tb.sv
   FAIL  crossings    8 of 9 items passed, 492 s
           fail unlisted/shift: 23036 crossings with no [[crossing]] entry: rst_afe_n (asynchronous)
           to u_afe_reset_sync.stage2 (clk_afe), rst_core_n (asynchronous) to u_afe_reset_sync.stage2 ...

The busy window's figure prints had been added to the bench, which the lock
holds. They moved to a monitor of their own (``tb/ttp_tb_busy_window.sv``),
bound into the bench in an extra build that ``make busy_window_check``
runs, and the bench is the locked one again. In the shift mode
``scan_mode`` bypasses the reset synchronizers, so the reset ports reach
every register directly; the configuration now lists these crossings for the
shift mode with that reason, and the specification's Test section says that
the chip holds both resets inactive while it shifts (commits ``f33d92b`` to
``5bb7b33``). Neither change touches the layout.

make signoff
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  crossings    10 of 10 items passed, 439 s
   PASS  slack        60 of 60 items passed, 591 s
   PASS  clocks       24 of 24 items passed, 1604 s
   PASS  lvs          11 of 11 items passed, 2542 s
   PASS  power        4 of 4 items passed, 3183 s
   PASS  ir           3 of 3 items passed, 3954 s
   PASS  drc          3 of 3 items passed, 7630 s
   figures: bench_frame_cycles=11835 synth_cells=88578 die_area_um2=6.554e+06 cell_area_um2=2.598e+06
   power_mw=22.83 setup_slack_ns=0.59167 hold_slack_ns=0.064694
   SIGNOFF PASS ttp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran the kit's 862 rules with the extra rules and found no marker, so
the decap placed before detailed routing breaks no rule. Density was not
checked.

The project's own scripts then ran on the same layout and all 16 passed
(``signoff: 16 passed, 0 failed``): the floorplan and scan check with the
spare cells, the route check, the sleep check (81 of 81 clamps), the seam
bypass, ``make clocks`` (skew 0.122 ns in both trees), the netlist
simulations, the frame bound, the sleep clock and clock stop checks (15 of
15 runs, the enable term checks included), the unit benches, both
equivalence proofs, the busy window check and the busy configuration's
power and ir items:

.. code-block:: text

   BUSY WINDOW PASS
   PASS  power        4 of 4 items passed, 608 s
   figures: power_mw=87.558
   signoff: 16 passed, 0 failed

.. list-table:: Release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, hold (sign-off)
     - +0.506, +0.058 ns
     - +0.592, +0.065 ns
   * - power, workload mean
     - 22.49 mW
     - 22.83 mW
   * - drop, workload mean (VDD, VDDT, VSS)
     - 0.66%, 0.078%, 0.30%
     - 0.69%, 0.081%, 0.29%
   * - drop, busy window (VDD, VDDT, VSS)
     - 0.68%, 0.68%, 0.72% (86.58 mW)
     - 0.71%, 0.70%, 0.72% (87.56 mW)
   * - clock skew, always-on and tracking
     - 0.125, 0.113 ns
     - 0.122, 0.122 ns
   * - insertion, always-on and tracking
     - 2.748, 2.759 ns
     - 2.748, 2.776 ns
   * - memory leads
     - 0.365 to 0.420 ns
     - 0.360 to 0.423 ns
   * - utilization, strip and tracking region
     - 60.4%, 60.6%
     - 60.9%, 60.9%
   * - decap, VDD and VDDT
     - none
     - 0.911 nF, 4.611 nF
   * - spare groups
     - none
     - 168 (2,184 cells)
   * - global route before detailed routing
     - 5 tracks over on 5 edges
     - 5 tracks over on 5 edges
   * - leakage, strip, slow corner
     - 25.8 uW
     - 29.9 uW

Each own check's ``_fail`` or ``test_`` target ran once on the 1.3 layout
(the working build of ``719e03d``, same DEF), and each failed its damaged
input as expected: ``test_check`` (a moved pin, a spare flop moved into the strip, a spare
group moved onto its neighbour), ``test_check_route``, ``check_sleep_fail``,
``test_clocks``, ``test_equivalence``, ``bound_sim_fail``,
``sleep_clock_fail``, ``clock_stop_check_fail``, ``gate_terms_fail``,
``unit_sims_fail``, ``busy_window_check_fail``, ``netlist_sims_fail``,
``current_profile_decaps`` and ``test_views``.

Hand-off views
--------------

``make views THREADS=8`` on the working build of ``719e03d`` (the release
DEF, sha256 ``27ed3acf``) wrote every view and read each back
(``views as built: check exit 0, power intent check exit 0``), and
``make test_views`` failed on each damaged copy as expected. The LEF's
outline (3,135.36 x 2,090.34 um) and all 215 pins, with their layers and
rectangles, are those of release 1.2's LEF, compared pin by pin.

Release run
-----------

``signoff run signoff/ttp.toml --release -j 6 --out build/signoff_release``
on the same build at commit ``dd642c7`` took 78 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2907 s
   PASS  rtl          7 of 7 items passed, 4678 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=22.83 period_ns=6.45 setup_slack_ns=0.59167 hold_slack_ns=0.064694
   SIGNOFF PASS ttp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars hold, the power goal of 50 mW among the goals, and the
record item finds this run's figures equal to ``runs/signoff.csv``.

CI's early check
----------------

CI runs ``signoff run --early`` on the placed layout. With the spare cells
it failed there, because the spare flops are hung on their clock leaves
only at the clock stage:

.. code-block:: text

   fail registers: 168 registers are clocked in no mode: spare_0_0_flop/CLK, ...
   fail endpoints/shift: 504 endpoints are unconstrained: spare_0_0_flop/D, ...

``make ci_early`` now reads the clock stage's layout, the first on which
every register is clocked, and passes there (``constrained 26 of 26``,
``sdc 30 of 30``). This changes no layout.
