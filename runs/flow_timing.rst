Flow timing against sign-off
============================

The flow times the block at two corners in one session, slow (1.08 V,
125 C) and fast (1.32 V, -40 C), with the 5% derates of the constraints.
Sign-off times each corner alone from its own extraction of the routed
layout. Before the change below, the flow read the labeler's lookup paths
(``look_low_q`` and ``look_high_q`` to ``look_root_q`` in ``u_trk/u_labeler``)
0.43 to 0.49 ns better than sign-off, and the ECO stage repaired setup with
0.55 ns in hand to cover that.

Labeler lookup paths
--------------------

Cause
~~~~~

The worst path of the frozen block was timed in one session on
``build/flow/eco/ttp.odb``, changing one input at a time from the flow's way
to sign-off's. Sign-off extracts once and scales the capacitance unit of its
SPEF to 1.12 pF at the slow corner and 0.88 pF at the fast one. The flow read
its SPEF unscaled at both corners, and its estimates used the platform's
wire values unscaled too. That is most of the gap. The rest comes from the
libraries and the extraction itself. The flow read the kit's Liberty
(release 0.1.4), while sign-off reads the flow platform's copy of the same
corners (release 0.1.3), whose tables time these paths 0.07 ns faster. The
platform's wire script also sets 2 ohm on each cut, which ``set_layer_rc``
writes into the database that every stage saves, where sign-off takes the
kit's 20 ohm. That costs only 2 ps here.

.. code-block:: text

   sign-off, timing/func/slow_1p08V_125C/setup.rpt (frozen block)
     6  170.4827  1.0773  0.9952  3.8358 ^ u_trk/u_labeler/look_low_q[0][3][0]$_DFFE_PP0P_/Q_N (sg13g2_sdfrbp_1)
     1   67.2796  1.2223  1.1072  5.8077 v u_trk/_091672_/Y (sg13g2_nand4_1)
                                        0.1224   slack (MET)
   flow, the same path on the flow's SPEF
     6    0.1530  0.9630  0.9570  3.6294 ^ u_trk/u_labeler/look_low_q[0][3][0]$_DFFE_PP0P_/Q_N (sg13g2_sdfrbp_1)
     1    0.0581  1.0623  0.9852  5.4251 v u_trk/_091672_/Y (sg13g2_nand4_1)
                                        0.6103   slack (MET)

.. list-table:: ``look_low_q[0][3][0]`` to ``look_root_q[0][3][5]`` on the frozen ECO block, slow corner
   :header-rows: 1

   * - timing
     - slack (ns)
   * - flow as it was (kit Liberty, SPEF unscaled, 2 ohm cuts)
     - 0.610
   * - flow's SPEF scaled by 1.12
     - 0.161
   * - extracted again with 20 ohm cuts, scaled by 1.12
     - 0.159
   * - the same with the platform's Liberty
     - 0.232
   * - sign-off's SPEF with the kit's Liberty
     - 0.049
   * - sign-off's SPEF with the platform's Liberty
     - 0.122
   * - sign-off's own report
     - 0.122

What remains after the first three changes, 0.11 ns on this path, is the
extraction. The router's extraction reads the long nets of these paths 3 to
4% lighter than sign-off's extraction (0.0647 pF against 0.0677 pF on the
``_091672_`` net, both scaled). Every row was timed in a layout session on
the saved database, with ``constraints/func.sdc`` and its derates.

Fix
~~~

``flow/setup.tcl`` now reads the platform's Liberty for both corners, sets
the wire values for each corner with the capacitance scaled by 1.12 (slow)
and 0.88 (fast), and sets the cuts to 20 ohm. Its ``read_parasitics`` reads
one extracted SPEF at each corner with the capacitance unit scaled, as
sign-off reads it. The route and ECO stages use it. The ECO stage now repairs
setup with 0.15 ns in hand, which covers the extraction's 0.11 ns.

Result
~~~~~~

The block was rebuilt from the floorplan with ``make eco THREADS=8`` (commit
``137afdd``), and ``signoff run signoff/ttp.toml --only slack`` was run on
it (60 of 60 items passed). The table gives the four worst lookup paths of
the new block, timed by the flow in its ECO stage, by a layout session on
the ECO database with sign-off's new SPEF, and by sign-off itself.

.. list-table:: Lookup paths on the rebuilt ECO block, slow corner (ns)
   :header-rows: 1

   * - path to ``look_root_q``
     - flow
     - sign-off's SPEF
     - sign-off
   * - ``look_low_q[1][2][1]`` to ``[1][2][3]``
     - 0.228
     - 0.175
     - 0.175
   * - ``look_low_q[1][3][3]`` to ``[1][3][6]``
     - 0.181
     - 0.182
     - 0.181
   * - ``look_high_q[1][0][1]`` to ``[1][0][1]``
     - 0.185
     - 0.190
     - 0.190
   * - ``look_high_q[0][2][6]`` to ``[0][2][4]``
     - 0.215
     - 0.237
     - 0.238

.. list-table:: Block slack, flow's ECO report against sign-off (ns)
   :header-rows: 1

   * - block
     - flow setup
     - sign-off setup
     - flow hold
     - sign-off hold
   * - frozen (ECO margin 0.55)
     - 0.547
     - 0.122
     - 0.109
     - 0.109
   * - rebuilt (ECO margin 0.15)
     - 0.181
     - 0.175
     - 0.107
     - 0.110

The flow's slack now tracks sign-off's within 0.053 ns on these paths, and
its worst setup and hold slack within 6 and 3 ps.

Later builds
~~~~~~~~~~~~

Each later build was made with ``make eco THREADS=8`` and checked by its own
``signoff run signoff/ttp.toml --only slack`` (60 of 60 items passed each
time). With hold read alike, the ECO stage's hold margin went from 0.08 to
0.03 ns, as in the earlier stages, and its hold repair from 1,579 buffers to
149.

.. list-table:: Worst slack, flow's ECO report against sign-off (ns)
   :header-rows: 1

   * - build
     - flow setup
     - sign-off setup
     - flow hold
     - sign-off hold
   * - ``ea001a5`` (reset chains, channel; ECO hold margin 0.08)
     - 0.144
     - 0.192
     - 0.091
     - 0.095
   * - ``d2079cc`` (ECO hold margin 0.03)
     - 0.146
     - 0.203
     - 0.062
     - 0.062

On ``d2079cc`` the worst setup path of both, from ``u_trk/u_labeler/state[0]``
to the address of ``u_trk/u_filter/g_bank[0]``, reads 0.146 ns in the flow
against 0.203 ns in sign-off, and ``look_low_q[1][1][3]`` to
``lookup_root_b_q[4]`` reads 0.259 ns against 0.241 ns. The worst hold
path (``afe_data[27]`` to ``u_afe_fifo/in_data_q[27]``) reads 0.062 ns in both.

Placement-stage misses
----------------------

Cause
~~~~~

The frozen block read -3.716 ns of recovery and -0.511 ns of setup at the
placement stage. Both have one cause, the reset trees. Timing-driven global
placement buffers and sizes twice on its way and keeps the result, so it
put buffers (``rebuffer*``) on the reset nets while the cells were still far
from their places. The electrical repair of the placement stage, which plans
the buffers of every net, then buffered each link of those chains again.
The path from ``u_trk/u_filter_reset/stage2`` to ``u_trk/u_filter/fr_data[40]``
of the rebuilt block held 24 buffers of the global placer, all but one
``sg13g2_buf_1``, after global placement, and 51 buffers after the
electrical repair.

.. code-block:: text

   place.log, frozen block
        0 |  0 |    0 | 0 | 0 | 0 | +0.0% | -5.626 | -79.3 | 44 | u_trk\/u_filter\/fr_data\[35\]$_DFFE_PP0P_/RESET_B
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of
   the period would stay missed. Fewer steps were taken, so a run at a longer period can end with shorter paths.
   worst slack max -3.716

The setup repair started 5.6 ns short on these recovery checks, judged the
target out of reach and took fewer steps. It left the reset chains in place,
and with them the data path from ``u_trk/u_frame_writer/read_q[176]`` to
``u_trk/u_filter/g_lane[1].vertical_q[16]``, whose first net is driven by a
``sg13g2_buf_1`` of the global placer with 0.141 pF of wire. The clock tree
stage removed 5,096 buffers and repaired both, so the later stages met.
After the change to the wire values the same repair started 3.3 ns short,
kept going and removed the chains itself, so the outcome depended on
whether its first steps came within reach.

Fix
~~~

``flow/place.tcl`` removes the global placer's buffers behind every reset
pin before the electrical repair, which then plans each reset tree from its
source. This took 4,165 buffers out of the rebuilt block. The trial run went
from the rebuilt ``scan_stitch`` database through the placement stage at 2
threads, so its figures are not those of a build at 8 threads.

.. list-table:: Placement stage, slow corner, ideal clocks
   :header-rows: 1

   * - run
     - repair starts at (ns)
     - failing ends at the start
     - worst slack after repair (ns)
   * - frozen block
     - -5.626 (recovery)
     - 44
     - -3.716 (recovery), -0.511 (setup)
   * - wire values changed (``137afdd``)
     - -3.256 (recovery)
     - 58
     - 0.186
   * - reset chains removed (trial)
     - -0.447 (setup)
     - 9
     - 0.190

The build of ``ea001a5``, whose placement ``d2079cc`` keeps, read 0.186 ns at
the placement stage, after 4,153 buffers came off the reset trees and the repair started at -1.349 ns on 5
ends (a labeler data path, ``peak_a_q[0]``).

Not done
--------

- The extraction of the flow stays 3 to 4% lighter than sign-off's on long
  nets, so the ECO keeps 0.15 ns of setup margin. Paths through the hold
  repair's delay cells read up to 0.057 ns worse in the flow than in
  sign-off, so the two do not differ in one direction only.
- ``scripts/check_route.tcl`` and ``scripts/clock_report.tcl`` still read
  ``final.spef`` unscaled with ``read_spef``, so their slack is the old,
  optimistic one. ``tools/synth.tcl`` and ``flow/views_setup.tcl`` still read
  the kit's Liberty.
- The placement trial ran once from one database. Whether the placement
  repair starts within reach for other seeds and thread counts is unchecked.
- The ECO stage reports that it removed the wires of 0 changed nets in
  every run, the frozen one too, although it inserts hold buffers. Detailed
  routing ended without violations each time, so the incremental route
  seems to have done it, but the check in the script does not see it.
