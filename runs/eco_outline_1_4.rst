ECO stage on the release 1.4 outline
====================================

The first build of the 6,443 x 543 outline (commit ``7c2334f``, 8 threads)
put both regions in their bands, but lost two release 1.3 results at the ECO
stage: setup slack fell from +0.605 to +0.322 ns, and the tracking clock tree
ended at 130.2 ps of skew, 0.2 ps past the 130 ps that leaves 20 ps to the
limit. Both were fixed in the ECO stage (``flow/eco.tcl``, commit
``0526674``), and the outline stayed as derived.

Setup
-----

Only three endpoints moved. All are lookups of the labeler, and the rest of
the design kept its release 1.3 slack (the statistics read registers at
+0.60 ns on both outlines).

::

  u_trk/u_labeler/look_root_q[1][2][5]$_DFF_PP0_/D    8.540    8.218    0.322 (MET)
  u_trk/u_labeler/look_root_q[0][3][1]$_DFF_PP0_/D    8.467    8.107    0.360 (MET)
  u_trk/u_labeler/look_root_q[1][3][7]$_DFF_PP0_/D    8.589    8.019    0.569 (MET)

The path has the same cells as in release 1.3, where it met with 0.825 ns.
On the new placement the last gate sits apart from its register::

     1    0.080    1.452    1.284    5.838 v u_trk/_085084_/Y (sg13g2_nand4_1)
     1    0.040    1.184    1.369    7.232 ^ u_trk/_085090_/Y (sg13g2_nor4_1)
     1    0.070    0.372    0.524    8.198 v u_trk/_085157_/X (sg13g2_or2_1)

The ECO stage repaired only paths within 0.15 ns of the period, so a path
at 0.32 ns was left alone. It now repairs every path within 0.5 ns. On the
new outline setup came back to +0.569 ns, the slack of the third lookup,
and the regions ended at 61.10% and 61.93% against 61.13% and 61.92% on the
first build.

Skew
----

The latest tracking registers sat below one ungated group of three
registers and a spare flop (``clock_pair_361``), 84 ps after the tree's
median, and the earliest 47 ps ahead of it. On the wires of the route stage,
before the ECO, this group was 44 ps late, and the stage's passes sized its
second stand-in and leaf buffer to bring it to 34 ps. After legalization and
routing of the resized cells it ended at 100 ps on the derated timing of the
stage. The passes judge the group on wires that the stage itself then
changes.

Taking in late groups from 70 ps instead of 80 ps was tried. It sized 25
groups instead of 11, brought the earliest register 8 ps further ahead and
left this group as it was, so the tracking tree went to 139 ps, and it was
not kept.

The fix is a last pass on the routed database. After the ECO's detailed
route the wires are extracted again, and each group still more than 75 ps
after its tree's median takes the sizes of its group buffer, stand-ins and
leaf buffer that make the latest register below the group buffer earliest,
with none there more than 50 ps ahead of the median. The changed nets are
routed again. On this outline the pass sized two of seven such groups::

  eco: routed group clock_pair_327 0.081 ns after the median, latest below its group buffer 0.081 ns, then -0.004 ns with sizes sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_8
  eco: routed group clock_pair_361 0.089 ns after the median, latest below its group buffer 0.089 ns, then 0.030 ns with sizes sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
  eco: 2 late groups on the routed wires resized

The other five are single leaf buffers already at their best size, 78 to
81 ps late on the stage's derated timing.

.. list-table:: ``make clocks`` at the slow corner, ECO stage of the 6,443 x 543 outline
   :header-rows: 1

   * - run
     - always-on skew
     - tracking skew
     - tracking latest register
     - setup, hold (ns)
   * - first build
     - 116 ps
     - 130.2 ps
     - ``spare_7_5_flop`` 2.792 ns
     - +0.322, +0.070
   * - repair within 0.5 ns, late groups from 70 ps
     - 112 ps
     - 139 ps
     - ``spare_7_5_flop`` 2.792 ns
     - +0.569, +0.070
   * - repair within 0.5 ns
     - 116 ps
     - 130.2 ps
     - ``spare_7_5_flop`` 2.792 ns
     - +0.569, +0.070
   * - repair within 0.5 ns, late groups sized on the routed wires
     - 116 ps
     - 124 ps
     - ``u_labeler/eq_q[126][1]`` 2.785 ns
     - +0.569, +0.070

Memory leads stayed at 0.348 to 0.409 ns (tracking) and 0.377 to 0.395 ns
(always-on), and insertion at 2.732 and 2.785 ns against the budget of
2.82 ns. The spare flop was the latest register only because its leaf was
late. It arrives with the other three registers of its group.

Not done: the pass sizes cells only, so a group that is late at every size
(none on this outline) would stay late.
