Unit boundaries
===============

This page gives the signals between the units, so that each unit can be built
and tested on its own. Every unit in the tracking domain runs on the gated
tracking clock ``clk`` with its own active-low reset ``rst_n``. It is made
from ``trk_rst_n`` by a ``ttp_reset_sync`` of the unit in ``ttp_tracking``,
which asserts it at once and releases it two clock cycles after ``trk_rst_n``
rises. While ``scan_mode`` is high the synchronizers pass ``trk_rst_n``
straight through. A unit is therefore out of reset three cycles before the
power controller lifts isolation and allows handover.

Conventions
-----------

- A *start* is a one-cycle pulse from the sequencer, and a *done* is a
  one-cycle pulse back when the unit has finished and released every shared
  port.
- A memory read port takes ``en`` and ``addr`` in cycle ``t`` and returns the
  word registered at the SRAM's output in cycle ``t + 2``. The owner of the
  SRAM holds that register.
- A memory port with several users is the OR of their request signals, formed
  in ``ttp_tracking``. A user that is not running drives every request signal
  to 0. Only one user runs at a time, as the sequencer orders them.
- ``cfg`` is the ``trk_cfg_t`` snapshot that the sequencer latches when it
  starts a frame.

Tracking domain ports
---------------------

.. list-table:: ``ttp_tracking``
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     - gated tracking clock, ``trk_rst_n``
   * - scan_mode
     - in
     - 1
     - bypasses the unit reset synchronizers
   * - cfg_live
     - in
     - ``trk_cfg_t``
     - tracking registers of ``ttp_config``
   * - dlt_valid, dlt_data, dlt_sof, dlt_eof
     - in
     - 1, 64, 1, 1
     - delta beats of a handed frame, at most one every second cycle
   * - dlt_frame
     - in
     - 12
     - frame number, valid with ``dlt_sof``
   * - dlt_abort
     - in
     - 1
     - pulse: the handed frame in progress is aborted
   * - rpt_valid, rpt_data, rpt_last
     - out
     - 1, 64, 1
     - report stream to the clamps and the report multiplexer
   * - rpt_ready
     - in
     - 1
     - from the report multiplexer
   * - drop_event
     - out
     - 1
     - pulse: one frame dropped
   * - busy
     - out
     - 1
     - a frame is taken by the sequencer and not yet reported

Units inside the tracking domain
--------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - signals
   * - ``ttp_frame_writer``
     - in ``dlt_*``. Frame handshake with the sequencer: ``frame_ready`` (a
       full buffer waits), ``frame_buffer`` and ``frame_number`` of the oldest
       full buffer, ``frame_take`` (pulse in: the sequencer takes it),
       ``frame_release`` (pulse in: the filter has read it). Delta read port
       ``dr_en``, ``dr_addr[7:0]``, ``dr_buffer`` in, ``dr_data[127:0]``
       out. ``drop_event`` out. Owns the 8 delta SRAMs.
   * - ``ttp_filter``
     - ``start``, ``done``, ``cfg``. Uses the delta read port. Owns the 4
       filtered SRAMs and serves the filtered read port ``fr_en``,
       ``fr_addr[7:0]`` in, ``fr_data[127:0]`` out, and the resolved flag
       write ``fw_en``, ``fw_addr[7:0]``, ``fw_mask[7:0]`` in (bit 15 of the
       nodes in the mask set to 1).
   * - ``ttp_labeler``
     - ``start``, ``done`` (after label pass, seam merge, relabel and peak
       count), ``cfg``. Uses the filtered read port. Owns the 2 label SRAMs
       and serves the label port ``lr_en``, ``lr_we``, ``lr_addr[7:0]``,
       ``lr_wdata[63:0]``, ``lr_wmask[63:0]`` in, ``lr_data[63:0]`` out.
       Peak count updates ``pk_valid``, ``pk_label[7:0]`` out, ``pk_ready``
       in. To the watershed: ``peak_valid[31:0]``, ``peak_row[31:0][4:0]``,
       ``peak_col[31:0][5:0]``, ``peak_label[31:0][7:0]`` (final labels, in
       peak-list order) and ``code_free[255:0]`` (code ``c`` is not a final
       label in use; bits 0 and 255 are 0). Flags ``exhausted``,
       ``peak_overflow``, ``unlabeled[7:0]``.
   * - ``ttp_stats``
     - ``clear_start``, ``clear_done``, ``pass_start``, ``pass_done``. Peak
       updates ``pk_valid``, ``pk_label`` in, ``pk_ready`` out. Record read
       port ``rec_en``, ``rec_addr[7:0]`` in, ``rec_data`` (``stats_record_t``)
       out, used only while no clear or pass runs. Uses the label and filtered
       ports. ``pass_cycles[11:0]``, ``stall_cycles[11:0]`` of its latest
       pass. Owns the 4 statistics SRAMs.
   * - ``ttp_watershed``
     - ``start``, ``done``, ``split`` (some component was split),
       ``exhausted``. Uses the record, label (read and write) and filtered
       ports, the filter's resolved flag write, and the labeler's peak list
       and ``code_free``.
   * - ``ttp_tracker``
     - ``start``, ``done``, ``cfg``. Uses the record port. Owns the track
       SRAM. At ``done``: ``contacts[3:0]``, ``liftoffs[3:0]``,
       ``contact_limit``, ``large_contact``. Then a beat stream ``ev_valid``,
       ``ev_data[63:0]``, ``ev_last`` out, ``ev_ready`` in: the lift-off
       beats and then the contact beats of the frame, in report order.
   * - ``ttp_report_fmt``
     - ``start``, ``done``, ``frame_number[11:0]``, ``contacts[3:0]``,
       ``liftoffs[3:0]``, ``label_exhausted`` (the labeler's or the
       watershed's), ``peak_overflow``, ``contact_limit``, ``large_contact``,
       ``stall_cycles[11:0]``, ``pass_cycles[11:0]``, ``unlabeled[7:0]`` and
       the tracker's ``ev_*`` in, ``rpt_*`` out. Sends the header, then the
       tracker's beats.
   * - ``ttp_trk_seq``
     - Runs the passes in the order of the frame schedule, latches ``cfg``,
       drives ``frame_take`` and ``frame_release``, captures the first
       statistics pass's figures, and drives ``busy``.

Always-on units
---------------

.. list-table::
   :header-rows: 1

   * - unit
     - role at its boundary
   * - ``ttp_afe_fifo``
     - AFE input registers, ``afe_ready``, 8 x 66 FIFO, flush from either
       reset, read side on clk_core
   * - ``ttp_ingest``
     - FIFO read, baseline SRAMs, delta stream and ``dlt_abort`` to
       ``u_trk``, ``dlt_active`` (a beat or abort in this cycle or the
       next) to the power controller, ``frame_handed`` pulse, touch, wake
       and idle, the ``ingest_cfg_t`` latch
   * - ``ttp_cmd_decoder``
     - command input registers and skid room, packet parser, register
       accesses on ``ttp_config``, read responses to the report multiplexer
   * - ``ttp_config``
     - registers, defaults, counters and status inputs
   * - ``ttp_power_ctrl``
     - sleep and wake sequence, frame counters, ``hand_enable`` to ingest,
       isolation enable, the domain gate's enable register
       (``clock_enable_q``, high only while the tracking domain has work),
       ``trk_rst_n``, ``pm_*`` outputs, the grant block for the report
       multiplexer
   * - ``ttp_report_mux``
     - packet arbitration between the clamped tracker stream and read
       responses, output register and one-entry skid buffer on
       ``rpt_ready``, ``tracker_packet_open``, ``tracker_owner`` (a
       tracker packet holds the grant) and ``report_done`` pulse
   * - ``ttp_iso_clamp``
     - one ``sg13g2_and2_1`` per bit, clamps low

The clamped report valid, ``drop_event`` and ``busy`` are ANDed with the
domain gate's enable before the report multiplexer, the frame counters and
the status register, because a tracking register holds its last value while
the gated clock is stopped.
