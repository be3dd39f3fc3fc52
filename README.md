# Otterburn-DSE

Otterburn-DSE is the device-sparing engine of one DDR5 channel of a server
memory controller. When firmware retires a device, the engine reads every line
of the rank, decodes each of the line's eight RS(20,16) codewords with the
failed device as an erasure plus at most one further symbol error, re-encodes
the line with the failed symbol steered to the spare device, and writes it back
while live traffic continues. Lines it cannot correct are written poisoned and
logged.

The block is one flat level, `dse`, on ASAP7, with four decode lanes, a line
buffer of ten `fakeram_256x64` macros in the two arms of an L-shaped outline,
and an AXI4-Lite port on the core clock divided by two. It comes in two speed
grades: 1.2 GHz (833 ps) and 1.0625 GHz (941 ps). Release 2.0 is the current
release: one full-layer layout of the 1.2 RTL, built to the 1.2 GHz grade and
signed off at both grades, in release 1.2's outline and with its pins.

![Routed dse, signal wires on M2 to M7](runs/layout/dse.png)

## Targets and results

The 2.0 columns are from the runs `signoff run signoff/dse_1200.toml
--record` and `signoff run signoff/dse.toml --record` that `make signoff
SIGNOFF_FLAGS=--record` made from a clean checkout of commit 99171ee with an
empty build/ and HOME (`SIGNOFF PASS dse_1200: 29 passed` and `SIGNOFF PASS dse: 29 passed`, each with frozen, antenna, rebuilt, levels and record not applicable), recorded in `runs/signoff.csv`, and the
release runs (section Release 2.0 below). The 1.2 column is release 1.2
(commit c319f29, runs/release_1.2.rst), whose figures are release 1.1's
layout at 1.0625 GHz. Rows marked *own* come from the project's own checks on
the same layout, and *bench* rows from the testbench's FIGURE lines in the
same runs.

| Target | Limit, 1.2 GHz / 1.0625 GHz | 1.2 at 941 ps | 2.0 at 833 ps | 2.0 at 941 ps |
|---|---|---|---|---|
| Core clock at SS, setup with OCV and 28 ps uncertainty | 833 / 941 ps, slack >= 0 | +46.7 ps (func), +6.42 ns (shift) | +21.6 ps (func), +6.45 ns (shift) | +80.6 ps (func), +6.45 ns (shift) |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +2.2 ps at FF, +10.8 ps at SS | +1.2 ps at FF, +9.8 ps at SS | +1.2 ps at FF, +9.8 ps at SS |
| AXI4-Lite clock, divided and synchronous | 1666 / 1882 ps | met | met | met |
| Port budgets: rr_, wd_, cmd_/snp_/rst_n, cfg_ | 292, 332, 376, 832 ps / 330, 375, 425, 940 ps | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF |
| Port register skew, clk at SS | 41.65 / 47.05 ps | 38.3 ps | 28.8 ps | 28.8 ps |
| Static IR drop a rail, the macro's own power, bump footprints on M9 | 2% | 0.59% VDD, 0.54% VSS | 0.61% VDD, 0.60% VSS | 0.54% VDD, 0.53% VSS |
| Power on the workload at TT (estimate) | beside 1.2's; 73.4 mW is 1.2 scaled to 1.2 GHz | 65.3 mW, 123 pJ a line | 74.0 mW, 123 pJ a line | 65.7 mW, 124 pJ a line |
| Cell area, spares left out | beside 1.2's | 9,615.4 um2 | 9,675.7 um2 | the same layout |
| Instances as placed, spares left out | about 50,000 | 55,705 (48,821 logic cells) | 56,043 (48,875 logic cells) | the same layout |
| Spare cells | about 1%, in clusters with their ties | 567 in 63 clusters, 63 ties; 1 used | 567 in 63 clusters, 63 ties; none used | the same layout |
| Hold buffers, all stages (*own*) | at most 2,000 | 1,262 | 1,530 | the same layout |
| SLVT share of instances (*own*) | 25% | 5.4% | 9.5% | the same layout |
| Outline: L, 2:1 bounding box | die area <= 43,148 um2 | 293.76 x 146.88 um, 43,147 um2 | the same; LEF outline and pins equal to 1.2's (*own*) | the same layout |
| Signal layers M1 to M7, supply M8 and M9 | | 0 nets above M7 | 0 nets above M7 | the same layout |
| Latency, read return to write data, no contention | 14 cycles | 10 cycles (*bench*) | 10 cycles (*bench*) | 10 cycles (*bench*) |
| Throughput, cycles per line | 2.0 | 2.0 (*bench*) | 2.0 (*bench*) | 2.0 (*bench*) |
| Lines held with the write port stalled | 128 | 128 (*bench*) | 128 (*bench*) | 128 (*bench*) |
| Scan: 16 chains, one clock each (*own*) | all shift | 16 of 16 | 16 of 16 | the same layout |
| No control output unknown after reset (*own*) | | pass | pass | pass |
| Final netlist proved against the RTL (*own*) | | 2,551 of 2,551 compare points | 2,551 of 2,551 | the same netlist |
| Coverage, lines and branches | 90% | 99.6% and 99.5% | 99.6% and 99.5% | 99.6% and 99.5% |
| Mutants caught | 85%, control 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Router markers, DRC | 0 | 0 and 0 (macros are LEF outlines) | 0 and 0 (macros are LEF outlines) | the same layout |

Energy a line is the power times two cycles, since the block takes a line
every two cycles on the workload. Release 1.0's power row (5% below its
69.4 mW) belongs to the 941 ps part of release 1.1 and is not applied to the
grade's column.

## Release 2.0

Release 2.0 is commit 31443dc, which brings the record runs above into
`runs/signoff.csv` and changes no input of the layout. The release runs in
the record runs' checkout at that commit, `signoff run signoff/dse_1200.toml
--release` (34 minutes) and then `signoff run signoff/dse.toml --release`
(32 minutes), ended:

    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing pending and the record compared, 20 of 20 items each
(runs/release_2.0.rst, Release runs). `make signoff` builds the
layout from the RTL, writes the views and the picture, signs the layout off
with `signoff/dse_1200.toml` and then `signoff/dse.toml`, each into
`build/signoff/NAME`, and runs the project's checks on the final layout.

* **No RTL change.** The 1.2 RTL at 833 ps first placed 76.4 ps short, on
  the snoop port and the decode lanes' syndrome sums, because the synthesis
  estimate left out the constraints' 5% late derate. With it counted, only
  the snoop port missed at placement (by 23.2 ps), and the tree's repair
  closed it. The split snoop compare was built, checked by an assertion and
  two planted faults, measured worse (-42.2 ps placed, +14.8 ps routed
  against +20.6 ps), and not kept. The stage at edge 6 met with 70.7 ps
  from the start. runs/speed_1200.rst has the measurement.
* **The ten edges stand.** No stage was added or moved: the locked bench
  passes unchanged at 833 ps on the RTL and the final netlist, with a
  latency of 10 cycles, 2.0 cycles a line and 128 lines held.
* **Clock tree.** The early read-return branch takes its lead and limit
  from the port register skew bar, 5% of the period (39.65 and 36.65 ps on
  the estimated tree at 833 ps, against 45 and 42 ps at 941 ps). Port
  register skew at SS is 28.8 ps against the bar of 41.65 ps. The
  read-return inputs took 965 hold buffers, 1,530 in all against 1,262 in
  release 1.1.
* **Hold.** The routed repair pads hold to 2 ps at FF and SS, since the
  flow's hold read within 0.9 ps above sign-off's on release 1.0
  (runs/hold_repair.rst). Here the flow's final stage read +2.3 ps at FF
  and sign-off +1.2 ps, on a read-return input.
* **Power.** 74.0 mW at TT on the workload at 1.2 GHz, 123 pJ a line, beside
  release 1.2's 65.3 mW at 1.0625 GHz (123 pJ a line). Release 1.2's
  switching scaled to 1.2 GHz gives 73.4 mW; the 0.6 mW above it are in the
  flops (larger and SLVT flops for the shorter cycle), the data-path logic
  (SLVT share 9.5% against 5.4%) and the hold buffers (runs/release_2.0.rst,
  Power).
* **Outline and pins.** `make view-diff` finds the abstract's outline and
  all 1,591 pins (order, direction, use, layers and shapes, the M9 supply
  pins among them) equal to release 1.2's; only the obstructions differ.

Older releases stay buildable from their commits: release 1.2 is `git
checkout c319f29` and `make signoff` (release 1.1's layout with the metal
change and its frozen check); release 1.1 is `git checkout 56472f9` and
`make signoff`; release 1.0 is `git checkout 7a1d95c` and `make signoff`.
runs/release_1.2.rst, runs/release_1.1.rst and runs/release_1.0.rst hold
their records. The make targets of release 1.2's metal change (`make
start-1.1`, `eco-*`) are still in mk/eco.mk but were not run at this
release; rebuild release 1.2 from its commit.

Closed:

* Specification, review tables (two reviews and the 1.2 GHz grade's), the
  reference model, the two protocol models (`make model`), RTL and
  testbench at full size with four lanes.
* The 1.2 GHz grade: measurement, constraints, layout, sign-off at both
  grades in func and shift, views, integration notes (doc/integration.rst,
  The 1.2 GHz grade).
* Release 1.2's function in metal, and its record (runs/release_1.2.rst).
* The project's own checks: scan shift through all 16 chains, the
  four-state reset check, the floorplan check on the placed and the final
  layouts (outline, utilization, SLVT share, pins, macros, chains, layers),
  the read-back of every hand-off view in both modes, the final netlist's
  equivalence proof, the power breakdown, the abstract against release
  1.2's, each seen to fail on its bad input (`make checks-bad`, `make
  test-floorplan-bad`, `make test-views-bad`, `make test-power-bad`, `make
  test-view-diff-bad`, runs/equivalence_final.rst). Port register skew is
  the sign-off command's own check, so no script of the project measures
  it.

Open and known weaknesses:

* The kit has no layout of `fakeram_256x64`, so DRC and LVS take the macros
  as their LEF outlines. Timing through the macros rests on a typical-only
  view derated by 10%, and power and IR drop on its Liberty view's figure
  (about 3.4 mW a macro at 1.2 GHz). These figures are estimates.
* Hold at FF has 1.2 ps of margin at sign-off, on a read-return input.
* The sign-off RTL check leaves 128 of 43,072 compare points, re-encoder
  check bits among them, to random cycles (133 on release 1.2;
  runs/equivalence_points.rst gives the cause). The equivalence tool proves
  the same netlist in full.
* 7,284 inverters sit on a flop's QN (3.0 mW at 1.2 GHz); release 1.1's
  attempts to take them out were not kept (runs/recovery_1.1.rst).
* The read-return inputs take 965 hold buffers, because the early branch
  may lead the mean by less at 833 ps.
* The timing views are stricter than the block on some configuration and
  snoop ports (19 ports by up to 10.6 ps at SS and 16 by up to 6.6 ps at
  FF on release 2.0), where the layout tool that writes them adds a delay
  for two inputs of one cell on one net, which the sign-off timer does not (doc/integration.rst, Timing views against the block).
* Mutant draws with seeds 2 and 3, beside the sign-off default, left two
  survivors on release 1.1 (a stage valid of decode lane 1 or 2 stuck at 1),
  reasoned from the RTL not to be observable, not proved; they were not
  drawn again at this release.
* Two lanes were estimated, not built (runs/synthesis_lanes.rst).

## Using it

You need the installed `signoff` command, which is the project's sign-off,
and Verilator, Yosys, OpenROAD, KLayout with `$PYTHON_EXE`, Python 3.11, Tcl,
make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
team's synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst). The
protocol models need rumur (Debian package).

The test command, which CI runs, is `make test`. It runs

    signoff run signoff/dse_1200.toml --only lock,design,bench,mutants,coverage

which runs the locked bench at 833 ps; `make signoff` runs it at both grades.

The other targets:

| Target | What it does |
|---|---|
| `make model-test` | reference model against its vectors |
| `make model` | the two protocol models (outside CI) |
| `make ci-flow` | synthesis, floorplan, placement and the floorplan check |
| `make path-classes`, `make path-classes-final` | setup slack by path class: of the placed layout, and of the final layout with a sign-off run's parasitics (`CLASS_SIGNOFF_DIR`) |
| `make equivalence`, `make equivalence-final` | placed and final netlists against the RTL |
| `make early` | early sign-off of the placed DEF at 1.2 GHz |
| `make ir` | static drop on the placed grid |
| `make layout` | clock tree, routing, routed ECO, final database and GDS, with the 1.2 GHz grade's constraints |
| `make views` | hand-off views of the layout |
| `make view-diff`, `make test-view-diff-bad` | the abstract against release 1.2's (`VIEWS_BEFORE`): outline and pins must be equal; the comparison on bad abstracts |
| `make start-1.1`, `make eco-*` | release 1.2's metal change on release 1.1's layout (kept from release 1.2, not run at release 2.0; rebuild release 1.2 from commit c319f29) |
| `make check-views` | reads every view back; `make test-views-bad` shows it failing on bad views |
| `make liberty-ports` | the timing views against the block's own port timing |
| `make hold-groups`, `make hold-correlation` | hold buffers by endpoint group; flow against sign-off hold slack |
| `make power-breakdown` | power and area of the final layout by cell group (`POWER_SIGNOFF_DIR`); `make test-power-bad` shows it failing on altered power files |
| `make scan-shift` | shift simulation through every scan chain |
| `make xcheck` | four-state check of the control outputs after reset |
| `make checks-bad` | the project's checks on bad inputs, each of which must fail |
| `make signoff` | release 2.0 from a clean checkout: synthesis, layout, GDS, views and picture, then the sign-off command with signoff/dse_1200.toml and signoff/dse.toml, each into build/signoff/NAME, and the project's checks, the final netlist's equivalence proof among them (outside CI); `SIGNOFF_FLAGS=--release` or `--record` is passed on, one at a time |

### Hand-off views

`make views` writes the views of release 2.0 into `build/dse/views`, from
the final database, with the 1.2 GHz grade's constraints. Sizes are from the
record run's checkout of commit 99171ee; the LEF comparison from `make
view-diff` on the working build of commit 99171ee, whose final DEF is the
record's (SHA-256 43e6358460290bd9...):

| View | File | Size (bytes) | Against release 1.2 |
|---|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 120,639,780 | a new layout |
| Abstract: pins, obstructions cut to the L, supply pins on M9 | `dse.lef` | 1,584,414 | outline and 1,591 pins equal; obstructions differ |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4,224,929, 4,229,583, 4,183,731 | new, at 833 ps |
| Netlist with the scan ports and spares, without fill and taps | `dse.v` | 8,355,388 | a new netlist |
| Parasitics of the routed layout | `dse.spef` | 118,519,196 | new |
| Constraints of the func (833 ps) and shift modes | `dse_func.sdc`, `dse_shift.sdc` | 711,965 and 2,001,428 | new |

The timing views hold arcs, not periods, and serve both parts. The
functional constraints view is written at 833 ps; a chip that runs the block
at 1.0625 GHz times its netlist and SPEF with constraints/dse_func.sdc
instead. How each is made, what it was checked against and what it
leaves out is in doc/integration.rst (Hand-off views).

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
| `signoff/` | sign-off configuration, locked limits, bump feed points |
| `doc/` | plan, interface specification, design review, protocol models, integration notes, rebank note |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `tools/` | everything that names the team's tools |
| `eco/` | release 1.2's metal change and its RTL and bench patch on release 1.1 (kept as history) |
| `tests/` | unit benches, vectors, bad inputs and planted faults |
