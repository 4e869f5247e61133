Release 1.5 ECO
===============

This folder holds the metal-only ECO of release 1.5, which changed the touch
rule on the routed release 1.4 database. Release 1.6 is a new layout of RTL
that carries the touch rule itself, so these files are no longer part of the
build or of CI, and the Makefile does not include ``eco.mk`` or ``bench.mk``.
They run at commit dd5e73d, where the two sign-off configurations
``ttp_eco.toml`` and ``ttp_eco_busy.toml`` stood in ``signoff/``, as
``runs/eco_touch_1_5.rst`` records.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``touch_rule.patch``
     - the touch rule on the release 1.4 RTL
   * - ``ingest_bench_cases.patch``
     - the ingest unit bench's touch and idle cases on the release 1.4 bench
   * - ``touch_rule.tcl``, ``touch_route.tcl``, ``splice_def.py``,
       ``touch_final.tcl``, ``touch_slack.tcl``
     - spare gates, scratch routing, splice, extraction and timing
   * - ``eco.mk``, ``bench.mk``, ``bench_runs.json``
     - the ECO's make targets and its extra bench runs
   * - ``ttp_eco.toml``, ``ttp_eco_busy.toml``
     - the ECO's sign-off configurations, with its frozen items and goals
