Size of the RTL of 0cda6b3
==========================

The planned size is restated for the RTL of 0cda6b3: the run past the copies, the mends of C1's holds of transfers and
held results, and the write-bus gates opened from flip-flops, with synthesis without resource sharing (the flow's
since place-14). The flat count is that of the clean build of signoff-12 (53b020a, the same RTL and synthesis):
130,360 cells in the flat netlist (13 buffers, two ties and the 16 macros included) and 130,329 logic cells placed, of
which 20,526 flip-flops. ``make size`` (synthesis by unit) ran in main's checkout at 9da0d8c.

.. list-table::
   :header-rows: 1

   * - figure
     - 65ba743, by unit (size-4)
     - 0cda6b3, by unit
     - 65ba743, flat with sharing (size-4)
     - 65ba743, flat without sharing (place-14)
     - 0cda6b3, flat without sharing
   * - logic cells
     - 137,508
     - 141,960
     - 126,775
     - 128,822
     - 130,329
   * - flip-flops
     - 20,216
     - 20,528
     - 20,214
     -
     - 20,526
   * - head file cells
     - 63,386
     - 67,194
     -
     -
     -
   * - head update cells
     - 16,940
     - 17,702
     -
     -
     -

The run adds 12 flip-flops to each head and to each half's held copy (312 in all). The by-unit count grows by 4,452
logic cells, most of them in the head file (3,808, with the held copy's select of the new fields) and the head update
(762); the flat netlist by 1,507 against place-14. The planned size in the specification (Planned size) and in the
target check is now 130,329, 2.8% above the 126,775 that they stated; the routed count of signoff-12 has yet to be
held to it.
