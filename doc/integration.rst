Integration notes
=================

The block is delivered as a hard macro. ``make views`` builds the hand-off
views from one layout stage into ``build/views/`` and reads every one of them
back before it passes. It reads the stage's DEF and GDS as they stand and never
starts a layout run, so ``make gds`` must come first. ``FLOW_DIR`` may point at
a copy of a stage instead of ``build/flow``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
     - how it is made
   * - layout
     - ``ttp.gds``
     - ``final/ttp.gds`` of the stage
     - copied from ``make gds``, which merges the routed DEF with the kit's
       cell and SRAM layouts (``scripts/write_gds.py``)
   * - abstract
     - ``ttp.lef``
     - the stage's DEF
     - ``flow/views_layout.tcl``, with signal pins on their layers, supply
       pins VDD, VDDT and VSS, and Metal1 to TopMetal1 closed over the die
   * - netlist
     - ``ttp.v``
     - the stage's DEF
     - ``flow/views_layout.tcl``, flat, with fillers and antenna diodes
   * - parasitics
     - ``ttp_<corner>.spef``
     - the stage's DEF
     - ``flow/views_parasitics.tcl``, extracted with the flow's nominal rules
       and the capacitance scaled by 1.12 at the slow corner and 0.88 at the
       fast one
   * - constraints
     - ``ttp_func.sdc``, ``ttp_sleep.sdc``, ``ttp_shift.sdc``
     - ``constraints/<mode>.sdc``
     - ``flow/views_sdc.tcl``, read after the clock tree on the slow corner's
       parasitics and written flat with propagated clocks
   * - timing models
     - ``ttp_<corner>.lib``
     - the stage's DEF, the corner's SPEF and ``ttp_func.sdc``
     - ``flow/views_model.tcl``, one session a corner with only that corner's
       libraries loaded, from a copy of the constraints without
       ``set_driving_cell``
   * - power intent
     - ``ttp_flat.upf``
     - ``upf/ttp.upf`` and the stage's fences
     - ``flow/views_upf.tcl``, for the flat netlist
   * - power intent, RTL
     - ``upf/ttp.upf``
     - written by hand
     - applies to the RTL and to a hierarchical netlist

Timing views
------------

Each timing model and each parasitics file is for one corner, and every
model is written from the functional constraints.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - capacitance
     - model and parasitics
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
     - ``ttp_slow_1p08V_125C.lib``, ``.spef``
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
     - ``ttp_typ_1p20V_25C.lib``, ``.spef``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``, the kit's nearest
     - 0.88 times nominal
     - ``ttp_fast_1p32V_m40C.lib``, ``.spef``

The constraints of each mode are written once, at the slow corner. Their port
delays refer to the clock pin of one port register, so they hold at every
corner. A chip that times the sleep or the shift mode at the block's ports
uses the netlist, the parasitics and that mode's SDC, since the models carry
the functional mode alone. The models also leave out the exceptions given
with ``-to`` or ``-through``, which bound only paths inside the block (the
crossings between ``clk_afe`` and ``clk_core``).

The chip's input drivers are left out of the models, because the chip times
its own drivers. Each model is written in a session with its own corner
alone, because with several corners loaded a model can take the slow
corner's clock to output, which would hide hold misses at the chip level.
The check reads back the nominal voltage and temperature of each model, which
must be those of its corner, and compares every clock to output arc with the
same arc of the next slower corner. An arc is an output, its clock, the early
or late timing group and the rise or fall table, and its figure is the first
value of the table (the smallest clock slew and load). Each of the 348 arcs
(87 outputs) must be faster at the typical corner than at the slow one, and
faster at the fast corner than at the typical one. On the routed block of
commit 7a66767 ``make views`` gave these figures, from the late groups:

.. list-table::
   :header-rows: 1

   * - arc
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core`` to ``rpt_valid``
     - 3.703
     - 2.326
     - 1.558
   * - ``clk_core`` to ``pm_sleep_ack``
     - 3.759
     - 2.348
     - 1.572
   * - ``cmd_data[0]`` setup to ``clk_core``
     - -0.496
     - -0.394
     - -0.340
   * - ``cmd_data[0]`` hold to ``clk_core``
     - 0.978
     - 0.698
     - 0.544
   * - mean rising clock to output over 87 outputs
     - 4.117
     - 2.568
     - 1.703

The smallest step between corners over the 348 arcs was 0.461 ns from slow to
typical and 0.256 ns from typical to fast.

Flat power intent
-----------------

The hand-off netlist is flat. Its tracking cells carry the prefix ``u_trk/``
in their own names, and the cells that the clock trees and the repairs added
have other names, so ``upf/ttp.upf``, which names the instance ``u_trk``,
does not apply to it. ``ttp_flat.upf`` is generated from ``upf/ttp.upf`` and
the layout. It has the same supplies, power states, isolation strategy and
level shifter rule, and differs in two lists:

- PD_TRK holds every instance within the fences TRK and TRK_FRAME, whose rows
  carry VDDT, fillers included (255,099 instances on the routed block of
  commit 7a66767). PD_AON holds the rest through its scope.
- The isolation strategy names each clamp of the netlist (the cells of
  ``u_clamp_report``, ``u_clamp_drop_event`` and ``u_clamp_busy``, and the
  ``scan_clamp_<n>`` cells on the tracking scan chains) with the tracking pin
  that drives its data input. The isolation signal is
  ``u_power_ctrl/iso_en_q``, active high, as in the RTL.

Every name is a flat netlist name, in which ``/`` is part of the instance
name. The first line of the file says that it is generated and by what.

``flow/views_check_upf.tcl`` reads the file back, compares it with
``upf/ttp.upf`` outside the two lists, and fails when an instance that lies
within a tracking fence is missing from PD_TRK, when an instance outside them
is in it, when a listed clamp is missing, lies in PD_TRK or is not controlled
by the isolation signal, and when a net driven from PD_TRK reaches an
always-on cell or a port through no clamp. It judges the domain by placement,
not by the groups that the file is written from.

On the routed block of commit 7a66767 the check passes: 81 clamps take
``u_power_ctrl/iso_en_q``, and no net leaves PD_TRK without a clamp. Two
conditions keep it so, and the layout flow holds both. A cell that drives a
port stays in the always-on strip whatever its other loads, and the clamps
are marked don't-touch, so that timing repair never rebuilds one from other
cells inside the tracking fence.

Checks of the views
-------------------

``make test_views`` runs both checks on damaged copies of the views. Each
copy must fail with the fault that its damage causes, and the views as built
must not show that fault.

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - expected fault
   * - ``empty_lef``
     - empty abstract
     - ``ttp.lef empty``
   * - ``short_liberty``
     - typical model cut after 300,000 bytes
     - the model cannot be read
   * - ``slow_as_fast``
     - slow model under the fast corner's name
     - the fast model is not faster than the typical one
   * - ``missing_pin``
     - sleep constraints on a pin that the netlist lacks
     - the pin is not found
   * - ``tracking_left_out``
     - the tracker's SRAM left out of PD_TRK
     - tracking instance missing from PD_TRK
   * - ``always_on_put_in``
     - an ingest SRAM put into PD_TRK
     - always-on instance in PD_TRK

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
