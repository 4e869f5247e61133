Sign-off of the frozen design
=============================

``make signoff`` ran on commit ``b14132c``: a clean build of the layout to
GDS at 8 threads (the layout of commit ``7a66767``), the whole ``signoff run
signoff/ttp.toml --record`` in all three modes at every corner, and then the
project's own scripts on that layout. The sign-off command took 44 minutes,
most of it in its rtl check, with the kit's extra DRC rules left out as at a
release. Its verdict line:

.. code-block:: text

   SIGNOFF PASS ttp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own scripts ended ``signoff: 7 passed, 2 failed``: ``clocks`` and
``bound_sim`` fail, and both stand in ``signoff/pending``. The block is
therefore not signed off as a whole.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, worst over modes and corners
     - +0.122 ns, func and sleep, slow corner, labeler lookup
       (``look_low_q`` to ``look_root_q``)
   * - hold, worst
     - +0.109 ns, every mode, fast corner, ``afe_data[41]`` to its input
       register
   * - static IR drop at 66.66 mW (workload run, typical corner)
     - VDD 0.849%, VDDT 0.413%, VSS 0.700%, against 1.6%
   * - coverage
     - 98.9% of lines, 97.5% of branches
   * - mutants
     - 26 of 30 over all modules (bar 26), 15 of 20 in control logic (bar 14)
   * - gate-level runs
     - 18 of 18, synthesized and final netlists, four start states each
   * - DRC, LVS, routing, antennas
     - pass, 590 KLayout rules run
   * - utilization at the ECO stage (own check)
     - strip 60.0%, tracking region 61.3%
   * - clock trees (own check, fails)
     - tracking 2.785 ns insertion, 0.548 ns skew; always-on 2.731 ns,
       0.310 ns; slow corner, routed wires
   * - routed netlist equivalence (own check)
     - equivalent in 29 s
   * - scan, power-up and sleep simulations of the routed netlist
     - pass

Report lines:

.. code-block:: text

   setup/func/slow_1p08V_125C pass 0.12238 ns (at least 0), u_trk/u_labeler/look_low_q[0][3][0]$_DFFE_PP0P_/Q_N
        to u_trk/u_labeler/look_root_q[0][3][5]$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C pass 0.10872 ns (at least 0), afe_data[41] to u_afe_fifo/in_data_q[41]$_DFF_PP0_/D
   drop/VDD pass 0.849 % (at most 1.6), 10.2 mV at u_config/gain_q[1][23]$_DFFE_PP0P_ (38.317, 286.76)
   drop/VDDT pass 0.41275 % (at most 1.6), 4.95 mV at clkbuf_12_70__f__00197_ (2013.08, 589.227)
   mutants all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  rtl          7 of 7 items passed, 2619 s
        note: not a full proof: 92 of 75286 compare points rest on 20000 random cycles

How it got there
----------------

A whole run on the block of commit ``f807b6a`` (the labeler's lookups a cycle
ahead, the ``buf_16`` root by the domain clock gate, the outline from the
first measured growth) passed setup (+0.019 ns worst), hold (+0.111 ns),
recovery in the shift mode and port skew, which the first run had failed.
It failed on stale pending rows and on two electrical items:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_ingest/g_bank[0].u_sram/u_macro/A_BM[30] 0.707 ns (at most 0.5952)
   fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], ...

The mask inputs hung on one tie cell shared by every constant pin, which
placement had buffered into a tree across the block; each constant pin now
gets its own tie before global placement. The 13 ports were the tracking
chains' outputs: the scan clamps had been made don't-touch at stitching, to
stop timing repair from rebuilding them inside the fence, and the port
buffering then left their nets alone. They become don't-touch after the port
buffers are in.

Four rebuilt blocks followed. The first was judged by the flow's own timing
after its ECO stage, the other three by sign-off's slack, electrical and
clocks checks (``--only``), while their ECO stages read +0.24 to +0.63 ns:

.. list-table::
   :header-rows: 1

   * - change
     - sign-off setup
     - electrical
   * - slew margin at the ECO stage only
     - -0.268 ns in the flow, on ``trk_rst_n`` to a reset synchronizer
     - not run
   * - slew margin at global route
     - -0.161 ns, labeler lookup
     - 5 mask pins at 0.668 ns, 2 delay cells at 322 fF
   * - margins before and after the ECO repairs, strip rule
     - -0.013 ns, labeler lookup
     - pass
   * - ECO setup margin 0.55 ns
     - +0.487 ns
     - pass

The reset path failed because repair buffers driven from the strip were
legalized past the memory rows at the domain boundary, and left the
power controller's mux a 227 fF wire. Such a buffer now stays in the strip.
The delay cells came from the hold repair, which downsizes drivers, so slew
and capacitance are repaired again after it. The labeler's lookup paths read
0.40 to 0.44 ns worse in sign-off than in the flow, because their small gates
drive long wires at slews over 1 ns and sign-off takes the slow corner's wire
capacitance 12% above the extraction rules, so the ECO setup margin was
raised from 0.4 to 0.55 ns. The outline was then derived again
(``runs/outline.rst``), and the final block passed.

At placement, with ideal clocks, the final flow reads -0.511 ns of setup on a
filter register (``g_lane[1].vertical_q[16]``) and -3.716 ns of recovery on
the filter's reset release, which placement buffers as a chain of about 40
cells. The stages after the tree repair both, and sign-off passes, but the
placement figure no longer meets the -0.32 ns bar that placement met at RTL
``3677f1d`` (+0.265 ns). The cause of the change at placement was not
looked into.

Not run: the kit's extra DRC rules and the density rules.
