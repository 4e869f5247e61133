Layout
======

The block is laid out flat, with the tracking domain ``u_trk`` fenced in two
exclusive regions north of an always-on strip along the south edge: ``TRK``
for the label group and ``TRK_FRAME`` for the frame group. The flow runs one
stage a session, each from the database of the stage before: floorplan, power
grid, scan swap, global placement, scan stitching, placement, clock tree,
global route, detailed route and the ECO on the routed database. Every stage
writes its database, a DEF and a netlist under ``build/flow/STAGE/``, and make redoes a stage when the
content of its inputs changes. The tools that run each step are listed in
``tools/README.rst``.

Floorplan
---------

The outline is placed as fixed figures, so that a netlist change shows as
utilization and never moves it. Each region is sized for 62% utilization
counting its memories, that is its cells and memories as placed over its
area, from the areas measured after the ECO stage on the previous outline
(``runs/outline.rst``). The core is a whole number of sites (0.48 um) and
rows (3.78 um), with a 10.08 um margin to the die in x and 11.34 um in y,
and the die is 3:2 with its long side south.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size
   * - die
     - 3,112.80 x 2,075.22 um (6.460 mm2)
   * - core
     - 3,092.64 x 2,052.54 um (6,443 sites by 543 rows)
   * - always-on strip
     - 309.96 um tall (82 rows), 0.959 mm2
   * - tracking region
     - 1,742.58 um tall (461 rows), 5.389 mm2

The release 1.4 outline was derived from the cells and memories placed after
the ECO stage of release 1.3 (``runs/outline.rst``). At 62% the tracking
region needs 3.335 / 0.62 = 5.379 mm2. The strip keeps 82 rows, and with a
3:2 die within one site the tracking region takes the fewest rows that hold
its need: 461 rows at 6,443 sites give 5.389 mm2 (61.9%), where 460 rows at
6,431 sites give 5.368 mm2 (62.1%). 62% is a ceiling in each region, and the
floorplan check holds each region within a band below it: 61.5% to 62.0% in
the tracking region, and 61.0% to 62.0% in the strip, whose height moves
only in steps of two rows (about 1.5 points). The ECO stage of the frozen
outline places 61.10% in the strip and 61.93% in the tracking region.

The strip has an even number of rows, so the rail on the boundary between
the regions is VSS, which both domains share. Memory rows are placed flush
with the east edge of the core, with 6 um keep-outs. No vertical layer
crosses a memory (the memories block Metal1 to Metal4 and Metal5 runs east to
west), so a net passes a row only through a gap, which holds no rows, or
around the row's west end. The floorplan script counts the nets that must
pass each kind of gap and sizes it for them, at 2.81 tracks per micron: the
Metal2 and Metal4 tracks (0.48 um pitch) that the global router leaves, half
of Metal2 and 85% of Metal4. Other neighbours stand 30 um apart.

.. list-table:: Channels, from the floorplan stage's log
   :header-rows: 1

   * - channel
     - nets counted in the netlist
     - size
   * - boundary channel, through the label south row and the baseline row
     - 491 nets between the strip and the tracking region
     - 174.72 um wide, 491 tracks
   * - each gap of the frame south and label north rows
     - 128 read nets of the filtered banks and 86 nets from the strip to the frame band
     - 76.32 um wide, 214 tracks
   * - between the frame and label groups
     - the same 214 nets, jogging from one row's gaps to the other's on Metal3
       and Metal5 (2.99 tracks per micron after the router's share and the
       Metal5 straps)
     - 71.82 um tall (19 rows), under a placement blockage

.. list-table:: Memory rows, north to south
   :header-rows: 1

   * - row
     - memories, west to east
     - pins face
   * - frame north, against the north edge
     - delta frames, six banks
     - south
   * - frame south
     - filtered frame (four banks), delta frames (two banks)
     - north
   * - label north, 71.82 um below the frame group
     - labels (two banks), statistics 0 and 1
     - south
   * - label south, on the domain boundary
     - statistics 2, the boundary channel, statistics 3, track state
     - north
   * - baselines, at the top of the strip
     - banks 0 and 1 west of the boundary channel, banks 2 and 3 at the east edge
     - south

The boundary channel lies between the command pins and the AFE pins, so the
configuration, command and ingest nets reach the tracking region there, away
from the labeler's logic at the west end of the label band. The baseline
row's halves stand either side of it, and the strip's rows between them carry
logic under the channel.

The frame band between the frame rows holds the frame writer and the filter
alone, fenced in ``TRK_FRAME``, and the rest of ``u_trk`` is fenced in ``TRK``
below it. Synthesis names registers, clock gates and memories by unit but not
the logic between them, so an unnamed cell joins the band of the cells it
drives, and one that drives no named cell that of its drivers. The frame
band is sized from the cells and memories of ``TRK_FRAME`` as placed on the
previous outline (1.032 mm2), so that the frame fence ends no denser than
the label fence by more than whole rows allow: 143 rows of the fence, of
which 62 rows (234.4 um) are the band, and everything else of the tracking
region goes to the label band (917.3 um). On the release 1.4 layout the band's
cells (0.438 mm2) fill 60.4% of its rows, and the frame fence ends at 61.70%
and the label fence at 62.04%, counting memories. The 18 um strips behind the
single-port memories of the mixed label rows, up to the back of the
two-port memories, are under placement blockages too, since cells there
reach their logic only around the rows. The filtered banks, which the
labeler reads, stand westmost in the frame group's south row, next to the
west end that leads to the label band, and the label banks stand westmost in
the label group's north row, under them. Registers that a memory
output feeds, directly or through buffers and inverters, are moved with those
cells in front of their pins before placement is legalized, since a read
leaves only about 0.4 ns.

``doc/placement.png`` and ``doc/layout.png`` are drawn by ``make picture``
(``scripts/layout_picture.py``) from the placed and the final DEF, each cell
coloured by its unit and the two tracking regions outlined.

Power grid
----------

Each domain has its own grid: VDD and VSS over the strip, VDDT and VSS over
the tracking region. The rails are on Metal1, the horizontal straps on Metal5
and the vertical straps on TopMetal1, and signals stay on Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch per net
     - placement
   * - Metal1 rails
     - 0.44 um
     - one row
     - along the cell rows
   * - Metal5 straps
     - 3.0 um
     - 30.24 um (8 rows)
     - centred on a rail of their own net
   * - TopMetal1 straps
     - 10.0 um
     - 75.6 um
     - counted from the east edge, VDD 22 um and VDDT 36 um east of VSS

The rails are joined to the TopMetal1 straps by via stacks four cuts wide.
Where a row ends part way under a strap, its stack is narrower than the strap
and has a single top cut, which breaks the minimum cut rule. The power grid
stage removes those stacks (none on the release 1.3 and 1.4 outlines), and
those rails are fed at their other straps.

The memory rows stand flush east, so the straps are counted from the east
edge of the core, the eastmost VSS strap centred 71.2 um inside it (an
offset of 73.04 um from the west edge on the release 1.4 outline). Every
strap then keeps its place over the memory rows and the boundary channel's
foot when the core width changes. Counted from the west edge, the 22.56 um
that release 1.4 took off the core would have put the VDD strap just west
of the foot inside the channel, with its rail stacks kept.

The strip's rows under baseline banks 0 and 1 carry every route between the
boundary channel and the west of the strip, and the routes from ingest to
the pins along those banks' south edges. These routes turn west at the
channel's foot. The two straps within one strap pitch west of the foot (VSS
at x = 1,746.3 um and VDD at 1,768.3 um) have no rail stacks below the banks,
because a stack takes four of the horizontal tracks of its gcell row there.
Those rails are fed at the next straps of their net, 151.2 um apart, which
raises their drop from about 0.02 to about 0.08 mV.

.. list-table:: Horizontal tracks across the foot, 27 gcell rows (7.2 um) below bank 1
   :header-rows: 1

   * - item
     - tracks
   * - gcell row without a strap (17 Metal3 and 17 Metal5 tracks, less the
       router's share)
     - 24
   * - gcell row with a Metal5 strap
     - 16 to 18
   * - one rail stack
     - 4 taken
   * - 15 rows without and 12 rows with a Metal5 strap
     - 564
   * - the same with the stacks of one strap (17 rows)
     - 496
   * - routes of release 1.1 across the VDD strap
     - 454

At 454 of 496 tracks the rows above y = 86 um were at their capacity, and six of the nine
edges over at the end of global route lay on that strap. Without the stacks
the line offers 564 tracks, of which those routes take 80%.

The Metal5 straps join the TopMetal1 straps at every crossing of their own
net and the memories' Metal4 supply bars (VDD!, VDDARRAY!, VSS!) wherever they
cross them. A Metal5 strap lies exactly over a rail of its own net, so it
never covers a via stack of the other net. The VSS straps on TopMetal1 run
through both regions from the south edge to the north edge, which joins VSS
of both domains in metal. The VDD and VDDT straps sit at different distances
from VSS, so they never meet at the boundary.

The Metal5 pitch is bounded by the memories: the shortest supply bar (VDD! of
the single-port memory) is 38.8 um tall, and a pitch of 30.24 um with 3 um
straps puts at least one whole strap of each net across every bar. The
straps take 2 x (3.0 + 2 x 0.24) / 30.24 = 23% of the Metal5 tracks.

.. list-table:: Taps, each a pin on the end of one strap at the die edge
   :header-rows: 1

   * - net
     - taps
     - layer
   * - VDD
     - two south, two east within the strip
     - TopMetal1 south, Metal5 east
   * - VDDT
     - four north, at 1/8, 3/8, 5/8 and 7/8 of the width
     - TopMetal1
   * - VSS
     - two south, two north, one east, one west
     - TopMetal1 south and north, Metal5 east and west

Strap sizes
~~~~~~~~~~~

The static drop is held to 1.6% of the 1.2 V supply (19.2 mV) on each net at
the power that sign-off computes. Until the workload's power is measured, the
grid is sized for 64 mW, the vectorless estimate of the first placed design
at the slow corner with 20% activity on every input and no clock tree, which
is above what the workload can draw with its clocks gated. Of it, 85% is
taken on VDDT and 15% on VDD, and VSS carries all.

``scripts/grid_drop.py`` solves the mesh of one net as a resistor network
(TopMetal1 0.021 ohm/sq, Metal5 0.103 ohm/sq) with the current drawn evenly
and the net fed at its taps alone. Vias, rails and cells are left out. With
TopMetal1 straps of 10 um at 75.6 um:

.. list-table:: Static drop at 64 mW, from ``scripts/grid_drop.py``
   :header-rows: 1

   * - Metal5 width
     - VDDT
     - VSS
     - VDD
   * - 2.0 um
     - 6.6 mV (0.55%)
     - 8.2 mV (0.69%)
     - 6.7 mV (0.56%)
   * - 3.0 um
     - 5.7 mV (0.48%)
     - 6.5 mV (0.54%)
     - 4.7 mV (0.39%)
   * - 4.0 um
     - 5.2 mV (0.43%)
     - 5.5 mV (0.46%)
     - 3.6 mV (0.30%)

The drop is set mostly by the spread of current from four taps across the
width, which only Metal5 can carry, so wider TopMetal1 straps gain little.
Straps of 3 um leave a margin of nearly three for vias, rails and local
peaks, at under a quarter of the Metal5 tracks. The rails add little: a rail
segment of 75.6 um fed at both ends drops about 0.02 mV. The figures are an
estimate. Sign-off's analysis at the workload's power decides.

Clock trees
-----------

clk_core has two trees. The always-on tree starts at the port and clocks the
strip, and the tracking tree starts behind the domain clock gate
``u_trk_clock_gate`` and clocks every register, clock gate and memory of
``u_trk``. clk_afe clocks the write side of the AFE FIFO and is left to the
tree builder. Both clk_core trees are built by ``flow/cts.tcl`` from the
floorplan: a trunk of buf_16 cells to a set of taps, and fixed levels of
cells below each tap. Every net of either tree drives at most 8 pins, the
kit's fan-out limit.

A buf_16 next to the clk_core pin drives the always-on trunk and the domain
clock gate. Every trunk position is taken from the floorplan by query (the
core, the regions ``TRK`` and ``TRK_FRAME``, the memory rows and their gaps),
and the stage log prints the main ones. The gate stands in the strip's top
rows at the foot of the boundary channel, and a second buf_16
(``trk_clock_root``) 40 um east of it drives the tracking trunk. No vertical
layer crosses a memory row, so the trunk rises through the boundary channel,
in three buffers, to a branch point P under the label north row's gap
nearest the middle of the core. From P one arm runs to the middle of the
label band and ends in an H tree of 16 columns and four rows of taps, which
cover the band from the strip to the label north row. The other arm passes
the frame south row's gap nearest P and ends in an H tree of 16 taps along
the frame band. Both trees are centred on the core, with columns at halves
to sixteenths of its width, and a tap of either band has about 40 sinks.
Both arms have seven buffers from P to every tap, the tap included. With
equal wire on both arms the frame taps of the routed block led the label
taps by 72 ps, since the frame arm's two extra buffers each drove one short
step where the label arm's last two drive a branch each. The frame arm
therefore takes them in steps as long as the label arm's last two, the
first through a buf_8. The always-on trunk runs along the strip under the
baseline memories to an H tree of the same 16 columns and two rows (32
taps). A chain of nine buf_16 in front of it holds the always-on taps back
to the tracking taps, because the port registers of both trees must lie
within 0.5 ns of their mean and the paths between the domains would
otherwise need hold buffers.

Below each tap every register has three cells in front of it, and an early
branch has delay cells as well:

* A tap drives at most 8 group buffers of at most 8 sinks each, so a tap
  takes at most 64 sinks, a memory clock pin counting as 8 because it takes
  a tap output of its own. The most loaded tap passes its border sinks one at
  a time to the nearest tap of its band with room. The sinks of a tap are
  split by place into groups of nearly equal count, each behind a group
  buffer at its middle.
* Synthesis puts at most 8 registers behind an inferred clock gate, but the
  placer spreads them by their data, up to a millimetre apart. Each gate's
  registers are split by place into parts of at most 120 um, every part past
  the first gets a copy of the gate, and every gate drives a leaf buffer at
  the middle of its part. The gate is a single-drive cell and meets the clock
  slew limit only over a very short wire.
* Registers without a gate are taken in groups of at most 8 within 120 um,
  each behind two buffers and a leaf buffer in series, which stand in for a
  gate and its leaf buffer.

Every stand-in and leaf buffer takes the smallest size that drives its clock
pins within a slew of 0.15 ns at the slow corner, which keeps the typical
corner well under sign-off's clock slew limit of 150 ps, and every group
buffer the smallest within 0.08 ns. The sizes are chosen from the leaves up,
so that a driver sees the inputs below it as they stay, and again from the
taps down, since a smaller cell above gives a slower edge below. Group
buffers are held to the tighter bound because the leaves of a weak group
buffer, up to 300 um apart, arrived up to 0.2 ns apart once routed, against
0.1 ns on the placement estimates that the clock stage balances on.

The trees are then balanced by delay on their early branches. The target of
each tree is the mean register arrival that three quarters of its leaves
reach with the smallest drivers, the latest of both corners with the
constraints' derates. A leaf more than 10 ps past the target takes larger
sizes, its stand-ins first, until it comes within 10 ps. A group buffer
whose latest register leads the target by more than a step gets a buf_1
ahead of it for each step (about 0.1 ns), and then every leaf that leads by
more than 20 ps gets a buffer ahead of it (``clock_delay_N``), of the size
among buf_1, buf_2 and buf_4 that brings it closest to the target, or none
where none brings it closer. On the current netlist no group buffer leads by
a whole step, and 1,088 leaves take a delay buffer. A target at the median,
with group buffers upsized for late leaves, left those leaves early once
routed, and one at 90% of the leaves spent the insertion budget
(``runs/clock_tree.rst``). The tree builder is not used below the taps,
because it adds nothing in front of clock gates and on some tap nets added a
level.

Release 1.1 balanced these levels by driver size alone, each cell taking the
size from buf_1 to buf_16 that brought its registers closest to the median.
The routed release 1.1 block had 426 of its 836 group buffers at buf_16 and
201 at buf_8, and 553 of its 4,095 leaf buffers at buf_16 and 1,872 at buf_8.
Every cell above the register clock gates switches on every cycle, so the
group, stand-in and leaf buffers drew 41.6 mW of the 86.5 mW at the peak
workload (``runs/power.rst``). With the smallest drivers the clock stage
leaves 11 group buffers at buf_16 and 434 at buf_8, no leaf buffer above
buf_8, and 1,494 of the 1,544 stand-ins at buf_1.

Routing moves single leaves by up to 0.1 ns, so the ECO stage sizes each
leaf buffer again on the extracted wires, where its registers lie more than
20 ps from the median, taking the smallest size within 5 ps of the best. A
group of registers without a gate that is still more than 20 ps late then
takes the sizes of its second stand-in and its leaf buffer together that
bring it closest, the smallest within 5 ps, since such groups were the
latest of both routed trees. On the current netlist the ECO stage takes 624
leaf buffers to buf_16 and 868 to buf_8, 622 of the former behind register
clock gates, where they switch only while the gate is open. Balancing the
routed leaves by delay as well did not hold: a delay buffer added on
extracted wires has no wires of its own when it is sized, and the leaves
that took one were the latest of the routed tree (``runs/clock_tree.rst``).

Single groups can still set a tree's skew alone. On the netlist with the
tracking clock stop, two registers of the filter behind a group of two
stand-ins and a leaf arrived 0.12 ns after the tracking tree's median, and
the routed trees measured 0.134 and 0.160 ns. The ECO stage therefore takes
each group whose latest register lies more than 80 ps after its tree's
median with the constraints' derates, removes a delay buffer ahead of it,
and sizes its stand-ins and leaf buffer for the earliest latest register,
within the slew bound and with no register brought more than 60 ps ahead of
the median. A group still more than 80 ps late hangs its second stand-in on
the group buffer and loses the first. On that netlist 11 groups were taken,
7 delay buffers and 4 first stand-ins were removed, and the routed trees
measured 0.125 and 0.113 ns, which leaves 25 and 37 ps of the 150 ps.

The tree builder (``clock_tree_synthesis -clk_nets`` with the tap nets and
clk_afe) adds nothing below the taps, since every sink there drives a tree of
its own. The trunk nets are marked don't-touch so that repair leaves them.
Cells that the tree and the repairs add join a tracking group when all
their loads, or their driver, lie in the tracking domain: the group of the
driver, or else that of most of the loads. The trunk cells join the group of
the region that holds them, and those in the strip are always-on. Fillers
and antenna diodes join the group of the region that holds them. Every other
added cell is always-on, and so is any cell that drives a port, since every
port is always-on. One left inside a fence is moved under the boundary before
the legalizer runs. The clamps on the tracking scan outputs count as netlist
cells and stay in the strip, and every clamp is marked don't-touch, so that
timing repair cannot rebuild it from other cells inside a fence.

A memory read leaves only about 0.4 ns, so each memory clock pin has a buffer
of its own on its tap, sized for a lead of 0.4 ns over the mean of its port's
read registers. A pin that still leads by less than 0.37 ns is taken onto the
tap itself, one buffer earlier, where that leads by at most 0.45 ns, because
the lead moves by up to 60 ps from the clock tree stage to the routed block.
The ECO stage sizes a memory buffer again where its routed lead lies outside
0.33 to 0.47 ns, and puts a delay buffer ahead of one that still leads by
more than 0.47 ns. The read registers of a port are those whose D pin its DOUT
pins reach, directly or through buffers.

After the tree is built, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean clock
arrival at the port registers. Hold is repaired with a margin of 0.03 ns, and
0.1 ns more at the memories' inputs, set as hold uncertainty on their clock
pins for that repair only.

Power of the trees
~~~~~~~~~~~~~~~~~~

The table gives the power of each level of the clk_core trees at the
typical corner on the workload run, from ``make power_breakdown``, for the
routed release 1.1 block with the release sign-off's activity, and for the
block with the smallest drivers with the activity of ``signoff run --only
power`` on it, both on release 1.1's RTL, and for release 1.2, which adds
the tracking clock stop and the ECO stage's pass over late groups
(``runs/power.rst``). Sign-off's figures for the three blocks are 86.494,
72.208 and 22.486 mW.

.. list-table:: Power of the clk_core tree levels (both trees), typical corner, mW
   :header-rows: 1

   * - level
     - release 1.1
     - smallest drivers
     - release 1.2
   * - domain gate, trunk and repeaters
     - 5.016
     - 5.006
     - 1.936
   * - taps
     - 6.360
     - 5.305
     - 1.687
   * - group buffers
     - 20.406
     - 14.219
     - 3.672
   * - clock gates
     - 7.946
     - 7.890
     - 2.362
   * - gate stand-ins
     - 10.110
     - 4.924
     - 1.201
   * - leaf buffers
     - 11.100
     - 9.178
     - 2.713
   * - delay buffers
     - 0
     - 0.237
     - 0.123
   * - memory buffers
     - 0.293
     - 0.237
     - 0.053
   * - register and memory clock pins
     - 23.007
     - 22.942
     - 6.533
   * - total
     - 84.236
     - 69.941
     - 20.281

The taps draw less because the group buffers that they drive are smaller.
On release 1.1's RTL the register clock pins, and the cells between the
taps and the register clock gates, switch on every cycle while the tracking
domain is awake. In release 1.2 the tracking tree's part of them switches
only in the 12% of the cycles in which the domain gate is open, so the
smaller drivers save little more there, and most of what is left is the
always-on tree (12.9 mW of 20.3 mW).

Insertion budget
~~~~~~~~~~~~~~~~

The farthest tracking registers lie about 3.3 mm from the clk_core pin,
which stands on the south edge, and the trunk reaches them only through the
boundary channel and the gaps of the memory rows. The budget is the sum of
the parts of the tracking tree at the slow corner, with the extracted wires
and the corner's capacitance scale of 1.12, each measured by ``make clocks``
on the routed block of the release 1.1 build (commit ``1e3b2c6``). The taps
switch between 2.131 and 2.241 ns.

.. list-table:: Insertion budget of the clk_core trees, slow corner
   :header-rows: 1

   * - part
     - cells
     - delay (ns)
   * - clock pin buffer to the domain clock gate
     - 1
     - 0.20
   * - domain clock gate, root and trunk to the mean tap
     - 1 gate, 11 buf_16
     - 1.99
   * - group buffer, gate and leaf buffer to the mean register
     - 3
     - 0.475
   * - skew budget above the mean register
     -
     - 0.15
   * - insertion budget
     -
     - 2.82

The skew limit bounds the latest register to 150 ps after the earliest, and
the mean lies between them, so the latest register lies at most 150 ps after
the mean. The budget of release 1.0 added half the skew budget, which holds
only for a spread that is even about its mean. The routed always-on tree of
the release 1.1 build spreads 47 ps below its mean and 98 ps above it. The
sum is 2.815 ns, kept at 2.82 ns. On the outline of release 1.0 the same
parts were 0.47 ns to the root, 1.77 ns of trunk and 0.50 ns below the taps
(block of ``d6da851``).

With the smallest drivers below the taps, the levels below the tracking taps
take 0.499 ns on average to registers three cells below (group buffer, gate
and leaf buffer) and 0.525 ns to those four cells below (behind two
stand-ins or a delay buffer), and the tracking taps switch between 2.138 and
2.200 ns. The routed trees reach 2.765 ns (always-on) and 2.766 ns
(tracking), inside the budget (``runs/clock_tree.rst``).

The always-on tree is held to the tracking tree's latency, so the same
budget applies to it. clk_afe, whose tree covers only the FIFO in the strip,
keeps 1.5 ns.

Clock report
~~~~~~~~~~~~

``make clocks`` (``scripts/clock_report.tcl``) measures each tree on the
stage's database at the slow and the fast corner, with propagated clocks and
no derates. It reports the register count, the least, mean and greatest
arrival at the flip-flop clock pins, the skew, the insertion delay, the cells
and levels of each tree, and the lead of each memory clock pin over the mean
arrival at its port's read registers. It fails on a skew over 150 ps or an
insertion delay over the tree's budget in any tree, on a memory lead outside
0.3 to 0.5 ns at the slow corner, on a tree without registers, on a register
of ``u_trk`` off the tracking tree or another register on it, and on any
arrival that it cannot read. ``make test_clocks`` shows it failing on a moved
register, on a tighter skew limit and on a lead range that the memories miss.
``scripts/clock_picture.py`` draws the clk_core trees of a DEF.

Routing
-------

Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access.
Global routing holds back 50% of Metal2, where the cell pins crowd, 40% of
Metal3 and 15% of Metal4 and Metal5. Placement is routability driven, with the
density held under 0.7. Nets between bands run around the memory rows and
come out far longer than placement estimates them, so the global route stage
repairs setup and hold again on the global wires and then routes every net
again. An incremental route of the changed nets alone keeps the others on
routes that no longer fit, and left 14 gcell edges one track over where a
full route of the same netlist left 4. Where edges
are still over, in up to five rounds the cells within a gcell of each full
edge get a site of padding, are legalized again and the block is routed
again. The rounds lower the count but do not clear it. On the netlist with
the tracking clock stop, detailed routing starts one track over on one gcell
edge, in the frame band below the frame north row's gap at x = 2,258 um
(``runs/congestion_route.rst``).

The route stage repairs antennas on the global routes with the kit's diode,
fills the free sites with decap and plain fill (below), and routes in detail. The ECO stage works on the routed database: it
times the extracted wires, repairs setup and hold with the same margins as
before, removes the wires of every net whose pins changed or moved, routes
them again and fills the rows anew. It writes the DEF that sign-off reads
(``build/flow/final/ttp.def``), and ``make gds`` streams it with the kit's
cell and memory layouts to ``build/flow/final/ttp.gds``
(``scripts/write_gds.py``, with the flow platform's layer map, pins on
datatype 2 with their labels on datatype 25).

Decap and plain fill
--------------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill the free sites of
both regions after the antenna repair on the global routes and before
detailed routing, each on its own region's supply: a decap whose middle lies
north of the strip joins the group of its region and is joined to VDDT. Each
cell's capacitance is its devices' gate area in the kit's cell netlist times
the oxide capacitance of the kit's device models (15.4 fF/um2 for the NMOS and
17.5 fF/um2 for the PMOS), which gives 48 fF and 24 fF.

Placed so, decap breaks no rule: the release 1.3 layout passed sign-off's
DRC with the kit's extra rules (862 rules, no marker, ``make signoff`` on
``5bb7b33``), rule M1.b included. Earlier releases left decap out on the
assumption that it breaks M1.b once routed, which no run had shown. Decap
added after detailed routing was not tried, since the sign-off notes warn
that it can break spacing to the wires.

The kit's LEF gives decap the class of fill (CORE SPACER), so a stock filler
removal takes it out with the plain fill. Decap is placed LOCKED, and the
route stage's antenna round and the ECO stage remove only the plain fill
cells, by master (``flow/route_decap.tcl``). Both stages log the decap count
and capacitance of each supply, and the ECO stage stops with an error if its
repair changed the count.

A net rerouted in the ECO stage can break the antenna rule again, and its
diode must stand beside the sink. Every row therefore keeps a gap of plain
fill of at least three sites at most 46 um after the last one: decap first
fills every free run of four sites or more, and a decap is taken out wherever
a row would run further without such a gap. The ECO stage also sizes the
clock leaves, stand-ins and memory clock buffers again, up to buf_16 (12 um),
and a grown buffer that finds no free site beside it is moved, together with
the cells it pushes aside, which changes its arrival. So on each side of
each such buffer decap is left out until the free sites there add up to its
growth to buf_16. With decap placed only by the gap rule, grown leaves and
clock gates moved by up to 72 um and the tracking tree spread 161 ps
(``runs/decap_spares.rst``).

On the release 1.3 netlist these rules leave 29% of the free sites to plain
fill at the route stage. The ECO stage added 129 buffers, resized 143 logic
cells and about 1,950 clock buffers, and took 6% of that plain fill, with
moves of at most 34 um, so the gap pitch and the room beside the clock
buffers, not the ECO stage's area, set the share.

.. list-table:: Decap (``make gds THREADS=8``, ECO stage logs)
   :header-rows: 1

   * - supply
     - release 1.3 (6,490 x 547)
     - release 1.4 (6,443 x 543)
   * - VDD (strip)
     - 20,443 cells, 0.911 nF
     - 20,064 cells, 0.895 nF
   * - VDDT (tracking region)
     - 104,739 cells, 4.611 nF
     - 98,456 cells, 4.337 nF

The smaller outline of release 1.4 has fewer free sites, so the decap falls
by 1.8% on VDD and 5.9% on VDDT.

``make check_route`` holds the repaired block to the router's report and the
extracted timing: no router violation, no signal net without wire, no antenna
violation and no negative setup or hold slack, unless signoff/pending lists
the item under ``route_drc``, ``route_unrouted``, ``route_antennas``,
``route_setup`` or ``route_hold``. ``make test_check_route`` shows it failing on
the block with one wire removed.

Spare cells
-----------

Spare groups are placed across both domains, so that a logic change after
tape-out can be made in the metal layers alone. Each group contains the
kit's smallest cells:

=================  =====  ==================================================
Cell               Count  Connection
=================  =====  ==================================================
``sg13g2_inv_1``   2      input tied low, output open
``sg13g2_nand2_1`` 2      inputs tied high, output open
``sg13g2_nor2_1``  2      inputs tied low, output open
``sg13g2_a21oi_1`` 1      inputs tied low, output open
``sg13g2_mux2_1``  1      inputs tied low, output open
``sg13g2_buf_1``   1      input tied low, output open
``sg13g2_sdfrbp_1`` 1     D, SCD and SCE on its own Q, RESET_B tied high,
                          clock from the nearest leaf of its region's tree
``sg13g2_tielo``   2      7 and 6 loads
``sg13g2_tiehi``   1      5 loads
=================  =====  ==================================================

No tie cell drives more than the Liberty fanout limit of 8. A group covers
about 165 um2.

Groups stand on a grid of about 200 um in each of the strip, ``TRK`` and
``TRK_FRAME``. On the release 1.4 outline this gives 157 groups (2,041
cells, about 0.026 mm2): 30 in the strip, 94 in ``TRK`` and 33 in
``TRK_FRAME``, against 168 on the release 1.3 outline
(``runs/spares_release_1_4.csv``). A grid point that falls on a memory, its keep-out or a
placement blockage moves to the nearest free place in its region's rows.
Every logic row must lie within 150 um of a spare cell of its own region, and
where the grid leaves a row further away, a group is added next to it.
Cells are named after their grid row and column, such as
``spare_1_9_flop``, with a letter after the column for an added group
(``spare_7_5b_flop``). Spares in the tracking regions are named under
``u_trk/`` and belong to the group of their region, so they are powered from
VDDT and count as tracking cells wherever the domain is found by name.
Strip spares are always-on and are powered from VDD.

The groups are created at the end of global placement
(``flow/global_place_spares.tcl``), legalized with the design at the
placement stage and locked there, so that no later repair, resizing or
legalization moves or changes them. Their tie and state nets are marked
untouchable, so no buffer is put on them. Note that the router's database
refuses to disconnect a pin from an untouchable net, so a metal change that
uses a spare must clear the mark on its nets first. The spare flops stay off
the scan chains and are clocked at the end of the clock stage
(``flow/cts_spares.tcl``), each from the nearest clk_core leaf buffer of its
region that drives fewer than 8 pins. The ECO stage then balances them with
the leaf's registers. A spare flop is never reset, so it is unknown in
four-state simulation. The netlist simulations therefore leave the strip's
spare flops out of the always-on registers that the sleep bench requires to
be known, while the tracking spares are made unknown with the other
registers whose reset is tied off.

``make check`` checks that every group is complete, lies in one region and
in that region's group, is on that region's supply and is fixed, that every
logic row point (every 20 um along the rows outside placement blockages) is
within 150 um of a spare cell of its region, and that no spare flop is on a
chain. ``make test_check`` shows the check failing on a spare flop of
``TRK`` moved into the strip and on a spare group moved onto its east
neighbour, which leaves 79 row points out of reach. ``make spare_table`` writes every spare cell
with its cell, location in um, region and supply as CSV, from the ECO
stage's database by default (``SPARE_DB`` and ``SPARE_TABLE`` choose
others), with its generator named in the first line.

The figures below are from the build of the spare cells
(``make gds THREADS=4``), beside the release 1.2 build.

==========================================  =============  =============
Figure                                      Release 1.2    Spare cells
==========================================  =============  =============
spare groups (strip / TRK / TRK_FRAME)      none           32 / 100 / 36
spare cell area                             none           0.0277 mm2
strip utilization counting memories         60.4%          60.9%
tracking utilization counting memories      60.6%          60.9%
gcell edges over after global route         1              4
router violations after the ECO stage       0              0
setup / hold slack after the ECO stage      0.555 / 0.064  0.602 / 0.063
always-on skew / insertion, slow (ns)       0.125 / 2.748  0.121 / 2.750
tracking skew / insertion, slow (ns)        0.113 / 2.759  0.140 / 2.781
==========================================  =============  =============

The tracking skew of 0.140 ns passes the limit of 150 ps but not the 20 ps
margin that the trees are held to. The latest register,
``u_trk/u_watershed/free_q[236]``, is on a gated leaf with no spare flop, so
the spread comes from the placement moved by the spare cells rather than from
the spares' own clock load, and it is open.
