First routed block
==================

The floorplan of run 6 in ``band_fences.rst`` (netlist of ``72d3a90``,
98,461 cells) was taken through detailed routing and the ECO on the routed
database. Global route left 1,146 tracks over the capacity that its reserves
leave, on 964 gcell edges, none of them over its physical track count, and
setup at -0.513 ns after its repair. The detailed route closed with no router
violation in 38 s on 8 threads, so the rest of the misses were left to the
ECO.

Route stage
-----------

Before the route, the antennas on the global routes were repaired with 18
diodes, and the rows were filled with fill cells only (152,732). The router
lifted wire to higher layers on 397 nets and more, and left six nets over the
antenna ratio, all scan inputs (``scan_in[5]`` to ``scan_in[12]``). They run
from the east edge of the strip to chain heads across the tracking region,
mostly on Metal5, the top signal layer, at ratios up to 2,255 against 200 on
Metal5. The stage now checks the antennas after the route and, where any
remain, takes the fillers out, adds diodes on the routed nets (22 here), lays
the fillers again and has the router complete the changed nets. The antenna
check after that found no violating net.

ECO stage
---------

On the extracted wires of the route (the flow platform's extraction rules),
setup missed by 0.293 ns (TNS -5.1 ns), on the report data ports
(``rpt_data[63]``, output budget 2.9 ns) and on labeler merge paths
(``look_index_q`` to ``writeback_data_q``). The ECO stage repairs design
rules, setup and hold on those wires, legalizes the new and resized cells,
lets the router complete the changed nets and fills the rows again. Repaired
with no setup margin, it ended at -0.001 ns, because the nets routed again
came out a little longer than their estimates, so setup is now repaired with
0.03 ns in hand.

.. list-table:: Slow corner, extracted wires
   :header-rows: 1

   * - item
     - after the route
     - after the ECO
   * - WNS (ns)
     - -0.293
     - 0.010
   * - TNS (ns)
     - -5.1
     - 0
   * - worst hold, both corners (ns)
     - 0.029
     - 0.050
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - signal nets without wire
     - -
     - 0

The ECO resized 77 cells and added 149 hold buffers, all in the always-on
strip (the baseline memories' inputs, with the extra 0.1 ns of hold margin).
``make check_route`` passes on the result.

.. code-block:: text

   route check: pass     0 router violations in build/flow/eco/drc.rpt
   route check: pass     0 signal nets without wire
   route check: pass     0 antenna violations
   route check: pass     worst setup slack 0.010 ns
   route check: pass     worst hold slack 0.050 ns

The DEF that sign-off reads is ``build/flow/final/ttp.def``, and ``make gds``
streams it with the kit's cell and memory layouts to
``build/flow/final/ttp.gds`` (194 MB) in 19 s. From the netlist to the GDS
the flow took about 9 minutes on 8 threads, so CI now runs it to the end and
holds the result to ``make check_route``. ``doc/layout.png`` is the
routed block, each cell coloured by its unit.

Clock trees on the routed wires
-------------------------------

The builder reported 2.37 to 2.49 ns of insertion delay on clk_core and 119 ps
of skew, on straight wires. The project's clock report (``make clocks``) on
the repaired database reads far more:

.. code-block:: text

   tree       buffers inverters   gates    levels  gates on under gate  gate clock pins slow
   always-on     1336       0     411  14 to 16    0 to 1    1 to 4     1.672/2.043/2.249
   tracking      8134       8    3249   8 to 14    1 to 2    0 to 4     3.466/4.186/4.549
   tracking slow: earliest u_trk/u_filter/g_lane[0].line_near_q[94]$_DFFE_PP0P_ 4.018, latest u_trk/u_tracker/u[10][20]$_DFFE_PP0P_ 4.819
   CLOCKS FAIL: ... skew tracking slow 0.800 ns over 0.150; insertion tracking slow 4.819 ns over 1.500; ...

The cause is the trunk of the tracking tree. The domain clock gate stands in
the strip at (1561, 151) um and drives a single ``sg13g2_buf_4`` at
(1576, 1625) um, in the frame band, from which the tree spreads over both
bands. That first net crosses the baseline row, the label south row, the label
band and the label north row in a straight line as the builder sees it, while
the router, which has no vertical layer over a memory, takes it around the
rows' west ends and through their gaps. The same holds for the next levels,
which go back from the frame band to the label band. A trunk of our own that
rises from the domain gate through the west channel, with one tap in each band
and the builder below each tap, is the next step. It was not tried here.

Sign-off
--------

``signoff run --only slack,electrical,routing,antenna`` on this block passed
the antenna check and failed the others. The routing check was stopped
before its end, so routing was not judged.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 206 s
   FAIL  electrical   18 of 28 items passed, 748 s
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_5_5__f__00197_/X 10 (at most 8), clkbuf_leaf_187__00197_/X 9 (at most 8)
           fail port_buffers: 28 ports meet logic with no buffer or pad between: afe_data[10], afe_data[12], afe_data[15], afe_data[27], afe_data[28] and 23 more
   FAIL  slack        54 of 60 items passed, 751 s
           fail setup/func/slow_1p08V_125C: -0.35793 ns (at least 0), u_trk/u_labeler/used_q[1][0]$_DFFE_PP0P_/Q_N to u_trk/u_watershed/free_q[230]$_DFFE_PP0P_/D; 21 of 51194 endpoints miss, by 3.048 ns in all
           fail hold/func/fast_1p32V_m40C: -0.017258 ns (at least 0), scan_in[12] to u_trk/u_tracker/mac_gain[4]$_DFFE_PP0P_/SCD; 1 of 51181 endpoints miss, by 0.01726 ns in all
           fail recovery/shift/slow_1p08V_125C: -2.9085 ns (at least 0), rst_core_n to u_trk/u_filter/g_lane[0].line_far_q[265]$_DFFE_PP0P_/RESET_B; 14484 of 23198 endpoints miss, by 1.301e+04 ns in all

Three causes are the flow's and were mended in the next run:

- Each memory clock pin taken five levels up the tree added a load to a buffer
  that drove 8 already. A pin now goes further up, to at most eight levels,
  where the net there drives 8 pins.
- Inputs that feed one register and outputs driven straight from their
  register had no buffer. The placement stage now buffers every port after the
  electrical repair.
- Sign-off read setup 0.37 ns and hold 0.07 ns worse than the ECO stage, which
  extracts with the flow platform's rules and times both corners in one
  session. The ECO stage now repairs setup with 0.4 ns in hand and hold with
  0.08 ns.

The shift-mode miss comes from the constraints. The reset ports are bounded
by ``set_max_delay 6.0`` in every mode. In the shift mode ``rst_core_n``
reaches every reset pin through the scan bypass multiplexers, so the bound
covers the distribution of ``trk_rst_n`` from the power controller to each
unit's synchronizer and each unit's reset tree behind it, 8.6 ns at the slow
corner. The flow times only the functional mode, so it never sees these paths.

Second run
----------

The same floorplan with those three changes, from the placement stage on.

.. list-table:: Slow corner, the flow's extracted wires
   :header-rows: 1

   * - item
     - first run
     - second run
   * - global route overflow (tracks)
     - 1,146
     - 1,715
   * - WNS after the global route repair (ns)
     - -0.513
     - 0.040
   * - WNS after the route (ns)
     - -0.293
     - -0.227
   * - WNS after the ECO (ns)
     - 0.010
     - 0.052
   * - worst hold after the ECO (ns)
     - 0.050
     - 0.085
   * - router violations, antennas
     - 0, 0
     - 0, 0

The placement stage added 112 input and 87 output port buffers. The ECO did
not reach its 0.4 ns of setup margin.

``signoff run --only slack,electrical`` on the second run, from a copy of the
configuration that points at its DEF and GDS:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 814 s
   FAIL  slack        56 of 60 items passed, 817 s
           fail setup/func/slow_1p08V_125C: -0.26011 ns (at least 0), u_trk/u_labeler/look_index_q[0][2][4]$_DFFE_PP0P_/Q_N to u_trk/u_labeler/writeback_data_q[20]$_DFFE_PP0P_/D; 20 of 51194 endpoints miss, by 2.479 ns in all
           fail recovery/shift/slow_1p08V_125C: -4.6088 ns (at least 0), rst_core_n to u_trk/u_filter/g_lane[0].line_near_q[385]$_DFFE_PP0P_/RESET_B; 15609 of 23198 endpoints miss, by 1.935e+04 ns in all
           fail recovery/shift/typ_1p20V_25C: -0.40951 ns (at least 0), rst_core_n to u_trk/u_filter/g_lane[0].line_near_q[385]$_DFFE_PP0P_/RESET_B; 165 of 23198 endpoints miss, by 24.77 ns in all

Hold now passes at every corner (worst 0.075 ns), and the fan-out and port
buffer items pass. The sleep mode reads as the functional one. The setup
misses that remain are the labeler's one-cycle merge, from the lookup index
through the equivalence table to the write-back data (``look_index_q`` to
``writeback_data_q``, 16 endpoints), and ``used_q`` to the watershed's
``free_q``. The ECO had no further gain on them. The shift-mode recovery miss
grew from 2.9 to 4.6 ns, since the larger hold margin and the port buffer on
``rst_core_n`` lengthened the reset trees, whose removal checks in the
functional mode pull against the shift-mode bound. Routing, the decks and the
clock checks were not run on the second block.

Not checked
-----------

The flow's timing runs one session with both corners and the flow platform's
extraction. The GDS has not been through the kit's DRC or LVS here.
