Release 1.0
===========

This is the record of the release of ``dse``: the clean-checkout build of the
layout and views, the run that wrote the sign-off record, the release run of
the sign-off command, the project's own checks, the views and their sizes,
and what was not run.

Clean-checkout build
--------------------

Commit d970bc9 was cloned into a new folder beside the project (so that the
sign-off command finds the locked limits), with ``build/`` linked to an empty
folder and an empty HOME, and ``make signoff`` was run in it. It rebuilt
synthesis, floorplan, placement, clock tree, routing, routed ECO, the final
database and GDS, the hand-off views and the layout picture, then ran the
sign-off command and the project's checks.

``make signoff`` started at 02:15:51 and ended at 02:41:48 UTC (26
minutes), with exit status 2, since its sign-off step stopped as said below.
The stages' own figures (``layout-notes``) on the final layout: setup +24.5
ps at SS and hold +2.1 ps at FF and +4.2 ps at SS by the flow, 62,854
instances, 10,172.5 um2 of cells, no router marker and no antenna fault.

The DEF of the final stage equals, byte for byte, the one that the working
build of commit f88ab7a wrote (SHA-256 a5dfcfe1204e...). The sign-off step of
that ``make signoff`` stopped at once, since it was given ``--release
--record`` together and the command takes each in a run of its own
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). The two runs below were made in the same checkout on
that build.

Record run
----------

``signoff run signoff/dse.toml --record --out build/signoff/record`` at commit
d970bc9 wrote the figures of the release layout to runs/signoff.csv, which is
committed with this record.

The run took 34 minutes and ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 24 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +27.1 ps at SS in func (+6.49 ns in shift), hold +1.8 ps
at FF and +3.0 ps at SS, port register skew 21.3 ps (bar 47.1 ps), clock skew
38.3 ps, IR drop 0.92% on VDD and 0.81% on VSS, 99.4 mW on the workload at
TT (power and drop under the earlier limits, corrected below), 62,854 placed instances and 53,181 logic cells, die area 43,147 um2
(goal 43,148), no DRC marker, coverage 99.6% of lines and 99.5% of branches,
mutants 30 of 30 and control 20 of 20, and 127 of 43,072 RTL compare points
left to random cycles.

Release run
-----------

After the record was committed, the same checkout was brought to commit
7a1d95c, which changes no input of the layout (the flow stages found their
inputs' content unchanged and did not run again), and the release run was
made there: ``signoff run signoff/dse.toml --release --out
build/signoff/release``, from 03:12 to 03:43 UTC (31 minutes). It compares
the figures with the committed record and leaves nothing open::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 192 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  rtl          7 of 7 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  clocks       16 of 16 items passed, 1810 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 29 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(Lines of the other passing checks left out.) The four not applicable: no
frozen region, no antenna rules in the kit, no committed view to compare,
and no hardened macro with a netlist.

Project checks
--------------

In the same ``make signoff``, on the final netlist and layout:

===================================== ==========================================
Check                                 Result
===================================== ==========================================
Scan shift (``make scan-shift``)      SCAN SHIFT PASS, 32 passed, 0 failed:
                                      16 chains of 914, 915 or 129 flops
Reset check, four states              12 passed, 0 failed, 0 unknown bits in
(``make xcheck``)                     204 samples
Floorplan check on the final layout   every check passed: utilization 54.7%
(``make check-floorplan-final``)      over the core L, SLVT 6.9%, 16 chains,
                                      signals on M2 to M7
View read-back (``make check-views``) every view read back
Power feed points                     signoff/dse_power.toml matches the placed
(``make check-power-sources``)        grid
===================================== ==========================================

``make liberty-ports`` on the release views set the timing views beside the
block's own port timing (doc/integration.rst, Timing views against the
block): within 1 ps on all but 44 ports at SS (up to 12.6 ps) and 47 at FF
(up to 8.5 ps), where the views ask for more.

Views
-----

``make views`` in the same ``make signoff`` wrote, into build/dse/views:

=================== ============== ============================================
View                Bytes          Read back by
=================== ============== ============================================
dse.gds             123,933,156    KLayout: top cell dse, 10 macros placed
dse.lef             1,485,341      openroad: 1,589 pins, supply on M9
dse_SS.lib          4,243,297      openroad, under a top, with the LEF
dse_TT.lib          4,232,272      openroad, under a top, with the LEF
dse_FF.lib          4,173,155      openroad, under a top, with the LEF
dse.v               9,021,230      openroad: linked at SS, TT and FF
dse.spef            124,367,200    openroad, with the netlist: every loaded
                                   driver annotated
dse_func.sdc        711,743        openroad, with netlist and SPEF
dse_shift.sdc       713,334        openroad, with netlist and SPEF
=================== ============== ============================================

Apart from its header, dse.spef is the same file as the sign-off run's own
extraction of the layout.

Not run
-------

* DRC and LVS of the macros: the kit has no layout of fakeram_256x64, so the
  sign-off decks take them as their LEF outlines.
* The protocol models (``make model``) were not run again: no RTL or protocol
  document changed since they passed.
* ``make equivalence`` (the project's own equivalence run of the placed
  netlist) was not run on the release layout; the synthesized netlist with
  the re-encoders kept whole was proved equal to the RTL, and the sign-off
  command's own equivalence and RTL checks ran on the release layout.

Power and drop corrected
------------------------

The limits of this release added 3 mW to each macro on top of the macro's
own view, which already gives 3.0 mW a macro on the workload at TT, so the
power and drop figures above count the macros twice. With the corrected
limits, ``signoff run signoff/dse.toml --only power,ir`` at commit aba3f34 on the release layout (DEF SHA-256 a5dfcfe1...) gave::

    pass total: 69.36 mW on the run test=workload, mode func, corner TT
    pass drop/VDD: 0.61671 % (at most 2), 4.32 mV
    pass drop/VSS: 0.53386 % (at most 2), 3.74 mV

Of the 69.4 mW, the macros take 29.9 mW, and the cells 39.5 mW (internal
51.4 mW with the macros, switching 16.6 mW, leakage 1.4 mW; clock 7.6 mW,
registers 18.3 mW). These are release 1.0's figures from now on
(runs/baseline/power_ir_1.0.txt).
