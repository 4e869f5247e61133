Band fences and routing channels
================================

Cause
-----

After the memory clocks were taken ahead of the registers (``clock_tree.rst``),
global route still overflowed on 5,952 tracks and missed setup by 1.827 ns
after its repair. The worst paths drove nets of 0.5 to 0.6 pF that ran around
the memory rows. The picture of that run, with the congestion of the repaired
route over it, showed why. The filter's row buffers (748 ``line_far_q`` and
526 ``line_near_q`` flops, with their clock gates) stood at the east end of
the label band, under the statistics banks, about 2 mm by way of the west
channel from the delta and filtered banks they read and write. Watershed and
labeler cells stood in the frame band and the west channel.

.. list-table:: Cell area by unit and place, run before the fences (1,000 um2)
   :header-rows: 1

   * - unit
     - label band
     - frame band
     - west channel and gaps
   * - frame writer
     - 8
     - 112
     - 1
   * - filter
     - 126
     - 63
     - 15
   * - labeler
     - 353
     - 19
     - 5
   * - watershed
     - 84
     - 47
     - 79

Fixes
-----

Five runs from the floorplan, each on what the one before showed. All share
the netlist of 98,461 cells (``3677f1d``, and ``72d3a90`` from the fourth run
on, whose RTL differs in assertions only).

1. The tracking domain is fenced as two exclusive regions, ``TRK`` from the
   strip to the top of the label north row and ``TRK_FRAME`` above it. The
   frame writer and the filter go to ``TRK_FRAME`` and every other tracking
   cell to ``TRK``. Synthesis names registers, clock gates and memories by
   unit but not the logic between them, so each unnamed cell joined the band
   that most of its neighbours were in. The frame band is sized from the frame
   group so found (0.698 mm2, 238.1 um). The global router holds back 50% of
   Metal2, where the pins crowd, 40% of Metal3 and 15% of Metal4 and Metal5,
   in place of 30% everywhere, which had left Metal2 29% used while the
   vertical layers overflowed. Setup after the repair came to -0.102 ns and
   hold to 0.030 ns. Of the 5,810 tracks over capacity, 2,400 lay around the
   labeler's equivalence tables (``eq_q``), an area of mux trees only 62% full,
   1,900 at the mouths of the memory gaps and in the 40 um gap between the
   groups, and 780 in the strip's east end.
2. Placement became routability driven, with the density capped at 0.8. The
   gap between the groups became a channel of 60 um with a placement blockage
   over it, since cells there could reach their units only around the rows.
   The overflow fell to 3,793 and setup to -0.033 ns. The gaps of the frame
   south row now overflowed end to end: one of them carried 118 nets against
   86 tracks.
3. Behind the single-port memories of the two mixed label rows lies a strip
   18 um deep, up to the back of the taller statistics banks. Cells there,
   above the label banks and under the track state memory, reached their logic
   only around the rows, so both strips are blocked. That cleared the strip's
   east end (780 to 0 tracks). Placement was also asked to hold the routes to
   90% of the capacity, which did not ease the equivalence tables and was
   dropped. Setup then failed by 2.473 ns, on a labeler path through a cell in
   the frame band that drove 0.39 pF. The vote by all neighbours had put the
   labeler's logic behind the filtered banks' read registers into the frame
   band, so labeler paths crossed both rows twice, and these were the nets in
   the crowded gaps.
4. An unnamed cell now joins the band of the cells it drives, and only one
   that drives no named cell follows its drivers. 365 cells moved to the label
   group. The overflow fell to 2,857, with setup at -0.649 ns after the
   repair. The gaps of the frame south row and the label north row still
   overflowed, now with the filtered read data itself (``fr_data``, 128 nets
   to the labeler and the watershed).
5. The gaps of those two rows are 50 um wide, and the rows take no cells in
   them. Setup was met after the repair (+0.046 ns) and the overflow fell to
   1,040 tracks, with no gcell edge over its physical track count. What is
   left lies around the labeler's equivalence tables at the west end of the
   label band (about 700 tracks) and in the west gap of the label north row
   (about 250).
6. The first detailed route of run 5 left 22 violations on Metal1, all on one
   rail at y = 1436.4 um: VDD against VDDT. The boundary between the two
   tracking regions lay 1.06 um above that row edge, so the row between took
   no cell of either group, and the fillers there stayed on VDD. The boundary
   now lies on the next row edge, and a filler joins the group of the region
   that holds its middle. This run routed with no violation.
7. The equivalence table's 2,032 registers got two sites of padding on each
   side. The overflow rose to 2,854 tracks, since the table's broadcast nets
   grew with it, and the padding was dropped again.

Six scan input nets (``scan_in[11]`` among them) broke the Metal5 antenna
ratio after the detailed route, at up to 2,255 against 200: they run from the
east edge of the strip to chain heads across the tracking region, mostly on
Metal5, where the router's cure, which lifts wire to a higher layer, has no
room. The route stage now checks the antennas after the route and, where any
remain, adds diodes on the routed nets and lets the router complete the
changed nets. On the database of run 7 that took the count from 7 to 0 with
27 diodes and no router violation. A diode in a tracking region joins its
group by location, like the fillers.

Results
-------

.. list-table:: Global route, slow corner, after the repair on global wires
   :header-rows: 1

   * - run
     - placed WNS (ns)
     - WNS after the tree (ns)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
   * - before the fences
     - 0.265
     - 0.016
     - -1.827
     - -141.2
     - -0.391
     - 5,952
   * - 1, fences and layer reserves
     - -0.118
     - 0.188
     - -0.102
     - -0.1
     - 0.030
     - 5,810
   * - 2, routability, channel between the groups
     - -0.594
     - 0.365
     - -0.033
     - -0.0
     - 0.037
     - 3,793
   * - 3, strips behind short memories, routes at 90%
     - -0.272
     - 0.286
     - -2.473
     - -14.1
     - 0.019
     - 4,068
   * - 4, unnamed logic by its loads
     - -0.266
     - -0.206
     - -0.649
     - -6.7
     - 0.031
     - 2,857
   * - 5, 50 um gaps where the filtered data crosses
     - -0.690
     - 0.390
     - 0.046
     - 0
     - 0.037
     - 1,040
   * - 6, region boundary on a row edge
     - 0.236
     - -0.206
     - -0.513
     - -5.6
     - 0.039
     - 1,146
   * - 7, padding on the equivalence table
     - 0.199
     - 0.349
     - -0.371
     - -3.8
     - 0.030
     - 2,854

Placed WNS is with ideal clocks, and its misses are mostly reset recovery
paths, which the clock tree stage repairs. Runs 5 and 6 differ by 2.7 um in
one region boundary, yet their setup after the repair differs by 0.56 ns, so
a difference of that size between two runs says little about a change. The overflow is the router's total
of tracks over the capacity left after its reserves, which differ from the
earlier runs' flat 30%.
