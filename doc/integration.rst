Integration notes
=================

The block is delivered as a hard macro. ``make views`` builds the hand-off
views from the last layout stage into ``build/views/`` and reads every one of
them back before it passes.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ttp.gds``, merged with the SRAMs' GDS
   * - abstract
     - ``ttp.lef``, signal pins on their layers, supply pins VDD, VDDT and
       VSS, Metal1 to TopMetal1 closed over the die
   * - timing models
     - ``ttp_slow_1p08V_125C.lib``, ``ttp_typ_1p20V_25C.lib``,
       ``ttp_fast_1p32V_m40C.lib``, one session a corner
   * - netlist
     - ``ttp.v``
   * - parasitics
     - ``ttp_<corner>.spef`` at the same three corners
   * - constraints
     - ``ttp_func.sdc``, ``ttp_sleep.sdc``, ``ttp_shift.sdc``, written flat
   * - power intent
     - ``upf/ttp.upf``

The UPF names the tracking domain by its instance ``u_trk``, as in the RTL.
The hand-off netlist is flat, and its tracking cells carry the prefix
``u_trk/`` instead, so the UPF applies to the RTL and to a hierarchical view
only. A UPF for the flat netlist is not written yet.

Pins
----

All three streams, both clocks and both resets are on the south edge, west to
east: ``rpt_*``, ``cmd_*``, ``clk_core``, ``rst_core_n``, ``rst_afe_n``,
``clk_afe``, ``afe_*``, with bit 0 westmost in each bus. This is the order of
the host-interface block's pins (reports and commands) and of the AFE's pins,
so the top-level routes between them do not cross. The power-manager
handshake is on the west edge within the always-on strip, and the scan ports
are on the east edge within the strip.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - domain
     - taps
   * - VDD
     - always-on (PD_AON)
     - four: two on the south edge, two on the east edge within the strip
   * - VDDT
     - tracking (PD_TRK, ``u_trk``)
     - four on the north edge
   * - VSS
     - both, joined in metal
     - six: two south, two north, one east, one west

The block's grids use Metal5 (horizontal) and TopMetal1 (vertical), so the
chip connects from TopMetal2 at the taps. The static IR drop of the block is
held within 1.6% of the supply at the power that sign-off computes, which is
2% at 1.25 times the peak workload's power. Chip-level drop adds to it.

VDDT is switched by the chip's power manager, which holds no power switch in
this block. The block's own sequence guarantees that every output of the
tracking domain is clamped low and that the domain is in reset before
``pm_sleep_ack`` rises, and that it stays so until ``pm_sleep_req`` falls.
The power manager must restore VDDT to its full value before it lowers
``pm_sleep_req``.

Clocks and resets
-----------------

``clk_core`` (155 MHz) and ``clk_afe`` (40 MHz) are asynchronous to each other.
Both resets are asynchronous, active low, and released inside the block
through two-flop synchronizers, so they need no timing at the chip level
beyond a pulse of two cycles of the slower clock. The port budgets count from
the mean clock arrival at the block's port registers. The chip's clock tree
must balance to the latency in the Liberty views.

Timing modes
------------

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - use
   * - func
     - ``constraints/func.sdc``
     - all-on operation
   * - sleep
     - ``constraints/sleep.sdc``
     - VDDT off, isolation held on
   * - shift
     - ``constraints/shift.sdc``
     - scan shift at 25 MHz on both clock ports

Test
----

Sixteen scan chains run from ``scan_in[n]`` to ``scan_out[n]``. Chain 0 holds
the clk_afe flops, chains 1 and 2 the always-on clk_core flops and chains 3 to
15 the tracking flops. ``scan_mode`` must be high during scan test, which
holds isolation off and bypasses the reset synchronizers, and VDDT must be on.
