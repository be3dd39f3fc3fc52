Otterburn-DSE integration notes
===============================

``dse`` is the device-sparing engine of one DDR5 channel, hardened as one
flat block on ASAP7. One layout, the L, serves two speed grades, with a core
clock of 1.2 GHz or 1.0625 GHz. Release 2.1 adds a second product from the
same RTL, ``dse_rect``, a rectangle of the same area for a tile whose
channel scheduler sits to the engine's right, at 1.2 GHz (The rectangular
derivative). This page is for you if you place the block in the
memory controller. It gives the outline and pins, the clocks, resets and
supply that the block needs from the chip, the budgets it was closed to, and
the views you get with it. The behaviour at the ports is in the interface
specification, and the floorplan and clocking in the plan.

The current release is 2.4. It mends two faults of the RTL at the
configuration port (interface specification, Resets and Configuration
port), states that scan_en is timed in no mode and what your chip must give
it instead (Scan), and brings new layouts of both products, built from the
same floorplans, pins, grids and bumps with the mended RTL. The function and
the cycle behaviour of every other port are release 2.3's. The same L layout
is signed off at both grades, with signoff/dse_1200.toml at 1.2 GHz and
signoff/dse.toml at 1.0625 GHz, and dse_rect at 1.2 GHz with
signoff/dse_rect.toml. What changes for the chip against release 2.0 is
listed under The 1.2 GHz grade and The rectangular derivative.

The figures below are from release 2.4's record runs: ``make signoff
SIGNOFF_FLAGS=--record`` in clean checkouts of commit d2a96b5 ran
signoff/dse_1200.toml and signoff/dse.toml on the L it built and
signoff/dse_rect.toml on dse_rect, and gave the clock arrivals, drop, power
and slack at each grade (runs/release_2.4.rst). Views and view checks are
from the same runs, and the power breakdown, hold buffers and the timing
views against the block from ``make power-breakdown``, ``make hold-groups``
and ``make liberty-ports`` in the same checkouts. Final DEF SHA-256: the L
fc54631af8..., dse_rect 38887bf8b5.... A table that names an earlier
release keeps that release's figures.

Outline and pins
----------------

The block is an L of 293.76 x 146.88 um whose upper-right quarter, the notch
from (146.88, 73.44) to (293.76, 146.88), belongs to the channel scheduler.
The command and snoop pins face the notch. Signals use M1 to M7, and the
supply mesh M8 and M9.

Each interface is held to one edge. Coordinates are pin centres in um, from
the block's origin at its lower-left corner.

=============================== ===== ========================== ====================== ==========
Pins                            Count Edge                       Range                  Layers
=============================== ===== ========================== ====================== ==========
clk                             1     bottom                     x = 147.900            M5
cfg_clk                         1     bottom                     x = 146.892            M5
``rr_*``                        682   bottom                     x = 2.169 to 284.553   M3, M5, M7
``wd_*``                        683   bottom                     x = 8.592 to 291.600   M3, M5, M7
``cmd_*``                       46    notch floor, y = 73.44     x = 148.041 to 161.721 M3, M5, M7
``snp_*``                       34    notch wall, x = 146.88     y = 74.556 to 81.872   M4, M6
AXI4-Lite, cfg_irq, cfg_rst_n   108   left                       y = 63.180 to 83.728   M4, M6
rst_n                           1     left                       y = 2.172              M4
``scan_*``                      33    left                       y = 2.384 to 8.528     M4, M6
=============================== ===== ========================== ====================== ==========

Read-return and write-data pins run along the bottom edge device by device,
devices 0 to 9, the spare lane, then devices 10 to 19, so that each device's
pins of both buses lie together. Every pin is 0.288 um deep at its layer's
minimum width. Pins on the bottom and left edges touch the edge. Pins on the
notch edges stand 0.096 um back from it, and the LEF keeps the strip between
pin and edge free.

Clocks
------

================================= =============================================
Requirement                       Value
================================= =============================================
clk period                        833 ps (1.2 GHz grade) or 941 ps (1.0625 GHz
                                  grade)
cfg_clk period                    twice the clk period, 1666 ps or 1882 ps,
                                  divided from clk's source
cfg_clk rising edge               coincides with a rising edge of clk
Pin-to-pin skew, clk to cfg_clk   at most 20 ps, either sign, at every corner
Scan shift                        both clocks at 10 ns, scan_en high
================================= =============================================

The two clocks are related, and paths between them inside the block are
timed in one core cycle with no synchronizer. The block's constraints add the
20 ps of skew to the setup and hold uncertainty of those paths at both
grades. The timing views do not show these paths, so the chip's clock tree
must hold the skew between the two pins within 20 ps. With 5% OCV, 200 ps of
separate latency after the divider already gives 10 ps, so keep the divider
close to the block.

The block's own trees add this latency to the registers that face the ports
(their mean arrival in the sign-off runs' clock check, with a
BUFx4_ASAP7_75t_L driving each clock pin). The trees are those of the one
layout, and the runs at both grades give the same arrivals:

========= ======= ======= =======
Clock     SS      TT      FF
========= ======= ======= =======
clk       249 ps  187 ps  153 ps
cfg_clk   257 ps  192 ps  155 ps
========= ======= ======= =======

Balance the chip's registers that talk to the block to these arrivals, not to
the clock pins. The timing views carry the same latency as clock tree arcs
and fold it into their setup and hold arcs.

Port timing
-----------

The block is closed to these external budgets, the input or output delay of
each port at either grade. Each counts from the clock edge at the block's
port registers, that is, from the clock pin plus the latency above.

========================================= ========= ============ ============
Ports                                     Direction 1.2 GHz      1.0625 GHz
========================================= ========= ============ ============
``rr_*`` (read return)                    in        292 ps       330 ps
``wd_*`` (write data)                     out       332 ps       375 ps
wd_ready                                  in        332 ps       375 ps
``cmd_*``, ``snp_*``                      in, out   376 ps       425 ps
rst_n                                     in        376 ps       425 ps
``cfg_*`` (on cfg_clk)                    in, out   832 ps       940 ps
``scan_*`` on clk (chains 0 to 14)        in, out   249.9 ps     282.3 ps
``scan_*`` on cfg_clk (chain 15)          in, out   499.8 ps     564.6 ps
========================================= ========= ============ ============

The scan budgets apply to scan_in and scan_out in functional mode. scan_en
is timed in no mode, and Scan gives the window that it needs instead. Each
budget is about the same share of the period at both grades,
35% of the core period for the read return, 40% for write data and 45% for
the command and snoop ports and rst_n. The configuration budget is the
cfg_clk period less 1 ps, and each scan budget 30% of its clock's period.

Inputs were timed as driven by BUFx4_ASAP7_75t_L and each output as driving
10 fF. The minimum input and output delay is 0 for every port, so hold needs
nothing from the chip beyond balanced clocks.

The worst slack of the sign-off runs in functional mode, in ps, each at its
own grade's clocks and budgets:

========== ========= ========= ========= ========= ========= =========
Grade      Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
========== ========= ========= ========= ========= ========= =========
1.2 GHz    +6.3      +118.8    +177.4    +10.5     +7.6      +1.5
1.0625 GHz +65.3     +177.8    +236.4    +10.5     +7.6      +1.5
========== ========= ========= ========= ========= ========= =========

At both grades the worst setup path runs from snp_addr[0] through the window
compare to a stale flag or the sequencer's cmd_valid register. These
registers are clocked up to 37 ps after the mean arrival, within the port
register skew bar, because the snoop budget counts from the mean and their
compare is the longest port path. The worst hold path at FF runs from a
write-data register of macro 0 to its wd_in pin. Both grades read the same
hold slack.

Resets and flush
----------------

rst_n and cfg_rst_n are synchronous to their own clocks and active low.
Either may be asserted alone, with its clock running, for at least one full
cycle of that clock (two core cycles for cfg_rst_n). Assert both together at
power-up, which also sets the read epoch to 0. The outputs come from
registers, so each port's valid and ready outputs go low at the first edge
of its clock that samples its reset low, and a transfer in the cycle before
that edge completes normally. A configuration reset reaches the core one
cfg_clk cycle after the pin.

After a core reset the engine holds cmd_flush high from the reset until it
samples cmd_flush_ack high, and it offers no command and drops every returned
beat while cmd_flush is high. The scheduler must discard every engine read
that it has not fully returned and every held write-data beat whose write
command it has not accepted, then raise cmd_flush_ack and hold it until
cmd_flush falls. cmd_flush falls in the cycle after the engine samples the
acknowledge, which it samples only while rst_n is high. The interface specification (Resets, Command) states both in
full.

Scheduler contract
------------------

Besides the flush, the scheduler must do the following. Each rule is stated
in full in the interface specification's section of the same name.

* Command. Perform an engine write before every live write to that line
  whose snoop is accepted in or after the cycle in which the write command is
  first offered.
* Live-write snoop. Offer the snoop of a live write before ordering the
  write, and order it in the cycle the snoop transfers.
* Live-write snoop. Keep serving engine commands, returns and write data
  while snp_ready is low.
* Read return. Return beats only against outstanding reads, with their tag,
  one a cycle at most.

Supply
------

VDD and VSS enter the block on its M9 straps, 2 um wide at a 6 um pitch,
which the LEF gives as the supply pins (48 VDD and 49 VSS shapes). The
supply is fed at the chip's bumps, 16 um pads on a 25 um checkerboard: a
bump stands at every (12.5 + 25 i, 24.8 + 25 j) um whose pad lies wholly over
the L, VDD where i + j is even and VSS where it is odd, which gives 20 bumps
a rail.

The specification allows a static drop of 2% on each rail, and the drops of
block and chip add. The block's own share was measured at TT (0.70 V) on the
power of the sustained workload at each grade, from ideal supplies at the
bumps' footprints on M9:

===== ========== ================ ========================= ==============================================
Rail  Grade      Block's drop     Left for the chip's grid  Worst point
===== ========== ================ ========================= ==============================================
VDD   1.2 GHz    0.65% (4.57 mV)  1.35% (9.43 mV)           clock buffer of macro 6 of the line buffer
VDD   1.0625 GHz 0.58% (4.05 mV)  1.42% (9.95 mV)           the same clock buffer
VSS   1.2 GHz    0.57% (4.01 mV)  1.43% (9.99 mV)           a clock buffer near (167.56, 3.24)
VSS   1.0625 GHz 0.51% (3.55 mV)  1.49% (10.45 mV)          the clock buffer of macro 6
===== ========== ================ ========================= ==============================================

The block's power on the sustained workload at TT is 75.10 mW at 1.2 GHz:
40.60 mW in the cells and 34.50 mW in the ten macros (54.80 mW internal with
the macros, 18.88 mW switching, 1.42 mW leakage). At 1.0625 GHz it is
66.65 mW, with 35.96 mW in the cells and 30.70 mW in the macros (48.52 mW
internal, 16.72 mW switching, 1.42 mW leakage). Budget the block with the
figure of its grade. The macros take the figure of their own view at each
clock (Line buffer macros). Release 2.0's layout drew 73.98 mW and
65.66 mW. These figures are estimates, since the macro power comes from its
Liberty view alone.

Scan
----

The block holds 16 scan chains with one shared scan_en. Chains 0 to 14 hold
the clk registers (914 or 915 flops each) and chain 15 the cfg_clk registers
(130 flops). Every scan flop has only an inverting output, so a chain
inverts its data once for each flop, and the chains of odd length (all but
chains 0, 7 and 15) give out the complement of what went in. Each chain
is ordered along the clock tree once it is built: the flops behind one clock
gate follow each other, and within a gate's branch the flops of one leaf
buffer, so that few links join flops whose clocks differ and the shift paths
need few hold buffers. In shift mode both clocks run at 100 MHz with scan_en
high, and the clock gates pass the clock. Drive scan_en low in functional
mode. The chain lengths are those of both products in release 2.4, from
``make scan-shift`` on each final netlist, which shifted a pattern through
all 16 chains, and the floorplan check of the final layout (``make
check-floorplan-final``) reads the same lengths.

scan_en is timed in no mode. The functional constraints hold it low and the
shift constraints high by case analysis, and the views do the same, so its
input delays in those files time nothing and no setup or hold check of the
block or of its views covers a path from it. Your chip must give it a window
instead. Counted at the block's pin from the clock edge at the block's port
registers (Clocks), each change of scan_en must come no earlier than an edge
of clk or cfg_clk and at least the settle time below before the next edge of
either clock. A change in the middle of a 10 ns shift cycle meets both. The
scan enable tree reaches the 13,853 scan flops and 615 clock gate test
enables, and the figures come from ``make scan-enable-window``, which times
the final layout in shift with scan_en free, one corner a session, with the
parasitics of the sign-off run at 1.2 GHz, and stops unless every load of the
tree ends a timed path:

========== ====== =========== ====================== ========================================================
Product    Corner Settle time Hold slack at the edge Latest load
========== ====== =========== ====================== ========================================================
dse (L)    SS     718.0 ps    +116.5 ps              SE of ``u_datapath.u_ingress.u_gate_pins.u_cell``
dse (L)    FF     455.4 ps    +71.1 ps               the same
dse_rect   SS     654.8 ps    +131.3 ps              SE of ``u_datapath.u_line_buffer.u_gate_output.u_cell``
dse_rect   FF     400.7 ps    +82.9 ps               the same
========== ====== =========== ====================== ========================================================

The figures are from ``make signoff`` in the record checkouts of release 2.4
(runs/release_2.4.rst). A positive hold slack means that a change on the
edge itself is safe.

Spare cells
-----------

The block carries spare cells for metal-only changes. They lie in 63
clusters, one on each point of an 18 um grid over both arms of the L that is
clear of the macros and their 3 um halo. The grid points, in um from the
die's lower left corner, are:

========= ===================================================== ========
Row (y)   Columns (x)                                           Clusters
========= ===================================================== ========
10.08     10.08 to 280.08, every 18 um                          16
28.08     10.08 to 154.08, every 18 um                          9
46.08     10.08 to 154.08, every 18 um                          9
64.08     10.08 to 154.08, every 18 um                          9
82.08     10.08 to 136.08, every 18 um                          8
100.08    10.08 to 136.08, every 18 um                          8
118.08    118.08 and 136.08                                     2
136.08    118.08 and 136.08                                     2
========= ===================================================== ========

Each cluster holds the same cells, all LVT, legalized into the rows next to
its grid point:

================== ===== ===========================================
Cell               Count Connections
================== ===== ===========================================
NAND2x1            2     inputs tied low, output free
NOR2x1             2     inputs tied low, output free
INVx1              2     input tied low, output free
AO22x1             1     inputs tied low, output free
XOR2x1             1     inputs tied low, output free
SDFHx1             1     D, SE and SI tied low, CLK on clk, QN free
TIELOx1            1     drives every tied input of the cluster
================== ===== ===========================================

That is 567 spare cells and 63 tie cells, 630 instances in all, against
about 1% of the logic cells. Cluster N's cells are named ``spare_N_`` and the
cell and copy (for example ``spare_12_nand2x1_0``), its tie ``spare_N_tie``,
and the tie's net ``spare_N_low``. Every figure of cells, instances and cell
area in these notes and in the README leaves the spares out and gives them
apart. The sign-off command counts them with the rest.

Gates and ties are kept from repair and removal from placement on. The
spare flop joins the clk port net before the clock tree is built, so the
tree builder gives it a leaf like any register, and it is kept from repair
once the tree stands. A flop kept earlier would stop the tree builder. The
spare flops are on no scan chain. To use a spare, take its inputs off the tie
net and wire it in metal. A spare flop needed on cfg_clk must have its clock
pin moved to a cfg_clk leaf net, and its D stays low until then, so it holds
0.

Release 2.4 uses none of them, so all 567 are free. Release 1.2 used the
AO22x1 of cluster 35 on its own layout (Changes in release 1.2).

Line buffer macros
------------------

The line buffer is ten fakeram_256x64 macros, in one row of five in each
arm of the L. The kit has no layout of this macro, so the GDS holds each as
an empty cell that stands for its LEF outline, and your DRC and LVS must take
it the same way or merge in the memory layout when there is one. Its timing
view is typical only, and the block's constraints derate it by 10% instead of
5%, so every path through a macro is an estimate. Power and drop take the
figure that the macro's own view gives on the workload at TT, with nothing
added. That is about 3.45 mW a macro at 1.2 GHz (3.23 mW internal, 0.10 mW
switching and 0.13 mW leakage, from ``make power-breakdown`` on the sign-off
run at 1.2 GHz) and 3.07 mW at 1.0625 GHz. The specification assumes 3 mW a macro.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/dse/views``, with the 1.2 GHz grade's constraints
(constraints/dse_1200_func.sdc, which reads constraints/dse_func.sdc, and
constraints/dse_shift.sdc); on the L it writes the functional constraints of
the 1.0625 GHz grade as well, from constraints/dse_func.sdc read alone.
``make check-views`` reads each one back with the open tools and fails on a
missing or empty view or on any of the faults below, and ``make
test-views-bad`` shows it failing on twelve bad views (a pin dropped from
the LEF, its supply pins moved to M8, its obstructions left out, the notch
closed on M7, the slow Liberty cut in half, the setup arcs of rr_valid
removed, the GDS and the SPEF cut in half, the shift constraints with
scan_en held on its port or with cfg_clk made a virtual clock, the project's
own functional constraints delivered as a view, and a good view with a line
that sources the sign-off command's SDC procedures). It then compares the
views' timing with the sign-off run of the same layout at each grade (Which
constraints file at which corner, below).

``dse.gds``
    The final stage's merge of the routed layout with the kit's cell layouts.
    The check reads it with KLayout and fails unless its one top cell is
    ``dse``, holds shapes, matches the LEF's size within 1 um, places as many
    macros as the netlist (10), and every other master has a layout. It leaves
    out the macro layouts, which the kit lacks.

``dse.lef``
    An abstract of the final database. Its obstructions are cut back to the L
    and opened over each pin and the strip from the pin to its edge, widened
    by the layer's spacing, and the view stops if such a strip would cross a
    shape of the block. The supply pins are the M9 straps. The check fails if
    the pins differ from the netlist's 1,589 ports, a pin lies off M1 to M7,
    a supply shape lies off M9, a signal layer has no obstruction, an
    obstruction lies in the notch, or one closes a pin's way to the nearest
    edge. The kit has no overlap layer, so the LEF's size is the bounding box,
    and the notch is only free of obstructions. Antenna figures are left out.

``dse_SS.lib``, ``dse_TT.lib``, ``dse_FF.lib``
    Written one corner a session on the extracted layout, from the functional
    constraints of the 1.2 GHz grade without their input drivers. Each has
    setup and hold arcs for every data input, a clock-to-output arc for every
    output, and the latency of the block's trees as clock tree arcs. The check
    fails if the timer cannot read it, its pins differ from the netlist's
    ports, a data port lacks its arcs, or it does not link with the LEF under
    a top. It leaves out scan mode (scan_en is held low), the unread spare
    lane of the read return (``rr_data[671:640]``) and the tied low bits of
    cfg_bresp and cfg_rresp, which have no arcs.

``dse.v``
    The final netlist with the scan ports, without fill and tap cells and
    supply connections. The check links it against the kit's libraries at
    SS, TT and FF without a message.

``dse.spef``
    The routed stages' extraction, made by openroad with the kit's via
    resistance, which serves all three corners. Apart from its header it is
    the same file as the sign-off run's own extraction of the same layout
    (compared from its 20th line on, on releases 1.0, 1.1 and 2.0).
    The check fails if a driver with loads has no parasitics. The unused
    carry outputs of adder cells and the unread spare lane drive nothing and
    have none. Release 2.2 compared it with the sign-off run's extraction of
    the same layout once more: only the ``*DATE`` line differs, so the
    parasitics cause none of the differences that release 2.1's views showed
    (runs/release_2.2.rst).

``dse_func_SS.sdc``, ``dse_func_TT.sdc``, ``dse_func_FF.sdc``, ``dse_941_func_SS.sdc``, ``dse_941_func_TT.sdc``, ``dse_941_func_FF.sdc``, ``dse_shift_SS.sdc``, ``dse_shift_TT.sdc``, ``dse_shift_FF.sdc``
    Each mode's constraints at each corner, as read after the parasitics
    and written out in full: one file a grade, mode and corner, so read
    each only with that corner's libraries (Which constraints file at which
    corner). The ``dse_func`` files are the 1.2 GHz grade's, with clk at
    833 ps, cfg_clk at 1666 ps and that grade's budgets; the L's
    ``dse_941_func`` files are the 1.0625 GHz grade's, with 941 ps, 1882 ps
    and that grade's budgets (Port timing). The shift files serve both
    grades, since shift runs both clocks at 10 ns whatever the grade. The
    port delays name a register clock pin of this netlist as their
    reference, so the files serve only with the netlist and ``dse.spef``; a
    chip that reads the block as a model takes its port timing from the
    Liberty views. Every file is plain SDC: SDC commands only, with no
    variable, no ``source`` line, no procedure of the sign-off command or
    of the project and no path of this machine, so any timer that reads
    SDC reads it. The check fails on a file that is not, then reads every
    file with the netlist and the SPEF at its corner, and fails on a
    message, an unconstrained endpoint or an unclocked register, and then
    on any difference from sign-off beyond 0.5 ps.

    The shift files differ from the block's shift constraints in two points,
    each with a comment in the file. The constraints hold scan_en at 1 on its
    port. OpenSTA then passes no rising clock edge through the kit's ICG
    cells, because the condition of the cell's falling-only clock arc is true
    whenever SE is 1, and that turns off its default arc. The registers
    behind the clock gates (615 in release 2.0) keep their clock but are
    never timed. The view therefore holds SE of the 13,851 scan flops at 1,
    and leaves SE of the clock gates free, so that the timer passes the clock
    through each gate, as the gate does in shift. If your chip holds its scan
    enable by case analysis ahead of the block, hold the block's flop pins in
    the same way. With SE free, scan_en would reach the clock gates' test
    enables as data, with its 3 ns input budget; the block's shift timing
    holds the port and times no such path. Up to release 2.1 the view timed
    them, and they set its worst setup path (release 2.0's L: scan_en on
    cfg_clk to SE of ``u_datapath.g_lane[3].u_decode.u_gate_stage7``,
    +6,319.9 ps at SS, against +6,454.6 ps at sign-off). Since release 2.2
    each shift file sets a false path from scan_en: shift holds scan_en at 1,
    so no edge leaves it in that mode, and the session that writes the file
    walks the scan enable tree and stops unless every load it leaves free is
    a clock gate's test enable. The figures below are in ps at SS. The first
    three rows are from ``make views`` and ``make check-views`` on the
    release 1.0 layout (commit 7a1d95c), with release 1.0's shift view
    (scan_en held on the port) and with the flop pins held, beside the
    sign-off run's shift mode. The next two are release 1.1's, the next two
    release 2.0's L, beside the shift mode of the sign-off run at 1.2 GHz,
    and the last one release 2.2's L with the false path.

    ============================== ============= ======== ======
    Shift constraints              Unconstrained Setup    Hold
    ============================== ============= ======== ======
    1.0, held on the port          19,642        6512.6   18.9
    1.0, held on the flop pins     0             6414.6   4.3
    1.0, sign-off                  0             6488.4   3.0
    1.1, held on the flop pins     0             6374.5   9.8
    1.1, sign-off                  0             6419.7   10.8
    2.0, held on the flop pins     0             6319.9   9.9
    2.0, sign-off                  0             6454.6   9.8
    2.2, with the false path       0             6454.6   9.8
    ============================== ============= ======== ======

Which constraints file at which corner
--------------------------------------

The block's constraints count every port budget from the mean arrival of
the port's clock at the block's registers (Port timing). In an SDC that is a
``-reference_pin`` on each ``set_input_delay`` and ``set_output_delay``: the
register clock pin whose arrival lies nearest the mean, chosen at each corner
by the block's sign-off timing. The register differs by corner, since the
tree's branches do not scale alike, so each corner has a file of its own,
which names the register chosen there:

============ =============== ======================== =================================
Grade        Mode and corner File                     Use with
============ =============== ======================== =================================
1.2 GHz      func, SS        ``dse_func_SS.sdc``      ``dse.v``, ``dse.spef``, SS libraries
1.2 GHz      func, TT        ``dse_func_TT.sdc``      ``dse.v``, ``dse.spef``, TT libraries
1.2 GHz      func, FF        ``dse_func_FF.sdc``      ``dse.v``, ``dse.spef``, FF libraries
1.0625 GHz   func, SS        ``dse_941_func_SS.sdc``  ``dse.v``, ``dse.spef``, SS libraries
1.0625 GHz   func, TT        ``dse_941_func_TT.sdc``  ``dse.v``, ``dse.spef``, TT libraries
1.0625 GHz   func, FF        ``dse_941_func_FF.sdc``  ``dse.v``, ``dse.spef``, FF libraries
both         shift, SS       ``dse_shift_SS.sdc``     ``dse.v``, ``dse.spef``, SS libraries
both         shift, TT       ``dse_shift_TT.sdc``     ``dse.v``, ``dse.spef``, TT libraries
both         shift, FF       ``dse_shift_FF.sdc``     ``dse.v``, ``dse.spef``, FF libraries
============ =============== ======================== =================================

The 1.0625 GHz files are the L's only: the derivative is signed off at
1.2 GHz alone. The constraints files go with the netlist and its
parasitics, since their port delays reference register clock pins inside
the block, which a Liberty view does not hold. A chip that reads the block
as a model uses the Liberty view of the corner, ``dse_SS.lib``,
``dse_TT.lib`` or ``dse_FF.lib``, whose setup, hold and clock-to-output
arcs carry the port timing; its own constraints then set the chip's clocks
at the grade's period. The project's constraints/dse_func.sdc and
constraints/dse_1200_func.sdc are not hand-off files: they read the sign-off
command's SDC procedures from their installed place and choose the
reference registers through them when they are read.

Load one corner's libraries, ``dse.spef`` and that corner's file in a
session, read the SPEF again after the file (a load that an SDC sets after
the parasitics is not timed until they are read again), and keep the files'
propagated clocks, derates and uncertainties. The figures below were timed
so in openroad, with clock reconvergence pessimism removal on, as in the
block's sign-off timing. Each file is written by openroad in a session with
that corner's libraries alone, the final DEF and the SPEF, as sign-off
times the layout; the layout tool's own timer chose another register at
every corner, and on the L read FF setup 3.4 ps below sign-off's.

Up to release 2.1 the views held one functional and one shift file for every
corner, which referenced the ports to one register chosen at SS, and gave you
less hold margin at TT and FF than the block has (runs/release_2.2.rst has
the causes and paths). ``make check-views`` compares each file with the
sign-off run of the same layout. Worst slack in ps, views against sign-off,
from ``make signoff`` in the record checkouts of release 2.4:

============ =============== ========= ============== =========
Mode, corner Setup, sign-off Views     Hold, sign-off Views
============ =============== ========= ============== =========
The L at 1.2 GHz (signoff/dse_1200.toml)
---------------------------------------------------------------
func SS      +6.3            +6.3      +10.5          +10.5
func TT      +118.8          +118.8    +7.6           +7.6
func FF      +177.4          +177.4    +1.5           +1.5
shift SS     +6,400.3        +6,400.3  +10.5          +10.5
shift TT     +6,563.7        +6,563.7  +7.6           +7.6
shift FF     +6,650.1        +6,650.1  +1.5           +1.5
The L at 1.0625 GHz (signoff/dse.toml), the dse_941_func files
---------------------------------------------------------------
func SS      +65.3           +65.3     +10.5          +10.5
func TT      +177.8          +177.8    +7.6           +7.6
func FF      +236.4          +236.4    +1.5           +1.5
dse_rect at 1.2 GHz (signoff/dse_rect.toml)
---------------------------------------------------------------
func SS      +9.8            +9.8      +7.0           +7.0
func TT      +124.3          +124.3    +6.4           +6.4
func FF      +187.6          +187.6    +2.5           +2.5
shift SS     +6,367.2        +6,367.2  +7.0           +7.0
shift TT     +6,526.0        +6,526.0  +6.4           +6.4
shift FF     +6,608.8        +6,608.8  +2.5           +2.5
============ =============== ========= ============== =========

The shift files, read against the run at 941 ps, gave the L's shift rows
again. Every worst slack, and each of the 20 worst endpoints of either
timing, lies within 0.05 ps of sign-off's. The 941 ps files name the same
reference registers as the 833 ps files of their corner, since the register
nearest the mean clock arrival does not depend on the period.

``make check-views`` fails if a view's worst setup or hold slack lies more
than 0.5 ps above sign-off's at any mode and corner, or more than 0.5 ps
below it unless an engine difference is named, or if any of the 20 worst
endpoints of either timing is missing from the other or differs by more
than 0.5 ps. It fails as well on a missing sign-off report, corner or
figure, and if the sign-off run judged another final DEF. ``make
test-view-correlation-bad`` shows it failing on the SS file read at FF (the
form of release 2.1), a SPEF with every capacitance scaled by 1.3, a
sign-off folder without its timing reports, another layout and a cut
endpoint list, and on the L on the 833 ps SS file delivered as the 941 ps
one and timed against the sign-off run at 941 ps, and on the 941 ps files
read against the sign-off run at 833 ps.

Timing views against the block
------------------------------

Read the timing views with propagated clocks. With an ideal clock at the top,
the timer takes the clock for the block's registers and subtracts the view's
clock tree arcs at the pin. Derate the views' cell arcs as the block's
constraints do (5% on cell and net delays, no derate on checks): their
clock-to-output arcs are underated, and their setup and hold arcs already
hold the block's derates.

``make liberty-ports`` compares, at SS and FF, the views with the block's own
flat timing of the same netlist and parasitics. For an input the figure is
the setup requirement at the port, the data path to its first register plus
the setup time, less that register's clock latency. For an output it is the
delay from the clock pin to the port. Every port is timed from an edge at its
clock pin. The flat block is timed with the hand-off constraints once as
signed off and once without their input drivers, as the views are written.
Each view is timed under a top with propagated clocks, the block's derates
and 10 fF on each output. Figures are in ps, from the L's views of release
2.4 (``make liberty-ports`` in its record checkout, which writes this table),
and the flat block is timed with the hand-off constraints of the 1.2 GHz
grade.

================== ====== ============== ============= ============== =============== ======= ==========
Port               Corner Path and setup Clock latency Flat, sign-off Flat, no driver Liberty Difference
================== ====== ============== ============= ============== =============== ======= ==========
``rr_valid``       SS     122.0          108.7         13.3           17.8            17.8    0.0
``rr_tag[0]``      SS     101.8          205.6         -103.8         -98.4           -98.5   -0.1
``rr_data[0]``     SS     119.7          215.5         -95.8          -90.3           -90.3   0.0
``rr_data[639]``   SS     80.4           203.6         -123.2         -117.7          -117.8  -0.1
``wd_ready``       SS     377.9          222.7         155.2          153.9           154.5   0.6
``cmd_ready``      SS     362.8          224.5         138.3          135.2           135.2   0.0
``cmd_flush_ack``  SS     120.0          223.1         -103.1         -97.7           -97.7   0.0
``snp_valid``      SS     242.7          263.3         -20.6          -14.5           -11.5   3.0
``snp_addr[31]``   SS     336.9          263.3         73.6           77.9            80.9    3.0
``rst_n``          SS     323.1          218.1         105.0          103.7           109.2   5.5
``cfg_awvalid``    SS     132.1          239.1         -107.0         -107.2          -107.2  0.0
``cfg_araddr[11]`` SS     516.1          235.3         280.8          281.4           281.4   0.0
``cfg_wdata[31]``  SS     107.8          240.2         -132.4         -132.5          -132.5  0.0
``cfg_rready``     SS     114.0          239.1         -125.1         -125.2          -124.9  0.3
``cfg_rst_n``      SS     224.7          218.1         6.6            5.5             11.8    6.3
``wd_valid``       SS                                  488.4          475.7           476.3   0.6
``wd_tag[0]``      SS                                  469.5          456.8           457.4   0.6
``wd_data[0]``     SS                                  417.1          404.5           404.6   0.1
``wd_data[671]``   SS                                  415.0          402.3           402.6   0.3
``cmd_valid``      SS                                  547.2          534.5           535.1   0.6
``cmd_addr[31]``   SS                                  521.3          508.7           509.4   0.7
``cmd_flush``      SS                                  456.9          444.2           444.4   0.2
``snp_ready``      SS                                  514.3          501.7           502.2   0.5
``cfg_bvalid``     SS                                  417.5          411.7           411.8   0.1
``cfg_rdata[31]``  SS                                  425.9          420.1           420.2   0.1
``cfg_irq``        SS                                  430.7          424.9           425.0   0.1
``rr_valid``       FF     60.3           69.9          -9.6           -7.2            -7.2    0.0
``rr_tag[0]``      FF     56.1           126.3         -70.2          -67.3           -67.3   0.0
``rr_data[0]``     FF     63.4           135.5         -72.1          -69.1           -69.1   0.0
``rr_data[639]``   FF     43.9           125.6         -81.7          -78.8           -78.8   0.0
``wd_ready``       FF     216.4          134.9         81.5           80.9            80.8    -0.1
``cmd_ready``      FF     207.6          139.9         67.7           66.6            66.6    0.0
``cmd_flush_ack``  FF     64.4           136.6         -72.2          -69.6           -69.6   0.0
``snp_valid``      FF     148.8          159.4         -10.6          -7.6            -6.0    1.6
``snp_addr[31]``   FF     201.6          159.4         42.1           44.1            45.7    1.6
``rst_n``          FF     186.5          135.6         50.9           50.3            51.0    0.7
``cfg_awvalid``    FF     72.2           144.6         -72.4          -72.2           -72.3   -0.1
``cfg_araddr[11]`` FF     289.6          142.5         147.0          147.3           154.3   7.0
``cfg_wdata[31]``  FF     57.9           145.8         -87.9          -87.6           -87.7   -0.1
``cfg_rready``     FF     61.3           144.7         -83.3          -83.4           -83.3   0.1
``cfg_rst_n``      FF     128.3          131.3         -3.0           -3.3            -2.5    0.8
``wd_valid``       FF                                  271.1          265.0           265.3   0.3
``wd_tag[0]``      FF                                  264.4          258.3           258.6   0.3
``wd_data[0]``     FF                                  236.9          230.8           231.0   0.2
``wd_data[671]``   FF                                  234.1          228.0           228.2   0.2
``cmd_valid``      FF                                  320.3          314.2           314.6   0.4
``cmd_addr[31]``   FF                                  294.5          288.4           288.8   0.4
``cmd_flush``      FF                                  256.0          250.0           250.1   0.1
``snp_ready``      FF                                  294.8          288.7           288.9   0.2
``cfg_bvalid``     FF                                  237.7          234.8           234.9   0.1
``cfg_rdata[31]``  FF                                  242.3          239.4           239.5   0.1
``cfg_irq``        FF                                  243.3          240.4           240.4   0.0
================== ====== ============== ============= ============== =============== ======= ==========

The columns of the flat block show how the views are built. The path less
the clock latency gives the requirement, so the latency of the block's trees
is folded into each arc. The driver that the sign-off puts on every input,
BUFx4_ASAP7_75t_L, adds to the data path and to the latency of both clocks.
At SS it moves the requirements of the clk inputs above by -3.1 to +6.1 ps
and those of the cfg_clk inputs by less than 1.2 ps, and the outputs by
12.7 ps on clk and 5.8 ps on cfg_clk. Your own drivers take its place.
Without it, the views equal the flat block within 1 ps on every port with
arcs (1,552 at each corner), except on these, where the views ask for more:

============ ===== ============================================ ================
Product and  Ports Ports where the view demands more            Largest
corner
============ ===== ============================================ ================
L, SS        38    ``snp_addr[31:0]``, snp_valid, cfg_rst_n,    10.8 ps
                   rst_n, ``cfg_awaddr[10:8]``                  (snp_addr[4])
L, FF        44    ``snp_addr[31:0]``, snp_valid,               7.0 ps
                   ``cfg_araddr[11:4]``, ``cfg_awaddr[2]``,     (cfg_araddr[11])
                   ``cfg_wdata[1:0]``
dse_rect, SS 17    ``cfg_araddr[11:0]``, cfg_rst_n,             10.9 ps
                   ``snp_addr[4:3]``, snp_valid, wd_ready       (cfg_araddr[7])
dse_rect, FF 15    ``cfg_araddr[11:0]``, cfg_rst_n,             7.8 ps
                   ``snp_addr[4:3]``                            (cfg_araddr[7])
============ ===== ============================================ ================

On no port does the view ask for more than 0.3 ps less than the flat block.
Release 2.0's L asked for more on 19 ports at SS (up to 10.6 ps) and 16 at FF
(up to 6.6 ps), and release 1.0's on 44 and 47. Those earlier paths were
traced to cells with two inputs on one net, such as an OA332x1 of the
cfg_araddr decode and an AO331x1 behind snp_valid. The layout tool, which
writes the views, adds a delay for inputs that switch together (9.2 ps on
that OA332x1 at SS), and the sign-off timer does not. Release 2.4's ports,
the L's whole snoop address among them, were not traced one by one. The views
are more demanding than the sign-off on those ports, never less by more than
0.3 ps. This stays open. Views written by openroad from the same DEF, parasitics and
constraints fold the late derate into their clock-to-output arcs, and timed
as above they read every port up to 31 ps off (outputs 28 ps slower at SS),
so they were not kept.

The 1.2 GHz grade
-----------------

This section records what release 2.0 changed, with release 2.0's figures.
The current layout's arrivals, slack and power are under Clocks, Port timing
and Supply. Release 2.0 adds a grade with clk at 833 ps (1.2 GHz) and cfg_clk
at 1666 ps. Its functional constraints are constraints/dse_1200_func.sdc, which
sets the core period and the read-return, write-data and scheduler budgets
and then reads constraints/dse_func.sdc. Read alone, constraints/dse_func.sdc
gives the 1.0625 GHz grade. The shift constraints, constraints/dse_shift.sdc,
serve both grades. The clocks and budgets of both grades are given under
Clocks and Port timing, and the layout was built with this grade's.

Every port register must receive its clock within 5% of the period of the
mean arrival over its clock's port registers. At 833 ps this bar is 41.65 ps
on clk and 83.3 ps on cfg_clk, against 47.05 ps and 94.1 ps at 941 ps. The
clock check of the sign-off run at 1.2 GHz gives these arrivals at the 2,971
port registers on clk and the 129 on cfg_clk, in ps:

======= ====== ============ ============ ============== =======
Clock   Corner Mean arrival Earliest     Port register  Bar
                            arrival      skew
======= ====== ============ ============ ============== =======
clk     SS     257.0        228.2        28.8           41.65
clk     TT     188.2        167.2        21.0           41.65
clk     FF     150.7        133.7        17.0           41.65
cfg_clk SS     249.3        247.5        1.7            83.3
cfg_clk TT     186.2        184.5        1.8            83.3
cfg_clk FF     149.9        148.0        1.9            83.3
======= ====== ============ ============ ============== =======

The earliest register on clk is ``u_datapath.u_ingress.tag[5]`` at every
corner, on the early read-return branch, and on cfg_clk
``u_control.u_regfile.cfg_rdata[9]``. No port register lies over the bar.

The table below gives the block's power on the workload at TT by group, in
mW, for release 2.0 at 1.2 GHz and for release 1.2 at 1.0625 GHz on its own
layout. The 2.0 figures are from ``make power-breakdown`` on the sign-off run
at 1.2 GHz in the working build. Release 1.2's are release 1.1's
(runs/recovery_1.1.rst), since release 1.2 kept that layout, and its record
run gave the same 65.32 mW. The spare cells are counted in their groups.

============================== =============== ============= ==========
Group                          1.2, 1.0625 GHz 2.0, 1.2 GHz  Change
============================== =============== ============= ==========
Macros                         29.90           33.61         +3.71
Flops                          15.57           17.82         +2.25
Clock tree buffers             6.06            6.69          +0.63
Clock gates                    0.83            0.98          +0.15
Hold buffers                   0.32            0.45          +0.13
Repair buffers                 3.16            3.55          +0.39
Inverters                      3.74            4.30          +0.56
Data-path logic                5.73            6.60          +0.87
All                            65.32           73.98         +8.66
Energy a line                  122.93 pJ       123.25 pJ     +0.3%
============================== =============== ============= ==========

The block takes a line every two cycles, so the energy a line is the power
times two periods. At 1.2 GHz the power rises by 13.3% for a clock 13.0%
faster, and a line costs 0.3% more than in release 1.2. On the same layout
at 1.0625 GHz the block draws 65.66 mW, 0.5% more than release 1.2, and a
line costs 123.58 pJ. The leakage over the longer period makes a line dearer
there than at 1.2 GHz.

For you as the chip integrator, release 2.0 differs from release 1.2 in
these points:

=================== ===========================================================
Item                Release 2.0 against release 1.2
=================== ===========================================================
Layout              A new layout of the same RTL, placed, clocked and routed
                    in full
Views               New netlist, GDS, SPEF and timing views. The SDC views
                    hold the 1.2 GHz grade.
``dse.lef``         The outline and all 1,591 pins, the supply pins among
                    them, are equal in order, direction, use, layers and
                    shapes (``make view-diff``). The obstructions differ,
                    with 32,194 shapes against 26,428.
Clock latency       clk 257, 188 and 151 ps at SS, TT and FF, against 235,
                    174 and 140 ps. cfg_clk 249, 186 and 150 ps, against
                    241, 182 and 148 ps.
Read-return branch  The early read-return branch leads the mean by at most
                    the port register skew bar less 5 ps, which the clock
                    tree stage derives from the period (36.65 ps at 833 ps),
                    against 42 ps set for 941 ps.
Hold buffers        1,530 against 1,262 (table below)
Utilization, SLVT   53.4% over the core L and SLVT 9.5% of the placed
                    cells, against 53.2% and 5.4%
                    (``make check-floorplan-final``)
Spare cells         None used, against one AO22x1 in release 1.2
=================== ===========================================================

A chip floorplan built on release 1.2 keeps its place for the block, its pin
connections and its supply. Replace every view, balance the chip's clocks to
the new latencies, and check the chip's wiring over the block against the
new obstructions.

The clock tree stage clocks the gate of the read-return registers from a
buffer of its own, so that its registers reach the clock ahead of the mean
and the read-return inputs need fewer hold buffers. It aims at the bar less
2 ps (39.65 ps) and keeps every register of the branch within the bar less
5 ps on the estimated tree. In release 2.0 the branch takes the root net
through a BUFx2_ASAP7_75t_L, 24.7 ps ahead of the mean at SS on the
estimated tree, and its earliest register reads 28.8 ps ahead at sign-off,
against 38.3 ps in release 1.2. The branch leads by less, so the read-return
inputs take more hold buffers. The hold buffers by endpoint group on the
final layout (``make hold-groups``):

======================================= ============ ==========
Endpoint group                          1.1 and 1.2  2.0
======================================= ============ ==========
Read-return input to ingress D          415          965
Register to register D or gate enable   725          276
Register to macro input                 40           204
Scan shift, register Q to scan SI       40           42
Configuration write data input          31           28
Scan input                              9            12
Read-return tag input                   2            3
All                                     1,262        1,530
======================================= ============ ==========

The routed ECO of release 2.0 added 36 of its hold buffers.

The rectangular derivative
--------------------------

Release 2.1 adds ``dse_rect``, a derivative for a channel tile that places
the channel scheduler beside the engine, to its right and over its full
height, instead of in the L's notch. It is the L's RTL, netlist and
1.2 GHz constraints (constraints/dse_1200_func.sdc and dse_shift.sdc) in a
rectangle of the L's area, with a layout of its own: floorplan, pins, grid,
clock tree and routing. It is signed off at 1.2 GHz only, with
signoff/dse_rect.toml. The function and the cycle behaviour of every port
are the L's: the locked bench passes at 833 ps on the RTL and on the
derivative's final netlist with a latency of 10 cycles, 2.0 cycles a line and
128 lines. Build it with ``make PRODUCT=dse_rect layout views``; its files
are in build/dse_rect.

The figures in this section are from the derivative's record run of release
2.4, ``make signoff PRODUCTS=dse_rect SIGNOFF_FLAGS=--record`` in a clean
checkout of commit d2a96b5, whose ``signoff run signoff/dse_rect.toml
--record`` gave the slack, clock arrivals and drop, and from ``make
PRODUCT=dse_rect liberty-ports``, ``power-breakdown``, ``hold-groups`` and
``view-diff-rect`` in the same checkout (final DEF SHA-256
38887bf8b52e1867...; runs/release_2.4.rst).

Outline. The die is a rectangle of 254.448 x 127.17 um (4,712 sites by 471
rows, 32,358.2 um2), the L's area at 2:1. The core lies 1.08 um inside every
edge. The scheduler abuts the right edge, x = 254.448 um, over its full
height; nothing of the block lies past it. Signals use M1 to M7 and the
supply mesh M8 and M9, as on the L.

Pins. Every port keeps its name, direction, use and layer class, and the
bottom and left edges keep the L's order; only the command and snoop pins
change edge, from the notch to the right edge. Coordinates are pin centres in
um from the lower-left corner, read from build/dse_rect/views/dse.lef.

=============================== ===== ============= ====================== ==========
Pins                            Count Edge          Range                  Layers
=============================== ===== ============= ====================== ==========
clk                             1     bottom        x = 128.220            M5
cfg_clk                         1     bottom        x = 127.212            M5
``rr_*``                        682   bottom        x = 2.169 to 246.213   M3, M5, M7
``wd_*``                        683   bottom        x = 7.696 to 252.304   M3, M5, M7
``cmd_*``                       46    right         y = 21.228 to 43.728   M4, M6
``snp_*``                       34    right         y = 44.268 to 60.752   M4, M6
AXI4-Lite, cfg_irq, cfg_rst_n   108   left          y = 30.732 to 51.280   M4, M6
rst_n                           1     left          y = 2.172              M4
``scan_*``                      33    left          y = 2.384 to 8.528     M4, M6
=============================== ===== ============= ====================== ==========

The bottom pins stand 0.172 um apart on the left half and 0.189 um on the
right (0.200 and 0.219 um on the L), rotated over M3, M5 and M7, so pins on
one layer are 0.52 um or more apart. Every pin touches its edge; there is no
setback. The command and snoop pins on the right edge, level with the
sequencer and below the macro row, table generated by ``scripts/edge_pins.py
--lef build/dse_rect/views/dse.lef --edge right``:

================= ========= ===== ========= =========
Pin               Direction Layer x         y
================= ========= ===== ========= =========
``cmd_addr[0]``   output    M4    254.304   21.228
``cmd_addr[1]``   output    M6    254.304   21.776
``cmd_addr[2]``   output    M4    254.304   22.236
``cmd_addr[3]``   output    M6    254.304   22.736
``cmd_addr[4]``   output    M4    254.304   23.244
``cmd_addr[5]``   output    M6    254.304   23.760
``cmd_addr[6]``   output    M4    254.304   24.252
``cmd_addr[7]``   output    M6    254.304   24.720
``cmd_addr[8]``   output    M4    254.304   25.260
``cmd_addr[9]``   output    M6    254.304   25.744
``cmd_addr[10]``  output    M4    254.304   26.268
``cmd_addr[11]``  output    M6    254.304   26.768
``cmd_addr[12]``  output    M4    254.304   27.228
``cmd_addr[13]``  output    M6    254.304   27.728
``cmd_addr[14]``  output    M4    254.304   28.236
``cmd_addr[15]``  output    M6    254.304   28.752
``cmd_addr[16]``  output    M4    254.304   29.244
``cmd_addr[17]``  output    M6    254.304   29.776
``cmd_addr[18]``  output    M4    254.304   30.252
``cmd_addr[19]``  output    M6    254.304   30.736
``cmd_addr[20]``  output    M4    254.304   31.260
``cmd_addr[21]``  output    M6    254.304   31.760
``cmd_addr[22]``  output    M4    254.304   32.268
``cmd_addr[23]``  output    M6    254.304   32.720
``cmd_addr[24]``  output    M4    254.304   33.228
``cmd_addr[25]``  output    M6    254.304   33.744
``cmd_addr[26]``  output    M4    254.304   34.236
``cmd_addr[27]``  output    M6    254.304   34.768
``cmd_addr[28]``  output    M4    254.304   35.244
``cmd_addr[29]``  output    M6    254.304   35.728
``cmd_addr[30]``  output    M4    254.304   36.252
``cmd_addr[31]``  output    M6    254.304   36.752
``cmd_flush``     output    M4    254.304   37.260
``cmd_flush_ack`` input     M6    254.304   37.776
``cmd_poison``    output    M4    254.304   38.268
``cmd_ready``     input     M6    254.304   38.736
``cmd_tag[0]``    output    M4    254.304   39.228
``cmd_tag[1]``    output    M6    254.304   39.760
``cmd_tag[2]``    output    M4    254.304   40.236
``cmd_tag[3]``    output    M6    254.304   40.720
``cmd_tag[4]``    output    M4    254.304   41.244
``cmd_tag[5]``    output    M6    254.304   41.744
``cmd_tag[6]``    output    M4    254.304   42.252
``cmd_tag[7]``    output    M6    254.304   42.768
``cmd_valid``     output    M4    254.304   43.260
``cmd_write``     output    M6    254.304   43.728
``snp_addr[0]``   input     M4    254.304   44.268
``snp_addr[1]``   input     M6    254.304   44.752
``snp_addr[2]``   input     M4    254.304   45.228
``snp_addr[3]``   input     M6    254.304   45.776
``snp_addr[4]``   input     M4    254.304   46.236
``snp_addr[5]``   input     M6    254.304   46.736
``snp_addr[6]``   input     M4    254.304   47.244
``snp_addr[7]``   input     M6    254.304   47.760
``snp_addr[8]``   input     M4    254.304   48.252
``snp_addr[9]``   input     M6    254.304   48.720
``snp_addr[10]``  input     M4    254.304   49.260
``snp_addr[11]``  input     M6    254.304   49.744
``snp_addr[12]``  input     M4    254.304   50.268
``snp_addr[13]``  input     M6    254.304   50.768
``snp_addr[14]``  input     M4    254.304   51.228
``snp_addr[15]``  input     M6    254.304   51.728
``snp_addr[16]``  input     M4    254.304   52.236
``snp_addr[17]``  input     M6    254.304   52.752
``snp_addr[18]``  input     M4    254.304   53.244
``snp_addr[19]``  input     M6    254.304   53.776
``snp_addr[20]``  input     M4    254.304   54.252
``snp_addr[21]``  input     M6    254.304   54.736
``snp_addr[22]``  input     M4    254.304   55.260
``snp_addr[23]``  input     M6    254.304   55.760
``snp_addr[24]``  input     M4    254.304   56.268
``snp_addr[25]``  input     M6    254.304   56.720
``snp_addr[26]``  input     M4    254.304   57.228
``snp_addr[27]``  input     M6    254.304   57.744
``snp_addr[28]``  input     M4    254.304   58.236
``snp_addr[29]``  input     M6    254.304   58.768
``snp_addr[30]``  input     M4    254.304   59.244
``snp_addr[31]``  input     M6    254.304   59.728
``snp_ready``     output    M4    254.304   60.252
``snp_valid``     input     M6    254.304   60.752
================= ========= ===== ========= =========

``make PRODUCT=dse_rect view-diff-rect`` compares this abstract with the L's
(build/dse/views/dse.lef): the 1,591 pins, their direction and use, the layer
class of each against its edge, the order along every edge and the supply
pins on M9 are equal. The outline, the pin positions, the edge of the 80
command and snoop pins and the obstructions (28,513 shapes against 33,314)
differ, as expected.

Supply. The M8 and M9 mesh keeps the L's pitches, and the bumps keep release
2.0's 25 um grid from the same origin: columns at x = 12.5 to 237.5 um, rows
at y = 24.8, 49.8, 74.8, 99.8 and 124.8 um, VDD and VSS on a checkerboard, 25
bumps a rail. Footprints are 16 um squares clipped to the rectangle, so the
top row's pads cover y = 116.8 to 127.17 um and feed the straps over the
macro row, which lies under the rows at 99.8 and 124.8 um. Sign-off fed each
rail at the 75 points of signoff/dse_rect_power.toml and read 0.48% of drop
on VDD and 0.47% on VSS, against 2%.

Clocks. The clocks and budgets are those of the 1.2 GHz grade (clk 833 ps,
cfg_clk 1666 ps). The sign-off clock check gives these arrivals at the 2,973
port registers on clk and the 130 on cfg_clk, in ps; the farthest register
on clk is a stale flag of the sequencer, clocked late of the mean on
purpose (Port timing), at every corner:

======= ====== ============ ============== =======
Clock   Corner Mean arrival Port register  Bar
                            skew
======= ====== ============ ============== =======
clk     SS     228.7        37.5           41.65
clk     TT     168.4        25.3           41.65
clk     FF     134.9        19.0           41.65
cfg_clk SS     235.0        3.0            83.3
cfg_clk TT     173.6        2.5            83.3
cfg_clk FF     138.1        2.9            83.3
======= ====== ============ ============== =======

The mean arrival at SS is 20 ps earlier than the L's (249.0 ps): from the
clock pins at the middle of the bottom edge the farthest register lies about
255 um away along the rows and columns, against about 290 um in the L.
Balance the chip's clocks to these latencies.

Timing. Worst slack in functional mode, in ps: setup +9.8 at SS, +124.3 at
TT and +187.6 at FF (snp_addr[0] to the sequencer's cmd_valid register, as
on the L); hold +7.0 at SS and +6.4 at TT (a read-return input to its
ingress register) and +2.5 at FF. Shift: setup +6.37 ns at SS. The timing
views read hold at FF of +2.5 ps with their netlist and parasitics, as at
sign-off. Against the block's own port timing (``make PRODUCT=dse_rect
liberty-ports``) the views are stricter on 17 ports at SS, by up to 10.9 ps,
and 15 at FF, by up to 7.8 ps (the configuration address, cfg_rst_n and two
snoop address bits, and at SS snp_valid and wd_ready), and looser by at most
0.2 ps.

Power. On the workload at TT at 1.2 GHz, by group, in mW, from ``make
power-breakdown`` on each product's sign-off run at 1.2 GHz in the record
checkouts:

============================== ============= ============= ==========
Group                          2.4 L         2.4 dse_rect  Change
============================== ============= ============= ==========
Macros                         34.50         34.06         -1.3%
Flops                          17.69         17.69         0.0%
Clock tree buffers             7.05          7.17          +1.7%
Clock gates                    0.96          0.96          0.0%
Hold buffers                   0.34          0.57          +68%
Repair buffers                 3.67          3.15          -14%
Inverters                      4.17          4.62          +11%
Data-path logic                6.72          6.90          +2.7%
All                            75.10         75.12         +0.0%
Energy a line                  125.12 pJ     125.15 pJ     +0.0%
============================== ============= ============= ==========

The inverters on flops' QN take 3.58 mW on dse_rect against 2.91 mW on the
L. In release 2.1 most of that difference lay in the inverters behind the
670 output-beat flops, which capture the macros' read data and so sit under
the macro row, far from the write-data pins at the bottom edge
(runs/release_2.1.rst); this release did not measure them by unit. The
hold buffers follow their count (Timing and What differs).

What differs from the L for the chip, both of release 2.4:

=================== ===========================================================
Item                dse_rect against the L
=================== ===========================================================
Outline             a 254.448 x 127.17 um rectangle, against the L in a
                    293.76 x 146.88 um box; the same area
Pins                the same 1,591 pins; command and snoop pins on the right
                    edge (M4, M6) instead of the notch; bottom and left pins
                    in the same order and on the same layers, at new
                    positions
Macros              one row of five mirrored pairs along the top edge
Bumps               release 2.0's grid clipped to the rectangle, 25 a rail
Clock latency       clk 229, 168 and 135 ps at SS, TT and FF, against 249,
                    187 and 153 ps
Views               all its own: GDS, LEF, netlist, SPEF, Liberty SS, TT, FF,
                    SDC func and shift (the 1.2 GHz grade's)
Hold buffers        2,387 against 1,279, with a routed hold pad of 3 ps
                    against 2 ps; 2,387 misses the 2,000 of the target, since
                    the read-return registers' early branch found no buffer
                    within its limit and leads the mean by 4.3 ps
SLVT                10.0% of the placed cells, against 6.1%
Utilization         53.4% over the core rectangle (own check), against 53.4%
                    over the core L
=================== ===========================================================

Changes in release 1.2
----------------------

This section is release 1.2's. It describes release 1.2's own layout, the
metal change on release 1.1's layout, which ``make eco-layout`` and ``make
eco-views`` build in a checkout of its commit c319f29. Release 2.0 keeps
release 1.2's RTL, and with it the function below, but not this layout.

Release 1.2 changes one function. Every uncorrectable line now sets
IRQ_STATUS.UNCORRECTABLE as BASE_LINE moves past it, whether the log takes
the line or finds it full (interface specification, Changes in release 1.2).
Before, a line that found the log full set only STATUS.LOG_OVERFLOW.

The change was made in metal on the release 1.1 layout. Every cell, filler
and tap stands where it stood in release 1.1, with the same size, and the
pins, outline, clock tree and scan chains are those of release 1.1. The LEF
is therefore unchanged, and a chip floorplan built on release 1.1 takes
release 1.2 as it is.

In the logic, the next state of bit 1 of IRQ_STATUS took its set term from
the log's push output, which is the push condition AND'ed with "log not
full". Release 1.2 sets the bit from the push condition alone. One spare
gate makes it:

=================== ========================================================
Item                Value
=================== ========================================================
Spare cell          ``spare_35_ao22x1_0`` (AO22x1) in cluster 35, the cluster
                    nearest the status bit's next-state gate (4.2 um away)
Function            AND of the push condition's two terms: an AO22 whose B
                    pair stays on the tie is the AND of its A pair
Inputs              A1 on base_move (net ``net6555``), A2 on the line's
                    uncorrectable flag (net ``_019087_``), B1 and B2 on
                    ``spare_35_low``
Output              new net ``eco_uncorrectable_set``, to A1 and B1 of the
                    next-state gate ``_059885_`` (OA331x1) of
                    ``u_control.u_core_status.irq_status[1]``
Nets rerouted       5: the two inputs, the old set term ``_019144_``, the
                    tie net and the new net
=================== ========================================================

The new path to the status bit has 220.3 ps of setup slack at SS and 93.0 ps
of hold slack at FF. The worst paths through the two tapped nets moved by
less than 1 ps of setup and gained hold slack (the metal stage's timing with
the extracted wires, runs/release_1.2.rst).

Of the 567 spare cells, 566 are left: cluster 35 keeps 2 NAND2x1, 2 NOR2x1,
2 INVx1, 1 XOR2x1 and 1 SDFHx1, and the other 62 clusters keep all nine of
theirs. runs/spares_1.2.rst lists every cluster.

The change costs four masks. A layer-by-layer comparison of the two GDS files
(``make eco-masks``) finds these changed and the other 45 layers equal:

========== ====== ========== ==============================================
Layer      GDS    XOR (um2)  Why it changed
========== ====== ========== ==============================================
V1         21/0   0.0016     the spare's and the gate's pins are on M1. Each
                             new connection reaches them through V1, and the
                             tie's cuts on the two spare inputs are gone
M2         20/0   0.0984     new wires on M2, the lowest routing layer
V2         25/0   0.0045     turns between M2 and M3
M3         30/0   0.0382     new wires on M3, and the old set term's stub
                             to the gate, which is gone
========== ====== ========== ==============================================

M1 and every layer from V3 up are unchanged, the supply straps and mesh on
M5 to M9 among them. The change cannot do with fewer. The pins are on M1,
which the router does not use between cells, so each connection needs V1.
M2 runs along the rows and M3 across them. The new net and base_move's new
branch each join pins in two rows, so they need M2, M3 and V2 between them.

Two steps of the metal stage keep the change on these four layers. The tie
net's wire loses only its V1 cuts on the spare's inputs, so the router does
not reroute the rest of the tie. A blockage on V3 over the spare and the
gate, with a hole at every existing cut, keeps base_move's new branch on M2
and M3, from the net's pin on ``_060593_``, an AND2 in the row above the
spare. Without these steps the router dropped the branch from the net's M4
wire over the spare and moved the tie's M4 wire and V3 cuts, which cost V3
and M4 as well.

``make eco-view-diff`` writes both releases' views and compares them file by
file, and the timing views table by table. The views of release 1.2 compare
with those of release 1.1 as follows:

=================== ==============================================================
View                Against release 1.1
=================== ==============================================================
``dse.lef``         unchanged, byte for byte
``dse_func.sdc``,   unchanged, byte for byte
``dse_shift.sdc``
``dse.gds``         changed on the four layers above
``dse.v``           one spare's connections and one new net
``dse.spef``        the five rerouted nets
``dse_SS.lib``,     the same pins, arcs and pin attributes. Table values
``dse_TT.lib``,     moved by at most 0.25 ps at SS, 0.17 ps at TT and 0.11 ps
``dse_FF.lib``      at FF with the five nets' extracted wires, and the FF
                    view indexes one of its 9,356 tables differently
=================== ==============================================================

Against the block's own port timing (``make liberty-ports``), the views of
release 1.2 give the figures of release 1.1: 9 ports where the view is
stricter at SS, by up to 10.3 ps, and 44 at FF, by up to 7.8 ps, and none
where it is looser.

The sign-off figures of the block did not move. The record run of release
1.2 (``make signoff`` from a clean checkout of commit 87317d0) gave release
1.1's setup of +46.7 ps at SS, hold of +2.2 ps at FF and +10.8 ps at SS, port
register skew of 38.3 ps, 65.32 mW on the workload at TT and 0.59% and 0.54%
of drop. Release 1.2's view and port figures were taken in the working build
of commit 2798911, whose final layout is the record run's.
