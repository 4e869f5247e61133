Decap and spare cells (release 1.3)
===================================

Release 1.2 filled its free sites with plain fill only and had no spare cells.
Release 1.3 adds decap in both regions and 168 spare groups, with the RTL, the
outline, pins, taps and port timing unchanged. The figures below come from
``make gds THREADS=8`` on the commits named, each on the synthesized netlist
of release 1.2, and from ``make clocks`` on the same build.

Decap beside the clock leaves
-----------------------------

The first run placed decap in every free run of four sites or more, locked,
with a gap of plain fill at most 46 um after the last one in every row
(a first version of ``flow/route_decap.tcl``, not committed). The ECO stage kept every decap
cell, but its clock leaf sizing moved grown leaves, and the clock gates
that they pushed aside, by up to 72 um (30.5 um in release 1.2), since a
locked decap cannot give way:

.. code-block:: text

   (72.42, 'clock_leaf_1360', 'sg13g2_buf_2', 'sg13g2_buf_16')
   (66.78, 'u_trk\/u_filter\/clockgate$_283', 'sg13g2_slgcp_1', 'sg13g2_slgcp_1')
   CLOCKS FAIL: skew tracking slow 0.161 ns over 0.150

Keeping the sites beside each resizable clock buffer free of decap, as wide
as the growth to buf_16, still left a 60 um move, because logic fills most
of those sites, and the same room on both sides gave 0.156 ns. Decap is now
left out on each side of each leaf, stand-in and memory clock buffer until
the free sites there add up to that growth. That takes 24,635 decap cells
out, and both trees came to 0.127 and 0.123 ns.

A group buffer loaded by the tail pass
--------------------------------------

With the spare cells in, the tracking tree came to 0.135 ns, against the
130 ps that leave 20 ps of the limit. Its latest register,
``u_trk/u_watershed/free_q[236]``, sits on a gated leaf below
``clock_group_69``. The ECO stage's tail pass had removed the first stand-ins
of five ungated groups on that buffer and hung their second stand-ins, now
buf_8, on its net, so the buf_4 drove five more inputs and the gated group
ended 0.181 ns after the median. Sizing the group buffers afterwards did not
help, because no size of ``clock_group_69`` kept its other branches within
30 ps of the median. The removal now sizes the group buffer with the
stand-in and the leaf, and is kept only if the latest register below the
group buffer comes earlier (commit ``f861eb8``).

.. list-table::
   :header-rows: 1

   * - build
     - always-on skew
     - tracking skew
     - tracking insertion
   * - release 1.2
     - 0.125 ns
     - 0.113 ns
     - 2.759 ns
   * - decap, no room beside the leaves
     - 0.127 ns
     - 0.161 ns
     - 2.820 ns
   * - decap with room by free sites
     - 0.127 ns
     - 0.123 ns
     - 2.771 ns
   * - with spare cells
     - 0.123 ns
     - 0.135 ns
     - 2.788 ns
   * - with the group buffer sized in the tail pass
     - 0.122 ns
     - 0.122 ns
     - 2.776 ns

Fill share and the ECO stage
----------------------------

At the route stage the rows hold 125,182 decap cells (815,380 sites) and
335,347 sites of plain fill, 29.1% of the free sites: 23,760 gaps of at
least three sites and the room beside the clock buffers. The ECO stage then
inserted 129 buffers, resized 143 cells besides the clock leaves and
stand-ins, and took 19,787 sites of plain fill, 5.9% of it, with no
legalization error. Its largest move was 33.8 um. The route stage's antenna
repair on the global routes placed 2 diodes, and the ECO stage needed none
(its 9 antenna violations on the global routes were cured by jumpers).
The decap count and capacitance are the same before and after the ECO
repair:

.. code-block:: text

   decap: eco stage, before the repair, VDD 20443 cells 0.911 nF
   decap: eco stage, before the repair, VDDT 104739 cells 4.611 nF
   decap: eco stage, after the repair, VDD 20443 cells 0.911 nF
   decap: eco stage, after the repair, VDDT 104739 cells 4.611 nF

Spare cells and their netlist names
-----------------------------------

The spare groups' tie nets first had the names of their tie cells. The
routed netlist's equivalence proof, the sleep check and the netlist
simulations passed, but sign-off's netlist reader refused it:

.. code-block:: text

   ERROR power        0 of 1 items passed, 283 s
   error run: yosys exited with 1: .../final.v:229823: ERROR: Cannot add cell `\spare_0_0_high'
   because a signal with the same name was already created

The nets now end in ``_net``. Utilization counting the memories went from
60.4% to 60.9% in the strip and from 60.6% to 60.9% in the tracking region,
with 0.0277 mm2 of spare cells.

Leakage
-------

``make leakage`` on the release 1.2 layout and on the 1.3 build:

.. list-table::
   :header-rows: 1

   * - domain and corner
     - release 1.2
     - release 1.3
   * - strip (VDD), slow corner
     - 25.8 uW
     - 29.9 uW
   * - strip (VDD), typical corner
     - 5.5 uW
     - 20.6 uW
   * - tracking region (VDDT), slow corner
     - 143.6 uW
     - 163.2 uW
   * - tracking region (VDDT), typical corner
     - 30.9 uW
     - 107.1 uW

The kit's Liberty gives a decap_8 a leakage of 791 pW at the typical corner
and 197 pW at the slow one (gate current at the higher supply), so decap
more than triples the typical leakage. The strip's leakage in sleep, where
only VDD is on, rises by 4.1 uW at the slow corner.
