Runs
====

Each row is one run of the flow that decided something, with its record.
The RTL was frozen from commit ``e3eea88`` and the outline from commit
``7a66767`` (``outline.rst``): a later change to either needs a reason from a
report, a review finding or a failing test. The RTL changed three times
since: for the watershed's frame time (finding R3-1, failing ``make
bound_sim``), with the walks of commit ``d9d55e2``; for the touch rule
(finding R9-1, failing ``touch_threshold``), made by a metal ECO in release
1.5 and in the RTL from commit ``19027ea``; and for the FIFO words' reset
(finding R10-1, failing ``afe_reset_phases`` and the FIFO unit bench), commit
``1faf38b``. The outline was derived again for release
1.1 at 62% counting memories (finding R5-1) and for release 1.4 at 62% in
each region from the release 1.3 layout (findings R8-1 to R8-3), and is
frozen at 6,443 sites by 543 rows (``outline.rst``). The outline is placed as fixed figures.
``signoff.csv`` is written by ``signoff run signoff/ttp.toml --record`` and
holds the figures of the last recorded run.
Timing is at the slow corner with scan flops, clock gates, 5% OCV and the
setup uncertainty in, from the last stage that was timed: placement with
ideal clocks, the clock tree stage with the built trees and placement
wires, global route with its wires, or the ECO on the routed database with
extracted wires. WNS and TNS are setup, hold is the worst hold slack over
both corners. Overflow is the global router's total of tracks over the
capacity left after its reserves (30% on every layer up to the fences, then
50%, 40%, 15% and 15% on Metal2 to Metal5). DRC is the detailed router's count
of violations left. Area is the cell and memory area at placement. A dash
marks a figure not measured.

.. list-table::
   :header-rows: 1

   * - record
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``p_choice.rst``
     - P = 8, 4, 2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 3,365,977 (synthesis, P = 2)
   * - ``power_grid.rst``
     - 94,442 cells
     - placement
     - -1.949
     - -605.3
     - -
     - -
     - -
     - 3,807,770
   * - ``reset_trees.rst``, before
     - 97,533 cells
     - clock tree
     - -2.753
     - -1,987.4
     - 0.019
     - -
     - -
     - 3,862,469
   * - ``reset_trees.rst``, after; ``congestion.rst``, first floorplan
     - 97,533 cells
     - global route, congested
     - -1.362
     - -1,122.5
     - 0.030
     - 73,922
     - -
     - 3,867,997
   * - ``congestion.rst`` 1; ``clock_tree.rst``
     - about 98,400 cells
     - global route, congested
     - -2.558
     - -2,489.9
     - 0.032
     - 62,369
     - -
     - 3,915,963
   * - ``congestion.rst`` 2
     - about 98,400 cells
     - global route, congested
     - -0.838
     - -131.7
     - 0.031
     - 40,828
     - -
     - 3,906,742
   * - ``congestion.rst`` 3; ``clock_tree.rst``
     - 98,461 cells (``3677f1d``)
     - global route, congested
     - 0.037
     - 0
     - 0.035
     - 41,143
     - -
     - 3,871,474
   * - ``congestion.rst`` 4
     - 98,461 cells (``3677f1d``)
     - global route
     - -6.481
     - -360.3
     - -0.972
     - 9,390
     - -
     - 3,866,914
   * - ``congestion.rst``, repair on global wires
     - 98,461 cells (``3677f1d``)
     - global route, repaired
     - -0.806
     - -85.5
     - -0.144
     - 9,390
     - -
     - 3,866,914
   * - ``clock_tree.rst``, memory clocks five levels up
     - 98,461 cells (``3677f1d``)
     - global route, repaired
     - -1.827
     - -141.2
     - -0.391
     - 5,952
     - -
     - 3,866,914
   * - ``band_fences.rst`` 1, fences
     - 98,461 cells (``3677f1d``)
     - global route, repaired
     - -0.102
     - -0.1
     - 0.030
     - 5,810
     - -
     - 3,879,756
   * - ``band_fences.rst`` 2, routability, channel
     - 98,461 cells (``3677f1d``)
     - global route, repaired
     - -0.033
     - -0.0
     - 0.037
     - 3,793
     - -
     - 3,896,752
   * - ``band_fences.rst`` 3, strips behind short memories
     - 98,461 cells (``3677f1d``)
     - global route, repaired
     - -2.473
     - -14.1
     - 0.019
     - 4,068
     - -
     - 3,866,196
   * - ``band_fences.rst`` 4, unnamed logic by its loads
     - 98,461 cells (``72d3a90``)
     - global route, repaired
     - -0.649
     - -6.7
     - 0.031
     - 2,857
     - -
     - 3,893,697
   * - ``band_fences.rst`` 5, 50 um gaps
     - 98,461 cells (``72d3a90``)
     - detailed route, timed at global route
     - 0.046
     - 0
     - 0.037
     - 1,040
     - 22
     - 3,890,942
   * - ``band_fences.rst`` 6, boundary on a row edge; ``routed.rst``
     - 98,461 cells (``72d3a90``)
     - ECO on the routed database
     - 0.010
     - 0
     - 0.050
     - 1,146
     - 0
     - 3,863,371
   * - ``band_fences.rst`` 7, padding on the equivalence table
     - 98,461 cells (``72d3a90``)
     - detailed route
     - -0.249
     - -3.3
     - 0.005
     - 2,854
     - 0
     - 3,893,087
   * - ``routed.rst``, second run: port buffers, memory clock fan-out, ECO margins
     - 98,461 cells (``72d3a90``)
     - ECO on the routed database
     - 0.052
     - 0
     - 0.085
     - 1,715
     - 0
     - 3,862,494
   * - ``signoff_first.rst``, whole sign-off of the ``band_fences.rst`` run 6 block
     - 98,461 cells (``72d3a90``)
     - sign-off, extracted wires, every mode and corner
     - -0.358
     - -3.0
     - -0.017
     - -
     - 0
     - 3,863,371
   * - ``outline.rst``, labeler lookups a cycle ahead, buf_16 domain root
     - 98,576 cells (``1b59b67``)
     - ECO on the routed database
     - 0.242
     - 0
     - 0.085
     - -
     - 0
     - -
   * - ``outline.rst``; ``signoff_second.rst``, whole sign-off of this block
     - 98,576 cells (``f807b6a``)
     - sign-off, extracted wires, every mode and corner
     - 0.019
     - 0
     - 0.111
     - -
     - 0
     - -
   * - ``signoff_second.rst``, ties per pin, port buffers on the scan clamps,
       slew margins, ECO setup margin 0.55 ns
     - 98,576 cells (``7a66767``, outline of ``4fd9a49``)
     - sign-off of slack, electrical and clocks
     - 0.487
     - 0
     - 0.112
     - -
     - 0
     - -
   * - ``signoff_second.rst``, ``outline.rst``, frozen outline, ``make signoff``
     - 98,576 cells (``7a66767``, run on ``b14132c``)
     - sign-off, extracted wires, every mode and corner, SIGNOFF PASS
     - 0.122
     - 0
     - 0.109
     - 180
     - 0
     - -
   * - ``flow_timing.rst``, wires and cells read as sign-off reads them, ECO
       setup margin 0.15 ns
     - 98,576 cells (``137afdd``)
     - sign-off of slack (flow 0.181, hold 0.107)
     - 0.175
     - 0
     - 0.110
     - 170
     - 0
     - -
   * - ``flow_timing.rst``, ``congestion_route.rst``, reset trees rebuilt,
       channel west of the boundary row, hold margin 0.03 ns
     - 98,576 cells (``d2079cc``)
     - sign-off of slack (flow 0.146, hold 0.062)
     - 0.203
     - 0
     - 0.062
     - 86
     - 0
     - -
   * - ``clock_tree.rst`` runs 1 to 4, scripted trunks, gates of 4 to 8 bits
     - 98,576 cells (``2633a24`` to ``2a8cd4c``)
     - ECO on the routed database (run 4)
     - 0.474
     - 0
     - 0.106
     - -
     - 0
     - -
   * - ``clock_tree.rst``, ``congestion_route.rst``, merged block: watershed
       walks, trunks, flow timing
     - 89,087 cells (``d6da851``)
     - sign-off of slack, electrical and clocks (flow 0.401, hold 0.066)
     - 0.464
     - 0
     - 0.064
     - 32
     - 0
     - -
   * - ``signoff_release.rst``, release 1.0, ``make signoff`` with the kit's
       extra DRC rules
     - 89,064 cells (``beae5e2``)
     - sign-off, extracted wires, every mode and corner, SIGNOFF PASS
     - 0.464
     - 0
     - 0.064
     - 32
     - 0
     - 2,557,200 (cells at sign-off)
   * - ``clock_tree.rst`` attempt 6, levels below the taps sized by
       measurement, release-1.0 outline
     - 89,087 cells (``7dad801``)
     - ECO on the routed database, extracted wires
     - 0.221
     - 0
     - 0.054
     - -
     - 0
     - -
   * - ``outline.rst``, ``congestion_route.rst``, outline at 62% counting
       memories (6,431 x 542), channels sized from the crossing nets
     - 89,087 cells (``3f068d9``)
     - ECO on the routed database, extracted wires
     - 0.333
     - 0
     - 0.052
     - 5
     - 0
     - -
   * - ``clock_tree.rst``, ``outline.rst``, ``congestion_route.rst``,
       merged block on 6,455 x 544 with the ECO stage's leaf sizing
     - 89,087 cells
     - ECO on the routed database, extracted wires
     - 0.536
     - 0
     - 0.058
     - 15
     - 0
     - -
   * - ``signoff_release_1_1.rst``, release 1.1, ``make signoff`` with the
       kit's extra DRC rules (6,490 x 547)
     - 89,064 cells (``3b72c3d``)
     - sign-off, extracted wires, every mode and corner, SIGNOFF PASS, own
       scripts 13 of 13
     - 0.334
     - 0
     - 0.041
     - 9
     - 0
     - 2,604,800 (cells at sign-off)
   * - ``power.rst``, the tracking clock stop on the release 1.1 flow
     - 88,601 cells (``6b65f50``)
     - ECO on the routed database, extracted wires; sign-off's slack,
       clocks, power and drop checks pass (26.42 mW)
     - 0.472 (sign-off)
     - 0
     - 0.062 (sign-off)
     - -
     - -
     - -
   * - ``congestion_route.rst``, no rail stacks under baseline banks 0 and 1
       at the two straps west of the channel's foot
     - 89,087 cells (``5fb437c``)
     - ECO on the routed database, extracted wires
     - 0.259
     - 0
     - 0.056
     - 1
     - 0
     - -
   * - ``congestion_route.rst``, every net routed again after the repair and
       after each round of padding
     - 88,601 cells (``5602b7d``)
     - global route
     - 0.057
     - -
     - 0.050
     - 1
     - -
     - -
   * - ``clock_tree.rst``, ``power.rst``, smallest drivers below the taps,
       early leaves delayed (72.21 mW)
     - 89,087 cells (``bd28f05``)
     - ECO on the routed database, extracted wires
     - 0.434
     - 0
     - 0.045
     - 3
     - 0
     - -
   * - ``clock_tree.rst``, clock stop and smallest drivers merged; tracking
       skew 0.160 ns
     - 88,601 cells (``d436287``)
     - ECO on the routed database, extracted wires; sign-off's slack, clocks,
       power, drop, routing and antenna checks pass (22.44 mW)
     - 0.556
     - 0
     - 0.064
     - 5
     - 0
     - -
   * - ``clock_tree.rst``, ``power.rst``, the ECO stage's pass over late
       clock groups; skew 0.125 and 0.113 ns
     - 88,601 cells (``7d461c9``)
     - ECO on the routed database, extracted wires; sign-off's slack, clocks,
       power, drop, routing and antenna checks pass (22.49 mW)
     - 0.555
     - 0
     - 0.064
     - 5
     - 0
     - -
   * - ``signoff_release_1_2.rst``, release 1.2, ``make signoff`` with the
       kit's extra DRC rules (6,490 x 547)
     - 88,578 cells (``b1fc35c``)
     - sign-off, extracted wires, every mode and corner, SIGNOFF PASS, own
       scripts 13 of 14 (``check_sleep`` passed after its fix)
     - 0.506
     - 0
     - 0.058
     - 5
     - 0
     - 2,578,200 (cells at sign-off)
   * - ``decap_spares.rst``, decap locked with plain fill gaps only; tracking
       skew 0.161 ns
     - 88,601 cells (a first version of ``flow/route_decap.tcl``, not committed)
     - ECO on the routed database, extracted wires
     - 0.508
     - 0
     - 0.062
     - -
     - 0
     - -
   * - ``decap_spares.rst``, decap left out beside the resizable clock
       buffers by free sites; skew 0.127 and 0.123 ns
     - 88,601 cells (``416e332``)
     - ECO on the routed database, extracted wires
     - 0.548
     - 0
     - 0.064
     - -
     - 0
     - -
   * - ``decap_spares.rst``, with 168 spare groups; tracking skew 0.135 ns
     - 88,601 cells and 2,184 spare cells (``b7666fb``)
     - ECO on the routed database, extracted wires
     - 0.605
     - 0
     - 0.063
     - 5
     - 0
     - -
   * - ``decap_spares.rst``, group buffer sized with the stand-ins it takes
       over; skew 0.122 and 0.122 ns
     - 88,601 cells and 2,184 spare cells (``f861eb8``)
     - ECO on the routed database, extracted wires; sign-off's slack,
       electrical, parasitics, power and macros checks pass
     - 0.605
     - 0
     - 0.063
     - 5
     - 0
     - -
   * - ``signoff_release_1_3.rst``, release 1.3, ``make signoff`` with the
       kit's extra DRC rules, then ``signoff run --release``
     - 88,578 cells and 2,184 spare cells (``5bb7b33``)
     - sign-off, extracted wires, every mode and corner, SIGNOFF PASS (29
       passed), own scripts 16 of 16; release run SIGNOFF PASS (30 passed)
     - 0.592
     - 0
     - 0.065
     - 5
     - 0
     - 2,598,000 (cells at sign-off)
   * - ``outline.rst``, release 1.4 outline 6,443 x 543, first build;
       regions 61.13% and 61.92%, tracking skew 130.2 ps
     - 88,578 cells and 2,041 spare cells (``7c2334f``)
     - ECO on the routed database, extracted wires
     - 0.322
     - 0
     - 0.070
     - 4
     - 0
     - -
   * - ``eco_outline_1_4.rst``, setup repaired within 0.5 ns and late groups
       from 70 ps; tracking skew 139 ps, not kept
     - 88,578 cells and 2,041 spare cells
     - ECO on the routed database, extracted wires
     - 0.569
     - 0
     - 0.070
     - 4
     - 0
     - -
   * - ``eco_outline_1_4.rst``, late groups sized on the routed wires;
       skew 0.116 and 0.124 ns, regions 61.10% and 61.93%
     - 88,578 cells and 2,041 spare cells (``0526674``)
     - ECO on the routed database, extracted wires
     - 0.569
     - 0
     - 0.070
     - 4
     - 0
     - -
   * - ``signoff_release_1_4.rst``, release 1.4, ``make signoff`` with the
       kit's extra DRC rules, then ``signoff run --release``
     - 88,578 cells and 2,041 spare cells (``23de0e1``)
     - sign-off, extracted wires, every mode and corner, SIGNOFF PASS (29
       passed) with the die goal, own scripts 17 of 17; release run SIGNOFF
       PASS (30 passed) at ``0f3bc69``
     - 0.561
     - 0
     - 0.062
     - 4
     - 0
     - 2,598,000 (cells at sign-off)
   * - ``eco_touch_1_5.rst``, touch rule ECO, the 64 changed nets routed
       again whole on Metal2 to Metal4
     - patched RTL, 29 spare cells rewired (``18f426e``)
     - ECO on the routed release 1.4 database, extracted wires; ``ttp-eco``
       frozen check failed on Via4 and Metal5 (13 nets lost their Metal5
       wires)
     - 0.569
     - 0
     - 0.070
     - -
     - 0
     - -
   * - ``eco_touch_1_5.rst``, register outputs kept as fixed wiring with a
       branch each, Via4 and Metal5 blocked; 68 changed nets
     - patched RTL, 29 spare cells rewired (``fa0780d``)
     - ECO on the routed release 1.4 database; ``ttp-eco`` frozen 13 of 13
       and timing trial 60 of 60 slack items on sign-off's extraction
     - 0.560
     - 0
     - 0.069
     - -
     - 0
     - -
   * - ``signoff_release_1_5.rst``, release 1.5, ``make signoff`` on
       ``fa0780d`` (release 1.4's run ended by the kernel's memory limit),
       then the ECO's sign-off and ``signoff run --release``
     - 88,603 cells synthesized from the patched RTL, 29 spares rewired
       (``fa0780d``)
     - sign-off of ``ttp-eco``, extracted wires, every mode and corner,
       SIGNOFF PASS (30 passed), own scripts 17 of 17 on the ECO and 15 of
       15 on release 1.4
     - 0.561
     - 0
     - 0.062
     - 4
     - 0
     - 2,598,000 (cells at sign-off)
   * - ``signoff_release_1_6.rst``, first run of release 1.6, ``make
       signoff`` on ``1737340``, stopped at 34 minutes
     - 88,599 cells and 2,041 spare cells, FIFO words without reset, touch
       rule in the RTL (``1737340``)
     - sign-off, extracted wires: every item reached passed but
       parasitics, one spare tie net read as open from the DEF
     - 0.493
     - 0
     - 0.054
     - 1
     - 0
     - -
   * - ``signoff_release_1_6.rst``, release 1.6, ``make signoff`` on
       ``bc7f46f``, the tie net's routing written as one tree of paths
     - 88,599 cells and 2,041 spare cells (``bc7f46f``)
     - sign-off, extracted wires, every mode and corner: every item reached
       passed, the kit's extra DRC rules unfinished (no verdict); own
       scripts 16 of 16
     - 0.504
     - 0
     - 0.052
     - 1
     - 0
     - -
   * - ``signoff_release_1_6.rst``, third run, release 1.6, ``make signoff``
       on ``ab8a61d`` (design files of ``bc7f46f``), nothing beside it
     - 88,576 cells and 2,041 spare cells (``bc7f46f``)
     - sign-off, extracted wires, every mode and corner, SIGNOFF PASS (29
       passed), own scripts 18 of 18
     - 0.504
     - 0
     - 0.052
     - 1
     - 0
     - 2,599,000 (cells at sign-off)
