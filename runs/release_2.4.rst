Release 2.4
===========

Release 2.4 mends two faults of the RTL, repairs two checks that were
weaker than the documents said, and lays both products out again with the
mended RTL. The L is signed off at 1.2 GHz and 1.0625 GHz and dse_rect at
1.2 GHz, as before. This record gives each fault and its test, the macro
model, the scan_en window, the layout runs that closed the mended netlist,
the record and release runs, and what was not run.

RTL
---

**Commands written on the first edge of a configuration reset**
(commit ac30e12). A CONTROL or IRQ_STATUS write whose transfer completes on
the first cfg_clk edge that samples cfg_rst_n low was lost. Two mechanisms
dropped it: in dse_regfile the synchronous cfg_rst_n reset of the command
toggles took precedence over control_strobe and status_strobe on that edge,
and in dse_command_pulse the core masked toggle_seen and the pulse with its
registered copy of cfg_rst_n, which fell on the same edge. The toggles are
now cleared on a reset edge only when it carries no write (toggle_clear),
and the core follows them only while toggle_valid, registered from
toggle_clear on cfg_clk, is high. The write changes its toggles on the first
edge, the core sees the change once in the next clk cycle, and the clear on
the following edge is masked, so the reset itself is never a command. The
registered cfg_rst_n now serves the epoch alone.

**A line counted with its codewords** (commit ac30e12). LINES_DONE stepped
on base_move itself, and the four codeword counters one edge later from
outcome_step. A CLEAR_COUNTERS acting on the edge of base_move zeroed
LINES_DONE and dropped its step, and outcome_step added the line's eight
codewords on the next edge; a read between the two edges also saw the line
without its codewords. The line step is now registered beside outcome_step,
so a line and its codewords are counted, or cleared, on the same edge, the
edge after BASE_LINE moves past the line.

**Tests.** tests/directed_tb.sv drives the block at its ports with a small
scheduler model and an AXI4-Lite master, and tests/run_directed.sh runs its
four tests (about 17 s with the build). Every line of the copies is
uncorrectable in one codeword, so each is logged and adds two to each
codeword counter.

=================== ============================================================
Test                What it does
=================== ============================================================
cfg_reset_write     LOG_POP, an IRQ_STATUS clear of DONE, CLEAR_COUNTERS on an
                    overflowed log, START, and START with ABORT, each taken on
                    the first edge of a configuration reset
cfg_reset_before    the same commands taken one edge before the reset
cfg_reset_idle      a reset with no write: log, counters, status and epoch kept,
                    the configuration registers at their reset values
clear_on_count      CLEAR_COUNTERS with the held write command of line a+1
                    released on 13 clk edges around it, a fresh copy each
=================== ============================================================

On this RTL: 176 passed, 0 failed. On release 2.3's RTL (commit 0456b14,
``RTL_ROOT`` pointing at its tree): 162 passed, 14 failed, among them::

    FAIL LOG_POP taken on the first edge of a configuration reset: LOG_COUNT 6, expected 5
    FAIL IRQ_STATUS clear taken on the first edge of a configuration reset: IRQ_STATUS 0x7, expected 0x6
    FAIL CLEAR_COUNTERS taken on the first edge of a configuration reset: LINES_DONE 18, expected 0
    FAIL counters cleared with BASE_LINE moving (write command on clk edge E+1): LINES_DONE 0 with 8 codewords, expected 1 with 8

In the sweep only the trial with the write command on clk edge E+1 fails on
the old RTL. On the mended RTL a write command on E+1 or later leaves
LINES_DONE 1 with eight codewords and an earlier one 0 with 0. A START taken
on the reset's first edge runs with the configuration registers' reset
values, which they take on that edge, and ends at once.

``make test`` runs the directed tests, the macro model test and the decode
lane test before the sign-off command's checks. Each old mechanism is a
planted fault of every sign-off configuration: old_toggle_clear clears the
toggles on every reset edge again and fails cfg_reset_write, old_line_step
steps LINES_DONE on base_move again and fails clear_on_count. The faults
check of every record and release run passed 7 of 7.

Not checked by the directed tests: that CLEAR_COUNTERS, the IRQ_STATUS clear
and START act once rather than twice (only LOG_POP shows the count), ABORT
alone on the reset edge, a configuration reset during a running copy, byte
strobes on CONTROL, and the exact clk edge on which the IRQ_STATUS clear
acts.

Macro model
-----------

The locked tb/models/fakeram_256x64.sv now leaves random data on rd_out after
an edge with ce_in low, where the kit's model leaves it unknown. The locked
bench passed with it on the RTL and on every final netlist, 16 of 16 in each
run. tests/sram_model_tb.sv no longer asserts "output held while disabled":
it reads a word and asserts that the word is gone after one and after two
idle edges. The planted fault model_holds_output removes the model's idle
branch, and the test then fails::

    FAIL output lost on a disabled edge: read 0a0a87654321a0a0, the word read before

scan_en
-------

The functional constraints hold scan_en at 0 and the shift constraints at 1
by case analysis, and the shift views add a false path from it, so no mode
times the scan enable tree. Timing it in functional mode, as the notes had
said, was not tried: on the L the tree reaches its last clock gate test
enable 718 ps after the port registers' edge at SS (below), against the
376 ps left after the 30% scan budget on cfg_clk within one core cycle.
scan_en stays untimed, and the integration notes (Scan) give the window that
the chip must give it.

``make scan-enable-window`` (commits 0a1ce86 and 03a09dc) reads the final
database with a sign-off run's parasitics, one corner a session, takes the
shift constraints, frees scan_en and sets its input delay to 0 from the
mean register arrival of either clock. It walks the scan enable tree from
the port through its buffers, and stops unless every register and clock
gate on it ends a timed path. The first version added the 0 ps delay beside
the constraints' 3 ns budget and read 3,654.8 ps on dse_rect instead of
654.8 ps; commit 03a09dc replaces the budget.

======== ====== =========== ========== =========================================
Product  Corner Settle (ps) Hold (ps)  Latest load
======== ====== =========== ========== =========================================
L        SS     718.0       +116.5     u_datapath.u_ingress.u_gate_pins.u_cell
L        FF     455.4       +71.1      the same
dse_rect SS     654.8       +131.3     u_datapath.u_line_buffer.u_gate_output.u_cell
dse_rect FF     400.7       +82.9      the same
======== ====== =========== ========== =========================================

Each session reached 13,853 registers and 615 clock gates. ``make
test-scan-enable-window-bad`` fails it on constraints that hold one leaf
buffer of the tree ("37 of 14468 loads untimed in setup" on dse_rect) and
on missing parasitics.

Layout
------

The mended RTL adds two flops (toggle_valid on cfg_clk, line_step on clk) and
a few gates. Laid out with release 2.3's flow, the netlist missed setup at
833 ps:

=================================================== ================================ ========================
Run                                                 L, setup at SS                   dse_rect, setup at SS
=================================================== ================================ ========================
netlist of ac30e12, release 2.3's flow, sign-off    -38.9 ps, 125 endpoints missed   -12.7 ps, 70 missed
late tree branches (996f299), flow after routing    -11.7 ps                         -6.7 ps
routed late buffers (996f299), sign-off             met; port register skew 58.1 ps  +9.8 ps
both within the skew bar (d2a96b5), sign-off        +6.3 ps; skew 36.9 ps            +9.8 ps; skew 37.5 ps
=================================================== ================================ ========================

The first sign-off runs missed by 2.388 ns in all on the L (of 29,061
endpoints) and 0.184 ns on dse_rect.

Every miss ran from snp_addr through the window compare (about 400 ps of
SLVT logic after the port buffer) to a stale flag or cmd_valid. The L's worst
path at sign-off, in ns (timing/func/SS/setup.rpt)::

    0.6498 ^ snp_addr[0] (in)
    0.6651 ^ input5312/Y (BUFx6f_ASAP7_75t_SL)
    0.7957 v _054376_/Y (AO222x2_ASAP7_75t_SL)
    0.9348 ^ rebuffer3612/Y (INVx8_ASAP7_75t_SL)
    1.0549 v u_control.u_sequencer.cmd_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)
    1.0159   data required time
   -0.0389   slack (VIOLATED)

The sign-off report of the run with routed late buffers (996f299) was not
kept beyond its verdict lines; its setup check passed.

The snoop budget counts from the mean register arrival, and the tree clocked
these registers near it (cmd_valid 224 ps with the early derate against a
271 ps reference), while the paths that they launch had 100 to 200 ps to
spare on the stale flags and about 40 ps on cmd_valid. Faster logic was not
at hand: the path is SLVT throughout, and the routed repair gained nothing
with pin swapping, gate cloning, buffer removal, remapping or a larger area
allowance (five trials on the routed L, each ending at -1.4 ps or worse).

The tree stage now clocks these registers late (commit 996f299): after the
tree, every register within 20 ps of a miss on a path from snp_valid or
snp_addr gets one BUFx4f of its own on its leaf net, or two where its
launched paths have more than twice 25 ps, and the stage stops if one lands
past the port register skew bar (41.65 ps at 833 ps). On the L 129 registers
on 13 leaf nets, the latest 33.6 ps after the mean, took the flow from
-61.6 to -27.8 ps after the tree and from -37.7 to -11.7 ps after routing;
on dse_rect 129 on 20 nets, 35.4 ps, to -6.7 ps after routing.

The routed repair then gave each snoop register that still missed a buffer
on its clock pin. Sign-off of that L passed setup but failed the clock
check::

    fail port_skew/func/SS/clk: 0.058143 ns (at most 0.04165), u_control.u_sequencer.stale[93]$_SDFF_PP0_/CLK at 0.3072, mean 0.249; 6 of 2972 port registers over

Six stale flags already 36 ps late took a routed buffer as well. The flow
reads the arrivals exactly as sign-off's clock check does (36.8 ps for the
same register in both), so commit d2a96b5 counts them: the routed repair
gives a register only as many buffers as keep it 5 ps inside the bar, and
where none fits it weakens the late buffer of the register's leaf group to
the weakest of BUFx2 and BUFx3 that keeps every register behind it 1.5 ps
inside the bar and their launched paths 10 ps. On the L two late buffers
took BUFx3 and cmd_valid one buffer; before the setup repair the flow read
-1.6 ps, after it +3.1 ps. Sign-off read +6.3 ps, with the latest port
register 36.9 ps after the mean. dse_rect kept its layout (one buffer on
cmd_valid).

============================ ================ ================ ================
Final layout                 L at 833 ps      L at 941 ps      dse_rect
============================ ================ ================ ================
Setup, func SS / TT / FF     +6.3 / +118.8 /  +65.3 / +177.8 / +9.8 / +124.3 /
                             +177.4 ps        +236.4 ps        +187.6 ps
Hold, func SS / TT / FF      +10.5 / +7.6 /   the same         +7.0 / +6.4 /
                             +1.5 ps                           +2.5 ps
Shift setup at SS            +6,400.3 ps      +6,400.3 ps      +6,367.2 ps
Port register skew, clk SS   36.9 ps          36.9 ps          37.5 ps
Mean clk arrival SS/TT/FF    249.0 / 186.9 /  the same         228.7 / 168.4 /
                             152.5 ps                          134.9 ps
IR drop VDD / VSS            0.65% / 0.57%    0.58% / 0.51%    0.48% / 0.47%
Power at TT                  75.10 mW         66.65 mW         75.12 mW
Hold buffers (own)           1,279            the same         2,387
SLVT share (own)             6.1%             the same         10.0%
Instances, spares left out   56,331           the same         56,697
Cell area, spares left out   9,683.1 um2      the same         9,760.8 um2
============================ ================ ================ ================

dse_rect's hold buffers miss the 2,000 of the target. In its tree stage the
early branch of the read-return registers found no buffer within its limit:
from clknet_0_clk a BUFx2 would have led the mean by 36.0 ps with the
earliest register 39.9 ps ahead, past the 36.65 ps limit, so the gate took
the next tree level and leads by 4.3 ps. Its read-return inputs then took
1,172 hold buffers (574 in release 2.1) and its macro inputs 1,024 (574). No
further layout of dse_rect was run in this release.

Record runs
-----------

``make signoff SIGNOFF_FLAGS=--record`` in clean checkouts of commit d2a96b5
with an empty build/ and HOME: ``PRODUCTS=dse`` (48 minutes) and
``PRODUCTS=dse_rect`` (43 minutes), partly side by side. Every step and own
check passed::

    SIGNOFF PASS dse_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS dse_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Scan shift 32 of 32 in each, four-state check 12 of 12, final-netlist
equivalence 2,551 of 2,551 compare points, the floorplan check of each final
layout, every view read back and held to plain SDC, and each view
correlation with its sign-off run within 0.05 ps (the L at 833 ps and
941 ps, dse_rect at 833 ps). The sign-off RTL check proved 13,717 of 13,853
registers' next states on the L and 13,712 on dse_rect and ran 64 random
runs of 20,000 cycles for the rest, with no difference. Mutants: 30 of 30,
control 20 of 20, in every run; coverage 99.6% of lines and 99.5% of
branches.

Final DEF SHA-256, equal in the record checkouts and the working builds:

* the L: fc54631af8614bd466f803c8b0d55da6c63b5f7a163ff86d9515965c443b6bae
* dse_rect: 38887bf8b52e18678507136437b998cf02de29e97a8cc77be51b9e4dc7322e78

Mutant draws
------------

Each draw is ``signoff run signoff/dse_1200.toml --only
design,bench,mutants`` with ``--seed 2`` and ``--seed 3`` on commit
a919fbe, whose RTL and bench are release 2.4's, in the working build
(build/signoff/mut_s2 and mut_s3, mutants/mutants.csv); the default draw
is part of every record and release run:

=========== ================ ==================== ================================= ========
Draw        All modules      Control logic        Replaced                          Verdict
=========== ================ ==================== ================================= ========
seed 2      30 of 30 caught  19 of 20, 1 survives 1 proved equivalent               PASS
seed 3      30 of 30 caught  18 of 20, 2 survive  2 set aside                       PASS
=========== ================ ==================== ================================= ========

The check took 275 and 270 s. The draws and their survivors are those of
release 2.3 (runs/release_2.3.rst, Mutant draws): seed 2 leaves
``u_datapath.g_lane[2].u_decode.stage2_valid`` stuck at 1, seed 3
``g_lane[1]``'s stage2_valid stuck at 1 and its stage3_valid reset to 1.
Each is a planted fault of the faults check, killed by the decode lane's
own bench.

Release runs
------------

Release 2.4 is commit 773bcbd. ``make signoff`` ran in two clean checkouts
of that commit with an empty build/ and HOME, side by side on a freshly set
up machine: ``make signoff PRODUCTS=dse`` (116 minutes) and ``make signoff
PRODUCTS=dse_rect`` (77 minutes, started eight minutes later). Both ended
with status 0::

    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels

runs/signoff_2.4.txt holds the check lines of the three runs. The faults
check passed 7 of 7 in each, and the record check found each run's main
figures within 2% of those that the record runs left in runs/signoff.csv. Each final DEF
came out byte for byte as in the record runs (the SHA-256 sums above), and
every figure of the tables above came out the same: setup at SS +6.3 ps
on the L at 833 ps, +65.3 ps at 941 ps and +9.8 ps on dse_rect, hold at FF
+1.5 and +2.5 ps. Of the own checks: scan shift 32 of 32 in each, the
four-state check 12 of 12, the floorplan check of each final layout, every
view read back and held to plain SDC, the 12 figures of each view
correlation within 0.05 ps of its sign-off run, the scan enable window as
in its table above, and the final-netlist equivalence 2,551 of 2,551
compare points on each product.

Not run
-------

* Mutant draws under seeds other than the default, 2 and 3.
* A further layout of dse_rect for its hold buffer count.
* The make targets of release 1.2's metal change, which run at commit
  c319f29.
* ``make view-diff`` of the L's abstract against release 1.2's; the pin
  groups' counts, edges, ranges and layers were read from both products'
  LEF and equal the integration notes' tables.
