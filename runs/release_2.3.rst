Release 2.3
===========

Release 2.3 adds the L's hand-off constraints of the 1.0625 GHz grade and
settles the mutant survivors of the draws with seeds 2 and 3. Neither layout
was changed: both are built again from the same tree in the release runs,
and both final DEFs keep their SHA-256. The RTL, the testbench and the
constraints under constraints/ do not change. This record gives the release
runs, the correlation of the new files with the sign-off run at 941 ps, the
mutant draws with each survivor's test, the final DEF hashes, and what was
not run.

Unless a line names another run, the working-build figures are from the
tree of commit 0423b36 in one build folder: ``make PRODUCT=dse ci-flow
layout views`` (final DEF 43e6358460290bd9...), ``signoff run
signoff/dse.toml`` and ``signoff run signoff/dse_1200.toml`` on that layout
(both ``SIGNOFF PASS ...: 30 passed``), then ``make PRODUCT=dse
check-views``, ``make PRODUCT=dse test-views-bad`` and ``make PRODUCT=dse
test-view-correlation-bad``.

Release runs
------------

Release 2.3 is commit 1840994. ``make signoff`` ran in two clean checkouts
of that commit with an empty build/ and HOME, side by side: ``make signoff
PRODUCTS=dse`` (64 minutes) and ``make signoff PRODUCTS=dse_rect`` (40
minutes). Both ended with status 0: ``SIGNOFF PASS dse_1200: 30 passed``,
``SIGNOFF PASS dse: 30 passed`` and ``SIGNOFF PASS dse_rect: 30 passed``
(each with frozen, antenna, rebuilt and levels not applicable; the faults
check passed 4 of 4 in each, the two mutant faults among them). On each
product scan shift passed 32 of 32, the four-state check 12 of 12, the
floorplan check of the final layout passed, every view was read back and
held to plain SDC, and the final netlist's equivalence proof passed on
2,551 of 2,551 compare points. The L's check ran both correlations, each
``view_correlation: PASS 12 figures within 0.5 ps of sign-off``: the
833 ps and shift files against build/signoff/dse_1200 and the 941 ps and
shift files against build/signoff/dse. The derivative's passed 12
figures against build/signoff/dse_rect.

The release runs followed in the same checkouts, at most two at once:
``signoff run signoff/dse_rect.toml --release`` (19 minutes), beside the
end of the L's ``make signoff`` and then beside ``signoff run
signoff/dse_1200.toml --release --out build/signoff/release_dse_1200``
(20 minutes), then ``signoff run signoff/dse.toml --release --out
build/signoff/release_dse`` (17 minutes). They ended::

    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing pending and the record compared, 20 of 20 items each;
runs/signoff_2.3.txt has their check lines. The sign-off RTL check left
128 of 43,072 compare points to random cycles in the L's runs and 131 in
the derivative's, as at release 2.2. The correlation, run again on each
release run's sign-off folder with the same view check results
(``scripts/view_correlation.py``, the L at both grades), passed 12
figures on each.

In the working build the derivative's ``make PRODUCT=dse_rect
check-views`` passed (its six constraints files plain SDC, the correlation
12 figures), and ``make PRODUCT=dse_rect test-views-bad`` failed on every
one of its 13 cases as expected, its two new cases among them
(constraints/dse_1200_func.sdc delivered as ``dse_func_SS.sdc``: "8
findings, first line 7 sets a variable: set core_period 833"; a sourced
line: "runs source").

Constraints of the 1.0625 GHz grade
-----------------------------------

``make views`` on the L writes ``dse_941_func_SS.sdc``,
``dse_941_func_TT.sdc`` and ``dse_941_func_FF.sdc`` in sessions of their
own, one corner each, with that corner's libraries alone, the final DEF and
the SPEF view, from constraints/dse_func.sdc read alone (clk 941 ps, cfg_clk
1882 ps, the grade's port budgets). A session stops if the clock it reads is
not the grade's period. Each file names the reference registers that the
block's constraints choose at its corner, and they are the same registers
as in the 833 ps file of that corner (each line is a count of port delays
that name the register):

====== ================================================== ==================================================
Corner Core clock ports (2,954 delays)                    Configuration ports (222 delays)
====== ================================================== ==================================================
SS     ``u_datapath.u_line_buffer.queue[246][6]``         ``u_control.u_regfile.failed[4]``
TT     ``u_datapath.u_line_buffer.output_beat[461]``      ``u_control.u_regfile.cfg_bresp[1]``
FF     ``u_datapath.g_tag[9].value[5]``                   ``u_control.u_regfile.throttle[7]``
====== ================================================== ==================================================

The sessions that wrote them read: func at SS, worst setup +80.6 ps and
hold +9.8 ps; at TT +189.2 and +7.5 ps; at FF +245.4 and +1.2 ps
(build/dse/views/views_941_func_*.log).

Plain SDC
~~~~~~~~~

Every delivered constraints file must read in a timer that reads SDC and
nothing else. The view check (flow/check_views.tcl) splits each file into
Tcl commands and fails unless every command, and every command in brackets
outside braces, is an SDC command (``set`` only for ``sdc_version``), no
variable is read outside braces, and no word names a path of a file system.
On the L's nine files it passed: 4,818 lines for each functional file and
18,683 for each shift file. ``make test-views-bad`` on the L (twelve cases,
every one failed as expected) has two new cases:

=================== ===================================================================== =====================================================================
Case                Bad input                                                             The check's line
=================== ===================================================================== =====================================================================
sdc_project_file    constraints/dse_func.sdc delivered as ``dse_941_func_SS.sdc``         54 findings, first line 7 runs if, which is no SDC command
sdc_source_line     the good SS file with ``source /opt/signoff/sdc.tcl`` added           2 findings, first line 18 runs source, which is no SDC command
=================== ===================================================================== =====================================================================

Correlation at 941 ps
~~~~~~~~~~~~~~~~~~~~~

``make check-views`` on the L runs scripts/view_correlation.py twice: the
833 ps files and the shift files against the sign-off run of
signoff/dse_1200.toml, as in release 2.2, and the 941 ps files and the shift
files against the sign-off run of signoff/dse.toml, with the same
tolerances (0.5 ps on each worst slack and on each of the 20 worst
endpoints of either timing, both sides). Worst slack in ps:

============ =============== ========= ============== =========
Mode, corner Setup, sign-off 2.3 views Hold, sign-off 2.3 views
============ =============== ========= ============== =========
func SS      +80.6           +80.6     +9.8           +9.8
func TT      +189.2          +189.2    +7.5           +7.5
func FF      +245.4          +245.4    +1.2           +1.2
shift SS     +6,454.6        +6,454.6  +9.8           +9.8
shift TT     +6,593.5        +6,593.5  +7.5           +7.5
shift FF     +6,668.9        +6,668.9  +1.2           +1.2
============ =============== ========= ============== =========

Every difference, on the worst slack and on the 20 worst endpoints of
either timing, is 0.0 ps as printed ("PASS 12 figures within 0.5 ps of
sign-off"). The comparison at 833 ps in the same run gave the figures of
release 2.2 again (func SS +21.6/+9.8, TT +130.2/+7.5, FF +186.4/+1.2 ps
setup/hold, on both sides) and passed 12 figures.
runs/view_correlation_2.3.txt has both comparisons' lines.

The correlation's bad inputs, ``make PRODUCT=dse
test-view-correlation-bad`` in the working build, seven cases, every one failed as expected; the two new ones:

======================= ================================================= ===========================================================================
Case                    Bad input                                         The check's lines
======================= ================================================= ===========================================================================
grade_833_as_941        ``dse_func_SS.sdc`` (833 ps) delivered as         func SS (views 941_func) worst setup: views +21.6 ps, sign-off +80.6 ps,
                        ``dse_941_func_SS.sdc``, timed in a session of    the views are stricter by 59.0 ps; 20 of the 20 worst endpoints differ
                        its own, against the run of signoff/dse.toml      by more than 0.5 ps
grade_941_against_1200  the good 941 ps check against the run of          func SS (views 941_func) worst setup: views +80.6 ps, sign-off +21.6 ps,
                        signoff/dse_1200.toml                             the views are kinder by 59.0 ps; 20 of the 20 worst endpoints differ
======================= ================================================= ===========================================================================

Hold does not tell the grades apart (+9.8 ps at SS at both), so both cases
fail on setup only. The five cases of release 2.2 (the SS file read at FF,
the SPEF scaled by 1.3, a sign-off folder without timing reports, another
layout, a cut endpoint list) failed as before.

Mutant draws
------------

Each draw is ``signoff run signoff/dse_1200.toml --only
design,bench,mutants`` on the current RTL and the locked bench, with the
sign-off default and with ``--seed 2`` and ``--seed 3``, in the working
build (build/signoff/mut_*/mutants/mutants.csv):

=========== ================ ==================== ================================= ========
Draw        All modules      Control logic        Replaced                          Verdict
=========== ================ ==================== ================================= ========
default     30 of 30 caught  20 of 20 caught      1 set aside                       PASS
seed 2      30 of 30 caught  19 of 20, 1 survives 1 proved equivalent               PASS
seed 3      30 of 30 caught  18 of 20, 2 survive  2 set aside                       PASS
=========== ================ ==================== ================================= ========

The bars are 26 of 30 and 14 of 20. The check took 284, 339 and 348 s.

The equivalent mutant of seed 2 (``tag_valid[s] <= 1'b0`` stuck at 1 in
the datapath's tag pipeline) was replaced by the command's own proof, and
the three set aside (a macro address bit inverted at every access, a clock
gate's test enable, the reset of a macro enable) were set aside by its
rules; neither counts as caught or as a survivor.

Survivors
~~~~~~~~~

===== ===== ============================================================ ===================================
Seed  Draw  Mutant                                                       Settled by
===== ===== ============================================================ ===================================
2     #96   u_datapath.g_lane[2].u_decode.stage2_valid stuck at 1        decode lane bench, planted fault
3     #96   u_datapath.g_lane[1].u_decode.stage2_valid stuck at 1        decode lane bench, planted fault
3     #91   u_datapath.g_lane[1].u_decode.stage3_valid reset to 1        decode lane bench, planted fault
===== ===== ============================================================ ===================================

A stage valid of a decode lane feeds the next stage valid and the enable of
the clock gate that loads the next stage. Stuck at 1, it makes the lane's
out_valid rise in every cycle from the next one on; reset to 1, it sends
one beat that was never given down the lane after reset. The block's
ports do not show either in the locked bench's runs, since the outcome
table and the line buffer take a lane's beat only when the tag pipeline
says so.

The decode lane's own bench, tests/decode_lane_tb.sv (run by
tests/run_decode_lane.sh against tests/cases/line_vectors.txt), checks the
lane's out_valid in every cycle, and a beat with none expected fails it. Each
mutant is a patch of the lane module (the first mutation for both stage2
survivors, since the bench holds one lane), planted by the sign-off
command's faults check in a copy of the project:

* tests/faults/mutant_stage2_valid_stuck_1.patch: stage2_valid read as 1 by
  every load;
* tests/faults/mutant_stage3_valid_reset_1.patch: stage3_valid reset to 1.

``signoff run signoff/dse_1200.toml --only faults`` in the working build
(4 of 4 passed): "the command exited with 1 and printed 'FAIL decoded
codeword with none expected'" for each, and the bench passes on the RTL.
Every sign-off configuration includes these faults (signoff/dse_block.toml),
so each sign-off run repeats this.

No proof was run that the mutants leave the block's ports unchanged under
every input, so whether a stage valid is redundant at the block's ports is
not known. The RTL stays as it is.

Final DEFs
----------

SHA-256 of the final DEFs that the release checkouts built, equal to
release 2.2's and to the working build's:

* the L: 43e6358460290bd9f7271a4d2779d166c0108ce9c03daa3d321dab2b6fb1091e
* the derivative: e2657fa0bf8fdb017586ddc463f7aca8a96dac63e50375801540faf4118e304f

Not run
-------

* ``--record`` was not run again: neither layout changed.
* No equivalence proof of the surviving mutants against the RTL at the
  block's ports.
* The L's hold at FF stays +1.2 ps; its layout was not rebuilt with the
  derivative's 3 ps pad, since its final DEF is kept as released.
* ``make liberty-ports`` and ``make eco-view-diff`` were not run at this
  release; the timing views come from the same final DEFs as release 2.2's.
