Frozen outline
==============

The floorplan script sizes each region from the synthesized netlist: the
cell area of the region, with every flop 16.3 um2 larger once it is a scan
flop, times a growth factor for the clock trees and timing repair, divided by
62%, plus the region's memories. The core is then the 3:2 rectangle of that
area, and the always-on strip takes an even number of rows along its south
edge, rounded up. The growth factors are measured per region on a routed
block and frozen with the outline.

Measurements
------------

The first factors came from the clock tree stage of the block of commit
``8668a25``, built with one factor of 1.15 for both regions. Its tree stage
placed 59.5% in the strip and 60.5% in the tracking region, which gives
1.15 x 59.5 / 62 = 1.104 and 1.15 x 60.5 / 62 = 1.122.

With those factors the block of commit ``1b59b67`` (the labeler with its
lookups a cycle ahead, and the buf_16 root by the domain clock gate) ended
over the target once the ECO stage had added its hold and port buffers.
Timing repair after the tree stage is part of the area as placed, so the
factors were taken again from the ECO stage, as the ratio of utilizations:
1.104 x 62.2 / 62 = 1.108 and 1.122 x 63.5 / 62 = 1.149 (commit ``4fd9a49``).

The sign-off fixes of commit ``7a66767`` (tie cells per pin, repair buffers
by an always-on driver kept in the strip, slew and capacitance margins) moved
area into the strip, and the block of the previous factors ended at 63.6% and
62.4%. The ratio of utilizations also understates the strip's growth, because
the strip was two rows taller than its need after rounding. The factors were
therefore taken as the placed cell area over the planned one: in the strip
0.636 x 0.604 mm2 placed against 0.585 x 0.62 mm2 planned, 1.108 x 1.059 =
1.173, and in the tracking region 0.624 x 3.863 mm2 against 3.878 x 0.62 mm2,
1.149 x 1.003 = 1.152. The strip then takes 74 rows.

.. list-table:: utilization of the area outside the memories, by stage
   :header-rows: 1

   * - commit
     - growth (strip, tracking)
     - core (um)
     - placement
     - clock tree
     - ECO stage
     - ECO setup, hold (ns)
   * - ``1b59b67``
     - 1.104, 1.122
     - 2,923.20 x 1,950.48
     - 57.5%, 59.0%
     - 61.4%, 62.5%
     - 62.2%, 63.5%
     - +0.242, +0.085
   * - ``4fd9a49``
     - 1.108, 1.149
     - 2,947.20 x 1,965.60
     - 57.0%, 57.6%
     - 60.7%, 60.6%
     - 61.8%, 62.0%
     - +0.407, +0.089
   * - ``7a66767`` with the factors of ``4fd9a49``
     - 1.108, 1.149
     - 2,947.20 x 1,965.60
     - 58.0%, 58.1%
     - 62.0%, 60.1%
     - 63.6%, 62.4%
     - +0.633, +0.110
   * - ``7a66767``
     - 1.173, 1.152
     - 2,958.24 x 1,973.16
     - 55.4%, 57.7%
     - 59.0%, 60.1%
     - 60.0%, 61.3%
     - +0.547, +0.109

The figures are those of ``make check_def`` on each stage's DEF, and the
slacks are the flow's own at the ECO stage, which sign-off reads on its own
extraction. The run of ``4fd9a49`` was made twice, in two build folders at 8
threads, and gave the same DEF. The strip ends below 62% because its height
moves in steps of two rows (0.022 mm2, about two points of its utilization).

Frozen outline
--------------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 2,978.40 x 1,995.84 um, 5.944 mm2
   * - core
     - 2,958.24 x 1,973.16 um, 5.837 mm2
   * - always-on strip
     - 279.72 um tall (74 rows), 0.827 mm2 with the four baseline memories
   * - tracking region
     - 2,958.24 x 1,693.44 um, 5.010 mm2 with 19 of the 23 memories
   * - needed by the script
     - 0.818 mm2 always-on, 5.016 mm2 tracking

The core is larger than the plan's estimate of 2.79 x 1.86 mm, because the
synthesized logic with scan flops is larger than the 1.9 mm2 that the plan
assumed. The outline is frozen with the RTL: the factors change only with a
reason from a report.

Fixed figures
-------------

Since the freeze the floorplan script places the outline as fixed figures
(6,163 sites by 522 rows, a strip of 74 rows and a frame band of 62 rows)
and no longer derives it from the netlist, so that a change of the netlist
shows as utilization. It still prints the utilization that its estimate
gives for each region against 62%. With the frozen netlist the script wrote
the same floorplan DEF as the derivation above (61.0% planned in the strip,
62.1% in the tracking region).

Outline at 62% counting memories
--------------------------------

The requirements count cells and memories as placed over a region's area,
while the outline above was sized for 62% of the area outside the memories.
Counted the first way, the routed release-1.0 block was over the target in
both regions. The outline was therefore derived again from that block's ECO
stage (``build/flow/eco/ttp.odb`` of commit ``6eb162c``), with fill cells
left out.

.. list-table:: Release-1.0 layout after the ECO stage
   :header-rows: 1

   * - region
     - cells (mm2)
     - memories (mm2)
     - area (mm2)
     - utilization counting memories
   * - strip
     - 0.383
     - 0.198
     - 0.827
     - 70.2%
   * - tracking region
     - 2.174
     - 1.127
     - 5.010
     - 65.9%

At 62% the strip needs 0.581 / 0.62 = 0.937 mm2 and the tracking region
3.302 / 0.62 = 5.325 mm2. With a core of 6,409 sites (3,076.32 um) the
tracking region needs 1,731.0 um, so it takes 458 rows (1,731.24 um,
5.326 mm2). At 6,408 sites 458 rows fall 81 um2 short, so 6,409 is the
narrowest core for that row count. The strip needs 304.6 um, or 80.6 rows,
and takes 82, the next even count (309.96 um, 0.954 mm2). The core is then
540 rows (2,041.20 um) tall, and with the margins of 10.08 um and 11.34 um
the die is 3,096.48 x 2,063.88 um (6.391 mm2, within the limit of 6.2 to
6.6 mm2). For that width a 3:2 die would be 2,064.32 um tall, 0.44 um more,
which is less than one row.

The floorplan script places these figures and prints its estimate for the
netlist, now counting memories. Its growth factors were taken again as the
cell area placed on the release-1.0 layout over the estimate without them:
1.179 for the strip and 1.136 for the tracking region. The frame band keeps
the frame group's 0.426 mm2 at 62% in 60 rows.

The first run on this outline (commit ``2236afe``) ended at 60.9% in the
strip and 61.9% in the tracking region after the ECO stage. Global placement
was then given two sites of padding on each side of a cell, which lowered the
global route overflow (``runs/congestion_route.rst``) but placed more cells,
and the tracking region ended at 62.1% (2.181 + 1.127 mm2). The outline was
therefore derived again from that measurement. The tracking region needs
3.308 / 0.62 = 5.336 mm2, and a core of 6,419 sites (3,081.12 um) by 541
rows, with 459 in the tracking region, gives a die of 3,101.28 x 2,067.66 um,
0.21 um from 3:2, and the growth factors became 1.182 and 1.140. On it the
cells grew again, and the tracking region ended
at 62.04% (2.189 + 1.127 mm2), with 61.0% in the strip.

The third derivation takes that measurement: the tracking region needs
3.317 / 0.62 = 5.350 mm2 and the strip 0.583 / 0.62 = 0.940 mm2. No width
gives both the fewest rows and a 3:2 die within one site: 459 tracking rows
need 6,424 sites or more, but a 541-row die is 3:2 within one site only at
6,419 or 6,420 sites. The tracking region therefore takes 460 rows, one
more than its need at that width, and the core 6,431 sites (3,086.88 um) by
542 rows (2,048.76 um). The die is 3,107.04 x 2,071.44 um (6.436 mm2), 0.12
um from 3:2. The tracking region is 1,738.80 um tall (5.367 mm2) and the
strip keeps 82 rows (309.96 um, 0.957 mm2), against a need of 304.5 um.

.. list-table:: Utilization counting memories by outline (``make check_def`` on each stage's DEF)
   :header-rows: 1

   * - outline (commit)
     - planned (strip, tracking)
     - placement
     - ECO stage
     - ECO setup, hold (ns)
   * - 6,409 x 540 (``2236afe``)
     - 60.9%, 62.0%
     - 57.6%, 60.0%
     - 60.9%, 61.9%
     - +0.363, +0.076
   * - 6,409 x 540, cell padding of two sites
     - 60.9%, 62.0%
     - not taken
     - 61.0%, 62.1%
     - +0.280, +0.054
   * - 6,419 x 541
     - 60.9%, 61.9%
     - not taken
     - 61.0%, 62.04%
     - +0.177, +0.044
   * - 6,431 x 542 (``36f28b5``)
     - 60.8%, 61.6%
     - 57.2%, 59.3%
     - 60.7%, 61.5%
     - +0.494, +0.052
   * - 6,431 x 542, cells swelling to 0.7
     - 60.8%, 61.6%
     - not taken
     - 60.6%, 61.5%
     - +0.333, +0.052

On the final layout the cells outside the memories fill 50.4% of the strip
and 51.3% of the tracking region after the ECO stage. The strip ends 1.4
points under the target because its height moves in steps of two rows
(0.023 mm2, 1.5 points of its utilization).

Both regions end at or below 62% after the ECO stage on 6,431 x 542, so the
outline is not derived again. The final run (8 threads) ended with setup
slack +0.333 ns and hold slack +0.052 ns in the flow's own timing, and ``make
check_route`` passed with no router violations, unrouted nets or antenna
violations.

Outline with the balanced clock trees
-------------------------------------

The clock levels below the taps were then sized by measurement, at the clock
tree stage and again on the extracted wires of the ECO stage
(``runs/clock_tree.rst``), and the cells grew. On 6,431 x 542 the tracking
region ended at 62.2% (2.214 mm2 of cells), and on a first outline derived
from that, 6,455 x 544, at 62.0% and then 62.3% (2.244 mm2) once the ECO
stage took the smallest of the closest leaf sizes and sized the memory
buffers again.

The outline was derived from that last measurement. The tracking region
needs (2.244 + 1.127) / 0.62 = 5.437 mm2, and the strip (0.392 + 0.198) /
0.62 = 0.952 mm2. With 82 strip rows kept and 465 tracking rows the core is
547 rows (2,067.66 um) tall, the die 2,090.34 um, and a 3:2 die 3,135.51 um
wide. The core is then 6,490 sites (3,115.20 um), the die 3,135.36 x
2,090.34 um (6.554 mm2, within 6.2 to 6.6 mm2) and 0.15 um from 3:2. The
tracking region is 5.476 mm2 and the strip 0.966 mm2. One row fewer would
leave 0.2 points of margin, less than the cells grew on each of the last two
runs.

.. list-table:: Utilization counting memories after the ECO stage (``make check``)
   :header-rows: 1

   * - outline (commit)
     - strip
     - tracking region
     - ECO setup, hold (ns)
   * - 6,431 x 542 with the balanced trees
     - 61.6%
     - 62.2%
     - +0.221, +0.051
   * - 6,455 x 544
     - 61.4%
     - 62.0%
     - +0.429, +0.060
   * - 6,455 x 544, smallest close leaf sizes
     - 61.5%
     - 62.3%
     - +0.536, +0.058
   * - 6,490 x 547 (``1e3b2c6``, release 1.1)
     - 61.2%
     - 61.0%
     - +0.286, +0.044

The release 1.1 block holds 0.393 mm2 of cells and 0.198 mm2 of memories in
the strip and 2.212 mm2 and 1.127 mm2 in the tracking region. Outside the
memories the cells fill 51.2% and 50.9%. This outline is frozen, and the die
goal narrows to it at the next review of the limits.

Outline at 62% in each region (release 1.4)
-------------------------------------------

Release 1.2 took the clock drivers below the taps down to the smallest that
meet the slew limit, and release 1.3 added 0.028 mm2 of spare cells, so the
release 1.1 outline was left at 60.9% in each region. The outline was
derived again from the ECO stage of release 1.3 (``make check`` on
``build/flow/eco/ttp.def`` of commit ``dd642c7``, DEF sha256 ``27ed3acf``),
counting the cells and memories placed in each region, with plain fill and
decap left out and spare, tie, clock, repair and diode cells in.

.. list-table:: Release 1.3 after the ECO stage
   :header-rows: 1

   * - region
     - cells (mm2)
     - memories (mm2)
     - area (mm2)
     - utilization
   * - strip
     - 0.390
     - 0.198
     - 0.966
     - 60.94%
   * - tracking region
     - 2.208
     - 1.127
     - 5.476
     - 60.91%

At 62% the tracking region needs 3.335 / 0.62 = 5.379 mm2. The strip keeps
82 rows and only the tracking row count moves (DR-30). With the core margins
of 10.08 um and 11.34 um and a 3:2 die within one site:

.. list-table:: Candidate outlines from the release 1.3 contents
   :header-rows: 1

   * - tracking rows
     - core sites
     - die (um)
     - tracking region
     - strip
   * - 460
     - 6,431
     - 3,107.04 x 2,071.44
     - 5.368 mm2, 62.13%
     - 0.957 mm2, 61.45%
   * - 461
     - 6,443
     - 3,112.80 x 2,075.22
     - 5.389 mm2, 61.88%
     - 0.959 mm2, 61.34%
   * - 462
     - 6,455
     - 3,118.56 x 2,079.00
     - 5.411 mm2, 61.63%
     - 0.960 mm2, 61.23%

460 rows are over the 62% ceiling before any growth, so the derivation gives
461 rows at 6,443 sites. At 462 rows the strip would plan 61.2%, 0.2 point
above the lower end of its band. The die of 461 rows is 6,459,745 um2 and
0.03 um from 3:2.

Frame band
~~~~~~~~~~

On release 1.3 the frame fence (TRK_FRAME: the frame band, both frame
memory rows and the channel between the groups) held 0.438 mm2 of cells and
0.594 mm2 of memories at 62.16%, and the label fence (TRK) 60.36%, with the
frame band at 60 rows. The frame band is sized so that the two fences end as
close to the region's utilization as whole rows allow: at 6,443 sites the
frame fence needs 142.7 rows at 61.88%, so it takes 143, of which 81 are the
memory rows and the channel, and the band takes 62 rows. The band's cells
then fill 60.4% of its rows. One row less would put the frame fence at
62.13%.

Straps
~~~~~~

The memory rows stand flush east, so the boundary channel's foot moves with
the east edge, while the TopMetal1 straps were counted from the west edge.
At 6,443 sites with the old offset, the VDD strap just west of the foot,
whose rail stacks the grid script removes, would have moved into the
channel, its centre 12.3 um east of the foot, with its stacks kept. The straps are now counted from the east edge
(the eastmost VSS strap centred 71.2 um inside it), which gives an offset of
73.04 um and keeps every strap where it stood over the memory rows and the
foot in release 1.3. The grid script removed the stacks of the same two
straps as in release 1.3 (235 shapes), and the global route of the new
outline has no edge over capacity in the strip.

Built outlines
~~~~~~~~~~~~~~

Each outline was built through the ECO stage at 8 threads, the thread count
of ``make signoff`` (DR-31). Utilization counts memories, by ``make check``
(``make check_def`` on the placed DEF); slacks are the flow's own at the ECO
stage, and the overflow is that of the last global route before detailed
routing.

.. list-table::
   :header-rows: 1

   * - outline
     - planned (strip, tracking)
     - placement
     - ECO stage
     - ECO setup, hold (ns)
     - skew, always-on / tracking (ps)
     - overflow
   * - 6,490 x 547 (release 1.3)
     - 60.2%, 60.2%
     - 57.2%, 58.5%
     - 60.94%, 60.91%
     - +0.605, +0.063
     - 122, 122
     - 5 tracks on 5 edges
   * - 6,443 x 543 (``7c2334f``)
     - 61.3%, 61.9%
     - 57.6%, 59.4%
     - 61.13%, 61.92%
     - +0.322, +0.070
     - 116, 130.2
     - 4 tracks on 4 edges
   * - 6,443 x 543, setup repaired within 0.5 ns, late groups from 70 ps
     - 61.3%, 61.9%
     - not taken
     - 61.1%, 61.9%
     - +0.569, +0.070
     - 112, 139
     - 4 tracks on 4 edges
   * - 6,443 x 543, setup repaired within 0.5 ns
     - 61.3%, 61.9%
     - not taken
     - 61.1%, 61.9%
     - +0.569, +0.070
     - 116, 130.2
     - 4 tracks on 4 edges
   * - 6,443 x 543, and late groups sized on the routed wires (``0526674``)
     - 61.3%, 61.9%
     - 57.6%, 59.4%
     - 61.10%, 61.93%
     - +0.569, +0.070
     - 116, 124
     - 4 tracks on 4 edges

The first build put both regions in their bands, so the outline was not
derived again and is frozen at 6,443 sites by 543 rows. Its losses were in
the ECO stage and were fixed there (``runs/eco_outline_1_4.rst``): setup had
fallen by 0.28 ns on two labeler lookups, and one ungated clock group ended
84 ps after the tracking tree's median, which took the tree 0.2 ps past
130 ps. On the frozen outline the label fence ends at 62.04% and the frame
fence at 61.70%. The planned figures are the floorplan script's estimate,
whose growth factors were taken again from release 1.3 (1.200 for the strip
and 1.160 for the tracking region).
