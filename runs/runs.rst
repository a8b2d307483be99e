Runs
====

One line for each run that decided something. Timing is at the SS corner with 5% derates, 32 ps setup uncertainty,
scan flip-flops and clock gates in, wires estimated from placement, and an ideal clock. Hold is at the FF corner.
Overflow and DRC need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - size-32
     - 530e1ab, 32 warps
     - synthesis
     -
     -
     -
     -
     -
     - 12,783
     - :doc:`size`
   * - size-24
     - 72cc247, 24 warps
     - synthesis
     -
     -
     -
     -
     -
     - 10,890
     - :doc:`size`
   * - place-1
     - 530e1ab, 32 warps
     - placement, repair_design only
     - -1,375
     - -10,315
     - -14
     - not run
     - not run
     - 13,969
     - :doc:`place-1`
   * - place-2
     - 530e1ab, 32 warps
     - placement with timing repair
     - -113
     - -465
     - -14
     - not run
     - not run
     - 15,443
     - :doc:`place-1`
   * - place-3
     - 42cf52b, 24 warps
     - placement with timing repair
     - -59.8
     - -39.7
     - -13.4
     - not run
     - not run
     - 13,130
     - :doc:`place-3`
