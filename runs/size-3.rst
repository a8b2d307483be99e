Size of the RTL of cb5a2b3
==========================

``make size`` (synthesis by unit, hierarchy kept) and the flow's flat synthesis ran on the RTL of cb5a2b3, the RTL of
place-11 and route-5. Neither count includes the 16 macros.

.. list-table::
   :header-rows: 1

   * - figure
     - first changed RTL (size-2)
     - cb5a2b3, by unit
     - cb5a2b3, flat
   * - logic cells
     - 132,431
     - 134,005
     - 119,968
   * - flip-flops
     - 19,385
     - 20,181
     - 20,179
   * - head file cells
     - 51,290
     - 60,460
     -
   * - head update cells
     - 24,349
     - 16,606
     -

The held copy moves C1's twelve-way select from the head update into the head file, with 940 flip-flops and the
candidates' side-port logic, and the second clock gate of each warp takes the choice off 140 bits a warp. The level
tests formed in two forms and two chains add to the head update, which the select's departure more than offsets.

The flat netlist now has 10.5% fewer logic cells than the synthesis by unit (7.4% for the first changed RTL), so the
planned size, against which the target check holds the routed count within 10%, is taken from the flat netlist that
the flow places, and the synthesis by unit gives its breakdown (specification, Planned size). The placed design of
place-11 has the same 119,968 logic cells, since placement repair resizes and buffers but clones no gate.
