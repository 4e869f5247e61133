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
meets setup. The skew figures are the builder's; the project's own skew
script is not written yet. A trunk of our own over the tracking region, with the
builder below it, and clock gates placed by their registers are the next
steps.

The SRAM clock pins were not taken from the tree ahead of the register
leaves: the builder balances them with the registers. Moving them up the tree
by script after the build is not done yet.
