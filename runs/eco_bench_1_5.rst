Release 1.5 bench of the touch rule ECO
=======================================

The touch compare in stage 6 of ingest takes the scaled product before
saturation, where the specification (Ingest, Baseline and delta) and the
reference model take the saturated delta. The two differ only at
``TOUCH_THRESHOLD`` 0x7FFF with a product of 32,768 or more. The release 1.4
RTL then flags the node touched, keeps its baseline, clears the idle count and
``pm_idle``, and raises ``pm_wake`` while asleep. The RTL patch
``eco/touch_rule.patch`` flags no node at 0x7FFF.

The bench cases come from the specification and the model, through
``model/gen_cases.py``: the top-level runs ``touch_threshold`` and
``register_limits``, and the ingest unit bench's cases ``unit_ingest_touch``
and ``unit_ingest_idle`` (``tb/README.rst``, Touch rule and register limits).
Each target below ran once on commit ``5d2fb00``, with the runs on one thread
and the top-level bench built with 4 jobs. The model was not changed, and no
disagreement between it and the specification was found in ingest.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL (``make eco_bench_fail``)
     - patched RTL (``make eco_bench``)
   * - ``touch_threshold``
     - fails after the first asleep frame at 0x7FFF (``pm_wake`` high)
     - pass, 2.78 s
   * - ``register_limits``
     - pass, 9.11 s
     - pass, 8.29 s
   * - ingest unit bench with ``unit_ingest_touch``
     - fails, 384 errors
     - pass, 0.62 s, 23 frames against the model
   * - ``unit_ingest_idle`` (``make eco_unit_idle``)
     - not run
     - pass, 26.28 s, 65,541 frames; the copy with ``IDLE_FRAMES`` 65,534
       fails at frame 65,534

``make eco_bench`` took 13.3 s, ``make eco_bench_fail`` 11.3 s and
``make eco_unit_idle`` 42.5 s, all with the build. Other runs loaded the
machine meanwhile (load average 9 to 10 on 15 cores), so these times are long.

On the release 1.4 RTL the top-level run stops at its first check:

.. code-block:: text

   touch_threshold   0.03  FAIL: BENCH FAIL: power-manager outputs 011, expected 001 under mask 111
                           (test touch_threshold, 26906000 ps)

The unit bench goes on to the end. Every frame from the first asleep frame at
0x7FFF on differs, in ``pm_wake`` (lines 1 to 6 and 20), in ``pm_idle``
(lines 3 to 6, 10, 11, 16, 19, 20 and 22), or in its delta beats (lines 2 to
22, 351 beats in all, which the bench's own model also reports beat by beat):

.. code-block:: text

   ERROR: unit_ingest_touch line 1 frame 1: valid 1 pm_wake 1 pm_idle 0, the model gives 1 0 0
   ERROR: unit_ingest_touch line 2 frame 1: 4 of 512 delta beats differ from the model, first beat 165
          7fff7fff7fff7807, the model gives 79c5793678967807
   ERROR: unit_ingest_touch line 3 frame 1: valid 1 pm_wake 1 pm_idle 0, the model gives 1 0 1
   ERROR: unit_ingest_touch line 5 frame 1: 10 of 512 delta beats differ from the model, first beat 165
          0ec80eb80ea80000, the model gives 0000000000000000
   delta beats 18828, aborts 4, errors 384
   BENCH FAIL

Line 5 is the frame at ``DELTA_GAIN`` 0x80 with products of exactly 32,768
and 32,760. The release 1.4 RTL holds the baseline of the first.

Run time
--------

Sign-off runs the twelve runs of ``design.json`` and, in its coverage and
mutant checks, the three ``[[extra_bench]]`` runs, and all must stay within
40 s together. The release 1.4
sign-off report gives 12.1 s for the twelve. With the machine loaded, six
passes over all 17 runs gave the two new runs 0.31 to 0.54 times the time of
the twelve and the three extra runs 0.14 to 0.21 times. Scaled to 12.1 s:

.. list-table::
   :header-rows: 1

   * - runs
     - estimate
   * - twelve runs of ``design.json``
     - 12.1 s
   * - three ``[[extra_bench]]`` runs
     - 1.6 to 2.6 s
   * - ``touch_threshold`` and ``register_limits``
     - 3.8 to 6.5 s, of which ``register_limits`` takes about three quarters
   * - all
     - 17.5 to 21.2 s

The last pass, at a load average of about 4, took 25.3 s for all 17 runs
(twelve 14.8 s, the three extra runs 2.5 s, ``touch_threshold`` 2.1 s and
``register_limits`` 5.9 s). At a load average of 9 to 10 a pass took 33.7 to
44.0 s, so under such a load the limit can be missed.

The sign-off bench takes twelve runs at most, and ``design.json`` has twelve.
A scratch copy of ``design.json`` with the two new plusargs added to its bench
fails sign-off's design check (``signoff run --only design`` on a scratch
configuration): ``fail bench/runs: 14 runs (at most 12)``.
The new runs can therefore go only into an ``[[extra_bench]]`` entry (top
``ttp_tb``, ``tb/ttp_tb.sv``, ``+test=touch_threshold`` and
``+test=register_limits``). Sign-off runs those in its coverage and mutant
checks, where every run must pass without a mutant, but not in the bench
check (the release 1.4 report lists the twelve alone) and not at a release. Their
plusargs and case folders are in ``eco/bench_runs.json``.

Not checked
-----------

- The top-level bench stops at its first failure, so on the release 1.4 RTL
  ``touch_threshold`` shows only the wake. Its awake frames at 0x7FFF, whose
  reports follow the moving baselines, were seen to fail on an earlier order
  of the case that is not kept (tracker beat 1 of packet 2). The unit bench
  shows them on every frame.
- A counter that wraps at 65,536 in place of saturating at 65,535 passes
  ``unit_ingest_idle``, because ``pm_idle`` stays high until a touch clears
  both.
- ``register_limits`` asserts the effect of most fields in the generator, but
  ``BASELINE_SHIFT`` and ``SCRATCH`` only through the model's reports and
  read responses. Its ``FG_THRESHOLD`` 0 frame has one listed peak, so the
  watershed does not run over the whole frame.
- The new runs have not been through gate simulation, coverage or the
  mutant check.
