Global route overflow before detailed routing
=============================================

The global route stage routes the block, repairs design rules, setup and
hold on the global wires and routes the changed nets again. The router
holds back 50% of Metal2, 40% of Metal3 and 15% of Metal4 and Metal5, and
overflow here is counted against what is left. On the frozen block the
first route ended 139 tracks over on 130 gcell edges, and the route after
the repair 180 tracks over on 170 edges, all of them with free tracks.

Where and why
-------------

The congestion reports (``build/flow/grt/congestion.rpt`` and
``congestion_repaired.rpt``) were binned by place and drawn over the cell
density and the memories. Most of the overflow lies in one corner, from
(780, 436) to (1086, 740) um, just north-west of ``u_trk/u_stats/g_bank[2]``,
the westmost memory of the row on the domain boundary.

.. code-block:: text

   grt.log, frozen block
   [INFO GRT-9011] Tightest area (907.2, 604.8) (936.0, 633.6) um: 116% of what detailed routing can fill; 1.5% of the die is above 100%.
   [INFO GRT-9010] 170 gcell edges exceed the adjusted capacity by 180 tracks; all have free tracks.

The memories on the boundary row and the strip's row below it stretch from
x = 1086 um to the east edge, and block Metal1 to Metal4. A vertical net
between the strip and the north of the tracking region can cross them only
in the 30 um gaps or around the west end of the rows, so these nets gather
at that corner. The cells there are the labeler's lookup and
equivalence-table logic at 55 to 75% of the area, which is not dense, but
its nets add their own demand. Of the 468 nets on the crowded edges of the
first route, 116 span more than 300 um, such as the frame writer's input
data, which runs 1,055 um from a delay cell at (989, 620) um to
``in_data_q[48]`` in the frame band. Two columns of the power grid's stripes
(x = 884 to 898 um and 1088 um), whose via stacks sit on every rail, cut
the capacity further, and the overflow lines up along them.

The density cap of global placement was not the cause. With the cells
allowed to swell to 0.9 instead of 0.8 the first route ended 150 tracks
over. Running the router longer (50 rounds of its own, or 100) ended at the
same figure, and routing every net again after the repair brought the
final figure from 170 to 136 tracks but cost 0.17 ns of setup on the
global wires.

Fix
---

Global placement now holds the cells of that corner to 40% of its area,
by a partial placement blockage from the memory's north-west corner 306 um
west and 304 um north. The labeler's logic moves out of the corner, and the
nets that pass it get the room. The first trial (2 threads, from the
rebuilt ``scan_swap`` database) cleared the corner. What remained lay west
of the blockage, where the labeler's logic had moved, and at the pin edges
of the labeler's memories.

.. list-table:: Global route, tracks over the adjusted capacity (gcell edges)
   :header-rows: 1

   * - run
     - first route
     - after repair
     - setup after repair (ns)
   * - frozen block
     - 139 (130)
     - 180 (170)
     - 0.564
   * - wire values changed (``137afdd``)
     - 91 (90)
     - 170 (166)
     - 0.050
   * - reset chains removed (trial)
     - 139 (138)
     - 228 (225)
     - 0.020
   * - channel at 40% (trial)
     - 79 (74)
     - 47 (47)
     - 0.031
   * - channel from x = 700 um at 50% (trial)
     - 106 (105)
     - 226 (220)
     - 0.030
   * - channel at 40%, routes aimed at 90% (trial)
     - 75 (72)
     - 116 (114)
     - 0.182
   * - channel at 40%, build at 8 threads (``ea001a5``)
     - 68 (68)
     - 86 (86)
     - -0.031

The trials each ran once, and their figures after the repair scatter widely
(47 to 228 tracks) for small changes of the placement, so only the first
route compares settings well. There the channel gave 68 to 79 tracks
against 91 to 150 without it.

Result
------

The build at 8 threads (``make eco THREADS=8`` on ``ea001a5``) still starts detailed
routing 86 tracks over on 86 gcell edges, so the aim of a global route
without overflow is not met. The corner west of the memory row is clear.
What remains is vertical demand at the pin edges of ``u_trk/u_labeler/g_bank[1]``
and ``u_trk/u_stats/g_bank[0]`` in the row at y = 1,316 um (32 edges), and
the labeler's logic just west of the channel, where the tightest gcell
moved to (705.6, 504.0) um, again at 116%. The repair on the global wires
adds overflow in every run, because the incremental route after it moves
only the changed nets, and its setup slack on the global wires was -0.031
ns in this build. Detailed routing of this build ended with no router
violations and no antenna violations, and the routed block met setup and
hold in the flow's own timing (0.266 and 0.051 ns).

Open
----

The remaining overflow is not cured. The labeler's logic needs a place
between the channel and its memories that does not put it back across the
nets from the strip. Moving the boundary row's westmost memory, or widening
the gaps in that row, are floorplan changes and were not tried.

Merged block
------------

On the block of ``d6da851``, with the watershed's walks (about 8,900 fewer
cells in the label band), the scripted clock trunks and the channel, the first
route ended 9 tracks over on 9 edges and the route after the repair 32 tracks
over on 31 edges, the tightest gcell at (907.2, 748.8) um at 115%. Detailed
routing ended with no violation. The aim of no overflow before detailed
routing is still not met, for the cause above.

The partial blockage is set at 40%, but on the release build (``make signoff``
on ``beae5e2``) no cell stands inside it after placement: the corner from
(780, 436) to (1,086, 740) um is left empty, about 0.09 mm2 of the tracking
region (the dark square in ``doc/layout.png``). The region's utilization
(56.0% after the ECO stage) leaves room for this, but the comment in
``flow/global_place.tcl`` describes the intent, not the outcome.
