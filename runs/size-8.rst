Size of the RTL with the anchor group
=====================================

The planned size is restated for the RTL of 8850196, whose run past the copies keeps a group of anchor levels (a set
of their barriers, 8 flip-flops a warp) and a side mask of the group's newest level (32), all written by C1 alone.
``make size`` (synthesis by unit) and the flow's synthesis ran in a checkout of 8850196 of their own, beside the
detailed routing of signoff-16: 142,305 cells in the flat netlist (15 buffers and ties and the 16 macros included),
142,290 logic cells, of which 23,646 flip-flops, and 22,793.5 um2 of cells with the macros' 4,835.4 um2 against
22,195.9 um2 for 6b8b970.

.. list-table::
   :header-rows: 1

   * - figure
     - 6b8b970, by unit (size-7)
     - 8850196, by unit
     - 6b8b970, flat (size-7)
     - 8850196, flat
   * - cells
     - 149,086
     - 153,613
     - 136,314
     - 142,305
   * - logic cells
     - 148,260
     - 152,707
     - 136,283
     - 142,290
   * - flip-flops
     - 22,608
     - 23,648
     - 22,606
     - 23,646
   * - cell area, macros left out
     -
     -
     - 17,360.6 um2
     - 17,958.2 um2

The flat netlist has 4.4% more logic cells and 3.4% more cell area than that of 6b8b970. signoff-16 routed 6b8b970
globally with no edge over at 77.0% of the core in cells and taps after the tree; signoff-14 (453c8cb), 2.7% above
6b8b970 in flat area, left 4,262 edges over in the older floorplan. This RTL has not been placed.
