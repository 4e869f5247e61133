Integration notes
=================

``ttp`` is delivered as a hard macro of 3,112.80 x 2,075.22 um on IHP SG13G2.
It has two supplies: VDD for the always-on strip along the south edge and
VDDT for the tracking region above it, with VSS common to both. Every signal
port is on the always-on side of the isolation clamps. The chip provides the
clocks, the resets, the power manager that switches VDDT, and the power
switch itself.

The routed block of release 1.6 holds 88,576 synthesized cells, 23 SRAMs,
157 spare groups and decap on both supplies (0.877 nF on VDD and 4.319 nF on
VDDT). Synthesis puts 4 to 8 registers behind each
inferred clock gate, the clock trees are built on the scripted trunks of
``doc/layout.rst`` with the smallest drivers below the taps and delay on the
early branches, and the watershed splits merged contacts by walks. The
tracking domain's clock runs only while the domain has work (release 1.2).
Decap fills the free sites and spare groups stand within 150 um of every
logic row (release 1.3).

Release 1.4 is a smaller block with the same function. The RTL, the port
names, edges and order, the port budgets, the UPF, the reset behaviour and
the sleep handshake are those of release 1.3. What changes for the chip:

- The outline is 3,112.80 x 2,075.22 um (6.460 mm2), against 3,135.36 x
  2,090.34 um (6.554 mm2) in release 1.3: 22.56 um narrower and 15.12 um
  lower, with the same 3:2 shape and core margins. Each region now places
  close to 62% of its area (61.10% in the strip, 61.93% in the tracking
  region, counting memories).
- Every pin and tap is placed again by the same rules on the new edges.
  The south pins keep their pitch of 15.36 um and start 1.44 um further
  west. The west pins keep their places and the east pins their heights,
  since both are counted from the south edge, and the east edge moves
  22.56 um west. The taps keep their counts, edges and layers. The table
  under Pins gives every old and new position.
- The clock trees were built again on the new outline, so the insertion
  delays and the timing models changed (see Clocks and resets).
- The smaller rows hold less decap (0.895 nF on VDD and 4.337 nF on VDDT,
  against 0.911 and 4.611 nF) and 157 spare groups instead of 168 (see
  Current profile and on-die capacitance). The table of every spare is
  ``runs/spares_release_1_4.csv`` (``make spare_table``). Each spare tie
  net is marked dont_touch, which must be cleared before a pin is taken
  off it, and a later metal change uses a spare of its own domain only.

Release 1.5 changes the touch rule and nothing else that the chip sees at
its ports. Release 1.4 flags a node as touched when its scaled value before
saturation is above ``TOUCH_THRESHOLD``, so a threshold of 0x7FFF, which the
specification gives as "no node touched", still raises ``pm_wake`` while
asleep and freezes baselines on large rises. Release 1.5 flags no node at
0x7FFF (specification, Ingest, Baseline and delta). The change is a
metal-only ECO on the release 1.4 routed database with 29 spare cells of the
strip (``runs/eco_touch_1_5.rst``):

- The base layers are those of release 1.4. The GDS files differ on Via1,
  Metal2, Via2, Metal3, Via3 and Metal4 only, as the table below gives, so
  those six masks are new and every other mask is reused.
- The LEF, pin table, UPF and port budgets of the views are those of release
  1.4 (``make compare_views``). The port timing arcs of the models move by at
  most 2.96 ps (``scan_in[2]``, slow corner), 1.72 ps typical and 0.97 ps
  fast, because the new wires lie beside some port paths in the strip. The
  constraints by mode name another reference register for the port budgets,
  the one nearest the mean clock arrival, with the same budgets.
- The taps, the outline, the clock trees and the placement are unchanged,
  and the insertion delays, power and drop figures below stand.
- The GDS, the netlists, the SPEF and the timing models are new.

.. include:: gds_layers_1_5.rst

Release 1.6 changes the AFE FIFO, which releases 1.5 and earlier clear on
``rst_afe_n`` while the core side can still read it, so a ``rst_afe_n`` in
mid-frame could leave four baselines at 0, false contacts in every later
report, no ``pm_idle`` and ``pm_wake`` while asleep until ``rst_core_n``
(``runs/afe_reset_1_6.rst``). It keeps the touch rule of release 1.5. The
change is in flops of the base layers, so release 1.6 is a new layout:

- The outline, the port names, edges and order, the port budgets, the UPF,
  the reset behaviour seen at the ports and the sleep handshake are those of
  release 1.5. Pins and taps are placed by the same rules on the same
  outline, and sign-off's tap sources match the layout's taps
  (``make check_taps``).
- Every mask, the netlists, the SPEF and the timing models are new. The
  clock trees, placement and routing were built again, so the insertion
  delays, power, drop, leakage and current profile figures in the sections
  below are those of the release 1.4 layout, not of release 1.6. The
  README's table gives release 1.6's sign-off figures.

Views
-----

``make views`` builds the hand-off views from the final layout into
``build/views/`` and reads every one of them back before it passes. It reads
the DEF and GDS as they stand and never starts a layout run, so ``make gds``
must come first. ``FLOW_DIR`` may point at a copy of a stage instead of
``build/flow``. Each view is written by its own session from the files
below, and ``build/views/manifest.txt`` records the commit, the make command,
the layout's checksum and the checksum of every view.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - content
   * - layout
     - ``ttp.gds``
     - ``make gds`` (``scripts/write_gds.py``), copied
     - the routed DEF merged with the kit's cell and SRAM layouts
   * - abstract
     - ``ttp.lef``
     - ``flow/views_layout.tcl``
     - signal pins on their layers, supply pins VDD, VDDT and VSS, Metal1 to
       TopMetal1 closed over the whole die
   * - netlist
     - ``ttp.v``
     - ``flow/views_layout.tcl``
     - flat, without supply pins, fillers and antenna diodes included
   * - netlist with supplies
     - ``ttp_pg.v``
     - ``flow/views_layout.tcl``
     - the same netlist with every cell's supply pins joined to VDD, VDDT or
       VSS
   * - pin table
     - ``pins.csv``
     - ``flow/views_layout.tcl``
     - every pin shape with its edge, layer, order and position (see Pins)
   * - parasitics
     - ``ttp_<corner>.spef``
     - ``flow/views_parasitics.tcl``
     - extracted with the flow's nominal rules, capacitance scaled by 1.12 at
       the slow corner and 0.88 at the fast one
   * - constraints
     - ``ttp_func.sdc``, ``ttp_sleep.sdc``, ``ttp_shift.sdc``
     - ``flow/views_sdc.tcl``
     - each mode read after the clock tree on the slow corner's parasitics
       and written flat with propagated clocks
   * - timing models
     - ``ttp_<corner>.lib``
     - ``flow/views_model.tcl``
     - one session a corner with only that corner's libraries, from the
       functional constraints without ``set_driving_cell``
   * - power intent
     - ``ttp_flat.upf``
     - ``flow/views_upf.tcl``
     - ``upf/ttp.upf`` with the domain and isolation lists of the flat
       netlist
   * - power intent, RTL
     - ``upf/ttp.upf``
     - written by hand
     - applies to the RTL and to a hierarchical netlist

Every view was written by ``make views THREADS=8`` on the release 1.4 build
(commit ``23de0e1``, DEF sha256 ``1acc8b9e``), each was read back
(``views as built: check exit 0, power intent check exit 0``), and ``make
test_views THREADS=8`` passed all its damage cases there. The LEF gives the
outline as 3,112.8 x 2,075.22 um with 215 pins. The figures below that come
from the views are from that run.

Release 1.5's views are built by ``make eco_views`` into ``build/eco/views``
from the ECO's layout (DEF sha256 ``1b54d511``) and read back the same way
(``VIEWS PASS``). On the release 1.5 build both sets were made with
``THREADS=4`` beside the ECO's sign-off run, and ``make compare_views`` gave
the same LEF, pin table and UPF as release 1.4's, the same port budgets in
each mode's constraints, and port arcs within 2.96 ps.

Timing views
~~~~~~~~~~~~

Each timing model and each parasitics file is for one corner, and every
model is written from the functional constraints.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - capacitance
     - model and parasitics
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times nominal
     - ``ttp_slow_1p08V_125C.lib``, ``.spef``
   * - typical
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
     - ``ttp_typ_1p20V_25C.lib``, ``.spef``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``, the kit's nearest
     - 0.88 times nominal
     - ``ttp_fast_1p32V_m40C.lib``, ``.spef``

A model written with several corners loaded can take the slow corner's clock
to output at the fast corner, which hides hold misses at the chip level, so
each model is written in a session with its own corner alone. The chip's
input drivers are left out of the models, because the chip times its own
drivers. The models carry the functional mode alone. A chip that times the
sleep or the shift mode at the block's ports uses the netlist, the
parasitics and that mode's SDC. ``ttp_sleep.sdc`` holds at 0 the output of
each cell that drives a clamp's enable (pin ``B``), so every clamp output is
0 in the sleep mode's analysis. The models also leave out the exceptions
given with ``-to`` or ``-through``, which bound only paths inside the block
(the crossings between ``clk_afe`` and ``clk_core``).

The constraints of each mode are written once, at the slow corner. Their
port delays refer to the clock pin of one port register (``-reference_pin``),
so they hold at every corner. They source no file and name no path, so the
chip's tools read them with the netlist alone.

The check reads back the nominal voltage and temperature of each model, which
must be those of its corner, and compares every clock to output arc with the
same arc of the next slower corner. An arc is an output, its clock, the early
or late timing group and the rise or fall table, and its figure is the first
value of the table (the smallest clock slew and load). Each of the 348 arcs
(87 outputs) must be faster at the typical corner than at the slow one, and
faster at the fast corner than at the typical one.

.. list-table:: Late arcs of the models, release 1.4
   :header-rows: 1

   * - arc
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core`` to ``rpt_valid``
     - 3.575
     - 2.264
     - 1.538
   * - ``clk_core`` to ``pm_sleep_ack``
     - 3.541
     - 2.239
     - 1.527
   * - ``cmd_data[0]`` setup to ``clk_core``
     - -1.063
     - -0.742
     - -0.587
   * - ``cmd_data[0]`` hold to ``clk_core``
     - 1.489
     - 1.004
     - 0.760
   * - mean rising clock to output over 87 outputs
     - 3.941
     - 2.475
     - 1.660

The smallest step between corners over the 348 arcs was 0.461 ns from slow to
typical and 0.253 ns from typical to fast. The models of release 1.2 gave
3.690, 3.547, -0.830 and 1.276 ns at the slow corner for the first four
arcs, and a mean of 3.972 ns. The release 1.4 figures are from the views of
``make views THREADS=8`` on the release build of commit ``23de0e1``
(``build/views/check.log``, and the first value of each table of the
models).

Flat power intent
~~~~~~~~~~~~~~~~~

The hand-off netlist is flat. Its tracking cells carry the prefix ``u_trk/``
in their own names, and the cells that the clock trees and the repairs added
have other names, so ``upf/ttp.upf``, which names the instance ``u_trk``,
does not apply to it. ``ttp_flat.upf`` has the same supplies, power states,
isolation strategy and level shifter rule, and differs in two lists:

- PD_TRK holds every instance within the fences TRK and TRK_FRAME, whose rows
  carry VDDT, fillers included (287,694 instances). PD_AON holds the rest
  (52,560) through its scope.
- The isolation strategy names each of the 81 clamps of the netlist (the
  cells of ``u_clamp_report``, ``u_clamp_drop_event`` and ``u_clamp_busy``,
  and the ``scan_clamp_<n>`` cells on the tracking scan chains) with the
  tracking pin that drives its data input. The isolation signal is the
  first net from which every clamp's enable is reached through buffers and
  inverters alone, with the level that puts 0 on the enables as its sense.
  On the layout of this build that is ``_00874_``, active low, the output
  of an inverter that reaches every enable through buffers alone.
  ``upf/ttp.upf`` names the same signal by its RTL name, ``iso_n``, active
  low.

Every name is a flat netlist name, in which ``/`` is part of the instance
name. The first line of the file says that it is generated and by what.

``flow/views_check_upf.tcl`` reads the file back, compares it with
``upf/ttp.upf`` outside the two lists, and fails when an instance that lies
within a tracking fence is missing from PD_TRK, when an instance outside them
is in it, when a listed clamp is missing, lies in PD_TRK, is no AND gate or
is not closed by the isolation signal at its sense, and when a net driven
from PD_TRK reaches an always-on cell or a port through no clamp. It judges
the domain by placement, not by the groups that the file is written from. On
this layout no net leaves PD_TRK without a clamp.

Synthesis keeps the isolation register of this netlist inverted
(``u_power_ctrl/iso_en_q$_DFFE_PP1P_``), so the net ``u_power_ctrl/iso_en_q``
is its ``Q_N`` output and reaches no clamp. The isolation signal is therefore
taken from the clamps' side, and the check follows it through buffers and
inverters only, so a signal with the wrong sense leaves the clamps open and
fails.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``flow/views_check.tcl`` reads the netlist, all three parasitics files, the
constraints of each mode, the three models and the abstract, each with its
own reader, and fails on any warning or error from a reader. It also fails
when a handed-off SDC sources a file or names a path, when a supply pin in
``ttp_pg.v`` is joined to anything but VDD, VDDT or VSS, and when
``pins.csv`` lists other ports than the netlist. ``scripts/check_gds.py``
reads the GDS.

``make test_views`` runs both checks on damaged copies of the views. Each
copy must fail with the fault that its damage causes, and the views as built
must not show that fault.

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - expected fault
   * - ``empty_lef``
     - empty abstract
     - ``ttp.lef empty``
   * - ``short_liberty``
     - typical model cut after 300,000 bytes
     - the model cannot be read
   * - ``slow_as_fast``
     - slow model under the fast corner's name
     - the fast model is not faster than the typical one
   * - ``stray_supply``
     - one cell's VDD pin joined to a net ``VDDT_SW`` in ``ttp_pg.v``
     - a supply pin joined to a net that is no supply port
   * - ``pin_left_out``
     - ``pm_wake`` left out of ``pins.csv``
     - the pin table lists other ports than the netlist
   * - ``outside_file``
     - functional constraints that source a file outside the views
     - the SDC needs a file outside the views
   * - ``missing_pin``
     - sleep constraints on enable pins that the netlist lacks
     - the pin is not found
   * - ``tracking_left_out``
     - the tracker's SRAM left out of PD_TRK
     - tracking instance missing from PD_TRK
   * - ``inverted_sense``
     - the isolation sense of ``ttp_flat.upf`` inverted
     - isolation cell not closed by the isolation signal
   * - ``always_on_put_in``
     - an ingest SRAM put into PD_TRK
     - always-on instance in PD_TRK

Pins
----

All three streams, both clocks and both resets are on the south edge, west to
east: ``rpt_*``, ``cmd_*``, ``clk_core``, ``rst_core_n``, ``rst_afe_n``,
``clk_afe``, ``afe_*``, with bit 0 westmost in each bus. This is the order of
the neighbours' pins (the host-interface block's reports and commands, then
the AFE's), so the routes between them do not cross. The power-manager
handshake (``pm_*``) is on the west edge within the always-on strip, and the
scan ports are on the east edge within the strip. The 174 signal pins of the
south edge are on Metal2 at a pitch of 15.36 um, and the 4 of the west edge
and the 34 of the east edge on Metal3.

The table lists every pin shape, numbered along its edge from west to east on
the south and north edges and from south to north on the west and east
edges. Positions are the shape's centre in um from the die's lower left
corner. The table is ``build/views/pins.csv`` as written by
``flow/views_layout.tcl`` from the routed DEF. ``make pin_table`` writes it
into this document, and ``make check_pin_table`` fails when the copy here
differs from the file.

.. pin table begin

.. csv-table::
   :header-rows: 1

   pin,direction,side,layer,order,x_um,y_um
   rpt_valid,output,south,Metal2,1,226.560,0.360
   rpt_ready,input,south,Metal2,2,241.920,0.360
   rpt_data[0],output,south,Metal2,3,257.280,0.360
   rpt_data[1],output,south,Metal2,4,272.640,0.360
   rpt_data[2],output,south,Metal2,5,288.000,0.360
   rpt_data[3],output,south,Metal2,6,303.360,0.360
   rpt_data[4],output,south,Metal2,7,318.720,0.360
   rpt_data[5],output,south,Metal2,8,334.080,0.360
   rpt_data[6],output,south,Metal2,9,349.440,0.360
   rpt_data[7],output,south,Metal2,10,364.800,0.360
   rpt_data[8],output,south,Metal2,11,380.160,0.360
   rpt_data[9],output,south,Metal2,12,395.520,0.360
   rpt_data[10],output,south,Metal2,13,410.880,0.360
   rpt_data[11],output,south,Metal2,14,426.240,0.360
   rpt_data[12],output,south,Metal2,15,441.600,0.360
   rpt_data[13],output,south,Metal2,16,456.960,0.360
   rpt_data[14],output,south,Metal2,17,472.320,0.360
   rpt_data[15],output,south,Metal2,18,487.680,0.360
   rpt_data[16],output,south,Metal2,19,503.040,0.360
   rpt_data[17],output,south,Metal2,20,518.400,0.360
   rpt_data[18],output,south,Metal2,21,533.760,0.360
   rpt_data[19],output,south,Metal2,22,549.120,0.360
   rpt_data[20],output,south,Metal2,23,564.480,0.360
   rpt_data[21],output,south,Metal2,24,579.840,0.360
   rpt_data[22],output,south,Metal2,25,595.200,0.360
   rpt_data[23],output,south,Metal2,26,610.560,0.360
   rpt_data[24],output,south,Metal2,27,625.920,0.360
   rpt_data[25],output,south,Metal2,28,641.280,0.360
   rpt_data[26],output,south,Metal2,29,656.640,0.360
   rpt_data[27],output,south,Metal2,30,672.000,0.360
   rpt_data[28],output,south,Metal2,31,687.360,0.360
   rpt_data[29],output,south,Metal2,32,702.720,0.360
   rpt_data[30],output,south,Metal2,33,718.080,0.360
   rpt_data[31],output,south,Metal2,34,733.440,0.360
   rpt_data[32],output,south,Metal2,35,748.800,0.360
   rpt_data[33],output,south,Metal2,36,764.160,0.360
   rpt_data[34],output,south,Metal2,37,779.520,0.360
   rpt_data[35],output,south,Metal2,38,794.880,0.360
   rpt_data[36],output,south,Metal2,39,810.240,0.360
   rpt_data[37],output,south,Metal2,40,825.600,0.360
   rpt_data[38],output,south,Metal2,41,840.960,0.360
   rpt_data[39],output,south,Metal2,42,856.320,0.360
   rpt_data[40],output,south,Metal2,43,871.680,0.360
   rpt_data[41],output,south,Metal2,44,887.040,0.360
   rpt_data[42],output,south,Metal2,45,902.400,0.360
   rpt_data[43],output,south,Metal2,46,917.760,0.360
   rpt_data[44],output,south,Metal2,47,933.120,0.360
   VDD,power,south,TopMetal1,48,936.720,5.670
   rpt_data[45],output,south,Metal2,49,948.480,0.360
   rpt_data[46],output,south,Metal2,50,963.840,0.360
   rpt_data[47],output,south,Metal2,51,979.200,0.360
   rpt_data[48],output,south,Metal2,52,994.560,0.360
   rpt_data[49],output,south,Metal2,53,1009.920,0.360
   rpt_data[50],output,south,Metal2,54,1025.280,0.360
   rpt_data[51],output,south,Metal2,55,1040.640,0.360
   rpt_data[52],output,south,Metal2,56,1056.000,0.360
   rpt_data[53],output,south,Metal2,57,1071.360,0.360
   rpt_data[54],output,south,Metal2,58,1086.720,0.360
   rpt_data[55],output,south,Metal2,59,1102.080,0.360
   rpt_data[56],output,south,Metal2,60,1117.440,0.360
   rpt_data[57],output,south,Metal2,61,1132.800,0.360
   rpt_data[58],output,south,Metal2,62,1148.160,0.360
   rpt_data[59],output,south,Metal2,63,1163.520,0.360
   rpt_data[60],output,south,Metal2,64,1178.880,0.360
   rpt_data[61],output,south,Metal2,65,1194.240,0.360
   rpt_data[62],output,south,Metal2,66,1209.600,0.360
   VSS,ground,south,TopMetal1,67,1217.120,5.670
   rpt_data[63],output,south,Metal2,68,1224.960,0.360
   rpt_last,output,south,Metal2,69,1240.320,0.360
   cmd_valid,input,south,Metal2,70,1255.680,0.360
   cmd_ready,output,south,Metal2,71,1271.040,0.360
   cmd_data[0],input,south,Metal2,72,1286.400,0.360
   cmd_data[1],input,south,Metal2,73,1301.760,0.360
   cmd_data[2],input,south,Metal2,74,1317.120,0.360
   cmd_data[3],input,south,Metal2,75,1332.480,0.360
   cmd_data[4],input,south,Metal2,76,1347.840,0.360
   cmd_data[5],input,south,Metal2,77,1363.200,0.360
   cmd_data[6],input,south,Metal2,78,1378.560,0.360
   cmd_data[7],input,south,Metal2,79,1393.920,0.360
   cmd_data[8],input,south,Metal2,80,1409.280,0.360
   cmd_data[9],input,south,Metal2,81,1424.640,0.360
   cmd_data[10],input,south,Metal2,82,1440.000,0.360
   cmd_data[11],input,south,Metal2,83,1455.360,0.360
   cmd_data[12],input,south,Metal2,84,1470.720,0.360
   cmd_data[13],input,south,Metal2,85,1486.080,0.360
   cmd_data[14],input,south,Metal2,86,1501.440,0.360
   cmd_data[15],input,south,Metal2,87,1516.800,0.360
   cmd_data[16],input,south,Metal2,88,1532.160,0.360
   cmd_data[17],input,south,Metal2,89,1547.520,0.360
   cmd_data[18],input,south,Metal2,90,1562.880,0.360
   cmd_data[19],input,south,Metal2,91,1578.240,0.360
   cmd_data[20],input,south,Metal2,92,1593.600,0.360
   cmd_data[21],input,south,Metal2,93,1608.960,0.360
   cmd_data[22],input,south,Metal2,94,1624.320,0.360
   cmd_data[23],input,south,Metal2,95,1639.680,0.360
   cmd_data[24],input,south,Metal2,96,1655.040,0.360
   cmd_data[25],input,south,Metal2,97,1670.400,0.360
   cmd_data[26],input,south,Metal2,98,1685.760,0.360
   cmd_data[27],input,south,Metal2,99,1701.120,0.360
   cmd_data[28],input,south,Metal2,100,1716.480,0.360
   cmd_data[29],input,south,Metal2,101,1731.840,0.360
   cmd_data[30],input,south,Metal2,102,1747.200,0.360
   cmd_data[31],input,south,Metal2,103,1762.560,0.360
   cmd_last,input,south,Metal2,104,1777.920,0.360
   clk_core,input,south,Metal2,105,1793.280,0.360
   rst_core_n,input,south,Metal2,106,1808.640,0.360
   rst_afe_n,input,south,Metal2,107,1824.000,0.360
   clk_afe,input,south,Metal2,108,1839.360,0.360
   afe_valid,input,south,Metal2,109,1854.720,0.360
   afe_ready,output,south,Metal2,110,1870.080,0.360
   afe_data[0],input,south,Metal2,111,1885.440,0.360
   afe_data[1],input,south,Metal2,112,1900.800,0.360
   afe_data[2],input,south,Metal2,113,1916.160,0.360
   afe_data[3],input,south,Metal2,114,1931.520,0.360
   afe_data[4],input,south,Metal2,115,1946.880,0.360
   afe_data[5],input,south,Metal2,116,1962.240,0.360
   afe_data[6],input,south,Metal2,117,1977.600,0.360
   afe_data[7],input,south,Metal2,118,1992.960,0.360
   afe_data[8],input,south,Metal2,119,2008.320,0.360
   afe_data[9],input,south,Metal2,120,2023.680,0.360
   afe_data[10],input,south,Metal2,121,2039.040,0.360
   afe_data[11],input,south,Metal2,122,2054.400,0.360
   afe_data[12],input,south,Metal2,123,2069.760,0.360
   afe_data[13],input,south,Metal2,124,2085.120,0.360
   afe_data[14],input,south,Metal2,125,2100.480,0.360
   afe_data[15],input,south,Metal2,126,2115.840,0.360
   afe_data[16],input,south,Metal2,127,2131.200,0.360
   VDD,power,south,TopMetal1,128,2146.320,5.670
   afe_data[17],input,south,Metal2,129,2146.560,0.360
   afe_data[18],input,south,Metal2,130,2161.920,0.360
   afe_data[19],input,south,Metal2,131,2177.280,0.360
   afe_data[20],input,south,Metal2,132,2192.640,0.360
   afe_data[21],input,south,Metal2,133,2208.000,0.360
   afe_data[22],input,south,Metal2,134,2223.360,0.360
   afe_data[23],input,south,Metal2,135,2238.720,0.360
   afe_data[24],input,south,Metal2,136,2254.080,0.360
   afe_data[25],input,south,Metal2,137,2269.440,0.360
   afe_data[26],input,south,Metal2,138,2284.800,0.360
   afe_data[27],input,south,Metal2,139,2300.160,0.360
   afe_data[28],input,south,Metal2,140,2315.520,0.360
   afe_data[29],input,south,Metal2,141,2330.880,0.360
   afe_data[30],input,south,Metal2,142,2346.240,0.360
   afe_data[31],input,south,Metal2,143,2361.600,0.360
   afe_data[32],input,south,Metal2,144,2376.960,0.360
   afe_data[33],input,south,Metal2,145,2392.320,0.360
   afe_data[34],input,south,Metal2,146,2407.680,0.360
   afe_data[35],input,south,Metal2,147,2423.040,0.360
   afe_data[36],input,south,Metal2,148,2438.400,0.360
   afe_data[37],input,south,Metal2,149,2453.760,0.360
   afe_data[38],input,south,Metal2,150,2469.120,0.360
   afe_data[39],input,south,Metal2,151,2484.480,0.360
   afe_data[40],input,south,Metal2,152,2499.840,0.360
   VSS,ground,south,TopMetal1,153,2502.320,5.670
   afe_data[41],input,south,Metal2,154,2515.200,0.360
   afe_data[42],input,south,Metal2,155,2530.560,0.360
   afe_data[43],input,south,Metal2,156,2545.920,0.360
   afe_data[44],input,south,Metal2,157,2561.280,0.360
   afe_data[45],input,south,Metal2,158,2576.640,0.360
   afe_data[46],input,south,Metal2,159,2592.000,0.360
   afe_data[47],input,south,Metal2,160,2607.360,0.360
   afe_data[48],input,south,Metal2,161,2622.720,0.360
   afe_data[49],input,south,Metal2,162,2638.080,0.360
   afe_data[50],input,south,Metal2,163,2653.440,0.360
   afe_data[51],input,south,Metal2,164,2668.800,0.360
   afe_data[52],input,south,Metal2,165,2684.160,0.360
   afe_data[53],input,south,Metal2,166,2699.520,0.360
   afe_data[54],input,south,Metal2,167,2714.880,0.360
   afe_data[55],input,south,Metal2,168,2730.240,0.360
   afe_data[56],input,south,Metal2,169,2745.600,0.360
   afe_data[57],input,south,Metal2,170,2760.960,0.360
   afe_data[58],input,south,Metal2,171,2776.320,0.360
   afe_data[59],input,south,Metal2,172,2791.680,0.360
   afe_data[60],input,south,Metal2,173,2807.040,0.360
   afe_data[61],input,south,Metal2,174,2822.400,0.360
   afe_data[62],input,south,Metal2,175,2837.760,0.360
   afe_data[63],input,south,Metal2,176,2853.120,0.360
   afe_sof,input,south,Metal2,177,2868.480,0.360
   afe_eof,input,south,Metal2,178,2883.840,0.360
   pm_sleep_req,input,west,Metal3,1,0.360,71.400
   pm_sleep_ack,output,west,Metal3,2,0.360,101.220
   pm_wake,output,west,Metal3,3,0.360,131.460
   pm_idle,output,west,Metal3,4,0.360,161.280
   VSS,ground,west,Metal5,5,5.040,1047.060
   VDDT,power,north,TopMetal1,1,421.520,2069.550
   VSS,ground,north,TopMetal1,2,763.520,2069.550
   VDDT,power,north,TopMetal1,3,1177.520,2069.550
   VDDT,power,north,TopMetal1,4,1933.520,2069.550
   VSS,ground,north,TopMetal1,5,2351.120,2069.550
   VDDT,power,north,TopMetal1,6,2689.520,2069.550
   scan_en,input,east,Metal3,1,3112.440,19.320
   scan_mode,input,east,Metal3,2,3112.440,22.680
   scan_in[0],input,east,Metal3,3,3112.440,26.040
   scan_in[1],input,east,Metal3,4,3112.440,29.400
   scan_in[2],input,east,Metal3,5,3112.440,32.760
   scan_in[3],input,east,Metal3,6,3112.440,36.120
   scan_in[4],input,east,Metal3,7,3112.440,39.480
   scan_in[5],input,east,Metal3,8,3112.440,42.840
   scan_in[6],input,east,Metal3,9,3112.440,46.200
   scan_in[7],input,east,Metal3,10,3112.440,49.560
   scan_in[8],input,east,Metal3,11,3112.440,52.920
   scan_in[9],input,east,Metal3,12,3112.440,56.280
   scan_in[10],input,east,Metal3,13,3112.440,59.640
   scan_in[11],input,east,Metal3,14,3112.440,63.000
   scan_in[12],input,east,Metal3,15,3112.440,66.360
   scan_in[13],input,east,Metal3,16,3112.440,69.720
   scan_in[14],input,east,Metal3,17,3112.440,73.080
   scan_in[15],input,east,Metal3,18,3112.440,76.440
   scan_out[0],output,east,Metal3,19,3112.440,79.800
   scan_out[1],output,east,Metal3,20,3112.440,83.160
   scan_out[2],output,east,Metal3,21,3112.440,86.520
   scan_out[3],output,east,Metal3,22,3112.440,89.880
   VDD,power,east,Metal5,23,3107.760,90.720
   scan_out[4],output,east,Metal3,24,3112.440,93.240
   scan_out[5],output,east,Metal3,25,3112.440,96.600
   scan_out[6],output,east,Metal3,26,3112.440,99.960
   scan_out[7],output,east,Metal3,27,3112.440,103.320
   scan_out[8],output,east,Metal3,28,3112.440,106.680
   scan_out[9],output,east,Metal3,29,3112.440,110.040
   scan_out[10],output,east,Metal3,30,3112.440,113.400
   scan_out[11],output,east,Metal3,31,3112.440,116.760
   scan_out[12],output,east,Metal3,32,3112.440,120.120
   scan_out[13],output,east,Metal3,33,3112.440,123.480
   scan_out[14],output,east,Metal3,34,3112.440,126.840
   scan_out[15],output,east,Metal3,35,3112.440,130.200
   VSS,ground,east,Metal5,36,3107.760,170.100
   VDD,power,east,Metal5,37,3107.760,241.920

.. pin table end

Pin moves since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below give every signal pin and supply tap at release 1.3 and on
the release 1.4 layout, by centre. They are written by ``make pin_moves``
from ``runs/pins_release_1_3.csv`` (written once by ``make release_pins``
from the release 1.3 layout) and the pins of the current layout. A tap that
changed edge would show as removed and added; none did.

.. include:: pin_moves.rst

Clocks and resets
-----------------

``clk_core`` (155 MHz, 6.45 ns) and ``clk_afe`` (40 MHz, 25 ns) are
asynchronous to each other. Each drives a clock tree inside the block, so the
block's port registers are clocked some time after the clock port. The chip's
tree must treat each clock pin as a sink with the insertion delay below, so
that the chip's registers on the other end of a port path are clocked
together with the block's port registers. The port constraints take as
reference (``-reference_pin``) the register whose arrival lies nearest the
mean arrival over every register of the clock, at each corner, and the
figures below are the arrival at that register. They are the mean arrival
over the clock's registers from ``make clocks`` in the release run of
``make signoff``, which reads the flow's extraction with
sign-off's capacitance scale at the slow and fast corners, without derates.
The typical corner was not taken. The spread is the earliest and latest
register of each tree. The clock to output arcs of the Liberty models
include this latency.

.. list-table:: Insertion delay at the port registers, release 1.4
   :header-rows: 1

   * - clock
     - slow (ns)
     - fast (ns)
     - tree spread, slow (ns)
     - tree spread, fast (ns)
   * - ``clk_core``
     - 2.702
     - 1.160
     - always-on 2.616 to 2.732, tracking 2.661 to 2.785
     - always-on 1.136 to 1.188, tracking 1.139 to 1.190
   * - ``clk_afe``
     - 0.792
     - 0.349
     - 0.783 to 0.808
     - 0.341 to 0.361

Release 1.3 gave 2.696 and 1.159 ns for ``clk_core`` and 0.853 and 0.369 ns
for ``clk_afe``. The trees were built again on the release 1.4 outline, and
the ``clk_afe`` tree came out 61 ps earlier; the cause was not analysed
further. 19,135 of the 21,959 flops on the ``clk_core`` trees are tracking
flops (the 127 tracking spare flops included), so the mean lies on the
tracking tree's side. ``make clocks`` passes on the trees' own limits (skew
0.116 ns in the always-on tree and 0.124 ns in the tracking tree against
0.150 ns, insertion 2.732 and 2.785 ns against 2.820 ns, memory leads 0.348
to 0.409 ns, all at the slow corner). The sign-off's clock check passed in
all 24 items.

The tracking tree's clock stops between frames at the domain gate, which is
below the ``clk_core`` pin, so the chip's tree sees the same load on the
pin whether the tracking clock runs or not.

The port budgets count from the arrival at the reference register. An
input budget is the time from the chip's launching edge, taken at that
arrival, to the input's arrival at the block's pin. An output budget is the
time that the chip needs from the block's pin to its capturing register. The
block has the rest of the period less 0.2 ns of uncertainty.

.. list-table:: Port budgets (slow corner)
   :header-rows: 1

   * - ports
     - clock
     - outside, input and output
     - inside
   * - ``afe_*``
     - ``clk_afe``
     - 11.0 ns
     - 13.8 ns
   * - ``cmd_*``
     - ``clk_core``
     - 2.6 ns
     - 3.65 ns
   * - ``rpt_*``
     - ``clk_core``
     - 2.9 ns
     - 3.35 ns
   * - ``pm_*``
     - ``clk_core``
     - 3.2 ns
     - 3.05 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_afe``
     - 5.0 ns in the functional modes, 8.0 ns in shift (a fifth of the
       period)
     -
   * - ``scan_in[1:15]``, ``scan_out[1:15]``
     - ``clk_core``
     - 1.29 ns in the functional modes, 8.0 ns in shift
     -

Every budget has a minimum of 0 ns for hold. Both resets are asynchronous,
active low, and released inside the block through two-flop synchronizers.
They need no timing at the chip level beyond a pulse of two cycles of the
slower clock, and ``rst_afe_n`` must stay high while ``scan_mode`` is high.

.. list-table:: Each reset alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - resets ingest (the baselines valid flag), the command decoder, the
       configuration registers, the report path and the FIFO write side, and
       puts the power controller asleep, which isolates the tracking domain
       and holds it in reset. ``pm_sleep_ack`` is 1 after it.
   * - ``rst_afe_n``
     - resets the AFE input registers and the FIFO write side and aborts the
       frame in ingest. Baselines, configuration and tracks are kept.
   * - tracking domain
     - has no reset port. It is reset alone by a sleep and wake, which
       asserts ``trk_rst_n`` for 16 cycles.

Power
-----

.. list-table:: Supplies and taps
   :header-rows: 1

   * - net
     - domain
     - taps (layer, centre in um)
   * - VDD
     - always-on (PD_AON)
     - TopMetal1 (936.720, 5.670) and (2146.320, 5.670) on the south edge,
       Metal5 (3107.760, 90.720) and (3107.760, 241.920) on the east edge
   * - VDDT
     - tracking (PD_TRK)
     - TopMetal1 (421.520, 2069.550), (1177.520, 2069.550),
       (1933.520, 2069.550) and (2689.520, 2069.550) on the north edge
   * - VSS
     - both, joined in metal
     - TopMetal1 (1217.120, 5.670) and (2502.320, 5.670) south,
       (763.520, 2069.550) and (2351.120, 2069.550) north, Metal5
       (3107.760, 170.100) east and (5.040, 1047.060) west

These are the sources of both sign-off configurations, in
``signoff/ttp_taps.toml``, which ``make tap_sources`` writes from the
layout's tap pins, and ``make check_taps`` holds both configurations to the
layout's taps and straps. The block's grids end on TopMetal1
(vertical) and Metal5 (horizontal). The chip reaches the TopMetal1 taps from
TopMetal2 above them, and the Metal5 taps with Metal5 that abuts them at the
die's edge. Both supplies are 1.2 V, so no level shifter is needed.

Power at the peak workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak workload is ten contacts with two merged pairs at 1,000 frames/s.
The bench's ``workload`` case (``model/gen_cases.py``, ``case_workload``),
which sign-off's ``[power]`` table runs, is that workload: after power-on and
one frame that loads the baselines, it sends three frames 1 ms apart, each of
ten contacts, four of them in two merged pairs that the watershed splits. Its
window of 2.1 ms holds the load frame and three tracked frames, where 1,000
frames/s would give 2.1 tracked frames, so its power is not below the peak
workload's. The tracking clock runs in 12.07% of its cycles, while frames
are handed over and processed, and is stopped in between. The clock trees
still take about two thirds of the total, most of it in the always-on tree,
which runs on every cycle.

.. list-table::
   :header-rows: 1

   * - corner
     - total
     - clock
     - source
   * - typical (1.2 V, 25 C)
     - 22.57 mW
     - 14.11 mW
     - release 1.4 sign-off, workload run
   * - typical (1.2 V, 25 C)
     - 22.83 mW
     - 14.36 mW
     - release 1.3 sign-off, workload run
   * - typical (1.2 V, 25 C)
     - 22.49 mW
     - 14.20 mW
     - release 1.2 sign-off, workload run
   * - typical (1.2 V, 25 C)
     - 22.5 mW
     - 14.2 mW
     - ``make workload_power THREADS=4`` (``flow/views_power.tcl``) on the
       release 1.2 layout, with the activity of sign-off's workload run on it
   * - slow (1.08 V, 125 C)
     - 18.0 mW
     - 11.3 mW
     - the same run

Release 1.1 drew 86.49 mW at the typical corner, 61.7 mW of it in the clock.
``runs/power.rst`` breaks both releases down by domain and by clock tree
level. The project's script reads the routed netlist with the corner's
Liberty and the views' parasitics, and sets every pin's activity from the
workload activity (``VIEWS_ACTIVITY`` pointing at that run's
``activity/activity.tcl``). The slow corner draws less current than the
typical one (16.7 mA against 18.7 mA), because its supply is 10% lower, so
the typical corner sets the supply current. The fast corner's power was not
computed. Between frames the block draws less than this average, and while
a frame is processed more: the workload's power is the mean over a window
in which the tracking clock runs about an eighth of the time.

Leakage with VDDT off
~~~~~~~~~~~~~~~~~~~~~

With VDDT off only the always-on cells leak. The figures are each cell's
``cell_leakage_power`` from the kit's Liberty, summed by the supply that the
DEF joins it to (``make leakage``, ``flow/views_leakage.tcl``). The power
switch's own leakage is the chip's.

.. list-table::
   :header-rows: 1

   * - corner
     - PD_AON (VDD)
     - PD_TRK (VDDT, when on)
   * - typical
     - 20.3 uW
     - 102.6 uW
   * - slow
     - 29.5 uW
     - 162.4 uW

These are from ``make leakage THREADS=8`` on the release 1.4 build, over
355,492 instances of which 298,724 are on VDDT. Release 1.3 leaked 20.6 and
107.1 uW at the typical corner and 29.9 and 163.2 uW at the slow one, with
more decap on the larger outline. Release 1.2 leaked 5.5 and 30.9 uW at the
typical corner and 25.8 and 143.6 uW at the slow one. The difference is the decap: the kit's Liberty
gives a decap_8 791 pW of leakage at the typical corner, where the gate
current is larger, and 197 pW at the slow one (``runs/decap_spares.rst``).

Static IR drop
~~~~~~~~~~~~~~

The requirement is a drop within 2% of the supply (24 mV) at 1.25 times the
power of the peak workload, from the supply to the cells. The block's share
is measured from its taps: sign-off feeds each net at its taps alone, at the
power of the workload run at the typical corner (22.57 mW), with the
workload's activity, and holds it to 2% / 1.25 = 1.6%. The chip's grid,
from the supply to the taps, gets what is left. Because drop is in
proportion to current, both levels are scaled to 1.25 times the power.

.. list-table:: Drop from the taps, release 1.4 sign-off (``ir/``) and ``make busy_power``
   :header-rows: 1

   * - net
     - at 22.57 mW (workload mean)
     - at 1.25 times
     - left to the chip ahead of the taps
     - busy window, 87.57 mW
     - busy window at 1.25 times
   * - VDD
     - 0.68% (8.18 mV)
     - 0.85% (10.2 mV)
     - 1.15% (13.8 mV)
     - 0.70% (8.44 mV)
     - 0.88% (10.5 mV)
   * - VDDT
     - 0.094% (1.12 mV)
     - 0.12% (1.4 mV)
     - 1.88% (22.6 mV)
     - 0.80% (9.60 mV)
     - 1.00% (12.0 mV)
   * - VSS
     - 0.34% (4.05 mV)
     - 0.42% (5.1 mV)
     - 1.58% (18.9 mV)
     - 0.79% (9.52 mV)
     - 0.99% (11.9 mV)

The chip's figure is the drop at the worst tap of the net, with the block
drawing 1.25 times its workload current. The block's analysis takes every tap
of a net at one voltage, so taps of one net should be fed alike. The drop
rests on the typical corner's power, as sign-off computes it. The workload
mean is the mean over the workload's window, in which the tracking clock
runs on 12.07% of the cycles. The busy window is one frame's processing in
that run, from the domain gate's first edge to its last, for the frame with
the most such edges (13,807 cycles from 13,606.275 ns,
``signoff/ttp_busy.toml``), and the VDDT drop there is 8.6 times the mean's.
While a frame is processed, the chip's grid should therefore be budgeted
with the busy window's figures, which leave 1.00% to 1.12% of the supply
ahead of the taps on each net. The worst places in the busy window, as at
the workload mean, are a register of the power controller in the west of
the strip (VDD, ``u_power_ctrl/handed_high_next_q[15]`` at 23.9, 150.7 um),
a clock group buffer at the west edge of the tracking region (VDDT,
``clock_group_6`` at 36.0, 514.6 um) and a cell in the west of the strip
(VSS, ``aonaaaa`` at 106.8, 102.4 um). The sign-off's ``ir`` group passed in
3 of 3 items in both configurations. Release 1.3 dropped 0.69%, 0.081% and
0.29% at its mean of 22.83 mW, and 0.71%, 0.70% and 0.72% over the same busy
window, on the larger grid with the same taps. The VDDT and VSS drops over
the window rose by about 0.1 point on the narrower release 1.4 grid
(``runs/signoff_release_1_4.rst``).

Current profile and on-die capacitance
--------------------------------------

Between frames the tracking clock is stopped and VDDT carries leakage alone.
When a frame is handed over, the domain gate opens and the VDDT current
rises to about 49 mA in the first cycle, and stays there for the next few
cycles, before the frame's beats reach the tracking units. While the frame
is processed VDDT averages 60 mA, and its busiest cycles draw about twice
that.

.. list-table:: Supply current at the typical corner (1.2 V, 25 C), workload run, frame 2, release 1.4
   :header-rows: 1

   * - window
     - VDD (mA)
     - VDDT (mA)
   * - clock stopped, 64 cycles before the gate opens
     - 11.97
     - 0.09
   * - first cycle after the gate opens
     - 17.81
     - 48.57
   * - first 2 cycles
     - 19.84
     - 48.56
   * - first 4 cycles
     - 21.35
     - 48.55
   * - first 16 cycles
     - 21.09
     - 49.87
   * - busy window, 13,807 cycles (sign-off)
     - 13.08
     - 59.83
   * - largest single cycle
     - 33.68 (cycle 1,708)
     - 124.21 (cycle 2,581)

The windows are counted from the domain gate's first edge at 13,606.275 ns,
the start of the busy window under Static IR drop. The stopped window is the
64 cycles before it. ``make current_profile`` simulates the workload on the
routed netlist after the ECO stage (``tests/power/ttp_profile_tb.sv``), with
the block's nets dumped over each window, sets each net's transitions and
duty on every pin of the net, and sums the timer's power of each cell by
the supply that its power pin is on (``scripts/current_profile.py`` and
``scripts/current_profile.tcl``, typical Liberty and parasitics of ``make
views``). The busy mean is sign-off's, from the drop reports of ``make
busy_power``. The largest single cycle is the largest of the first cycle
and of the three cycles of each supply that switch the most net
capacitance, so a cycle that draws more through the memories or internal
power could be missed. The stopped current on VDDT is now mostly the
decap's leakage.

.. list-table:: Capacitance between each supply and VSS, release 1.4
   :header-rows: 1

   * - part
     - VDD (nF)
     - VDDT (nF)
   * - decap cells (20,064 and 98,456)
     - 0.895
     - 4.337
   * - signal nets held in the first cycle
     - 0.400
     - 2.312
   * - total
     - 1.295
     - 6.649

A decap cell's capacitance is the gate capacitance of its two devices,
Cox W L, with the sizes of the kit's device netlist
(``sg13g2_decap_4``: nMOS 0.42 x 1.0 um, pMOS 1.0 x 1.0 um, and twice that
in ``sg13g2_decap_8``) and the oxide of the typical thin-oxide models
(2.24 nm nMOS, 1.97 nm pMOS), which gives 24.0 fF and 48.0 fF. The script
counts decap cells in the layout by master and by the net on their VDD pin,
and ``make current_profile_decaps`` sees three cells added to a copy of the
layout counted over the layout's own. The cells' own part is the wire
capacitance (views' parasitics) and pin capacitance (Liberty) of every
signal net that does not switch in the first cycle after the gate opens,
counted to the supply of its driver. It is taken at full value, so it is an
upper estimate. Junction capacitance, the memories' internal capacitance and
the grid's own capacitance are not counted.

The first cycle's droop on VDDT is an estimate, since sign-off analyses
static drop only. The grid's effective resistance is taken as sign-off's
worst drop over the net's current in the busy window:

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - current
     - resistance
   * - VDD
     - 8.44 mV
     - 13.1 mA
     - 645 mOhm
   * - VDDT
     - 9.60 mV
     - 59.8 mA
     - 160 mOhm
   * - VSS
     - 9.52 mV
     - 72.9 mA
     - 131 mOhm

The first cycle takes 0.313 nC from VDDT, close to the 0.35 nC of a mean
busy cycle (66 mW at 1.2 V and 155 MHz). Its step of 48.5 mA flows through
the loop of VDDT and VSS (291 mOhm), which with 6.65 nF has a time constant
of 1.93 ns, inside the 6.45 ns cycle. The grid takes over the step within
the cycle, and the step times R (1 - exp(-T / RC)) gives 13.6 mV (1.13%) at
the end of the first cycle. The clock edge draws most of the charge in a
fraction of a nanosecond, faster than the time constant. If the capacitance
alone supplied it, the droop would be 47.1 mV, which bounds the estimate
from above. Release 1.3 had 6.91 nF on VDDT and gave 12.2 mV with a bound of
45.1 mV; the smaller outline holds 5.9% less decap on VDDT, and its
narrower grid has more resistance. Release 1.2, without decap, had 2.28 nF
on VDDT, and that bound was 135 mV. The chip's grid ahead of the taps and
the package are in neither figure.

The figures are from ``make busy_power`` (in ``make signoff``), ``make
views``, ``make current_profile`` and ``make current_profile_decaps`` on
the release 1.4 build of commit ``23de0e1``.

Sleep and wake
--------------

The power manager drives ``pm_sleep_req`` and reads ``pm_sleep_ack``,
``pm_wake`` and ``pm_idle``, all on ``clk_core`` on the west edge.
``pm_idle`` rises after ``IDLE_FRAMES`` frames without a touch, and the power
manager may then raise ``pm_sleep_req``.

The block finishes the frames it has taken, lets the last report packet out,
then enables isolation, stops the tracking clock, asserts ``trk_rst_n`` and
raises ``pm_sleep_ack``, one step a cycle. VDDT may be switched off once
``pm_sleep_ack`` is 1 while ``pm_sleep_req`` is 1. ``pm_sleep_req`` must stay
low from its fall until ``pm_sleep_ack`` has fallen, so that this never holds
during a wake. While asleep, ingest keeps
tracking the baselines, commands and register reads work, and a touch frame
raises ``pm_wake``.

To wake the block, the power manager restores VDDT to its full value and only
then lowers ``pm_sleep_req``. The block starts the tracking clock with
``trk_rst_n`` held for 16 cycles, releases it, and five cycles later lifts
isolation and allows frames to be handed over. ``pm_sleep_ack`` and
``pm_wake`` fall one cycle after that, at the 24th clk_core edge counted from
the first that samples the request at 0 (specification, Wake). After ``rst_core_n`` the block is asleep and waits
for the power manager's request to be 0, so VDDT must be on before
``pm_sleep_req`` is 0 after a reset too.

While the block is awake, the tracking clock is also stopped between frames,
inside the block and without a handshake: isolation stays off, ``trk_rst_n``
stays high and the tracking state is kept. A sleep request that arrives
while the clock is stopped finds nothing to drain, and ``pm_sleep_ack``
rises within eight cycles in the bench's clock stop cases. The power manager
sees no difference at the ports.

.. list-table:: State across a sleep
   :header-rows: 1

   * - state
     - domain
     - across VDDT off
   * - baselines, baselines valid flag, idle count
     - always-on
     - kept
   * - configuration registers, frame counters, command decoder
     - always-on
     - kept
   * - tracks (validity, position, velocity, age), frame buffers, labels,
       statistics
     - tracking
     - lost, the first frame after wake starts with no track
   * - report stream, drop event, busy status, tracking scan outputs
     - tracking to always-on
     - clamped to 0 by isolation from before ``pm_sleep_ack`` rises until
       one cycle before it falls

The sleep simulation of the routed netlist (``make netlist_sims``, below)
shows nothing unknown past the clamps while VDDT is off, and the first report
after each wake equal to the model's.

Sleep simulation
~~~~~~~~~~~~~~~~

``tests/sleep/ttp_sleep_tb.sv`` runs the bench's ``sleep`` case around the
routed netlist after the ECO stage, in four states with the kit's cell and
SRAM models and no timing. The case sleeps three times: after a request in
the last beat of a handed frame, after a request during an open tracker
packet, and after a request that stands through ``rst_core_n``. When
``pm_sleep_ack`` rises under a standing request, the bench forces every net
that leaves VDDT to unknown and sets every word of the 19 tracking SRAMs
unknown. VDDT returns when ``pm_wake`` rises, or half a cycle after the
request falls.

Every one of the 19,008 tracking registers takes its reset from logic (a
reset synchronizer behind the scan-mode multiplexer), and the bench requires
each to be held in reset one cycle after ``pm_sleep_ack`` rises and again as
VDDT returns, so that each is 0 when the supply comes back. A register whose
reset is tied off would be made unknown through its cell model
(``tests/sleep/tracking_state.py``). In the routed netlist of release 1.4
these are the 127 tracking spare flops, which are made unknown in every
sleep. The latches of the 2,692 clock gates on the tracking tree (``make
clocks``) are
not made unknown, because the stopped tracking clock holds their clock input low, so they follow their enable as soon as
VDDT returns.

While VDDT is off, every output port, every always-on register and every
clamp output (which must be 0) is checked in every ``clk_core`` cycle. After
each wake the bench compares every beat of the first tracker packet with the
case's expected packets, which ``model/ttp_model.py`` wrote, and names the
packet and its beats.

.. list-table:: ``make netlist_sims`` in the release 1.4 run of ``make signoff``
   :header-rows: 1

   * - sleep
     - request
     - VDDT off
     - VDDT back on
     - first tracker packet after wake
   * - 1
     - in the last beat of a handed frame
     - 6,144 cycles
     - ``pm_wake``
     - packet 3, expected beats 9 to 11, matched
   * - 2
     - during an open tracker packet
     - 2,201 cycles
     - ``pm_wake``
     - packet 6, expected beats 19 to 20, matched
   * - 3
     - standing through ``rst_core_n``
     - 2,439 cycles
     - request fell
     - packet 13, expected beats 43 to 44, matched

In every cycle with VDDT off no output port, always-on register or clamp
output was unknown. All 19,008 tracking registers were held in reset one
cycle after ``pm_sleep_ack`` rose and as VDDT returned, and all 81 nets that
leave VDDT are read by the 81 clamps. All 15 tracker packets
and 6 read responses of the case matched the model. The power-up simulation
of the same run saw ``pm_sleep_ack`` fall 24 cycles after the request, as in
release 1.2 and 1.3. ``make netlist_sims_fail THREADS=8`` on the working
build of ``23de0e1`` (the release DEF) showed the runs failing on each of
these bad inputs, and on two
of the scan simulation (``scan_mode_low``, ``capture_gate_scan_en``).

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - failure
   * - ``bypassed_clamp``
     - the isolation input of the ``drop_event`` clamp tied high
     - an unknown clamp output while VDDT is off (in release 1.1 the
       unknown reached ``drop_pulse_q``, which the enable register now
       keeps from it)
   * - ``port_reset``
     - ``u_trk/u_tracker/track_valid[0]`` reset from the ``rst_core_n``
       port instead of the tracking reset
     - one tracking register out of reset while VDDT is off
   * - ``wrong_frame``
     - bit 0 of the last beat of packet 3 changed in a copy of the case's
       expected packets
     - the bench stops at beat 2 of packet 3, the first packet after the
       first wake

The simulation has no delays, so it says nothing about glitches on the
clamps while VDDT falls or rises. Nets into the tracking domain are not
checked, and the supply of every cell is taken from the DEF.

Test
----

Scan is full scan with muxed scan flops in 16 chains, from ``scan_in[n]`` to
``scan_out[n]``. No chain crosses a clock or a power domain.

.. list-table:: Scan chains of the routed netlist
   :header-rows: 1

   * - chains
     - length
     - clock
     - domain
   * - 0
     - 617
     - ``clk_afe``
     - always-on
   * - 1, 2
     - 1,397 each
     - ``clk_core``
     - always-on
   * - 3 to 8, 10 to 14
     - 1,462 each
     - ``clk_core``
     - tracking, through ``scan_clamp_<n>``
   * - 9, 15
     - 1,463 each
     - ``clk_core``
     - tracking, through ``scan_clamp_<n>``

The lengths are those of ``make check THREADS=8`` on the release layout and
of the shift simulation on the routed netlist (below), which agree. All
22,419 scan flops are on a chain.

During scan test the tester holds ``scan_mode`` at 1 and ``rst_afe_n`` at 1,
drives ``scan_en`` at 1 to shift and 0 to capture, and runs both clock ports
at up to 25 MHz (40 ns). VDDT must be on. ``scan_mode`` drives every reset
made inside the block from ``rst_core_n``, so that no shifted value clears a
chain, and holds isolation off, so that the clamps on chains 3 to 15 pass the
chain outputs whatever state is shifted into the power controller.
``scan_en`` opens every clock gate. The domain gate of the tracking clock
takes ``scan_en`` or ``scan_mode`` as its test enable, so it also passes the
capture edge, whatever value its enable register and the sleep sequence were
shifted to. In release 1.1 it took ``scan_en`` alone, and a pattern with a 0
in either left the 19,008 tracking flops without a capture edge.

The shift simulation of the routed netlist (``make netlist_sims``) shifts
every chain through its full length in both directions of every bit. While
it shifts zeros into the power controller's flops, which in functional terms
isolate the tracking domain and hold it in reset, the tracking chains still
shift through their clamps on ``scan_mode`` alone. With ``scan_mode`` at 0
the chains fail (``make netlist_sims_fail``). The simulation then captures
once, with the domain gate's enable register loaded with 0, the always-on
chains loaded with zeros and the tracking chains with random bits, and
requires every tracking chain to show captured flops. With the gate's test
enable forced back to ``scan_en`` alone the capture fails
(``make netlist_sims_fail``, case ``capture_gate_scan_en``).

Left to the chip
----------------

.. list-table::
   :header-rows: 1

   * - item
     - what the chip does
   * - power switch for VDDT
     - the block holds no switch, and the kit has no power switch cell. The
       chip switches VDDT from outside the block, under its power manager,
       and feeds the four VDDT taps from it.
   * - metal fill and density
     - the block has filler cells but no metal fill, and the kit's density
       rules were not run on it. The chip fills the whole die, the block's
       area included, on the block's GDS as placed, and runs the density
       rules there.
   * - seal ring
     - the block has none. The chip's seal ring is drawn at the die's edge.
   * - supply budget
     - the chip's grid may drop at most the figures under Static IR drop
       ahead of the taps.
   * - clock balancing
     - the chip's trees treat ``clk_core`` and ``clk_afe`` at the block's
       pins as sinks with the insertion delays under Clocks and resets.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - figures
     - run and commit
   * - outline, pins and taps, power at the typical corner from sign-off,
       IR drop at the workload mean and over the busy window, insertion
       delays and tree spreads, netlist simulations, scan chains
     - release 1.4, ``make signoff THREADS=8`` on ``23de0e1``
       (``runs/signoff_release_1_4.rst``)
   * - timing model arcs, PD_TRK and clamp counts, damaged views caught,
       pin table, leakage by domain, current profile and on-die capacitance
     - ``make views``, ``make test_views``, ``make pin_table``, ``make
       leakage``, ``make current_profile`` and ``make
       current_profile_decaps``, ``THREADS=8``, on the same release build
   * - pin moves
     - ``make pin_moves`` on the working build of ``23de0e1`` (the same DEF,
       sha256 ``1acc8b9e``), against ``runs/pins_release_1_3.csv``
   * - power at the slow corner from the project's script
     - ``make workload_power THREADS=4`` on the release 1.2 layout (not run
       again)

Not taken for this build: the typical corner's insertion delay of
``clk_core``, the fast corner's power, and the project's own power script
at the slow corner on the release 1.4 layout.
