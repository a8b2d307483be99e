Write-bus gates opened from flip-flops
======================================

In place-14 the tree stage's worst paths ended at the enables of the heads' write-bus clock gates (-128.5 ps at
``u_half0.u_heads.g_warp[4].u_bus_gate.u_icg/ENA``). The enable was the warp's write select, which waits for C1's
stall and legality, and a gate's enable is due at the gate's own clock pin, ahead of the flip-flops behind it.

Change
------

Commit 741e4d0 opens the write-bus gate for every warp of a valid operation in C1 (``reset || held_valid &&
held_select[warp]``, with ``held_valid`` the flip-flop ``c1_valid`` and ``held_select`` C1's write select register),
whether C1 writes or not. The 140 bits of C1's bus for the fields that only C1 writes (top PC and mask, W, X, both
depths and the state bits) carry the held copy's value when C1 does not write, through one multiplexer per bus bit
in each half (``c1_bus = reset || write_valid ? head_bus : held``). The head update exports its write enable as
``write_valid``, and the late decision now reaches the fields' data pins instead of the gates' enables.

This is exact only if the held copy equals the held warp's head in those fields whenever C1 holds a valid operation.
The side port and the split refill never write them. A reset loads every head and the held copy from the same bus,
LAUNCH and retirement are ordinary C1 writes, and C0 loads the held copy from the head of the warp it takes,
except when the warp stays, where the copy keeps its value or takes C1's write. C1's write select register is not reset, so after
power-up it can name several warps until the first result reaches C1's slot, but no head is written before then
(a LAUNCH is a result, a transfer is written only to an active warp, and internal tests follow earlier writes), so
every head is still as the reset left it.

Proof
-----

``tests/cases/bus_gate/run.sh`` builds a miter in Yosys (read_slang) of the head file before the change (d605d7e)
and after it, on the same inputs, with the real result stage driving C0's and C1's selects. The clock gates become
the enables of the flip-flops behind them (``ungate.tcl``). The write bus, the side port, the refill, the heads that
the result stage reads for a transfer and C1's stall are free inputs. The harness assumes that the head update writes
only for a valid operation that is not stalled and never before the first result since power-up, that the internal
request is the stack memory's lowest pending warp, that scan_en is low, and that both files start equal in reset. It
asserts that all 50 outputs of the two files are equal (every register of the file is an output) and, for the
induction, six invariants: the result slot's select is one-hot or zero once a result has been in it, C1's write
select equals it while C1 holds a result and is one-hot or zero under a valid operation, the held copy equals in the
C1-only fields every head that the write select names, and before the first result every head is the same in them.

.. list-table::
   :header-rows: 1

   * - run
     - ``sat -tempinduct``, induction length 1
     - time
   * - the fields that only C1 writes, heads and held copy (``SCOPE=owned``, 20 of the 50 equalities)
     - base case proven, "Induction step proven: SUCCESS!"
     - 604 s
   * - every output (no ``SCOPE``)
     - base case proven, induction step still solving when stopped
     - stopped after 90 min
   * - the other fields (``SCOPE=rest``, 30 equalities)
     - base case proven, induction step still solving when stopped
     - stopped after 39 min
   * - bus holding warp 0's head in place of the held copy (``FAULT=hold``, every output)
     - base case proven, induction step failed: "Reached maximum number of time steps -> proof failed"
     - 4 min

So the registers whose logic the change touches are proved unchanged. The other fields' logic is the same text in
both files and reads none of the new signals (``c1_bus``, ``held_valid``, ``write_valid``), but no proof of their
equality finished, so the proof of the whole file is not complete. The fallback of an assertion of the invariant
checked by the testbench was not written. A bounded search from reset for the planted fault
(``sat -tempinduct-baseonly`` over ten cycles) was stopped in its second cycle after 25 minutes, so the fault has no
trace from reset, only the failed induction step.

Function
--------

``signoff run signoff/rcu.toml --only lock,design,bench`` passes 16 of 16 items with the figures unchanged (results
and groups per cycle 2.0, result to issue 6, the collapse past the three copies 15). ``--only
bench,mutants,coverage`` passes: lines 99.3%, branches 99.6%, mutants 29 of 30 (96.7%) and 20 of 20 in control logic.
The survivor is bit 2 of the transfer's exit mask in half 1's result stage (``transfer_exit``), logic that this
change does not touch. The spill program's ``exited`` launches already move a word that holds an exited thread 2
into every warp of half 1, so the bit may be masked again further on; that was not analysed, and no test was added.
``make xcheck xcheck-fails`` passes.

Timing
------

The flow ran from synthesis to the tree stage on three threads (place-14 ran on eight). Stage reports at SS, ideal
clock at placement::

    stage                      setup WNS   setup TNS   hold WNS (FF)   logic cells   cell area (um2)
    synthesis, place-14                                                128,852 *     20,864
    synthesis, place-15                                                128,301 *     20,844
    place, place-14            -10.8 ps    -0.7 ns     -14.7 ps        128,822       19,227
    place, place-15            -12.7 ps    -0.8 ns     -15.1 ps        128,272       19,329
    tree, place-14             -128.5 ps   -3.2 ns     +4.7 ps
    tree, place-15             -44.0 ps    -4.1 ns     +1.5 ps

    * all cells of the synthesized netlist

The placed design has 550 fewer logic cells (-0.4%) and 102 um2 more cell area (+0.5%), at 69.7% utilisation. The
swaps at placement reach +102.4 ps at 16.0% SL (+105.5 ps at 16.3% in place-14), and the tree stage's hold repair
inserted 1,755 delay cells.

At the tree stage no path from C1 reaches a gate's enable. The worst paths (``flow/probes/path_trace.tcl``,
``PROBE_STAGE=cts``) are now:

- -44.0 ps, ``u_half1.head_exit_mask[23]`` to ``u_half1.held_exit_mask[20]``: a 32-bit zero test of the warp's
  exit mask (by its shape the transfer's completion test), then C0's select through five buffers across the half
  (x = 192 to 157 um) to the held copy's choice.
- -44.0 to -39.0 ps, ``u_half0.u_heads.g_warp[10].active`` to ``u_half0.pick_mask_b``: the pick.
- -41.8 ps, ``u_core_reset.sync_rest`` to ``u_half1.u_heads.g_warp[0].u_bus_gate.u_icg/ENA``: the core reset runs
  620 ps from the synchronizer at the west edge through seven buffers of fanout 15 to 16, and the gate's clock
  arrives 153 ps before the synchronizer's. All twelve of half 1's write-bus gates miss on this path (-19.6 to
  -41.8 ps), half 0's pass by +108.6 ps or more. The same reset term was in the enable before the change.

What was not checked
--------------------

Global routing and the later stages were not run on this RTL. The proof covers the head file with the real result
stage, and completed only for the fields that only C1 writes (see Proof). The assumptions on the head update's write
enable and on the stack memory's internal request were read in the code, not proved. Scan shift is outside the
proof. Gate-level simulation and netlist equivalence were not run. The flow ran on three threads, place-14 on eight.
