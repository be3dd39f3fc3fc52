# Otterburn-DSE

Otterburn-DSE is the device-sparing engine of one DDR5 channel of a server
memory controller. When firmware retires a device, the engine reads every line
of the rank, decodes each of the line's eight RS(20,16) codewords with the
failed device as an erasure plus at most one further symbol error, re-encodes
the line with the failed symbol steered to the spare device, and writes it back
while live traffic continues. Lines it cannot correct are written poisoned and
logged.

The block is one flat level, `dse`, on ASAP7, with four decode lanes, a line
buffer of ten `fakeram_256x64` macros and an AXI4-Lite port on the core clock
divided by two. One RTL makes two products, each a full-layer layout of its
own built to the 1.2 GHz grade's constraints:

* **`dse`, the L**, in the L-shaped outline of release 2.0, whose notch belongs
  to the channel scheduler, signed off at both speed grades, 1.2 GHz
  (833 ps, signoff/dse_1200.toml) and 1.0625 GHz (941 ps, signoff/dse.toml).
* **`dse_rect`, the rectangular derivative**, added in release 2.1, a
  254.448 x 127.17 um rectangle of the L's area for a tile whose scheduler
  abuts the engine's right edge, signed off at 1.2 GHz
  (signoff/dse_rect.toml).

Release 2.5 is the current release. It adds a test of the write data that
leaves the line buffer after a core reset, and the planted fault that the
test must fail, and changes no RTL, constraint, flow or limit: both
products are release 2.4's layouts, built again from a clean checkout and
signed off at every grade. Release 2.4 mended two faults of the RTL, a
CONTROL or IRQ_STATUS write lost on the first edge of a configuration reset
and a line counted apart from its codewords, left random data on the macro
model's output after an idle edge, stated that scan_en is timed in no
mode, with the window that the chip must give it, and laid both products
out again.

![Routed dse, the L, signal wires on M2 to M7](runs/layout/dse.png)

![Routed dse_rect, signal wires on M2 to M7](runs/layout/dse_rect.png)

## Targets and results

The columns are from release 2.4's record runs, made from two clean checkouts
of commit d2a96b5 with an empty build/ and HOME: `make signoff PRODUCTS=dse
SIGNOFF_FLAGS=--record` ran `signoff run signoff/dse_1200.toml --record` and
`signoff run signoff/dse.toml --record` on the L it built (`SIGNOFF PASS
dse_1200: 29 passed`, `SIGNOFF PASS dse: 29 passed`), and `make signoff
PRODUCTS=dse_rect SIGNOFF_FLAGS=--record` ran `signoff run
signoff/dse_rect.toml --record` on the derivative (`SIGNOFF PASS dse_rect: 29
passed`), each with frozen, antenna, rebuilt, levels and record not
applicable, recorded in `runs/signoff.csv`. Rows marked *own* come from the
project's own checks in the same checkouts (`make signoff` runs them, and
`make hold-groups` ran after it), and *bench* rows from the testbench's
FIGURE lines in the same runs. The release runs at the release commit gave
the same figures (Release 2.4 below). Release 2.5's release runs at
commit 00aca16 rebuilt the same final DEFs and gave the same sign-off
figures of setup, hold, port register skew, IR drop and power (Release 2.5
below); `make hold-groups` was not run on them.

| Target | Limit, 1.2 GHz / 1.0625 GHz | L at 833 ps | L at 941 ps | dse_rect at 833 ps |
|---|---|---|---|---|
| Core clock at SS, setup with OCV and 28 ps uncertainty | 833 / 941 ps, slack >= 0 | +6.3 ps (func), +6.40 ns (shift) | +65.3 ps (func), +6.40 ns (shift) | +9.8 ps (func), +6.37 ns (shift) |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +1.5 ps at FF, +10.5 ps at SS | +1.5 ps at FF, +10.5 ps at SS | +2.5 ps at FF, +7.0 ps at SS |
| AXI4-Lite clock, divided and synchronous | 1666 / 1882 ps | met | met | met |
| Port budgets: rr_, wd_, cmd_/snp_/rst_n, cfg_ | 292, 332, 376, 832 ps / 330, 375, 425, 940 ps | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF |
| Port register skew, clk at SS | 41.65 / 47.05 ps | 36.9 ps | 36.9 ps | 37.5 ps |
| Static IR drop a rail, the macro's own power, bump footprints on M9 | 2% | 0.65% VDD, 0.57% VSS | 0.58% VDD, 0.51% VSS | 0.48% VDD, 0.47% VSS |
| Power on the workload at TT (estimate) | beside release 2.0's | 75.1 mW, 125.1 pJ a line (release 2.0: 74.0 mW, 123.3 pJ) | 66.7 mW, 125.4 pJ a line (65.7 mW, 123.6 pJ) | 75.1 mW, 125.2 pJ a line (release 2.1: 73.5 mW, 122.4 pJ) |
| Cell area, spares left out | beside release 2.0's | 9,683.1 um2 (release 2.0: 9,675.7 um2) | the same layout | 9,760.8 um2 (release 2.1: 9,670.1 um2) |
| Instances as placed, spares left out | about 50,000 | 56,331 (49,124 logic cells) | the same layout | 56,697 (49,124 logic cells) |
| Spare cells | about 1%, in clusters with their ties | 567 in 63 clusters, 63 ties; none used | the same layout | 531 in 59 clusters, 59 ties; none used |
| Hold buffers, all stages (*own*) | at most 2,000 | 1,279 | the same layout | **2,387, missed** (Closed and open) |
| SLVT share of instances (*own*) | 25% | 6.1% | the same layout | 10.0% |
| Outline | L: die area <= 43,148 um2; rectangle: <= 32,360 um2 | L, 293.76 x 146.88 um box, 43,147 um2 | the same layout | rectangle, 254.448 x 127.17 um, 32,358 um2 |
| Pins by edge, layer and device order (*own*) | | as the floorplan check requires; each group's count, edge, range and layers equal release 2.0's | the same layout | equal to the L's; cmd_ and snp_ on the right edge |
| Signal layers M1 to M7, supply M8 and M9 (*own*) | | 0 signal shapes above M7 | the same layout | 0 signal shapes above M7 |
| Latency, read return to write data, no contention | 14 cycles | 10 cycles (*bench*) | 10 cycles (*bench*) | 10 cycles (*bench*) |
| Throughput, cycles per line | 2.0 | 2.0 (*bench*) | 2.0 (*bench*) | 2.0 (*bench*) |
| Lines held with the write port stalled | 128 | 128 (*bench*) | 128 (*bench*) | 128 (*bench*) |
| Scan: 16 chains, one clock each (*own*) | all shift | 16 of 16 | the same layout | 16 of 16 |
| No control output unknown after reset (*own*) | | pass | pass | pass |
| Final netlist proved against the RTL (*own*) | | 2,551 of 2,551 compare points | the same netlist | 2,551 of 2,551 |
| Coverage, lines and branches | 90% | 99.6% and 99.5% | 99.6% and 99.5% | 99.6% and 99.5% |
| Mutants caught | 85%, control 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Router markers, DRC | 0 | 0 and 0 (macros are LEF outlines) | the same layout | 0 and 0 (macros are LEF outlines) |

Energy a line is the power times two cycles, since the block takes a line
every two cycles on the workload. Cell area and instances leave out the
spare cells and their ties (72.6 um2 on the L, 68.0 um2 on the derivative,
from the final stage of each layout), which the sign-off figures count.

## Release 2.5

Release 2.5 is commit 00aca16, which changes tests/directed_tb.sv,
tests/run_directed.sh and the planted faults; the commits after it change
documents only. The release runs, `make signoff PRODUCTS=dse` and `make
signoff PRODUCTS=dse_rect` in two clean checkouts of commit 00aca16 with an
empty build/ and HOME, one after the other, ended `SIGNOFF PASS dse_1200: 30
passed`, `SIGNOFF PASS dse: 30 passed` and `SIGNOFF PASS dse_rect: 30
passed` (frozen, antenna, rebuilt and levels not applicable), with the
faults check 8 of 8 in each, every own check passed, the final DEFs of
release 2.4 byte for byte, and release 2.4's sign-off figures of setup,
hold, port register skew, IR drop and power (runs/release_2.5.rst, Release runs; check lines in runs/signoff_2.5.txt).

* **The line buffer across a core reset.** tests/directed_tb.sv now
  compares every write-data beat with the reference codec's rebuild of its
  line, and checks that every write command finds both beats of its tag
  transferred since the last flush. Its new test `core_reset_buffer` stalls
  the write port over copies of 64 lines, so that 127 beats wait in the
  line buffer and its read pointer moves away from entry 0, then copies
  with the port stalled after a core reset of the idle engine and after a
  core reset with 127 beats waiting. It passes on this RTL (17 checks, 384
  beats and 192 write commands compared). With the reset of the buffer's
  read pointer (`queue_head` in dse_line_buffer) removed, which every
  other test passes, it fails: "FAIL write-data beat with tag 0x100 (line
  0x3000, beat 0) differs from the rebuilt beat" and "FAIL copy still busy
  after 200 STATUS reads". That mutation is the planted fault
  queue_head_no_reset of every sign-off configuration
  (runs/release_2.5.rst).

## Release 2.4

Release 2.4's code is commit d2a96b5. `make signoff SIGNOFF_FLAGS=--record`
in two clean checkouts of that commit with an empty build/ and HOME
(`PRODUCTS=dse` 48 minutes, `PRODUCTS=dse_rect` 43 minutes, partly side by
side) built both products, ran every configuration with `--record` and
passed every own check, the scan enable window and both products' view
correlations among them. The release commit, 773bcbd, brings their figures
into `runs/signoff.csv` and the layout pictures into runs/layout/, and
changes no input of either layout; the commits after it change documents
only. The release runs, `make signoff PRODUCTS=dse` and `make signoff
PRODUCTS=dse_rect` in two clean checkouts of commit 773bcbd with an empty
build/ and HOME, ended `SIGNOFF PASS dse_1200: 30 passed`, `SIGNOFF PASS dse:
30 passed` and `SIGNOFF PASS dse_rect: 30 passed` (frozen, antenna, rebuilt
and levels not applicable), with every own check passed, the same final
DEFs and the same figures (runs/release_2.4.rst, Release runs; check lines
in runs/signoff_2.4.txt).

* **A write on the first edge of a configuration reset.** A CONTROL or
  IRQ_STATUS write whose transfer completes on the first cfg_clk edge that
  samples cfg_rst_n low was lost: the configuration reset of the command
  toggles took precedence over the write, and the core masked the toggles
  with its registered copy of cfg_rst_n, which fell on that same edge. The
  toggles are now cleared only on a reset edge that carries no write, and
  the core ignores them while `toggle_valid`, registered from that clear, is
  low, so the write acts once and the reset is never a command.
* **A line counted with its codewords.** LINES_DONE stepped on the edge on
  which BASE_LINE moves and the codeword counters one edge later, so a
  CLEAR_COUNTERS acting between them left a cleared line's eight codewords
  counted. The line is now staged with its codewords and counted with them,
  on the edge after BASE_LINE moves past it.
* **Tests of both.** tests/directed_tb.sv drives the block at its ports:
  LOG_POP, an IRQ_STATUS clear, CLEAR_COUNTERS, START and START with ABORT
  taken on the first edge of a configuration reset, the same one edge
  earlier, a reset with no write, and CLEAR_COUNTERS swept over 13 edges of
  a held write command's transfer. It passes on this RTL (176 checks) and
  fails on release 2.3's (14 checks, among them "FAIL LOG_POP taken on the
  first edge of a configuration reset: LOG_COUNT 6, expected 5" and "FAIL
  counters cleared with BASE_LINE moving (write command on clk edge E+1):
  LINES_DONE 0 with 8 codewords, expected 1 with 8"). `make test` runs it,
  and the old RTL of each fault is a planted fault of every sign-off
  configuration (old_toggle_clear, old_line_step), so every sign-off run
  shows the bench failing on it. The locked bench, coverage and mutants ran
  again in every sign-off run (table above).
* **scan_en timed in no mode.** The functional constraints hold scan_en low
  and the shift constraints high by case analysis, so no check of the block
  or its views times a path from it, although the integration notes said
  it was timed on both clocks. It stays untimed, and doc/integration.rst
  (Scan) now states the window that the chip must give it, from `make
  scan-enable-window` on each final layout: at the block's pin a change must
  come no earlier than an edge of clk or cfg_clk and at least 718.0 ps
  (the L) or 654.8 ps (dse_rect) at SS before the next one. The script
  fails unless every register and clock gate on the scan enable tree ends a
  timed path, and `make test-scan-enable-window-bad` shows it failing. No
  target changed.
* **The macro model.** The locked model of fakeram_256x64 leaves random
  data on rd_out after an edge with ce_in low, where the kit's model leaves
  it unknown, and the macro model test now asserts that the word read
  before is gone after one and two idle edges; the planted fault
  model_holds_output puts the holding model back and the test fails on it.
  Every sign-off simulation ran with the new model.
* **New layouts.** The mended netlist missed setup at 833 ps by 38.9 ps on
  the L and 12.7 ps on dse_rect at sign-off with release 2.3's flow, every
  miss from snp_addr through the window compare to a stale flag or
  cmd_valid, registers that the tree clocked near the mean arrival from
  which the snoop budget counts. The tree stage now gives each register
  within 20 ps of a miss on a snoop path one or two buffers of its own on its
  leaf net, as far as the paths it launches allow, and the routed repair
  clocks later any that still miss, within 5 ps of the port register skew
  bar, or weakens their leaf group's late buffer within 1.5 ps of it. On
  the L's final layout 129 registers are clocked late by the tree stage,
  and the routed repair weakened two late buffers to BUFx3 and gave
  cmd_valid one buffer; on the derivative's, 129 and one on cmd_valid.
  runs/release_2.4.rst gives the paths before and after.

Final DEF SHA-256 from the clean checkouts:

* the L: fc54631af8614bd466f803c8b0d55da6c63b5f7a163ff86d9515965c443b6bae
* dse_rect: 38887bf8b52e18678507136437b998cf02de29e97a8cc77be51b9e4dc7322e78

The release 1.2 metal change (`make start-1.1`, `eco-*`) runs at commit
c319f29 and was not run.

## Earlier releases

| Release | Commit | What it brought | Record |
|---|---|---|---|
| 2.4 | 773bcbd | two RTL mends (a command on a configuration reset's first edge, a line counted with its codewords), the macro model's idle output, scan_en's window, both products laid out again | runs/release_2.4.rst |
| 2.3 | 1840994 | the L's constraints views of the 1.0625 GHz grade in plain SDC, correlated with sign-off at 941 ps; the mutant survivors of seeds 2 and 3 planted as faults | runs/release_2.3.rst |
| 2.2 | 2f23827 | the hand-off constraints of both products re-issued, one file a mode and corner, correlated with sign-off | runs/release_2.2.rst |
| 2.1 | f76344e | the rectangular derivative dse_rect | runs/release_2.1.rst |
| 2.0 | 31443dc | a new layout of the L at the 1.2 GHz grade, signed off at both grades | runs/release_2.0.rst, runs/speed_1200.rst |
| 1.2 | c319f29 | the UNCORRECTABLE interrupt of a line that finds the log full, as a metal change of release 1.1 | runs/release_1.2.rst |

## Closed and open

Closed:

* Specification, review tables (the first review, the 1.2 GHz grade's, the
  rectangular derivative's, the mutant survivors', release 2.4's and the
  line buffer's across a core reset), the
  reference model, the two protocol models (`make model`), RTL and testbench
  at full size with four lanes.
* Both products laid out again with release 2.4's RTL and signed off at
  every grade: the L at 1.2 GHz and 1.0625 GHz, dse_rect at 1.2 GHz, in func
  and shift (runs/release_2.4.rst), and signed off again at release 2.5's
  commit with the same layouts (runs/release_2.5.rst).
* A CONTROL or IRQ_STATUS write on the first edge of a configuration reset
  acts once, and a line is counted with its codewords: tests/directed_tb.sv
  in `make test` passes, fails on release 2.3's RTL, and fails on each old
  RTL planted as a fault in every sign-off run.
* Beats that wait in the line buffer after a core reset leave as written:
  `core_reset_buffer` of tests/directed_tb.sv in `make test` compares
  every write-data beat with its line's rebuilt beat, and fails on the
  planted fault queue_head_no_reset in every sign-off run.
* scan_en: timed in no mode, with the window that the chip must give it
  measured on both final layouts (doc/integration.rst, Scan).
* The macro model leaves random data on its output after an idle edge, as
  the kit's model leaves it unknown, and its test fails on a model that
  holds the output.
* The hand-off constraints by grade, mode and corner in plain SDC,
  correlated with sign-off on both products and at both grades on the L.
* The mutant draws with the sign-off default and seeds 2 and 3, on release
  2.3's RTL and again on release 2.4's: every survivor is killed by the
  decode lane's own bench, shown by the faults check of every sign-off run
  (runs/release_2.3.rst, runs/release_2.4.rst).
* The project's own checks on both products: scan shift through all 16
  chains, the four-state reset check, the floorplan check on the placed and
  the final layouts (outline, utilization over the core, SLVT share, pins by
  edge, macros, chains, layers), the read-back of every hand-off view in both
  modes at every corner and its correlation with sign-off, the scan enable
  window, the final netlist's equivalence proof, the power breakdown, the
  abstract against the earlier one, each seen to fail on its bad input
  (`make checks-bad`, `make test-floorplan-bad` and `make PRODUCT=dse_rect
  test-floorplan-bad`, `make test-views-bad` and `make
  test-view-correlation-bad` with their `PRODUCT=dse_rect` forms, `make
  test-scan-enable-window-bad`, `make test-power-bad`, `make
  test-view-diff-bad`, `make PRODUCT=dse_rect test-view-diff-rect-bad`,
  runs/equivalence_final.rst). Port register skew is the sign-off command's
  own check, so no script of the project measures it.

Open and known weaknesses:

* **dse_rect misses the hold buffer target**: 2,387 against at most 2,000
  (`make PRODUCT=dse_rect hold-groups` in the record checkout), 1,172 of
  them on read-return data inputs and 1,024 on macro inputs, against 1,634
  in release 2.1. The tree stage found no early branch for the read-return
  registers within its limit (the nearest led the mean by 36.0 ps with its
  earliest register 39.9 ps ahead, past the 36.65 ps limit), so they sit
  4.3 ps ahead of the mean instead of about 37 ps, and their inputs take the
  hold buffers. The L has 1,279. The sign-off command does not judge the
  count, and dse_rect passes sign-off; no further layout of it was run.
* The L's setup at 833 ps has 6.3 ps of margin and dse_rect's 9.8 ps, on the
  snoop path to cmd_valid, with the snoop registers clocked up to 36.9 ps
  after the mean against a port register skew bar of 41.65 ps. Any change
  that lengthens the window compare must be laid out with that margin in
  view.
* The kit has no layout of `fakeram_256x64`, so DRC and LVS take the macros
  as their LEF outlines. Timing through the macros rests on a typical-only
  view derated by 10%, and power and IR drop on its Liberty view's figure
  (about 3.5 mW a macro at 1.2 GHz). These figures are estimates.
* Hold at FF has 1.5 ps of margin at sign-off on the L and 2.5 ps on
  dse_rect, the same in their hand-off views.
* The sign-off RTL check leaves compare points to random cycles where its
  proof runs out of time: 136 of the 13,853 registers' next states in each
  of the L's record runs rest on 64 random runs of 20,000 cycles, and 141
  on dse_rect's (runs/equivalence_points.rst). The equivalence tool proves
  each final netlist in full.
* 7,427 inverters sit on a flop's QN on the L (2.91 mW at 1.2 GHz) and
  7,071 on dse_rect (3.58 mW), from `make power-breakdown` in the record
  checkouts; release 1.1's attempts to take them out were not
  kept (runs/recovery_1.1.rst).
* The timing views are stricter than the block on some configuration and
  snoop ports (the L: 38 ports by up to 10.8 ps at SS, the whole snoop
  address among them, and 44 by up to 7.0 ps at FF; dse_rect: 17 ports by up
  to 10.9 ps at SS and 15 by up to 7.8 ps at FF), from `make liberty-ports`
  in the record checkouts. Up to release 2.0 such ports were traced to a
  delay that the layout tool, which writes the views, adds for two inputs of
  one cell on one net and the sign-off timer does not; release 2.4's were
  not traced (doc/integration.rst, Timing views against the block). They are
  looser by at most 0.3 ps.
* The directed tests show each command of a write on the reset's first edge
  acting, but only LOG_POP shows that it acts once: a second CLEAR_COUNTERS,
  IRQ_STATUS clear or START would leave the same state. They do not check
  ABORT alone on that edge, a configuration reset during a running copy,
  byte strobes on CONTROL, or the exact clk edge on which the IRQ_STATUS
  clear acts.
* Of the line buffer's resets, only the read pointer's was removed and
  tried against the tests; the other reset values of the RTL were not each
  tried. The write-data scoreboard runs only in the directed tests, whose
  copies use one data pattern, one failed device and, in
  `core_reset_buffer`, one stall of 200 cycles from each START.
* scan_en is timed in no mode. The window is measured by the project's own
  script, and no view carries it, so your chip's timing must hold it.
* The three mutant survivors of the seed 2 and 3 draws (a decode lane's
  stage valid stuck at 1 or reset to 1) are killed at the lane's ports by
  its own bench, not at the block's. The seed 2 and 3 draws on release
  2.4's RTL left the same survivors (runs/release_2.4.rst, Mutant draws);
  draws under other seeds were not run.
* Two lanes were estimated, not built (runs/synthesis_lanes.rst).
* The make targets of release 1.2's metal change (`make start-1.1`, `eco-*`)
  were not run since release 1.2; they run at commit c319f29, from which
  release 1.2 is rebuilt.

## Using it

You need the installed `signoff` command, which is the project's sign-off,
and Verilator, Yosys, OpenROAD, KLayout with `$PYTHON_EXE`, Python 3.11, Tcl,
make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
team's synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst). The
protocol models need rumur (Debian package).

The test command, which CI runs, is `make test`. It runs the project's own
benches, tests/run_sram_model.sh (the macro model), tests/run_decode_lane.sh
(one decode lane against the vectors) and tests/run_directed.sh (commands at
a configuration reset, counters cleared beside a counted line, and the
write data of beats that wait in the line buffer across a core reset, at
the block's ports), and then

    signoff run signoff/dse_1200.toml --only lock,design,bench,mutants,coverage

which runs the locked bench at 833 ps; `make signoff` runs it at both grades.
Every step runs even when an earlier one fails, and the target fails at the
end if any did.

Every flow and check target takes `PRODUCT=dse` (the L, the default) or
`PRODUCT=dse_rect` (the rectangular derivative): the layout, its views and
its checks then live in `build/PRODUCT`, and the flow reads
`flow/product_dse_rect.tcl` over the common settings for the derivative. Both
products share the synthesized netlist in `build/dse/synth`. To build and
judge one product alone, run `make signoff PRODUCTS=dse` (the L with
signoff/dse_1200.toml and signoff/dse.toml) or `make signoff
PRODUCTS=dse_rect` (the derivative with signoff/dse_rect.toml); `make
PRODUCT=dse_rect layout views` builds the derivative's layout and views
without judging them.

The other targets:

| Target | What it does |
|---|---|
| `make model-test` | reference model against its vectors |
| `make model` | the two protocol models (outside CI) |
| `make ci-flow` | synthesis, floorplan, placement and the floorplan check |
| `make path-classes`, `make path-classes-final` | setup slack by path class: of the placed layout, and of the final layout with a sign-off run's parasitics (`CLASS_SIGNOFF_DIR`) |
| `make equivalence`, `make equivalence-final` | placed and final netlists against the RTL |
| `make early` | early sign-off of the placed DEF at 1.2 GHz |
| `make ir`, `make power-sources`, `make check-power-sources` | static drop on the placed grid; the bump feed points of sign-off (signoff/dse_power.toml, signoff/dse_rect_power.toml) written from it and checked against it |
| `make congestion-picture` | routing congestion map of the placed layout and the step of the bottom pins |
| `make layout` | clock tree, routing, routed ECO, final database and GDS, with the 1.2 GHz grade's constraints |
| `make views` | hand-off views of the layout |
| `make view-diff`, `make test-view-diff-bad` | the abstract against release 1.2's (`VIEWS_BEFORE`): outline and pins must be equal; the comparison on bad abstracts |
| `make PRODUCT=dse_rect view-diff-rect`, `test-view-diff-rect-bad` | the derivative's abstract against the L's (`VIEWS_L`): pin set, direction, use, layer class against the edge, order along every edge and supply pins must hold; the comparison on bad abstracts |
| `make start-1.1`, `make eco-*` | release 1.2's metal change on release 1.1's layout (kept from release 1.2, not run since; they run at commit c319f29, from which release 1.2 is rebuilt) |
| `make check-views` | reads every view back, holds every constraints view to plain SDC, and compares the views' timing with the sign-off run of the same layout (`VIEW_SIGNOFF_DIR`, the product's first configuration by default), and on the L the 1.0625 GHz grade's files with the run of signoff/dse.toml (`VIEW_GRADE_SIGNOFF_DIR_941`); `make test-views-bad` shows it failing on bad views, `make test-view-correlation-bad` its correlation on bad inputs |
| `make liberty-ports` | the timing views against the block's own port timing |
| `make hold-groups`, `make hold-correlation` | hold buffers by endpoint group; flow against sign-off hold slack |
| `make power-breakdown` | power and area of the final layout by cell group (`POWER_SIGNOFF_DIR`); `make test-power-bad` shows it failing on altered power files |
| `make scan-shift` | shift simulation through every scan chain |
| `make xcheck` | four-state check of the control outputs after reset |
| `make scan-enable-window`, `make test-scan-enable-window-bad` | the window in which scan_en may change, from the final layout timed in shift with scan_en free, one corner a session, with a sign-off run's parasitics (`WINDOW_SIGNOFF_DIR`); fails unless every load of the scan enable tree is timed; the window on constraints that hold a leaf buffer and on missing parasitics |
| `make checks-bad` | the project's checks on bad inputs, each of which must fail |
| `make signoff` | release 2.5 from a clean checkout, for each product in `PRODUCTS` (both by default): synthesis, layout, GDS, views and picture, then the sign-off command with each of the product's configurations (the L: signoff/dse_1200.toml and signoff/dse.toml; the derivative: signoff/dse_rect.toml), each into build/signoff/NAME, and the project's checks on its final layout, the final netlist's equivalence proof, the scan enable window and the views' correlation with sign-off, at both grades on the L, among them (outside CI); `SIGNOFF_FLAGS=--release` or `--record` is passed on, one at a time |

### Hand-off views

`make views` writes the L's views into `build/dse/views`, from the final
database, with the 1.2 GHz grade's constraints. Sizes are from release 2.4's
record checkout of commit d2a96b5 (final DEF SHA-256 fc54631af8...):

| View | File | Size (bytes) |
|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 118,572,242 |
| Abstract: 1,591 pins, obstructions cut to the L, supply pins on M9 | `dse.lef` | 1,434,187 |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4,364,040, 4,340,040, 4,390,915 |
| Netlist with the scan ports and spares, without fill and taps | `dse.v` | 8,378,111 |
| Parasitics of the routed layout | `dse.spef` | 115,247,246 |
| Constraints of the func mode at 833 ps and of shift, one file a mode and corner | `dse_func_SS.sdc`, `_TT`, `_FF`; `dse_shift_SS.sdc`, `_TT`, `_FF` | 727,263, 759,313, 730,149; 2,017,397, 2,049,447, 2,020,283 |
| Constraints of the func mode at 941 ps, one file a corner | `dse_941_func_SS.sdc`, `_TT`, `_FF` | 727,263, 759,313, 730,149 |

Every view is new in release 2.4, since the layout is. The pin groups keep
release 2.0's counts, edges, ranges and layers.

The timing views hold arcs, not periods, and serve both grades; a chip
that reads the block as a model takes its port timing from them. The
constraints views go with the netlist and its parasitics, since their port
delays name register clock pins inside the block: one file a grade, mode
and corner, each read only with its corner's libraries. The L's files:

| Grade | Mode | SS | TT | FF |
|---|---|---|---|---|
| 1.2 GHz (833 ps) | func | `dse_func_SS.sdc` | `dse_func_TT.sdc` | `dse_func_FF.sdc` |
| 1.0625 GHz (941 ps) | func | `dse_941_func_SS.sdc` | `dse_941_func_TT.sdc` | `dse_941_func_FF.sdc` |
| both | shift | `dse_shift_SS.sdc` | `dse_shift_TT.sdc` | `dse_shift_FF.sdc` |

Each is plain SDC, with no `source` line, variable or procedure: the
project's constraints/*.sdc are not hand-off files, since they read the
sign-off command's SDC procedures. How each is made, what it was checked against and what it leaves out is in
doc/integration.rst (Hand-off views).

`make PRODUCT=dse_rect views` writes the derivative's views, the same set
without the 941 ps files, into `build/dse_rect/views`, with the 1.2 GHz
grade's constraints. Sizes are from the derivative's record checkout of
commit d2a96b5 (final DEF SHA-256 38887bf8b5...):

| View | File | Size (bytes) |
|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 117,737,422 |
| Abstract: 1,591 pins, obstructions inside the rectangle, supply pins on M9 | `dse.lef` | 1,647,253 |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4,230,487, 4,434,697, 4,193,679 |
| Netlist with the scan ports and spares, without fill and taps | `dse.v` | 8,425,558 |
| Parasitics of the routed layout | `dse.spef` | 114,944,871 |
| Constraints of the func (833 ps) and shift modes, one file a mode and corner | `dse_func_SS.sdc`, `_TT`, `_FF`; `dse_shift_SS.sdc`, `_TT`, `_FF` | 730,149, 705,697, 760,133; 2,020,137, 1,995,685, 2,050,121 |

`make PRODUCT=dse_rect view-diff-rect` against the L's abstract of the same
release: the pin set, direction, use, layer class, order on every edge and
the supply pins hold, and the 80 command and snoop pins sit on the right
edge.

Results go to `build/`, which is not committed. `.ci/run` is the CI script.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the macro's behavioural model |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC for the func mode of each grade and for shift |
| `flow/`, `mk/` | layout, view and record scripts by stage and their make files |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both products (dse_1200, dse, dse_rect), locked limits, bump feed points |
| `doc/` | plan, interface specification, design review, protocol models, integration notes, rebank note |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `tools/` | everything that names the team's tools |
| `eco/` | release 1.2's metal change and its RTL and bench patch on release 1.1 (kept as history) |
| `tests/` | unit benches, vectors, bad inputs and planted faults |
