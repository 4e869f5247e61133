Interface
=========

The block has three valid/ready streams (AFE nodes in, commands in, reports
out), a four-wire handshake with the chip's power manager, two clocks, two
resets and the scan ports. A transfer takes place on a rising clock edge at
which valid and ready are both 1. Every stream and handshake input feeds a
register with no logic in front of it, and every output is driven by a
register in the always-on region. The one exception is ``rpt_ready``, which
drives the load enable of the report output register and its one-entry skid
buffer directly, so the host's ready of the current cycle is honoured. The
output register and the skid entry hold two beats in all.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 155 MHz
   * - clk_afe
     - in
     - 1
     -
     - AFE clock, 40 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - rst_afe_n
     - in
     - 1
     -
     - AFE reset, asynchronous, active low
   * - afe_valid
     - in
     - 1
     - clk_afe
     - AFE beat valid
   * - afe_ready
     - out
     - 1
     - clk_afe
     - AFE beat ready (registered)
   * - afe_data
     - in
     - 64
     - clk_afe
     - four 16-bit raw nodes, node ``n`` in bits ``16n+15:16n``
   * - afe_sof
     - in
     - 1
     - clk_afe
     - first beat of a frame
   * - afe_eof
     - in
     - 1
     - clk_afe
     - last beat of a frame
   * - cmd_valid
     - in
     - 1
     - clk_core
     - command word valid
   * - cmd_ready
     - out
     - 1
     - clk_core
     - command word ready (registered)
   * - cmd_data
     - in
     - 32
     - clk_core
     - command word
   * - cmd_last
     - in
     - 1
     - clk_core
     - last word of a command packet
   * - rpt_valid
     - out
     - 1
     - clk_core
     - report beat valid
   * - rpt_ready
     - in
     - 1
     - clk_core
     - report beat ready
   * - rpt_data
     - out
     - 64
     - clk_core
     - report beat
   * - rpt_last
     - out
     - 1
     - clk_core
     - last beat of a report packet
   * - pm_sleep_req
     - in
     - 1
     - clk_core
     - power manager asks for sleep (level)
   * - pm_sleep_ack
     - out
     - 1
     - clk_core
     - tracking domain isolated and in reset, VDDT may be removed
   * - pm_wake
     - out
     - 1
     - clk_core
     - a touch was seen while asleep
   * - pm_idle
     - out
     - 1
     - clk_core
     - no touch for ``IDLE_FRAMES`` frames
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - scan_mode
     - in
     - 1
     -
     - test mode: isolation off, generated resets from ``rst_core_n``
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs

Port budgets, counted from the mean clock arrival at the port registers: AFE
stream 11.0 ns, commands 2.6 ns, reports 2.9 ns and power-manager handshake
3.2 ns, each for input and output delay.

The south edge carries, west to east: ``rpt_*``, ``cmd_*``, ``clk_core``,
``rst_core_n``, ``rst_afe_n``, ``clk_afe``, ``afe_*``, bit 0 westmost within
each bus. This is the order of the neighbouring blocks' pins. The ``pm_*``
pins are on the west edge and the ``scan_*`` pins on the east edge.

AFE stream
----------

A frame is 512 beats with ``afe_sof`` on the first and ``afe_eof`` on the
last. The AFE FIFO holds 8 beats. ``afe_ready`` is registered and falls when
fewer than three entries are free. The two spare entries cover the block's
own input register and registered ready. The AFE has no ready latency: no
beat is transferred at an edge at which ``afe_ready`` is low. It is low while
either reset is asserted and until both FIFO sides are out of reset. Framing
errors and their outcome are given in the specification under Ingest.

Command packets
---------------

A command packet is a header word followed by data words, ``cmd_last`` on the
last word. ``cmd_ready`` is registered, and the decoder keeps two words of
skid room behind its input register.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - opcode: 0x01 write, 0x02 read
   * - 23:16
     - register address
   * - 15:8
     - reserved, ignored
   * - 7:0
     - word count ``n``

A write carries ``n`` data words, written to ``address``, ``address + 1``
and onwards (modulo 256). A read carries no data word and produces one read
response packet of ``n`` beats, for the same addresses in order. A count of
zero does nothing. Words are processed in order, so a read returns the
effect of every earlier write.

Errors: a packet with an unknown opcode is discarded up to its ``cmd_last``.
A write whose ``cmd_last`` comes before ``n`` data words writes the words it
has, and one that carries more than ``n`` discards the rest. A read header
without ``cmd_last`` is performed, and the words up to ``cmd_last`` are
discarded. Each of these increments ``CMD_ERRORS`` once. A read of
``CMD_ERRORS`` in a packet that is itself an error may return the count with
or without that packet's error. A write to a read-only or unmapped address is
ignored, and a read of an unmapped address returns 0. These are not errors.

Report packets
--------------

.. list-table:: Beat formats (``rpt_data``)
   :header-rows: 1

   * - beat
     - bits
     - field
   * - header
     - 63:60
     - 0x1
   * -
     - 59:48
     - frame number (low 12 bits, see Ingest)
   * -
     - 47:44
     - contact beats in the packet
   * -
     - 43:40
     - lift-off beats in the packet
   * -
     - 39:32
     - flags: bit 0 label exhaustion, bit 1 peak list overflow, bit 2 more
       than ten candidates, bit 3 a contact with ``count = 255``, bits 7:4 zero
   * -
     - 31:20
     - stall cycles of the first statistics pass (saturating)
   * -
     - 19:8
     - length of the first statistics pass in cycles (saturating)
   * -
     - 7:0
     - unlabeled nodes (saturating)
   * - contact
     - 63:60
     - 0x2
   * -
     - 59:56
     - track slot
   * -
     - 55
     - 1 for a track born in this frame
   * -
     - 54
     - 1 when the contact's ``count`` is 255
   * -
     - 53:52
     - zero
   * -
     - 51:36
     - x, 16-bit signed, 1/64 node pitch: the track's position after the
       update, or the centroid for a track born in this frame
   * -
     - 35:20
     - y, 16-bit signed, 1/64 node pitch
   * -
     - 19:12
     - node count
   * -
     - 11:0
     - peak filtered value divided by 8
   * - lift-off
     - 63:60
     - 0x3
   * -
     - 59:56
     - track slot
   * -
     - 55:52
     - zero
   * -
     - 51:36
     - last x: the track's position after its last update, not the
       prediction
   * -
     - 35:20
     - last y
   * -
     - 19:0
     - zero
   * - read response
     - 63:60
     - 0x8
   * -
     - 59:56
     - zero
   * -
     - 55:48
     - register address
   * -
     - 47:32
     - zero
   * -
     - 31:0
     - register value

Bits 31:8 of the header are implementation figures. They depend on timing and
are not part of the reference model's comparison.

The report multiplexer passes whole packets and never interleaves them. When a
tracker packet and a read response are both waiting at a packet boundary, the
source that did not send the previous packet goes first. ``rpt_valid``,
``rpt_data`` and ``rpt_last`` hold while ``rpt_ready`` is low.

Power-manager handshake
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - power manager
     - block
   * - sleep
     - raises ``pm_sleep_req`` (``pm_idle`` usually high)
     - finishes every frame handed over, then raises ``pm_sleep_ack``
   * -
     - removes VDDT
     -
   * - wake
     - on ``pm_wake``, restores VDDT, then lowers ``pm_sleep_req``
     - resets and starts the tracking domain, then lowers ``pm_sleep_ack`` and
       ``pm_wake``

A request that falls while the block still waits for its frames to finish
cancels the sleep. Once the block has committed to sleep, four cycles before
``pm_sleep_ack`` rises, the sequence completes even if the request falls, and
the block then wakes at once. The tracks are lost in that case, with no
lift-off beats, as after every sleep. After
``rst_core_n`` the block is asleep with ``pm_sleep_ack`` high, and wakes only
once it has sampled ``pm_sleep_req`` low. ``pm_sleep_req`` must stay low
until ``pm_sleep_ack`` has fallen. The specification gives the handshake's
timing in cycles (Sleep, Wake).

While awake, the block also stops the tracking domain's clock whenever no
frame is being processed or reported. This shows at the ports only as lower
power: streams, registers and the handshake behave as with the clock
running. A request that arrives while the clock is stopped finds no frame to
finish, and is acknowledged after the steps of the sleep sequence alone.

Registers
---------

Registers are 32 bits wide, addressed by 8 bits. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x5454_5001
     - block identifier
   * - 0x01
     - STATUS
     - RO
     -
     - bit 0 asleep (``pm_sleep_ack``), bit 1 tracking busy (a frame taken
       by the tracking domain and not yet reported, 0 while asleep and while
       the tracking clock is stopped), bit 2 ``pm_idle``, bit 3 ``pm_wake``,
       bit 4 baselines valid
   * - 0x02
     - SCRATCH
     - RW
     - 0
     - 31:0 free for software
   * - 0x03
     - TOUCH_THRESHOLD
     - RW
     - 200
     - 14:0
   * - 0x04
     - DELTA_GAIN
     - RW
     - 0x10
     - 7:0, unsigned Q4.4
   * - 0x05
     - BASELINE_SHIFT
     - RW
     - 4
     - 3:0
   * - 0x06
     - IDLE_FRAMES
     - RW
     - 100
     - 15:0
   * - 0x07
     - FILTER
     - RW
     - 0x4124
     - 3:0 centre weight, 7:4 edge weight, 11:8 corner weight, 15:12 shift
   * - 0x08
     - FG_THRESHOLD
     - RW
     - 100
     - 14:0
   * - 0x09
     - PEAK_THRESHOLD
     - RW
     - 200
     - 14:0
   * - 0x0A
     - CONTACT_MIN_WEIGHT
     - RW
     - 64
     - 18:0
   * - 0x0B
     - GATE
     - RW
     - 768
     - 15:0, cost gate in 1/64 node pitch
   * - 0x0C to 0x13
     - GAIN1 to GAIN8
     - RW
     - see below
     - 15:0 position gain, 31:16 velocity gain, unsigned Q1.15
   * - 0x20
     - FRAMES_IN
     - RO
     - 0
     - ``afe_sof`` beats taken
   * - 0x21
     - FRAMES_HANDED
     - RO
     - 0
     - frames handed over
   * - 0x22
     - FRAMES_DONE
     - RO
     - 0
     - frames completed (reported or dropped)
   * - 0x23
     - FRAMES_DROPPED
     - RO
     - 0
     - frames dropped by the frame writer
   * - 0x24
     - CMD_ERRORS
     - RO
     - 0
     - malformed command packets

GAIN reset values, position and velocity in hexadecimal:
(0x6000, 0x4000), (0x5000, 0x3000), (0x4800, 0x2400), (0x4000, 0x2000),
(0x3C00, 0x1C00), (0x3800, 0x1800), (0x3400, 0x1400), (0x3000, 0x1000).
Counters are 32 bits and wrap. All registers take their reset values with
``rst_core_n``.

Every register is in the always-on domain, so no access waits for the
tracking domain or its clock, and a sleep commit never waits for an access.
A read returns the values of the cycle in which the decoder performs it. For
each beat of a read response, that cycle lies between the transfer of the
read header and the first cycle in which the beat is valid, and no earlier
than the cycle of the packet's previous beat.
Near a sleep commit, ``STATUS`` bit 1 reads 0, because the commit waits until
every handed frame is complete, and bit 0 reads ``pm_sleep_ack`` of the cycle
in which the read is performed.

A write takes effect in the cycle after the decoder performs it. Ingest
latches its registers (0x03 to 0x06) when it takes an ``afe_sof`` beat, and the
tracking domain latches the others (0x07 to 0x13) when it starts a frame, so a
write during a frame changes the next frame, never part of one. The sequencer
starts a frame 25 to 27 cycles after the frame's ``afe_eof`` beat is
transferred when it is idle, and otherwise once the previous frame's report
has ended. A write whose last word is transferred before a frame's
``afe_eof`` beat, with no read response waiting in the decoder, applies to
that frame. A write whose first word is transferred after the frame's header
beat does not. Between the two, either can happen.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tracker report and read response ready at once
     - round robin at packet boundaries, never interleaved
   * - register write during a frame
     - the next frame uses the new value (see Registers)
   * - two statistics updates to one label back to back
     - the second sees the first, by forwarding from the in-flight record
   * - labeler merge in one cycle and a lookup of the same code in the next
     - the lookup sees the merged root
   * - ``pm_sleep_req`` in the last beat of a handed frame
     - the frame is reported before ``pm_sleep_ack`` rises
   * - ``pm_sleep_req`` during an open tracker packet
     - the packet ends before the commit, and no new tracker packet starts
   * - ``pm_sleep_ack`` with report beats still in the output stage
     - the last beat of every tracker packet has been taken by the report
       multiplexer before ``pm_sleep_ack`` rises. Up to two beats can still
       wait in the always-on output register and skid entry, and they leave
       the port normally
   * - a dropped frame before a sleep request
     - counted as completed, so sleep is not blocked
   * - ``rst_core_n`` while asleep with the request high
     - the block stays asleep
   * - ``pm_sleep_req`` while the tracking clock is stopped
     - no frame is outstanding, so the block commits to sleep without
       waiting
   * - an AFE beat or a command word in the first cycle after the tracking
       clock stops
     - taken as in any other cycle. A handed frame starts the clock again
       before its first delta reaches the tracking domain, and a command
       needs no tracking clock
   * - ``rpt_ready`` low when the last frame would leave the tracking domain
       idle
     - the tracking clock runs until the last beat of the packet has been
       taken by the report multiplexer
   * - a frame dropped while ``rpt_ready`` is held low
     - counted as completed, so the tracking clock stops once the reports of
       the other handed frames are complete, and a sleep request is
       acknowledged
   * - ``STATUS`` read in the cycle of a sleep commit
     - bit 1 reads 0, bit 0 reads ``pm_sleep_ack`` of that cycle
   * - backpressure on reports
     - the pipeline holds the frame, and the frame writer drops frames
       that find both buffers owned
   * - backpressure on commands
     - ``cmd_ready`` falls, and read responses wait for the report port
