Release 2.1
===========

Release 2.1 adds ``dse_rect``, the rectangular derivative of ``dse``:
release 2.0's RTL, testbench and 1.2 GHz constraints, unchanged, in a
rectangle of the L's area (254.448 x 127.17 um) with a full-layer layout of
its own, for a channel tile that places the scheduler to the engine's right
over its full height. The L of release 2.0 stays a product of the same tree
and keeps its final DEF. The derivative is signed off with
signoff/dse_rect.toml at 1.2 GHz, the L with signoff/dse_1200.toml and
signoff/dse.toml as before. This record gives the floorplan and its trial
placement, the flow changes, the record and release runs, the project's
checks on both layouts, timing by class before and after, hold and its pad,
SLVT share, hold buffers, power by group, drop, port skew, the views, and
what was not run.

RTL
---

No RTL changed (``git diff 31443dc HEAD -- rtl tb`` is empty). The trial
placement and the layout of the derivative met every target with release
2.0's RTL, so no report called for a change, and every port keeps its cycle
behaviour: the locked bench passes unchanged at 833 ps on the RTL and on the
derivative's final netlist, with a latency of 10 cycles (n+10), 2.0 cycles a
line and 128 lines.

Floorplan and trial placement
-----------------------------

runs/rect_floorplan.rst has the floorplan, the trial placement at 833 ps by
path class beside the L's, the decode stages, the line buffer and macro
classes, the congestion map, the bottom pins' step and IR on the placed grid.
In short:

* Die 4,712 sites by 471 rows (254.448 x 127.17 um, 32,358.2 um2), core
  4,672 by 463 inside the 1.08 um margin (31,539 um2), 53.1% used on the
  final layout.
* Ten macros in one row at the top edge, five pairs MY, 12 um channel, R0,
  each channel over the meeting point of its pair's inner devices' pins
  (centres 23.8, 69.3, 121.9, 179.7 and 228.2 um); the row stands 0.096 um
  below the core edge, since flush with it the rail under the halo lost 70
  vias.
* Pins: the bottom edge in the L's order (0.172 um step on the left half),
  the 80 command and snoop pins on the right edge from y 21 to 61 um on M4
  and M6, the 142 configuration, reset and scan pins on the left edge.
* The placer put the sequencer, outcome table, register file and core
  status counters together at the right (x 156 to 240 um) without a
  region. Placed: -18.6 ps worst (decode stage 2, drive strength), 38
  failing endpoints, TNS -186.7 ps, against the L's -23.2 ps, 69 and
  -656.3 ps; snoop -7.8 ps against -23.2 ps.
* Bumps on release 2.0's 25 um grid clipped to the rectangle, 25 a rail;
  placed drop 0.73% and 0.68% at 3.0 mW a macro.

Flow and checks
---------------

================================= ===========================================================
Commit                            Change
================================= ===========================================================
7d711cc                           products dse and dse_rect (``PRODUCT``, build/PRODUCT,
                                  flow/product_dse_rect.tcl over flow/config.tcl): the
                                  rectangle's outline, macro row, pins and clipped bumps;
                                  the L's settings and stage order unchanged
681b91d                           the derivative's routed hold pad, 3 ps
d0f9486                           signoff/dse_rect.toml and its feed points; the L's layout
                                  files move to signoff/dse_files.toml
9d72c96                           path classes read the macros' margins
1bb2bda                           the floorplan check's rectangular case and bad cases;
                                  make congestion-picture
0c3446f                           the view check's rectangular case and bad cases; the
                                  derivative comparison of abstracts and its bad cases
7092a85                           equivalence proofs in the product's folder
dc9ab54                           ECO_HOLD_MARGIN for a trial pad
================================= ===========================================================

make signoff builds both products and runs each configuration and the
project's checks on each final layout; ``PRODUCTS=dse`` or
``PRODUCTS=dse_rect`` builds and judges one alone.

Record runs
-----------

Commit 65f386f was cloned twice into new folders beside the project (so that
the sign-off command finds the locked limits), each with ``build/`` linked to
an empty folder and an empty HOME. ``make signoff`` runs the two products in
turn in one checkout; to halve the time, each clone ran one product's part,
side by side:

* ``make signoff PRODUCTS=dse_rect SIGNOFF_FLAGS=--record`` built synthesis,
  the derivative's floorplan, placement, clock tree, routing, routed repair,
  final database and GDS, the views and the picture, ran ``signoff run
  signoff/dse_rect.toml --record``, and then the project's checks, in 70
  minutes with exit status 0. The final DEF's SHA-256 is
  e2657fa0bf8fdb017586..., equal to the working build's.
* ``make signoff PRODUCTS=dse SIGNOFF_FLAGS=--record`` built the L the same
  way, ran ``signoff run signoff/dse_1200.toml --record`` and ``signoff run
  signoff/dse.toml --record``, and then the project's checks, in 101 minutes with exit status 0.
  The final DEF's SHA-256 is
  43e6358460290bd9f7271a4d2779d166c0108ce9c03daa3d321dab2b6fb1091e, release
  2.0's: no input change of this release changed the L's layout.

The runs ended::

    PASS  clocks       16 of 16 items passed, 2592 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 181 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  clocks       16 of 16 items passed, 2499 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 184 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  clocks       16 of 16 items passed, 1653 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 165 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

runs/signoff.csv now holds 18 figures of each of ``dse_1200``, ``dse`` and
``dse_rect``; the L's two rows were written again with release 2.0's values.
The derivative's run passed every check: bench (the locked bench at 833 ps),
gatesim on the synthesized and final netlists, coverage 99.6% of lines and
99.5% of branches, mutants 30 of 30 and 20 of 20 in control logic, equiv,
rtl (453 of 43,072 compare points on random cycles, see Not run), slack, corners,
electrical, clocks, power, ir, drc, lvs, routing, goals (die_area_um2 32,358
against 32,360) and faults (the withdrawn macro and ``irq_old_set_term``).
runs/layout/dse_rect.png is the derivative's record checkout's picture.

Release runs
------------

The record checkouts were brought to commit f76344e, which adds the
derivative's rows of runs/signoff.csv, its picture, this record and the
README, and changes no input of either layout: ``make layout views`` there
(with ``PRODUCT=dse_rect`` in the derivative's checkout) found every stage's
inputs unchanged and ran none again, and both final DEFs kept their SHA-256.
The release runs then ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 2047 s
    PASS  faults       2 of 2 items passed, 228 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 2577 s
    PASS  faults       2 of 2 items passed, 233 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1760 s
    PASS  faults       2 of 2 items passed, 250 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending, and each run's figures agreed with its record (record
20 of 20 items in each). The first ``--release`` run of dse_rect, beside
the L's run at 1.2 GHz and a CI run, was stopped by the kernel's
out-of-memory killer after 13 minutes, and the L's first run of
signoff/dse.toml, beside the derivative's second, after 13 minutes as well;
both were run again to the verdicts above; the L's second run started after
the derivative's had ended. runs/signoff_2.1.txt holds each release run's
check lines.

CI (.ci/run), which now also takes the derivative through placement, its
placed netlist's proof, its early sign-off, its feed points and its bad
floorplans, passed on clean clones of commit f76344e with an empty HOME:
in 20.2 minutes beside the L's last release run, and in 17.5 minutes alone.

Own checks
----------

The record runs' project checks on each final layout:

=============================== ============================== ==============================
Check                           dse_rect                       L
=============================== ============================== ==============================
``make scan-shift``             32 passed, 0 failed            32 passed, 0 failed
``make xcheck``                 12 passed, 0 failed            12 passed, 0 failed
``make check-floorplan-final``  every check passed, 53.1% over every check passed, 53.4% over
                                the core, SLVT 3.5%            the core, SLVT 9.5%
``make check-views``            every view read back, both     every view read back, both
                                modes                          modes
``make equivalence-final``      2,551 of 2,551 compare points  2,551 of 2,551 compare points
=============================== ============================== ==============================

The floorplan check of the rectangle holds the outline to 4,712 sites by 471
rows, one macro row under the top edge with five MY|12 um|R0 pairs, macro k
over the pins of devices 2k and 2k+1, the pins by edge and layer (142 left,
1,367 bottom, 80 right), the device order and clocks, 16 chains of one clock
each, signals on M2 to M7 and the SLVT share. Each check that gained a
rectangular case was seen to fail on a bad rectangular input: ``make
PRODUCT=dse_rect test-floorplan-bad`` (a command pin on the bottom edge, a
pair not mirrored, two macros swapped, a die one row taller, a pair shifted
40 um), ``make PRODUCT=dse_rect test-views-bad`` (an obstruction past the
outline, a closed right edge) and ``make PRODUCT=dse_rect
test-view-diff-rect-bad`` (Views, below). CI runs the derivative's floorplan
check on bad inputs on every change.

Timing by class
---------------

Worst setup slack at SS in func at 833 ps by path class, in ps. Before: the
trial placement (ideal clocks, ``make PRODUCT=dse_rect path-classes``).
After: the final layout with the sign-off run's SS parasitics and the built
tree (``make PRODUCT=dse_rect path-classes-final`` on the first sign-off run
of the same layout, final DEF e2657fa0..., which read +27.6 ps worst where
the sign-off command read +28.6 ps).

=================== ================ ================= ==============
Class               Before (placed)  Failing before    After (final)
=================== ================ ================= ==============
decode lanes        -18.6            3                 +65.1
snoop port          -7.8             34                +27.6
command port        -6.4             1                 +40.6
re-encoder          +0.6             0                 +77.9
sequencer           +3.7             0                 +42.8
write data port     +35.6            0                 +42.3
line buffer         +39.3            0                 +69.4
control             +54.6            0                 +38.8
cfg                 +219.5           0                 above +100
read return port    +287.5           0                 above +100
into the macros     +559.7           0                 +489.2
out of the macros   +138.0           0                 +115.6
=================== ================ ================= ==============

Decode stages after (ps): 2 +65.1, 3 +106.4, 4 +109.8, 5 +112.1, 6 +78.8,
7 +132.2, 8 +131.1. The worst path of the derivative is the snoop port's,
snp_addr[0] to cmd_valid, at +28.6 ps in the sign-off command, as on the L
(+21.6 ps).

Clock tree, hold and SLVT
-------------------------

The clock tree stage set the early read-return branch's lead and limit from
the 41.65 ps bar as on the L (39.65 and 36.65 ps on the estimated tree). At
sign-off the port register skew at SS is 29.6 ps, from a line buffer address
register of macro 6 that the clock reaches 29.6 ps after the mean of
212.4 ps; the read-return registers stand within it.

======================================== ============== ==============
Figure (sign-off)                        dse_rect       L, 833 ps
======================================== ============== ==============
Setup at SS, func                        +28.6 ps       +21.6 ps
Setup at TT, FF, func                    +136.1, +194.9 +130.2, +186.4
Setup at SS, shift                       +6.38 ns       +6.45 ns
Hold at FF, SS, TT (func and shift)      +2.1, +7.2,    +1.2, +9.8,
                                         +6.2 ps        +7.5 ps
Hold at FF, hand-off views               +2.1 ps        0.0 ps
Port register skew, clk at SS            29.6 ps        28.8 ps
Clock skew, clk at SS                    58.8 ps        51.7 ps
Clock mean arrival, clk at SS            212.4 ps       257.0 ps
Static drop VDD, VSS                     0.48%, 0.46%   0.61%, 0.60%
Power on the workload at TT              73.49 mW       73.98 mW
Cells placed, spares included            56,210         56,673
Cell area, spares included               9,738.0 um2    9,748.3 um2
Cell area, spares left out               9,670.1 um2    9,675.7 um2
SLVT share                               3.5%           9.5%
Hold buffers                             1,634          1,530
======================================== ============== ==============

The worst hold path at FF runs from a write-data register of macro 0 to its
wd_in pin (the L's from rr_data[554] to its ingress register); at SS and TT
from rr_data[573] to its ingress register.

Hold pad. On release 2.0 the flow's final stage read 1.1 ps above
sign-off's worst hold at FF, more than the 0.9 ps that set the 2 ps pad in
release 1.1, so sign-off kept 1.2 ps and the views 0.0 ps. The derivative's
routed repair pads hold to 3 ps: the 1.1 ps measured, 1 ps for the wires
that the repair itself adds, and 1 ps so that the views keep hold at FF. On
the derivative the flow's final stage read +2.8 ps at FF and sign-off
+2.1 ps, 0.7 ps lower (``make PRODUCT=dse_rect hold-correlation``: on the 20
endpoints least at sign-off, the flow read 0.63 ps more on average and
0.69 ps at most), and the views read +2.1 ps. The pad's cost: the routed
repair added 221 cells, all hold buffers (203 on register to macro input,
12 register to register, 6 on read-return inputs). A trial of the same
repair with a 2 ps pad on the same routed database (``ECO_HOLD_MARGIN=2``,
commit dc9ab54) added 151 and read +2.1 ps in the flow, so the extra 1 ps
cost 70 buffers. The final layout holds 1,634 hold buffers in all, within the
2,000 of the target: 574 on register to macro input, 574 on read-return data
inputs, 453 register to register, 24 scan shift, 8 on scan inputs and 1 on a
read-return tag (``make PRODUCT=dse_rect hold-groups``). Against the L
(1,530): fewer on the read-return inputs (574 against 965), more on the
macro inputs (574 against 204), whose write-data and address registers now
stand in five channels of one row.

SLVT: 1,956 of 56,210 placed cells, 3.5%, against the bar of 25% (the L:
9.5%). Synthesis is shared with the L. The share was 8.0% placed and 7.4%
after the tree, and fell to 3.5% in the repair on global routes, where the
L's rose from 6.7% to 9.6%: the derivative's tree stage ended at +27.2 ps,
the L's at +12.5 ps (the stages' summaries in build/PRODUCT/route_notes.txt).
No cell was set to SLVT by hand; synthesis and the timing repairs chose
every flavour.

Power
-----

Power at TT on the workload at 1.2 GHz by group, from ``make
PRODUCT=dse_rect power-breakdown`` on the derivative's first sign-off run
(final DEF e2657fa0..., the record's layout), beside release 2.0's L at
1.2 GHz (``make power-breakdown`` on its sign-off run at 1.2 GHz, release
2.0's record, runs/release_2.0.rst).

============================ ========= ========= ========= ===========
Group (mW)                   2.0 L     dse_rect  Change    Cause
============================ ========= ========= ========= ===========
Macros                       33.61     33.58     -0.1%
Flops                        17.82     17.57     -1.4%
Clock tree buffers           6.69      6.72      +0.4%
Clock gates                  0.98      0.87      -11%
Hold buffers                 0.45      0.39      -13%
Repair buffers               3.55      3.08      -13%
Inverters                    4.30      4.65      +8.1%     below
Data-path logic              6.60      6.62      +0.3%
All                          73.98     73.49     -0.7%
============================ ========= ========= ========= ===========

Only the inverters rise by more than 2%. ``scripts/qn_inverter_power.py``
sums the inverters on flops' QN by the flop's unit, on both final DEFs with
their sign-off runs' instance power: 3.47 mW on the derivative against
3.02 mW on the L. Of the 0.45 mW, the line buffer's take +0.49 mW (0.793
against 0.307 mW), nearly all in the inverters behind its 670 output-beat
flops (their switching 0.714 against 0.212 mW), and the other units together
-0.04 mW. The output beats capture the macros' read data, so they sit under
the macro row, at a median y of 76 um (the L: 29 um, nearer the bottom
pins), and their inverters drive the write-data pins at the bottom edge
across the band. The
count of QN inverters fell (6,905 against 7,284).

The derivative draws 0.49 mW less in all, in the repair and hold buffers
and the clock gates. Leakage is 1.40 mW (1.29 mW in the macros), against
1.44 mW. Energy a line (power times two cycles): 122.43 pJ, against 123.25 pJ
on the L. Cell area without spares: 9,670.1 um2, against 9,675.7 um2. Power
and drop take the macro's Liberty view, about 3.4 mW a macro at 1.2 GHz
(3.36 mW here), and are estimates.

Drop at TT on that power, fed at the bump footprints on M9 clipped to the
rectangle (sign-off ir, 75 points a rail from signoff/dse_rect_power.toml):
VDD 0.48% (3.37 mV) at a clock leaf buffer at (65.0, 100.7) um, VSS 0.46%
(3.2 mV) at a clock buffer at (74.6, 4.3) um, against the L's 0.61% and
0.60%. ``make PRODUCT=dse_rect check-power-sources`` found the feed points
equal to the placed grid's, whose own analysis read 0.73% at worst.

Views
-----

``make PRODUCT=dse_rect views`` wrote the derivative's views with the
1.2 GHz constraints (the SDC view has clk at 833 ps). Sizes in bytes, in the
working build of the layout of final DEF e2657fa0...: dse.gds 118,330,826;
dse.lef 1,264,426; dse_SS.lib 4,234,552, dse_TT.lib 4,213,541, dse_FF.lib
4,308,016; dse.v 8,317,809; dse.spef 115,125,839; dse_func.sdc 797,187 and
dse_shift.sdc 2,086,650. ``make PRODUCT=dse_rect check-views`` read every
view back in both modes; the delivered netlist, SPEF and constraints timed
in openroad at:

======= ======= ============ ====== ==============
Mode    Corner  Setup        Hold   Hold, sign-off
======= ======= ============ ====== ==============
func    SS      28.7         7.4    7.2
func    TT      134.2        7.5    6.2
func    FF      192.8        2.1    2.1
shift   SS      6292.6       7.4    7.2
======= ======= ============ ====== ==============

The view check gained the rectangle's case: obstructions must stay inside
the outline, and the right-edge pins must be reachable as the bottom and left
pins are. ``make PRODUCT=dse_rect test-views-bad`` saw it fail on an
obstruction past the outline and on a closed right edge, and on the other
bad views of the L's set.

``make PRODUCT=dse_rect liberty-ports`` compared the timing views with the
block's own flat timing at SS and FF: the views ask for more than the block
on 20 ports at SS, by up to 12.5 ps (cfg_araddr, rst_n and snp_addr[6:0]),
and on 17 at FF, by up to 9.6 ps, and for at most 0.3 ps less anywhere, as
on the L (19 ports by up to 10.6 ps at SS).

``make PRODUCT=dse_rect view-diff-rect`` compared the derivative's abstract
with the L's (build/dse/views/dse.lef): the 1,591 pins have the same names,
direction and use; every one of the 1,589 signal pins lies on a layer that
crosses its edge; the 1,367 bottom pins and the 142 left pins keep their
edge, layers and order; the 46 command and 34 snoop pins move to the right
edge in their order, the command pins from M3, M5 and M7 to M4 and M6; VDD
and VSS stay on M9 (42 shapes each against 48 and 49). The outline, 1,554
pin positions and the obstructions (24,289 shapes against 32,194) differ as
expected. ``make PRODUCT=dse_rect test-view-diff-rect-bad`` saw the
comparison fail on a missing pin (snp_valid), two swapped bottom pins
(rr_data[0] and rr_data[3]), a changed direction (cmd_valid) and a
right-edge pin on M5.

Not run, and open
-----------------

Not run at this release:

* The eco targets of release 1.2 (``make start-1.1``, ``eco-*``).
* In the record checkouts: ``make path-classes-final``, ``hold-groups``,
  ``hold-correlation``, ``power-breakdown``, ``liberty-ports`` and
  ``view-diff-rect`` of the derivative. They ran on the working build,
  whose final DEF is the record's (SHA-256 e2657fa0...), with the first
  sign-off run of that layout.
* The L was not rebuilt with the derivative's 3 ps hold pad, since its final
  DEF is kept as released; it keeps 1.2 ps at FF.
* Mutant draws under other seeds than the sign-off default; release 1.1's
  two survivors under seeds 2 and 3 are reasoned, not proved.
* The flow's drop on the placed rectangle took 3.0 mW a macro, the
  settings' figure; sign-off took the view's own, about 3.4 mW.
* No fence or region was tried for the control units: the placer put them
  at the right unaided.

Open:

* Hold at FF: the derivative keeps 2.1 ps at sign-off and in its views; the
  L 1.2 ps at sign-off and 0.0 ps in its views.
* The macros are LEF outlines for DRC and LVS, and their timing, power and
  drop rest on a typical-only view: estimates.
* The sign-off RTL check leaves compare points to random cycles where its
  proof runs out of time, so their number follows the machine's load: 453
  of 43,072 in each record run of this release, which ran side by side
  for their whole length, against 131 in the derivative's release run
  and 128 in the L's release run at 1.2 GHz, and 128 in release 2.0's
  record. The random cycles found no difference, and the equivalence tool
  proves each final netlist in full.
* The timing views are stricter than the block on some configuration and
  snoop ports (above).
* 6,905 inverters on flops' QN on the derivative (3.5 mW), 7,284 on the L.
* Two lanes were estimated, not built.
