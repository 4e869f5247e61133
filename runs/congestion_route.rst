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

Outline at 62% counting memories
--------------------------------

On the outline of ``runs/outline.rst`` the memory rows were placed again,
with every channel sized from the nets that must pass it, and the partial
blockage of global placement was removed. The floorplan stage counts the
nets in the netlist and prints the sizes:

.. code-block:: text

   floorplan: 491 nets cross the domain boundary, boundary channel 174.72 um wide for 491 tracks
   floorplan: 128 read nets of the filtered banks and 86 nets from the strip to the frame band, gaps of 76.32 um between the groups for 214 tracks
   floorplan: channel between the groups 71.82 um tall for 214 tracks

A gap carries 2.81 tracks per micron, the Metal2 and Metal4 tracks that the
global router leaves (half of Metal2, 85% of Metal4), since no vertical layer
crosses a memory. The boundary channel runs through the label south row,
between statistics banks 2 and 3, and through the baseline row below it,
between the command pins and the AFE pins. The channel between the groups is
sized for the same 214 nets on Metal3 and Metal5 (2.99 tracks per micron
after the router's share and the Metal5 straps).

The trials below ran to global route at 4 threads, each from the one
before unless the row says otherwise. The router gave the same figures at 4
and 8 threads on one configuration, and a trial kept is marked.

.. list-table:: Global route, tracks over the adjusted capacity (gcell edges)
   :header-rows: 1

   * - run
     - first route
     - after repair
     - setup after repair (ns)
     - where, after repair
   * - release-1.0 outline with the 40% channel (build of ``6eb162c``)
     - 9 (9)
     - 32 (31)
     - 0.069
     - west end of the label south row, tightest gcell 115%
   * - new outline, rows as before, no blockage (kept)
     - 9 (9)
     - 16 (15)
     - 0.028
     - the 50 um gaps of the label north and frame south rows nearest the middle
   * - boundary channel, trunk still at the release-1.0 positions
     - 33 (33)
     - 40 (39)
     - 0.227
     - the same gaps, where the old trunk positions fell off the new gaps
   * - gaps of 76.32 um between the groups, boundary channel (kept)
     - 19 (15)
     - 30 (23)
     - 0.321
     - between the groups, where the nets jog from one row's gap to the other's
   * - the same without the boundary channel
     - 11 (11)
     - 26 (20)
     - 0.253
     - the same
   * - channel between the groups 71.82 um tall (kept)
     - 2 (2)
     - 8 (8)
     - 0.084
     - frame band and label band, one track each
   * - the same, target density 0.60
     - 1 (1)
     - 8 (8)
     - 0.019
     - strip and frame band
   * - frame band of 64 rows instead of 60
     - 4 (4)
     - 9 (9)
     - 0.137
     - strip at the boundary channel's foot, frame band
   * - 60 rows, every net routed again after the repair
     - 2 (2)
     - 2 (2) after the new route
     - -0.153
     - frame band
   * - trunk rising through the boundary channel (kept)
     - 3 (3)
     - 15 (15)
     - 0.034
     - strip, frame band
   * - two sites of cell padding in global placement (kept)
     - 2 (2)
     - 7 (7)
     - 0.055
     - strip at the boundary channel's foot, frame band, at TopMetal1 strap columns
   * - via stacks from the rails two cuts wide instead of four
     - 3 (3)
     - 7 (7)
     - 0.535
     - the same places
   * - the same, target density 0.60
     - 4 (4)
     - 12 (12)
     - 0.027
     - strip, label band
   * - three more incremental route sessions after the repair
     - 3 (3)
     - 6 (6)
     - 0.535
     - the same places
   * - baseline row's west half one channel width further west
     - 4 (4)
     - 16 (16)
     - 0.199
     - label band, the gaps of the label north row
   * - the same, half a channel width
     - 3 (3)
     - 8 (8)
     - 0.107
     - strip, label band

The boundary channel cleared the corner at the west end of the label south
row, and no overflow has been there since. The gaps and the channel between
the groups, sized from their counts, cleared the overflow that the wider
outline first moved there. What is left is one track on each of a few gcell
edges, and it moves between the strip (around the boundary channel's foot),
the frame band under the delta banks' pins and the labeler's logic from one
trial to the next. Most of those edges lie on a TopMetal1 strap column,
whose via stacks on every rail take horizontal tracks, but narrower stacks
left the count unchanged, and neither they nor the other trials that did not
lower it were kept.

The outline was then derived again twice, because the tracking region ended
over 62% after the ECO stage (``runs/outline.rst``), and ended at 6,431 sites
by 542 rows. Those runs used the kept settings above (boundary channel, gaps
of 76.32 um, a 71.82 um channel between the groups, the trunk through the
boundary channel, two sites of padding, four-cut stacks).

.. list-table:: Global route on the final outlines (8 threads)
   :header-rows: 1

   * - outline
     - first route
     - after repair
     - setup after repair (ns)
   * - 6,409 x 540
     - 2 (2)
     - 7 (7)
     - 0.055
   * - 6,419 x 541
     - 1 (1)
     - 7 (7)
     - 0.182
   * - 6,431 x 542, before the grid's narrow stacks were removed
     - 0 (0)
     - 4 (4)
     - 0.032
   * - 6,431 x 542 (``36f28b5``)
     - 1 (1)
     - 15 (15)
     - 0.114
   * - the same, cells swelling to a density of 0.7 instead of 0.8
     - 1 (1)
     - 5 (5)
     - 0.019

On ``36f28b5`` ten of the 15 edges lay in the labeler's logic west of the
middle of the label band, where routability-driven placement had let cells
swell to a density of 0.8. Held to 0.7, which the bands have room for at 51%
outside the memories, those cells spread and five edges were left.

.. code-block:: text

   grt.log, density 0.7
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (907.2, 633.6) (936.0, 662.4) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

``congestion_outline.png`` is the placement of that global route stage,
drawn by ``scripts/layout_picture.py`` from ``build/flow/grt/ttp.def``, with
the boundary channel between the statistics banks of the label south row and
the baseline row's halves either side of it. The ``TRK`` fence no longer has
an empty square west of the label south row.

Result
~~~~~~

The first route of every final outline ends with at most one track over, and
once with none, against 9 on the release-1.0 outline, and the tightest gcell
falls from 115% to 102 to 107%. The aim of no overflow at the end of global
route is still not met: the repair on the global wires and its incremental
route leave 4 to 15 tracks over, one on each edge, in places that move from
run to run. On the final layout these are two edges in the strip at the
boundary channel's foot and at the baseline row's east half, one in the
frame band under the delta banks' pins and two in the label band. Detailed
routing ended with no router violation and no antenna violation, and the ECO
stage met setup (+0.333 ns) and hold (+0.052 ns).

Rounds at the full edges
~~~~~~~~~~~~~~~~~~~~~~~~

The congestion report of the repaired global route lists, for each edge over
its adjusted capacity, the nets on it. The global route stage now routes
those signal nets again in an incremental session, up to five times, with
the nets of every edge listed before. From the second run on, the cells
within one gcell of each full edge also get a site of padding on each side
and are legalized again. Every figure below is the global route stage of a
full run at 8 threads.

.. list-table:: Global route, gcell edges one track over
   :header-rows: 1

   * - run
     - first route
     - after repair
     - after the rounds
   * - nets routed again, three rounds (6,431 x 542)
     - 1
     - 5
     - 1 (3, 1, 1)
   * - five rounds, with the nets of earlier rounds
     - 2
     - 12
     - 4 (8, 6, 6, 5, 4)
   * - five rounds with padding
     - 1
     - 6
     - 3 (5, 5, 5, 5, 3)
   * - the same on 6,455 x 544
     - 9
     - 12
     - 9 (13, 12, 9, 9, 9)
   * - release 1.1 (6,490 x 547, ``1e3b2c6``)
     - 2
     - 11
     - 9 (10, 9, 8, 8, 9)

.. code-block:: text

   grt.log, release 1.1
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (907.2, 590.4) (936.0, 619.2) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   global route: 9 gcell edges over at the end

The rounds take a few edges off and then stop, because the nets on a full
edge have no shorter way round and the padding only moves the excess to the
next edge. The edges that stay lie at the foot of the boundary channel in the
strip, where the crossing nets turn along the strip under a TopMetal1 strap
column (capacity 13 to 14 tracks against about 20 beside it), and around the
labeler's logic. The aim of no overflow before detailed routing is NOT met:
release 1.1 starts detailed routing 9 tracks over on 9 edges, one track each,
against 32 on 31 edges in release 1.0. Detailed routing ends with no
violation. The strap column at the channel's foot was not moved, which is the
next change to try, since it sets the capacity where the excess gathers.

Strap column at the channel's foot
----------------------------------

Of the nine edges that release 1.1 left over, six lie in one column at
x = 1,785.6 to 1,792.8 um, from y = 115 to 194 um, with capacities of 13 to
24 tracks. That column is the VDD strap at x = 1,790.9 um, 5 um west of the
east end of baseline bank 1 and so at the foot of the boundary channel. The
others lie at the west end of baseline bank 2 (one) and in the frame band
under the VDDT strap at x = 2,182.9 um (two).

.. code-block:: text

   congestion_repaired.rpt, release 1.1 (4 threads)
   violation type: Horizontal congestion
   	comment: capacity:13 usage:14 congestion:1
   	bbox = (1785.6000, 165.6000) - (1792.8000, 172.8000) on Layer -
   global route: 9 gcell edges over at the end

The routes were counted from the guides of the global route stage, per
gcell edge and layer, on vertical lines every 7.2 um across the strip.
Below the bank (27 gcell rows) the lines near the foot carry 445 to 459
tracks on Metal3 and Metal5. The load falls off to the west to about 390
tracks at bank 0, because the routes from ingest end at the banks' pins
along their south edges. A gcell row without a strap offers 24 tracks (10
on Metal3 and 14 on Metal5), one with a Metal5 strap 16 to 18, and each
rail stack takes 4 more (the report gives 20 and 13 for such rows). On the
VDD strap's line Metal3 carries 9 to 11 tracks in every row from y = 29 um
up, and the rows above y = 86 um that have no Metal5 strap carry 20 to 24
tracks, their capacity. The VDD strap's stacks sit on 17 rows that have no
VDD strap on Metal5, so the line there offers 496 tracks against 564 beside
it, and the 454 tracks on it fill the upper rows. The VSS strap at
x = 1,768.9 um stands on the same line of routes, with stacks on 18 rows.

Fix
~~~

The power grid stage now leaves out the rail stacks of the two straps
within one strap pitch west of the foot, below the baseline banks, and
their rails are fed at the next straps of their net (``flow/pdn.tcl``).

.. code-block:: text

   pdn.log
   grid: 2 straps within 75.6 um west of the boundary channel's foot at x 1801.1 um, 235 rail stack shapes below the baseline banks removed

The foot then holds no edge over. One edge is left, at the west end of
bank 0, where the routes turn around the bank under the VSS strap at
x = 937.3 um, and the rounds stop there.

.. code-block:: text

   congestion_repaired.rpt, after the fix
   	comment: capacity:14 usage:15 congestion:1
   	bbox = (928.8000, 180.0000) - (936.0000, 187.2000) on Layer -
   global route: 1 gcell edges over at the end

Four further trials, each from the one before, did not lower the count and
were not kept. Placement is routability driven, so every change to the grid
places the block anew, and the edges that are left move between the strip,
the label band and the frame band from trial to trial.

.. list-table:: Global route at 4 threads, gcell edges one track over
   :header-rows: 1

   * - run
     - first route
     - after repair
     - after the rounds
     - setup and hold on global wires (ns)
   * - release 1.1 grid (``b986812``)
     - 2
     - 11
     - 9
     - 0.047, 0.033
   * - no stacks under the two straps west of the foot (kept)
     - 3
     - 5
     - 1
     - 0.059, 0.042
   * - also under the two straps at the west end of bank 0
     - 3
     - 8
     - 3
     - 0.020, 0.038
   * - also every other rail stack of every rail, the ends kept
     - 1
     - 5
     - 2
     - 0.028, 0.033
   * - also the Metal5 straps below the banks open within half a pitch of the foot
     - 0
     - 1
     - 1
     - -0.370, 0.046
   * - also every net across the full edge's line within 12 gcells routed again
     - 0
     - 1
     - 1
     - -0.370, 0.046

The last trial changed the global route stage alone, and its routes ended
as before. In the fourth trial the first route had no edge over, and its
congestion report was the one of the trial before, which the router had not
replaced. The global route stage now removes the reports before each route.

Result
~~~~~~

The kept build (``make eco THREADS=4`` on ``06e5657``) starts detailed
routing one track over on one gcell edge, against nine in release 1.1. The
aim of a global route without overflow is still NOT met. The sign-off
figures below come from ``signoff run --only grid,ir`` and ``--only slack``
on that build. The release 1.1 column is the ``make signoff`` run of
``3b72c3d``.

.. list-table:: Release 1.1 against the kept build
   :header-rows: 1

   * - figure
     - release 1.1
     - kept build
   * - gcell edges over when detailed routing starts
     - 9
     - 1
   * - router violations after detailed routing and after the ECO stage
     - 0
     - 0
   * - ECO stage, setup and hold in the flow's own timing
     - +0.333, +0.052 ns
     - +0.259, +0.056 ns
   * - sign-off setup and hold, every mode and corner
     - +0.334, +0.041 ns
     - +0.284, +0.054 ns (60 of 60 items)
   * - static drop on VDD, VDDT and VSS at the workload's power
     - 0.69, 0.73, 0.73% (86.49 mW)
     - 0.71, 0.72, 0.75% (86.94 mW)
   * - power grid connectivity (sign-off's grid check)
     - pass
     - pass, 9 of 9 items

The drop stays under half of its 1.6% limit, and the taps and their
sources in ``signoff/ttp.toml`` are unchanged. The workload's power differs
from release 1.1 by 0.45 mW because the repairs of the new placement differ.
Not run on this build: DRC, LVS, antennas by sign-off, the clock and
electrical checks, equivalence and the gate-level runs.

Netlist with the tracking clock stop
------------------------------------

Main with the tracking clock stop (``909c1ee``) adds a few registers to the
power controller and changes the domain gate's enable. It was rebuilt at 4
threads from the synthesis stage on, with the grid of the section above, and
global route ended 4 tracks over on 4 gcell edges. The build gave the same
reports when run again at the same thread count.

.. code-block:: text

   grt.log, 909c1ee
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (792.0, 763.2) (820.8, 792.0) um: 108% of what detailed routing can fill; 0.1% of the die is above 100%.
   [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
   global route: 4 gcell edges over at the end

.. list-table:: Edges over at the end of global route on ``909c1ee``
   :header-rows: 1

   * - gcell (um)
     - direction
     - capacity, usage
     - place
   * - (1,792.8, 187.2)
     - horizontal
     - 24, 25
     - strip, top gcell row below baseline bank 1 at the channel's foot
   * - (2,325.6, 1,886.4)
     - horizontal
     - 17, 18
     - frame band, below delta buffer 1's bank 0
   * - (2,253.6, 1,922.4)
     - horizontal
     - 14, 15
     - frame band, VDDT strap column at x = 2,258.5 um below the frame
       north row's gap
   * - (1,612.8, 1,533.6)
     - vertical
     - 14, 15
     - the label north row's gap between label bank 1 and statistics bank 0

The bank west ends in the strip hold no edge on this netlist. The repair on
the global wires adds 1,278 buffers for slew, capacitance and fan-out, 2,497
for setup (295 removed) and 595 for hold, and resizes 6,210 cells, and the
incremental route after it moves only the changed nets.

Counts
~~~~~~

The routes were counted from the guides, per gcell edge and layer, as in the
section above.

* Strip. Below bank 1 the line at x = 1,800 um carries 446 routes on Metal3
  and Metal5 against 564 tracks (79%). The rows from y = 94 um up to the bank
  are full (10 of 10 on Metal3, 13 to 14 of 14 on Metal5 where no strap runs),
  while the twelve rows below y = 94 um leave about 100 tracks free. Over the
  bank Metal5 carries 43 to 46 routes.
* Frame band. Every vertical line from x = 2,174 to 2,333 um carries 463 to
  517 routes over the band's 31 gcell rows. The seven rows below the frame
  north row carry 20 to 23 where no Metal5 strap runs and 13 to 17 where one
  does, which is at or within two tracks of their capacity. On the line at
  x = 2,260.8 um, 41 of the 132 routes in those rows are outputs of the
  frame writer's read registers (``read_q``) in front of delta buffer 1's
  banks, which run west to x = 1,909 to 1,942 um.
* Label north row. At its middle (y = 1,476 um) the gap between label bank 1
  and statistics bank 0 carries 179 vertical routes, 18 of the about 19.5
  tracks of each gcell column, while the two other gaps of the row carry 89
  and 40.
* Labeler. The edges of the tightest area (777 to 842 um, y = 792 um) are
  crossed by 60 nets of the equivalence tables' logic with 5 to 9 pins and
  50 to 250 um tall, over cells at 30 to 67% density, so the demand there
  comes from passing nets rather than from crowded cells.

Fix
~~~

An incremental route after the repair keeps every net that the repair did
not touch on its old route. Routing every net again on the same repaired
netlist and placement left 4 edges instead of 14. The global route stage now
routes the whole block after the repair, and each round of padding is
followed by a full route as well. On ``909c1ee`` the rounds went from 4 edges
to 5, 1, 3, 5 and 1.

.. code-block:: text

   grt.log, full routes after the repair
   [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   global route: 1 gcell edges over at the end

   congestion_repaired.rpt
   	comment: capacity:16 usage:17 congestion:1
   	bbox = (2253.6000, 1929.6000) - (2260.8000, 1936.8000) on Layer -

The edge left is the VDDT strap column below the frame north row's gap,
where the read data of delta buffer 1 runs west along the band's top rows.

Trials not kept
~~~~~~~~~~~~~~~

Each trial ran to the end of global route at 4 threads. The grid trials
place the block anew, and the edges left moved between the strip, the frame
band, the label north row's gap and the labeler's logic.

.. list-table:: Global route on ``909c1ee``, gcell edges over
   :header-rows: 1

   * - run
     - first route
     - after repair
     - at the end
     - setup and hold on global wires (ns)
   * - as merged
     - 1
     - 14
     - 4
     - +0.252, +0.068
   * - full route after the repair, incremental rounds
     - 1
     - 4
     - 4
     - +0.093, +0.058
   * - a further track taken from each full edge's gcell, full routes
     - 1
     - 4
     - 18
     - -0.049, +0.061
   * - full routes after the repair and in the rounds (kept)
     - 1
     - 4
     - 1
     - +0.057, +0.050
   * - Metal5 straps 2.0 um wide, the tap straps 3.0 um, incremental rounds
     - 4
     - 12
     - 3
     - +0.262, +0.060
   * - the same with full routes
     - 4
     - 5
     - 2
     - -0.042, +0.056
   * - full routes, no rail stacks within 50.4 um below the frame north
       row's gaps
     - 2
     - 8
     - 3
     - -0.061, +0.049
   * - also rail stacks of the tracking grid two cuts wide
     - 1
     - 3
     - 3
     - +0.131, +0.031
   * - also no stacks below the banks at bank 0's west end, and at the
       straps within a strap pitch west of each gap's east bank
     - 1
     - 8
     - 1
     - -0.181, +0.045
   * - also Metal5 straps 2.0 um wide
     - 1
     - 5
     - 3
     - -0.219, +0.063

Taking a track from the gcell of each full edge only raised the count,
because the demand there comes from pins inside those gcells. Leaving out
the stacks below the frame north row's gaps cleared the frame band, and the
narrower stacks of the tracking grid cleared its vertical edges, but in both
runs the edges left moved elsewhere and the count did not fall below that of
the kept run. The last two trials also lost setup on the global wires.

Result
~~~~~~

Global route on ``909c1ee`` with the kept stage ends 1 track over on 1 gcell
edge, against 4 as merged. The aim of a global route without overflow is NOT
met. Detailed routing, the ECO stage and sign-off were not run on this
state, since the aim comes first, so no router violation count, sign-off
slack or drop is given here. The grid, the outline, the pins and the taps
are as merged. Setup on the global wires falls from +0.252 to +0.057 ns,
because the repair was timed on the routes before the full route, and the
ECO stage's repair on the routed database was not run to show what it
recovers. The edges left sit where a region runs at or near its capacity
(the frame band's top rows, the label north row's busiest gap, the
labeler's logic and the strip below bank 1), and which of them overflows
changes from run to run, so a single fix at one place moved the edge to
another in every trial.
