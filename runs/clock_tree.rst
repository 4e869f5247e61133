Clock trees
===========

The first runs of the clock tree stage, on the placed P = 2 design. clk_core
gets its always-on tree and, behind ``u_trk_clock_gate``, the tracking tree;
clk_afe gets its own tree for the FIFO write side. Leaf clusters take at most
8 sinks and the builder is bounded to 120 ps of skew. After the tree the
constraints are read again with ``clock_tree_built`` set, setup is repaired,
and hold is repaired with 0.03 ns of margin and 0.1 ns more at the memory
inputs.

.. list-table:: clk_core tree, two runs
   :header-rows: 1

   * - item
     - first reshaped floorplan
     - floorplan with memory gaps
   * - sinks
     - 22,400
     - 22,608
   * - buffers
     - 12,280
     - 9,200
   * - levels
     - 20 to 26
     - 14 to 20
   * - insertion delay (builder)
     - 3.76 to 3.95 ns
     - 2.84 to 2.97 ns
   * - skew (builder)
     - 190 ps
     - 134 ps
   * - largest slew at a register
     - 123 ps
     - 95 ps

clk_afe had 617 sinks, 130 to 142 buffers in 6 levels, 0.8 to 1.0 ns of
insertion delay and 8 to 17 ps of skew in both runs.

.. list-table:: Timing, slow corner, propagated clocks after the tree
   :header-rows: 1

   * - run
     - placed WNS / TNS (ns)
     - WNS / TNS after the tree (ns)
     - worst hold (ns)
     - hold buffers
   * - first reshaped floorplan
     - -2.391 / -2,339.6
     - -2.558 / -2,489.9
     - 0.032
     - 2,642
   * - floorplan with memory gaps
     - 0.151 / 0
     - 0.037 / 0
     - 0.035
     - 2,124

The report of slew, capacitance and fan-out violators after the stage is
empty in both runs, so the fan-out limit of 8 holds on both trees. The worst
hold slack at a memory input, with the extra 0.1 ns taken off again, is
0.162 ns. The worst setup path after the tree is a statistics memory read
(``u_stats/g_bank[2]`` to ``read_q[88]``, 0.037 ns).

.. code-block:: text

   domains: 214 added cells joined TRK
   domains: 0 always-on cells moved out of TRK

Open
----

The insertion delay of clk_core is about twice the 1.5 ns allowed. In the
first run the tracking tree ran from the domain gate at 0.73 ns through a
branching of mostly two, eleven to twelve levels to the inferred clock gates
at about 2.7 ns, and three more levels under each of the 3,578 gates. About 3
sinks hang on the average leaf buffer (7,231 leaf buffers for 22,608 sinks in
the second run), because the gates split the registers into small groups.
The always-on registers are balanced to the same latency, so the domain
gate's enable is launched 2.8 ns after the gate's own clock edge; it still
meets setup. The skew figures are the builder's. A trunk of our own over the tracking region, with the
builder below it, and clock gates placed by their registers are the next
steps.

Memory clocks
-------------

The builder put the memory clock pins later than the register leaves, not
ahead of them: in the run with the final floorplan the clock of
``u_stats/g_bank[3]`` arrived at 3.197 ns and its read register at 2.737 ns,
so the worst setup path after the tree was that read, at 0.003 ns. The stage
now takes each memory clock pin from the tree after the build, up through the
buffers and inverters above its leaf to the fifth level with an even number
of inverters. Two levels brought the statistics clock only from 3.197 to
3.130 ns; five levels bring it to 2.509 ns against 2.719 ns at its read
register, which is about the register mean.

.. list-table:: Clock tree stage, final floorplan, netlist of ``3677f1d``
   :header-rows: 1

   * - memory clocks
     - WNS (ns)
     - worst statistics read (ns)
     - worst hold (ns)
     - hold buffers
   * - as the builder left them
     - 0.003
     - 0.003
     - 0.031
     - 1,725
   * - two levels up
     - 0.094
     - 0.094
     - 0.031
     - 1,490
   * - five levels up
     - 0.016
     - 0.592
     - 0.031
     - 1,238

.. code-block:: text

   clock: 31 memory clock pins taken ahead of the leaves

The worst path is then in the tracker (``mac_gain[3]`` to ``mac_part[0][20]``).
The early memory clocks also cut the hold repair by 487 buffers, because the
memories' input hold is taken against an earlier edge. The lead of each
memory clock over its own read registers was read from paths of the
statistics memories only; a script that lists it for every memory is still
to be written.

On the global routes, after their repair, this run came out at -1.827 ns of
setup (TNS -141.2 ns) and -0.391 ns of hold, against -0.806 ns and -0.144 ns
with the memory clocks left alone, while the tracks over the adjusted
capacity fell from 9,390 to 5,952. The worst setup path there is in the
watershed (``wrap_west_q[7]`` to ``pair_label_q[7][0][1]``, through a net of
0.62 pF that runs around a memory row, launched 0.67 ns after its capture),
and the worst hold path is a labeler shift register (``value_q[0][23]`` to
``value_q[0][22]``). Neither runs through a memory, so the difference is
taken to come from the placement of those units, which both runs share,
together with the repair; it was not traced further.

Trees as the timer sees them
----------------------------

``make clocks`` (``scripts/clock_report.tcl``) was run on the clock tree
stage of ``1c6dd62``. It reads the stage's database with propagated clocks,
placement parasitics and no derates, and takes the late arrival of the rising
edge at every flip-flop clock pin, one corner at a time. Memory and clock
gate clock pins are left out of the skew.

.. list-table:: Clock arrivals in ns, clock tree stage of ``1c6dd62``
   :header-rows: 1

   * - tree
     - corner
     - registers
     - min
     - mean
     - max
     - skew
     - memory lead
   * - always-on
     - slow
     - 2,789
     - 3.028
     - 3.092
     - 3.197
     - 0.169
     - 0.652 to 0.749
   * - always-on
     - fast
     - 2,789
     - 1.380
     - 1.439
     - 1.494
     - 0.114
     - 0.265 to 0.345
   * - tracking
     - slow
     - 19,792
     - 2.898
     - 3.099
     - 3.342
     - 0.445
     - 0.591 to 0.800
   * - tracking
     - fast
     - 19,792
     - 1.314
     - 1.512
     - 1.705
     - 0.391
     - 0.172 to 0.331
   * - clk_afe
     - slow
     - 617
     - 1.044
     - 1.048
     - 1.051
     - 0.007
     -
   * - clk_afe
     - fast
     - 617
     - 0.492
     - 0.495
     - 0.500
     - 0.008
     -

.. code-block:: text

   CLOCKS FAIL: skew always-on slow 0.169 ns over 0.150; insertion always-on slow 3.197 ns over 1.500;
   skew tracking slow 0.445 ns over 0.150; insertion tracking slow 3.342 ns over 1.500;
   skew tracking fast 0.391 ns over 0.150; insertion tracking fast 1.705 ns over 1.500

The insertion delay misses in both clk_core trees at the slow corner and in
the tracking tree at the fast one. The skew misses too, although the builder
reported 127 ps for clk_core. The builder's figure is its own estimate before
the setup repair, the detailed placement and the move of the 31 memory clock
pins onto nets five levels up, and the stage log already warned that the
timer put the clk_core registers 497 ps apart. Which of these widened the
tracking tree's spread was not traced. Its earliest register is
``u_trk/u_stats/read_q[114]`` (2.898 ns) and its latest
``u_trk/u_filter/g_lane[1].line_near_q[27]`` (3.342 ns).

The memory clock pins lead the mean register arrival of their tree by 0.59
to 0.80 ns at the slow corner and 0.17 to 0.35 ns at the fast one, against
0.3 to 0.5 ns planned. The report lists this lead but does not fail on it.

.. list-table:: Tree structure
   :header-rows: 1

   * - tree
     - buffers
     - clock gates
     - levels to a register
     - levels under an inferred gate
     - inferred gate clock pins, slow (ns)
   * - always-on
     - 1,390
     - 411
     - 18 to 21
     - 1 to 4
     - 2.369 to 2.864, mean 2.697
   * - tracking
     - 7,924 and 12 inverters
     - 3,249
     - 14 to 18
     - 0 to 4
     - 2.285 to 3.015, mean 2.727
   * - clk_afe
     - 116
     - 0
     - 6
     -
     -

The domain clock gate's clock pin sees the edge at 0.605 ns (slow). From
there about eleven levels take it to the inferred gates at 2.73 ns on
average, which is 80% of the insertion delay, and at most four levels follow
under each gate. Of the tracking tree's buffers 5,386 are ``buf_1`` or
``buf_2`` and 989 are ``buf_8`` or ``buf_16``, so most of the trunk over the
tracking region is driven by small cells. The always-on registers all lie in
the strip, yet they get 18 to 21 levels, because the builder balances them to
the tracking tree's latency as one clk_core tree. clk_afe, with 116 buffers in
six levels (107 of them ``buf_16``), stays near 1.05 ns. The stage log also
lists a tree buffer with a fan-out of 11 (``clkbuf_8_9__f__00197_``) against
the limit of 8.

The report's own test (``make test_clocks``) passes. It needs the current
tree to pass limits of 4.0 ns and 0.5 ns, and the report to fail on a copy of
the database with the tracking register
``u_trk/u_filter/g_lane[1].line_near_q[27]`` clocked from the leaf net of the
always-on register ``u_ingest/base5_q[2][15]``, and on a skew limit of 0.1 ns:

.. code-block:: text

   CLOCKS FAIL: skew always-on slow 2.455 ns over 0.500; insertion always-on slow 5.483 ns over 4.000;
   skew always-on fast 1.442 ns over 0.500; 1 registers on the wrong tree
   (u_trk/u_filter/g_lane[1].line_near_q[27]$_DFFE_PP0P_ on always-on)

Root by the domain gate and large tree buffers
----------------------------------------------

The first whole sign-off run failed port skew by 1.89 ns, and the routed
block of commit ``8668a25`` by 0.777 ns: ``cmd_ready_q`` at 2.586 ns against a
mean of 3.363 ns over the port registers. The domain clock gate
(``sg13g2_slgcp_1``) drove 124 fF to the tracking tree's root, a ``buf_8``
that drove 226 fF, 0.72 and 0.46 ns. A ``buf_16`` (``trk_clock_root``) placed
next to the gate now drives that wire, and the root buffers are raised to
``buf_16`` (commit ``df78a82``). An earlier try with chains of ``buf_16`` as
the builder's root buffers was worse on the same database and was dropped.
On the block of commit ``f807b6a`` every sign-off clock item passed, port
skew included.

A second trial limited the builder to large buffers, on the placed database
of commit ``f807b6a`` at the clock tree stage (no routed wires):

.. list-table::
   :header-rows: 1

   * - tree buffers
     - tracking insertion, skew (slow, ns)
     - always-on insertion, skew (slow, ns)
     - utilization, strip and tracking
   * - any ``buf``
     - 3.436, 0.462
     - 3.001, 0.276
     - 60.7%, 60.6%
   * - ``buf_4``, ``buf_8``, ``buf_16``
     - 2.893, 0.450
     - 2.557, 0.164
     - 61.9%, 61.3%
   * - ``buf_8``, ``buf_16``
     - 2.728, 0.352
     - 2.542, 0.205
     - 63.5%, 62.9%

Larger buffers take off 0.5 to 0.7 ns but keep 9 to 16 levels, since the
builder reaches the 3,273 inferred clock gates of the tracking domain through
a trunk that branches mostly in two, and they cost up to 2.8 points of
utilization, which the frozen outline does not have. The trial was not
taken over. Insertion delay and skew stay open (``clock_report`` in
``signoff/pending``); a trunk that branches eightfold to the clock gates,
built by script, is the remaining approach.

``make clocks`` now reads the routed database after the ECO stage with its
extracted wires. There the tracking skew is 0.548 ns, so the report's own
test takes 1.0 ns as its loose skew limit, and times the copy with the moved
register on placement estimates, since the extracted wires no longer match
it. The test passes:

.. code-block:: text

   PASS: CLOCKS FAIL: skew always-on slow 2.197 ns over 1.000; insertion always-on slow 4.569 ns over 4.000;
   skew always-on fast 1.559 ns over 1.000; 1 registers on the wrong tree
   (u_trk/u_filter/g_lane[1].line_near_q[27]$_DFFE_PP0P_ on always-on)
   PASS: CLOCKS FAIL: skew always-on slow 0.310 ns over 0.100; skew always-on fast 0.116 ns over 0.100;
   skew tracking slow 0.548 ns over 0.100; skew tracking fast 0.149 ns over 0.100

Trunks built by script
----------------------

The tree builder reached the 3,273 inferred gates of the tracking domain
through 9 to 16 levels of mostly small cells, and a gate held about six
registers, so that a leaf buffer drove three sinks on average. Four runs
replaced this with trunks that ``flow/cts.tcl`` builds from the floorplan
and with fixed levels below the taps (``doc/layout.rst``, Clock trees).

Gating
~~~~~~

Synthesis now puts 4 to 8 bits behind a gate (``set_clock_gating -min_bits 4
-max_bits 8``), so that a gate fills one leaf cluster of the fan-out limit.
The registers behind a gate were listed from both netlists: every register
that had a gate still has one, and 80 more have one. Sets of fewer than 4
bits were left ungated before as well (the smallest gate held 3 registers of
a split set), and 139 bits with a late or untimed enable stay ungated in both.
The synthesized netlist was proved equal to the RTL (``make equivalence``,
exit 0, 35 s).

.. list-table:: Inferred clock gates, whole design, synthesized netlist
   :header-rows: 1

   * - netlist
     - gates
     - gated registers
     - registers per gate
     - gates with 8
   * - before
     - 3,684
     - 20,212
     - 3 to 6, mean 5.5
     - 0
   * - ``c4155ed``
     - 2,665
     - 20,292
     - 4 to 8, mean 7.6
     - 2,016

Runs
~~~~

Each run was judged at the clock tree stage first and then routed with its
ECO stage (``make gds``). The figures below are from ``make clocks`` on the
routed block with its extracted wires, slow corner unless noted.

1. ``2633a24``: buf_16 trunks to 128 taps (64 label, 32 frame, 32 always-on),
   equal wire to every tap. The builder built nothing below the taps, where
   every sink is a gate or a buffer, so a tap drove up to 54 pins; the stage
   now splits each tap's sinks into groups of 8 behind a buf_8. Each gate
   drives a buf_4, and gates whose registers spread over 200 um drive a
   buf_8 and several buf_4.
2. ``cf2fe3d``: a gate whose registers spread over more than 120 um is copied
   once for each 120 um part, because one gate's registers lay up to a
   millimetre apart and their buffers drove slews of 0.5 ns; 986 copies.
   Ungated registers get three buffers in front, like a gate and its buffer.
   Taps of about 40 sinks in both bands (112 taps).
3. ``dec2780``: the routed frame taps led the label taps by 72 ps with equal
   wire, so the frame arm takes its two extra buffers in longer steps, the
   first a buf_8; the always-on chain has nine steps of 240 um in place of
   ten of 120 um.
4. ``2a8cd4c``: sign-off's clock item failed run 3 on the clock slew at the
   typical corner (182 ps at ``u_afe_fifo/u_flush_sync/q``, 6 pins over
   150 ps). The groups of ungated registers had been formed by count alone,
   so sparse ones spread far; they are now kept within 120 um as well, which
   took the worst register clock slew at the slow corner from 0.263 to
   0.106 ns.

.. list-table:: Routed block after the ECO stage
   :header-rows: 1

   * - run
     - tracking insertion, skew (ns)
     - always-on insertion, skew (ns)
     - skew fast, tracking, always-on (ns)
     - clock buffers, tracking, always-on
     - levels to a register, tracking, always-on
     - setup, hold at the ECO stage (ns)
     - utilization at global route
   * - before
     - 2.785, 0.548
     - 2.731, 0.310
     -
     - 7,924, 1,390
     - 14 to 18, 18 to 21
     -
     -
   * - 1
     - 2.991, 0.556
     - 3.095, 0.542
     - 0.239, 0.250
     - 4,668, 861
     - 13 to 17, 19 to 21
     - 0.499, 0.107
     - 69.2%
   * - 2
     - 2.786, 0.334
     - 2.814, 0.284
     - 0.137, 0.129
     - 5,446, 959
     - 14 to 17, 19 to 21
     - 0.470, 0.104
     - 69.8%
   * - 3
     - 2.812, 0.288
     - 2.840, 0.333
     - 0.120, 0.157
     - 5,446, 958
     - 14 to 17, 18 to 20
     - 0.442, 0.106
     - 69.8%
   * - 4
     - 2.784, 0.267
     - 2.718, 0.215
     - 0.113, 0.093
     - 5,773, 1,029
     - 14 to 17, 18 to 21
     - 0.474, 0.106
     - 69.8%

The "before" row is the routed block of the earlier runs above, whose
utilization and ECO slacks were not taken again. At the clock tree stage, on
placement wires and measured as ``make clocks`` does by a scratch script, the
tracking tree spread 0.518, 0.339 and 0.315 ns in the first three runs and
the always-on tree 0.503, 0.273 and 0.269 ns. The router left no violation in
any run, and global routing met setup and hold after its repair (0.067 and
0.040 ns in run 1, 0.456 and 0.039 ns in run 2, 0.423 and 0.039 ns in run 3,
0.464 and 0.042 ns in run 4).

.. code-block:: text

   tree       corner registers      min     mean      max     skew insertion memory lead
   always-on  slow       2789    2.503    2.588    2.718    0.215     2.718 0.334..0.456
   tracking   slow      20292    2.518    2.627    2.784    0.267     2.784 0.300..0.389
   clk_afe    slow        617    0.825    0.839    0.871    0.045     0.871           -
   CLOCKS FAIL: skew always-on slow 0.215 ns over 0.150; insertion always-on slow 2.718 ns over 2.700;
   skew tracking slow 0.267 ns over 0.150; insertion tracking slow 2.784 ns over 2.700;
   1 memory clock leads outside 0.3 to 0.5 ns at slow (u_trk/u_stats/g_bank[2].u_sram/u_macro/A_CLK 0.300)

In run 4 every memory clock pin but one leads its read registers by 0.300 to
0.456 ns at the slow corner; ``u_stats/g_bank[2]`` falls short of 0.3 ns by
less than a picosecond. Run 3 kept all of them within 0.3 to 0.5 ns, and run 1
left three below 0.3 ns. The taps themselves are balanced: on the routed block of run 3 the
label taps switch at 2.104 to 2.158 ns, the frame taps at 2.095 to 2.134 ns
and the always-on taps at 2.112 to 2.212 ns, and a trunk stage takes 0.151 ns
on average. The tracking registers lie between 2.556 and 2.772 ns from the
first to the 99th percentile.

``runs/clock_attempt1.png``, ``runs/clock_attempt2.png`` (clock tree stage),
``runs/clock_attempt3.png`` and ``runs/clock_attempt4.png`` (routed) show the trunk in yellow (always-on
in green), the group buffers' nets in blue, the gates' nets in red and the
leaf buffers' nets in grey, drawn by ``scripts/clock_picture.py``. In run 1
the grey nets of the widely spread gates cross the label band; the copies of
run 2 remove them.

Sign-off
~~~~~~~~

``signoff run signoff/ttp.toml --only clocks`` was run on the routed blocks of
runs 3 and 4. Run 3 failed the clock slew at the typical corner, which led to
run 4; run 4 passed every item, port skew in all modes and corners included.

.. code-block:: text

   run 3: FAIL  clocks       21 of 24 items passed, 972 s
          fail slew/func/typ_1p20V_25C: 182.38 ps (at most 150), u_afe_fifo/u_flush_sync/q$_DFF_PP0_/CLK; 6 of 23698 pins over
   run 4: PASS  clocks       24 of 24 items passed, 946 s

``make test_clocks`` passes on the block of run 4: the report fails on the
moved register, on a skew limit of 0.1 ns and on a memory lead range of 1.5 to
2.0 ns, and passes the loose limits.

Open
~~~~

Neither tree meets the 150 ps skew at the slow corner or the 2.7 ns insertion
budget after four runs. The best figures are those of run 4: the tracking
tree at 0.267 ns and 2.784 ns, the always-on tree at 0.215 ns and 2.718 ns.
Both trees meet the skew at the fast corner.
The spread lies below the taps, in the group buffer, gate and leaf buffer,
whose loads vary from 1 to 8 pins over up to 120 um. Evening those out needs
cells sized to their loads or delay cells on the early ones. The tool's own
tree repair found nothing to change on this tree at the clock tree stage, and
the builder adds nothing below a tap. Placement estimates also misjudge the
two trees against each other: from the clock tree stage to the routed block
the tracking tree got about 0.09 ns earlier and the always-on tree 0.05 ns
later. The memory clock leads were chosen on derated timing at the clock tree
stage. The 986 gate copies are new cells of the routed netlist, which
``make equivalence_final`` proved equal to the RTL on the blocks of runs 3
and 4 (exit 0, 33 and 35 s).

Merged flow
~~~~~~~~~~~

The trunks of run 4 were built again on the block of ``d6da851``, which adds
the watershed's walks (about 8,900 fewer cells) and the flow's reading of the
wires with sign-off's capacitance scale of 1.12 at the slow corner. With that
scale the trunk takes 0.161 ns a stage in place of 0.151, so the insertion
budget was derived again from this block (2.82 ns, ``doc/layout.rst``).

.. code-block:: text

   tree       corner registers      min     mean      max     skew insertion memory lead
   always-on  slow       2789    2.560    2.670    2.846    0.286     2.846 0.325..0.420
   tracking   slow      19008    2.635    2.749    2.949    0.313     2.949 0.304..0.391
   clk_afe    slow        617    1.081    1.093    1.144    0.062     1.144           -

Every memory lead lies within 0.3 to 0.5 ns. Both trees still miss the 150 ps
skew at the slow corner (0.286 and 0.313 ns), and with it the insertion
budget, whose mean part they meet. The cause is the one found in run 4: the
three levels below each tap are built by script and not balanced.

Levels below the taps balanced by measurement
---------------------------------------------

The sixth attempt leaves the trunk as it is and works on the cells between
each tap and its registers. ``make clocks`` now also lists, for each number
of cells below a tap, the arrival at the first pin below the tap and the
delay of the first cell, of the cells in the middle and of the last cell
to the register, at the slow corner. The tap is found as the last net above
a register that is open to repair, so the section needs no names or
coordinates of the trunk.

Before
~~~~~~

On the routed block of the merged flow above the report gives:

.. code-block:: text

   tree       cells registers                 tap          first cell              middle           last cell           below tap
   always-on      3      1941   2.171/2.193/2.213   0.111/0.133/0.158   0.139/0.150/0.166   0.128/0.163/0.191   0.386/0.446/0.496
   always-on      4       578   2.170/2.188/2.213   0.099/0.140/0.159   0.189/0.242/0.330   0.126/0.160/0.185   0.435/0.541/0.668
   always-on      5       253   2.178/2.189/2.189   0.063/0.070/0.159   0.331/0.341/0.362   0.126/0.162/0.187   0.529/0.574/0.665
   always-on      6        17   2.189/2.189/2.189   0.063/0.063/0.064   0.391/0.400/0.404   0.129/0.156/0.164   0.587/0.620/0.631
   tracking       3     13070   2.225/2.256/2.296   0.117/0.144/0.199   0.138/0.152/0.180   0.130/0.169/0.203   0.401/0.465/0.542
   tracking       4      5116   2.212/2.242/2.296   0.120/0.149/0.198   0.191/0.256/0.354   0.126/0.161/0.193   0.442/0.565/0.718
   tracking       5       687   2.212/2.230/2.235   0.040/0.086/0.169   0.310/0.370/0.418   0.126/0.166/0.187   0.521/0.623/0.693
   tracking       6       135   2.224/2.226/2.235   0.040/0.057/0.077   0.352/0.375/0.484   0.127/0.154/0.163   0.549/0.586/0.697

The clock tree stage of ``6eb162c``, on placement estimates, gives similar
rows, with the tracking taps 0.13 ns later. The spread has three causes:

* Not every register has three cells below its tap. The stand-in chain of an
  ungated group (two buf_1 and a buf_4) is one cell longer than a gate and
  its buf_4, and about 0.05 ns slower. A tap of more than 64 sinks needs more
  than 8 group buffers, so the stage put a second buf_8 level in front of
  them, and the tree builder, which was also given the tap nets, put two
  inverters on some of them (the rows of five and six cells). Each extra
  level costs 0.1 to 0.17 ns, and the latest registers of both trees (2.949
  and 2.846 ns) sat behind one.
* Among the registers with three cells the group buffer took 0.117 to
  0.199 ns for 4 to 8 sinks over 25 to 250 um, and the leaf buf_4 0.130 ns
  for one register next to it against 0.173 ns for eight over 100 um. The
  gate itself varies little. These fixed cells spread the three-cell rows by
  0.141 ns in the tracking tree.
* The taps reach their group buffers 84 ps apart in the tracking tree and
  43 ps apart in the always-on tree, through the wire of each tap net.

Method
~~~~~~

``flow/cts.tcl`` now builds the levels below the taps as follows.

1. No tap takes more than 64 sinks. While one does, the most loaded tap
   passes one sink to the nearest tap of its band with at least two fewer,
   the sink whose move adds the least distance and, of those, the one
   nearest to the new tap. The west end of the frame band had more sinks
   than its taps could take: 115 sinks move.
2. Each tap's sinks are split by place into 8 groups of nearly equal count,
   each behind a group buffer, so that every register has exactly three
   cells below its tap (four with the stand-in chain). A memory clock pin
   gets a buffer of its own on the tap net where the tap has room.
3. The builder runs for clk_afe alone.
4. The stage times the tree on placement estimates and takes the median
   register arrival of each tree as its target. Then, twice from the taps
   down, each group buffer, stand-in buffer and leaf buffer tries buf_1,
   buf_2, buf_4, buf_8 and buf_16 and keeps the size whose mean arrival at
   its own registers lies nearest to the target, among the sizes that keep
   every clock pin it drives under 0.15 ns of slew at the slow corner. A
   size that is too small makes the branch later, so an early branch is
   padded by its own driver without any added cell.
5. Each memory buffer takes the size that puts its clock pin nearest to
   0.4 ns ahead of the mean of its read registers. The step that moves
   memory clock pins up the tree stays, and moved none.

Delay cells were not needed: the smallest buffer sizes delayed the early
branches enough. The balance uses the later corner with the constraints'
derates. It adds about 25 s to the stage.

Why this method
~~~~~~~~~~~~~~~

The registers' arrivals were spread by the cells below the taps, whose
loads differ from branch to branch, and by levels that only some branches
had. The structure is therefore made the same for every register first,
and each driver is then sized from the arrival that the timer measures at
its own registers, which takes in its load, its wire, its input slew and
the lateness of its tap at once, so that no delay model has to be fitted
to the cells. The tree builder was not used below the taps, because it
adds no buffers in front of sinks that drive trees of their own (the clock
gates) and had added a level on only some tap nets. Sizing keeps the cell
count close to before, and the balance reads nothing of the floorplan but
the taps' list, so it carries over to another outline.

Result
~~~~~~

Commit ``7dad801``, slow corner, from ``make clocks``. The clock tree stage
figures are on placement estimates, the routed ones on the extracted wires
after the ECO stage. Before is ``6eb162c``: its clock tree stage run again at
4 threads, and the routed block of the merged flow.

.. list-table:: clk_core trees before and after
   :header-rows: 1

   * - tree, database
     - skew before (ns)
     - skew after (ns)
     - insertion before (ns)
     - insertion after (ns)
     - memory leads before (ns)
     - memory leads after (ns)
   * - always-on, clock tree stage
     - 0.286
     - 0.103
     - 2.846
     - 2.724
     - 0.318 to 0.421
     - 0.352 to 0.366
   * - tracking, clock tree stage
     - 0.351
     - 0.149
     - 3.094
     - 2.982
     - 0.299 to 0.395
     - 0.321 to 0.389
   * - always-on, routed
     - 0.286
     - 0.101
     - 2.846
     - 2.726
     - 0.325 to 0.420
     - 0.355 to 0.370
   * - tracking, routed
     - 0.313
     - 0.130
     - 2.949
     - 2.810
     - 0.304 to 0.391
     - 0.323 to 0.391

.. code-block:: text

   tree       corner registers      min     mean      max     skew insertion memory lead
   always-on  slow       2789    2.625    2.667    2.726    0.101     2.726 0.355..0.370
   always-on  fast       2789    1.146    1.167    1.196    0.049     1.196 0.148..0.153
   tracking   slow      19008    2.680    2.736    2.810    0.130     2.810 0.323..0.391
   tracking   fast      19008    1.166    1.192    1.229    0.063     1.229 0.139..0.164
   tree       cells registers                 tap          first cell              middle           last cell           below tap
   always-on      3      2411   2.182/2.214/2.241   0.100/0.141/0.183   0.129/0.163/0.232   0.107/0.149/0.202   0.405/0.453/0.522
   always-on      4       378   2.175/2.212/2.241   0.102/0.132/0.173   0.182/0.207/0.244   0.089/0.124/0.172   0.427/0.463/0.500
   tracking       3     16028   2.210/2.264/2.324   0.123/0.154/0.205   0.130/0.164/0.257   0.106/0.152/0.200   0.417/0.470/0.578
   tracking       4      2980   2.213/2.273/2.324   0.124/0.145/0.201   0.181/0.208/0.270   0.090/0.122/0.175   0.437/0.475/0.541
   CLOCKS PASS

Both clk_core trees meet 150 ps of skew and the insertion budget of 2.82 ns
at the slow corner, and every memory clock leads its read registers by 0.3
to 0.5 ns. The ECO stage ends at 0.221 ns of setup slack and 0.054 ns of
hold slack (0.401 and 0.066 ns before), and ``make check_route`` passes. The
worst setup path is the core reset synchronizer's recovery path into the
AFE FIFO. ``make test_clocks`` passes on the new block. The clock tree stage
of ``5fd30dc``, whose change to ``flow/cts.tcl`` is a comment, wrote the same
database, so the later stages were not redone.

``signoff run signoff/ttp.toml --only clocks`` passes on the routed block:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 922 s
   slew/func/typ_1p20V_25C: 93.271 ps (at most 150), u_trk/u_labeler/eq_q[129][5]$_DFFE_PP0P_/CLK; 0 of 22414 pins over
   port_skew/func/slow_1p08V_125C/clk_core: 0.10006 ns (at most 0.5), u_report_mux/out_data_q[4]$_DFFE_PP0P_/CLK at 2.621, mean 2.721

Its figure ``clock_skew_ns`` is 0.198 ns. It takes clk_core as one clock
over both trees, which ``make clocks`` puts at 2.625 to 2.810 ns together.

.. list-table:: Clock cells of the routed block
   :header-rows: 1

   * - tree
     - buffers and inverters before
     - buffers after
     - sizes after
   * - always-on
     - 1,061 and 3
     - 1,169
     - buf_1 206, buf_2 218, buf_4 198, buf_8 328, buf_16 219
   * - tracking
     - 5,327 and 7
     - 5,403
     - buf_1 790, buf_2 978, buf_4 713, buf_8 2,155, buf_16 767

The two trees have 174 more cells than before, mostly 843 group buffers and
26 memory buffers in place of 686 group buffers and the builder's 10
inverters. The
larger sizes raise the cell area at the clock tree stage from 3,846,999 to
3,891,242 um2, and utilization from 66% to 67%. The clock tree stage took
85 s at 4 threads (58 s before), and the stages from global route to the
GDS 114 s. ``runs/clock_attempt6.png`` shows the routed block in the colours
of the earlier pictures.

Open
~~~~

The tracking tree's insertion delay of 2.810 ns is only 10 ps under the
budget. Its latest registers hang on the frame taps at the west end of the
frame band, where the sinks of four taps spread over about 500 by 500 um,
so that their groups span up to 370 um and arrive late with a buf_16. The
trunk's taps there set this limit, not the levels below them. The balance
is judged on placement estimates. On the block of ``664bd26``, the same
method before step 2 made 8 groups, the mean register arrival of single
taps moved by 0.096 to 0.160 ns from the clock tree stage to the routed
block (read by a scratch script from both databases). That range of 64 ps
is estimate error that the stage cannot see. The tight case
of ``tests/clock_report.sh`` expects a skew over 0.1 ns, and the always-on
tree now has 0.101 ns.

On the final outline
~~~~~~~~~~~~~~~~~~~~

The balance of ``7dad801`` was run on the outline of 6,431 by 542 with the
trunk placed by query. At the routed block the tracking tree spread 0.149 ns
and a filtered-frame bank led its read registers by 0.297 ns: that memory
pin shared a group buffer with registers, because its tap already had 64
sinks and no output left for it. On the next run the tracking tree spread
0.158 ns. The estimate error named above is of the same size as the margin,
so three changes followed, each judged on the routed block:

* A memory clock pin counts as 8 sinks of its tap and always gets a buffer
  of its own, and a pin that still leads by less than 0.37 ns is taken onto
  the tap, where that leads by at most 0.45 ns.
* The ECO stage sizes every leaf buffer whose registers lie more than 20 ps
  from their tree's median on the extracted wires, taking the smallest size
  within 5 ps of the best, and then sizes the memory buffers again for their
  lead.
* The chain-end check of ``make check`` follows up to 16 cells, since repair
  put ten between the last flop of chain 3 and its port.

.. list-table:: Routed clk_core trees, slow corner (``make clocks``)
   :header-rows: 1

   * - build
     - always-on skew, insertion (ns)
     - tracking skew, insertion (ns)
     - memory leads (ns)
     - result
   * - ``7dad801`` on the 6,431 x 542 outline
     - 0.120, 2.700
     - 0.149, 2.751
     - 0.297 to 0.391
     - fail, one lead
   * - with the tap rule for memory pins
     - 0.108, 2.687
     - 0.158, 2.760
     - 0.335 to 0.451
     - fail, tracking skew
   * - with the ECO stage's leaf sizing
     - 0.099, 2.686
     - 0.139, 2.761
     - 0.332 to 0.497
     - pass
   * - release 1.1 (``1e3b2c6``, 6,490 x 547)
     - 0.145, 2.767
     - 0.123, 2.739
     - 0.326 to 0.388
     - pass

The balance of the clock tree stage and the leaf sizing of the ECO stage took
the tracking region's cells from 2.174 to 2.244 mm2, which put it at 62.3%,
so the outline was derived again (``runs/outline.rst``). The always-on tree
of the release build spreads 47 ps below its mean and 98 ps above it, 5 ps
under the limit, and the insertion budget was derived again for the outline
with the full skew budget above the mean (``doc/layout.rst``). The tight
case of ``tests/clock_report.sh`` now expects a skew over 0.03 ns.

.. code-block:: text

   tree       corner registers      min     mean      max     skew insertion memory lead
   always-on  slow       2789    2.622    2.669    2.767    0.145     2.767 0.342..0.369
   tracking   slow      19008    2.616    2.665    2.739    0.123     2.739 0.326..0.388
   CLOCKS PASS

Smallest drivers below the taps
-------------------------------

At the peak workload the levels below the taps of release 1.1 drew 41.6 mW
of its 86.5 mW (``runs/power.rst``), because they were balanced by driver
size and every cell above the register clock gates switches on every
cycle. The clock stage now gives each group, stand-in and leaf buffer the
smallest size that meets its slew bound and balances the trees by delay on
the early branches (``doc/layout.rst``). The trunk and the memory clocks
keep their structure. Each run below was judged at the clock tree stage and
at global route, then routed with its ECO stage and measured by ``make
clocks``. The targets are a skew of at most 130 ps in each clk_core tree,
the insertion budget of 2.82 ns and memory leads of 0.3 to 0.5 ns.

On placement estimates the smallest drivers spread the leaves' mean arrivals
over 0.30 ns in the always-on tree and 0.28 ns in the tracking tree, and the
tracking tree's median came 64 ps later than with the sizes that the clock
stage started from before (buf_8 group buffers, buf_4 leaves). Held to the
90th percentile of its leaves, the tracking tree reached 2.977 ns at global
route, which the routed block would have taken past its budget, so the
target went to three quarters of the leaves. A buf_1 ahead of a group buffer
holds it back 0.095 ns on these estimates, but ahead of a leaf behind a
clock gate it changes the edge that the leaf receives and holds it back
more, so a leaf's delay buffer is now kept only where it brings the leaf
closer to the target, at the size among buf_1, buf_2 and buf_4 that does so
best.

The leaves of a weak group buffer spread far more once routed than on the
estimates. With group buffers at the bound of 0.15 ns, the routed tracking
tree spread 0.200 ns before the ECO stage, where its leaves' mean arrivals
had spread 0.10 ns at the clock tree stage. Group buffers that the clock
stage upsized for late leaves left those leaves up to 0.09 ns early once
routed. Sizing the leaves and their delay buffers on the extracted wires
could not pull the late ones in: a larger delay buffer loads the
single-drive clock gate ahead of it, so buf_8 there made a leaf 48 ps later,
not earlier. The leaves that took delay buffers added on extracted wires
were the latest of the routed tree, up to 0.09 ns after its mean, since the
new buffers' nets have no extracted wires when they are sized. The group
buffers now take the smallest size within 0.08 ns, and the ECO stage keeps
the release 1.1 leaf sizing (sizes up to buf_16 toward the median). The
latest leaves of both routed trees were then groups of registers without a
gate, behind two buf_1 stand-ins, so the ECO stage now sizes the second
stand-in of a late group together with its leaf buffer. That sizing costs
2.4 mW at the peak workload (``runs/power.rst``).

.. list-table:: Routed clk_core trees, slow corner (``make clocks``)
   :header-rows: 1

   * - clock stage, ECO stage
     - always-on skew, insertion (ns)
     - tracking skew, insertion (ns)
     - memory leads (ns)
   * - release 1.1
     - 0.145, 2.767
     - 0.123, 2.739
     - 0.326 to 0.388
   * - target at 3/4, ECO as release 1.1
     - 0.109, 2.796
     - 0.147, 2.825
     - 0.403 to 0.496
   * - same, ECO to 3/4 with delay buffers added
     - 0.096, 2.803
     - 0.128, 2.828
     - 0.347 to 0.461
   * - target at median, groups upsized, ECO leaves up to buf_4 with
       delay buffers added
     - 0.125, 2.764
     - 0.161, 2.824
     - 0.360 to 0.447
   * - same, ECO sizing leaves and their delay buffers only
     - 0.128, 2.764
     - 0.197, 2.824
     - 0.359 to 0.446
   * - target at 3/4, groups within 0.08 ns, ECO sizing groups, leaves and
       delay buffers
     - 0.176, 2.777
     - 0.180, 2.770
     - 0.321 to 0.399
   * - same clock stage, ECO as release 1.1
     - 0.137, 2.774
     - 0.139, 2.772
     - 0.361 to 0.417
   * - same, ECO also sizing the stand-ins of late groups (this build)
     - 0.128, 2.765
     - 0.133, 2.766
     - 0.361 to 0.417
   * - same, late leaves also taken off their delay buffers
     - 0.155, 2.765
     - 0.159, 2.765
     - 0.341 to 0.415

The third row met the skew target but missed the insertion budget by 8 ps,
and its ECO stage left 1,408 buf_16 cells in the tracking tree, 164 of them
trunk buffers. Taking a late leaf off its delay buffer was judged on
figures that have no extracted wire for the joined net, and those leaves
came out early. The next to last row is the build, on the placement of the
release 1.1 build:

.. code-block:: text

   tree       corner registers      min     mean      max     skew insertion memory lead
   always-on  slow       2789    2.637    2.679    2.765    0.128     2.765 0.371..0.377
   tracking   slow      19008    2.633    2.678    2.766    0.133     2.766 0.361..0.417
   CLOCKS PASS

The always-on tree meets the 130 ps that this change aimed at, and the
tracking tree misses it by 3 ps, within the specification's 150 ps. Below
the taps the tracking tree now takes 0.444 to 0.599 ns, against 0.475 ns
on average in release 1.1. The clock stage leaves 11 group buffers at buf_16
and 434 at buf_8 (release 1.1: 426 and 201), puts 1,088 delay buffers ahead
of early leaves, and leaves no leaf above buf_8. The ECO stage then takes 624
leaf buffers to buf_16 and 868 to buf_8, 622 of the former behind a register
clock gate, and 300 stand-ins to buf_2 and 15 to buf_8. Setup after the ECO
stage is +0.434 ns and hold +0.045 ns (flow timing), with no router
violation or antenna, and global route ends 3 tracks over. ``make check``
gives 60.3% in the strip and 60.6% in the tracking region, counting
memories (release 1.1: 61.2% and 61.0%). ``runs/clock_drivers.png`` shows
the routed trees in the colours of the earlier pictures.

``signoff run signoff/ttp.toml --only slack,electrical,clocks --out
build/signoff_partial -j 4`` on this build:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 400 s
   PASS  slack        60 of 60 items passed, 402 s
   PASS  clocks       24 of 24 items passed, 833 s
   figures: period_ns=6.45 setup_slack_ns=0.46029 hold_slack_ns=0.044482

Release 1.1 had +0.334 ns and +0.041 ns. The other checks of sign-off were
not run on this build, and its power is in ``runs/power.rst``.

Late groups on the netlist with the clock stop
----------------------------------------------

The smallest drivers and the tracking clock stop met for the first time in
the merged build (``make gds THREADS=8`` on ``d436287``, the merge of both
branches). ``make clocks`` failed there on the tracking tree:

.. code-block:: text

   tree       corner registers      min     mean      max     skew insertion memory lead
   always-on  slow       2794    2.623    2.667    2.756    0.134     2.756 0.368..0.390
   tracking   slow      19008    2.647    2.692    2.807    0.160     2.807 0.365..0.420
   CLOCKS FAIL: skew tracking slow 0.160 ns over 0.150

Only five tracking registers arrived after 2.78 ns, and 99% of them by
2.746 ns. The latest, ``u_trk/u_filter/sum_shift_q[2]``, is one of two
ungated filter registers 82 um apart, behind a group buffer 330 um away and
a chain of two stand-ins and a buf_8 leaf, which took 0.39 ns below the
group buffer against about 0.25 ns for a gated branch. The other three late
registers sat behind a delay buffer that the clock stage had added for
placement estimates. The ECO stage's leaf sizing works on the mean of a
leaf's registers, and its stand-in sizing on the second stand-in alone, so
neither reached these groups.

The ECO stage now takes every group whose latest register lies more than
80 ps after its tree's median, removes a delay buffer ahead of it, sizes
its two stand-ins and leaf together for the earliest latest register, and
if that still leaves it late, hangs the second stand-in on the group buffer
and removes the first. A first try that sized only the second stand-in and
the leaf left the filter group 0.12 ns late and the trees at 0.141 and
0.147 ns.

.. list-table:: Routed trees at the slow corner, ``make clocks``, ns
   :header-rows: 1

   * - ECO stage
     - always-on skew, insertion
     - tracking skew, insertion
     - memory leads
   * - as merged
     - 0.134, 2.756
     - 0.160, 2.807
     - 0.365 to 0.420
   * - late groups: delay buffers out, second stand-in and leaf sized
     - 0.141, 2.764
     - 0.147, 2.794
     - 0.365 to 0.420
   * - and stand-ins and leaf sized together, first stand-in removed
       where still late (kept)
     - 0.125, 2.748
     - 0.113, 2.759
     - 0.365 to 0.420

The kept stage took 11 groups, removed 7 delay buffers and 4 first
stand-ins, and left flow setup at +0.555 ns and hold at +0.064 ns with no
router violation or antenna. Both trees now keep at least 20 ps of the
150 ps. ``make check`` gives 60.4% in the strip and 60.6% in the tracking
region counting memories, more than a point under the 62% of the outline,
because the smaller clock cells take less area than the release 1.1 trees.
