Global route congestion
=======================

Cause
-----

The first global route of the P = 2 design overflowed on 73,922 gcell edges.
The router named the frame group: 2,250 nets had to leave the area from
(1360.8, 1454.4) to (2942.9, 1973.2) um, across 1,252 tracks. The memories
block Metal1 to Metal4 and Metal5 runs east to west, so no vertical route
crosses a memory row, and a band between two rows reaches the rest of the
block only around the west ends of its rows.

The picture of that placement (``congestion_first.png``, drawn by
``scripts/layout_picture.py`` from the run's DEF, each cell coloured by its
unit) shows why. The 380 um frame band was filled with labeler, watershed and
unnamed tracking logic (blues), because the label band could not hold the
label group's cells. The filter (yellow) stood in the west channel, far from
its memories. Every net between the labeler in the frame band and its
memories and neighbours in the label band went around the rows.

.. list-table:: Cell area by region in the first placement (1,000 um2)
   :header-rows: 1

   * - unit
     - frame band
     - label band
     - under the label group
     - west channel
   * - labeler
     - 140
     - 212
     - 1
     - 2
   * - filter
     - 3
     - 10
     - 0
     - 178
   * - frame writer
     - 61
     - 5
     - 3
     - 47
   * - unnamed tracking logic
     - 185
     - 149
     - 90
     - 85

Fixes
-----

Three runs, each from what the previous one showed:

1. The frame band is sized from the cell area of the frame writer and the
   filter at the region's utilization (200.3 um for 0.586 mm2), and the label
   band takes the rest. Three filtered banks were moved into the label rows,
   so that the labeler would read them from its own band. The filter then
   followed them into the label band, the labeler again filled the frame band,
   and the overflow fell only to 62,369.
2. The filtered banks went back to the frame group, westmost in its south
   row, next to the west channel. The label group's south row was put on the
   domain boundary, so that the logic under it, which could reach the band
   only around the row's west end, joins the label band (915.1 um). Each unit
   then sat in one band (``congestion_bands.png``), and the overflow fell to
   40,828. What remained was vertical demand over the label north row and
   the frame south row, vertical demand over the south row between the strip
   and the tracking region, and east to west demand in the labeler's part of
   the band.
3. Neighbouring memories now stand 30 um apart, with no rows in the gaps, so
   each gap carries about 60 vertical tracks on Metal2 and 60 on Metal4
   through its row. Registers fed by a memory output are moved to their pins
   before legalizing. The overflow stayed at 41,143; Metal3 and Metal5 eased
   and Metal2 and Metal4 took the load. The labeler, whose label banks stood
   at the east end of the label north row, spilled into the east end of the
   frame band, and 874 nets had to cross the 72 um between the frame south
   row and the label north row there, across 393 tracks.
4. The label banks now stand westmost in the label north row, under the
   filtered banks, so the labeler lies in the west of the label band near
   both and the west channel. Global route then finished without the
   router's congestion error. 9,390 gcell edges remain over the capacity
   left after the 30% reserve, on 1.8% of the die, the tightest at 140% near
   (604.8, 1483.2) um, between the filtered banks and the label banks.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - tightest gcell
     - placed WNS (ns)
     - placed TNS (ns)
   * - first floorplan
     - 73,922
     - 1512%
     - -1.716
     - -897.9
   * - frame band sized, three filtered banks moved
     - 62,369
     - 1134%
     - -2.391
     - -2,339.6
   * - filtered banks westmost, label south row on the boundary
     - 40,828
     - 811%
     - -1.269
     - -191.8
   * - memory gaps, read registers at their pins
     - 41,143
     - 660%
     - 0.151
     - 0
   * - label banks westmost
     - 9,390
     - 140%
     - 0.265
     - 0

The RTL changed between these runs (a reset synchronizer in each unit and
timing fixes in the labeler, watershed, statistics, ingest and tracker), so
the slack figures compare floorplans only roughly; the last two runs share
the netlist of ``3677f1d`` (98,461 cells). The overflow figures are the
router's total over Metal2 to Metal5 with 30% of each layer held back.

Repair on global wires
----------------------

Timing on the first global routes was far worse than at placement: -6.481 ns
of setup and -0.972 ns of hold. The worst paths ran from watershed registers
through cells that drove 0.5 to 0.6 pF, that is nets that the router led
around the memory rows while placement had timed them straight across. The
global route stage now repairs design rules, setup and hold (with the same
margins as after the clock tree) on the global wires and routes the changed
nets again.

.. list-table:: Global route, label banks westmost, netlist of ``3677f1d``
   :header-rows: 1

   * - item
     - routed
     - repaired and routed again
   * - WNS (ns)
     - -6.481
     - -0.806
   * - TNS (ns)
     - -360.3
     - -85.5
   * - worst hold (ns)
     - -0.972
     - -0.144
   * - edges over the adjusted capacity
     - 4,471
     - 5,513
   * - tracks over the adjusted capacity
     - 9,390
     - 9,390
   * - area (um2)
     - 3,997,979
     - 4,058,339

.. code-block:: text

   4471 gcell edges exceed the adjusted capacity by 9390 tracks; all have free tracks.

No edge is over its physical track count; the overflow is against the
capacity left after the 30% reserve.

Open
----

The global route is not yet free of overflow against the adjusted capacity,
and timing on it misses by 0.806 ns of setup and 0.144 ns of hold. The worst
setup path now runs from the frame writer's input register ``in_data_q[40]``
to its row buffer ``rest_q[872]`` through a net of 0.72 pF. Watershed cells
still stand in the west of the frame band and the west channel
(``congestion_bands.png`` shows the run before the last two). Keeping each
unit in its band, by fences or by placement that sees the rows as walls, is
the next step, and detailed routing waits for it.
