Haderslev-RCU integration notes
===============================

Haderslev-RCU is placed in the streaming multiprocessor as one hard block, ``rcu``, built flat in ASAP7. The die is
231.93 x 155.52 um (36,070 um2), long east-west, with a core of 229.77 x 153.36 um inside a margin of 1.08 um. It
contains 16 SRAM macros in a spine down the middle. Signals are routed on M1 to M7, M8 carries only the block's own
supply, and the supply pins are on M9. Two revisions are delivered: the base revision, and the ECO revision, which
moves the issue-group ports to the east edge and is timed at wider port budgets. Port functions, handshakes and
ordering rules are given in the interface specification.

Pin map
-------

Coordinates are in um from the south-west corner of the die. North and south pins are on M5, west and east pins on
M4, two tracks (0.096 um) apart. Within a group the pins follow the field order of the interface specification,
north and south pins from west to east and west pins from south to north. Each bus runs in index order from bit 0,
except ``scan_in`` and ``scan_out``, whose bit 0 is their northmost pin. The table gives every port with the positions of its first and last bit. It is generated from the databases of both
revisions by views/pin_map.py (``make pin-map``), and the LEF abstract of each revision holds the same positions.

.. include:: pin_map.inc

That is 875 signal pins. The two halves' ports lie over their own halves, and the north edge holds only ``clk``
between ``cr0_`` and ``cr1_``.

ECO revision
~~~~~~~~~~~~

Every ``ig0_`` and ``ig1_`` pin moves from the south edge to the east edge in the same order. The south edge read
west to east becomes the east edge read south to north, so the east edge carries ``ig0_valid`` at its south end,
then the rest of ``ig0_`` and all of ``ig1_`` in the order of the table above, on M4. Every other pin, the outline,
the macros and the supply grid stay as in the base revision. The south edge then carries no pin.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - period
     - notes
   * - ``clk``
     - core clock, every unit but the ring node
     - 1066.66 ps (937.5 MHz); 10 ns in shift
     - ratio-locked to the memory clock. Insertion 376.4 ps, skew 87.0 ps at SS (base, run signoff-7, extracted)
   * - ``ring_clk``
     - register ring node and scan chain 8
     - 10 ns
     - asynchronous to ``clk``. Insertion 58.7 ps, skew 3.7 ps at SS (base, run signoff-7, extracted)
   * - ``rst_n``
     - core reset, active low
     - at least two ``clk`` cycles
     - asynchronous at the pin, synchronized in two stages
   * - ``ring_rst_n``
     - ring reset, active low
     - at least two ``ring_clk`` cycles
     - asynchronous at the pin, synchronized in two stages

The crossings between the clocks go through two-stage synchronizers and a handshake with held data, bounded to 1.0
ns. No timing relation between ``clk`` and ``ring_clk`` is needed at the multiprocessor.

Each reset may be asserted alone, while the other domain runs.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears all core state: every warp idle, queues and sequencers empty, status errors clear. ``crh_ready``,
       ``spill_in_ready``, ``igh_valid`` and ``spill_out_valid`` are low from the third ``clk`` edge after ``rst_n``
       falls until the third edge after it rises, and a transfer offered in that first cycle is accepted. The ring
       registers keep their values. Memory contents are not cleared, since LAUNCH writes what a warp needs.
   * - ``ring_rst_n`` alone
     - Returns the ring registers to their reset values (pairing enabled) and holds ``ring_out_valid`` low. The core
       keeps running and takes the reset configuration through its synchronizers. The node takes its first word at the
       third ``ring_clk`` edge after ``ring_rst_n`` rises.

A reset of either domain is also carried into the other and holds every handshake between them idle until both
sides have seen it, so a pulse shorter than the other clock's period is never missed.

Port budgets
------------

Every input is driven by a BUFx4_ASAP7_75t_L and every output loaded with 5 fF. Every port is registered at the edge,
with only a buffer between the pin and its flip-flop. The delays below are the time outside the block, counted from
the mean arrival of the port's clock at the block's registers, not from the clock pin. Minimum delays are zero on
every port. Uncertainty is 32 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - base, func
     - base, shift
     - ECO, func
     - ECO, shift
   * - ``cr*`` inputs
     - ``clk``
     - 45%, 480.0 ps
     - 45%, 4500 ps
     - 55%, 586.7 ps
     - 55%, 5500 ps
   * - ``crh_ready``
     - ``clk``
     - 45%, 480.0 ps
     - 45%, 4500 ps
     - 45%, 480.0 ps
     - 45%, 4500 ps
   * - ``ig*`` outputs
     - ``clk``
     - 40%, 426.7 ps
     - 40%, 4000 ps
     - 50%, 533.3 ps
     - 50%, 5000 ps
   * - ``igh_ready``
     - ``clk``
     - 40%, 426.7 ps
     - 40%, 4000 ps
     - 40%, 426.7 ps
     - 40%, 4000 ps
   * - ``spill_out_*``, ``spill_in_*``, both directions
     - ``clk``
     - 45%, 480.0 ps
     - 45%, 4500 ps
     - as base
     - as base
   * - ``ring_in_*`` inputs, ``ring_out_*`` outputs
     - ``ring_clk``
     - 40%, 4000 ps
     - 40%, 4000 ps
     - as base
     - as base
   * - ``scan_en``
     - ``clk``, in shift the tester's cycle (``scan_cycle``)
     - 40%, 426.7 ps
     - 40%, 4000 ps
     - as base
     - as base
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40%, 426.7 ps
     - 40%, 4000 ps
     - as base
     - as base
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 40%, 4000 ps
     - 40%, 4000 ps
     - as base
     - as base

Mode ``func`` holds ``scan_en`` low. Mode ``shift`` runs both clocks at 10 ns and times ``scan_en`` as an input, for
setup and hold, through its buffer tree to the scan enables of every chain and the test enables of the head clock
gates. Its delay counts from the tester's cycle, a virtual clock of 10 ns (``scan_cycle``) whose latency is the mean
arrival of ``clk`` at the registers, since both clocks follow that cycle in shift. The functional paths are timed in
shift mode too, at 10 ns. The ECO revision has constraint files of its own, with the figures above, and the base
files stay as they are.

Scan
----

Scan is full, and the head clock gates open while ``scan_en`` is high. The kit's scan flip-flop (SDFHx1) has only an
inverted output, which drives the next scan input, so a chain of odd length returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - in
     - out
     - clock
     - flip-flops
   * - 0 and 1
     - ``scan_in[0]``, ``scan_in[1]``
     - ``scan_out[0]``, ``scan_out[1]``
     - ``clk``
     - 2,516 each
   * - 2 to 7
     - ``scan_in[2]`` to ``scan_in[7]``
     - ``scan_out[2]`` to ``scan_out[7]``
     - ``clk``
     - 2,517 each
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``ring_clk``
     - 45

The lengths are those traced by the scan shift simulation on the routed base database of run signoff-7, which shifted
a pattern through each of the nine chains with no mismatch, 20,179 flip-flops in all. Chains 0 and 1 are of even
length, so they return their pattern as it went in; the others return it inverted. The core chains are ordered leaf
by leaf through the built clock tree, so their flip-flops differ from one build to the next while the lengths stay.
No chain ends on a synchronizer's first stage. The ECO revision keeps every flip-flop and chain of the base.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, which run north-south over the whole core, 1.6 um wide, with a pitch of
21.6 um, the pitch of the multiprocessor's own M9 grid. There are 11 straps of each net.

The static drop is judged with a source every 21.6 um along each M9 strap, at the points where the multiprocessor's
grid is expected to feed it. Fewer feed points raise the drop.

.. list-table::
   :header-rows: 1

   * - net
     - source points x (um)
     - source points y (um)
   * - ``VSS``
     - 5.08 + 21.6 k, k = 0 to 10
     - 10.8 + 21.6 j, j = 0 to 6
   * - ``VDD``
     - 7.48 + 21.6 k, k = 0 to 10
     - 10.8 + 21.6 j, j = 0 to 6

The limit of 3% of 0.63 V per rail at SS is the block's own share, with the macros at 1.1 mW (single-port) and 0.8
mW (two-port). Drop in the multiprocessor's grid up to these points adds to it and must be budgeted at the top level.
Sign-off run signoff-7 gave a worst static drop of 2.44% (15.4 mV) on ``VSS`` and 1.66% (10.4 mV) on ``VDD`` for
the base. Power on the workload is 106.8 mW at SS (signoff-7), an estimate because the macros are counted at their
stated figures.

Keep-out
--------

A 12 x 12 um area centred 40 um from the west die edge on the horizontal midline (34.0 to 46.0 um by 71.76 to 83.76
um) is left for the multiprocessor's thermal sensor and process monitor. It holds no cell of the block, and no shape of
the block on M1 to M4, supply rails included. The block's wires and straps on M5 and above may pass over it. The target
check of run signoff-7 found no cell and no M1 to M4 shape in it on the routed base.

Macro timing views
------------------

The SRAM macros (fakeram7_128x64, fakeram7_256x34, fakeregfile_64x64 and fakeregfile_32x46) have only a typical
timing view, which is used at every corner. Their cell delays therefore get a derate of 0.90 early and 1.10 late at
every corner, against 0.95 and 1.05 on every other cell and net. Each macro input has a hold requirement of about 50
ps, met by hold buffers between its flip-flop and the pin. Every timing figure of a path through a macro rests on
the typical view and is an estimate.

Hand-off views
--------------

``make views`` writes the views of each revision from its databases, the base from build/flow into build/views/base
and the ECO revision from build/eco into build/views/eco. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rcu.gds``
     - the layout, with the 16 SRAM macros as instances of empty cells, since the kit has no layout for them
   * - ``rcu.lef``
     - the abstract: signal pins, ``VDD`` and ``VSS`` on M9, and obstructions on the routing and cut layers, with M1 to
       M4 open over the keep-out
   * - ``rcu.v``, ``rcu_physical.v``
     - the netlist without taps and decap and fill cells, and with them and the supply connections
   * - ``rcu_SS.spef``, ``rcu_TT.spef``, ``rcu_FF.spef``
     - the parasitics of the routed design, from one extraction, because the kit has one set of extraction rules
   * - ``rcu_func.sdc``, ``rcu_shift.sdc``
     - the constraints of each mode as the block is timed, with the port budgets resolved against their reference
       flip-flop
   * - ``rcu_MODE_CORNER.lib``
     - the timing model of each mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)

Each model is written in a session that loads its corner alone, because with several corners loaded the fast model
gets the slow corner's clock-to-output. The SRAM macros have only a typical view, which every corner uses, so every
model arc through a macro is an estimate. The models are written without the driving cells of the SDC, because the
model writer counts a clock port's driving cell into every arc, and the top applies its own drivers.

The model writer sets the derates aside, so a model holds the block's timing without its on-chip variation. Its input
setup and hold checks are scalar. Each output has one clock-to-output arc, the latest, which also serves hold. Against
the block timed without derates, the base's models from the routed database of run signoff-7 (run views-5) read as
follows, where a positive figure is the model's optimism.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - input setup and hold
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - output setup
     - -9.0 to -7.2 ps
     - -5.9 to -5.0 ps
     - -4.2 to -3.6 ps
   * - output hold
     - +13.3 to +38.1 ps
     - +9.3 to +26.3 ps
     - +6.6 to +19.2 ps

The figures are the same in both modes. The block's own timing carries derates of 5% (10% on the macros), which the
models leave out, so the top must derate the model's arcs with its own figures, and must judge hold at the block's
ports by flat timing, not by the model. The ECO revision's views have not been written, since its route stage has not
finished (run eco-3).

Each set is read back by checks/views_check.py. It holds the LEF's pins against the netlist's ports and the GDS's
labels, checks the supplies, the keep-out and the macro instances, reads each SDC alone on the netlist and the SPEF on
the netlist, and times every port of each model against the block timed without derates. Input checks must agree
within 2 ps, output arcs may be up to 15 ps pessimistic, and output hold up to 50 ps optimistic. The base's set of run
views-5 passed all 28 items, and the same check failed, as it must, on a copy of that set with a LEF pin removed and a
Liberty arc moved by 25 ps. In run views-1, before the nets of the scan-enable tree had names of their own, the SPEF
reader dropped 419 of them, because each buffer of the tree carried the name of the net that it drives.

Sign-off state
--------------

The block is not signed off. The layout of record is the clean build of signoff-16: the RTL of 6b8b970 with the
constraints and flow of 4b3be4c. Its global routing ended with no edge over and its detailed routing with 41 markers
after eight passes. The route stage's hold routing session was killed by the kernel at 46.7 GB in its first pass,
so the build has no routed database after its swaps, no GDS and no sign-off.
The base of 9cbef51 (run signoff-7) is the last that sign-off judged, and the figures below are its own. The RTL on
main (8850196 and later) adds the run's anchor group and the newest level's side mask to that of 6b8b970 (runs
bench-10 and bench-11) and has not been laid out. With it a collapse past the copies gives its group at t+15 without
contention, against the requirement's 8 cycles, and some narrower kinds of program still read empty levels back one
at a time, 11 cycles each (specification, Every thread of a region exiting). A ``spill_in_`` transfer onto a barrier
that the run past the copies or its anchor group follows takes a C1 cycle of its half, like one that completes a
reconvergence (Interface, ``spill_in_`` against ``crh_``). The ECO revision was placed and routed only on the base of
9cbef51 (runs eco-2 and eco-3), where hold at FF missed by 39.17 ps after its clock nets were routed again, and its
check, sign-off and views have not run.

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - base
     - run
   * - setup WNS, func
     - 0
     - -204.2 ps at SS (11,209 of 41,476 endpoints), +76.6 ps at TT, +220.2 ps at FF
     - signoff-7
   * - setup WNS, shift
     - 0
     - passes, +832.7 ps at SS
     - signoff-7
   * - hold WNS, every mode and corner
     - 0
     - passes, +6.0 ps at FF, +21.3 ps at SS, +12.4 ps at TT; the route stage leaves 6 ps of margin
     - signoff-7
   * - port skew at the port registers
     - 53.3 ps in func
     - 28.8 ps at SS
     - signoff-7
   * - slew, capacitance and fanout
     - Liberty limits
     - 17 pins over 320 ps of slew at SS, up to 399 ps (inputs of the scan-enable tile buffers behind
       ``scan_enable_region_0_1``); capacitance passes
     - signoff-7
   * - clock-pin slew at TT
     - 60 ps
     - 25.4 ps
     - signoff-7
   * - static drop
     - 3% per rail
     - 2.44% on ``VSS``, 1.66% on ``VDD``
     - signoff-7
   * - LVS, routing check
     - no short, open or marker
     - pass
     - signoff-7
   * - DRC beyond a stock block's
     - none
     - none in the 77 of 384 windows that sign-off checked; the other windows were not checked
     - signoff-7
   * - equivalence, crossings, gate-level bench on the routed netlist
     - pass
     - pass
     - signoff-7
   * - results per cycle, groups per cycle
     - 2.0 each
     - 2.0000 and 2.0000
     - bench-5, signoff-7
   * - result to issue, worst case
     - 8 cycles
     - 6 cycles
     - bench-5, signoff-7
   * - result to group after every thread of a nested region exits
     - 8 cycles
     - 6 cycles at one to three levels; 15 for a collapse past the three level copies, for any number of empty
       levels, also after inner regions, BREAK and BMOV in (RTL of d1a960e)
     - bench-8
   * - whole run
     - SIGNOFF PASS
     - SIGNOFF FAIL: electrical (the scan-enable slews) fails, slack (setup at SS) is open on its pending row
     - signoff-7

The setup miss is listed with its recorded attempts in the run records (place-9 to place-12, route-6, signoff-7 and
the probe cts-9), and the specification names the next change (Decisions in C1). Sign-off reports the scan-enable
slew miss in both modes and at every corner; the fix, a second region buffer for the eastern tiles of that region, has
not run.
