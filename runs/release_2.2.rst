Release 2.2
===========

Release 2.2 re-issues the hand-off constraints of both products so that they
time the ports as the block's sign-off timing does, at every corner. The
views are written again from the same final databases: neither layout was
rebuilt, and both final DEFs keep their SHA-256. The RTL, the testbench and
the constraints under constraints/ do not change. This record gives the
causes of every difference above 0.5 ps between release 2.1's views and
sign-off, with their paths, the views before and after, the correlation
check and its bad inputs, the final DEF hashes, the release runs, and what
was not run.

Unless a line names another run, the figures are from the working build of
the release 2.2 tree, whose final DEFs equal the record runs' of release 2.1
(commit 65f386f): ``make views`` and ``make check-views`` of commit 4aa0a93
for each product (runs/view_correlation_2.2.txt has the correlation's lines),
beside the sign-off runs of the same layouts at 1.2 GHz in build/signoff
(``signoff run signoff/dse_1200.toml`` and ``signoff run
signoff/dse_rect.toml`` of release 2.1's tree, whose inputs are the same
final DEFs, netlist and constraints). "Release 2.1's views" are its
delivered files, copied from that build before the views were written
again, and timed by the same check, the one functional and the one shift
file read at every corner, as release 2.1 delivered them.

The differences and their causes
--------------------------------

The view check times the delivered netlist, SPEF and constraints in
openroad, one corner a session, and writes every path end's slack; the
correlation (scripts/view_correlation.py) compares the worst setup and hold
slack of each mode and corner and the 20 worst endpoints of each timing
with sign-off's path ends (timing/MODE/CORNER/sta.tsv of the sign-off run).
Release 2.1's views against sign-off, worst slack in ps, the difference
views minus sign-off, and the largest difference among the 20 worst
endpoints of either timing:

The L, at 833 ps (signoff/dse_1200.toml):

============ =============== ======== ========== =============== ============== ===== ========== ===============
Mode, corner Setup, sign-off Views    Difference Of the 20 worst Hold, sign-off Views Difference Of the 20 worst
============ =============== ======== ========== =============== ============== ===== ========== ===============
func SS      +21.6           +21.6    0.0        0.0             +9.8           +9.9  0.0        0.0
func TT      +130.2          +129.4   -0.8       -0.8            +7.5           +4.8  -2.7       -2.7
func FF      +186.4          +188.1   +1.7       +1.7            +1.2           0.0   -1.2       -1.2
shift SS     +6,454.6        +6,319.9 -134.7     0.0             +9.8           +9.9  0.0        0.0
shift TT     +6,593.5        +6,495.5 -97.9      -0.1            +7.5           +4.8  -2.7       -2.7
shift FF     +6,668.9        +6,582.0 -86.9      -0.2            +1.2           0.0   -1.2       -1.2
============ =============== ======== ========== =============== ============== ===== ========== ===============

The derivative (signoff/dse_rect.toml):

============ =============== ======== ========== =============== ============== ===== ========== ===============
Mode, corner Setup, sign-off Views    Difference Of the 20 worst Hold, sign-off Views Difference Of the 20 worst
============ =============== ======== ========== =============== ============== ===== ========== ===============
func SS      +28.6           +28.7    +0.1       +0.1            +7.2           +7.4  +0.2       +0.2
func TT      +136.1          +134.2   -1.9       -1.9            +6.2           +7.5  +1.3       +1.3
func FF      +194.9          +192.8   -2.1       -2.1            +2.1           +2.1  0.0        0.0
shift SS     +6,382.0        +6,292.6 -89.4      0.0             +7.2           +7.4  +0.2       +0.2
shift TT     +6,534.9        +6,473.6 -61.3      +1.5            +6.2           +7.5  +1.3       +1.3
shift FF     +6,616.7        +6,566.0 -50.7      +1.9            +2.1           +2.1  0.0        0.0
============ =============== ======== ========== =============== ============== ===== ========== ===============

In shift setup the views' 20 worst endpoints on the L, and 11 of them on the
derivative, are clock gates' SE pins, which sign-off does not time, so the
last setup column compares only the endpoints that both timings hold.
Release 2.1 checked its shift view at SS only; the rows at TT and FF time the
same file there.

Each difference above 0.5 ps has one of three causes.

**1. One reference register for every corner.** The constraints reference
each port budget to the mean arrival of its clock at the block's
registers. In the SDC that is a ``-reference_pin`` on every port delay,
the register clock pin whose arrival lies nearest the mean, which sign-off
chooses at each corner, since the tree's branches do not scale alike.
Release 2.1's functional view was one file, written at SS, so it named the
SS choice at TT and FF too. The references, for the 2,954 ports on clk and
the 222 on cfg_clk (from sign-off's effective constraints at each corner,
build/signoff/NAME/timing/func/CORNER/effective.sdc, and the delivered
file):

======= ====== ============================================================== ================================
Product Corner clk reference (2,954 ports)                                     cfg_clk reference (222 ports)
======= ====== ============================================================== ================================
L       SS     u_datapath.u_line_buffer.queue[246][6]                         u_control.u_regfile.failed[4]
L       TT     u_datapath.u_line_buffer.output_beat[461]                      u_control.u_regfile.cfg_bresp[1]
L       FF     u_datapath.g_tag[9].value[5]                                   u_control.u_regfile.throttle[7]
L       2.1    u_datapath.u_line_buffer.queue[246][1]                         u_control.u_regfile.failed[4]
rect    SS     u_control.u_sequencer.u_outcomes.g_slot[93].g_beat[1]          u_control.u_regfile.cfg_rdata[3]
               .entry_codes[7]
rect    TT     u_control.u_sequencer.u_outcomes.g_slot[96].g_beat[0]          u_control.u_regfile.throttle[2]
               .entry_codes[1]
rect    FF     u_control.u_sequencer.u_outcomes.g_slot[117].g_beat[0]         u_control.u_regfile.throttle[4]
               .entry_codes[0]
rect    2.1    u_control.u_sequencer.u_outcomes.g_slot[126].g_beat[1]         u_control.u_regfile.cfg_rdata[3]
               .entry_codes[3]
======= ====== ============================================================== ================================

The rows marked 2.1 are release 2.1's one functional file, used at every
corner. Sign-off chooses the same registers in shift mode. Release 2.2's
files name exactly sign-off's registers at each mode and corner, on both
products.

An earlier reference moves every input's data and every output's required
time earlier by the same amount: hold on inputs and setup on outputs lose
it, setup on inputs and hold on outputs gain it. The paths:

* The L at FF: hold 0.0 ps on rr_data[554] to
  u_datapath.u_ingress.ingress_data[554], +1.2 ps at sign-off; setup
  +188.1 ps on snp_addr[0] to u_control.u_sequencer.cmd_valid, +186.4 ps at
  sign-off, so the views were 1.7 ps kinder. Both are input paths, so the
  differences give the reference's offset at FF: the clock reaches
  queue[246][1] 1.2 ps earlier (early arrival) and 1.7 ps earlier (late
  arrival) than g_tag[9].value[5], sign-off's FF reference.
* The L at TT: hold +4.8 ps on rr_data[639] to its ingress register, +7.5 ps
  at sign-off (worst at sign-off: rr_data[492]); setup +129.4 ps on the
  sequencer's stale registers and cmd_valid from snp_addr, +130.2 ps at
  sign-off.
* The derivative at TT: setup +134.2 ps (u_control.u_sequencer.stale[84]
  from the snoop address), +136.1 ps at sign-off; hold +7.5 ps on
  rr_data[573] to its ingress register, +6.2 ps at sign-off, so the views
  were 1.3 ps kinder. Its reference at SS, an outcome table register, is
  reached later at TT than sign-off's TT choice.
* The derivative at FF: setup +192.8 ps (stale[33]), +194.9 ps at sign-off.
  Hold read +2.1 ps in both, by chance: the worst hold path is a macro's
  write-data register to its wd_in pin, which no port delay reaches.
* Shift at TT and FF: the same shifts on the same input paths (the shift
  file, too, was written at SS only), and on the derivative the
  configuration read paths at cfg_rdata gain 1.5 ps (TT) and 1.9 ps (FF)
  from cfg_clk's reference.

**2. The layout tool's timer chose the reference.** Release 2.1's views
were written by the layout tool, whose timer chose another register than
sign-off even at SS (the L: queue[246][1] for queue[246][6]; the
derivative: an outcome table register of slot 126 for one of slot 93). At
SS this cost at most 0.2 ps (the derivative's hold on rr_data[444]). In a
trial in the working build, the constraints views were written one corner
a session by the layout tool; it chose another register than sign-off at
every corner (the L at FF: u_datapath.g_tag[2].value[0] for
g_tag[9].value[5]) and its own timing of the L read FF setup +183.0 ps and
hold +0.9 ps, TT setup +127.1 ps and SS setup +20.8 ps, against sign-off's
+186.4, +1.2, +130.2 and +21.6 ps. The constraints views are therefore
written by openroad, the timer of the block's sign-off timing, which reads
the final DEF as sign-off does; the layout tool still writes the layout,
netlist, SPEF and timing views.

**3. The shift view timed scan_en.** The block's shift constraints hold
scan_en at 1 on its port. The shift view holds the scan flops' SE pins
instead and leaves the clock gates' test enables free, so that OpenSTA
passes the clock through the kit's ICG cells (doc/integration.rst,
Hand-off views). scan_en then reached the 615 clock gates' SE pins as
data with its 3 ns input budget, paths that sign-off never times, and they
set the view's worst setup: on the L scan_en on cfg_clk to SE of
``u_datapath.g_lane[3].u_decode.u_gate_stage7.u_cell``, +6,319.9 ps at SS
against sign-off's +6,454.6 ps (cfg_araddr[11] to
u_control.u_regfile.cfg_rdata[19]), -97.9 ps at TT and -86.9 ps at FF; on
the derivative to SE of ``u_datapath.u_line_buffer.u_gate_output.u_cell``,
-89.4, -61.3 and -50.7 ps. Shift holds scan_en at 1, so no edge leaves it in
that mode. Each shift file now sets a false path from scan_en. The session
that writes it walks the scan enable tree through its buffers and stops
unless every load it does not hold is a clock gate's test enable, and the
view check accepts as unconstrained endpoints only the clock gates' SE
pins, 615 of them.

Not causes, each read on these layouts:

* **Parasitics.** The delivered SPEF and sign-off's extraction (build/
  signoff/NAME/parasitics/SS.spef, the same file at TT and FF) differ only
  in their ``*DATE`` line, on both products (``diff``: 4 lines).
* **Derates.** Every file sets 0.95 and 1.05 on cells and nets and 0.90 and
  1.10 on the macro, the values of sign-off's effective constraints, which
  print them with six digits.
* **Clock reconvergence and the engine.** With release 2.2's files the view
  check in openroad reads every worst slack and every one of the 20 worst
  endpoints of each timing within 0.05 ps of sign-off (the table below), so
  no difference of engine, reconvergence pessimism or analysis mode is
  left.
* **Loads read after the parasitics.** The view check now reads the SPEF
  again after the constraints, since a load set after the parasitics is not
  timed until they are read again. Release 2.1's functional file, timed at
  FF and at TT with the views' netlist and SPEF in a scratch openroad
  session once with and once without the second read, gave the same worst
  slacks to 0.01 ps (FF +188.09 and +0.03 ps, TT +129.40 and +4.82 ps), so
  it caused none of the differences above.

The views after
---------------

Release 2.2's views against sign-off, from ``make check-views`` on each
product:

The L, at 833 ps:

============ =============== ======== ========== =============== ============== ===== ========== ===============
Mode, corner Setup, sign-off Views    Difference Of the 20 worst Hold, sign-off Views Difference Of the 20 worst
============ =============== ======== ========== =============== ============== ===== ========== ===============
func SS      +21.6           +21.6    0.0        0.0             +9.8           +9.8  0.0        0.0
func TT      +130.2          +130.2   0.0        0.0             +7.5           +7.5  0.0        0.0
func FF      +186.4          +186.4   0.0        0.0             +1.2           +1.2  0.0        0.0
shift SS     +6,454.6        +6,454.6 0.0        0.0             +9.8           +9.8  0.0        0.0
shift TT     +6,593.5        +6,593.5 0.0        0.0             +7.5           +7.5  0.0        0.0
shift FF     +6,668.9        +6,668.9 0.0        0.0             +1.2           +1.2  0.0        0.0
============ =============== ======== ========== =============== ============== ===== ========== ===============

The derivative:

============ =============== ======== ========== =============== ============== ===== ========== ===============
Mode, corner Setup, sign-off Views    Difference Of the 20 worst Hold, sign-off Views Difference Of the 20 worst
============ =============== ======== ========== =============== ============== ===== ========== ===============
func SS      +28.6           +28.6    0.0        0.0             +7.2           +7.2  0.0        0.0
func TT      +136.1          +136.1   0.0        0.0             +6.2           +6.2  0.0        0.0
func FF      +194.9          +194.9   0.0        0.0             +2.1           +2.1  0.0        0.0
shift SS     +6,382.0        +6,382.0 0.0        0.0             +7.2           +7.2  0.0        0.0
shift TT     +6,534.9        +6,534.9 0.0        0.0             +6.2           +6.2  0.0        0.0
shift FF     +6,616.7        +6,616.7 0.0        0.0             +2.1           +2.1  0.0        0.0
============ =============== ======== ========== =============== ============== ===== ========== ===============

Every worst slack and each of the 20 worst endpoints of either timing lies
within 0.05 ps of sign-off, and each file names the reference registers of
sign-off's effective constraints at its mode and corner.

The L's hold at FF is +1.2 ps in its views, as at sign-off (release 2.1's
views: 0.0 ps).

Views
-----

============================ ======================================= ==============================================
View                         Release 2.1                             Release 2.2
============================ ======================================= ==============================================
Functional constraints       ``dse_func.sdc``, one file              ``dse_func_SS.sdc``, ``_TT``, ``_FF``
Shift constraints            ``dse_shift.sdc``, one file             ``dse_shift_SS.sdc``, ``_TT``, ``_FF``, with the
                                                                     false path from scan_en
Written by                   the layout tool, the functional file    openroad, one corner a session, from the final
                             with the layout session                 DEF and ``dse.spef``
Timing views                 ``dse_SS.lib``, ``_TT``, ``_FF``        the same, byte for byte apart from their dates
Netlist, abstract, GDS       ``dse.v``, ``dse.lef``, ``dse.gds``     the same files
Parasitics                   ``dse.spef``                            the same apart from its ``*DATE`` line
============================ ======================================= ==============================================

Sizes of the new constraints files, in bytes:

========== ============ ================ ==========
Product    Corner       Functional       Shift
========== ============ ================ ==========
L          SS           711,849          2,001,673
L          TT           714,803          2,004,627
L          FF           676,845          1,966,669
dse_rect   SS           794,117          2,083,941
dse_rect   TT           795,005          2,084,829
dse_rect   FF           797,959          2,087,783
========== ============ ================ ==========

Release 2.1's one functional file was 711,965 bytes on the L and 797,187 on
the derivative, its shift file 2,001,428 and 2,086,650.

The timing views were compared with ``diff`` against release 2.1's with
their date lines left out, and are equal. ``make liberty-ports``, which now
reads each corner's functional file, ran again on both products in the
working build of commit 4aa0a93, and the Liberty rule of release 1.1 holds:
no port of a view asks less of an integrator than the block needs by more
than 0.3 ps (the L: 0.2 ps at SS and FF; the derivative: 0.3 ps at SS,
0.2 ps at FF). The views stay stricter than the block on the same ports as
in release 2.1: the L on 19 ports by up to 10.6 ps at SS (cfg_rst_n) and 16
by up to 6.6 ps at FF (cfg_araddr[0]), the derivative on 20 by up to
12.5 ps and 17 by up to 9.6 ps (cfg_araddr[7]).

The correlation check and its bad inputs
----------------------------------------

``make check-views`` ends with the correlation. It fails, naming the mode,
corner and figure, where a view's worst setup or hold slack lies more than
0.5 ps above sign-off's, or more than 0.5 ps below it unless an engine
difference is named (``VIEW_CORRELATION_ALLOW``; none is), where one of the
20 worst endpoints of either timing is missing from the other or differs by
more than 0.5 ps, on a missing sign-off report, corner, section or figure,
on a line it cannot parse, and where the sign-off run judged another final
DEF than the views'. ``make signoff`` runs it on both products after the
sign-off runs, against the product's first configuration. CI does not.

Release 2.1's views fail it, on both products (the tables above). ``make
test-view-correlation-bad`` ran on each product:

=============== =========================================== ================================ ================================
Case            Bad input                                   The L                            dse_rect
=============== =========================================== ================================ ================================
single_pin      the SS functional file read at FF, as       FF setup +188.1 ps, 1.7 ps       FF setup +194.3 ps, 0.7 ps
                release 2.1 read its one file               kinder; FF hold 0.0 ps, 1.2 ps   stricter
                                                            stricter
spef_scaled     every capacitance of the SPEF, and each     SS setup +12.8 ps, 8.8 ps        SS setup +10.7 ps, 17.9 ps
                net's total, times 1.3                      stricter; SS hold +15.1 ps,      stricter; SS hold +6.4 ps,
                                                            5.3 ps kinder                    0.8 ps stricter
signoff_missing a sign-off folder with its report.json and  no sign-off timing report        no sign-off timing report
                no timing reports
layout_other    the final DEF with one line added           sign-off judged another DEF      sign-off judged another DEF
endpoints_cut   the SS endpoint list cut in half            the last line is cut             the last line is cut
=============== =========================================== ================================ ================================

Each case ended nonzero with the expected finding (``correlation_bad: every
case failed as expected`` on both products, commit 59dda92). The first run
of endpoints_cut on the derivative, at commit 4aa0a93, cut the list inside
the last line's startpoint name: the line still parsed, and the check failed
only because endpoints were then missing, without the expected finding, so
that case failed. Both readers now reject a file whose last line has no
line end. ``make test-views-bad`` passed on both products with the new file
names (every case failed as expected, commit 4aa0a93).

Release runs
------------

``make signoff`` ran in two clean checkouts of commit 2f23827 with an
empty build/ and HOME, side by side: ``make signoff PRODUCTS=dse`` (59
minutes) and ``make signoff PRODUCTS=dse_rect`` (43 minutes). Both ended
with status 0: ``SIGNOFF PASS dse_1200: 30 passed``, ``SIGNOFF PASS dse: 30
passed`` and ``SIGNOFF PASS dse_rect: 30 passed`` (each with frozen,
antenna, rebuilt and levels not applicable); on each product scan shift 32
of 32 passed, the four-state check 12 of 12, the floorplan check of the
final layout passed, every view was read back, the correlation ended
``view_correlation: PASS 12 figures within 0.5 ps of sign-off``, and the
final netlist's equivalence proof passed on 2,551 of 2,551 compare points.
The final DEFs the checkouts built are the L's
43e6358460290bd9f7271a4d2779d166c0108ce9c03daa3d321dab2b6fb1091e and the
derivative's e2657fa0bf8fdb017586ddc463f7aca8a96dac63e50375801540faf4118e304f,
the hashes above.

The release runs followed in the same checkouts, at most two at once:
``signoff run signoff/dse_1200.toml --release`` (25 minutes) and
``signoff run signoff/dse_rect.toml --release`` (24 minutes) side by side,
then ``signoff run signoff/dse.toml --release`` (16 minutes). They ended::

    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing pending and the record compared, 20 of 20 items each;
runs/signoff_2.2.txt has their check lines. Their figures equal release
2.1's: the L at 833 ps +21.6 ps setup at SS and +1.2 ps hold at FF, at
941 ps +80.6 ps and +1.2 ps, the derivative +28.6 ps and +2.1 ps. The
sign-off RTL check left 128 of 43,072 compare points to random cycles in
the L's runs and 131 in the derivative's. The correlation, run again on
each release run's sign-off folder with the same view check results
(``scripts/view_correlation.py --modes func shift --corners SS TT FF``),
passed on both products, 12 figures each, with the figures of the table
above.

Not run
-------

* ``--record`` was not run again: neither layout changed.
* The L's hold at FF stays 1.2 ps at sign-off; its layout was not rebuilt
  with the derivative's 3 ps pad, since its final DEF is kept as released.
