Power and area of release 1.0 by cell group
===========================================

The release 1.0 layout of ``dse`` (commit 7a1d95c) draws 69.36 mW on the
testbench workload at TT: 51.38 mW internal, 16.55 mW switching and 1.43 mW
leakage. Its 62,864 placed cells and macros cover 17,194.9 um2 of the
42,200 um2 core. This record splits both figures by cell group, so that you
can see where power and area can be recovered. The earlier figure of 99.4 mW
added the specification's 3 mW a macro on top of the 2.99 mW that the macro's
own Liberty view gives, so it counted the macros twice.

Runs
----

The power is that of the sign-off command's power check on the release
layout under the corrected limits (commit aba3f34):
``signoff run signoff/dse.toml --only power,ir``, in the build folder
``signoff-base11``. It read the release DEF (SHA-256 a5dfcfe1204e...), and
its per-instance file (``power/instances.tsv``) is byte for byte the one that
the release run wrote (``signoff run signoff/dse.toml --release`` at commit
7a1d95c). The activity comes from the workload run of the testbench
(3,989 ns, clk at 0.942 ns). From its report::

    total     69.36 mW on the run test=workload, mode func, corner TT
    annotated 100 % (at least 95), of 247021 pins

Its own figures agree with the groups below: 7.56 mW of clock power (the
tree and the clock gates), 18.26 mW sequential (the flops) and 29.90 mW in
the macros.

``make power-breakdown POWER_SIGNOFF_DIR=build/signoff-base11``, with
FLOW_DIR on a folder whose ``final/`` and ``route/`` are those of the release
build, made the table (flow/power_breakdown.tcl and flow/power_breakdown.py,
13 s). ``make hold-groups`` on the same folder made the hold buffer groups
(7 s).

The layout script reads the final database and sorts every instance by its
master and name. It finds the clock tree by walking back from every clock pin
of flops, clock gates and macros through buffers, inverters and the clock
inputs of the gates. The walk found 1,156 nets from the ports ``clk`` and
``cfg_clk``, which are exactly the nets that the clock-tree stage marked as
clock nets. The join refuses a line it cannot read, an instance missing from
either side, a cell that differs between the two, and an empty group of
macros, flops, clock tree, clock gates, logic or fill.

Power and area by group
-----------------------

Power in mW on the workload at TT, area in um2 from the masters' outlines.

========================================== ======== ======== ========= ======== ======== ====== =========
Group                                      Cells    Internal Switching Leakage  Total    Share  Area
========================================== ======== ======== ========= ======== ======== ====== =========
Macros (fakeram_256x64)                    10       28.57    0.05      1.289    29.90    43.1%  7,022.4
Flops (SDFH)                               13,851   15.71    2.50      0.045    18.26    26.3%  5,060.3
Flops, behind a clock gate                 10,210   10.91    2.48      0.032    13.43    19.4%  3,730.6
Clock tree buffers                         810      2.22     4.60      0.002    6.82     9.8%   125.3
Clock gates (ICG)                          344      0.41     0.32      0.012    0.74     1.1%   146.6
Hold buffers                               4,011    0.86     0.21      0.004    1.07     1.5%   329.9
Repair buffers                             3,162    0.55     2.43      0.013    2.99     4.3%   324.3
Repair buffers, at ports                   1,535    0.31     1.30      0.002    1.62     2.3%   115.1
Repair buffers, scan enable and scan out   619      0.00     0.01      0.003    0.01     0.0%   100.8
Repair buffers, other                      1,008    0.23     1.12      0.008    1.36     2.0%   108.3
Other inverters                            13,797   0.44     3.29      0.011    3.74     5.4%   642.2
Other inverters, on a flop's QN            9,261    0.30     2.30      0.004    2.60     3.8%   421.7
Data-path logic                            26,878   2.63     3.16      0.055    5.84     8.4%   3,543.8
Tie cells                                  1        0.00     0.00      0.000    0.00     0.0%   0.0
All cells and macros                       62,864   51.38    16.55     1.431    69.36    100%   17,194.9
Taps and fill (area only)                  474,029                                              13,486.7
========================================== ======== ======== ========= ======== ======== ====== =========

The clock tree holds buffers only, and the seven CKINVDC inverters of the
layout are counted with the other inverters. The cell area without macros,
10,172.5 um2, and the macro area, 7,022.4 um2, are the sign-off record's
figures. The layout has no decap cells.

From the layout script and the join::

    power_breakdown: 1156 clock nets, 810 buffers and inverters on them
    power_breakdown: clock root port clk (1 nets)
    power_breakdown: clock root port cfg_clk (1 nets)
    power_breakdown: 1156 nets marked as clock, 0 of them not reached from a clock pin
    power_breakdown: 536893 layout instances, 536893 power rows
    INV inverters fed straight from a flop's QN: 9259 of 13790
    CKINV inverters fed straight from a flop's QN: 2 of 7
    registers outside every clock gate, by power:
        2048 flops   2.69 mW  u_datapath.u_line_buffer.queue[*][*]
         256 flops   0.33 mW  u_control.u_sequencer.outstanding[*]
         256 flops   0.33 mW  u_control.u_sequencer.transferred[*]

Hold buffers of the final layout by endpoint group (``make hold-groups``):

==================================== ========
Endpoint group                       Buffers
==================================== ========
Scan shift, register Q to scan SI    1,816
Read-return data input to register   1,648
Register to macro input              339
Register to register D or gate       153
Configuration input to register      33
Read-return tag input to register    12
Scan input to register               10
All                                  4,011
==================================== ========

Earlier figures against this breakdown
--------------------------------------

==================================== ============= =============================
Earlier figure                       Breakdown     Verdict
==================================== ============= =============================
Flops 18.3 mW                        18.26 mW      confirmed
Clock 7.6 mW                         7.56 mW       confirmed, tree 6.82 mW and
                                                   gates 0.74 mW
Leakage 1.4 mW                       1.431 mW      confirmed, 1.289 mW of it in
                                                   the macros
9,259 of 13,790 inverters on a       9,259 of      confirmed for the INV cells;
flop's QN                            13,790        with the CKINVDC cells 9,261
                                                   of 13,797
4,011 hold buffers                   4,011         confirmed
1,816 on scan Q to SI                1,816         confirmed
1,648 on read-return inputs          1,648         confirmed for rr_data; with
                                                   rr_tag 1,660
==================================== ============= =============================

What the breakdown points to
----------------------------

* The macros take 29.90 mW, 43.1% of the block, and 1.289 of the 1.431 mW
  of leakage. Each of the ten has the same 2.86 mW of internal power
  whatever its pins' activity, so this share moves only with the macro model
  and not with the layout.
* The flops take 18.26 mW (26.3%) and 5,060.3 um2, half of the cell area
  (49.7% of 10,172.5 um2). 15.71 mW of it is internal power.
* 3,641 flops sit outside every clock gate and take 4.83 mW, with 0.02 mW
  of switching between them. A flop behind a gate draws 1.07 uW of internal
  power on this workload, and one outside every gate 1.32 uW. The 2,048
  flops of the line buffer's address queue (``u_line_buffer.queue``) alone
  take 2.69 mW (3.9%), while each arriving beat writes only one of its 256
  entries.
* The clock takes 7.56 mW (10.9%), but only 271.9 um2. Two thirds of the
  tree's 6.82 mW is switching power on the clock nets.
* The inverters on a flop's QN take 2.60 mW (3.8%) and 421.7 um2 (4.1% of
  the cell area). The kit's scan flop has a QN output only.
* Hold buffers take 329.9 um2 (3.2% of the cell area) but only 1.07 mW.
  Nearly half of them (1,816) are on scan shift links.
* The port buffers take 1.62 mW, more than half of the repair buffers'
  2.99 mW. The scan enable tree and scan out buffers take 100.8 um2 and
  almost no power on the workload.
* The data-path logic takes 3,543.8 um2 (34.8% of the cell area) and
  5.84 mW (8.4%).
* Cells and macros fill 40.7% of the core, and taps and fill the remaining
  13,486.7 um2 of rows.

Not checked
-----------

* Glitch power is left out, because the activity comes from a simulation
  without cell delays.
* The macro power rests on the abstract Liberty view of fakeram_256x64, so
  the macro figures are estimates.
* Only the workload at TT in the functional mode was run. Scan shift power
  and the other corners were not run.
* The per-instance file gives no split by pin, so the share of the flops'
  internal power that their clock pins draw was not measured.
* ``make test-power-bad`` showed the join failing on nine altered inputs: a
  truncated file, a file cut inside a row, text in a number field, a total
  that is not the sum of its parts, a renamed instance, a changed cell, a
  repeated row, a missing file and a layout without macros. The layout script
  was seen to fail on a missing database only.
