Release 1.5: metal-only ECO of the touch rule
=============================================

Release 1.4 flags a node as touched when its scaled value before saturation is
above ``TOUCH_THRESHOLD``, where the specification compares the saturated
delta. The two differ only at 0x7FFF (``runs/eco_bench_1_5.rst``). The fix
(``eco/touch_rule.patch``) gates each node's flag with ``threshold != 0x7FFF``
ahead of the stage-7 register ``touched7_q``. It is made on the routed release
1.4 database (``build/flow/eco/ttp.odb``, DEF sha256 ``1acc8b9e2f408189``)
with spare cells of the strip, and changes metal and via layers only. The
stage is ``make eco_layout`` (``eco/touch_rule.tcl``, ``eco/touch_route.tcl``,
``eco/splice_def.py``, ``eco/touch_final.tcl``) at 8 threads, and every figure
below comes from that stage on commit ``bd393ea`` unless a row says otherwise.

Where the gate goes
-------------------

The plan puts the gate ahead of ``touched7_q`` if those endpoints keep the
0.8 ns that a detour to a spare group and back costs. On sign-off's
extraction of release 1.4 they have 1.157 to 1.637 ns at the slow corner, and
the paths after the register 4.045 ns or more, so the gate is ahead of the
register. ``make eco_slack`` reads the slacks from sign-off's nominal SPEF of
each layout (here the ``--only timing`` trial run of ``ttp-eco`` and release
1.4's sign-off run).

.. list-table::
   :header-rows: 1

   * - node
     - ahead of ``touched7_q``, release 1.4
     - ahead, ECO
     - after the register, both
   * - 0
     - 1.637 ns
     - 1.308 ns
     - 4.045 ns
   * - 1
     - 1.396 ns
     - 0.990 ns
     - 4.262 ns
   * - 2
     - 1.197 ns
     - 0.814 ns
     - 4.259 ns
   * - 3
     - 1.157 ns
     - 0.710 ns
     - 5.557 ns

The block's worst setup slack stays at +0.560 ns and its worst hold slack at
+0.069 ns. The trial run of ``ttp-eco`` with ``--only timing`` passed its
parasitics, corners, electrical and slack items (60 of 60).

Logic
-----

Each node's flag goes through a NAND2 with the flag "threshold below
0x7FFF" and an inverter, in the spare group that adds the least wire between
the flag's driver and its load, so that the inverter drives the wire on. The
flag of node 1 reaches its register through ``net18295``, which runs on
Metal5, so that node is gated ahead of ``rebuffer18295``, the buffer that
drives it. The threshold's all-ones detect takes ingest's copy
(``u_ingest/cfg_q`` bits 42 to 28, latched at ``afe_sof``): the bit farthest
from the others (bit 0) goes through an inverter, the other 14 are paired with
their nearest neighbours in NAND2 (an AOI21 with B1 left on its tie-low net
serves as a NAND2 where a group has no free one), and NOR2, NAND2, NOR2 and an
inverter bring the eight pairs down to one flag. The levels after the first
are drawn toward the middle of the node gates' span, and a spare buffer is put
in every 200 um of the way out to the gates, which lie up to 1.1 mm apart.

29 spare cells of 11 strip groups are used (``runs/eco_spares_1_5.csv``,
written by the stage): 9 NAND2, 4 AOI21, 5 NOR2, 6 inverters and 5 buffers.
``dont_touch`` is cleared on those 29 cells and on the 20 tie nets whose pins
they leave, and kept on every other spare (the stage's log names each).

Nets and routing
----------------

68 nets change: 29 new nets, 20 tie nets that lose the used spares' inputs,
the four flag nets that lose their load (each routed again whole), and the 15
threshold register outputs, which only gain a pin. The last carry wires on
Metal5 in release 1.4, and a net that gains a pin keeps every wire it had.

The changed nets are routed in a session of their own read from the patched
DEF, in which every other net is special wiring, and ``eco/splice_def.py``
takes their wiring back into the patched DEF. The splice stops on a changed
connection, on a new wire on Metal5 or above, or on any change to the old
wiring of a register output.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the 64 changed nets of the first logic, all routed again on Metal2 to
       Metal4
     - ``ttp-eco`` frozen check failed: ``fail layer/Via4: 13 changes:
       net18295 (Via4_YX gone from 1092.48 123.06), u_ingest.cfg_q[29] ...``
       and the same on Metal5, since 12 register outputs and ``net18295``
       lost their Metal5 wires
   * - the register outputs kept as ordinary wiring, router up to Metal5
     - old wiring kept, but 7 of the 15 branches joined a Metal5 wire with a
       new Via4, which splits the Metal5 segment
   * - the same, router up to Metal4 only
     - the router ripped up every register output with wire above Metal4
       and routed it again on Metal4 and below
   * - the register outputs' Metal5 wires as their own special wiring
     - read as special nets and not routed (``DRT-9828``); with the mark
       cleared, the router no longer saw those wires connect the net and
       built rings of up to 940 um on Metal3 and Metal4
   * - the register outputs' wiring fixed, Via4 and Metal5 blocked over the
       die, router up to Metal5
     - kept: the old wiring stays, each register output gains one branch
       (138 wires on Metal2 to Metal4 in all), and the router has no
       violation on Metal4 and below. The blockage itself gives about
       157,000 violations on Via4 and Metal5, which the stage leaves out of
       ``drc.rpt``

The first working logic was slow: a tree of the smallest spares spread over
the strip, with one NOR2 driving 0.277 pF to all four gates, left
``touched7_q[1]`` at -5.354 ns. Putting repeaters on the way out, pairing the
bits by distance, driving each register with an inverter rather than a NOR2,
and drawing the detect toward the gates' span brought it to the figures
above.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - GDS of release 1.4 against the ECO's, layer by layer
     - 6 of 36 layers differ: Metal2, Via1, Via2, Metal3, Via3 and Metal4.
       Metal1, Via4, Metal5 and every layer above, and all base layers, are
       unchanged (``doc/integration.rst``, Release 1.5)
   * - DEF sections of release 1.4 against the ECO's
     - components, pins, special nets, regions and groups the same; 68 nets
       differ, all on the changed list
   * - ``ttp-eco`` frozen items (``--only frozen``)
     - 13 of 13 passed: base layers, placement, clock tree, ports, pins, pin
       order, outline and the layers from Via4 up
   * - equivalence of the ECO's routed netlist with the patched RTL
     - pass in 40 s (``make eco_equivalence_final``); against the release
       1.4 RTL the proof ends with no answer (exit 2), a failure
   * - new runs on netlists (``eco_netlist_cases``)
     - pass on the ECO's routed and synthesized netlists; ``touch_threshold``
       fails on release 1.4's routed and synthesized netlists
       (``pm_wake`` high)
   * - every own script on the ECO's layout (``make eco_scripts``)
     - 17 of 17 on the release build (``runs/signoff_release_1_5.rst``)
