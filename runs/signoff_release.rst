Sign-off of release 1.0
=======================

``make signoff THREADS=8`` ran on commit ``beae5e2`` in a clean clone with an
empty ``build/``: the layout from synthesis to GDS, the whole ``signoff run
signoff/ttp.toml --record`` in all three modes at every corner, with the
kit's extra DRC rules run for this release, and then the project's own
scripts on that layout. The design is the watershed's walks (commit
``d9d55e2``), clock gates of four to eight registers, the scripted clock
trunks and the flow's reading of the wires with sign-off's capacitance
scale. The sign-off command took 92 minutes, most of it in the extra DRC
rules on one core. Its verdict line:

.. code-block:: text

   SIGNOFF PASS ttp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_frame_cycles=11835 synth_cells=89064 die_area_um2=5.9444e+06 power_mw=70.084
            setup_slack_ns=0.46375 hold_slack_ns=0.063808

The own scripts ended ``signoff: 10 passed, 1 failed``. ``clocks`` fails
on the trees' skew, which stands in ``signoff/pending``, so the block is not
signed off as a whole.

``signoff run signoff/ttp.toml --release`` then ran on the same build and
commit, with the release bars. It leaves the kit's extra rules out for a
design of over 10,000 cells, which the run above had covered, and checks
that ``signoff.csv`` holds this build's figures. It took 38 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1423 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ttp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, slow corner, every mode
     - +0.464 ns
   * - hold, both corners, every mode
     - +0.064 ns
   * - clocks, port budgets and port skew
     - 24 of 24 items
   * - slew, capacitance, fan-out
     - 28 of 28 items
   * - routing, antennas, LVS
     - pass (the memories are black boxes in LVS)
   * - DRC with the kit's extra rules
     - 3 of 3 items; density was not checked
   * - static IR drop at 70.08 mW, taps as sources
     - VDD 0.515%, VDDT 0.515%, VSS 0.620% (limit 1.6%)
   * - bench, coverage
     - 13 of 13; lines 99.06%, branches 97.49%
   * - mutants
     - 27 of 30 over all modules (bar 26), 15 of 20 in control logic (bar 14)
   * - gate-level runs
     - 18 of 18
   * - rtl check
     - pass; 93 of 71,416 compare points rest on 20,000 random cycles

.. list-table:: Own scripts on the same layout
   :header-rows: 1

   * - script
     - result
   * - ``check``
     - pass (strip 60.8%, tracking region 56.0% after the ECO stage)
   * - ``check_route``
     - pass (0 router violations, 0 antennas, setup +0.401 ns, hold +0.066 ns)
   * - ``clocks``
     - fail: skew 0.286 ns (always-on) and 0.313 ns (tracking) against 150 ps,
       insertion 2.846 and 2.949 ns against 2.82 ns; memory leads 0.304 to
       0.420 ns
   * - ``netlist_sims``
     - pass (scan shift through 16 chains, power-up, sleep with the first
       packet after each wake as the model's)
   * - ``bound_sim``
     - pass: zigzag 20,019, spiral 67,680, 32 peaks 67,702, nested 36,627
       cycles against the derived 85,660 and the 155,000 of a frame
   * - ``sleep_clock``, ``unit_sims``
     - pass
   * - ``equivalence``, ``equivalence_final``
     - equivalent (exit 0)

The static drop rests on the bench's workload run (``+test=workload``),
which is the peak workload of the requirements: ten contacts with two merged
pairs, three frames 1 ms apart. Sign-off takes its activity at the typical
corner (``[power]`` in ``signoff/ttp.toml``), without cell delays, so glitch
power is left out.

Found after the run
-------------------

Synthesis stores the power controller's isolation register inverted, so the
net ``u_power_ctrl/iso_en_q`` is its ``Q_N`` output. ``constraints/sleep.sdc``
sets ``Q`` to 1, which on this netlist means isolation off, so the sleep mode
was timed with the clamps passing data rather than held. That mode then
times more paths than it needs, not fewer, and it passed. The case analysis
must be set on the clamp enable instead, which changes the constraints and
so the build, and is left to the next release.

Global route still starts detailed routing 32 tracks over its reserved
capacity on 31 gcell edges (``congestion_route.rst``), and the corner
blockage west of the boundary memory row is left empty by placement.
