Size of the changed architecture
================================

The changed RTL was synthesized at 24 warps by the flow (``make -f flow/Makefile synth``, flat) and by unit
(``make size``). For a like-for-like ratio, the frozen RTL was synthesized by the same flow in a scratch copy of its
sources under the build folder. Neither netlist was placed.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL, flat
     - changed RTL, flat
     - changed RTL, by unit
   * - cells (with the 16 macros in the flat counts)
     - 92,261
     - 122,986
     - 132,838
   * - flip-flops
     - 14,629
     - 19,383
     - 19,385
   * - standard-cell area before scan (um2)
     - 11,773
     - 15,669
     -

The flip-flops rise by 4,754. The heads gain 5,424 (226 a warp for the copies of W and X, the three level copies and
the arriving bit of the top), the sequencer's stages, the transfer's write register and the write-back bits add some,
and the frozen wait and exit write queue, refill job queue and the result stage's predicate registers are gone.

By unit, the head file holds 51,290 cells for 11,280 flip-flops, since every head bit chooses between C1's bus, the
side port or the split refill, and its own value, and the head update 24,349 cells for the read multiplexer of 470
bits and the tests of four levels. The result stage fell from 13,136 to 6,318 cells, since C0 no longer forms the
predicates.

From these figures the specification estimates about 19,700 um2 of standard cells after routing and 65% utilization
in the fixed outline (Sizes and margins). The target check's planned count follows the synthesis by unit (132,431
logic cells), and its planted fault now adds 30,000 cells so that it still falls outside the 10% tolerance. Neither
the target check nor its fault test was run, because the build holds no placed database of this RTL. The synthesized
netlist was not timed: without placement its unbuffered nets of several hundred loads dominate every path.
