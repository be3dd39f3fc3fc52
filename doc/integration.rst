Otterburn-DSE integration notes
===============================

``dse`` is the device-sparing engine of one DDR5 channel, hardened as one
flat block on ASAP7 with a core clock of 1.0625 GHz. This page is for you if
you place it in the memory controller. It gives the outline and pins, the
clocks, resets and supply that the block needs from the chip, the budgets it
was closed to, and the views you get with it. The behaviour at the ports is
in the interface specification, and the floorplan and clocking in the plan.

The current release is 1.2, which is the release 1.1 layout with one
function changed in metal (Changes in release 1.2, at the end of these
notes). Outline, pins, LEF, constraints, clock tree and every sign-off figure
are those of release 1.1, so the figures below come from the release 1.1
layout, which ``make signoff`` built from a clean checkout of commit a930ddc
(runs/release_1.1.rst). Pins, views and checks are from ``make views`` and
``make check-views`` on that layout, and clock arrivals, drop, power and
sign-off slack from the full sign-off run of that layout with ``--record``.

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
clk period                        941 ps
cfg_clk period                    1882 ps, divided from clk's source
cfg_clk rising edge               coincides with a rising edge of clk
Pin-to-pin skew, clk to cfg_clk   at most 20 ps, either sign, at every corner
Scan shift                        both clocks at 10 ns, scan_en high
================================= =============================================

The two clocks are related, and paths between them inside the block are
timed in one core cycle with no synchronizer. The block's constraints add the
20 ps of skew to the setup and hold uncertainty of those paths. The timing
views do not show these paths, so the chip's clock tree must hold the skew
between the two pins within 20 ps. With 5% OCV, 200 ps of separate latency
after the divider already gives 10 ps, so keep the divider close to the
block.

The block's own trees add this latency to the registers that face the ports
(their mean arrival in the sign-off run's clock check, with a
BUFx4_ASAP7_75t_L driving each clock pin):

========= ======= ======= =======
Clock     SS      TT      FF
========= ======= ======= =======
clk       235 ps  174 ps  140 ps
cfg_clk   241 ps  182 ps  148 ps
========= ======= ======= =======

Balance the chip's registers that talk to the block to these arrivals, not to
the clock pins. The timing views carry the same latency as clock tree arcs
and fold it into their setup and hold arcs.

Port timing
-----------

The block is closed to these external budgets. Each counts from the clock
edge at the block's port registers, that is, from the clock pin plus the
latency above.

=============================== ======================= =====================
Ports                           Input delay             Output delay
=============================== ======================= =====================
``rr_*`` (read return)          330 ps                  none
``wd_*`` (write data)           375 ps (wd_ready)       375 ps
``cmd_*``, ``snp_*``, rst_n     425 ps                  425 ps
``cfg_*`` (on cfg_clk)          940 ps                  940 ps
``scan_*`` in functional mode   282 ps (565 ps for      282 ps (565 ps for
                                chain 15)               chain 15)
=============================== ======================= =====================

Inputs were timed as driven by BUFx4_ASAP7_75t_L and each output as driving
10 fF. The minimum input and output delay is 0 for every port, so hold
needs nothing from the chip beyond balanced clocks.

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
power of the sustained workload, from ideal supplies at the bumps'
footprints on M9:

===== ================= =========================== ==========================================
Rail  Block's drop      Left for the chip's grid    Worst point
===== ================= =========================== ==========================================
VDD   0.59% (4.1 mV)    1.41% (9.9 mV)              clock buffer of macro 8 of the line buffer
VSS   0.54% (3.8 mV)    1.46% (10.2 mV)             a gate beside macro 8
===== ================= =========================== ==========================================

The block's power on the sustained workload at TT is 65.3 mW: 35.4 mW in the
cells (48.2 mW internal with the macros, 15.7 mW switching, 1.4 mW leakage)
and 29.9 mW in the ten macros, whose view gives 3.0 mW each, the figure that
the specification assumes. Budget the block with these. Release 1.0 draws
69.4 mW with drops of 0.62% and 0.53% (``signoff run signoff/dse.toml --only
power,ir`` at commit aba3f34 on its layout, runs/baseline/power_ir_1.0.txt).
Its first records gave 99.4 mW and drops of 0.92% and 0.81%, because the
limits then added the 3 mW a macro once more on top of the macro's own view.
These figures are estimates, since the macro power comes from its Liberty
view alone.

Scan
----

The block holds 16 scan chains with one shared scan_en. Chains 0 to 14 hold
the clk registers (914 or 915 flops each) and chain 15 the cfg_clk registers
(129 flops). Every scan flop has only an inverting output, so a chain
inverts its data once for each flop, and the chains of odd length (all but
chains 0, 5 and 10) give out the complement of what went in. Each chain
is ordered along the clock tree once it is built: the flops behind one clock
gate follow each other, and within a gate's branch the flops of one leaf
buffer, so that few links join flops whose clocks differ and the shift paths
need few hold buffers. In shift mode
both clocks run at 100 MHz with scan_en high, and the clock gates pass the
clock. Drive scan_en low in functional mode. The chain lengths are from
``make scan-shift`` on the final netlist, which shifted a pattern through
all 16 chains.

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

Release 1.2 uses one of them, the AO22x1 of cluster 35, and 566 are left.

Line buffer macros
------------------

The line buffer is ten fakeram_256x64 macros, in one row of five in each
arm of the L. The kit has no layout of this macro, so the GDS holds each as
an empty cell that stands for its LEF outline, and your DRC and LVS must take
it the same way or merge in the memory layout when there is one. Its timing
view is typical only, and the block's constraints derate it by 10% instead of
5%, so every path through a macro is an estimate. Power and drop take the
3.0 mW a macro that its view gives on the workload at TT (2.86 mW internal,
0.13 mW leakage).

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/dse/views``. ``make check-views`` reads each one back with the open
tools and fails on a missing or empty view or on any of the faults below, and
``make test-views-bad`` shows it failing on ten bad views (a pin dropped
from the LEF, its supply pins moved to M8, its obstructions left out, the
notch closed on M7, the slow Liberty cut in half, the setup arcs of rr_valid
removed, the GDS and the SPEF cut in half, and the shift constraints with
scan_en held on its port or with cfg_clk made a virtual clock).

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
    constraints without their input drivers. Each has setup and hold arcs for
    every data input, a clock-to-output arc for every output, and the
    latency of the block's trees as clock tree arcs. The check fails if the
    timer cannot read it, its pins differ from the netlist's ports, a data
    port lacks its arcs, or it does not link with the LEF under a top. It
    leaves out scan mode (scan_en is held low), the unread spare lane of the
    read return (``rr_data[671:640]``) and the tied low bits of cfg_bresp and
    cfg_rresp, which have no arcs.

``dse.v``
    The final netlist with the scan ports, without fill and tap cells and
    supply connections. The check links it against the kit's libraries at
    SS, TT and FF without a message.

``dse.spef``
    The routed stages' extraction, made by openroad with the kit's via
    resistance, which serves all three corners. Apart from its header it is
    the same file as the sign-off run's own extraction of the same layout
    (compared from its 20th line on, on releases 1.0 and 1.1).
    The check fails if a driver with loads has no parasitics. The unused
    carry outputs of adder cells and the unread spare lane drive nothing and
    have none. With the netlist and the functional constraints, timed in
    openroad, it gives the worst slacks below, in ps, beside the sign-off
    run's; hold reads 1.0 ps below sign-off's at SS, 2.7 ps at TT and 2.0 ps
    at FF, so the views are the stricter.

    ======== ========= ================= ========= =================
    Corner   Setup     Setup, sign-off   Hold      Hold, sign-off
    ======== ========= ================= ========= =================
    SS       45.9      46.7              9.8       10.8
    TT       167.5     165.9             4.0       6.7
    FF       232.9     228.2             0.2       2.2
    ======== ========= ================= ========= =================

``dse_func.sdc``, ``dse_shift.sdc``
    Each mode's constraints as read after the parasitics, written out in
    full. The port delays name a register clock pin of this netlist as their
    reference, so they serve only with it. The check reads the functional
    constraints at SS, TT and FF and the shift constraints at SS, each with
    the netlist and the SPEF, and fails on a message, an unconstrained
    endpoint or an unclocked register.

    The shift view differs from the block's shift constraints in one point,
    which a comment above its case analysis gives. The constraints hold
    scan_en at 1 on its port. OpenSTA then passes no rising clock edge
    through the kit's ICG cells, because the condition of the cell's
    falling-only clock arc is true whenever SE is 1, and that turns off its
    default arc. The registers behind the 344 clock gates keep their clock
    but are never timed. The view therefore holds SE of the 13,851 scan flops
    at 1, and leaves SE of the clock gates free, so that the timer passes the
    clock through each gate, as the gate does in shift. If your chip holds
    its scan enable by case analysis ahead of the block, hold the block's
    flop pins in the same way. The figures below are in ps at SS. The first
    three rows are from ``make views`` and ``make check-views`` on the
    release 1.0 layout (commit 7a1d95c), with release 1.0's shift view
    (scan_en held on the port) and with this one, beside the sign-off run's
    shift mode; the last two are release 1.1's.

    ============================== ============= ======== ======
    Shift constraints              Unconstrained Setup    Hold
    ============================== ============= ======== ======
    1.0, held on the port          19,642        6512.6   18.9
    1.0, held on the flop pins     0             6414.6   4.3
    1.0, sign-off                  0             6488.4   3.0
    1.1, held on the flop pins     0             6374.5   9.8
    1.1, sign-off                  0             6419.7   10.8
    ============================== ============= ======== ======

    The view also times scan_en to SE of each clock gate, which sign-off
    holds constant. Its 3 ns input budget sets the worst setup path, to
    ``u_datapath.u_line_buffer.u_gate_output``. Hold reads 1.3 ps better than
    sign-off, as in functional mode.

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
and 10 fF on each output. Figures are in ps, from the views of release 1.1
(``make liberty-ports`` in the clean checkout of commit 56472f9).

================== ====== ============== ============= ============== =============== ======= ==========
Port               Corner Path and setup Clock latency Flat, sign-off Flat, no driver Liberty Difference
================== ====== ============== ============= ============== =============== ======= ==========
``rr_valid``       SS     108.5          85.6          23.0           38.0            38.0    0.0
``rr_tag[0]``      SS     67.8           187.5         -119.7         -104.6          -104.6  0.0
``rr_data[0]``     SS     73.0           190.9         -117.9         -102.7          -102.8  -0.1
``rr_data[639]``   SS     101.4          187.4         -86.0          -71.0           -71.0   0.0
``wd_ready``       SS     397.7          204.9         192.8          205.4           205.3   -0.1
``cmd_ready``      SS     358.7          214.2         144.6          157.7           157.7   0.0
``cmd_flush_ack``  SS     105.9          211.1         -105.1         -90.1           -90.1   0.0
``snp_valid``      SS     283.8          214.0         69.8           85.6            85.6    0.0
``snp_addr[31]``   SS     320.9          214.0         106.9          120.9           120.9   0.0
``rst_n``          SS     355.4          228.2         127.3          140.5           140.4   -0.1
``cfg_awvalid``    SS     126.3          224.8         -98.4          -98.3           -98.3   0.0
``cfg_araddr[11]`` SS     515.6          221.5         294.1          294.3           304.6   10.3
``cfg_wdata[31]``  SS     107.5          224.4         -116.9         -117.0          -117.0  0.0
``cfg_rready``     SS     113.3          224.8         -111.5         -111.6          -111.1  0.5
``cfg_rst_n``      SS     238.9          223.9         15.0           15.0            19.9    4.9
``wd_valid``       SS                                  439.1          416.1           416.3   0.2
``wd_tag[0]``      SS                                  470.0          446.9           447.3   0.4
``wd_data[0]``     SS                                  477.8          454.8           455.3   0.5
``wd_data[671]``   SS                                  433.2          410.1           410.3   0.2
``cmd_valid``      SS                                  509.0          486.0           486.3   0.3
``cmd_addr[31]``   SS                                  548.8          525.7           526.1   0.4
``cmd_flush``      SS                                  459.4          436.4           436.9   0.5
``snp_ready``      SS                                  473.3          450.3           450.8   0.5
``cfg_bvalid``     SS                                  399.9          394.2           394.3   0.1
``cfg_rdata[31]``  SS                                  406.4          400.7           400.8   0.1
``cfg_irq``        SS                                  385.4          379.7           379.8   0.1
``rr_valid``       FF     56.3           48.4          8.0            14.5            14.5    0.0
``rr_tag[0]``      FF     34.2           108.4         -74.2          -67.6           -67.6   0.0
``rr_data[0]``     FF     37.0           112.3         -75.3          -68.7           -68.8   -0.1
``rr_data[639]``   FF     58.0           109.8         -51.8          -45.4           -45.5   -0.1
``wd_ready``       FF     224.9          119.0         105.9          110.7           110.8   0.1
``cmd_ready``      FF     205.1          129.8         75.3           80.6            80.6    0.0
``cmd_flush_ack``  FF     56.2           126.4         -70.2          -64.0           -64.0   0.0
``snp_valid``      FF     164.4          125.9         38.5           45.1            46.8    1.7
``snp_addr[31]``   FF     183.2          124.7         58.4           64.0            66.1    2.1
``rst_n``          FF     223.7          136.4         87.3           92.2            92.2    0.0
``cfg_awvalid``    FF     71.8           138.0         -66.1          -66.0           -66.0   0.0
``cfg_araddr[11]`` FF     303.0          137.5         165.5          165.7           173.5   7.8
``cfg_wdata[31]``  FF     56.4           137.8         -81.4          -81.2           -81.2   0.0
``cfg_rready``     FF     61.0           138.0         -77.0          -77.1           -76.9   0.2
``cfg_rst_n``      FF     131.9          136.4         -4.5           -4.4            -4.2    0.2
``wd_valid``       FF                                  251.2          241.5           241.7   0.2
``wd_tag[0]``      FF                                  260.6          250.9           251.3   0.4
``wd_data[0]``     FF                                  260.8          251.1           251.2   0.1
``wd_data[671]``   FF                                  234.4          224.7           225.0   0.3
``cmd_valid``      FF                                  288.7          279.0           279.3   0.3
``cmd_addr[31]``   FF                                  314.4          304.7           305.0   0.3
``cmd_flush``      FF                                  253.1          243.5           243.7   0.2
``snp_ready``      FF                                  267.6          257.9           258.2   0.3
``cfg_bvalid``     FF                                  229.5          226.6           226.7   0.1
``cfg_rdata[31]``  FF                                  233.2          230.4           230.4   0.0
``cfg_irq``        FF                                  222.1          219.2           219.3   0.1
================== ====== ============== ============= ============== =============== ======= ==========

The columns of the flat block show how the views are built. The path less
the clock latency gives the requirement, so the latency of the block's trees
is folded into each arc. The driver that the sign-off puts on every input,
BUFx4_ASAP7_75t_L, adds to the data path and to the latency of both clocks.
At SS it moves the requirements by up to 16 ps and the outputs by 23 ps on
clk and 6 ps on cfg_clk, and your own drivers take its place. Without it, the
views equal the flat block within 1 ps on every port with arcs (1,552 at
each corner), except on these, where the views ask for more:

============ ===== ============================================ ================
Corner       Ports Ports where the view demands more            Largest
============ ===== ============================================ ================
SS           9     ``cfg_araddr[11:8]``, ``cfg_araddr[4]``,     10.3 ps
                   ``cfg_araddr[1]``, ``snp_addr[4:3]``,        (cfg_araddr[11])
                   cfg_rst_n
FF           44    ``snp_addr[31:0]``, snp_valid,               7.8 ps
                   ``cfg_araddr[11:1]``                         (cfg_araddr[11])
============ ===== ============================================ ================

Release 1.0 showed it on 44 ports at SS (up to 12.6 ps) and 47 at FF (up to
8.5 ps), and on the layout of commit 3548577 the same ports did, and their paths
were traced to cells with two inputs on one net, such as an OA332x1 of the
cfg_araddr decode and an AO331x1 behind snp_valid. The layout tool, which
writes the views, adds a delay for inputs that switch together (9.2 ps on
that OA332x1 at SS), and the sign-off timer does not. The views are
therefore more demanding than the sign-off on those ports, never less. This
stays open: views written by openroad from the same DEF, parasitics and
constraints fold the late derate into their clock-to-output arcs, and timed
as above they read every port up to 31 ps off (outputs 28 ps slower at SS),
so they were not kept.

Changes in release 1.2
----------------------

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
of drop. The views and port figures above are from the working build of
commit 2798911, whose final layout is the record run's.
