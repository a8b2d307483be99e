Size of the RTL of 65ba743
==========================

``make size`` (synthesis by unit, hierarchy kept) ran on the RTL of 65ba743, C1 restructured (run logic-1), in
main's checkout at c0f896e. The flat count is that of the clean build of c0f896e, whose synthesis and placement
gave place-13's figures again: 126,801 cells in the flat netlist, macros, buffers and ties included, and
126,775 logic cells placed (no buffer, tie, tap or macro), of which 20,214 flip-flops. Neither count includes the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - cb5a2b3, by unit (size-3)
     - 65ba743, by unit
     - cb5a2b3, flat
     - 65ba743, flat
   * - logic cells
     - 134,005
     - 137,508
     - 119,968
     - 126,775
   * - flip-flops
     - 20,181
     - 20,216
     - 20,179
     - 20,214
   * - head file cells
     - 60,460
     - 63,386
     -
     -
   * - head update cells
     - 16,606
     - 16,940
     -
     -

The restructuring added 6,807 logic cells (5.7%) to the flat netlist and 3,503 to the synthesis by unit: the zero
tests formed from flip-flops ahead of the barrier compares, the one-hot collapse selects, the split depth in two forms
and each half's own transfer registers (the spill unit's 35 new flip-flops). The by-unit count is now 8.5% above the
flat one (11.7% for cb5a2b3), since flat synthesis shared less of the new logic across the units.

The planned size, which the specification states under Planned size and against which the target check holds the
routed count within 10%, is now 126,775 logic cells. The target check's planted fault adds 30,000 cells, still
outside the 10% tolerance (12,678 cells). Neither the target check nor its fault test has run with the new figure.
The placed design holds 19,308 um2 of standard cells, 64.0% of the core less the macros.
