Floorplan and trial placement of dse_rect
=========================================

The rectangular derivative takes release 2.0's netlist (``build/dse/synth``,
the 1.2 GHz grade's constraints) into a rectangle of the L's area
(``make PRODUCT=dse_rect ci-flow``, settings ``flow/product_dse_rect.tcl``).
The trial placement below is the run at commit 7d711cc; the placed database
was unchanged by the later commits up to 1bb2bda, which only added layout
settings and checks (its DEF was rebuilt with the same result, -18.6 ps). The
release 2.0 column is the L placed from the same netlist in the same
checkout (``make path-classes``).

Outline, macros and pins
------------------------

- Die 254.448 x 127.17 um (4,712 sites by 471 rows, 32,358.2 um2); core
  inside the 1.08 um margin 252.288 x 125.01 um (31,539 um2). Utilization
  over the core: 50.5% at the floorplan (scan twins counted), 52.2% placed
  (``make PRODUCT=dse_rect check-floorplan``).
- The ten macros stand in one row with their tops 0.096 um below the core's
  top edge (origin y 83.952 um), five pairs MY, 12 um channel, R0, each
  channel over the meeting point of its pair's inner devices' pins: channel
  centres at 23.8, 69.3, 121.9, 179.7 and 228.2 um. Flush with the edge
  (origin 84.048 um), the first floorplan failed 70 M2-to-M5 vias: the halo's
  lower edge stood 0.078 um above the rail at 82.89 um, and the core's M5
  straps stop 0.072 um short of the halo. Two steps of the 48 nm grid lower,
  that rail lies under the halo and the next is 0.25 um clear.
- Pins: 1,367 on the bottom edge (clocks at the middle, devices 0 to 9, the
  spare lane, devices 10 to 19), 80 command and snoop pins on the right edge
  from y 21 to 61 um on M4 and M6, 142 configuration, reset and scan pins on
  the left edge. Bottom pin step: 0.172 um on the left half and 0.189 um on
  the right (the L: 0.200 and 0.219 um), read by ``make congestion-picture``.

Timing by path class at placement
---------------------------------

SS, func, 833 ps, ideal clocks, 5% OCV and 28 ps uncertainty, wires estimated
from the placement (``make path-classes``; window 500 ps, so that classes
that meet show their margin).

================== ======================== ========================
Class              dse_rect (fail/TNS/WNS)  release 2.0 L
================== ======================== ========================
snoop              34 / -142.3 / -7.8       69 / -656.3 / -23.2
decode_lane        3 / -38.1 / -18.6        0 / 0 / +18.6
command            1 / -6.4 / -6.4          0 / 0 / +43.5
reencoder          0 / 0 / +0.6             0 / 0 / +15.0
sequencer          0 / 0 / +3.7             0 / 0 / +39.7
write_data         0 / 0 / +35.6            0 / 0 / +2.8
line_buffer        0 / 0 / +39.3            0 / 0 / +174.6
control            0 / 0 / +54.6            0 / 0 / +34.1
cfg                0 / 0 / +219.5           0 / 0 / +299.4
read_return        0 / 0 / +287.5           0 / 0 / +260.1
all                38 / -186.7 / -18.6      69 / -656.3 / -23.2
================== ======================== ========================

The worst placed slack, -18.6 ps, is within 5% of the period (41.65 ps), as
release 2.0's -23.2 ps was.

Units together at the right (review row 16). ``scripts/unit_spread.py`` on
the placed DEF gives the 10th, 50th and 90th percentiles of each unit's x:
sequencer (with the outcome table) 197.0 / 219.5 / 240.1 um, register file
155.7 / 170.1 / 178.8 um, core status counters 172.9 / 179.5 / 187.8 um.
The placer put them together beside the command and snoop pins without a
region, so no fence was set. Snoop improved from -23.2 to -7.8 ps (34
endpoints, against 69 on the L, where the sequencer stood at x 21 to 79 um
beside the register file); the control class (base line to the lines-done
counter) kept +54.6 ps, and cfg, whose pins stay on the left edge, +219.5
ps on its 832 ps budget. The one command miss is rst_n to the sequencer's
base line (-6.4 ps), 250 um from the left edge.

Decode stages (review row 17). Worst slack into each stage's registers:

====== ========= =========
Stage  dse_rect  L
====== ========= =========
2      -18.6     +18.6
3      +60.9     +82.9
4      +71.4     +97.0
5      +71.8     +96.8
6      -2.4      +54.2
7      +73.5     +97.0
8      +73.1     +96.9
====== ========= =========

Stage 2 spends most of its time in unrepaired drivers, not in wire: its
worst path (device 9's ingress bit 316 to lane 3) leaves the flop's QN with
seven loads at 127.8 ps, and three FAx1 carry the sum at 126 to 156 ps each.
The four lanes lie at x 45 to 166 um (the L's at 42 to 262 um), because the
sequencer takes the band's right end, so device 19 (x about 246 um) reaches
lane 0 over about 190 um, the released reach, as the review budgets. Stage 6
in lane 3 (-2.4 ps) starts at a flop with eleven loads (121.6 ps) and an
INVx1 with six (92.9 ps); lanes 0 and 1 have +72.6 and +42.8 ps there. Both
are drive-strength misses that the repair after the clock tree mends (the
clock tree stage read +27.2 ps), so neither floorplan nor settings changed
for them.

Line buffer and macros (review row 18). The line buffer class meets by
+39.3 ps (L +174.6 ps): its worst path fans the lookup row out to the
address registers of all ten macros, now spread over 250 um of one row.
Into the macros the worst slack is +559.7 ps (L +530.4 ps), out of them
+138.0 ps (L +149.0 ps), from macro 4's read data to an output beat.

Congestion and pin access (review row 19)
-----------------------------------------

Global routing of the placed DEF (``make PRODUCT=dse_rect
congestion-picture``) used 19.2% of the signal resources (L 20.3%) with no
overflow. The placement stage's own estimate put the tightest gcell at 119%
at (82.1, 84.4) um, at the lower edge of macro 3, with 2.7% of the die above
100%. The map (``runs/layout/dse_rect_congestion.png``) is hottest along the
row's lower edge, where every macro's pins are reached, and along the bottom
pin strip; the band between them is not. The 0.172 um step on the left half
put pins on one layer 0.52 um apart, and detailed routing of the first
layout left no router markers (drc 0 in ``build/dse_rect/route``).

IR drop on the placed grid
--------------------------

``make PRODUCT=dse_rect ir``, 3.0 mW a macro (the flow's setting), 25 bumps a
rail on release 2.0's 25 um grid clipped to the rectangle: VDD 0.73% (4.60 mV
at (92.1, 76.4) um), VSS 0.68%, against the L's 1.00% and 0.87%. The top bump
row at y 124.8 um, clipped to the die, feeds the straps over the macro row.
Sign-off's drop uses the macro view's own power (about 3.4 mW at 1.2 GHz).

Pictures
--------

``runs/layout/dse_rect_place.png`` is the placed cell density,
``runs/layout/dse_rect_congestion.png`` the routing congestion map.
