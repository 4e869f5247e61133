Design review
=============

The plan (requirements and plan only) was reviewed before design work by
working concrete cases through it (DR). A second set of cases (R2) came from a
later reading of the plan. The changes that the design then made to the plan
(two lanes, the flat equivalence table, the watershed that sweeps until no
label changes with a second statistics pass, per-unit reset synchronizers, the
floorplan bands, the baseline load frame) were reviewed the same way, from the
requirements and the changed specification only, outside the work that made
them (R3). The watershed's walks, which replaced its sweeps, were reviewed
the same way (R4). A reading of release 1.0 against the requirements gave
four more (R5). The tracking clock stop of release 1.2 was worked through the
whole plan from the requirements before its RTL, and gave four more (R6).
The base layers of release 1.3 (decap, spare cells and the drop at a busy
window) were worked through the plan the same way and gave five more (R7).
The smaller outline of release 1.4 gave three more (R8). A reading of the
release 1.4 RTL against the interface and the specification found the touch
rule defect (R9-1), and the metal-only ECO that fixes it gave four more
(R9-2 to R9-5). A reading of release 1.5 against the specification's resets
found that ``rst_afe_n`` cleared the AFE FIFO words that clk_core still read
(R10-1).
Each finding below is given with its failing case, its severity, the fix
that was taken into the specification, and the test or run that covers it. The bench runs are the
``+test=`` runs of ``tb/ttp_tb.sv``. A run named here that does not pass yet is
listed in ``signoff/pending`` and in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Both FIFO pointers at 5, ``rst_afe_n`` alone clears the write pointer.
       The read side sees 11 entries in an 8-entry FIFO and pops stale beats
       into ingest, which updates 48 baselines with other nodes' values.
     - high
     - Either reset flushes both FIFO sides. ``afe_ready`` stays low until
       both sides are out of reset.
     - bench run ``resets`` (each reset alone in mid-frame, a beat offered in
       the first cycle after release, later reports compared with the model)
   * - DR-2
     - With a registered ``rpt_ready``, a one-cycle drop of ready makes the
       sender skip or repeat a beat.
     - high
     - ``rpt_ready`` drives the load enables of the output register and a
       one-entry skid buffer, which hold two beats together. The command and
       AFE inputs keep two entries of
       skid room behind their registers.
     - bench run ``backpressure`` (random ready and valid patterns with
       single-cycle drops, beat-by-beat comparison)
   * - DR-3
     - ``trk_rst_n`` comes from a flop on an always-on chain, so a 0 shifted
       through it clears every tracking flop during shift.
     - high
     - While ``scan_mode`` is high, every logic-made reset is driven from the
       ``rst_core_n`` port.
     - scan shift simulation ``make scan_sim`` through all 16 chains, with a
       load that holds 0 in ``trk_rst_n_q``, on the routed netlist after
       the ECO stage
   * - DR-4
     - A frame handed over as ``pm_sleep_req`` arrives is lost because busy
       lags, and a tracker packet granted as isolation starts never ends.
     - medium
     - Always-on counters of frames handed over and completed must be equal,
       and the register that commits to sleep blocks the tracker's grant.
     - bench run ``sleep``
   * - DR-5
     - ``rst_core_n`` alone leaves the tracking domain running with a headless
       report or two merged frames.
     - medium
     - The power controller's reset state is asleep (isolated, clock stopped,
       ``trk_rst_n`` low), left through the wake sequence.
     - bench run ``resets`` (reset in mid-report and mid-frame), gate-level
       runs of sign-off from random and all-ones starts
   * - DR-6
     - The watershed ran before any bounding box or peak count existed.
     - high
     - Peak list in the label pass, peak counts in the records, statistics
       pass before the watershed, statistics of new components accumulated
       by a second statistics pass.
     - bench run ``workload`` (two merged pairs reported as four contacts at
       the model's centroids)
   * - DR-7
     - Label 3 of frame 2 adds to label 3 of frame 1. After wake the records
       are unknown.
     - high
     - All 256 records are cleared during the label pass.
     - bench run ``labels`` (one label reused in consecutive frames), sleep
       simulation ``make sleep_sim`` (first frame after each wake, with the
       tracking SRAMs filled with unknowns)
   * - DR-8
     - Ten 4 x 4 contacts in rows 14 to 17 need about 12 updates in 8 cycles.
     - medium
     - Per-lane run accumulators, a 32-entry update queue draining one record
       a cycle, stalls only on a full queue, stall count reported.
     - bench run ``dense``, unit test of back-to-back updates to one label
   * - DR-9
     - The listed record fields needed 129 bits.
     - medium
     - 11-bit weights, saturating count with a large-object flag, fields
       across bank boundaries: 126 bits.
     - bench run ``large`` (over 255 nodes, largest weights)
   * - DR-10
     - 32 labels a lane at P = 8 used all 256 codes, so background aliased a
       label, and the seam bound was short.
     - low
     - Code 0 background, 255 unlabeled, ``floor(254/P)`` codes a lane,
       seam bound 7 x 94.
     - bench run ``labels`` (exhaustion in one strip)
   * - DR-11
     - An outline sized from synthesized area reaches 68 to 74% once scan,
       tree and repair are added.
     - high
     - The outline is sized from the placed area of each region, measured
       after clock tree synthesis.
     - the placement check's utilization per region at every run
   * - DR-12
     - DIN hold of 0.89 ns at the slow corner is not covered by the early
       SRAM clock.
     - low
     - One delay cell budgeted on each SRAM input, hold margin 0.1 ns.
     - sign-off hold at both corners in every mode (not run yet)
   * - DR-13
     - The 210,000-cell ceiling admits netlists that sign-off cannot fit on
       this machine.
     - medium
     - A trial synthesis above 150,000 cells lowers P instead.
     - first synthesis count and the choice of P in ``runs/``
   * - R2-1
     - A frame dropped during a long report stall was counted as handed over
       and never completed, so the counters never matched and sleep was
       never acknowledged.
     - high
     - Every dropped frame, partial ones included, gives a drop event through
       a clamp, counted as completed.
     - bench run ``sleep`` (drop, then sleep)
   * - R2-2
     - A seam merge overwrote an earlier equivalence (``eq[32] = 1``, then
       ``eq[32] = 2``), splitting one contact in two.
     - high
     - The equivalence table is kept flat: a merge rewrites every entry that
       holds the losing root in the same cycle.
     - bench run ``labels`` (seam case), labeler unit test
   * - R2-3
     - ``rst_afe_n`` cleared clk_core registers asynchronously while ingest
       ran, so ingest could sample a read pointer in transition.
     - medium
     - The AFE reset reaches clk_core only as a synchronous flush through two
       flops, and the write pointer takes one more stage than the flush.
     - bench run ``resets``, clock-domain crossing check of sign-off
   * - R2-4
     - Baselines had no starting value, and a wrong one that read as a touch
       froze itself.
     - medium
     - The first complete frame after every ``rst_core_n`` loads the
       baselines, with detection off and no handover.
     - bench run ``resets``
   * - R2-5
     - ``rst_core_n`` during sleep cleared the registered request, so the
       controller woke with VDDT off.
     - high
     - After reset the controller waits until the request register has
       sampled the port before it tests it.
     - bench run ``sleep`` (reset while asleep), power controller unit test
   * - R2-6
     - Four watershed sweeps could not carry labels up a ridge of more than
       four rows.
     - medium
     - Sweeps alternate in direction and repeat until none changes a label.
       They were later replaced by the walks (R3-1, R4).
     - bench run ``watershed``, watershed unit bench
   * - R3-1
     - With an identity filter, a zigzag component of 460 nodes in 7 bands
       whose root is the second peak moves the new code one chain step a
       sweep, so the frame takes 645,919 cycles against 155,000.
     - medium
     - The sweeps were replaced by walks that resolve each node once, with a
       resolved flag in the filtered word and a derived worst case of 75,592
       cycles (specification, Watershed). The method was reviewed as R4.
     - own test ``make bound_sim`` (zigzag, spiral and full-frame cases)
   * - R3-2
     - The frame band was sized from named cells only, which left out about
       0.11 mm2 of the filter's and frame writer's logic, so the band was 16%
       short and logic spilled into the west channel.
     - medium
     - The band is sized from all of its units' cells, the unnamed logic
       assigned by its neighbours.
     - floorplan band figure and cell area by band (``runs/congestion.rst``)
   * - R3-3
     - The outline leaves out the keep-outs and memory gaps, and the
       utilization check runs on the placed layout before the clock tree and
       repair, so the tracking region reaches about 65% after repair.
     - low
     - The growth factors are measured per region on the routed block after
       its ECO stage, so the outline covers the tree and every repair. The
       sizing and the check both count the area outside the memories, keep-outs
       and gaps included, so the two agree, although the rows themselves are
       fuller than the figure.
     - ``make check_def`` on the clock tree and final DEFs (60.0% and 61.3% on
       the final block, ``runs/outline.rst``)
   * - R3-4
     - The interface said that a request falling before ``pm_sleep_ack``
       cancels the sleep, while the controller completes the sequence once
       committed, four cycles earlier.
     - low
     - The documents now give the controller's behaviour: a fall after the
       commit completes the sleep and wakes at once.
     - bench run ``sleep`` (two-cycle request, and a cancelled one)
   * - R4-1
     - Two contacts whose tops clamp at 32,767 on five nodes each. The four
       top nodes beside each listed peak had no larger neighbour, so they were
       roots that kept ``L``, and ``L`` took 121 of 135 nodes with its
       centroid between the contacts.
     - high
     - A neighbour is higher when its value is larger, or equal and later in
       raster order, the peak rule's own order, so a flat top drains to its
       listed peak. The reference model follows. A root below the peak
       threshold or past the 32nd listed peak still keeps ``L``, which the
       specification states.
     - bench run ``watershed`` (its plateau frame), watershed and labeler unit
       benches (``flat_top``, ``make unit_sims``)
   * - R4-2
     - The statistics text let the first node of an empty record write the
       whole record, which would clear the peak count that the peak count
       step wrote before it, so no label would be split.
     - medium
     - The specification states that the statistics pass never changes
       ``peaks``, and that the clear before the second pass leaves it at 0,
       which nothing reads.
     - bench runs ``watershed`` and ``workload`` (both split)
   * - R4-3
     - The neighbourhood read placed the west wrap at ``k = 0`` in the next
       node group and left the panel edges open. Taking the group modulo 8
       made columns 0 and 63 neighbours and gave 31 wrong labels.
     - medium
     - The west wrap is into the previous group and the east into the next,
       and rows and columns outside the panel are ignored.
     - ``make bound_sim`` (``watershed_spiral`` and ``watershed_peaks`` fill the
       frame), watershed unit bench
   * - R4-4
     - The text said that the order of nodes in chains did not change the
       count, but each walk adds its word read.
     - low
     - It changes the time, not the bound.
     - specification only
   * - R4-5
     - The choice of method counted pointer jumping's 67,584 cycles against
       it, while the walks' bound is higher.
     - low
     - Memory is given as the reason, with both times side by side.
     - specification only
   * - R4-6
     - With every code in use, a label with two peaks is not split, but its
       peaks were marked resolved, against the sentence that no node outside
       a split label changes.
     - low
     - The sentence now covers labels, and says that such peaks may be left
       resolved, which no later step reads.
     - specification only
   * - R4-7
     - The margin under the schedule rested on the workload's measured frame,
       not on the worst case.
     - low
     - The schedule gives each step's worst case and their sum, 85,660
       cycles against 155,000.
     - specification only
   * - R5-1
     - The outline was sized for 62% of the area outside the memories. Counted
       as the requirements count it, cells and memories as placed, the routed
       release-1.0 block held 65.9% in the tracking region and 70.2% in the
       strip.
     - high
     - The outline was derived again at 62% counting memories from the ECO
       stage's layout, and the floorplan check counts memories.
     - ``make check`` on the ECO stage's DEF (``runs/outline.rst``)
   * - R5-2
     - The sleep constraints held ``Q`` of the isolation register at 1, but
       synthesis stored that register inverted, so every clamp was open and
       the sleep mode was timed with isolation off.
     - medium
     - The case analysis is set on the drivers of the clamps' enable nets,
       found from the clamp cells, and the power intent names the clamps'
       enable ``iso_n`` with its sense.
     - ``make check_sleep`` and ``make check_sleep_fail``
       (``runs/sleep_isolation.rst``)
   * - R5-3
     - Below each tap a group buffer, a gate and a leaf buffer of fixed sizes
       drove 1 to 8 pins over up to 120 um, and some registers had a level
       more, so the routed trees spread 0.313 and 0.286 ns against 150 ps.
     - medium
     - Every register is three cells below its tap, each driver is sized from
       the arrival measured at its registers, and the ECO stage sizes the
       leaves again on extracted wires.
     - ``make clocks`` on the routed block (``runs/clock_tree.rst``)
   * - R5-4
     - A partial placement blockage west of the boundary memory row was left
       empty by placement, and global route still ended 32 tracks over.
     - low
     - The memory rows were placed again with channels sized from the nets
       that cross them, and the blockage was removed. Global route still
       ends a few tracks over, one track on each edge (open): 9 edges in
       release 1.1, and 5 in release 1.2, whose grid leaves the channel's
       foot free of rail stacks.
     - global route stage (``runs/congestion_route.rst``)
   * - R6-1
     - The host holds ``rpt_ready`` low for a few frames, both delta buffers
       fill, and the next handed frame is dropped by the frame writer after
       the always-on side has counted it as handed. If the handed count
       stayed one above the completed count, the tracking clock would run on
       every cycle from then on and sleep would never be acknowledged. A
       frame aborted by ``rst_afe_n`` would do the same.
     - high
     - A dropped or aborted frame counts as completed, so the counts meet
       after every drop and abort. The specification (Frame completion and
       drops) shows that every handed frame ends in exactly one report or
       one drop event, and the drop event is counted only in a cycle whose
       edge the domain gate passes.
     - bench cases ``clock_stop_drop`` (``rpt_ready`` low until a frame is
       dropped, then the clock stops and a sleep request is acknowledged),
       ``clock_stop_afe_reset`` (``rst_afe_n`` in mid-frame) and
       ``clock_stop_report_held`` (a report held across the point where the
       domain would go idle), bench run ``resets`` (``rst_afe_n`` in a handed
       frame with no frame after it), power controller unit bench
   * - R6-2
     - With the clock stopped and ``pm_sleep_req`` high, the decoder takes a
       read of a register in the tracking domain. The commit is set one edge
       later, before the pending access opens the gate, so the domain
       sleeps, the response never comes and ``cmd_ready`` stays low through
       the sleep.
     - medium
     - No access reaches the tracking domain: every register is in the
       always-on configuration block, the tracking parameters are copied by
       the sequencer only while a frame runs the clock, and busy is read
       through its clamp, qualified with the enable register so that it
       reads 0 while the clock is stopped. Nothing is pending at the commit
       (specification, Tracking clock).
     - bench cases ``clock_stop_sleep`` (a register read in the cycle of
       the sleep request while the clock is stopped) and
       ``clock_stop_first_cycle`` (a beat and a command in the first cycle
       after the clock stops)
   * - R6-3
     - The domain gate's test enable was ``scan_en``, which is low in the
       capture cycle, so the gate passes the capture edge only if the enable
       register and the sleep sequence were loaded with 1. A pattern with a
       0 there gives the tracking flops no capture edge.
     - medium
     - The domain gate's test enable is ``scan_en`` or ``scan_mode``.
     - the scan simulation's capture with the enable register loaded with 0
   * - R6-4
     - The check that no tracking register changes while the clock is
       stopped fails on a correct reset, because the new cases assert
       ``trk_rst_n`` with the gate closed and the tracking flops clear
       asynchronously.
     - low
     - The check applies while ``trk_rst_n`` is high, and reset values are
       checked apart.
     - the bound check ``tb/ttp_tb_clock_stop.sv``, seen to fail once on a
       register forced to change while the clock is stopped, and bench case
       ``clock_stop_resets`` (each reset while the clock is stopped)
   * - R7-1
     - The kit's LEF gives ``sg13g2_decap_4`` and ``sg13g2_decap_8`` the class
       of fill (CORE SPACER). The ECO stage removed every filler before its
       repair, so every decap cell went, and the routed block would have had
       no decap while the current profile still counted it.
     - high
     - Decap is placed LOCKED, and the route and ECO stages remove only the
       plain fill cells, by master. Both stages log the decap count and
       capacitance of each supply, and the ECO stage stops with an error if
       the count changed.
     - the decap lines of the route and ECO stage logs, in the release
       record (``runs/decap_spares.rst``)
   * - R7-2
     - A net rerouted in the ECO stage breaks the antenna rule again, and its
       repair puts a diode beside the sink. In a row filled with locked decap
       the diode or a hold buffer finds no site, so legalization fails or the
       diode is left out.
     - high
     - Antennas are repaired on the global routes before decap goes in, and
       every row keeps a gap of plain fill of at least three sites at most
       46 um after the last one. The share of plain fill is sized from the
       ECO stage's cell and diode counts.
     - the ECO stage's buffer and diode counts with no legalization error,
       and sign-off's antenna check on the release layout
   * - R7-3
     - About 130 spare scan flops with their clock pin tied would be
       registers that no clock reaches, and their data, scan data and scan
       enable pins unconstrained endpoints in every mode.
     - medium
     - Each spare flop is clocked from the nearest leaf of its own region's
       tree, takes its data, scan data and scan enable from its own output,
       has its reset tied inactive, is held by placement status rather than
       dont_touch (which stops the tree builder), and stays out of the scan
       chains.
     - sign-off's constraint and timing checks on the routed block (no
       unclocked register, no unconstrained endpoint), and ``make check``,
       which names the spare flops as out of the chains
   * - R7-4
     - A busy window configuration that includes the main one cannot set
       ``[power]`` again, since included files cannot override each other,
       and any configuration that carries the 50 mW goal fails it at the
       window's power, where VDDT alone draws about 66 mW.
     - medium
     - The settings that both share are in ``signoff/ttp_common.toml``. The
       main configuration adds the workload's power and the goal, and the
       busy one adds the window and no goal. The window is the frame with
       the most cycles in which the tracking clock runs, which the bench
       prints.
     - the busy configuration's power and ir items on the release 1.2 and
       1.3 layouts (``runs/power.rst``), and the window check
   * - R7-5
     - A group of two inverters, two NAND2, two NOR2, an AOI21, a mux, a
       buffer, a scan flop and its tie cells takes about 150 um2, so 130
       groups take about 0.02 mm2, not 0.013 mm2.
     - low
     - The plan gives 0.02 mm2 and about 0.3 points of utilization in each
       region.
     - the utilization of each region with the spares counted, in the
       release record
   * - R8-1
     - The floorplan check fails a region over 62.0%, but the bands of the
       outline accepted the tracking region up to 62.5% and the strip up to
       62.8%. At 461 tracking rows the region plans 61.88%, and 0.007 mm2 of
       cell growth, as seen on an earlier outline, takes it to 62.01%: in
       the band but failing the check.
     - high
     - 62% is the upper end of both bands, as the check holds it: 61.5% to
       62.0% in the tracking region and 61.0% to 62.0% in the strip, which
       keeps 82 rows. The check holds both ends of each band.
     - ``make check`` on the release 1.4 layout (61.10% and 61.93%), and
       ``make test_check``, which sets copies of that layout under and over
       each band and sees the item fail
   * - R8-2
     - Each tracking row added under the 3:2 rule widens the core by 5.67 um
       and lowers the strip by 0.11 point. With 0.025 mm2 of growth the
       region needs 463 rows at 6,467 sites, where an 82-row strip is at
       61.11% and an 80-row strip at 62.87%, both outside a strip band of
       61.2% to 62.8%.
     - medium
     - With the ceiling of R8-1 the strip keeps 82 rows and its band starts
       at 61.0%, and only the tracking row count moves.
     - the derivation table of ``runs/outline.rst`` and ``make check`` on the
       release 1.4 layout
   * - R8-3
     - Release 1.1's outline, planned at 61.56% in the tracking region, ended
       at 61.0%, and the 6,419 x 541 outline, planned at 61.9%, ended at
       62.04%. The same shifts on an outline planned near 61.9% give 61.3% or
       62.04%, both outside the band, found only on the release build of an
       outline already frozen with the die goal narrowed to it.
     - medium
     - Every derived outline is built through the ECO stage at the thread
       count of ``make signoff`` before the next derivation, and an outline
       is frozen only when its own run puts both regions in their bands.
     - the built outlines table of ``runs/outline.rst`` (6,443 x 543 built at
       8 threads, 61.10% and 61.93%) and ``make check`` on the release build
   * - R9-1
     - ``TOUCH_THRESHOLD`` = 0x7FFF, ``DELTA_GAIN`` = 0xFF, block asleep with
       valid baselines, 40 nodes raised by about 2,100 counts. The specified
       rule compares the saturated delta, which is never above 0x7FFF, so no
       node is touched. Ingest of release 1.4 compares the scaled value
       before saturation (32,768 or more), raises ``pm_wake`` on the first
       frame, keeps the baselines, and its later delta beats leave the
       model's.
     - high
     - A node is touched only while the threshold is below 0x7FFF, which
       equals the compare of the saturated delta. Release 1.5 made the
       change by a metal-only ECO with strip spares (``eco/``), and the RTL
       carries it from release 1.6.
     - bench run ``touch_threshold`` (extra bench; ``make extra_cases`` on
       the RTL and both netlists) and the ingest unit bench's
       ``unit_ingest_touch`` cases, which fail on the release 1.4 RTL and
       netlists (``runs/eco_bench_1_5.rst``)
   * - R9-2
     - The fix's nets routed on the whole release 1.4 database: the router
       also moves neighbouring nets and clock trunks, whatever their wire
       type or marks, so more masks change and the tracking clock's skew
       can move.
     - high
     - The changed nets are routed in a session of their own, in which
       every other net is special wiring, and their wiring is spliced back
       into the patched DEF. A net that only gains pins keeps its wires,
       those on Metal5 included, as fixed wiring and gets a branch on Metal4
       and below. Via4 and Metal5 are blocked in that session.
     - ``ttp-eco``'s frozen items (base layers, placement, clock tree, and the
       layers from Via4 up) and its ``nets_rerouted`` goal, and the table of
       changed mask layers in the integration notes
   * - R9-3
     - A gate ahead of ``touched7_q`` passes a test of one gate and one
       150 um wire, about 0.34 ns, while the flag goes out to a spare group
       and back through two cells, about 0.65 ns. An endpoint with 0.5 ns of
       slack ends 0.15 ns negative.
     - medium
     - The detour is budgeted at 0.8 ns before the derate, ahead of the
       register and after it alike. The ``touched7_q`` endpoints of release
       1.4 have 1.157 to 1.637 ns at the slow corner, so the gate goes ahead
       of the register, and the choice is timed on sign-off's parasitics
       before the release run.
     - endpoint slacks before and after the trial ECO in
       ``runs/eco_touch_1_5.rst``, and setup in every mode in ``ttp-eco``'s
       sign-off
   * - R9-4
     - ``IDLE_FRAMES`` = 65,535 needs over 67 million cycles before
       ``pm_idle`` rises, against the 40 s that sign-off gives all bench runs.
     - medium
     - The short run ``register_limits`` sets every field whose effect shows
       within a frame or two. The largest frame counts run on the ingest
       unit bench outside sign-off, and the specification (Register limits)
       says which run sets each field.
     - bench run ``register_limits`` and ``make unit_idle``
   * - R9-5
     - The spare gates carry ``dont_touch`` on the instances as well as on
       their tie nets, and the database refuses to connect or disconnect a
       pin of such an instance.
     - low
     - The ECO script clears the mark on the spares it uses and on their
       tie nets only, and logs each one.
     - the ECO stage's log (``touch_rule.log``) and ``ttp-eco``'s frozen items
   * - R10-1
     - ``rst_afe_n`` pulsed for two clk_afe cycles 200 beats into a frame at
       the full AFE rate, with raw values equal to the baselines and
       ``BASELINE_SHIFT`` 0. The write side cleared the eight FIFO words at
       once, while ``rd_valid`` stayed high for two more clk_core edges
       until the flush, so ingest took a word of zeros and set four
       baselines to 0. The next frame reported a contact, ``pm_idle`` never
       rose again, and asleep ``pm_wake`` rose with no touch, until
       ``rst_core_n``.
     - high
     - The FIFO words have no reset and change only when a beat is
       written, so a read before the flush returns a beat that the AFE sent,
       which an aborted frame may keep. Only the write pointer, the input
       registers and ``afe_ready`` are reset on the clk_afe side.
     - the AFE FIFO unit bench (every word read around 48 reset phases is
       one that was sent, in order) and bench run ``afe_reset_phases``
       (extra bench; ``make extra_cases`` on the RTL and both netlists),
       which fail on the release 1.5 RTL (``runs/afe_reset_1_6.rst``)
