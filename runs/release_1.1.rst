Release 1.1
===========

Release 1.1 of ``dse`` recovers hold buffers, power and area at their causes,
adds spare cells for metal-only changes, and fixes the shift constraints view
and the proof of the hand-off netlist (runs/recovery_1.1.rst). No RTL
changed. This record gives the clean-checkout build, the record and release
runs of the sign-off command, the project's own checks, the views, the
figures against release 1.0, and what was not run.

Clean-checkout build and record run
-----------------------------------

Commit a930ddc was cloned into a new folder beside the project (so that the
sign-off command finds the locked limits), with ``build/`` linked to an empty
folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` was
run in it. It rebuilt synthesis, floorplan, placement, clock tree, routing,
routed ECO, the final database and GDS, the hand-off views and the layout
picture, ran ``signoff run signoff/dse.toml --record``, and then the
project's checks. The final DEF equals, byte for byte, the one that the
working build of commit e16fa64 wrote (SHA-256 3a72971be7f4...).

The flow stages took 7 minutes (07:43 to 07:50 UTC), the views and the
picture 9, and the sign-off command 32 minutes, which ended::

    PASS  clocks       16 of 16 items passed, 1926 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 24 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its runs/signoff.csv and layout picture are committed with this record.

The project's checks that ``make signoff`` runs after the sign-off command
all passed on the same build, and the target ended with exit status 0 after
59 minutes in all:

=============================== ==================================================
Check                           Result
=============================== ==================================================
``make scan-shift``             32 passed, 0 failed (16 chains, final netlist)
``make xcheck``                 12 passed, 0 failed, no control output unknown
``make check-floorplan-final``  every check passed, 53.2% over the L, SLVT 5.4%
``make check-views``            every view read back, both modes
``make equivalence-final``      equal to the RTL, 2,551 of 2,551 compare points
=============================== ==================================================

The view check timed the delivered netlist, SPEF and constraints in openroad
(ps):

======= ======= ============ ====== =============
Mode    Corner  Setup        Hold   Hold, sign-off
======= ======= ============ ====== =============
func    SS      45.9         9.8    10.8
func    TT      167.5        4.0    6.7
func    FF      232.9        0.2    2.2
shift   SS      6374.5       9.8    10.8
======= ======= ============ ====== =============

Hold from the views reads up to 2.7 ps below sign-off's here, where it read
up to 2.6 ps above on release 1.0. Every endpoint is constrained and every
register clocked in both modes.

Release run
-----------

The checkout was brought to commit 56472f9, which adds this record and the
README and changes no input of the layout: ``make layout views`` found every
stage's inputs unchanged and ran none again. ``signoff run
signoff/dse.toml --release --out build/signoff/release`` there took 27
minutes and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 1573 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 23 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing is pending, and the record run's figures agree with the release
run's within 2%. Release 1.1 is commit 56472f9.

Figures against release 1.0
---------------------------

Release 1.0's power and drop are those of the corrected limits
(runs/release_1.0.rst, Power and drop corrected).

===================================== ================ ================
Figure                                1.0              1.1
===================================== ================ ================
Placed instances, spares left out     62,854           55,705
Logic cells                           53,181           48,821
Spare cells (with their ties)         none             567 (630)
Hold buffers, all stages              4,011            1,262
  scan Q to SI                        1,816            40
  read-return inputs                  1,648            415
  register to macro input             339              40
  register to register                153              725
  other inputs                        55               42
Cell area, spares left out            10,172.5 um2     9,615.4 um2
Power on the workload at TT           69.36 mW         65.32 mW
  macros                              29.90 mW         29.90 mW
  flops                               18.26 mW         15.57 mW
  clock tree and clock gates          7.56 mW          6.89 mW
  hold buffers                        1.07 mW          0.32 mW
  other cells                         12.57 mW         12.64 mW
Setup at SS, func and shift           +27.1 ps, +6.49 ns +46.7 ps, +6.42 ns
Hold at FF and SS                     +1.8 ps, +3.0 ps +2.2 ps, +10.8 ps
Port register skew, clk at SS         21.3 ps          38.3 ps
Clock skew                            38.3 ps          66.1 ps
Static drop VDD, VSS                  0.62%, 0.53%     0.59%, 0.54%
SLVT share                            6.9%             5.4%
RTL compare points on random cycles   127 of 43,072    130 of 43,072
Final netlist's equivalence proof     not run          2,551 of 2,551
===================================== ================ ================

The clock skew grew because the read-return registers are now clocked about
35 ps ahead of the mean on purpose. The port register skew stays within its
47.05 ps.

Views
-----

``make views`` in the clean checkout wrote, in bytes:

===================== =============
File                  Size
===================== =============
dse.gds               118,877,438
dse.lef               1,346,710
dse_SS.lib            4,292,854
dse_TT.lib            4,508,625
dse_FF.lib            4,534,246
dse.v                 8,346,550
dse.spef              115,692,920
dse_func.sdc          713,075
dse_shift.sdc         2,002,538
===================== =============

The shift view holds scan_en at 1 on each scan flop's SE rather than on the
port, which makes it larger (doc/integration.rst, Hand-off views).

``make liberty-ports`` in the same checkout at commit 56472f9 (6 minutes)
compared the timing views with the block's own port timing::

    ports: SS, 1552 ports, largest difference 10.3 ps at cfg_araddr[11], 9 ports over 1 ps
    ports: FF, 1552 ports, largest difference 7.8 ps at cfg_araddr[11], 44 ports over 1 ps

Every difference over 1 ps makes the view the stricter, as on release 1.0
(44 ports by up to 12.6 ps at SS and 47 by up to 8.5 ps at FF).

Not run
-------

* Mutant draws with seeds other than the sign-off default were not repeated.
* The macros have no layout and typical-only timing, so DRC, LVS, timing
  through them, power and drop stay estimates.
