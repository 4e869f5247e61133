Frame time
==========

The tracking domain handles one frame at a time under ``ttp_trk_seq``. The
sequencer raises a start pulse one cycle after it sees the done pulse of the
previous step, so every step is timed here from the cycle in which its start
pulse is visible to the cycle in which its done pulse is visible, and every
hand-over costs one cycle of its own. All figures are clk_core cycles. They
hold for any frame and any legal register values unless a row names a
condition. The watershed time is called ``W``. Its bound, 75,592 cycles, is derived in the specification (Watershed). File and line references are to the RTL of commit ``ff0d5b7``.

Symbols used in the formulas:

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
     - range
   * - ``K``
     - seam pairs whose two labels are neither 0 nor 255
     - 0 to 94
   * - ``N``
     - entries in the peak list
     - 0 to 32
   * - ``B1``
     - run updates still queued after the flush step of the first pass
     - 0 to 2
   * - ``n``
     - kept contacts
     - 0 to 10
   * - ``V``
     - valid tracks at the start of the frame
     - 0 to 10
   * - ``m``, ``l``
     - matched tracks, and valid tracks that lift off (``m + l = V``, ``m <= n``)
     - 0 to 10
   * - ``k_i``
     - passes of the assignment's inner loop for row ``i``
     - 1 to ``i``
   * - ``H``
     - cycles of the assignment
     - 291 to 1,551
   * - ``E``
     - report beats after the header (``l + n``)
     - 0 to 20

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 26 10 26 26 12

   * - step
     - bound
     - formula
     - reaching input
     - kind
   * - wait from afe_eof acceptance to filter_start, sequencer idle
     - 27
     - 3 to 4 (one clk_afe period) + 3 (pointer sync) + 0 to 1 (ingest phase) + 8 + 10 + 1
     - any frame, depending on clock phase
     - exact to one cycle
   * - filter pass
     - 1,065
     - 33 x 32 + 2 steps + 7
     - any frame
     - exact
   * - label pass with statistics clear
     - 1,092
     - 3 + 1,024 + 64 + 1
     - any frame (clear takes 257 in parallel)
     - exact
   * - seam merge
     - 290
     - 32 x 6 + 4 + K
     - every node of columns 31 and 32 labeled
     - exact
   * - relabel
     - 516
     - 256 x 2 + 4
     - any frame
     - exact
   * - peak count and labeler done
     - 34
     - N + 2
     - 32 or more listed peaks
     - exact
   * - first statistics pass, stalls and drain
     - 1,037
     - 1,031 if B1 = 0, else 1,035 + B1
     - row 31 ends labeled in columns 31 and 63
     - exact (no stall possible)
   * - statistics clear after a split
     - 257
     - 256 + 1
     - any split frame
     - exact
   * - second statistics pass
     - 2,061 (3,084 hard)
     - sum over steps of max(1, pushes) + 12
     - labels that change at every node of both strips
     - estimate
   * - tracker, candidates to done
     - 2,559
     - 448 + 35n + 5V + 16m + 3l + H
     - 10 contacts, 10 tracks all matched, costs that force k_i = i
     - estimate (H)
   * - report, rpt_ready high
     - 100
     - 5E (3 when E = 0)
     - 10 lift-offs and 10 births
     - exact
   * - sequencer hand-overs
     - 5 (7 with a split)
     - 1 per step boundary
     - any frame
     - exact
   * - watershed
     - 75,592
     - specification, Watershed
     - one component of 2,048 nodes with two listed peaks
     - upper bound

Without a split the sum is 27 + 1,065 + 1,932 + 1,037 + 2,559 + 100 + 5 =
**6,725 + W**. The label step is the four labeler rows together (1,610 + S + N
with S = 196 + K, at most 1,932). The tracker and report maxima cannot be
reached in one frame, because 10 matched tracks give 10 report beats and 10
lift-offs leave the tracks unmatched. The largest reachable pair is 2,559 + 50,
which gives 6,675 + W.

With a split the clear, the second pass and two more hand-overs are added:
6,725 + 257 + 2 + 2,061 = **9,045 + W** as an estimate, and 10,068 + W with
the hard bound of the second pass. At 155,000 cycles a frame this leaves about
145,900 cycles for the watershed, whose bound of 75,592 brings the frame to at
most 85,660.

Check against the workload
--------------------------

The bench's workload run (``+test=workload``, RTL of commit ``ff0d5b7``) was
repeated in the simulator with the start and done pulses of the sequencer,
labeler and tracker printed by probes that are not kept. The first handed frame gives ``FIGURE frame_cycles`` 12,461 and
splits into the formulas as follows.

.. list-table::
   :header-rows: 1

   * - step (with its hand-over)
     - measured
     - formula
   * - afe_eof to filter start
     - 27
     - 27
   * - filter
     - 1,066
     - 1,065 + 1
   * - label (K = 13, N = 10)
     - 1,830
     - 1,610 + 209 + 10 + 1
   * - first statistics pass
     - 1,032
     - 1,031 + 1 (``pass_cycles`` 1,029, no stall)
   * - watershed
     - 4,862
     - W + 1
   * - clear after split
     - 258
     - 257 + 1
   * - second statistics pass
     - 1,032
     - 1,031 + 1
   * - tracker (n = 10, V = 0, H = 1,506)
     - 2,304
     - 448 + 350 + 1,506 - 1 + 1 (record 254 not a candidate)
   * - report (E = 10)
     - 50
     - 50

The steps
---------

Wait before the filter
~~~~~~~~~~~~~~~~~~~~~~

The accepted eof beat is written into the AFE FIFO one clk_afe edge later
(``ttp_afe_fifo.sv`` 73 to 86). Its write pointer passes two synchronizer
stages and ``wr_gray_core_q`` (134 to 155, ``ttp_sync.sv``), and ingest takes a
beat only in every second cycle (``ttp_ingest.sv`` 82, 133). The beat leaves
stage 8 as ``dlt_eof`` eight cycles after it is taken (455 to 458). The frame
writer registers it (``ttp_frame_writer.sv`` 55), starts the flush of row 31
(174, 264), writes eight words (101, 270 to 276), marks the buffer full (117 to
119) and raises ``frame_ready`` (224). The sequencer then raises
``filter_start`` (``ttp_trk_seq.sv`` 94 to 99). This is 25 to 27 cycles by
clock phase, 27 in the workload, and each synchronizer may add one cycle in
silicon. The bound holds only when the sequencer is idle. It starts a frame
only from ``SEQ_IDLE`` and takes the oldest full buffer (``ttp_frame_writer.sv``
225), so a frame that becomes ready during another frame waits for the rest of
that frame and, if an older full buffer is waiting, for all of the next one.
That wait depends on the AFE frame rate. It is zero when every frame takes
less than the AFE frame period, which at 1,000 frames/s is the 155,000 cycle
limit itself.

Filter pass
~~~~~~~~~~~

The filter runs 34 rows of 32 steps, and stops after step 1 of row 33
(``ttp_filter.sv`` 38 to 58), which is 1,058 steps from the cycle after
``start``. The slot pipeline is four deep (74 to 86), the write takes two more
registers (333 to 334), and ``done`` is registered once the pipeline is empty
(365). Nothing in the path depends on data or configuration, so 1,065 is
exact.

Label pass with the statistics clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The labeler enters ``S_LABEL`` one cycle after ``start``, starts stage B
three cycles later through ``start_delay_q`` (``ttp_labeler.sv`` 713 to 750),
and leaves for ``S_SEAM`` when ``step_b_q`` reaches ``PASS_STEPS + DELAY - 1``
= 1,087 (853 to 874). That is 1,092 cycles, independent of the data. The
record clear starts with the same pulse (``ttp_trk_seq.sv`` 101 to 109), writes
addresses 0 to 255 and gives ``clear_done`` 257 cycles after ``clear_start``
(``ttp_stats.sv`` 57 to 74). The sequencer waits for both (``ttp_trk_seq.sv`` 66,
111 to 118), and the clear is always hidden.

Seam merge
~~~~~~~~~~

Each of the 32 rows takes five cycles to read and compare the two seam words,
one cycle for each valid pair, and one cycle to close the row
(``ttp_labeler.sv`` 878 to 930). Rows 1 to 31 can hold three valid pairs and row
0 one, since the previous-row registers are cleared on entry (868 to 873), so
K is at most 94. Four drain cycles follow (931 to 943). The bound of 290 is
exact and is reached when every node of columns 31 and 32 is foreground with a
label other than 255.

Relabel
~~~~~~~

Reads are issued in even cycles for words 0 to 255 and each word is written
back five cycles after its read (``ttp_labeler.sv`` 970 to 1017). The last
write ends the pass when ``relabel_written_q`` is 255, which gives 516 cycles
for any frame.

Peak count
~~~~~~~~~~

One list entry is issued a cycle while ``pk_ready`` is high, one more cycle
leaves ``S_PEAKS`` and ``S_DONE`` registers ``done`` (``ttp_labeler.sv`` 1019 to
1035). ``pk_ready`` is high throughout, because the clear has ended, no pass
is active and the queues are empty (``ttp_stats.sv`` 399). The step is N + 2,
at most 34 with 32 listed peaks. An entry whose label is 255 still costs its
cycle. The labeler total is 1,610 + S + N with S = 196 + K, between 1,806 and
1,932.

First statistics pass
~~~~~~~~~~~~~~~~~~~~~

The scan issues one step a cycle from the cycle after ``pass_start``, and a
step is consumed four cycles after its read (``ttp_stats.sv`` 90 to 134, 329 to
345). Step 1,023 is consumed 1,028 cycles after the start pulse and the flush
step one cycle later. The engine pops one run a cycle whenever a queue holds
one (384 to 419) and writes it back four cycles after the pop (460 to 586).
``pass_done`` follows one cycle after the scan has ended, both queues are
empty and the engine is idle (355 to 360). With nothing to drain this gives
1,031, and with B1 runs left after the flush it gives 1,035 + B1.

In the first pass two neighbouring labeled nodes of a strip row always carry
the same final label, so a lane pushes a run at most every second step, apart
from the first two steps of a strip row. Both lanes together then push at most
one run a cycle on average, and the queue holds no more than three runs, far
below the 16 a lane that would refuse a step (255 to 256, 143). No stall can
occur, which the workload and the dense case confirm (stall count 0). A push at
the flush step needs node 1,023 labeled, which excludes a push at step 1,023,
so at most one run for each lane is left, B1 <= 2, and the bound is 1,037.
This rests on the labeler giving every 8-connected component one label. The
flush case was derived and not simulated.

Statistics clear and second pass after a split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear is the same 257 cycles as above (``ttp_trk_seq.sv`` 125 to 141). After
a split, neighbouring nodes can carry different labels, so each lane can push
a run at every step, 2,048 runs in all against one engine pop a cycle. A full
queue refuses the step, which is read again, and the four reads behind it are
dropped by their tags (``ttp_stats.sv`` 76 to 79, 341 to 345), which costs five
cycles. The refused lane holds 16 runs, so the engine pops in every one of
those cycles. The pass therefore takes about one cycle a step or one cycle a
run, whichever is more, for each step, plus about 12 cycles of start and tail,
which is at most 2,061 cycles. This is an estimate. The hard bound counts every
scan cycle and every engine cycle apart, 5 + 1,025 + 2,048 + 6 = 3,084. The
counters saturate at 4,095 (338, 352) and do not limit the pass.

Tracker
~~~~~~~

The candidate selection reads records 1 to 254 and waits for the last record
and its filter stage to clear (``ttp_tracker.sv`` 178 to 192, 698 to 708). It
takes 260 cycles from ``start``, one less when record 254 is not a candidate.
The list keeps the top ten in one cycle an entry (206 to 230), so its content
does not change the time.

The divider is part of the centroid loop. Each contact costs one cycle in
``CENT_READ``, three waiting for the record, 13 for x, one to load y, 13 for y and
one to store (711 to 761), 32 in all, plus one final cycle, so 32n + 1 and
at most 321.

The prediction and cost matrix take 16 cycles for a slot without a track
(one in ``PRED_READ`` and 15 in ``COST``) and 21 for a valid one (two reads,
three cycles waiting, one write), over all ten slots (764 to 818), so 160 + 5V
and at most 210.

The assignment takes one cycle to initialise, one a row, 1 + (15 or 16) + 10
for every inner pass (16 when column 10 is not used yet) and one cycle for each
step of the augmenting path, whose length is k_i (821 to 863). Row ``i`` needs
at most ``i`` inner passes, because each pass uses one more column and only
``i - 1`` columns are matched, so H <= 1 + 10 + 28 x 55 = 1,551. A cycle model of
these states finds k_i = i for an all-BIG matrix and for a uniform one (H =
1,506, as the workload shows), and a search over cost matrices reached 1,534.
Whether 1,551 is reached is open, so the row is an estimate. The loop ends
for any costs, since every cost is below 2^17 and ``INF`` is 2^23 - 1.

The match pass takes 14 cycles (866 to 882). The Kalman update costs 19 cycles
for a matched track (three reads, three waits, the error, nine for the four
multiplies through the four-stage pipeline and three writes), four for a
track that lifts off and one for a free slot, plus one closing cycle (885 to
1009). Births cost three cycles for each new contact and one for a matched
one, plus one (1012 to 1041). ``FINISH`` raises ``done`` (1043 to 1049). With
n = V = m = 10 the formula gives 2,559.

Report
~~~~~~

The tracker raises ``done`` before it sends its beats. The header is loaded
one cycle after ``report_start`` (``ttp_report_fmt.sv`` 46 to 50). Every further
beat costs five cycles in the tracker (read, three cycles of SRAM latency,
send, ``ttp_tracker.sv`` 1052 to 1086). A beat is taken by the formatter only
into an empty register (``ttp_report_fmt.sv`` 34, 51 to 59) and passes the
report multiplexer's output register (``ttp_report_mux.sv`` 44 to 123). With
``rpt_ready`` high the last beat is taken at the port 5E cycles after the
sequencer enters ``SEQ_REPORT``, or 3 cycles with a header alone. E is at most
20, ten lift-off beats and ten contact beats, when all ten tracks lift off and
ten new contacts are born in the same slots.

Sequencer hand-overs
~~~~~~~~~~~~~~~~~~~~

Every transition of ``ttp_trk_seq`` is taken on a done pulse and registers the
next start pulse (``ttp_trk_seq.sv`` 101 to 159), one cycle each. The hand-over
from ``SEQ_IDLE`` to the filter is counted in the wait.

Watershed interface
~~~~~~~~~~~~~~~~~~~

The sequencer raises ``watershed_start`` one cycle after ``pass_done`` of the
first statistics pass (``ttp_trk_seq.sv`` 119 to 124) and waits in
``SEQ_WATERSHED`` for ``watershed_done`` with no time-out (125 to 135). It
samples ``watershed_split`` with the done pulse. With a split it runs the clear
and the second pass before the tracker, and without one it starts the tracker
at once. ``watershed_exhausted`` with the done pulse sets the header flag (186
to 188). The watershed reads records through the statistics port A, the label
frame (which it rewrites) through the labeler's port, the filtered frame, the
peak list and ``code_free`` (``ttp_tracking.sv`` 266 to 290).

Other lane counts
-----------------

The RTL supports P = 2, 4 and 8, and the steps above scale with the lane
width ``C = 64 / P`` and the pass length ``2,048 / P`` as the table gives.
The relabel, the peak count, the statistics clear, the tracker, the report and
the watershed work on whole memory words or records and do not depend on P.
The seam merge reads one word pair a row for every seam, so it compares P - 1
seams a row, and K is at most 94 for each seam. At P = 2 the first statistics
pass cannot stall (First statistics pass), but with four or eight lanes each
pushing a run every second step the lanes can push more than the one run a
cycle that the engine pops, so that pass is taken at the hard bound of the
second pass. These figures are derived and not simulated, since the design is
built and simulated at P = 2.

.. list-table::
   :header-rows: 1

   * - step
     - formula
     - P = 2
     - P = 4
     - P = 8
   * - wait before the filter
     - 27
     - 27
     - 27
     - 27
   * - filter pass
     - 33C + 2 + 7
     - 1,065
     - 537
     - 273
   * - label pass with statistics clear
     - 3 + 2,048 / P + 2C + 1
     - 1,092
     - 548
     - 276
   * - seam merge
     - 32 x 6 + 4 + 94 (P - 1)
     - 290
     - 478
     - 854
   * - relabel and peak count
     - 516 + 34
     - 550
     - 550
     - 550
   * - first statistics pass
     - 1,037 at P = 2, else 5 + 2,048 / P + 1 + 2,048 + 6
     - 1,037
     - 2,572
     - 2,316
   * - clear and second pass after a split
     - 257 + 5 + 2,048 / P + 1 + 2,048 + 6
     - 3,341
     - 2,829
     - 2,573
   * - tracker, report, hand-overs
     - 2,559 + 100 + 7
     - 2,666
     - 2,666
     - 2,666
   * - watershed
     - W
     - 75,592
     - 75,592
     - 75,592
   * - total
     -
     - 85,660
     - 85,799
     - 85,127

Steps without a bound
---------------------

- The report has no bound while ``rpt_ready`` is low. The tracker waits in
  ``OUT_SEND`` for ``ev_ready`` (``ttp_tracker.sv`` 1079 to 1086), and the
  formatter waits for the multiplexer (``ttp_report_fmt.sv`` 51 to 55).
- A read response packet that holds the report port delays the header until
  its last beat is taken, which depends on ``rpt_ready`` and on the command
  stream. The round robin then gives the next packet to the tracker
  (``ttp_report_mux.sv`` 44 to 60). ``grant_block`` cannot rise while a frame
  is in flight, because the sleep commit needs equal frame counts.
- The wait before the filter has no bound of its own if frames arrive faster
  than they are processed. It is then the remaining time of the frame in
  progress plus at most one whole frame, and later frames are dropped.
