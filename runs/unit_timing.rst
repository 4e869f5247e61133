Tracking reset and unit paths at placement
==========================================

Cause
-----

The tracking reset was released by one register, ``trk_rst_n_q`` in the power
controller, for every flop of the tracking domain. Its tree spans the whole
tracking region, and in the first placement of the series below (run 0) its
recovery checks missed by up to 1.71 ns in the watershed and 1.50 ns in the
labeler. The same run showed RTL paths of the statistics, filter, tracker and
ingest units that missed by 0.32 to 1.27 ns:

.. list-table:: Run 0, worst path of each unit outside the labeler and watershed
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - cause
   * - ``u_trk/u_stats/g_lane[1].product_q[16]``
     - -1.269
     - word select and weight product behind the filtered data register
   * - ``u_trk/u_tracker/rdata[26]``
     - -0.956
     - memory output wire to the read register
   * - ``u_trk/u_filter/fr_data[29]`` (recovery)
     - -0.630
     - domain reset tree
   * - ``u_trk/u_stats/update_pop_q[82]``
     - -0.538
     - queue fill, lane choice and head select in one cycle
   * - ``u_trk/u_filter/g_lane[0].vertical_q[15]``
     - -0.359
     - slot compares in front of the delta select
   * - ``u_ingest/diff4_q[3][16]``
     - -0.352
     - bank pair select with 64 loads in front of the subtraction
   * - ``u_trk/u_frame_writer/read_q[191]``
     - -0.317
     - memory output wire to the read register

Fix
---

Every tracking unit now takes its reset from its own ``ttp_reset_sync`` in
``ttp_tracking``, and the power controller lifts isolation five cycles after
``trk_rst_n`` rises (specification, Wake). In the units:

- statistics: the lane to pop is chosen a cycle ahead, each lane keeps its
  queue head in a register, and each lane registers its label and filtered
  value before the weight product (one more cycle a pass);
- filter: the slot decodes, each lane's delta select and a copy of the
  frame's weights are registered beside the lanes;
- tracker: nibble products from digit products with three times the error
  registered, one subtraction for each divider step, and the cost word
  registered before the memory write (ten more cycles a frame);
- ingest: the carry-save product add is split over stages 5 and 6, the bank
  pair select is registered once for each node, and the next idle count is
  held ready in a register;
- power controller: the frame counts are kept as 16-bit halves.

A capture register of its own for the tracker's memory reads was tried in
runs 2 and 3 and taken out again, because placement left it as far from the
memory as the single read register had been (-1.155 and -0.901 ns, against
-0.956 ns in run 0).

Results
-------

Runs 4 and 5 started from the same constraints, floorplan and placement
scripts and the same labeler and watershed. They differ only in the units
listed above, which run 5 takes from the lane-count commit (``b36356e``).
Both placement scripts already planned every buffer tree anew and moved each
memory read register in front of its pin; the second of these was not yet
committed when the runs were made, so both figures are to be repeated with it.

.. list-table:: Placement, slow corner, ideal clocks, 4 threads
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - worst path
     - cells (registers) after synthesis
   * - 0
     - ``b36356e``
     - -2.191
     - -1,131.3
     - watershed, ``pair_value_q`` to ``label_addr_q``
     - 102,843 (22,632)
   * - 5
     - ``b36356e`` units, current labeler and watershed
     - -0.407
     - -33.1
     - recovery, ``trk_rst_n_q`` to the labeler
     - 97,869 (22,747)
   * - 4
     - ``3677f1d``
     - +0.151
     - 0
     - filter, ``centre_q`` to ``a_q``
     - 98,461 (23,198)

Run 5 fails only on recovery, at the labeler (-0.407 ns), watershed
(-0.393), statistics (-0.257), tracker (-0.256) and filter (-0.062). In run 4
the worst recovery slack is +0.303 ns (ingest, behind the core reset
synchronizer) and every tracking unit's is above +0.56 ns. The data paths of
the changed units keep 0.14 to 0.23 ns in both runs, because the setup
repair stops there. The RTL changes add 592 cells and 451 registers, and the
placed area grows from 3,844,675 to 3,871,474 um2. The top-level bench
passes with them and measures a frame time of 12,461 cycles (12,449 with the
reset change alone).

Runs 1 to 3 (``58227ed``, ``b8cbf42``, ``40f4c69``) were made while the
labeler, the watershed and the placement scripts changed between runs, so
their figures (-3.053, -2.433 and -2.548 ns) do not compare. They showed the
unit synchronizers placed beside ``trk_rst_n``'s driver at the edge of the
tracking region, up to 1.4 mm from their units. A trial that moved each
synchronizer to the centre of its unit before the electrical repair cleared
the watershed's recovery paths and took the labeler's from -1.40 to -0.95 ns.
The buffer planning of every net in run 4 made that move unnecessary.

Not checked
-----------

The synthesis trials of the single units still report negative slack with
ideal wires before repair (filter -0.63, statistics -0.61, tracker -0.41,
ingest -0.57 ns), because synthesis builds the adders small and leaves their
sizing to layout; their layout estimates meet. Hold, the clock tree and the
sleep and shift modes were not run. The tracking domain's unit bench fails
on its second frame before and after these changes alike, with the same
beats, so it checks none of them.
