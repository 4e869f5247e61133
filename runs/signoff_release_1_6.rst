Release 1.6 sign-off
====================

Release 1.6 is a new layout of the RTL with the FIFO words taken off the
write side's reset (``runs/afe_reset_1_6.rst``) and the touch rule of release
1.5 in the RTL. It keeps the release 1.4 outline, and pins, taps, trees,
decap and spares are built by the same scripts.

First run
---------

``make signoff THREADS=8`` on commit ``1737340`` in a clean clone. The layout
reached the ECO stage with setup +0.493 ns and hold +0.054 ns on the stage's
extraction, 0 router violations, global route 1 track over on 1 edge, and the
strip at 61.77% and the tracking region at 61.83% (``make check``). The
sign-off run was stopped 34 minutes in, during the kit's extra DRC rules,
once its one failure was understood. Every item it had reached passed but
one:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 891 s
           fail slow_1p08V_125C: 1 of 132517 loaded nets have no or partial parasitics (unrouted or open?): u_trk\/spare_9_5_low_b_net
   PASS  slack        60 of 60 items passed, 902 s
   PASS  clocks       24 of 24 items passed, 2018 s
   PASS  sdc          30 of 30 items passed, 2018 s

The net is the low tie net of one spare group, with eight pins. The sign-off
extraction, which reads the layout from the DEF, gave it two resistor
networks, the tie cell and the buffer in one and the AOI and multiplexer
pins in the other:

.. code-block:: text

   1 *466413:L_LO *113291:8 40.6424
   2 *113291:8 *113291:12 33.3936
   3 *113291:12 *113291:14 1.1968
   4 *113291:12 *466407:A 20
   5 *466406:A1 *113291:25 20
   6 *113291:25 *466406:B1 20.5104
   7 *113291:25 *113291:34 1.848

The Metal2 wire from (1133.28, 1793.82) to (1133.28, 1797.60) um, which
ends on the middle layer of the stacked Via1 and Via2 at the tie cell's pin,
is missing from them. The shapes in the DEF touch, and the flow's own
extraction of the same layout joins all eight pins. The router writes that
wire as a path of its own, ending where a later via-only path starts, and the
extraction of the DEF read on its own does not join them. Two of the
project's own scripts also failed in that run: the scan simulation, on the
unset contents of the 528 FIFO word flops, which had no reset to clear them
(``got x, expected 0``), and ``extra_cases``, because ``afe_reset_phases``
had not yet been merged.

Fixes
-----

- Removing the net's wires and routing it again on its own in the ECO stage
  gave the same wires, byte for byte the same DEF, so that was dropped.
- The final DEF writes the net's routing again as one tree of paths with
  the same wires and vias, each via inside a path and each path starting on
  a point that an earlier one reached (``scripts/def_wire_tree.py``, commit
  ``6151aad``). ``make open_nets`` reads a DEF on its own and extracts it
  with the kit's rules: it lists this net on the ECO stage's DEF and no net
  on the rewritten final DEF.
- The scan bench leaves out of its comparison the unset contents of flops
  whose reset a tie cell holds off, as they move down the chain while the
  others are held in reset (366 bits on chain 0), and the power-up bench does
  not require ``scan_out[0]`` to be known, since chain 0 ends on such a flop.
  The scan bench compared with those contents fails on chain 0
  (``make netlist_sims_fail``, ``compare_unset``).

Second run
----------

``make signoff THREADS=8`` on commit ``bc7f46f`` in a clean clone, with the
kit's extra DRC rules. The final DEF (sha256 ``b3c95340``) equals the one
the working build made from the same commit, on which ``make open_nets``
listed no net. The sign-off run started at 21:20. ``.ci/run`` ran beside it
for its first half hour and the view build and ``make open_nets`` for its
first quarter hour. Every item it reached passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  parasitics   3 of 3 items passed, 1204 s
   PASS  slack        60 of 60 items passed, 1267 s
   PASS  lvs          11 of 11 items passed, 2408 s
   PASS  clocks       24 of 24 items passed, 2612 s
   PASS  gatesim      24 of 24 items passed, 5067 s
   PASS  ir           3 of 3 items passed, 5312 s
   PASS  routing      6 of 6 items passed, 6689 s
   PASS  mutants      2 of 2 items passed, 7665 s
   PASS  rtl          7 of 7 items passed, 9123 s

The timing reports give a worst recovery slack of +0.602 ns in func and
sleep, which this record first gave as the setup slack; the setup slack is
+0.504 ns, as the third run's report gives it. Shift has +1.606 ns at the
slow corner, and the worst hold slack is +0.052 ns (fast corner). The drop logs give VDD 0.65%, VDDT 0.10% and
VSS 0.33% at the peak workload's power. The kit's main DRC rules and five of
the six parts of its extra rules ended with no marker. The sixth part
(``extra0``), which took about 99 minutes in release 1.5's run, was still
running after 181 minutes when the session had to commit its work, so the
run had given no verdict, ``runs/signoff.csv`` was not renewed and still
holds release 1.5's figures, and ``busy_power`` and ``check_record``, which
``make signoff`` runs after it, did not run, so that run gave no SIGNOFF PASS.

The 16 own scripts that ``make signoff`` runs beside the sign-off run all
passed: ``check``, ``check_route``, ``check_sleep``, ``check_taps``,
``seam_bypass``, ``clocks``, ``netlist_sims``, ``bound_sim``,
``sleep_clock``, ``clock_stop``, ``extra_cases``, ``unit_sims``,
``unit_idle``, ``equivalence``, ``equivalence_final`` and
``busy_window_check``. ``make clocks`` gives:

.. code-block:: text

   tree       corner registers      min     mean      max     skew insertion memory lead
   always-on  slow       2824    2.657    2.696    2.774    0.117     2.774 0.389..0.421
   tracking   slow      19135    2.625    2.681    2.772    0.147     2.772 0.341..0.413

The tracking skew of 0.147 ns is within the specification's 150 ps but not
within the 20 ps margin that the trees are held to, against 0.124 ns at
release 1.4; its cause was not analysed. ``.ci/run`` in a clean clone with
an empty HOME passed 7 of 7 at commit ``72b58e0``. ``make netlist_sims_fail``
failed every damaged input as expected, the new ``compare_unset`` among
them, and ``make open_nets`` failed on the ECO stage's DEF, as above.


Third run
---------

``make signoff THREADS=8`` on commit ``ab8a61d`` in a clean clone, with the
kit's extra DRC rules and nothing else running beside it. The design files
are those of ``bc7f46f``, and the flow's stages gave the same final DEF
(sha256 ``b3c95340``). The sign-off run took 3 hours 31 minutes. Its DRC
parts ran from 20 minutes in, and the longest part of the extra rules
(``extra0``) ran on one core for 3 hours 2 minutes, against about
99 minutes in release 1.5's run. It ended:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 756 s
   PASS  clocks       24 of 24 items passed, 1580 s
   PASS  power        4 of 4 items passed, 3607 s
   PASS  lvs          11 of 11 items passed, 5176 s
   PASS  gatesim      24 of 24 items passed, 5515 s
   PASS  ir           3 of 3 items passed, 5883 s
   PASS  mutants      2 of 2 items passed, 6951 s
   PASS  rtl          7 of 7 items passed, 7906 s
   PASS  drc          3 of 3 items passed, 12680 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ttp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (ECO)
     - release 1.6
   * - setup slack, func and sleep, slow corner
     - +0.561 ns
     - +0.504 ns (``u_trk/u_labeler/look_low_q`` to ``look_root_q``)
   * - hold slack, fast corner
     - +0.062 ns
     - +0.052 ns (``afe_eof`` to ``u_afe_fifo/in_eof_q``)
   * - power at the workload, typical corner
     - 22.57 mW
     - 22.58 mW
   * - static drop VDD / VDDT / VSS
     - 0.68% / 0.09% / 0.34%
     - 0.65% / 0.10% / 0.33%
   * - synthesized cells (sign-off count)
     - 88,603 (patched RTL)
     - 88,576
   * - DRC markers, 862 rules with the extra rules
     - 0
     - 0

The kit's density rules were not run. The rtl check proves 22,579 of 22,674
registers' next states and leaves 95 to 64 random runs of 20,000 cycles.
Mutants are caught at 27 of 30, control logic at 15 of 20.

``make signoff`` then ran ``busy_power`` and ``check_record`` and ended
``signoff: 20 passed, 0 failed``: the flow, the sign-off run and all 18 own
scripts. Over the busy window (13,807 cycles from 13,606 ns) the power is
87.26 mW and the static drop is VDD 0.68%, VDDT 0.87% and VSS 0.79%, against
1.6% (release 1.5: 0.70%, 0.80%, 0.79%). ``check_record`` holds the renewed
``runs/signoff.csv`` to the report:

.. code-block:: text

   record: pass ttp, 16 figures in runs/signoff.csv
   signoff: 20 passed, 0 failed

The 16 own scripts beside the run passed as in the second run, with the same
``make clocks`` table.

Tracking skew
-------------

``make clocks`` names the earliest and the latest register of the tracking
tree, and ``make clock_paths`` with those two names gives their clock paths
on the ECO stage's database (slow corner, no derates, the build of commit
``bc7f46f``). The latest register hangs under the latest group input of the
tree:

.. code-block:: text

        8    0.296    0.134    0.165    8.621 ^ trk_frameaabb/X (sg13g2_buf_16)
                      0.171    0.055    8.676 ^ clock_group_525/A (sg13g2_buf_16)
        8    0.148    0.081    0.198    8.874 ^ clock_group_525/X (sg13g2_buf_16)
                      0.087    0.017    8.891 ^ u_trk/u_filter/clockgate$_147/CLK (sg13g2_slgcp_1)
        1    0.010    0.084    0.190    9.081 ^ u_trk/u_filter/clockgate$_147/GCLK (sg13g2_slgcp_1)
        8    0.031    0.046    0.138    9.220 ^ clock_leaf_653/X (sg13g2_buf_8)
                      0.046    0.002    9.222 ^ u_trk/u_filter/g_lane[0].line_far_q[42]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)

The tap ``trk_frameaabb`` drives 0.296 pF, twice the load of its sibling
``trk_frameaaaa`` (0.148 pF), and its wire to ``clock_group_525`` adds
55 ps, so that group's input arrives at 2.226 ns, the latest of the
tracking tree's group inputs (2.131 to 2.226 ns in the
report's tap table). The group driver, clock gate and leaf buffer below it
add 0.546 ns. The earliest register, ``u_trk/u_labeler/code_free_q[160]``,
has no clock gate, and its pair of balance buffers leaves it at 2.625 ns,
56 ps before the mean. The ECO stage's pass on late groups sizes a group's
own cells and its group driver but not the tap above it, so a group under a
late tap stays late. No change was made for it in release 1.6.

Release bars
------------

``signoff run signoff/ttp.toml --release -j 8`` started on commit
``1549af0`` (the renewed ``runs/signoff.csv``) on the third run's build, into
a folder of its own. It leaves out the kit's extra rules, as a release of
over 10,000 cells does. It was stopped after 70 minutes, before its
routing, mutants, rtl, record and faults items, because the session had to
commit its work. Every item that it had reached passed:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 771 s
   PASS  clocks       24 of 24 items passed, 1448 s
   PASS  power        4 of 4 items passed, 2583 s
   PASS  lvs          11 of 11 items passed, 2923 s
   PASS  drc          3 of 3 items passed, 3842 s
   PASS  ir           3 of 3 items passed, 4068 s
   PASS  gatesim      24 of 24 items passed, 4182 s

The release bars therefore have no verdict for release 1.6.
