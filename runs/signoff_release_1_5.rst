Release 1.5 sign-off
====================

Release 1.5 corrects the touch rule by a metal-only ECO on the release 1.4
routed database (``runs/eco_touch_1_5.rst``). ``make signoff THREADS=8`` ran
on commit ``fa0780d`` in a clean clone with an empty ``build/``. It rebuilt
release 1.4 to the same DEF as the release (sha256 ``1acc8b9e``) and the ECO
to DEF sha256 ``1b54d511``, the same as the working build on which the ECO
was judged.

What the run met
----------------

That commit's recipe started the ECO's sign-off run 45 minutes after release
1.4's, to keep the two runs' DRC apart. 28 minutes into release 1.4's run the
machine had 34 GB of its 47 GB in use, 16 GB of it in the run's main process,
so the recipe was held before the ECO's run started. A dry run of ``make
signoff`` in another checkout then started a second sign-off run there,
because make runs a recipe line that calls make even with ``-n``, and the
kernel's out-of-memory killer ended release 1.4's run at about 32 minutes:

.. code-block:: text

   Out of memory: Killed process 12361 (python3) total-vm:20763288kB, anon-rss:15655176kB

Every item that release 1.4's run had reached had passed: lock, design,
size, bench, placement, structure, antenna, coverage, grid, crossings,
parasitics, electrical, corners, slack, equiv, macros, exceptions, clocks,
constrained and sdc. Its DRC, LVS, power, drop, gate-level runs, mutants, rtl
and goals were not reached. The project's 15 own scripts had all passed on
release 1.4's layout before the run was ended. The recipe was then stopped,
the second run's processes ended, and the ECO's sign-off run was started on
the same build with the same command at 8 jobs. ``make signoff`` now runs the
two sign-off runs one after the other (``Makefile``, commit ``2fe2a5d``).

Release 1.4's sign-off was not run again in this session: its layout is the
one that gave SIGNOFF PASS (29 passed) and SIGNOFF PASS with the release bars
(30 passed) at release 1.4 (``runs/signoff_release_1_4.rst``), the same DEF
checksum, and the narrowed die goal of the limits (6,455,000 to 6,465,000
um2) holds for its 6,459,745 um2, which the ECO's run, on the same outline,
measured and passed.

ECO sign-off
------------

``signoff run signoff/ttp_eco.toml --record -j 8`` on the ``make signoff``
build, from 06:15 for 2 hours 7 minutes, with the kit's extra DRC rules:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        60 of 60 items passed, 457 s
   PASS  frozen       13 of 13 items passed, 634 s
   PASS  clocks       24 of 24 items passed, 890 s
   PASS  lvs          11 of 11 items passed, 1940 s
   PASS  ir           3 of 3 items passed, 2118 s
   PASS  gatesim      24 of 24 items passed, 3068 s
   PASS  mutants      2 of 2 items passed, 4117 s
   PASS  rtl          7 of 7 items passed, 4301 s
   PASS  drc          3 of 3 items passed, 7354 s
   PASS  goals        16 of 16 items passed, 0 s
   figures: bench_frame_cycles=11835 ... synth_cells=88603 die_area_um2=6.4597e+06
   power_mw=22.572 period_ns=6.45 setup_slack_ns=0.56068 hold_slack_ns=0.061971
   SIGNOFF PASS ttp-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen items give 0 changes for base layers, placement, clock tree,
ports, pins, pin order, outline and each layer from Via4 to TopMetal2. The
goals hold cells added, removed, resized and moved at 0, rerouted nets at 68,
the die at 6,459,745 um2 (goal 6,455,000 to 6,465,000) and the power at
22.572 mW (goal 50 mW). Mutants were caught at 27 of 30 and 15 of 20 in
control logic, coverage is 99.1% of lines and 97.6% of branches, and the
drop is 0.681% on VDD, 0.094% on VDDT and 0.337% on VSS. The DRC ran the
kit's extra rules and found no marker; density was not checked. The peak
memory in use during the run was about 40 GB, with the views built beside it.

The project's own scripts on the ECO's layout, RTL and bench ran beside the
ECO's sign-off run, and all 16 passed (the 15 of release 1.4 but
``busy_power``, with ``eco_netlist_cases`` and ``eco_bench``):

.. code-block:: text

   check: 0 failed
   route check: pass     0 router violations in build/eco/flow/eco/drc.rpt
   SLEEP CHECK PASS
   CLOCKS PASS
   touch_threshold on build/eco/flow/eco/ttp.v: pass
   register_limits on build/eco/flow/eco/ttp.v: pass
   eco: 16 passed, 0 failed

``busy_power`` on the ECO then ran alone after the sign-off run and passed:
0.703% on VDD, 0.800% on VDDT and 0.793% on VSS at 87.574 mW (release 1.4:
0.70%, 0.80%, 0.79% at 87.57 mW). With it, 17 of 17 own scripts passed on the
ECO. The clock report is that of release 1.4:

.. code-block:: text

   always-on  slow       2824    2.616    2.662    2.732    0.116     2.732 0.377..0.395
   tracking   slow      19135    2.661    2.708    2.785    0.124     2.785 0.348..0.409

``.ci/run`` in a clean clone with an empty ``HOME``, at commit ``2fe2a5d``,
passed its 9 steps (``ci: 9 passed, 0 failed``) in 14 minutes.

Release run
-----------

``signoff run signoff/ttp_eco.toml --release -j 8`` ran on the same build at
commit ``dd5e73d``, which adds documents, run records and this build's
``runs/signoff.csv`` rows of ``ttp-eco`` to the sign-off commit. It took 75
minutes alone on the machine:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 642 s
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  gatesim      24 of 24 items passed, 2238 s
   PASS  rtl          7 of 7 items passed, 3472 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ttp-eco: 31 passed; not applicable: rebuilt, levels, faults

The die goal and the power goal were among its goals, and its record item
found the run's figures within 2% of ``runs/signoff.csv``.
