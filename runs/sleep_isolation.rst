Sleep-mode isolation
====================

In the sleep mode the tracking domain PD_TRK is off, and every net from
``u_trk`` to the always-on side passes an instantiated clamp, one
``sg13g2_and2_1`` per bit whose input ``B`` is the enable ``iso_n``. The power
controller drives ``iso_n`` low while the domain sleeps, so every clamp output
is 0. The layout is the routed block built from commit ``6eb162c`` (final
DEF sha256 ``6138aa536a9b``), on which nothing was rebuilt for this record.

Cause
-----

``constraints/sleep.sdc`` held the ``Q`` pin of
``u_power_ctrl/iso_en_q$_DFFE_PP1P_`` at 1. Synthesis stores that register
inverted: the net ``u_power_ctrl/iso_en_q`` is its ``Q_N`` output, and the
enable is decoded from ``Q`` through a NOR gate with ``scan_mode`` and an
inverter. ``Q`` at 1 therefore drives every enable to 1, and the sleep mode
was timed with all clamps open. The power intent named the same net,
``u_power_ctrl/iso_en_q``, active high, which reaches no clamp.

Fix
---

The sleep constraints now find the clamp cells (``u_clamp_*`` and the
``scan_clamp_*`` cells that scan stitching adds on the tracking chains), take
the nets on their ``B`` pins and hold each net's driver pin at 0, which closes
every AND gate whatever sense synthesis gives the register. The drivers are
found by query, so the same lines serve both netlists.

.. list-table:: Clamp enables found by the sleep constraints
   :header-rows: 1

   * - netlist
     - clamps
     - enable drivers held at 0
     - root of the enable trees
   * - ``build/flow/synth/ttp.v``
     - 68
     - 9 (``_10705_/X`` to ``_10713_/X``)
     - ``_10702_/Y`` (net ``_01251_``)
   * - ``build/flow/eco/ttp.v``
     - 81
     - 17 (``_107xx_``, ``fanout*`` and ``load_slew*`` buffers)
     - ``_10702_/Y`` and its clone ``rebuffer45499/Y``

``upf/ttp.upf`` names the enable by its RTL name, ``-isolation_signal iso_n
-isolation_sense low``. The flat view (``flow/views_upf.tcl``) takes the first
net that every clamp enable reaches back through buffers and inverters alone,
with the level that puts 0 on the enables. On the routed layout the repair
cloned the inverter, so that net is the NOR gate's output ``_01250_``, active
high. On the synthesized netlist it would be ``_01251_``, active low.
``flow/views_check_upf.tcl`` now follows the signal through buffers and
inverters only and fails a clamp whose enable is not 0 at the signal's sense.

Check
-----

``make check_sleep`` loads each netlist, reads the sleep constraints, and
passes only when every clamp output is the constant 0, no clamp's data input
``A`` is held constant, and the clamps counted by name equal both the AND
gates in the combinational fan-out of the isolation register and the stated
count (68 from the RTL, 66 report bits, ``drop_event`` and ``busy``, plus 13
on the tracking scan chains in the routed netlist). A missing file, an error
or a count of 0 fails. ``make check_sleep_fail`` writes a copy of the
constraints with the enables held at 1 and passes only when the check fails
on both netlists with open clamps.

::

  sleep check: build/flow/eco/ttp.v with constraints/sleep.sdc
  sleep check: pass  81 clamps by name, 81 AND gates under the isolation register, 81 expected
  sleep check: pass  81 of 81 clamp outputs held at 0
  sleep check: pass  0 clamp data inputs held constant
  SLEEP CHECK PASS
  sleep check: build/flow/eco/ttp.v with build/flow/check_sleep/inverted.sdc
  sleep check: FAIL  0 of 81 clamp outputs held at 0
  SLEEP CHECK FAIL: 1 failures
  sleep check: failed on both netlists with the inverted case, as expected

The previous constraints (``git show 6eb162c:constraints/sleep.sdc``) fail
the check on both netlists the same way, with 0 of 68 and 0 of 81 clamp
outputs held. The flat power intent's check passes on the view written from
the routed layout (81 isolation cells on ``_01250_``, sense high) and fails
on copies with the sense inverted and with the old signal
``u_power_ctrl/iso_en_q``, active high.

Timing
------

Sleep-mode slack from sign-off's slack item on the same routed layout and
parasitics. Before is a sign-off run of the items slack, clocks and
electrical with the previous constraints, whose report lists the same DEF
and ``sleep.sdc`` sums as the build. After is ``signoff run signoff/ttp.toml
--only slack -j 1`` with the new constraints. Endpoints are the slack rows of
each run's ``timing/sleep/CORNER/sta.tsv``.

.. list-table:: Sleep mode
   :header-rows: 1

   * - corner
     - check
     - WNS before (ns)
     - WNS after (ns)
     - endpoints before
     - endpoints after
   * - slow
     - setup
     - 0.464
     - 0.464
     - 49,289
     - 49,287
   * - slow
     - output setup
     - 1.646
     - 1.646
     - 87
     - 74
   * - slow
     - hold
     - 0.256
     - 0.256
     - 49,119
     - 49,117
   * - fast
     - setup
     - 2.395
     - 2.395
     - 49,289
     - 49,287
   * - fast
     - hold
     - 0.064
     - 0.064
     - 49,119
     - 49,117
   * - fast
     - output hold
     - 0.175
     - 0.175
     - 87
     - 74

The run after gave ``PASS  slack  60 of 60 items passed`` for the three
modes at the three corners. No sleep-mode endpoint is negative before or
after, and the typical corner is unchanged too (setup 2.039 ns, hold 0.133
ns). With the clamps closed, the
outputs ``scan_out[3]`` to ``scan_out[15]`` and the registers
``u_power_ctrl/report_pulse_q``, ``u_power_ctrl/drop_pulse_q`` and
``u_config/drop_pulse_q`` are constant and leave the analysis. One scan input
(``u_ingest/delta8_q[13]$_DFFE_PP0P_/SCD``) is timed that was constant before,
because the isolation register is now free. The slack of 122 endpoints in
``u_report_mux`` at the slow corner (125 at the fast one) grows, by up to
2.07 ns (0.72 ns), as their worst paths from ``u_trk/u_report_fmt`` through
the clamps are gone. The worst paths of the mode do not pass the clamps, so
the WNS is unchanged.

Not run
-------

The layout stages were not run. ``constraints/sleep.sdc`` is an input of
every stage's stamp, so the next ``make`` redoes synthesis and the layout
from the changed constraints, and the figures above are on the build from
before the change. The views were not rebuilt, so ``make views`` and ``make
test_views`` (with the new ``inverted_sense`` and the changed ``missing_pin``
damage) were not run. Both damages were tried by hand, on a flat power
intent written by ``flow/views_upf.tcl`` from the routed layout and on a sleep
SDC written by ``flow/views_sdc.tcl`` over sign-off's slow parasitics, whose
damaged copy gave ``pin '_10705_/missing' not found``.

Sign-off's constraint items were run on the new constraints with
``signoff run signoff/ttp.toml --only sdc,exceptions,constrained -j 2``:

::

  PASS  exceptions   3 of 3 items passed, 1417 s
  PASS  constrained  26 of 26 items passed, 1418 s
  PASS  sdc          30 of 30 items passed, 1418 s
