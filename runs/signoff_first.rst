First whole sign-off run
========================

The whole ``signoff run signoff/ttp.toml`` ran on the first routed block:
RTL ``72d3a90``, 98,461 synthesized cells, the ``band_fences.rst`` run 6
layout after its ECO stage (``build/flow/final/ttp.def`` and the GDS streamed
from it), with ``patience = 3`` and the kit's extra DRC rules left out as at a
release. It took 55 minutes on this machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - checks that passed
     - checks that failed
   * - function
     - design, bench (9 runs), coverage, mutants, gatesim (18 runs on the
       synthesized and final netlists)
     -
   * - logic
     - size, structure, crossings, equiv, rtl (92 of 73,835 points on
       random cycles)
     -
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
     -
   * - decks
     - drc (main rules), lvs
     -
   * - timing
     - parasitics, corners, exceptions, constrained, sdc
     - slack, electrical, clocks
   * - project
     - lock, goals
     - record (``runs/signoff.csv`` has no row yet)

Report lines of the failed checks:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.35793 ns (at least 0), u_trk/u_labeler/used_q[1][0]$_DFFE_PP0P_/Q_N
        to u_trk/u_watershed/free_q[230]$_DFFE_PP0P_/D; 21 of 51194 endpoints miss, by 3.048 ns in all
   fail hold/func/fast_1p32V_m40C: -0.017258 ns (at least 0), scan_in[12] to u_trk/u_tracker/mac_gain[4]$_DFFE_PP0P_/SCD
   fail recovery/shift/slow_1p08V_125C: -2.9085 ns (at least 0), rst_core_n to
        u_trk/u_filter/g_lane[0].line_far_q[265]$_DFFE_PP0P_/RESET_B; 14484 of 23198 endpoints miss
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_5_5__f__00197_/X 10 (at most 8)
   fail port_buffers: 28 ports meet logic with no buffer or pad between: afe_data[10], afe_data[12], ...
   fail port_skew/func/slow_1p08V_125C/clk_core: 1.8942 ns (at most 0.5), u_cmd_decoder/cmd_ready_q$_DFF_PP0_/CLK
        at 2.434, mean 4.328; 113 of 137 port registers over

Static drop at the workload's power (62.5 mW), each supply fed at its taps:
VDD 0.48% (5.7 mV worst) and VDDT 0.77% (9.3 mV worst), against 1.6%. The
verdict line:

.. code-block:: text

   SIGNOFF FAIL ttp (not signed off): 26 passed; failed: slack, clocks, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

The pending rows for the failed items were written from this run's report,
after it had started, so the run itself did not read them.

Diagnosis
---------

Setup. The 21 endpoints are the labeler's one-cycle merge (the lookup of a
root, the compare and the rewrite of every table entry that holds the loser)
and the watershed's free-code register, which takes its input from the
labeler's allocation flags. Both lie in the label band around the 2,032
registers of the equivalence table, where the global route still overflows.
The ECO stage gained nothing on them, so the next step is in the RTL.

Recovery in the shift mode. ``constraints/interfaces.sdc`` bounds the reset
ports by 6.0 ns in every mode. In the shift mode ``rst_core_n`` reaches every
reset pin through the scan bypass, and its buffer tree over 23,198 pins takes
about 9 ns. The bound must follow the 40 ns shift clock in that mode.

Hold, fanout and port buffers. These three were repaired on the block that
the layout flow has built since (``build/flow/eco``): hold passes at every
corner there (worst +0.075 ns), the memory clock pins no longer join tree
buffers that already drive 8 pins, and every input port gets a buffer. That
block reads -0.260 ns of setup on the same paths. It was not run through
the whole sign-off.

Port skew. The port registers are clocked at every depth of a clock tree
whose insertion delay exceeds 3 ns (``runs/clock_tree.rst``), so their
arrivals spread by 1.9 ns. A trunk built by the flow through the west channel,
with one tap for each band, is the planned fix.

Not run: the kit's extra DRC rules and the density rules.
