Power grid and taps
===================

Cause
-----

The first grid had three faults. Metal5 straps over the cell rows stopped the
grid builder, because the rails and the Metal5 straps are both horizontal and
the builder will not pass a via stack from the rails to TopMetal1 through a
layer of the same grid. The grid was therefore built without Metal5 over the
rows. The builder also stops every core strap short of a memory, although the
memories use nothing above Metal4, so the TopMetal1 straps ended under the
frame rows. VSS of the north frame row was cut off from the rest, and no VSS
strap reached the north edge, so the north VSS taps were missing. Metal5
ended at no die edge either, which left out the east and west taps.

.. code-block:: text

   taps: MISSING, no TopMetal1 strap of VSS reaches the north edge
   grid: VSS FAILS the connectivity check

Fix
---

The grid is built in two passes. The builder lays the rails and TopMetal1
straps of both domains with their via stacks. The script then draws each
TopMetal1 strap again as one piece over its domain, VSS from the south edge to
the north edge, and draws the Metal5 straps centred on rails of their own
net, so that they never cover the other net's via stacks. A second pass of
the builder, on the existing wires, adds the vias from Metal5 to TopMetal1 and
from the memories' Metal4 bars to Metal5, with one memory grid for each
domain. The connectivity check now stops the stage when a net is cut off,
and ``make check`` runs the same check on the placed DEF.

The placed design showed one more fault once the check looked for it: the
clamps that the stitch adds on the tracking scan outputs joined the tracking
group, because their driver lies in it, and were placed in the fence. They
now count as netlist cells and stay in the strip.

The strap sizes are derived in ``doc/layout.rst``.

Results
-------

.. list-table:: P = 2 netlist, placement stage
   :header-rows: 1

   * - item
     - before
     - after
   * - VDD, VDDT, VSS connected
     - VDD, VDDT (VSS cut off)
     - all three, every memory supply pin
   * - taps VDD / VDDT / VSS
     - 2 / 4 / 4
     - 4 / 4 / 6
   * - Metal5 straps over the rows
     - none
     - 129
   * - scan clamps in the tracking region
     - not checked
     - 13, then 0
   * - ``make check``
     - failed on the taps
     - 0 failed

.. code-block:: text

   grid: VDD connected
   grid: VDDT connected
   grid: VSS connected
   check: pass  VSS taps south 2 north 2 east 1 west 1 (found: south 2 north 2 east 1 west 1)
   check: pass  81 isolation clamps in the strip (0 in the tracking region)

Not checked: the static drop itself, which needs the workload's power and the
routed grid in sign-off. The check of the placed DEF was rerun after the flow
moved to the flow platform's technology view, which sign-off reads.
