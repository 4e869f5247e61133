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
