Hold repair at its cause
========================

The layout of commit 3548577 signed off with a routed ECO that padded every
hold path to 12 ps (runs/routed_hold.rst), because the sign-off timing read
three read-return input paths 6.5 ps worse than the flow had. This record
finds where that margin went and why the flow and the sign-off command
disagreed, and replaces the blanket margin with a measured one.

Where the buffers went
----------------------

``make hold-groups`` (flow/hold_groups.tcl and flow/hold_groups.py) follows
each hold buffer forward to the registers, macro pins or ports its chain
feeds, and back to the register or port that drives it. On the layout of
commit 3548577, the 3,844 buffers that the routed ECO added were:

==================================== ======== ======================================
Endpoint group                       Buffers  Why the group needed them
==================================== ======== ======================================
Scan shift, register Q to scan SI    2,844    direct wires, slack 5 to 12 ps
Register to register D or gate       549      short paths, slack 5 to 12 ps
Register to macro input              253      macro pins take 50 ps of hold
Read-return input to ingress D       174      the three sign-off misses' group
Configuration input to register      19       short input paths
Scan and tag inputs                  5
All                                  3,844
==================================== ======== ======================================

So 93% of them went to paths that had 5 to 12 ps of hold slack and that
sign-off read within 2 ps of the flow: the 12 ps margin was spent on
endpoints that never needed it, and only the input-port group was off.

Why the flow and sign-off disagreed
-----------------------------------

``make hold-correlation`` (flow/hold_timing.tcl and flow/hold_correlation.py)
times a routed layout as the routed stages do, both corners in one session,
and sets each endpoint's hold slack beside the per-endpoint table of a
sign-off run of the same layout. Positive figures mean the flow read more
slack than sign-off. On the signed layout of commit 3548577, against the full
sign-off run at commit 88ee830:

================================================ ======== ======== ========= =========
Flow timing of the same routed layout            FF, 20   FF, all  SS, 20    SS, all
                                                 least    29,569   least     29,569
================================================ ======== ======== ========= =========
As the stages ran (own extractor, constraints    +6.75    +16.09   +14.48    +26.89
read before the parasitics)
Constraints read again after the parasitics      +4.14    +13.58   +6.31     +23.05
The sign-off extraction, constraints read after  +0.57    +0.78    +0.77     +0.86
================================================ ======== ======== ========= =========

(Largest excess of the flow's hold slack over sign-off's, in ps, on the 20
endpoints with the least slack at sign-off and on all endpoints.)

Two causes, both in the flow:

* Each input and output delay counts from a register clock pin chosen at the
  mean clock arrival when the constraints are read. The routed stages read
  the constraints before the parasitics, so the pin was chosen on estimated
  wires. For rr_data[70] at FF the flow's reference pin arrived at 128.7 ps
  and sign-off's at 125.5 ps. Only port paths move with it, which is why only
  the read-return inputs disagreed. Reading the constraints again after the
  parasitics took the excess on the 20 least endpoints from +6.75 to +4.14 ps
  at FF and from +14.48 to +6.31 ps at SS.
* The layout tool's own extractor does not give what openroad's, which the
  sign-off timing uses, gives for the same routed layout: 2.77 million
  parasitic lines against 3.18 million, and per net 6.1 ohm less resistance
  on average and from 4.1 fF less to 2.5 fF more capacitance (the input net
  net5421: 4.29 against 3.88 fF; the gated ingress clock net _014505_: 24.2
  against 25.9 fF). Setting the kit's via resistance in the database did not
  change the layout tool's result.

The ingress registers themselves sit near the mean. Their branch behind the
clock gate u_gate_pins reaches 649 registers at a mean of 137.5 ps at FF
against the clock's 136.5 ps on the layout of commit 3548577 (235.1 against
231.2 ps at SS), spread from 131.3 to 147.1 ps; the worst input at sign-off,
rr_data[70], ends at one of the latest of them. A rule in the clock-tree stage
that moved the gate up the tree while that brought its registers toward the
mean found nothing to move: the tree's estimate put the branch 7.4 ps ahead of
the mean at SS. A branch clocked well ahead of the mean would also move the
need for hold onto the 512 raw-data registers of the lanes (stage2_data takes
the codeword from the ingress registers with no logic between). Fixed moves
of one level are below.

The fix
-------

Commit f7afde5:

* Every routed stage writes its DEF and extracts it with openroad
  (flow/extract.tcl), with the kit's via resistance from its estimate file,
  then reads the constraints again after the parasitics. The route stage also
  reads the constraints again after the global-route estimate, before its
  repairs.
* The routed ECO pads hold to 2 ps: the measured excess of the flow over
  sign-off is at most 0.86 ps on any endpoint at either corner, and 1 ps is
  left for the wires the repair itself adds. No endpoint group showed a
  larger excess, so no group has a margin of its own.

On the new layout, the same comparison against the sign-off slack run
``signoff run signoff/dse.toml --only slack,clocks,electrical`` (at commit
d1e33e2 with the flow of f7afde5) reads +0.76 ps at most at FF and +0.83 ps
at SS over all 29,569 endpoints; on the 20 least at sign-off, +0.73 ps at FF
(macro write-data pins) and -0.09 ps at SS.

Before and after
----------------

The third column is the layout of the release: besides the hold repair it
has the re-encoders kept whole at synthesis (runs/equivalence_points.rst),
the routed ECO repairs setup to 25 ps at SS, and the port nets are kept from
repair after placement (commits 7415f7e, 426d817 and f88ab7a). Sign-off
figures of the second column are from the slack run
``signoff run signoff/dse.toml --only slack,clocks,electrical`` at commit
d1e33e2 on the layout of f7afde5, and those of the third from the release
run (the run with ``--record`` at commit d970bc9, runs/release_1.0.rst).

================================= ============== ============== ==============
Figure                            12 ps margin   2 ps margin    Release
                                  (3548577)      (f7afde5)      (f88ab7a)
================================= ============== ============== ==============
Instances in the final layout     66,175         62,527         62,854
Hold buffers, all stages          6,976          3,338          4,011
Hold buffers, routed ECO          3,844          110            94
Cell area                         10,446 um2     10,168.5 um2   10,172.5 um2
Setup at SS, flow                 +20.2 ps       +26.7 ps       +24.5 ps
Hold at FF / SS, flow             +11.6 / +13.4  +2.1 / +4.9    +2.1 / +4.2
Setup at SS, sign-off             +29.5 ps       +27.5 ps       +27.1 ps
Hold at FF / SS, sign-off         +5.6 / +7.1    +1.7 / +5.2    +1.8 / +3.0
Power on the workload at TT       100.1 mW       not run        99.4 mW
================================= ============== ============== ==============

The power row counts the macros twice, as the limits of these runs did; the
release layout's corrected figure is 69.4 mW (runs/release_1.0.rst, Power and
drop corrected).

Hold buffers of the final layout by endpoint group (all stages):

==================================== ========== ========== ==========
Endpoint group                       3548577    f7afde5    f88ab7a
==================================== ========== ========== ==========
Scan shift, register Q to scan SI    4,365      1,532      1,816
Read-return input to ingress D       1,256      1,192      1,648
Register to register D or gate       884        353        153
Register to macro input              399        211        339
Configuration input to register      45         27         33
Scan and tag inputs                  27         23         22
All                                  6,976      3,338      4,011
==================================== ========== ========== ==========

The routed ECO's buffers went, in the release layout, to macro inputs (51),
scan shift (18), register paths (17) and read-return inputs (8).

The read-return inputs keep one to three buffers each, most of them added at
the clock-tree stage and at global route against a 5 ps margin on estimated
wires. That is the budget: the input's earliest arrival is at the mean
register arrival, and a register there needs its 6.3 ps hold time and 8 ps
of uncertainty from the input buffer and wire, which give about 15 ps. On the
release layout the ingress branch reaches its registers 10.4 ps after the
clock's mean at SS and 5.1 ps after at FF (a mean of 257.7 against 247.3 ps,
and 150.6 against 145.5 ps), the latest branch of the block, which is why
this group grew from 1,192 to 1,648 buffers with the new netlist.

Two runs moved the ingress gate's clock input one level up the tree after
the tree was built, on the placement of the release netlist (the clock-tree
script of each flow with that change; not kept):

================================= ============== ==============
Figure (flow)                     Flow of        Flow of
                                  426d817        f88ab7a
================================= ============== ==============
Ingress branch against the mean   -6.1 ps SS     -7.4 ps SS
                                  -2.8 ps FF     -4.0 ps FF
Read-return input hold buffers    1,095          898
Hold buffers, all stages          3,384          3,113
Instances                         62,208         61,980
Setup at SS                       +15.5 ps       +18.5 ps
================================= ============== ==============

Both met hold, and both lost setup on the snoop paths (snp_addr to the stale
flags), which set the block's worst slack in every run: +15.5 and +18.5 ps
against +22.8 and +24.5 ps for the same flows without the move, below the
+20 ps that this closure keeps at sign-off. The move was left out; the
read-return group is the one open item of the hold repair, stated in the
README.

Checks
------

flow/hold_groups.py exits 1 on a listing line with a missing field, and
flow/hold_correlation.py exits 1 when an endpoint report is cut short (both
seen on such inputs, at commit f7afde5).
