Power at the peak workload
==========================

Release 1.1 draws 86.49 mW at the typical corner (``typ_1p20V_25C``) on
sign-off's workload run, 61.7 mW of it in cells that the timer counts as
clock cells. ``make power_breakdown`` (``flow/power_breakdown.tcl``) splits
that figure by domain, by level of each clock tree and by the rest of the
logic, and gives the share of clock edges that each clock gate passes. It
reads the layout, the typical corner's parasitics and the ``func``
constraints of ``make views``, and the activity of a workload run
(``VIEWS_ACTIVITY``) in the way that ``make workload_power`` does, and sums
the timer's power of every cell.

Method
------

Each clock net is followed down from its port through buffers, inverters
and clock gates. A cell on the way belongs to the always-on tree, to the
tracking tree below ``u_trk_clock_gate`` or to clk_afe, and its level comes
from the name that the clock stage gives it:

.. list-table::
   :header-rows: 1

   * - level
     - cells
   * - domain gate
     - ``u_trk_clock_gate/u_cell``
   * - trunk and repeaters
     - ``clock_pin``, ``trk_clock_root``, ``trk_common_*``, ``trk_label*``,
       ``trk_frame*``, ``aon_common_*``, ``aon[ab]*`` that drive another
       trunk buffer or the domain gate
   * - taps
     - the other trunk buffers
   * - group buffers
     - ``clock_group_N``
   * - clock gates
     - every other ``sg13g2_slgcp_1``
   * - gate stand-ins
     - ``clock_pair_N_first`` and ``clock_pair_N_second``
   * - leaf buffers
     - ``clock_leaf_N`` and ``clock_pair_N``
   * - delay buffers
     - ``clock_delay_N``
   * - memory buffers
     - ``clock_memory_N``
   * - other clock buffers
     - any other buffer or inverter on a clock net (the tree builder's
       clk_afe tree)

A cell belongs to the domain of the supply net on its power pin. The
switching power of a net counts with the cell that drives it, so a leaf
buffer's figure holds the clock pin capacitance of its registers. The
register clock pins' figure is the internal power of the registers alone
with every pin but the clock given no transitions, taken from a second
report on the same session. The rest of the registers' internal power, and
all their switching and leakage, is counted as their data. Memories are
split the same way. A register is gated when a clock gate other than the
domain gate lies above it.

The script stops on a pin without activity, a cell on no known supply, a
clock net that reaches anything but a buffer, an inverter, a clock gate, a
register or a memory clock pin, and a report with fewer rows than cells
asked for. Given the activity file of the build below cut to its first
100,000 lines, it stopped with ``power: pins without activity, such as
remap52290.B1 remap52290.Y ...`` and wrote no table.

Release 1.1
-----------

Layout: the routed release 1.1 block (``build/flow/final/ttp.def``, sha256
``8832762ca6962117``), with the views of ``make views THREADS=4`` on it.
Activity: the file that the release 1.1 sign-off run (``signoff run
--release`` on ``3b72c3d``) wrote as ``build/signoff/ttp/activity/activity.tcl``.
Command::

    make power_breakdown THREADS=4 VIEWS_ACTIVITY=<that activity.tcl>

The breakdown sums to 86.460 mW, 0.034 mW (0.04%) under sign-off's
86.494 mW. The difference was not traced. Sign-off extracts its own
parasitics and reads its own copies of the memory views.

.. list-table:: Power at the typical corner, release 1.1, mW
   :header-rows: 1

   * - part
     - cells
     - VDD
     - VDDT
     - total
   * - always-on trunk and repeaters
     - 41
     - 1.522
     - 0
     - 1.522
   * - always-on taps
     - 32
     - 1.462
     - 0
     - 1.462
   * - always-on group buffers
     - 219
     - 3.820
     - 0
     - 3.820
   * - always-on clock gates
     - 632
     - 1.631
     - 0
     - 1.631
   * - always-on gate stand-ins
     - 170
     - 1.206
     - 0
     - 1.206
   * - always-on leaf buffers
     - 717
     - 1.644
     - 0
     - 1.644
   * - always-on memory buffers
     - 4
     - 0.050
     - 0
     - 0.050
   * - always-on register clock pins, ungated
     - 378
     - 2.495
     - 0
     - 2.495
   * - always-on register clock pins, gated
     - 2,411
     - 0.935
     - 0
     - 0.935
   * - always-on memory clock pins
     - 4
     - 0.002
     - 0
     - 0.002
   * - **always-on tree**
     -
     -
     -
     - **14.767**
   * - tracking domain gate
     - 1
     - 0.010
     - 0
     - 0.010
   * - tracking trunk and repeaters
     - 84
     - 0.030
     - 3.454
     - 3.484
   * - tracking taps
     - 80
     - 0
     - 4.898
     - 4.898
   * - tracking group buffers
     - 617
     - 0
     - 16.586
     - 16.586
   * - tracking clock gates
     - 2,691
     - 0
     - 6.315
     - 6.315
   * - tracking gate stand-ins
     - 1,374
     - 0
     - 8.904
     - 8.904
   * - tracking leaf buffers
     - 3,378
     - 0
     - 9.456
     - 9.456
   * - tracking memory buffers
     - 23
     - 0
     - 0.243
     - 0.243
   * - tracking register clock pins, ungated
     - 2,980
     - 0
     - 19.100
     - 19.100
   * - tracking register clock pins, gated
     - 16,028
     - 0
     - 0.363
     - 0.363
   * - tracking memory clock pins
     - 19
     - 0
     - 0.112
     - 0.112
   * - **tracking tree**
     -
     -
     -
     - **69.469**
   * - clk_afe tree buffers
     - 119
     - 0.503
     - 0
     - 0.503
   * - clk_afe register clock pins
     - 617
     - 0.988
     - 0
     - 0.988
   * - **clk_afe tree**
     -
     -
     -
     - **1.491**
   * - registers, data
     - 22,414
     - 0.099
     - 0.437
     - 0.536
   * - memories, other than the clock pins
     - 23
     - 0.004
     - 0.018
     - 0.021
   * - other logic
     - 302,714
     - 0.044
     - 0.131
     - 0.175
   * - **total**
     -
     - **16.445**
     - **70.015**
     - **86.460**

Leakage is 0.037 mW in all. The other logic counts fillers, tap cells and
antenna diodes among its cells.

The domain gate passes 99.99% of the clock edges of the workload run (its
enable is high in every cycle), so every cell of the tracking tree above
the register gates switches on every cycle whether or not a frame is being
processed: trunk and taps 8.4 mW, group buffers 16.6 mW, gate stand-ins
8.9 mW, the gates' own clock pins 6.3 mW, and the leaf buffers and
registers of the 687 ungated groups. Behind the gates the registers hardly
switch. The 16,028 gated tracking registers draw 0.36 mW, and the 2,980
ungated ones 19.1 mW. The leaf buffers' 9.5 mW is almost all in the ungated
groups, since a leaf behind a closed gate does not switch. The levels
below the taps were balanced by driver size. On that layout 426 of the 836
group buffers and 553 of the 4,095 leaf buffers are buf_16, and 1,872 more
leaf buffers are buf_8. Data, memories and
logic together draw 0.73 mW.

.. list-table:: Share of clock edges passed by the register clock gates, release 1.1
   :header-rows: 1

   * - tree
     - gates
     - under 0.1%
     - 0.1 to 1%
     - 1 to 5%
     - 5 to 50%
     - 50 to 100%
     - median
     - mean
   * - always-on
     - 632
     - 137
     - 470
     - 0
     - 0
     - 25
     - 0.63%
     - 4.42%
   * - tracking
     - 2,691
     - 1,706
     - 805
     - 180
     - 0
     - 0
     - 0.01%
     - 0.37%

The open share of a gate is the toggle density of its output over that of
its clock input, both from the activity file. The 25 always-on gates that
are always open are those of the report multiplexer. The list of every gate,
with its register count and its enable duty, is written beside the views as
``power_gates_typ_1p20V_25C.txt``.

Tracking clock stop
-------------------

The RTL of commit ``6b65f50`` closes the domain gate while the tracking
domain has no work (``doc/specification.rst``, Tracking clock). Its layout
was built with the release 1.1 flow (``make gds THREADS=4``, DEF sha256
``14aa1d801a99b47e``), and ``signoff run --only
slack,electrical,clocks,power,ir`` on it gave 26.418 mW at the typical
corner, setup +0.472 ns and hold +0.062 ns. ``make power_breakdown
THREADS=2`` with that run's activity gives 26.405 mW:

.. list-table:: Power at the typical corner with the tracking clock stopped between frames, mW
   :header-rows: 1

   * - part
     - release 1.1
     - clock stop
   * - always-on tree
     - 14.767
     - 15.335
   * - tracking tree
     - 69.469
     - 8.752
   * - of it trunk, taps and group buffers
     - 24.968
     - 2.918
   * - of it clock gates, stand-ins and leaf buffers
     - 24.675
     - 3.120
   * - of it register clock pins, ungated
     - 19.100
     - 2.306
   * - clk_afe tree
     - 1.491
     - 1.573
   * - registers' data, memories, other logic
     - 0.732
     - 0.744
   * - total
     - 86.460
     - 26.405

The domain gate now passes 12.07% of the clock edges of the workload run
(its enable is high in 12.10% of the cycles), which matches the share that
the bench's clock stop check prints for the workload (0.1207). The tracking
tree falls to an eighth. The always-on tree is now the largest part, 15.3
mW, of which the ungated registers' clock pins take 2.9 mW and the group and
leaf buffers 5.5 mW. The goal of 50 mW is met by the clock stop alone. The
release 1.1 clock stage did not hold this netlist's tracking tree within its
limit, though: ``make clocks`` on the same build measured 0.166 ns of skew
against 0.150 ns, with 2,980 tracking registers four cells below their tap.

Smallest clock drivers
----------------------

The build with the smallest drivers below the taps and delay on the early
branches (``runs/clock_tree.rst``), on the release 1.1 RTL, was measured the
same way. Its activity
comes from ``signoff run signoff/ttp.toml --only power --out
build/signoff_power -j 2`` on that build, whose workload run on the new
netlist gives 72.208 mW (86.494 mW for release 1.1), 47.50 mW of it in
clock cells (61.73 mW). Command::

    make power_breakdown THREADS=2 VIEWS_ACTIVITY=build/signoff_power/activity/activity.tcl

The breakdown sums to 72.173 mW, 0.035 mW under sign-off's figure. The
clock gates' open shares are those of release 1.1, since the register
enables did not change.

.. list-table:: Power of the clock tree levels at the typical corner, mW
   :header-rows: 1

   * - level
     - always-on, release 1.1
     - always-on, smallest drivers
     - tracking, release 1.1
     - tracking, smallest drivers
   * - trunk and repeaters
     - 1.522
     - 1.521
     - 3.484
     - 3.475
   * - taps
     - 1.462
     - 1.217
     - 4.898
     - 4.088
   * - group buffers
     - 3.820
     - 2.383
     - 16.586
     - 11.836
   * - clock gates
     - 1.631
     - 1.594
     - 6.315
     - 6.296
   * - gate stand-ins
     - 1.206
     - 0.571
     - 8.904
     - 4.353
   * - leaf buffers
     - 1.644
     - 1.312
     - 9.456
     - 7.866
   * - delay buffers
     - 0
     - 0.043
     - 0
     - 0.194
   * - memory buffers
     - 0.050
     - 0.041
     - 0.243
     - 0.196
   * - register and memory clock pins
     - 3.432
     - 3.420
     - 19.575
     - 19.522
   * - domain gate
     -
     -
     - 0.010
     - 0.010
   * - **tree**
     - **14.767**
     - **12.104**
     - **69.469**
     - **57.837**

The register and memory clock pins' rows add the ungated, gated and memory
rows of the tables above. The clk_afe tree (1.49 mW) is unchanged, and the
registers' data, the memories and the logic draw 0.74 mW (0.73 mW). By
domain the build draws 13.784 mW on VDD and 58.389 mW on VDDT. The group
buffers keep most of their power because they are held to a slew of
0.08 ns, and the tracking tree's ungated registers, 19.0 mW, are untouched
by the drivers.

The build before the ECO stage sized the stand-ins of late groups
(``runs/clock_tree.rst``) gave 69.839 mW at sign-off (breakdown 69.804 mW).
Its stand-ins drew 0.477 and 3.741 mW and its leaf buffers 1.156 and
6.443 mW (always-on and tracking), so that sizing costs 2.4 mW for 9 and
6 ps of skew. The saving of this build is 14.3 mW, which leaves it 22.2 mW
over the release's goal of 50 mW: that part must come from stopping the
tracking clock between frames.

Release 1.2
-----------

Release 1.2 holds both changes and the ECO stage's pass over late clock
groups (``runs/clock_tree.rst``). Its layout (commit ``b1fc35c``, DEF sha256
``87d0f9e78d34cb05``) was built by ``make signoff THREADS=8`` in a clean clone
and, with the same DEF, in a working build, on which ``signoff run --only
slack,electrical,clocks,power,ir,routing,antenna`` gave 22.486 mW and
``make power_breakdown THREADS=4`` with that run's activity 22.472 mW:

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - part
     - release 1.1
     - clock stop, release 1.1 flow
     - smallest drivers, release 1.1 RTL
     - release 1.2
   * - always-on tree
     - 14.767
     - 15.335
     - 12.104
     - 12.850
   * - tracking tree
     - 69.469
     - 8.752
     - 57.837
     - 7.431
   * - clk_afe tree
     - 1.491
     - 1.573
     - 1.49
     - 1.442
   * - registers' data, memories, other logic
     - 0.732
     - 0.744
     - 0.74
     - 0.749
   * - domain VDD
     - 16.445
     - 17.074
     - 13.784
     - 14.461
   * - domain VDDT
     - 70.015
     - 9.330
     - 58.389
     - 8.010
   * - total
     - 86.460
     - 26.405
     - 72.173
     - 22.472

.. list-table:: Levels of the clk_core trees in release 1.2, mW
   :header-rows: 1

   * - level
     - always-on
     - tracking
   * - domain gate, trunk and repeaters
     - 1.513
     - 0.423
   * - taps
     - 1.196
     - 0.491
   * - group buffers
     - 2.273
     - 1.399
   * - clock gates
     - 1.576
     - 0.786
   * - gate stand-ins
     - 0.684
     - 0.517
   * - leaf buffers
     - 1.631
     - 1.082
   * - delay buffers
     - 0.091
     - 0.032
   * - memory buffers
     - 0.029
     - 0.024
   * - register clock pins, ungated
     - 2.925
     - 2.300
   * - register clock pins, gated
     - 0.930
     - 0.363
   * - memory clock pins
     - 0.002
     - 0.013

The domain gate passes 12.07% of the workload's clock edges. The always-on
tree is now 57% of the total, and its largest parts are the clock pins of
the 443 ungated always-on registers (2.9 mW), the group buffers and the leaf
buffers. The gated registers draw little in either tree. Of the register
clock gates, in the always-on tree 131 of 612 gates pass under 0.1% of the edges they receive
and 31 pass more than half, and in the tracking tree every gate passes under
half of the edges that the domain gate lets through (median 0.08%, mean
3.1%). Release 1.2 meets the goal of 50 mW with 27.5 mW to spare, at 26% of
release 1.1's power.

Not covered
-----------

* Glitches: the activity comes from a simulation without cell delays.
* Corners: the table is the typical corner's. ``POWER_BREAKDOWN_CORNER``
  selects another of the views' corners, which was not run here.
* The activity belongs to the netlist that sign-off simulated. On another
  layout it fits only where the names still match, and the script stops on
  a pin without activity.
* The memories' power is that of the kit's Liberty models.
* The clock pin split leaves any internal power that a data pin draws
  while the clock is still in the data part.

Busy window
===========

Sign-off's power of 22.49 mW is the mean over the workload run, in which
the tracking clock runs on 12.07% of the cycles. The drop while a frame is
processed is analysed over the busy window of one frame, which
``signoff/ttp_busy.toml`` gives to ``[power]`` as ``from_ns`` and ``to_ns``.
It holds the workload run, mode, corner and taps of ``signoff/ttp.toml``
and no power goal.

Window
------

The workload run prints the window of the frame that keeps the tracking
clock running longest, as ``FIGURE busy_from_ns``, ``busy_to_ns`` and
``busy_cycles``. The bench finds it from the ports: the clock starts 11
``clk_core`` edges after the AFE port transfers the frame's ``afe_sof``
beat, and its last edge is the first edge after the port transfer of the
last beat of the frame's report. ``busy_to_ns`` is one period after that
edge, so the window holds whole cycles.

.. list-table:: Busy windows of the workload run at the domain gate (RTL run)
   :header-rows: 1

   * - frame
     - first edge (ns)
     - cycles
   * - 2
     - 13,606.275
     - 13,807
   * - 3
     - 1,013,601.375
     - 12,679
   * - 4
     - 2,013,609.375
     - 12,706

Frame 2 gives the window, 13,606.275 to 102,661.425 ns. The
configuration holds these times as numbers, so that the figures below stay
tied to them, and ``make busy_window_check`` fails when the bench's figures
and the configuration differ. ``make busy_window_check_fail`` shifts the
window of a copy by one cycle and sees the check fail:

.. code-block:: text

   bench:         13606.275 to 102661.425 ns, 13807 cycles
   configuration: 13612.725 to 102667.875 ns, 13807.000 cycles of 6.45 ns
   BUSY WINDOW FAIL: from_ns 13612.725 is not the bench's 13606.275
   BUSY WINDOW FAIL: to_ns 102667.875 is not the bench's 102661.425

The specification's Tracking clock section starts the clock two cycles
after ingest takes the ``afe_sof`` beat, but gives no latency from the AFE
port to that take. The 11 edges were therefore taken from the domain gate's
output in an RTL run of the workload outside sign-off. In that run the
port-derived window matched the gate's edges on frames 2 and 4, and on
frame 3 the gate opened one edge before the model's, so the bench counts
12,678 cycles there. On the other runs the gate opened on the model's edge
or one edge earlier (depending on the cycle in which ingest's read falls),
and under
``rpt_ready`` back-pressure the last edge came up to four edges before the
model's, because the report's output stage holds beats that the tracking
domain has already handed over. ``make current_profile`` checks the window
again on the routed netlist, where the domain gate's clock net has its
13,807 rising edges from 13,606.275 to 102,654.975 ns, as configured.

Power and drop
--------------

``signoff run signoff/ttp_busy.toml --only power,ir -j 2 --out
build/signoff_busy`` ran on a copy of the release 1.2 layout (built from
``eb364e3``'s flow), with the bench of this change:

.. code-block:: text

   PASS  power        4 of 4 items passed, 697 s
           note: activity is counted from 13606.3 to 102661 ns of the run's 2.09577e+06
   PASS  ir           3 of 3 items passed, 1015 s
   drop/VDD  pass 0.68283 % (at most 1.6), 8.19 mV at u_config/cmd_errors_q[28]$_DFFE_PP0P_ (19.597, 165.8)
   drop/VDDT pass 0.67542 % (at most 1.6), 8.11 mV at clock_pair_133_first (27.81, 445.872)
   drop/VSS  pass 0.72092 % (at most 1.6), 8.65 mV at clock_pair_14 (129.557, 162.842)

.. list-table:: Power at the typical corner, mW (totals of each net's drop report)
   :header-rows: 1

   * - supply
     - workload mean (release 1.2)
     - busy window
   * - VDD (always-on)
     - 14.5
     - 15.8
   * - VDDT (tracking)
     - 8.02
     - 70.8
   * - total
     - 22.49
     - 86.58

Of the busy window's 86.58 mW, 49.03 mW is clock power, 30.72 mW
sequential, 5.57 mW in the memories and 1.26 mW combinational. The tracking
domain draws 70.8 mW while its clock runs, a little above the 66 mW that
the workload mean and the clock share suggest, because the busy window holds
the memory and data activity of a frame and none of the idle cycles.

.. list-table:: Static drop from the taps, limit 1.6% on each net
   :header-rows: 1

   * - net
     - workload mean (release 1.2)
     - busy window
   * - VDD
     - 0.659% (7.91 mV)
     - 0.683% (8.19 mV)
   * - VDDT
     - 0.078% (0.94 mV)
     - 0.675% (8.11 mV)
   * - VSS
     - 0.298% (3.58 mV)
     - 0.721% (8.65 mV)

Every net stays within 1.6%, the largest being VSS at 0.72%, which now
carries both domains' busy current. The worst places are those of the
workload mean. VDDT's drop rises 8.6 times, with its current, and lands
near release 1.1's 0.73% at 86.49 mW, in which the tracking clock ran on
every cycle.

Not covered
-----------

* The window's start rests on a latency measured at the domain gate, not on
  the specification (see Window).
* The drop is static, over the window's mean current. The step when the
  clock starts is estimated in the integration notes (Current profile and
  on-die capacitance), and no dynamic analysis was run.
* Glitches: the activity comes from a run without cell delays.
* Only the typical corner was run.

Release 1.3
-----------

Release 1.3 adds decap and spare cells and keeps the RTL, so the window is
unchanged. The bench's window monitor moved out of the locked bench into
``tb/ttp_tb_busy_window.sv``, bound into the bench in an extra build, and it
prints the same window. ``make busy_power`` ran on the working build of
``719e03d``, whose DEF is the release layout's (sha256 ``27ed3acf``), and
``make signoff`` on ``5bb7b33`` ran it again on the release build:

.. code-block:: text

   PASS  power        4 of 4 items passed, 661 s
           note: activity is counted from 13606.3 to 102661 ns of the run's 2.09577e+06
   PASS  ir           3 of 3 items passed, 1427 s
   drop/VDD  0.70975 % (at most 1.6), 8.52 mV at _10628_ (98.915, 166.762)
   drop/VDDT 0.70025 % (at most 1.6), 8.4 mV at clock_pair_132_second (24.551, 445.762)
   drop/VSS  0.71792 % (at most 1.6), 8.62 mV at _10632_ (73.185, 162.803)

.. list-table:: Power at the typical corner, mW (totals of each net's drop report)
   :header-rows: 1

   * - supply
     - workload mean, 1.2
     - workload mean, 1.3
     - busy window, 1.2
     - busy window, 1.3
   * - VDD (always-on)
     - 14.5
     - 14.6
     - 15.8
     - 16.0
   * - VDDT (tracking)
     - 8.02
     - 8.11
     - 70.8
     - 71.5
   * - total
     - 22.49
     - 22.83
     - 86.58
     - 87.56

.. list-table:: Static drop from the taps, limit 1.6% on each net
   :header-rows: 1

   * - net
     - workload mean, 1.3
     - busy window, 1.3
   * - VDD
     - 0.686% (8.23 mV)
     - 0.710% (8.52 mV)
   * - VDDT
     - 0.081% (0.97 mV)
     - 0.700% (8.40 mV)
   * - VSS
     - 0.295% (3.54 mV)
     - 0.718% (8.62 mV)

The workload mean is from the ``make signoff`` run on ``5bb7b33``. The
total rose by 0.34 mW: 0.09 mW of it is leakage, mostly the decap's at the
typical corner (0.127 mW against 0.036 mW), 0.15 mW the clock (14.36 mW
against 14.20 mW), with the spare flops' clock pins and the clock leaves
that the ECO stage sized again, and the rest data. The busy window drop rises by 0.02 to 0.03 points on each net. Its
static analysis does not count the decap, which only smooths the current
within a cycle (``doc/integration.rst``, Current profile and on-die
capacitance).
