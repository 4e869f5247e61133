Reset trees at placement
========================

Cause
-----

With a reset synchronizer in each tracking unit, placement still missed setup
by 3.1 ns. The worst paths were recovery checks behind the synchronizers, and
the next ones ran from labeler registers into the equivalence table. Both
went through long strings of repair buffers of fan-out 1 or 2: the trees that
the electrical repair and the setup repair had built for high-fan-out nets
were chains.

.. list-table:: Reset trees at placement, repair of nets over a limit only
   :header-rows: 1

   * - reset
     - sinks
     - buffers
     - depth
   * - ``u_trk/u_trk_seq_reset``
     - 399
     - 96
     - 39
   * - ``u_trk/u_labeler_reset``
     - 4,904
     - 1,063
     - 42
   * - ``u_trk/u_stats_reset``
     - 4,133
     - 729
     - 19

A tree of fan-out 8 needs four or five levels for 4,000 sinks.

Fix
---

The electrical repair after stitching plans the buffers of every net anew
(``repair_design -pre_placement``) instead of repairing only the nets that
break a limit. The trees came out at depth 16 to 33 after the setup repair,
which still lengthens some of them.

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - run
     - threads
     - WNS (ns)
     - TNS (ns)
     - worst recovery (ns)
   * - repair of nets over a limit
     - 8
     - -2.975
     - -1,497.7
     - -0.687
   * - every net planned anew
     - 4
     - -1.716
     - -897.9
     - -0.702

Both runs started from the same stitched database. The same setting at 8
threads in the next full run gave exactly the same figures, so the gain is not
placement noise. The worst path is now inside the labeler (from
``look_index_q`` through about 40 cells to ``line_index_q``), where the
remaining repeaters drive long wires, which the floorplan change in
``congestion.rst`` addresses.
