Choice of the lane count
========================

The lane count ``P`` (``LANES`` in ``rtl/ttp_pkg.sv``) was set from trial
synthesis of the whole design at each accepted value, with the project's
synthesis script at the slow corner and a 6.45 ns clock, before any layout
repair. The counts include the 23 SRAMs and the buffers that synthesis adds.

.. list-table::
   :header-rows: 1

   * - P
     - synthesized cells
     - registers
     - area (um2, SRAMs included)
     - estimated instances as placed
   * - 8
     - 122,655
     - 24,996
     - 3,661,609
     - 138,107 measured after placement, about 143,000 with the clock tree
   * - 4
     - 108,172
     - 23,146
     - 3,439,580
     - about 127,000
   * - 2
     - 103,093
     - 22,632
     - 3,365,977
     - about 121,000

The placed estimates for P = 4 and P = 2 apply the ratio measured at P = 8
(138,107 placed instances for 122,655 synthesized cells, before the clock
tree) and add about 5,000 instances for the clock trees and hold repair. No
count reaches the 150,000 cells at which P must be lowered. P = 2 comes
nearest to the planned 105,000 instances as placed, so the design uses
``P = 2``. An image pass then takes 1,024 cycles, and a frame still fits
many times over into the 155,000 cycles available at 1,000 frames/s.

Most of the design does not scale with P: the tracker, the watershed, the
statistics records, the equivalence table of 254 codes and the always-on side
stay the same size, so halving P twice saves only 16% of the cells.
