Release 2.0
===========

Release 2.0 of ``dse`` is the 1.2 GHz speed grade: a new full-layer layout of
the 1.2 RTL, built to the grade's constraints (clk 833 ps, cfg_clk 1666 ps)
in release 1.2's L outline with every pin at its place, layer and order, and
signed off twice on the one layout, with signoff/dse_1200.toml at 1.2 GHz and
with signoff/dse.toml at 1.0625 GHz, in func and shift. The 1.0625 GHz part
stays on release 1.2 (commit c319f29), whose masks this release does not
touch. This record gives the RTL decision and its reports, the flow changes,
the record and release runs, the project's checks, timing by class before
and after, hold, SLVT share, power by group, drop, port skew, the views, and
what was not run.

RTL
---

No RTL changed: the RTL of release 2.0 is release 1.2's (``git diff 4f5e67b
HEAD -- rtl`` is empty), so every port keeps its cycle behaviour and a lone
beat's write data still leaves on edge n+10 after its read return.
runs/speed_1200.rst gives the measurement that decided it:

* The 1.2 RTL at 833 ps placed at -76.4 ps (164 failing endpoints: the snoop
  port, the decode lanes' stage 2, the line buffer's macro addresses, a
  counter, the sequencer and wd_ready). The stage at edge 6, which the
  plan's estimate put nearest the period, met with +70.7 ps.
* Synthesis had met its own estimate, which left out the constraints' 5%
  late derate. Counted (commit b260574), only the snoop port missed at
  placement, by 23.2 ps, within 5% of the period; the tree's repair closed
  it (+10.3 ps) and routing gave +20.6 ps by the flow's timing.
* The split snoop compare (commit b028105: both block compares beside the
  slot decode, with an assertion against the window compare and two planted
  faults that it caught) placed at -42.2 ps and routed at +14.8 ps, worse
  than the single compare, because the fan-out to the 128 stale flags binds.
  Commit fc37cc8 restored release 1.2's compare.

Flow and constraints
--------------------

================================= ===========================================================
Commit                            Change
================================= ===========================================================
e60e0df                           constraints/dse_1200_func.sdc (833 ps, budgets 292, 332,
                                  376 and 832 ps), read by every stage; make path-classes
ddb4f47                           synthesis reads the grade's constraints
b260574                           the synthesis estimate counts the 5% late derate
6bab579                           the early read-return branch's lead and limit follow the
                                  port register skew bar, 5% of the period: 39.65 and
                                  36.65 ps on the estimated tree at 833 ps
cbd6f33, 42923aa                  signoff/dse_1200.toml and signoff/dse.toml on one layout,
                                  sharing signoff/dse_block.toml; make signoff judges both
3574c8d                           the views read a grade's constraints with the common file
99171ee                           make view-diff: the abstract against release 1.2's
================================= ===========================================================

The frozen check of release 1.2's metal change does not apply to a new
full-layer layout and is not in either configuration. Release 1.2 with its
frozen check stays buildable from its own commit (README, Older releases).

Record runs
-----------

Commit 99171ee was cloned into a new folder beside the project (so that the
sign-off command finds the locked limits), with ``build/`` linked to an empty
folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` was
run in it. It built synthesis, floorplan, placement, clock tree, routing,
routed repair, the final database and GDS, the views and the picture, ran
``signoff run signoff/dse_1200.toml --record`` and then ``signoff run
signoff/dse.toml --record``, and then the project's checks, in 101 minutes
with exit status 0; of that the 1.2 GHz run took 38 minutes and the
1.0625 GHz run 31. The final DEF equals, byte for byte, the one that the
working build of the same commit wrote (SHA-256 43e6358460290bd9...). The
runs ended::

    PASS  clocks       16 of 16 items passed, 2025 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 267 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  clocks       16 of 16 items passed, 1720 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 161 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

runs/signoff.csv now holds 18 figures of each, ``dse_1200`` and ``dse``, and
the layout picture runs/layout/dse.png is the same checkout's. Both runs
passed every check on the one layout: bench (12 runs at each grade's
period), gatesim on the synthesized and final netlists, coverage 99.6% of
lines and 99.5% of branches, mutants 30 of 30 and 20 of 20 in control
logic, equiv, rtl (128 of 43,072 compare points on random cycles, against
133 on release 1.2), slack, corners, electrical, clocks, power, ir, drc,
lvs, routing and faults (the withdrawn macro and ``irq_old_set_term``).
Frozen is not applicable, since neither configuration freezes anything.

Release runs
------------

The record runs' checkout was brought to commit 31443dc, which adds the
record runs' runs/signoff.csv and picture, this record and the README, and
changes no input of the layout: ``make layout views`` there found every
stage's inputs unchanged and ran none again, and the final DEF kept its
SHA-256. ``signoff run signoff/dse_1200.toml --release --out
build/signoff/release_1200`` took 34 minutes and then ``signoff run
signoff/dse.toml --release --out build/signoff/release_dse`` 32, and they
ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1828 s
    PASS  faults       2 of 2 items passed, 216 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1707 s
    PASS  faults       2 of 2 items passed, 210 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was pending, and each run's figures agreed with its record.
CI (.ci/run) passed on a clean clone of commit 1145fa8 with an empty HOME
in 8.5 minutes, with the 1.2 GHz configuration's function checks, the flow
through placement, the placed netlist's proof, the early sign-off at
1.2 GHz, the feed points and the floorplan check on bad inputs.

Own checks
----------

The same record run's project checks on the final layout:

=============================== ==================================================
Check                           Result
=============================== ==================================================
``make scan-shift``             32 passed, 0 failed (16 chains, final netlist)
``make xcheck``                 12 passed, 0 failed, no control output unknown
``make check-floorplan-final``  every check passed, 53.4% over the L, SLVT 9.5%
``make check-views``            every view read back, both modes
``make equivalence-final``      equal to the RTL, 2,551 of 2,551 compare points
=============================== ==================================================

On the working build of commit 99171ee (same final DEF): ``make view-diff``
found the abstract's outline and all 1,591 pins equal to release 1.2's
(order, direction, use, layers and shapes, supply pins on M9 among them),
with 32,194 obstruction shapes against 26,428, and ``make
test-view-diff-bad`` saw it fail on a moved pin, a missing pin and a taller
outline. ``make hold-groups`` and ``make power-breakdown`` gave the tables
below.

Timing by class
---------------

Worst setup slack at SS in func at 833 ps, by path class, in ps. Before: the
1.2 RTL placed with the grade's constraints and release 1.2's synthesis
settings (commit ddb4f47, ``make path-classes``, ideal clocks). After: the
final layout timed with the sign-off run's SS parasitics and the built tree
(``make path-classes-final`` on the working build of commit 99171ee, whose
layout is the record's; it read +20.8 ps worst where the sign-off command
read +21.6 ps).

=================== ================ ================= ==============
Class               Before (placed)  Failing before    After (final)
=================== ================ ================= ==============
snoop port          -76.4            130               +20.8
decode lanes        -40.4            17                +69.5
line buffer         -11.3            7                 above +100
control             -8.5             1                 +48.2
sequencer           -3.4             7                 +63.5
write data port     -3.5             2                 +55.4
command port        +22.5            0                 +61.0
re-encoder          +35.0            0                 +86.3
line buffer macro   +76.5            0                 above +100
read return port    above +100       0                 above +100
cfg                 above +100       0                 above +100
=================== ================ ================= ==============

The decode lanes' stages after (ps): 2 +69.5, 3 +99.2, 4 +119.0, 5 +105.1,
6 +86.4, 7 +109.4, 8 +108.6. The worst path of the release is the snoop
port's, snp_addr[0] to cmd_valid, at +21.6 ps in the sign-off command.

Clock tree, hold and SLVT
-------------------------

The clock tree stage set the read-return branch's lead at 39.65 ps and its
limit at 36.65 ps from the 41.65 ps bar. It took the gate of the read-return
registers to the root net through a BUFx2_ASAP7_75t_L, 24.7 ps ahead of the
mean at SS on the estimated tree with its earliest register 35.5 ps ahead
(the BUFx4f and BUFx3 would have put it 40.0 and 38.7 ps ahead, over the
limit). At sign-off the earliest port register, ``u_ingress.tag[5]``, reads
28.8 ps ahead of the mean of 257.0 ps at SS, against the bar of 41.65 ps
(47.05 ps at 941 ps); release 1.2 read 38.3 ps with a 45 ps lead.

======================================== ============== ==============
Figure (sign-off, record runs)           2.0 at 833 ps  2.0 at 941 ps
======================================== ============== ==============
Setup at SS, func                        +21.6 ps       +80.6 ps
Setup at TT, FF, func                    +130.2, +186.4 +189.2, +245.4
Setup at SS, shift                       +6.45 ns       +6.45 ns
Hold at FF, SS, TT (func and shift)      +1.2, +9.8,    the same
                                         +7.5 ps
Port register skew, clk at SS            28.8 ps        28.8 ps
Clock skew, clk at SS                    51.7 ps        51.7 ps
Static drop VDD, VSS                     0.61%, 0.60%   0.54%, 0.53%
Power on the workload at TT              73.98 mW       65.66 mW
Cells placed, spares included            56,673         the same
Cell area, spares included               9,748.3 um2    the same
======================================== ============== ==============

The worst setup path at both grades runs from snp_addr[0] to cmd_valid;
the worst hold path at FF from rr_data[554] to its ingress register.

Hold: the routed repair pads hold to 2 ps at FF and SS, as in release 1.1,
because the flow's hold read within 0.9 ps above sign-off's there
(runs/hold_repair.rst). On this layout the flow's final stage read +2.3 ps
at FF, and sign-off +1.2 ps, 1.1 ps lower, so the pad left 1.2 ps. The
routed repair added 36 hold buffers and the layout holds 1,530 in all,
within the 2,000 of the target: 965 on read-return data inputs (415 in
release 1.1), since the early branch leads by less at 833 ps, 276 register
to register (725), 204 register to macro input (40), 42 scan shift, 28 on
configuration write data, 12 on scan inputs and 3 on read-return tags.

SLVT: 5,401 of 56,673 placed cells, 9.5%, against the bar of 25% (release
1.2: 5.4%). Synthesis mapped 6.0% of its cells to SLVT on its late paths,
and the timing repairs of the layout stages raised the share to 9.5%. 410
of the 13,914 flops are SLVT (192 in release 1.1), and 683 are larger than
x1 (500).

Power
-----

Power at TT on the workload at 1.2 GHz by group, from ``make
power-breakdown`` on the sign-off run at 1.2 GHz (working build, same
layout), beside release 1.2 at 1.0625 GHz (release 1.1's layout,
runs/recovery_1.1.rst) and release 1.2 scaled to 1.2 GHz: every group's
power times 1200/1062.5, the macros' 1.29 mW of leakage left unscaled.

============================ ========= ========= ========= ==========
Group (mW)                   1.2       1.2       2.0       2.0 against
                             1.0625    scaled    1.2 GHz   scaled
============================ ========= ========= ========= ==========
Macros                       29.90     33.60     33.61     +0.01
Flops                        15.57     17.59     17.82     +0.23
Clock tree buffers           6.06      6.84      6.69      -0.15
Clock gates                  0.83      0.94      0.98      +0.04
Hold buffers                 0.32      0.36      0.45      +0.09
Repair buffers               3.16      3.57      3.55      -0.02
Inverters                    3.74      4.22      4.30      +0.08
Data-path logic              5.73      6.47      6.60      +0.13
All                          65.32     73.59     73.98     +0.39
============================ ========= ========= ========= ==========

The requirement's baseline, release 1.2's switching scaled by the clock with
2.7 mW of leakage unscaled, is 73.4 mW; the sign-off report of release 1.2
gives 1.41 mW of leakage (1.29 mW of it in the macros), which makes the
scaled figure 73.59 mW. Either way release 2.0 draws 0.4 to 0.6 mW more, and
the groups name where:

* Flops, +0.23 mW: repair at 833 ps upsized and moved to SLVT flops on the
  late paths. 683 flops are larger than x1 (500 in release 1.1) and 410
  are SLVT (192).
* Data-path logic, +0.13 mW: the SLVT share of the cells rose from 5.4% to
  9.5%, and the repairs upsized gates on late paths (cell area +0.6%).
* Hold buffers, +0.09 mW: 1,530 against 1,262, the read-return inputs'
  from the smaller lead of the early branch.
* Inverters +0.08 mW and clock gates +0.04 mW, against a clock tree 0.15 mW
  below its scaled figure.

Leakage is 1.44 mW (1.29 mW in the macros), against 1.41 mW. Energy a line
(power times two cycles, the workload's rate): 123.25 pJ at 1.2 GHz,
against 122.93 pJ for release 1.2 at 1.0625 GHz (+0.3%); the same layout at
1.0625 GHz draws 65.66 mW, 123.58 pJ a line. The 1.1 job's power and area
rows (5% below release 1.0) belong to the 941 ps part and are not applied
to the grade. Cell area without spares: 9,675.7 um2 (release 1.2: 9,615.4
um2, +0.6%). Power and drop take the macro's Liberty view, about 3.4 mW a
macro at 1.2 GHz (3.36 mW here), and are estimates.

Drop at TT on that power, fed at the bumps' footprints on M9 (sign-off ir):
VDD 0.61% (4.24 mV) at the clock buffer of macro 6, VSS 0.60% (4.2 mV) at a
clock buffer near (167.7, 2.2) um; at 1.0625 GHz 0.54% and 0.53%. The bump
feed points (signoff/dse_power.toml) are unchanged: ``make
check-power-sources`` found them equal to the placed grid's, whose own
analysis read 1.00% at worst.

Views
-----

``make views`` wrote the views with the 1.2 GHz constraints (the SDC view
has clk at 833 ps). Sizes in bytes: dse.gds 120,639,780; dse.lef 1,584,414;
dse_SS.lib 4,224,929, dse_TT.lib 4,229,583, dse_FF.lib 4,183,731; dse.v
8,355,388; dse.spef 118,519,196; dse_func.sdc 711,965 and dse_shift.sdc
2,001,428 (working build of commit 99171ee; the record run's views are
from the same final DEF). ``make check-views`` read every view back in both
modes; the delivered netlist, SPEF and constraints timed in openroad at:

======= ======= ============ ====== ==============
Mode    Corner  Setup        Hold   Hold, sign-off
======= ======= ============ ====== ==============
func    SS      21.6         9.9    9.8
func    TT      129.4        4.8    7.5
func    FF      188.1        0.0    1.2
shift   SS      6319.9       9.9    9.8
======= ======= ============ ====== ==============

``make liberty-ports`` (working build) compared the timing views with the
block's own flat timing at SS and FF: the views ask for more than the block
on 19 ports at SS, by up to 10.6 ps (cfg_rst_n, cfg_araddr, snp_valid and
snp_addr[6:2] among them), and on 16 at FF, by up to 6.6 ps, and for at
most 0.2 ps less anywhere, so the views are the stricter, as on release 1.1
(9 ports by up to 10.3 ps at SS). doc/integration.rst (Timing views against
the block) has the table.

Not run, and open
-----------------

Not run at this release:

* The eco targets of release 1.2 (``make start-1.1``, ``eco-*``) and
  ``make liberty-ports`` and ``make view-diff`` in the record checkout; the
  last two ran on the working build of the same commit.
* Mutant draws under other seeds than the sign-off default; release 1.1's
  two survivors under seeds 2 and 3 are reasoned, not proved.
* No grade's layout was tried with SLVT barred or with a smaller hold pad.

Open:

* Hold at FF has 1.2 ps at sign-off, on the read-return inputs.
* The macros are LEF outlines for DRC and LVS, and their timing, power and
  drop rest on a typical-only view: estimates.
* 128 of 43,072 RTL compare points rest on random cycles in the sign-off
  RTL check; the equivalence tool proves the netlist in full.
* The timing views are stricter than the block on some configuration and
  snoop ports (above).
* 7,284 inverters on flops' QN (3.0 mW at 1.2 GHz), as in release 1.1.
