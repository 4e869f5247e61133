Touch tracking processor specification
======================================

Design
------

The touch tracking processor (``ttp``) turns raw frames from a 32 by 64 node
capacitive panel into tracked contacts. Frames arrive from the analog front
end (AFE) on their own clock, at up to 1,000 frames/s. Each node's drifting
baseline is removed in the always-on domain, and the deltas are handed to the
tracking domain. There the frame is filtered, labeled into connected
components, split where two contacts have merged, reduced to per-label
statistics and tracked. Every frame handed over ends in exactly one report
packet, or in a drop event that is counted.

The block is one flat level on IHP SG13G2 with 23 kit SRAMs of 256 x 32 bits,
four of them two-port. It has two power domains. The always-on domain (VDD)
holds the AFE FIFO, ingest, the command decoder, the configuration registers,
the power controller, the report multiplexer and every isolation clamp. The
tracking domain (VDDT) is the single instance ``u_trk`` of ``ttp_tracking``,
and the chip's power manager removes its supply while the panel is idle.

The ports, registers and packet formats are given in :doc:`interface`. This
document gives the algorithms exactly, because the reference model in
``model/`` and the RTL must agree bit for bit.

Panel, nodes and frames
-----------------------

A node is addressed by row ``r`` (0 to 31) and column ``c`` (0 to 63). Its
raster index is ``64r + c``, and raster order is increasing raster index.
A frame is 512 AFE beats. Beat ``j`` carries nodes ``4j`` to ``4j + 3`` in
raster index, node ``4j + i`` in ``afe_data[16i+15:16i]`` as an unsigned
16-bit raw value. ``afe_sof`` is set on beat 0 and ``afe_eof`` on beat 511.

Ingest
------

Ingest takes one beat from the AFE FIFO at most every second clk_core cycle.
Its parameters (``TOUCH_THRESHOLD``, ``DELTA_GAIN``, ``BASELINE_SHIFT`` and
``IDLE_FRAMES``) are latched when the beat carrying ``afe_sof`` is taken, so a
register write during a frame takes effect at the next frame.

Framing
~~~~~~~

A beat with ``afe_sof`` starts a frame at beat index 0, and aborts the frame
in progress if there is one. A beat taken outside a frame is discarded. The
beat with index 511 completes the frame if it carries ``afe_eof``. A frame is
aborted when ``afe_eof`` arrives on any other index, when beat 511 lacks it,
or when the FIFO is flushed by a reset (see `Resets`_). After an abort, ingest
discards beats until the next ``afe_sof``. Baseline updates already made by an
aborted frame are kept. A beat that ends a frame wrongly (``afe_eof`` on
another index, or beat 511 without it) updates its baselines but is not passed
on, and the abort takes its place. A beat with both ``afe_sof`` and
``afe_eof`` is processed and aborted, so it is never handed over.

Baseline and delta
~~~~~~~~~~~~~~~~~~

Each node has a 16-bit unsigned baseline ``b``. For each node of a beat, with
raw value ``x``, gain ``g`` (``DELTA_GAIN``, unsigned Q4.4) and shift ``s``
(``BASELINE_SHIFT``):

.. code-block:: text

   diff    = x - b                                   (17-bit signed)
   delta   = sat16((diff * g) >>> 4)                 (16-bit signed)
   touched = delta > TOUCH_THRESHOLD                 (signed compare)
   b'      = touched ? b : b + (diff >>> s)

``>>>`` is an arithmetic shift (rounding toward minus infinity) and ``sat16``
saturates to -32,768 and 32,767. The baseline therefore never moves while its
node is touched, and with ``s = 0`` it follows the raw value exactly.

The compare takes the saturated delta. No delta is above 0x7FFF, so a
``TOUCH_THRESHOLD`` of 0x7FFF flags no node, even where the scaled value
before saturation (``(diff * g) >>> 4``) is 32,768 or more. Its baseline
moves, and a frame with no other touched node adds to the idle count and
raises no ``pm_wake``. At 0x7FFE only the deltas of 32,767 are touches.

Baseline load after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The baselines have no defined contents after power-up, and a wrong baseline
that reads as a touch would freeze itself. Ingest therefore keeps a
*baselines valid* flag, cleared by ``rst_core_n``. While it is clear, every
node's baseline is loaded with the raw value (``b' = x``), touch, wake and
idle detection are off, and the frame is not handed to the tracking domain.
The flag is set when such a frame completes. A frame aborted before that
leaves the flag clear, and the next complete frame loads all baselines again.
A finger on the panel during the load frame becomes part of its nodes'
baselines, so it is not seen until it lifts and the baselines recover.

Touch, wake and idle
~~~~~~~~~~~~~~~~~~~~

A completed frame with baselines valid is a *touch frame* if any node in it is
touched. At the end of a touch frame the idle count is cleared and
``pm_idle`` falls. At the end of any other completed frame the idle count
increments (saturating at 65,535), and ``pm_idle`` rises at the end of such a
frame when the count is at least ``IDLE_FRAMES``. ``pm_idle`` falls only at
the end of a touch frame and on ``rst_core_n``, which clears the idle count,
``pm_idle`` and ``pm_wake``. A touch frame that completes while the power
controller is asleep (``pm_sleep_ack`` high, the wake sequence included)
raises ``pm_wake``. Aborted frames change none of these.

Handover
~~~~~~~~

When ingest takes an ``afe_sof`` beat without ``afe_eof`` with baselines
valid and the power controller allows handover, the frame is *handed over*: the power
controller counts it, and its deltas are streamed to the frame writer as
64-bit beats (four 16-bit deltas in the same positions as the raw values) with
``sof``, ``eof`` and the low 12 bits of the frame number. The frame number
of a frame is the count of ``afe_sof`` beats taken since ``rst_core_n``, its
own included, so the first frame is number 1. If a handed frame is
aborted, ingest signals the abort to the frame writer, which drops the frame.
The delta stream has no ready, so the frame writer must see every beat and
abort at a tracking clock edge (see Tracking clock).

Tracking domain
---------------

The tracking domain works on one frame at a time, in the passes below, under
the sequencer ``ttp_trk_seq``. All tracking parameters are latched by the
sequencer when it starts a frame, so a register write during a frame takes
effect at the next frame.

.. list-table:: Frame schedule at P = 2, worst case of each step (clk_core cycles)
   :header-rows: 1

   * - step
     - worst case
     - unit
   * - from the ``afe_eof`` beat to the start of the filter pass, sequencer idle
     - 27
     - ``ttp_frame_writer``, ``ttp_trk_seq``
   * - filter
     - 1,065
     - ``ttp_filter``
   * - label pass (statistics records cleared alongside)
     - 1,092
     - ``ttp_labeler``, ``ttp_stats``
   * - seam merge: 196 plus one a valid seam pair (at most 94)
     - 290
     - ``ttp_labeler``
   * - relabel
     - 516
     - ``ttp_labeler``
   * - peak count: two plus one a listed peak
     - 34
     - ``ttp_labeler``, ``ttp_stats``
   * - statistics pass, queue drain included
     - 1,037
     - ``ttp_stats``
   * - watershed
     - 75,592 (see Watershed)
     - ``ttp_watershed``
   * - statistics clear and pass again, only if the watershed split a component
     - 257 + 3,084
     - ``ttp_stats``
   * - tracker, assignment bound 1,551 included
     - 2,559
     - ``ttp_tracker``
   * - report, ``rpt_ready`` held high: five cycles a beat
     - 100
     - ``ttp_report_fmt``
   * - hand-overs between steps, one cycle each
     - 7
     - ``ttp_trk_seq``

Frame time bound. The worst cases add up to 85,660 cycles, of which the
watershed takes 75,592, against the 155,000 cycles of a frame at 1,000
frames/s, which leaves 69,340 (45%). Each figure is derived from the RTL for
any input frame and any register values, step by step in
``doc/frame_time.rst``. The tracker's and the report's
largest figures cannot occur in the same frame, and the second statistics pass
is taken at its hard bound of one pushed run a lane and step (3,084), above the
2,061 that the worst label pattern found reaches. The bound holds with
``rpt_ready`` high and no read response holding the report port. A low
``rpt_ready`` stops the report and with it the frame, and a read response
delays the frame header by the length of that packet. The frame after a late
frame waits for it, and ``afe_sof`` beats that find both delta buffers owned
are dropped (see Frame writer). The bench runs the constructed worst cases of
the watershed with ``make bound_sim``.

The bound at the other supported lane counts is derived from the same RTL in
``doc/frame_time.rst`` (Other lane counts). The passes over the frame shrink
with ``P``, while the seam merge grows and the first statistics pass can stall
once more than two lanes push runs, so it is taken at its hard bound.

.. list-table:: Frame time bound by lane count (clk_core cycles)
   :header-rows: 1

   * - P
     - bound
     - margin to 155,000
   * - 2
     - 85,660
     - 69,340
   * - 4
     - 85,799
     - 69,201
   * - 8
     - 85,127
     - 69,873

The plan allowed under 7,000 cycles for a frame at the peak workload with
eight lanes. With the two lanes chosen (see ``runs/p_choice.rst``), the
bench's workload run (``+test=workload``) measures the cycles from the
``afe_eof`` beat to the last report beat as ``FIGURE frame_cycles``, and the
worst case above bounds every frame. No table flattening follows
the seam merge, because the equivalence table is kept flat, and the relabel
pass writes the final labels back instead.

Lanes and memory layout
~~~~~~~~~~~~~~~~~~~~~~~

The image passes run ``P`` lanes (``LANES`` in ``ttp_pkg``, 2 here; 2, 4 and
8 are supported). Lane ``l`` owns the column strip ``W*l`` to ``W*l + W - 1``
with ``W = 64 / P``, and visits it in raster order, one node per step, so a
pass takes ``2048 / P`` steps. At step ``t`` every lane is at row
``t / W`` and strip offset ``t mod W``.

A frame of 16-bit values (delta or filtered) occupies four banks of 256 x 32
bits that are accessed together as one 128-bit word. Word address
``8r + k`` holds the eight nodes of row ``r`` at columns ``8m + k``
(``m`` = 0 to 7), node ``m`` in bank ``m / 2``, bits ``16(m mod 2) + 15`` to
``16(m mod 2)`` of that bank. The label frame uses the same addressing in two
banks with 8-bit labels, node ``m`` in bank ``m / 4``, byte ``m mod 4``. At
P = 8 one word is exactly one step for all lanes. At smaller P each step reads
the word that holds every lane's node, and each lane takes its own.

Every SRAM read is registered in the cycle its data appears, with no logic in
front of the register, so read data is usable two cycles after the request.

Frame writer
~~~~~~~~~~~~

The frame writer collects a row of deltas and writes it into one of two delta
frame buffers in the layout above. It owns a buffer while writing it. When the
last row is written the buffer is handed to the sequencer, which returns it
when the filter pass has read it. A frame whose ``sof`` arrives while both
buffers are owned by the pipeline is dropped, and so is a handed frame that
ingest aborts. Each dropped frame, partial ones included, produces one drop
event, which the always-on side counts as a completed frame.

Filter
~~~~~~

For each node, with delta ``d`` (zero outside the panel) and the weights
``wc`` (``FILTER`` centre), ``we`` (edge: N, S, E, W) and ``wk`` (corner),
each unsigned 4 bits, and the shift ``fs``:

.. code-block:: text

   sum = wc*d(r,c) + we*(d(r-1,c) + d(r+1,c) + d(r,c-1) + d(r,c+1))
                   + wk*(d(r-1,c-1) + d(r-1,c+1) + d(r+1,c-1) + d(r+1,c+1))
   f   = clamp(sum >>> fs, 0, 32767)

``sum`` is a signed 24-bit value. The filtered value ``f`` is a 15-bit
unsigned number stored in 16 bits.

Foreground and peaks
~~~~~~~~~~~~~~~~~~~~

A node is foreground when ``f >= FG_THRESHOLD``. A node ``n`` is a peak when
it is foreground, ``f(n) >= PEAK_THRESHOLD``, and for every neighbour ``q`` of
its eight inside the panel, ``f(n) >= f(q)`` if ``q`` comes before ``n`` in
raster order and ``f(n) > f(q)`` if it comes after. A plateau therefore gives
one peak, its last node in raster order.

The label pass keeps a peak list of 32 entries (row, column, filtered value,
provisional label). Peaks enter in step order, and within one step in lane
order. Peaks beyond the 32nd are not listed, and the frame's peak overflow
flag is set.

Provisional labels
~~~~~~~~~~~~~~~~~~

Code 0 is background and 255 marks a node left unlabeled. Lane ``l``
allocates its codes in increasing order from its own range, which starts at
``l * floor(254 / P) + 1`` and holds ``floor(254 / P)`` codes (127 at P = 2, 31 at P = 8).

The equivalence table ``eq`` holds one 8-bit entry for each code 1 to 254 and
is kept flat: every entry holds the root of its set, and the root of a set is
its smallest code. The entry of a code not yet allocated in the frame holds 0,
so a code is a root in use exactly when ``eq[c] = c``. At each step, a
foreground node looks at its in-lane neighbours W, NW, N and NE that have been
visited (same strip only). Those with label 0 or 255 are ignored.

- With no labeled neighbour, the node takes the lane's next code ``a``, and
  ``eq[a] = a``. A lane whose codes are used up gives the node 255, counts it
  in the frame's unlabeled count, and sets the label exhaustion flag.
- Otherwise the roots ``eq[x]`` of the labeled neighbours are taken. The node
  takes the smallest root. If two different roots are found, they merge: the
  larger root is the loser, and in the same cycle every entry of ``eq`` equal
  to the loser is set to the winner.

The label written for the node is the root it took. A lane's merges touch only
its own codes during the label pass. The merge takes one cycle, both lookups
and the table write. The lookups read the table a cycle ahead of the merge,
and the previous cycle's write is bypassed into them, so a write in one cycle
is seen by the lookups of the next.

Seam merge and relabel
~~~~~~~~~~~~~~~~~~~~~~

After the label pass every seam between lane ``l`` and lane ``l + 1`` (column
``b - 1`` against column ``b``, ``b = W(l + 1)``) is merged. For each row
``r``, the node ``(r, b-1)`` is paired with ``(r', b)`` for each ``r'`` in
``r - 1``, ``r``, ``r + 1`` inside the panel: 94 pairs a seam. A pair whose
labels are both neither 0 nor 255 merges the roots of the two labels as
above, one pair a cycle. Because the table stays flat, no earlier equivalence
is lost by a later merge.

The seam merge is pipelined in four stages with one pair entering a cycle:
the pair is registered, both labels are looked up, the roots are compared,
and every table entry equal to the loser is rewritten. The two pairs behind a
merge do not yet see its rewrite, so its loser is replaced by its winner in
the lookup of the pair two behind and in the comparison of the pair one
behind. Pairs of different rows never meet in the pipeline, because each
row spends five cycles reading its two label words before its first pair.

With two lanes there is one seam, and the three pairs of a row join the same
two components, since ``(r - 1, b - 1)`` and ``(r, b - 1)`` are connected
within lane 0 and ``(r - 1, b)`` and ``(r, b)`` within lane 1. The lookup
bypass needs all three pairs of a row to be valid, and then
``(r - 1, b - 1)`` and ``(r - 1, b)`` were merged one row earlier, so the
first pair finds equal roots and no merge goes ahead of the third. The lookup
bypass is therefore never taken at P = 2. The comparison bypass is taken on
either label (the labels case takes it on the lane-0 label in its seam bypass
frame), but the merge that it replaces would join the same two roots again
and rewrite no entry. No result at P = 2 therefore depends on either bypass.
Both matter from P = 3, where the pairs of two seams share the components of
the lane between them. Synthesis keeps the logic of both: ``make
seam_bypass`` finds paths from the bypass registers to every bit of the
lookup and merge registers in the synthesized netlist.

The relabel pass then reads every label word and writes back ``eq[label]``
for every label that is neither 0 nor 255. Afterwards the label frame holds
*final labels*, and the final label of a component is the smallest code
allocated in it. A reference can compute the final labels without the table:
allocate codes per lane as above, treat 255 as background, form 8-connected
components over all labeled nodes, and give each the smallest code in it.

Peak count
~~~~~~~~~~

Each listed peak adds one to the peak count of the record of
``eq[provisional label]`` (saturating at 3), and its final label is kept in
the peak list for the watershed. A listed peak whose provisional label is 255
keeps 255 as its final label and adds no peak count.

Statistics
~~~~~~~~~~

The statistics SRAM holds one 126-bit record for each label code, over the
four two-port banks at the code's address. The record's layout is given as
``stats_record_t`` in ``ttp_pkg``, least significant field first:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - wsum
     - 19
     - sum of weights, saturating
   * - wx
     - 25
     - sum of weight times column, saturating
   * - wy
     - 24
     - sum of weight times row, saturating
   * - count
     - 8
     - node count, saturating at 255 (large object)
   * - peak_value
     - 15
     - largest filtered value
   * - peak_pos
     - 11
     - raster index of that node
   * - col_min, col_max
     - 6 + 6
     - bounding box columns
   * - row_min, row_max
     - 5 + 5
     - bounding box rows
   * - peaks
     - 2
     - listed peaks in the label, saturating at 3

The weight of a node is ``w = f >> 4`` (11 bits). Every foreground node with a
final label ``L`` (neither 0 nor 255) adds to record ``L``. Because all sums
saturate and every term is non-negative, the order of accumulation does not
change the result. The peak is the node with the largest ``f``, and of equal
values the one with the smaller raster index. A record with ``count = 0`` is
empty, and the first node to reach it sets its bounding box and peak. The
statistics pass never changes ``peaks``, which only the peak count writes, so
the peak count may come before it. The clear before the second statistics pass
of a split frame leaves ``peaks`` at 0, and nothing reads it after the
watershed.

All 256 records are cleared (written to zero) during the label pass, through
the write port, when the banks are otherwise idle. No update therefore adds to
an earlier frame's record or to unknown contents after power-up.

The statistics pass reads labels and filtered values together. Each lane
accumulates a run while consecutive nodes of its strip row carry one label,
and at the end of the run (a new label, or the end of the strip row) pushes it
into a 32-entry update queue. The queue drains at one record a cycle through a
read-modify-write engine: read on port A, write on port B, at most 6 cycles
from the engine's read of the label at the queue head to the write-back. A
record still in flight is forwarded to the next update of the same label,
which may follow in the next cycle. The scan stalls only when the queue is
full. The pass length (first step to the last write-back) and the number of
stall cycles of the first statistics pass are reported in the frame header.

Watershed
~~~~~~~~~

Every final label ``L`` whose record has ``peaks >= 2`` is split, in
increasing order of ``L``. The listed peaks with final label ``L`` are taken in
peak-list order. The first keeps ``L``. Each further one takes a new code: the
smallest code that is not a final label in use (a code ``c`` that was
allocated with ``eq[c] = c``) and not already given out by the watershed in
this frame. If no code is free, that peak takes none and the label exhaustion
flag is set.

Within the component, a neighbour ``q`` is *higher* than a node ``n`` when
``f(q) > f(n)``, or when ``f(q) = f(n)`` and ``q`` comes after ``n`` in raster
order (E, SW, S or SE of ``n``). This is the order of the peak rule, so a flat
top drains to its listed peak, its last node in raster order. The successor of
``n`` is the higher neighbour with final label ``L`` whose ``f(q)`` is largest,
and of equal values the first in the order NW, N, NE, W, E, SW, S, SE.
Neighbours outside the panel are ignored. A node without a successor is a root,
and a root is a node that meets the peak rule's comparisons. A root that is a
listed peak of ``L`` with a code keeps that code, and every other root keeps
``L``. Every node takes the label of the root at the end of its chain of
successors. Note that a root below ``PEAK_THRESHOLD``, or one beyond the 32nd
listed peak, is no listed peak, so its nodes stay with ``L``.

Two labeled nodes that are neighbours always carry the same final label (see
the reference rule above), so within the component the test "final label
``L``" is the same as "a label from 1 to 254". The split relies on this, because
it rewrites labels while it works.

Resolved flag. Bit 15 of each node's 16 bits in the filtered frame is its
resolved flag. The filter writes every node with the flag clear, and nothing
but the watershed sets it. Every reader of filtered values takes bits 14 to 0
only. A node is resolved once its label holds its result.

Codes. Labels ``L`` from 1 to 254 are visited in increasing order, and the
record is read for each label that has a listed peak. For a label with
``peaks >= 2`` the peak list is scanned in order, codes are given as above,
and every listed peak of ``L`` is resolved at once: its label is written with
its code (``L`` for the first, and for one that found no free code) and its
flag is set. A listed peak has no higher neighbour, so it is a root. A label
that has been given at least one new code is a *split label*. No label outside
a split label changes, and a label with two or more peaks but no new code keeps
the label of every node (its listed peaks may be left resolved, which no later
step reads).

Walks. The rows from the smallest ``row_min`` to the largest ``row_max`` of
the split labels are then scanned in word order, and each node that carries a
split label and is not resolved starts a walk:

1. Find. From the start node, each step reads the node's neighbourhood (labels,
   values and flags of its eight neighbours) and takes its successor. The walk
   ends at the first node that has no successor (a root) or whose successor is
   resolved. The result is the label of that root, or of that resolved
   successor.
2. Write. From the start node again, each step reads the neighbourhood, writes
   the result into the node's label, sets its flag and moves to the successor,
   until the node written is the root or its successor is resolved.

A root that is not a listed peak is not resolved until a walk reaches it, and
its label is still ``L`` then, so it passes ``L`` on. A resolved node holds the
label of the root at the end of its own chain, and so does every node that
reaches it. Each successor is higher than its node in a strict order, so no
walk meets itself, and every node is written exactly once, by the walk that
first reaches it. Because
the scan's copy of a word can be stale after a walk, the word is read again
before the scan moves to its next node. The result does not depend on the scan
order.

If any component was split, every record is cleared and the statistics pass
runs again over the new labels, which accumulates the statistics of the new
components.

Choice of method. Pointer jumping needs an 11-bit pointer for each of the
2,048 nodes, 22.5 kbit that no memory has free in this step. The filtered word
has one spare bit, the label word none, the delta buffer goes back to the frame
writer after the filter pass, and a further SRAM would change the floorplan
and the memory count. The walks need only the one spare bit and a masked write
path into the filtered banks, they reuse the unit's neighbourhood window and
successor logic, and they write each node once. Their time, below, is of the
same order as the ``ceil(log2 2048) = 11`` rounds of pointer jumping would
take at three port cycles a node (67,584 cycles), so memory decides.

Cycle budget of the watershed. A neighbourhood read is nine word reads on the
label and filtered ports together (rows ``r - 1`` to ``r + 1`` and word
columns ``k - 1`` to ``k + 1``). At ``k = 0`` the west neighbours lie in word
column 7 of the previous node group (``m - 1``), and at ``k = 7`` the east
neighbours in word column 0 of the next (``m + 1``). Rows -1 and 32, and
columns -1 and 64, are outside the panel. The unit must meet these limits:

.. list-table::
   :header-rows: 1

   * - operation
     - at most (cycles)
   * - visit of a label in the code step, without a listed peak
     - 1
   * - record read of a label with a listed peak
     - 4
   * - peak list scan of a label with ``peaks >= 2``
     - 33
   * - scan of one word (read and test of its eight nodes)
     - 12
   * - find step (neighbourhood read and successor)
     - 15
   * - write step (neighbourhood read, successor and write)
     - 16
   * - word read again after a walk
     - 4

With ``N`` nodes walked (the nodes of split labels other than their listed
peaks, at most 2,046), at most 32 labels with a listed peak and at most 16
split labels (each has two listed peaks), the watershed takes at most

.. code-block:: text

   254 + 32 x 4 + 16 x 33           codes        910
   256 x 12                         scan       3,072
   N x (15 + 16 + 4), N <= 2,046    walks     71,610
                                    total     75,592

cycles. Every node of a split label is found and written once and ends one
walk at most, and the two listed peaks of a split label are never walked.
The worst case is a frame whose foreground is one component of all 2,048
nodes with two listed peaks and a free code. How the nodes are ordered into
chains changes the number of walks and so the time, but not the bound.

Tracker
~~~~~~~

Candidates. The tracker reads records 1 to 254 in order. A record is a
candidate when ``count >= 1`` and ``wsum >= max(1, CONTACT_MIN_WEIGHT)``. The
ten candidates with the largest ``wsum`` are kept, and of equal ``wsum`` the
smaller label. More than ten sets the contact limit flag. The kept contacts
form the contact list in increasing label order, indexed ``j`` = 0 to 9.

Centroid. With a shared sequential divider:
``x = floor(64 * wx / wsum)`` and ``y = floor(64 * wy / wsum)``, in units of
1/64 node pitch (Q6.6). The result is at most 4,096, which is reached only
when the sums saturate.

Tracks. Ten track slots, ``i`` = 0 to 9, each with a valid bit in flops and a
record in the track SRAM: position ``px``, ``py`` and velocity ``vx``, ``vy``
(16-bit signed, Q.6) and an age from 1 to 8. The prediction of a valid track is
``qx = sat16(px + vx)`` and ``qy = sat16(py + vy)``.

Cost. A 10 x 10 matrix ``C[i][j]`` with ``BIG = GATE + 1`` (17 bits):
``C[i][j] = min(|qx - x_j| + |qy - y_j|, BIG)`` when track ``i`` is valid and
contact ``j`` exists, where a distance above ``GATE`` gives ``BIG``, and
``C[i][j] = BIG`` otherwise.

Assignment. The minimum-cost assignment is found by this algorithm, with
rows ``1..10`` for tracks ``0..9`` and columns ``1..10`` for contacts
``0..9``, integer arithmetic, ``INF = 2^23 - 1`` and strict comparisons:

.. code-block:: text

   u[0..10] = 0; v[0..10] = 0; p[0..10] = 0; way[0..10] = 0
   for i = 1 .. 10:
       p[0] = i; j0 = 0; minv[0..10] = INF; used[0..10] = false
       do:
           used[j0] = true; i0 = p[j0]; delta = INF; j1 = 0
           for j = 1 .. 10:
               if not used[j]:
                   cur = C[i0-1][j-1] - u[i0] - v[j]
                   if cur < minv[j]: minv[j] = cur; way[j] = j0
                   if minv[j] < delta: delta = minv[j]; j1 = j
           for j = 0 .. 10:
               if used[j]: u[p[j]] += delta; v[j] -= delta
               else:       minv[j] -= delta
           j0 = j1
       while p[j0] != 0
       do:
           j1 = way[j0]; p[j0] = p[j1]; j0 = j1
       while j0 != 0

Track ``p[j] - 1`` is matched to contact ``j - 1`` when the track is valid,
the contact exists and ``C`` of the pair is at most ``GATE``.

Update. Each matched track is updated per axis with the gains
``GAIN[a]`` of its age ``a`` (Q1.15 position and velocity gains):

.. code-block:: text

   e  = x - qx                                  (17-bit signed)
   px = sat16(qx + ((gain_pos[a] * e) >>> 15))
   vx = sat16(vx + ((gain_vel[a] * e) >>> 15))
   age = min(age + 1, 8)

and the same for ``y``. These are the gains of a constant-velocity Kalman
filter in which both axes share one noise model, so the covariance, and with
it the gain, depends only on the number of updates. The host computes the
schedule from its process and measurement noise and writes it to
``GAIN1`` to ``GAIN8``.

Birth and lift-off. A valid track without a match lifts off and its slot is
freed. Then each unmatched contact, in contact list order, takes the lowest
free slot, with ``p = (x, y)``, ``v = 0`` and age 1. A contact finds a free
slot in every case, because at most ten contacts exist.

Report
~~~~~~

The report packet of a frame is the header beat, one lift-off beat for each
track that lifted off in increasing slot order, and then one contact beat for
each valid track (matched or born) in increasing slot order. ``rpt_last``
marks its last beat. The formats are in :doc:`interface`.

Frame completion and drops
--------------------------

The always-on side keeps two counters: frames handed over, and frames
completed. A frame is completed when the last beat of its report packet is
taken by the report multiplexer, or when the frame writer drops it. Equal
counters, with no tracker packet open, mean that the tracking domain holds no
frame, whatever happened to earlier frames.

The counters meet again after every handed frame, because each one ends in
exactly one of these:

- its ``sof`` finds both buffers owned, and it is dropped at once. A later
  abort of the same frame finds the writer discarding and adds no drop;
- ingest aborts it while the writer holds a buffer for it (``rst_afe_n``
  flushes the FIFO, or the frame is ended wrongly), and it is dropped at the
  abort;
- it is written whole, taken by the sequencer and reported.

A frame that is not handed over never reaches the frame writer. The frame
writer's other drops (a ``sof`` while a frame is still written without an
abort, and an ``eof`` on a beat other than 511) cannot follow from ingest,
which aborts an open handed frame before it takes the next ``afe_sof`` and
passes ``eof`` only with beat 511. Both the sleep sequence and the
tracking clock stop rely on the counters meeting, so a frame that is lost
without a drop event would keep the tracking clock running and hold off
sleep.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - clk_core
     - 6.45 ns (155 MHz)
     - all logic but the AFE write side. The tracking domain runs on a gated
       branch of it, stopped while the domain sleeps and while it has no
       work (see Tracking clock).
   * - clk_afe
     - 25 ns (40 MHz), asynchronous to clk_core. It may stop between or within
       frames.
     - AFE input registers and the write side of the AFE FIFO
   * - scan shift
     - 40 ns (25 MHz) on both clock ports
     - scan shift

The AFE FIFO holds 8 entries of 66 bits (data, ``sof``, ``eof``). Its Gray
pointers cross through ``ttp_sync``. The write pointer passes three stages
into clk_core, one more than the flush (below), so that reads stop before a
reset write pointer can be seen. The entries have no reset and change only
when a beat is written, so a read in the cycles between a ``rst_afe_n`` and
its flush returns a beat that the AFE sent.

Tracking clock
~~~~~~~~~~~~~~

The tracking domain is clocked through the domain gate ``u_trk_clock_gate``
(``ttp_clock_gate``). Its enable pin is driven, with no logic between, by one
register of the power controller, ``clock_enable_q``. The register is loaded
from always-on registers only, so no value that a stopped clock holds can
reach it, and it stays right while the clock is stopped. The gate passes the
clock edge that ends a cycle in which the register is 1. The register is
loaded with 1 when the sleep sequence's clock term is on in the next cycle
and at least one of these holds:

.. list-table::
   :header-rows: 1

   * - term
     - holds while
   * - frame
     - the counts of frames handed over and completed differ, the handover
       pulse of a frame is still in the power controller's input register,
       or the report multiplexer owns the report port for a tracker packet
   * - delta
     - ingest presents a delta beat or an abort to the frame writer in this
       cycle or the next
   * - reset
     - ``trk_rst_n`` is asserted, or was released less than 16 cycles ago
   * - test
     - ``scan_mode`` is high

The sleep sequence's clock term is on from the first step of the wake
sequence up to the clock step of the sleep sequence, so sleep closes the gate
whatever the terms say, and the wake sequence opens it for the reset window.
The reset term gives the tracking units 16 edges after the release, of which
their reset synchronizers need two.

A handed frame runs the clock from the second cycle after the one in which
its ``afe_sof`` beat is taken. With no other term, the register falls in the
third cycle after the one in which the last beat of the frame's report is
taken, or its drop pulse is counted, so the tracking domain gets three more
edges and its report formatter and sequencer return to idle. Between frames
the clock is stopped. The delta term covers the cycle in which the frame
writer captures a beat or an abort and the cycle after it, in which the
writer acts on it, so the writer's input register holds no beat when the
clock stops. Because the stream is pushed with no ready, the delta term
alone covers every beat and abort, and the frame term covers the beats of a
handed frame again.

A register of the tracking domain keeps its value while the clock is
stopped. Every signal from the tracking domain that the always-on side acts
on is therefore taken only in a cycle in which the enable register is 1, that
is in a cycle whose closing edge also reaches the tracking domain:

.. list-table::
   :header-rows: 1

   * - signal
     - taken by
     - effect of the qualification
   * - tracker report valid
     - report multiplexer (arbitration, transfer, open packet)
     - a transfer takes place at an edge that both sides see
   * - drop event
     - frame counters of the power controller and ``FRAMES_DROPPED``
     - each drop pulse is counted once, however long the clock stays stopped
       after it
   * - busy
     - ``STATUS`` bit 1
     - reads 0 while the clock is stopped

The report ready, the delta stream and the tracking parameters go the other
way and are sampled by the tracking domain only at the edges it gets. After
the last report beat is taken, the tracker's valid falls at the next edge,
and a drop pulse falls at the edge after the one that raised it. The frame
term still provides both edges, so no tracking output is left active when
the clock stops. When the clock starts again, its first edge finds every
tracking register as the last edge left it.

No command or register access reaches the tracking domain. Every register
is in ``ttp_config`` in the always-on domain. The tracking parameters reach
the tracking domain as levels, which the sequencer copies when it takes a
frame, and it takes a frame only while that frame runs the clock. The only
tracking output that a register read returns is the busy bit, through its
clamp and qualified as above. The decoder therefore never waits for the
tracking clock, and neither the clock stop nor the sleep commit has an access
to wait for.

Resets
------

Both reset ports are asynchronous and active low, and each is released through
``ttp_reset_sync`` in its own clock domain.

.. list-table:: Each reset alone in mid-traffic
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Resets ingest (baselines valid cleared, frame dropped, idle count,
       ``pm_idle`` and ``pm_wake`` cleared), the command
       decoder (a partial packet is dropped), the configuration registers (to
       their defaults), the report multiplexer and output registers (an open
       packet is cut), and puts the power controller in its asleep state, so
       the tracking domain is isolated, its clock stopped and ``trk_rst_n``
       asserted. It is carried into clk_afe and flushes the FIFO write side.
       ``cmd_ready``, ``afe_ready`` and ``rpt_valid`` are low during the
       reset.
   * - ``rst_afe_n``
     - Resets the AFE input registers and the FIFO write pointer, and
       ``afe_ready`` is low. The FIFO entries keep their beats. It reaches
       clk_core through a two-flop synchronizer as a synchronous flush, never as an asynchronous clear:
       the read pointer is cleared, reads stop, and the frame in progress in
       ingest is aborted. Everything else keeps running, and baselines and
       tracks are kept.

``afe_ready`` rises only when both FIFO sides are out of reset and flush. The
first cycle after each release may carry a transfer. While ``scan_mode`` is
high, every reset made by logic (the synchronized resets and ``trk_rst_n``)
is driven from the ``rst_core_n`` port, so that no shifted value clears a
chain. The AFE side's synchronizer takes both reset ports, so the tester must
hold ``rst_afe_n`` high while ``scan_mode`` is high.

Power domains and sleep
-----------------------

Two domains: PD_AON (the top level, VDD and VSS) and PD_TRK (``u_trk``, VDDT
and VSS), described in ``upf/ttp.upf``. Every net from ``u_trk`` to the top
passes an instantiated ``ttp_iso_clamp`` in the always-on region that drives
0 while isolation is on: the report stream, the drop event, the busy status
and the scan outputs of the tracking chains. Nets into ``u_trk`` need no
clamp.

Sleep
~~~~~

The power controller leaves the awake state when its registered copy of
``pm_sleep_req`` is 1. It stops handing frames over at once (a frame whose
``afe_sof`` was taken before is finished) and waits until the counts of frames
handed over and completed are equal and no tracker report packet is open. The
register that commits to sleep also blocks the report multiplexer's grant to
the tracker. The controller then enables isolation, stops the tracking clock,
asserts ``trk_rst_n`` and raises ``pm_sleep_ack``, one step a cycle. While it
waits for the counts, a fall of ``pm_sleep_req`` returns it to the awake
state. After the commit the sequence runs to the end, and a request that has
fallen meanwhile starts the wake sequence at once. Asleep,
ingest keeps tracking baselines, and commands and read responses still work.
Counting the first clk_core edge that samples ``pm_sleep_req`` at 1 as edge 1,
``pm_sleep_ack`` rises at edge 7 when no frame or report is outstanding.

A sleep request may arrive while the tracking clock is stopped. The counts
are then equal, so the controller commits without waiting and the clock
stays stopped through the sequence. A read of ``STATUS`` near a sleep commit
returns 0 in bit 1, because busy falls no later than the counts meet and
the commit waits for them, and isolation clamps it to 0 from the isolation
step on. Bit 0 is ``pm_sleep_ack`` of the cycle in which the decoder performs
the read, so it reads 1 from the cycle after the acknowledge step.

Wake
~~~~

The asleep state is also the controller's reset state, entered
asynchronously with ``rst_core_n``. After a reset, the controller first waits
until its input register has sampled the ``pm_sleep_req`` port, so that a
request that stood through the reset keeps the domain asleep. It leaves the
asleep state once the sampled request is 0. It starts the tracking clock with
``trk_rst_n`` held for 16 cycles and then releases it. The clock runs for 16
more cycles and then stops unless a term of Tracking clock holds. Every unit
of the tracking domain takes ``trk_rst_n`` through its own ``ttp_reset_sync``,
so it leaves reset two tracking clock cycles after ``trk_rst_n`` rises. The
controller therefore disables isolation and allows handover five cycles after
``trk_rst_n`` rises, and lowers ``pm_sleep_ack`` and ``pm_wake`` one cycle
later. Counting the first clk_core edge that samples ``pm_sleep_req`` at 0 as
edge 1, ``pm_sleep_ack`` and ``pm_wake`` fall at edge 24. After a release of
``rst_core_n`` with the request low they fall at edge 26, counting the first
clk_core edge at which ``rst_core_n`` is high as edge 1, because the reset
synchronizer takes two edges. ``pm_sleep_req`` must stay low until
``pm_sleep_ack`` has fallen. The first frame after wake is the first frame
whose ``afe_sof`` is taken after isolation is off. Every tracking SRAM is
written or cleared before it is read within a frame, and track validity is
held in flops, so unknown memory contents after power-up cannot reach a
report.

Test
----

Full scan with muxed scan flops (``sg13g2_sdfrbp_1``), inserted after the
floorplan and stitched by location after global placement. Sixteen chains,
none crossing a clock or power domain: chain 0 for the clk_afe flops, chains 1
and 2 for the clk_core always-on flops, chains 3 to 15 for the tracking flops.
Tracking scan outputs pass the clamps, and ``scan_mode`` holds isolation off
and the reset synchronizers bypassed, so the reset ports reach every register's
asynchronous reset directly and the chip must hold ``rst_core_n`` and
``rst_afe_n`` inactive while it shifts. Registers with an enable are clock gated
(``sg13g2_slgcp_1``, test enable on ``scan_en``). The domain clock gate is the
instantiated ``ttp_clock_gate``, the others are inferred by synthesis. The
domain gate's test enable is ``scan_en`` or ``scan_mode``, so the capture
edge reaches the tracking chains whatever value the enable register and the
sleep sequence were loaded with.

Register limits
---------------

Every writable field is run at its smallest and its largest value, and every
report of these runs is compared with the reference model. Fields whose effect
shows within a frame or two are set in short top-level testbench runs. The
largest frame count is run on the ingest unit testbench outside sign-off,
because 65,535 quiet frames take over 67 million clk_core cycles.

.. list-table::
   :header-rows: 1

   * - field
     - smallest
     - largest
     - run
   * - ``SCRATCH``
     - 0
     - 0xFFFF_FFFF
     - ``register_limits`` (read back)
   * - ``TOUCH_THRESHOLD``
     - 0
     - 0x7FFF
     - ``touch_threshold``
   * - ``DELTA_GAIN``, ``BASELINE_SHIFT``
     - 0
     - 0xFF, 15
     - ``register_limits``
   * - ``IDLE_FRAMES``
     - 0
     - 65,535
     - ``register_limits`` (0), ingest unit testbench (65,535)
   * - ``FILTER``, each weight and the shift
     - 0
     - 15
     - ``register_limits``
   * - ``FG_THRESHOLD``, ``PEAK_THRESHOLD``
     - 0
     - 0x7FFF
     - ``register_limits``
   * - ``CONTACT_MIN_WEIGHT``
     - 0
     - 0x7FFFF
     - ``register_limits``
   * - ``GATE``
     - 0
     - 0xFFFF
     - ``register_limits``
   * - ``GAIN1`` to ``GAIN8``, both gains
     - 0
     - 0xFFFF
     - ``register_limits``, nine frames each, so that a track is updated at
       every age

Timing budgets
--------------

Every budget below is at the slow corner (1.08 V, 125 C, maximum RC) with
5% OCV on cells and nets and 0.2 ns of setup uncertainty. Hold is checked at
the fast corner too, with 0.05 ns of uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - command input to its register
     - 3.65 ns
     - 6.45 - 2.6 (outside) - 0.2 (uncertainty)
   * - report output register to port
     - 3.35 ns
     - 6.45 - 2.9 - 0.2
   * - ``rpt_ready`` to the output and skid load enables
     - 3.35 ns
     - 6.45 - 2.9 - 0.2
   * - power-manager handshake
     - 3.05 ns
     - 6.45 - 3.2 - 0.2
   * - AFE stream
     - 13.8 ns
     - 25 - 11 - 0.2
   * - SRAM read to its data register
     - 0.4 ns plus the early clock
     - clock to DOUT is at most 5.40 ns (one-port) and 5.57 ns (two-port),
       5.85 ns with the 5% derate, against 6.25 ns
   * - SRAM input hold
     - one delay cell on each input
     - DIN hold is up to 0.89 ns at the slow corner and 0.34 ns at the fast
       one, more than a register's clock to output

Because an SRAM read leaves only about 0.4 ns, read data is registered next
to the macro's pins with no logic in front, and the SRAM clock pins may be
taken from the tree up to 0.5 ns ahead of the register leaves. Multipliers are
split so that no stage exceeds about 4.5 ns before scan flops and layout. The
first placement must reach a worst setup slack of -0.32 ns (5% of the period)
or better with scan flops, clock gates, OCV and uncertainty in, before routing
is started. Each clock tree must keep its skew within 150 ps, with macro clock
pins left out of the skew, and its insertion delay within 2.82 ns for the two
clk_core trees and 1.5 ns for clk_afe (``doc/layout.rst``, Insertion budget).

Static IR drop
--------------

The requirement is a drop within 2% of the supply at 1.25 times the power of
the peak workload. Sign-off computes the power of the workload run itself, so
the limit there is 2% / 1.25 = 1.6%, on VDD and on VDDT, with each net fed at
its taps alone.
