First full pass
===============

The placed trial netlist was taken through the clock tree, routing, the
routed ECO and the GDS merge (``make layout``), and the sign-off command was
run in full on it, in func and shift, at the one flat level ``dse``. Flat
timing across a hierarchy does not apply, because the block has no hardened
partition.

Layout
------

The first detailed route on the placed database stopped with DRT-0073, a pin
without access. The ten macros stood at y = 103.800 and 30.360 um, which put
their M4 pins 24 nm off the M4 tracks. Three more faults showed once that was
mended, and the router's markers fell from 3,230 to 144, 64 and 0 as each was
fixed in the floorplan:

* macro origins on the 48 nm grid of the M4 tracks,
* 0.074 um between back-to-back macros, whose M4 blockages broke the spacing
  rule at 0.020 um,
* pins at their layer's own width, since 0.072 um is not a legal width on any
  pin layer,
* pins on the notch edges set 0.096 um inside the edge, because the router
  treats the area outside the L as a blockage.

The stage figures of that layout (flow of commit cb05538, RTL of bd20a45):

============== ======== ========= ========= ======== ======= =========
Stage          Minutes  WNS (ps)  TNS (ps)  Hold FF  Cells   Overflow
============== ======== ========= ========= ======== ======= =========
Clock tree     0.6      +26.4     0.0       +5.1     61,454  --
Global route   0.2      +17.6     0.0       +5.1     62,252  0
Detailed route 0.7      +32.5     0.0       -5.4     62,252  0 DRC
Routed ECO     0.3      +32.5     0.0       +5.1     62,437  0 DRC
============== ======== ========= ========= ======== ======= =========

The hold miss after detailed routing sat on input-port paths into the ingress
registers, which are on one clock-gated branch, clocked 14 ps after the mean.
The routed ECO repairs hold with a 5 ps margin. With a 0 ps margin its own
timing read +0.3 ps, and the sign-off command found -2.3 ps on nine macro
write-data pins, so the margin was raised, at a cost of 185 cells.

Sign-off
--------

``signoff run signoff/dse.toml`` took 32 minutes. Every check passed except
two::

    FAIL  structure    4 of 6 items passed, 78 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": cfg_bresp[0], cfg_rresp[0]
            fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": rr_data[640], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dse: run once with --record, and commit it
    SIGNOFF FAIL dse (not signed off): 27 passed; failed: structure, record

Both structure items are intended. The slave answers only OKAY or SLVERR, so
bit 0 of each response is 0, and the spare lane's read field holds the old
spare device's contents, which the interface specification says are ignored.
Both are now listed under [[allow]] with those reasons. The record needs a run
with ``--record``.

=========================================== ==============
Figure                                      Value
=========================================== ==============
Setup slack, SS func                        +35.5 ps
Hold slack, FF func                         +2.7 ps
Port register skew, clk at SS               14.5 ps (bar 47.1)
Clock skew                                  30.0 ps
Static drop VDD / VSS                       0.92% / 0.81%
Power on the workload (TT)                  99.5 mW
Line coverage / branch coverage             99.6% / 99.5%
Mutants caught                              30 of 30
Router markers                              0
=========================================== ==============

The power and drop figures are estimates, because the macro's power is only
its typical Liberty and the 3 mW budget. Timing through the macros rests on a
typical-only view, derated by 10%. The limits of this run added 3 mW a macro
on top of the macro view's own 3.0 mW, so its power and drop count the macros
twice.

The own checks on this layout: the scan shift simulation passed through all 16
chains of the final netlist; the four-state reset check failed on cmd_write
and cmd_poison, which had no reset and stayed unknown until the first command
after the flush acknowledge. Both now reset with rst_n (commit 3dc1510).
