Hold, power and area recovery for release 1.1
=============================================

Release 1.0 of ``dse`` signed off with 4,011 hold buffers, 69.36 mW on the
workload at TT (corrected baseline, runs/release_1.0.rst) and 10,172.5 um2
of cells. Its power and area record (runs/power_area_1.0.rst) showed where
these went: 1,816 hold buffers on scan links and 1,648 on read-return inputs,
3,641 flops outside every clock gate drawing 4.83 mW, 2,048 of them in the
line buffer's address queue, and 9,261 inverters on a flop's QN. This record
gives each change, the report line that led to it, and its gain.

The figures for release 1.1 are from the run ``signoff run signoff/dse.toml
--record`` that ``make signoff`` made from a clean checkout of commit a930ddc
(runs/release_1.1.rst), and from ``make hold-groups`` and ``make
power-breakdown`` on the same layout (DEF SHA-256 3a72971be7f4...). The
intermediate layouts were built with ``make ci-flow layout`` in build folders
of their own, from the commits named.

Scan chains ordered along the clock tree
----------------------------------------

The chains of 1.0 were stitched after global placement along a snake over all
flops of a clock, so consecutive flops often sat behind different clock
gates, and 1,816 shift links needed hold buffers. The clock-tree stage now
stitches every chain again once the tree is built (commit 5a57f53): the flops
behind one clock gate run together, and within a gate's branch the flops of
one leaf buffer, each in a snake by location. Chain lengths stay 914 or 915
(clk) and 129 (cfg_clk). On the release 1.0 netlist the clock-tree stage's
hold buffers fell from 2,580 to 1,425, of them shift links from 1,214 to
22, and the finished flow had 1,456 in all (29 on shift links), at +25.7 ps
setup in the flow.

Read-return branch ahead of the mean
------------------------------------

1.0 found the ingress branch 10.4 ps after the mean at SS and the read-return
inputs with 1,648 hold buffers. Measured on the tree of the new flow, the
branch was already 8 ps ahead of the mean at the clock-tree stage, and 363 of
651 read-return endpoints still missed hold before repair (worst -22.3 ps at
SS). The input's hold runs from the early clock edge of the port reference
register to the late edge of the capturing register, 35.4 ps apart at SS and
19.0 ps at FF for a register at the mean, while the port buffer and wire give
about 21 ps. A branch at the mean therefore still needs buffers, so the gate
of these registers now takes its clock from the tree net that brings them
nearest 45 ps ahead of the mean at SS, through a buffer of its own, and never
more than 45 ps ahead, since port registers must lie within 47 ps of the mean
at sign-off (commits cdae04b, cb51a9c and e16fa64). Through a BUFx4f from
the root net the branch was 43.2 ps ahead at SS on the estimated tree and
the read-return hold buffers fell to 241, but its earliest register read
47.7 ps ahead of the mean at sign-off, over the 47.05 ps allowed::

    port_skew/func/SS/clk fail 0.047687 ns (at most 0.04705), u_datapath.u_ingress.tag[2]$_DFF_P_/CLK at 0.1873, mean 0.235

The stage therefore tries three buffer sizes on each tap and keeps every
register of the branch within 42 ps of the mean on the estimate. On the
release layout it took the root net through a BUFx2, 34.6 ps ahead at SS and
23.6 ps at FF, and sign-off reads::

    port_skew/func/SS/clk pass 0.038297 ns (at most 0.04705), u_datapath.u_ingress.tag[2]$_DFF_P_/CLK at 0.1971, mean 0.2354

The read-return hold buffers fell to 415.

The earlier attempt of 1.0, one level up, lost snoop setup (+18.5 against
+24.5 ps). Repeated on the new flow it went from +24.3 to +22.0 ps at the
worst snoop endpoint: 1.4 ps from an earlier capture, 0.4 ps from a later
reference launch and 1.8 ps from a slower routed data path, within the 2 to 6
ps that two flows of the same tree differ by. The release layout ends at
+44.4 ps in the flow and +46.7 ps at sign-off.

Hold buffers by endpoint group, all stages, final layout (``make
hold-groups``):

==================================== ========== ========== ========== ==========
Endpoint group                       1.0        5a57f53    cb51a9c    1.1
==================================== ========== ========== ========== ==========
Scan shift, register Q to scan SI    1,816      29         41         40
Read-return input to ingress D       1,648      1,089      241        415
Register to macro input              339        1          42         40
Register to register D or gate       153        286        799        725
Configuration write data input       32         33         30         31
Read-return tag input                12         5          0          2
Scan input                           10         12         10         9
Other inputs                         1          1          2          0
All                                  4,011      1,456      1,165      1,262
==================================== ========== ========== ========== ==========

The register-to-register group grew with the clock gates below: on the
layout of cb51a9c the lane stage registers that take data straight from the
stage before (stage7_data 341, stage3_data 103, stage6_data 81, stage2_data
52) sat behind gates whose branches differ by more than before. The routed
ECO added 14 buffers on the release layout.

Clock gates from synthesis
--------------------------

The power record's line "registers outside every clock gate: 3,641 flops,
4.83 mW, of them the line buffer's address queue 2,048 flops, 2.69 mW" led
to gating register enables at synthesis with the kit's ICG cell (commit
c0f0917). The gates come with the test enable tied low, and the floorplan
stage joins it to scan_en (commit f208c67).

The first layout with 538 gates for 2,179 bits missed setup by 23.2 ps after
the routed ECO. Small gates on control registers (three flops behind one
gate for cmd_valid) formed shallow branches 54 ps ahead of the port reference
register, and clock skew at SS rose to 84.9 ps. Gating only enables of eight
bits or more (commit 92d82e3) gives 271 gates for 2,156 bits, which keeps
nearly all the saving:

================================ ============ ============ ============
Synthesis                        1.0          All enables  Eight bits
================================ ============ ============ ============
Cells                            53,244       49,360       48,879
Area with macros (um2)           15,068.5     14,859.7     14,765.1
Clock gates                      344          882          615
Register bits behind a new gate  0            2,179        2,156
================================ ============ ============ ============

Inverters on the flops' outputs
-------------------------------

The scan flops have only QN, so a register that the logic reads in its own
polarity gets an inverter. Three attempts were made to take these out, and
none was kept:

* Without ``-same_polarity`` synthesis wrote the same netlist byte for byte,
  since keeping every register by name already keeps its polarity.
* Letting synthesis choose register polarity freely flipped 3,753 registers
  and removed about 2,430 inverters and 221 um2, but merged 150 registers
  that the RTL copies on purpose (per-lane failed-device flags and the line
  buffer's per-macro enables), and the estimated power at TT did not fall
  (-0.08 mW, +0.42 mW with the copies kept).
* A floorplan step that takes out an inverter before D and the inverters
  after QN where the register feeds nothing else flipped 1,116 registers and
  removed 2,232 inverters (chains of registers share their inverters), for
  an estimated 0.24 mW. The sign-off equivalence and RTL checks failed it
  (4,748 registers' next states differ, since they compare registers in
  their own polarity), and the equivalence tool found no register pairing
  within its budget.

With fewer enable multiplexers, 7,484 inverters remain on a flop's QN
(9,261 in 1.0), 2.63 mW and 342.5 um2.

Spare cells
-----------

63 clusters of nine spare cells and a tie cell lie on an 18 um grid over both
arms (doc/integration.rst, Spare cells), 567 spare cells and 630 instances in
all, 72.6 um2. The figures below leave them out; the sign-off command's
counts include them.

Outline
-------

The smaller netlist shrank the outline to 290.52 x 145.26 um in one flow,
because the floorplan sized the L from the netlist's area. The outline is
frozen with the RTL, so its height is now a setting and the floorplan check
fails on any other outline (commit 26df5a9). At the frozen outline the
placed design fills 52.5% of the L.

Result
------

Power on the workload at TT by group (``make power-breakdown``, spares in
their groups):

================================ ========== ========== ==========
Group (mW)                       1.0        1.1        Change
================================ ========== ========== ==========
Macros                           29.90      29.90      0
Flops                            18.26      15.57      -2.69
Clock tree buffers               6.82       6.06       -0.76
Clock gates                      0.74       0.83       +0.09
Hold buffers                     1.07       0.32       -0.75
Repair buffers                   2.99       3.16       +0.17
Inverters                        3.74       3.74       0
Data-path logic                  5.84       5.73       -0.11
All                              69.36      65.32      -4.04
================================ ========== ========== ==========

================================ ============== ==============
Figure                           1.0            1.1
================================ ============== ==============
Power on the workload at TT      69.36 mW       65.32 mW (-5.8%)
Internal, switching, leakage     51.38, 16.55,  48.24, 15.68,
                                 1.43 mW        1.41 mW
Cell area without spares         10,172.5 um2   9,615.4 um2 (-5.5%)
Placed instances without spares  62,854         55,705
Logic cells                      53,181         48,821
Hold buffers, all stages         4,011          1,262
Setup at SS, sign-off            +27.1 ps       +46.7 ps
Hold at FF, sign-off             +1.8 ps        +2.2 ps
Static drop VDD, VSS             0.62%, 0.53%   0.59%, 0.54%
================================ ============== ==============

Placed instances are the sign-off command's count without the 630 spare
instances. Of the 55,705 of release 1.1, 3,216 are repair and port buffers,
677 clock tree buffers, 1,262 hold buffers and 615 clock gates, beside 48,821
cells of the synthesized netlist, against the specification's estimate of
about 50,000.

Not run or not kept
-------------------

* The inverter attempts above were not kept, and the power of the workload
  was only estimated for them, with ideal clocks and fixed input slews.
* Glitch power is left out, because the workload's activity comes from a
  simulation without cell delays, and the macros' power is their Liberty
  view's.
* The lead of the read-return branch was chosen on this placement; the routed
  tree keeps less of it than the estimate.
