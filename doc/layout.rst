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

The outline follows from the synthesized netlist. Each region is sized for
62% utilization outside the memories with the cells as placed, that is with
every flop 16.3 um2 larger as a scan flop and a growth for the clock trees
and timing repair of 17.3% in the strip and 15.2% in the tracking region,
measured on a routed block after its ECO stage (``runs/outline.rst``). The
core is a 3:2 rectangle in whole sites and rows, with a 10.08 um margin to
the die in x and 11.34 um in y. The outline is frozen with the RTL.

.. list-table:: Outline from the P = 2 netlist of the frozen RTL (98,576 cells)
   :header-rows: 1

   * - item
     - size
   * - die
     - 2978.40 x 1995.84 um (5.944 mm2)
   * - core
     - 2958.24 x 1973.16 um
   * - always-on strip
     - 279.72 um tall (74 rows)
   * - tracking region
     - 1693.44 um tall

The strip has an even number of rows, so the rail on the boundary between
the regions is VSS, which both domains share. Memory rows are placed flush
with the east edge of the core, with 6 um keep-outs. No vertical layer
crosses a memory (the memories block Metal1 to Metal4 and Metal5 runs east to
west), so neighbouring memories stand 30 um apart, and each gap, which holds
no rows, carries about 60 vertical tracks on Metal2 and 60 on Metal4 through
its row. The frame south row and the label north row, which the filtered
banks' read data crosses on its way to the labeler and the watershed, have
gaps of 50 um. Each band between two rows otherwise reaches the rest of the
block only around the west ends of its rows, and the rows are arranged so
that every unit sits in one band with the memories it uses.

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
   * - label north, 60 um below the frame group
     - labels (two banks), statistics 0 and 1
     - south
   * - label south, on the domain boundary
     - statistics 2 and 3, track state
     - north
   * - baselines, at the top of the strip
     - baselines, four banks
     - south

The frame band between the frame rows holds the frame writer and the filter
alone, fenced in ``TRK_FRAME``, and the rest of ``u_trk`` is fenced in ``TRK``
below it. Synthesis names registers, clock gates and memories by unit but not
the logic between them, so an unnamed cell joins the band of the cells it
drives, and one that drives no named cell that of its drivers. The frame
band's height is the frame group's cell area as placed, at the region's
utilization, over the core width (234.4 um for 0.693 mm2), and everything else
of the tracking region goes to the label band (880.0 um). The 60 um between
the groups is a routing channel under a placement blockage, and so are the
18 um strips behind the single-port memories of the mixed label rows, up to
the back of the two-port memories, since cells there reach their logic only
around the rows. The filtered banks, which the labeler reads, stand westmost in the frame group's south row, next to the
west channel that leads to the label band, and the label banks stand
westmost in the label group's north row, under them. Registers that a memory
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
     - VSS at 20 um, VDD 22 um and VDDT 36 um east of it

The rails are joined to the TopMetal1 straps by via stacks four cuts wide.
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
clock gate, which is placed in the top row of the strip at x = 1,150 um, west
of the baseline memories. A second buf_16 (``trk_clock_root``) next to the
gate drives the tracking trunk. No vertical layer crosses a memory row, so the
trunk rises west of the label south row, in three buffers, to a branch point
P in the label band. From P one arm runs to the middle of the label band and
ends in an H tree of 16 columns and four rows of taps, which cover the band
from the strip to the label north row. The other arm passes the gaps of the
label north and frame south rows at x = 1,490 um and 1,593 um and ends in an
H tree of 16 taps along the frame band. A tap of either band then has about
40 sinks. Both arms have seven buffers from P to every tap, the tap included.
With equal wire on both arms the frame taps of the routed block led the label
taps by 72 ps, since the frame arm's two extra buffers each drove one short
step where the label arm's last two drive a branch each. The frame arm
therefore takes them in steps of 363 um and 260 um, the first through a
buf_8. The always-on trunk runs along the strip under the baseline memories
to an H tree of 16 columns and two rows (32 taps). A chain of nine buf_16 in
front of it holds the always-on taps back to the tracking taps, because the
port registers of both trees must lie within 0.5 ns of their mean and the
paths between the domains would otherwise need hold buffers.

Below each tap every sink has the same three cells in front of its registers:

* The sinks of a tap are split by place into groups of at most 8, each
  driven by a buf_8 at its middle.
* Synthesis puts at most 8 registers behind an inferred clock gate, but the
  placer spreads them by their data, up to a millimetre apart. Each gate's
  registers are split by place into parts of at most 120 um, every part past
  the first gets a copy of the gate, and every gate drives a buf_4 at the
  middle of its part. The gate is a single-drive cell and meets the clock
  slew limit only over a very short wire.
* Registers without a gate are taken in groups of at most 8 within 120 um,
  each behind a buf_1, a buf_1 and a buf_4 in series, which take about the
  time of a gate and its buffer.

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

A memory read leaves only about 0.4 ns, so each memory clock pin is moved up
its tree, towards the tap, to the net whose edge leads the mean of its port's
read registers by closest to 0.4 ns, where that net drives fewer than 8 pins.
The read registers of a port are those whose D pin its DOUT pins reach,
directly or through buffers.

After the tree is built, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean clock
arrival at the port registers. Hold is repaired with a margin of 0.03 ns, and
0.1 ns more at the memories' inputs, set as hold uncertainty on their clock
pins for that repair only.

Insertion budget
~~~~~~~~~~~~~~~~

The farthest tracking registers lie 3.2 mm from the clk_core pin, which
stands on the south edge, and the trunk reaches them only around the memory
rows. The budget is the sum of the parts of the tracking tree at the slow
corner, with the extracted wires and the corner's capacitance scale of 1.12,
each measured on the routed block of ``d6da851``. The mean tap switches at
2.245 ns (label taps 2.211 to 2.283 ns, frame taps 2.221 to 2.254 ns), and
the mean tracking register at 2.749 ns.

.. list-table:: Insertion budget of the clk_core trees, slow corner
   :header-rows: 1

   * - part
     - cells
     - delay (ns)
   * - pin buffer and domain clock gate
     - 2
     - 0.47
   * - root and trunk to the mean tap, 0.161 ns a stage
     - 11 buf_16
     - 1.77
   * - group buffer, gate and leaf buffer to the mean register
     - 3
     - 0.50
   * - half the skew budget
     -
     - 0.075
   * - insertion budget
     -
     - 2.82

An earlier measurement on the block of ``dec2780`` read the wires without the
capacitance scale and gave 0.151 ns a stage and a budget of 2.7 ns.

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
density held under 0.8. Nets between bands run around the memory rows and
come out far longer than placement estimates them, so the global route stage
repairs setup and hold again on the global wires and routes the changed nets
anew.

The route stage repairs antennas on the global routes with the kit's diode,
fills the rows with fill cells (no decap cells, which break rule M1.b once
routed), and routes in detail. The ECO stage works on the routed database: it
times the extracted wires, repairs setup and hold with the same margins as
before, removes the wires of every net whose pins changed or moved, routes
them again and fills the rows anew. It writes the DEF that sign-off reads
(``build/flow/final/ttp.def``), and ``make gds`` streams it with the kit's
cell and memory layouts to ``build/flow/final/ttp.gds``
(``scripts/write_gds.py``, with the flow platform's layer map, pins on
datatype 2 with their labels on datatype 25).

``make check_route`` holds the repaired block to the router's report and the
extracted timing: no router violation, no signal net without wire, no antenna
violation and no negative setup or hold slack, unless signoff/pending lists
the item under ``route_drc``, ``route_unrouted``, ``route_antennas``,
``route_setup`` or ``route_hold``. ``make test_check_route`` shows it failing on
the block with one wire removed.
