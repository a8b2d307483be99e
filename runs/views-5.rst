Hand-off views of signoff-7's base
==================================

``make views``, run by ``make signoff`` in the build of signoff-7 (c3865d7), wrote the base revision's hand-off views
from the routed database into build/views/base: the GDS, the LEF abstract, the Verilog netlist with and without
physical cells, SPEF at SS, TT and FF, the SDC of both modes, and Liberty models at SS, TT and FF in both modes, each
written in a session that loads its corner alone. Writing took 9.5 minutes and the check 6.5. checks/views_check.py
passed every item (28 of 28)::

    PASS  netlist/cells: rcu.v 144403 cells and 0 taps, fill and decaps; rcu_physical.v 144403 cells and 138212 taps, fill and decaps
    PASS  gds/macros: netlist 16, GDS 16 macro instances (fakeram7_128x64 8, fakeram7_256x34 4, fakeregfile_32x46 2, fakeregfile_64x64 2)
    PASS  timing/func/SS: 873 ports, model minus block: input hold -0.0 to +0.0 ps, input setup -0.0 to +0.0 ps, output hold +13.3 to +38.1 ps, output setup -9.0 to -7.2 ps
    PASS  timing/func/TT: 873 ports, model minus block: input hold -0.0 to +0.0 ps, input setup -0.0 to +0.0 ps, output hold +9.3 to +26.3 ps, output setup -5.9 to -5.0 ps
    PASS  timing/func/FF: 873 ports, model minus block: input hold -0.0 to +0.0 ps, input setup -0.0 to +0.0 ps, output hold +6.6 to +19.2 ps, output setup -4.2 to -3.6 ps
    VIEWS PASS /var/cache/rel-build/views/base

The fault test (tests/cases/views_faults.py) then failed the check, as it must, on a copy of the set with a LEF pin
removed and a Liberty arc moved::

    FAIL  timing/func/SS: 1 port slacks out of bounds: cr1_valid setup: block 1098.1 ps, model 1123.1 ps; ...
    views faults: the check failed on a LEF pin removed and a Liberty arc altered, as it must

The ECO revision's views were not written (``views: no input file 'build/eco/route.odb'``), since its routing had
been stopped (run eco-2), so ``make views`` and with it ``make signoff`` ended with a failure.
