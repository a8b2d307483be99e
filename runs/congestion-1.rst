Congestion at global routing and the markers of the first routing pass
======================================================================

A build of the frozen RTL (3b15d10) with the flow of commit eacbe7e, the base build below, was read at global
placement, at the clock tree and at global routing, together with the first pass of its detailed routing on 12
threads. The probes and the runs of this record used 4 threads, each in a session of its own: the per-layer map of
``make congestion-map``, a count of cells and pins in 5 um bins, and global placement, placement, clock tree and
global routing again with each change. No detailed routing was run for this record.

What the tools report
---------------------

Global placement ended its routability iterations above its target, after its inflation had used up most of the
free area that it models as filler cells (13,274 fillers at the first iteration, 2,444 restored at the end)::

    [INFO GPL-0056] Minimum observed routing congestion: 1.1799
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Global routing of the clock-tree database needed five extra rerouting passes and ended without overflow::

    M2              543108        310703           57.21%             0 /  0 /  0
    M3              977313        488478           49.98%             0 /  0 /  0
    M4              816347        333849           40.90%             0 /  0 /  0
    M5              816749        219065           26.82%             0 /  0 /  0
    M6              579400        129653           22.38%             0 /  0 /  0
    M7              560554         33354            5.95%             0 /  0 /  0
    Total          4293471       1515102           35.29%             0 /  0 /  0

With no overflow left, it writes no congestion report file. The first pass of detailed routing took 26 minutes at
36.5 GB and left 31,840 markers, 17,879 of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    361      0    274      0     52      0      7      0
    EOL                  0   1413      0    404      0    214      0     19      0      2      0      0
    Metal Spacing     1312    727      0   1914      0    417      0    164      0     25      0      4
    Recheck             11   4967      0   3296      0   1007      0    257      0     49      0      6
    Short                0   2300     76    725     24    506     38    222     13    121      0      1
    eolKeepOut           0   8472      0   1356      0    972      0    105      0      6      0      1

The detailed router writes its marker report only when the run ends, so the first pass's markers could not be
placed by region. Its option ``-drc_report_iter_step 1`` would write them after every pass.

The map
-------

Each figure is the share of a layer's tracks in use in a 10 um bin of the base build's globally routed database,
north at the top, x in um from the west edge (the column label is x modulo 100). The usage counts the capacity held
back by the layer adjustment and by blockages as well as the wires, so a bin without wires reads about its
adjustment (55% on M2 with its rails, 27% on M4), and a bin over a macro, where M1 to M4 are blocked, reads 88 to
99%. The macros stand at x 82 to 150, the centre channel at x 109 to 123 and the keep-out at x 34 to 46,
y 72 to 84. M2::

      150  66 82 76 78 77 83 83 83 82 75 86 71 73 83 83 80 78 81 82 78 72 61 55 32
      140  73 88 89 91 90 91 91 91 92 90 89 68 83 90 92 87 88 91 92 87 89 84 56 28
      130  82 90 91 91 91 91 92 85 92 94 95 68 91 94 94 83 89 90 92 89 90 89 56 28
      120  83 92 93 92 91 90 89 83 86 83 95 60 90 87 89 81 88 88 92 90 91 89 58 28
      110  85 92 93 92 93 93 86 82 85 83 94 60 90 87 90 78 91 91 92 93 94 92 65 28
      100  85 92 95 94 94 91 88 84 92 94 89 61 85 93 94 78 86 91 92 94 94 91 69 28
       90  86 93 93 94 92 88 89 82 84 83 76 66 75 87 89 86 90 87 92 93 94 90 66 28
       80  82 94 93 93 93 87 88 82 83 79 94 68 91 77 85 88 88 90 92 90 93 92 69 28
       70  86 93 90 92 90 90 88 84 85 78 95 66 90 73 86 86 86 88 92 93 94 90 63 28
       60  86 87 92 92 92 88 87 84 82 80 92 71 89 73 83 89 87 91 92 91 90 87 64 28
       50  86 94 89 93 92 92 87 74 92 93 88 77 85 91 94 81 90 93 92 91 93 91 58 28
       40  85 92 88 88 92 90 79 63 92 94 95 73 90 94 94 74 93 93 91 88 92 92 58 28
       30  75 87 89 88 89 90 88 70 71 66 94 67 90 71 84 81 84 87 88 86 85 84 57 28
       20  77 86 90 91 89 90 88 82 91 94 94 61 90 94 94 83 86 89 88 87 87 84 57 28
       10  81 88 88 87 88 87 87 85 91 94 90 76 87 93 94 84 89 91 91 90 90 89 57 28
        0  74 86 86 88 88 86 88 87 82 68 80 79 86 87 90 90 88 86 88 89 86 84 57 27
            0 10 20 30 40 50 60 70 80 90  0 10 20 30 40 50 60 70 80 90  0 10 20 30

M4::

      150  34 47 40 53 46 62 63 72 71 58 66 31 35 66 62 52 43 68 61 44 38 29 27 16
      140  34 57 63 68 68 75 74 76 86 81 76 33 64 83 89 63 63 76 73 56 51 43 27 13
      130  44 63 71 79 79 76 76 57 89 92 92 28 85 91 94 55 55 79 74 58 56 46 27 13
      120  50 75 79 83 81 76 73 59 79 77 92 29 84 82 82 51 60 70 79 72 58 48 27 13
      110  49 74 84 84 84 77 54 51 83 80 92 29 84 76 82 46 57 74 82 82 80 68 31 13
      100  54 80 84 84 83 73 54 45 89 92 82 31 76 90 94 47 55 74 82 83 83 66 32 13
       90  51 80 85 84 83 66 60 53 83 81 62 42 56 76 87 63 74 69 79 77 78 66 31 13
       80  46 80 77 84 83 62 60 55 71 37 91 30 86 40 77 63 56 69 78 77 77 68 32 13
       70  55 82 73 82 78 63 53 53 75 35 90 28 85 36 76 52 52 68 85 78 80 59 28 13
       60  52 75 83 88 84 67 56 53 64 64 88 35 79 45 65 58 44 68 80 78 77 50 28 13
       50  58 84 69 80 82 73 49 36 88 90 70 38 55 87 95 49 69 79 73 63 82 64 28 13
       40  53 78 59 67 78 71 41 31 88 92 92 29 84 91 94 41 75 79 74 50 78 64 28 13
       30  32 50 49 43 50 60 49 31 45 46 92 29 85 52 53 39 44 58 62 48 44 36 27 13
       20  31 40 55 57 71 71 60 41 88 92 92 30 85 91 93 36 41 62 68 54 47 35 27 13
       10  35 45 54 60 58 49 42 37 89 92 86 30 80 91 94 51 51 60 64 67 63 46 27 13
        0  31 47 56 64 72 58 49 44 47 39 37 43 54 67 73 68 70 59 64 54 48 38 27 13
            0 10 20 30 40 50 60 70 80 90  0 10 20 30 40 50 60 70 80 90  0 10 20 30

Diagnosis
---------

The congestion is not at the spine. On M2 every bin of both halves' logic reads 85 to 95%, so that wires take
30 to 40% of the tracks beside the 55% that the adjustment and the rails hold, with no single hot spot. M3, M4 and
M6 peak over each half's head file, where the 3,566 head flip-flops of each half, their clock gates and the
AND-OR multiplexers that read them are placed: M3 reads 83 to 89% across both halves in the band y 90 to 110, M4
80 to 85% over x 10 to 50, y 90 to 120 in half 0 and 77 to 83% over x 180 to 210, y 90 to 110 in half 1, and M6
(about 40% without wires) 80 to 91% over x 20 to 50, y 60 to 120 and x 180 to 200, y 70 to 110. The south band, where
pick, compaction and the issue registers sit, reads mostly under 60% on M4, and the issue ports' funnels at the
south edge 64 to 73%. The channel mouths between the macros read 45 to 83% on M4, the centre channel 28 to 43%, and
M6 over the spine 41 to 73%.

The densest bins by pins are in the compaction logic (y 20 to 35, up to 22 signal pins per um2, AO21x1, INVx1,
NOR2x1 and AND2x2) and in the AO22x1 multiplexers that read the heads (y 90 to 95). Of the 31,849 gates of four or
more pins at 0.55 or more pins per site, 11,404 abutted a neighbour on their right, so that their M1 pins and the M2
that reaches them faced each other across the cell edge. These gates carried the most markers per cell in the first
routed design (:doc:`diagnosis-1`), and M2 end-of-line keep-outs, rechecks and shorts are 15,739 of the first pass's
markers.

Changes
-------

The pin-dense gates (AO21x1, AO22x1, OA21x2, OA211x2, AND3x1 to AND5x1, OR3x1 to OR5x1) keep one free site on their
right in every legal placement. Global placement is unchanged by it, because the global placer's own padding applies
to every cell alike.

Global routing keeps back 0.55 of M2 instead of 0.45, in the placer's routing estimate as well, so that the router
leaves more of M2 to pin access. M4 and M6 take the wires moved off M2.

.. list-table::
   :header-rows: 1

   * - figure
     - base build
     - padding alone
     - M2 at 0.55 alone
     - both (this record)
   * - global placement, minimum weighted congestion
     - 1.1799
     - 1.1799
     - not run
     - 1.1875 (against the smaller M2)
   * - pin-dense gates abutting on the right
     - 11,404
     - 0
     - 11,404
     - 0
   * - setup WNS at SS, placed (ps)
     - +20.3
     - +19.6
     - not run
     - +5.1
   * - setup WNS at SS, clock tree (ps)
     - +21.5
     - not reported
     - not run
     - +18.9
   * - setup WNS at SS, global routing (ps)
     - +27.8
     - not run
     - not run
     - +27.8
   * - hold WNS at FF, global routing (ps)
     - -6.7
     - not run
     - not run
     - -0.0
   * - M2 wiring, grid units (share of derated)
     - 310,703 (57.2%)
     - 312,028 (57.5%)
     - 259,985 (61.6%)
     - 260,557 (61.7%)
   * - M3
     - 488,478 (50.0%)
     - 490,065 (50.1%)
     - 490,085 (50.1%)
     - 490,157 (50.2%)
   * - M4
     - 333,849 (40.9%)
     - 334,583 (41.0%)
     - 364,028 (44.6%)
     - 368,763 (45.2%)
   * - M5
     - 219,065 (26.8%)
     - 217,171 (26.6%)
     - 226,811 (27.8%)
     - 229,364 (28.1%)
   * - M6
     - 129,653 (22.4%)
     - 127,434 (22.0%)
     - 145,246 (25.1%)
     - 148,468 (25.6%)
   * - M7
     - 33,354 (6.0%)
     - 33,532 (6.0%)
     - 38,978 (7.0%)
     - 41,564 (7.4%)
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - extra rerouting passes
     - 5
     - 6
     - 8
     - 10
   * - wirelength (um)
     - 1,086,328
     - 1,087,809
     - 1,093,883
     - 1,103,523
   * - vias
     - 1,027,745
     - 1,032,700
     - 1,063,380
     - 1,070,045
   * - standard-cell area after global routing (um2)
     - 14,168.2
     - not run
     - not run
     - 14,188.1

The routing figures are those of the first global routing of each clock-tree database, ahead of the repair. The
"padding alone" column is a run of global placement, placement and clock tree with the padding, and "M2 at 0.55
alone" routes the base build's clock-tree database with the new adjustment. The last column is the flow of this
record from the floorplan on. Its placed WNS is 15 ps below the base build's, because global placement reads the M2
adjustment and came out differently. The repair at the clock tree and at global routing brings it back.

The stage reports now end with the ten worst setup paths at SS. At global routing in this record's flow the first
nine start at the same register and end on the warp clock gates of half 0::

    setup_path_1_slow_ps 27.8 u_half0.c1_read_select[87]$_DFF_P_/QN u_half0.u_heads.g_warp[1].u_gate.u_icg/ENA
    setup_path_9_slow_ps 37.6 u_half0.c1_read_select[87]$_DFF_P_/QN u_half0.u_heads.g_warp[4].u_gate.u_icg/ENA
    setup_path_10_slow_ps 43.5 u_half1.c1_count_low[2]$_DFFE_PP_/QN u_half1.head_second_mask[33]$_DFF_P_/D

What was not checked
--------------------

Neither change was tried in detailed routing, so its effect on the markers and on the run time is not known. The
padding leaves global routing as it was. The M2 adjustment takes 16% of the wiring off M2, where 56% of the first
pass's markers are, but adds 4.1% vias and 1.6% wirelength, which can cost the router time. The next detailed
routing of this flow decides both: its first pass is to be set against 31,840 markers (17,879 on M2) and 26
minutes, and the first three passes against route-3's 27, 37 and 27 minutes.
