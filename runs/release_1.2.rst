Release 1.2
===========

Release 1.2 of ``dse`` changes one function, made in metal on the release
1.1 layout with one of its spare cells. No cell was added, removed, moved or
resized, the change costs four masks (V1, M2, V2 and M3), and the block
signs off with the figures of release 1.1.

The change
----------

IRQ_STATUS bit 1 UNCORRECTABLE was set only when a line was logged. With the
log full, an uncorrectable line set only STATUS.LOG_OVERFLOW and raised no
interrupt. From release 1.2 every uncorrectable line sets UNCORRECTABLE as
BASE_LINE moves past it, logged or not (interface specification, Changes in
release 1.2). In ``dse_core_status`` the set term of ``irq_status[1]`` is now
the log's push condition, ``base_move & base_uncorrectable``, in place of the
log's ``pushed`` output, which also asks for a free entry. The RTL diff
against release 1.1 is that one file (11 lines), and
eco/irq_uncorrectable.patch holds it with the bench's diff. ``make
eco-source`` applies the patch to release 1.1's files from git and found the
copy equal to this checkout in rtl/, tb/, model/ and design.json. It failed,
as it must, with one space added to rtl/dse_line_log.sv.

Bench
-----

runs/bench_1.2.rst has the details. The bench's diff against release 1.1
(tb/dse_tb.sv, 221 lines added, 5 removed, and one run added to design.json)
changes one expected value, UNCORRECTABLE for every uncorrectable line rather
than for logged ones, and adds the run ``log_full``: a line past a full log
after a clear, the clear on the line's own edge and on the edges either side,
and two overflowed lines in consecutive cycles. No check was removed. The new
run fails on release 1.1's RTL in its first case::

    ERROR cycle 407: IRQ_STATUS reads 1 after line 7100003 found the log full, expected UNCORRECTABLE set

and passes on release 1.2's, as do the other eleven runs. The planted fault
``irq_old_set_term`` restores the old set term and is caught by the sign-off
command's faults check. Mutants were caught 30 of 30 and 20 of 20 in
control logic, and coverage is 99.6% of lines and 99.5% of branches, as in
release 1.1.

Start layout
------------

``make start-1.1`` took commit 56472f9 from git into
build/release_1.1/source and ran that commit's own ``make layout`` there. It
took 7 minutes on the working build, and the final DEF's SHA-256 equalled the
release 1.1 record::

    eco: release 1.1 final DEF matches the release record, SHA-256 3a72971be7f42aa0a478948cd7df97741070ebd5f37bc7834f2fc742abbb0f18

Metal stage
-----------

The stage (eco/irq_uncorrectable.tcl) reads release 1.1's final database,
finds the status bit's register by name, its next-state gate and the set
term's AND3 gate, and tells the "log not full" input, which comes from the
top bit of the log's count through a buffer, from the two terms of the push
condition. It stops if the netlist has any other form. It then takes the
free AO22x1 nearest the next-state gate. The log of the stage at commit
2798911, on the working build::

    eco: u_control.u_core_status.irq_status\[1\]$_SDFF_PP0_ takes its next state from _059885_, set term _019144_
    eco: push condition is net6555 and _019087_; net886 is the log not full
    eco: spare_35_ao22x1_0, 4.2 um from _059885_, takes the push condition
    eco: dropped 2 V1 cuts of spare_35_low on A1 and A2
    eco: spare_35_ao22x1_0/A1 moves from spare_35_low to net6555
    eco: spare_35_ao22x1_0/A2 moves from spare_35_low to _019087_
    eco: _059885_/A1 moves from _019144_ to eco_uncorrectable_set
    eco: _059885_/B1 moves from _019144_ to eco_uncorrectable_set
    eco: 5 nets change pins: spare_35_low, _019144_, eco_uncorrectable_set, net6555, _019087_
    eco: V3 blocked over 23.9 x 21.1 um in 17547 rectangles, round 3570 cuts of release 1.1
    eco: 0 routing violations, 0 antenna violations after routing the changed nets

An AO22 whose B pair stays on the tie is the AND of its A pair, so one spare
makes the push condition. The five nets keep their wires, get new global
routes, and the router rips up only what no longer reaches a pin of the net
or now touches another net's pin. The stage took 1.1 minutes, and the final
stage that follows it (fill check, DRC and antenna check, GDS, extraction)
1.3 minutes. Two runs of the stage wrote the same DEF.

Three earlier forms of the stage were not kept. Destroying the five nets'
wires and routing them whole moved base_move's M5 and M6 wires for nothing.
Leaving the router free (commits 1acfea3 to adb8c8b) changed six masks: it
dropped base_move's new branch from the net's M4 wire over the spare, and
rerouted the tie net round the spare, its M4 wire and V3 cuts included,
because the tie's V1 cuts on the two spare inputs now touched other nets.
A V3 blockage alone kept base_move on M2 and M3 but still rerouted the tie,
and its first form, with holes at the cuts left after the pins had moved,
sent two nets up to M5 and M6. The stage now drops the tie's two V1 cuts from
its wire before routing and blocks V3 round the change with a hole at every
cut of release 1.1. A run on the working build without the blockage, but
with the cuts dropped, changed one V3 cut and three M4 wires again.

The stage times the tapped nets with release 1.1's SPEF before the change and
with the extracted wires after it (paths.rpt in the stage's folder):

=============================== ================= =================
Worst path through              Release 1.1       Release 1.2
=============================== ================= =================
set term, setup at SS           +91.9 ps          +220.3 ps
set term, hold at FF            +53.8 ps          +93.0 ps
base_move (net6555), setup SS   +116.0 ps         +115.5 ps
base_move, hold at FF           +100.2 ps         +105.4 ps
uncorrectable flag, setup SS    +91.9 ps          +92.8 ps
uncorrectable flag, hold FF     +84.8 ps          +86.1 ps
=============================== ================= =================

The set term is ``_019144_`` in release 1.1 and the new net
``eco_uncorrectable_set`` in release 1.2. No repair was needed.

Frozen figures
--------------

``[frozen]`` in signoff/dse.toml starts from release 1.1's final DEF and keeps
the base layers, pins, pin order, outline, ports and clock tree, and the
layers V3 to M9, which the change must not touch. There is no ``except``
entry. The record run's frozen check passed all 18 items:

=================== ======
Figure              Value
=================== ======
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       5
=================== ======

The five nets are the fewest that the change allows: the spare's two inputs
join base_move and the uncorrectable flag, its output is a new net, and the
old set term and the tie each lose two pins. Until commit 87317d0 the list
of layers began at V4.

Masks
-----

``make eco-masks`` compared the two GDS files layer by layer (49 layers, 1.6
minutes with 4 processes, working build at commit 2798911)::

    4 of 49 layers changed: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0).

======== ====== ============== ============
Layer    GDS    XOR area (um2) XOR polygons
======== ====== ============== ============
V1       21/0   0.0016         5
M2       20/0   0.0984         10
V2       25/0   0.0045         14
M3       30/0   0.0382         7
======== ====== ============== ============

M1 and every layer from V3 up are unchanged. The pins are on M1, and the new
net and base_move's branch each join pins in two rows, so no connection could
leave out V1, M2, V2 or M3 (doc/integration.rst gives each layer's reason).

Proofs
------

``make equivalence-final`` in the record run proved the metal change's final
netlist equal to the 1.2 RTL, 2,551 of 2,551 compare points (769 outputs,
750 macro pins), with the equivalence tool.

The same proof of release 1.1's final netlist against the 1.2 RTL, on the
working build with the RTL of commit 22f5422, ended undecided after 16
minutes (exit 2, no answer), and its diagnosis named the line buffer, not the
status bit. (An earlier version of this record said that it failed "as it
must". That was wrong.) The run shows only that ``make equivalence-final``
fails on an undecided proof. It does not show that the equivalence tool
finds the changed set term, and no run was made in which the tool reports
the status bit as different. The change is shown by the bench's log_full run
and its planted fault (runs/bench_1.2.rst). In the sign-off
command, ``equiv`` reads the synthesis of the 1.2 RTL (build/dse/synth) and
``rtl`` the 1.2 RTL. Both passed. ``rtl`` leaves 133 of 43,072 compare points,
re-encoder check bits among them, to 64 random runs of 20,000 cycles, against
130 on release 1.1.

Record run
----------

A clean clone of commit 87317d0, beside the lock, with an empty build/ and
HOME, ran ``make signoff SIGNOFF_FLAGS=--record`` in 74 minutes: release
1.1's rebuild (its final DEF's SHA-256 matched the record), the metal stage,
the final stage, the views and the picture, then ``signoff run
signoff/dse.toml --record`` and the project's checks. The sign-off command
ended::

    PASS  frozen       18 of 18 items passed, 811 s
    PASS  faults       2 of 2 items passed, 289 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse: 30 passed; not applicable: antenna, rebuilt, levels, record

Its frozen check compared every item with release 1.1's final DEF, the
layers V3 to M9 among them (``layer/V3 pass 0 changes``, ``layer/M4 pass 0
changes``), with the figures cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 5. ``equiv`` proved 13,851 of 13,851
registers and 769 of 769 outputs against the resynthesis of the 1.2 RTL.
``rtl`` left 133 of 43,072 compare points to 64 random runs of 20,000 cycles,
against 130 on release 1.1. The faults check caught ``irq_old_set_term``
("found the log full, expected UNCORRECTABLE set") and the withdrawn macro.
runs/signoff.csv differs from release 1.1's in three figures: synthesis
cells 48,869 to 48,917 (the 1.2 RTL's resynthesis, not the layout), wire
length 601,215 to 601,222 um and the power's rounding (65.3197 to 65.32 mW).

Timing, power and drop
----------------------

The sign-off figures of release 1.2 from the record run, against release
1.1's record (runs/release_1.1.rst):

====================================== ================ ================
Figure                                 1.1              1.2
====================================== ================ ================
Setup at SS, func                      +46.7 ps         +46.7 ps
Setup at SS, shift                     +6.42 ns         +6.42 ns
Hold at FF, func and shift             +2.2 ps          +2.2 ps
Hold at SS, func and shift             +10.8 ps         +10.8 ps
Hold at TT, func and shift             +6.7 ps          +6.7 ps
Port register skew, clk at SS          38.3 ps          38.3 ps
Power on the workload at TT            65.32 mW         65.32 mW
Static drop VDD, VSS                   0.59%, 0.54%     0.59%, 0.54%
Router markers, DRC markers judged     0, 0             0, 0
LVS opens and shorts                   0, 0             0, 0
Cells, spares apart                    55,705           55,705
Spare cells used                       0 of 567         1 of 567
====================================== ================ ================

Setup in release 1.2 reads +165.9 ps at TT and +228.2 ps at FF in func, and
+6.57 ns and +6.65 ns in shift. The recorded slacks equal release 1.1's to
the last digit of runs/signoff.csv (setup 0.046694 ns, hold 0.002186 ns), so
the change moved none of the paths that bind the block.

Own checks
----------

The same run's project checks, on the metal change's layout:

=============================== ==================================================
Check                           Result
=============================== ==================================================
``make eco-source``             release 1.1 with the patch equals this checkout
``make eco-masks``              4 of 49 layers changed: V1, M2, V2, M3
``make scan-shift``             32 passed, 0 failed (16 chains, final netlist,
                                chain order from release 1.1's placement)
``make xcheck``                 12 passed, 0 failed, no control output unknown
``make check-floorplan-final``  every check passed, 53.2% over the L, SLVT 5.4%
``make check-views``            every view read back, both modes
``make equivalence-final``      equal to the 1.2 RTL, 2,551 of 2,551 compare
                                points
=============================== ==================================================

The view check timed the delivered netlist, SPEF and constraints in openroad
(ps), with the figures of release 1.1:

======= ======= ============ ====== =============
Mode    Corner  Setup        Hold   Hold, sign-off
======= ======= ============ ====== =============
func    SS      45.9         9.8    10.8
func    TT      167.5        4.0    6.7
func    FF      232.9        0.2    2.2
shift   SS      6374.5       9.8    10.8
======= ======= ============ ====== =============

Views
-----

``make eco-views`` wrote the views from the metal change's final database
in 7 minutes, and ``make eco-view-diff`` compared them with release 1.1's
views, which release 1.1's own ``make views`` wrote in
build/release_1.1/source (working build, commit 2798911)::

    view_diff: dse.lef: unchanged, byte for byte (1346710 bytes)
    view_diff: dse_func.sdc: unchanged, byte for byte (713075 bytes)
    view_diff: dse_shift.sdc: unchanged, byte for byte (2002538 bytes)
    view_diff: dse.gds: changed (118877438 and 118878734 bytes)
    view_diff: dse.v: changed (8346550 and 8346627 bytes)
    view_diff: dse.spef: changed (115692920 and 115695216 bytes)
    view_diff: dse_SS.lib: same 1589 pins and 9356 tables, values within 0.25 ps, 0 tables indexed differently, 0 pins with other attributes (4292854 and 4292835 bytes)
    view_diff: dse_TT.lib: same 1589 pins and 9356 tables, values within 0.17 ps, 0 tables indexed differently, 0 pins with other attributes (4508625 and 4508642 bytes)
    view_diff: dse_FF.lib: same 1589 pins and 9356 tables, values within 0.11 ps, 1 tables indexed differently, 0 pins with other attributes (4534246 and 4534514 bytes)

``make liberty-ports`` on the 1.2 views gave release 1.1's figures::

    ports: SS, 1552 ports, largest difference 10.3 ps at cfg_araddr[11], 9 ports over 1 ps
    ports: FF, 1552 ports, largest difference 7.8 ps at cfg_araddr[11], 44 ports over 1 ps

Full-layer path
---------------

``make ci-flow layout`` on the 1.2 RTL (commit b53abac) ran the full flow
from synthesis to GDS in 11 minutes: no overflow, no router or antenna
violation, the flow's own setup +32.1 ps at SS, hold +2.4 ps at FF and
+10.7 ps at SS, 55,479 cells with the spares apart. That layout keeps the
flow working for a later all-layer build. It is not the release and was not
signed off.

Release run
-----------

The record run's checkout was brought to commit c319f29, which adds this
record, runs/signoff.csv and the picture, and changes no input of the
layout: ``make eco-layout eco-views`` there found every stage's inputs
unchanged and ran none again, and release 1.1's final DEF still matched its
record. ``signoff run signoff/dse.toml --release --out build/signoff/release``
then took 36 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       18 of 18 items passed, 712 s
    PASS  slack        36 of 36 items passed, 470 s
    PASS  drc          3 of 3 items passed, 1836 s
    PASS  faults       2 of 2 items passed, 244 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was pending. Antenna is not applicable because the kit has no
antenna rules, rebuilt because no view is listed to rebuild, and levels
because the block has no hardened partition.

Not run
-------

* ``make eco-view-diff`` and ``make liberty-ports`` are not part of ``make
  signoff``. Their figures above are from the working build of commit
  2798911, whose layout equals the record run's (the same final DEF,
  SHA-256 0386207b9ea8...).
* ``make test-masks-bad`` and the other bad-input tests of the project's
  checks were not run again for this record. The mask list's test last ran
  at commit b53abac, and the view comparison was seen to fail on a truncated
  view and to report a planted change at commit 1bb4d9a.
* DRC ran on 90 of the die's 450 windows, the sign-off command's default
  draw, and LVS traced metal and vias to the cells' pins, since the kit has
  no LVS deck. The macros have no layout and enter both as their LEF pins.
* Power and drop rest on the macro's Liberty power, so they are estimates.
