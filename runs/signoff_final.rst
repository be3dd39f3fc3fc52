Sign-off of the frozen design
=============================

The frozen RTL (commit 3dc1510) was laid out by the flow of commit 3548577,
with the routed ECO padding hold to 12 ps, and ``signoff run
signoff/dse.toml`` ran in full on it at commit 88ee830 in 30 minutes. It
passed in func and shift at SS, TT and FF. The layout's inputs are unchanged
at later commits, and the run's figures are recorded in ``runs/signoff.csv``.

Report
------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  bench        15 of 15 items passed, 188 s
    PASS  crossings    2 of 2 items passed, 210 s
    PASS  grid         7 of 7 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  macros       7 of 7 items passed, 290 s
    PASS  parasitics   3 of 3 items passed, 513 s
    PASS  electrical   13 of 13 items passed, 515 s
    PASS  gatesim      22 of 22 items passed, 522 s
    PASS  slack        36 of 36 items passed, 527 s
    PASS  corners      11 of 11 items passed, 536 s
    PASS  mutants      2 of 2 items passed, 544 s
    PASS  lvs          7 of 7 items passed, 671 s
    PASS  power        4 of 4 items passed, 803 s
    PASS  rtl          7 of 7 items passed, 933 s
    PASS  ir           2 of 2 items passed, 1160 s
    PASS  routing      6 of 6 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 1409 s
    PASS  exceptions   3 of 3 items passed, 1763 s
    PASS  clocks       16 of 16 items passed, 1765 s
    PASS  constrained  19 of 19 items passed, 1765 s
    PASS  sdc          21 of 21 items passed, 1767 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_cycles_per_line=2 bench_buffered_cycles_per_beat=2 bench_latency_cycles=10 bench_buffer_lines=128 bench_cut_through_cycles_per_line=2.248 bench_buffered_cycles_per_line=4 synth_cells=53290 die_area_um2=43147 core_area_um2=42200 cell_area_um2=10446 wire_length_um=6.4201e+05 power_mw=100.15 period_ns=0.941 setup_slack_ns=0.029537 hold_slack_ns=0.005598 timed_endpoints=59138 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures
-------

=========================================== ======================
Figure                                      Value
=========================================== ======================
Setup slack, func, SS                       +29.5 ps
Hold slack, func, FF and SS                 +5.6 ps and +7.1 ps
Setup slack, shift, SS                      +6.41 ns
Clock skew, clk                             44.8 ps
Port register skew, clk at SS               20.7 ps (bar 47.1 ps)
Clock latency, clk at SS                    236.8 ps
Static drop, VDD and VSS                    0.94% and 0.81%
Power on the workload, TT                   100.1 mW
Placed instances                            66,175
Cell area, macro area                       10,446 um2, 7,022 um2
Wire length                                 642,005 um
Router markers, DRC violations              0 and 0
Line and branch coverage                    99.6% and 99.5%
Mutants caught                              30 of 30
=========================================== ======================

What the notes of the run say was left out or estimated:

* The macros have no layout in the kit, so DRC and LVS take them as their LEF
  pins, and the LVS traces metal and vias to the cells' pins, since ASAP7 has
  no LVS deck.
* The DRC deck ran on 90 of the die's 450 windows, and 128,913 markers of 12
  rules that stock blocks also break were not judged.
* Timing through the macros and the power and drop figures rest on the
  macro's typical-only Liberty and the 3 mW budget, so they are estimates.
  The limits of that run added 3 mW a macro on top of the macro view's own
  3.0 mW, so its power and drop count the macros twice (30 mW too much).
  The corrected figures of the release layout are in runs/release_1.0.rst
  (Power and drop corrected).
* The RTL check proves all but 270 of 43,072 compare points, which rest on
  20,000 random cycles.

The project's own checks on the same layout passed: the scan shift through
all 16 chains of the final netlist (32 passed, 0 failed), the four-state reset
check (12 one-bit outputs, none unknown) and the floorplan check on the final
DEF (55.6% over the L, SLVT 5.1%).

Later bench change
------------------

After this run the stalls run gained a check that a beat returned ahead of its
read is dropped (commit 754acb5), which catches a mutant that another draw had
left alive. On the same layout the bench and gatesim groups were run again
(22 of 22 netlist runs pass) and so were lock, design, bench, mutants and
coverage. The full run above used the bench before that change.
