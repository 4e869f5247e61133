AFE reset of the FIFO words
===========================

The write side of ``ttp_afe_fifo`` clears the eight FIFO words (``entry_q``)
asynchronously with ``afe_rst_n``, together with ``wr_ptr_q`` and
``wr_gray_q``. The read side sees the reset only two clk_core edges later, as
``write_up`` through ``u_flush_sync``. Until then ``rd_valid`` stays high for
the entries whose write pointer had already crossed, and ``head`` returns the
cleared word. Ingest takes it as a raw beat of zeros and moves the four
baselines of that beat before the flush aborts the frame. The specification
(Resets) lets rst_afe_n reach clk_core only as a synchronous flush, with
baselines and tracks kept.

The fix takes the FIFO words off the reset: they are written in an
``always_ff`` of their own on clk_afe, and the loop that cleared them is
removed (commit ``1faf38b``). The tests were written against the release 1.5
RTL with the touch rule's patch applied, and every "with the fix" run below
was made on an uncommitted patch of ``rtl/ttp_afe_fifo.sv`` equal to that
commit's, on top of ``1a55069``.

Tests
-----

The AFE FIFO unit bench (``d19602d``) now checks every word read, around
resets too, and pulses rst_afe_n for 50 ns at 48 phases of clk_afe while the
AFE writes numbered words without pause and the reader takes on every second
clk_core cycle, as ingest does. The top-level run ``afe_reset_phases``
(``1a55069``, ``+test=afe_reset_phases``) cuts twelve frames at the full AFE
rate with rst_afe_n held low for eight clk_core cycles, the pulse one cycle
later in each frame, at ``BASELINE_SHIFT`` 0 so that a zero beat sets its
baselines to 0. The sign-off bench already holds its twelve runs
(``tb/README.rst``), so it is an extra bench run of the sign-off
configuration and runs in ``make extra_cases``.

The commands were:

.. code-block:: sh

   make unit_sims
   make bound_sim EXTRA_DIR=build/bench_afe BOUND_CASES= THREADS=3
   build/bench_afe/obj/Vttp_tb +test=afe_reset_phases +period_ns=6.45

with ``resets``, ``sleep`` and ``registers`` run from the same build.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - current RTL
     - with the fix
   * - ``ttp_afe_fifo_tb``
     - fails, 27 reads of an all-zero word with ``rd_valid`` 1 and ``flush`` 0
     - pass, 0.11 s
   * - other ten unit benches
     - pass
     - pass, 2 s for all eleven
   * - ``afe_reset_phases``
     - fails at 279.7 us on the probe frame's header, 0.9 to 1.3 s
     - pass, 320.4 us simulated, 0.7 to 1.1 s
   * - ``resets``
     - pass, 3.0 s
     - pass, 3.7 s
   * - ``sleep``
     - pass, 4.2 s
     - pass, 3.9 s
   * - ``registers``
     - pass, 1.8 s
     - pass, 2.6 s

Times are wall clock on one thread, with other work on the machine (load
average about 9 on 15 cores). The bench build took about 1 s.

On the current RTL the unit bench reads one all-zero word in the afe reset of
31.7 ns with a full FIFO and 26 in the 48 phases. The first and last lines:

.. code-block:: text

   BENCH FAIL: read 0000000000000000 sof 0 eof 0 at 46185000 ps with rd_valid 1 flush 0: never sent
   BENCH FAIL: read 0000000000000000 sof 0 eof 0 at 56789000 ps with rd_valid 1 flush 0: never sent
   BENCH FAIL: read 0000000000000000 sof 0 eof 0 at 79816000 ps with rd_valid 1 flush 0: never sent
   afe reset at 48 phases: 26 reads between a reset and its flush, 26 bad reads, 26 of them all zero
   sent 3150, received 3072, errors 27

With the fix the same 26 reads between a reset and its flush return words
that were sent, in order:

.. code-block:: text

   afe reset at 48 phases: 26 reads between a reset and its flush, 0 bad reads, 0 of them all zero
   sent 3150, received 3072, errors 0
   BENCH PASS

The top-level run on the current RTL fails on the probe frame, which reports
one contact where the model expects none (header of frame 15):

.. code-block:: text

   BENCH FAIL: tracker beat 0 of packet 1: expected last 1 data 100f000000000000, got last 0 data 100f100000040500 (test afe_reset_phases, 279675000 ps)

Notes
-----

A scratch monitor bound into the bench, which is not kept, showed that 9 of
the 12 pulses let ingest take an all-zero word, at beat indices 198 to 200,
and that every fourth pulse did not. The bench stops at the header, so the
contact beat of the probe frame, and the wake while asleep, were not seen on
the current RTL.

The new skip rule of the unit bench was seen to fail on a scratch copy of the
fixed FIFO whose flush leaves the read pointer alone (472 reads ``repeated or
out of order``). That copy is not kept.

These runs were made before ``make extra_cases`` existed and before the
sign-off configuration listed the run. ``python3 model/gen_cases.py`` with no argument also rewrites
``tests/cases/broken``, whose committed files predate the present labels
case, so the new case was generated alone (``python3 model/gen_cases.py
afe_reset_phases``), which leaves every other case unchanged.

On the release 1.6 build
------------------------

``make signoff THREADS=8`` on commit ``bc7f46f`` ran the new run and the unit
benches beside the sign-off run, on the RTL with the fix and on the
synthesized and routed netlists of the release 1.6 layout:

.. code-block:: text

   afe_reset_phases on the RTL: pass
   afe_reset_phases on build/flow/synth/ttp.v: pass
   afe_reset_phases on build/flow/eco/ttp.v: pass
   ttp_afe_fifo_tb        pass

The sign-off run's coverage and mutant items count the extra bench runs, the
new one among them (``runs/signoff_release_1_6.rst``).
