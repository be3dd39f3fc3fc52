# Otterburn-DSE

Otterburn-DSE is the device-sparing engine of one DDR5 channel of a server
memory controller. When firmware retires a device, the engine reads every line
of the rank, decodes each of the line's eight RS(20,16) codewords with the
failed device as an erasure plus at most one further symbol error, re-encodes
the line with the failed symbol steered to the spare device, and writes it back
while live traffic continues. Lines it cannot correct are written poisoned and
logged.

The block is one flat level, `dse`, on ASAP7 at 1.0625 GHz (941 ps), with an
AXI4-Lite port on the 531 MHz divided clock, four decode lanes and a line
buffer of ten `fakeram_256x64` macros in the two arms of an L-shaped outline.

![Routed dse, signal wires on M2 to M7](runs/layout/dse.png)

## Targets and results

Release 1.1 is the current layout. Its figures are from the run `signoff run
signoff/dse.toml --record` that `make signoff SIGNOFF_FLAGS=--record` made
from a clean checkout of commit a930ddc (SIGNOFF PASS dse: 29 passed),
recorded in `runs/signoff.csv`, and the release run `signoff run
signoff/dse.toml --release` at commit 56472f9 in the same checkout (SIGNOFF
PASS dse: 30 passed; runs/release_1.1.rst). The 1.0 column is release 1.0
(commit 7a1d95c), with power and drop from the run `signoff run
signoff/dse.toml --only power,ir` under the corrected limits
(runs/release_1.0.rst, Power and drop corrected). Rows marked *own* come from
the project's own checks on the same layout, and *bench* rows from the
testbench's FIGURE lines in the same run.

| Target | Limit | 1.0 (corrected) | 1.1 |
|---|---|---|---|
| Core clock at SS, setup with OCV and 28 ps uncertainty | 941 ps, slack >= 0 | +27.1 ps (func), +6.49 ns (shift) | +46.7 ps (func), +6.42 ns (shift) |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +1.8 ps at FF, +3.0 ps at SS | +2.2 ps at FF, +10.8 ps at SS |
| AXI4-Lite clock, divided and synchronous | 1882 ps | met | met |
| Port budgets: rr_ 330, wd_ 375, cmd_/snp_ 425, cfg_ 940 ps | slack >= 0 | met at SS, TT and FF | met at SS, TT and FF |
| Port register skew, clk at SS | 47.1 ps | 21.3 ps | 38.3 ps |
| Static IR drop a rail, the macro's 3 mW, bump footprints on M9 | 2% | 0.62% VDD, 0.53% VSS | 0.59% VDD, 0.54% VSS |
| Power on the workload at TT (estimate) | 5% below 1.0 | 69.4 mW | 65.3 mW (-5.8%) |
| Cell area, spares left out | below 1.0 | 10,172.5 um2 | 9,615.4 um2 |
| Instances as placed, spares left out | about 50,000 | 62,854 (53,181 logic cells) | 55,705 (48,821 logic cells) |
| Spare cells | about 1% | none | 567 in 63 clusters, with 63 ties (72.6 um2) |
| Hold buffers, all stages (*own*) | at most 2,000 | 4,011 | 1,262 |
| SLVT share of instances | 25% | 6.9% (*own*) | 5.4% (*own*) |
| Outline: L, 2:1 bounding box, frozen at RTL freeze | die area <= 43,148 um2 | 293.76 x 146.88 um, 43,147 um2 | the same |
| Signal layers M1 to M7, supply M8 and M9 | | 0 nets above M7 | 0 nets above M7 |
| Latency, read return to write data, no contention | 14 cycles | 10 cycles (*bench*) | 10 cycles (*bench*) |
| Throughput, cycles per line | 2.0 | 2.0 (*bench*) | 2.0 (*bench*) |
| Lines held with the write port stalled | 128 | 128 (*bench*) | 128 (*bench*) |
| Scan: 16 chains, one clock each | all shift | 16 of 16 (*own*) | 16 of 16 (*own*) |
| No control output unknown after reset | | pass (*own*) | pass (*own*) |
| Final netlist proved against the RTL (*own*) | | not run | 2,551 of 2,551 compare points |
| Coverage, lines and branches | 90% | 99.6% and 99.5% | 99.6% and 99.5% |
| Mutants caught | 85%, control 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Router markers, DRC | 0 | 0 and 0 | 0 and 0 (macros are LEF outlines) |

## Release 1.1

Release 1.1 is commit 56472f9. The release run of the sign-off command at that
commit ended in `SIGNOFF PASS dse: 30 passed`, with nothing pending
(runs/release_1.1.rst). It recovers power and area at their causes, adds spare
cells for metal-only changes and fixes two hand-off defects
(runs/recovery_1.1.rst):

* The scan chains are stitched again once the clock tree is built, by clock
  gate branch and leaf buffer, and the read-return registers are clocked
  from the root net about 35 ps ahead of the mean, since their input hold
  runs from the reference register's early edge to their own late edge.
  Hold buffers fell from 4,011 to 1,262 (scan links 1,816 to 40,
  read-return inputs 1,648 to 415).
* Synthesis gates the enables of eight bits or more with the kit's clock
  gate (271 gates for 2,156 register bits, the line buffer's address queue
  among them), which took 2.7 mW off the flops.
* 63 spare clusters on an 18 um grid over both arms (doc/integration.rst,
  Spare cells).
* The outline stays frozen whatever the netlist's area, and the floorplan
  check fails on any other.
* The shift constraints view holds scan_en on the scan flops' SE, so that
  OpenSTA passes the clock through the gates, and `make check-views` judges
  shift as it judges func (doc/integration.rst, Hand-off views).
* `make signoff` now also proves the final netlist against the RTL with the
  equivalence tool (runs/equivalence_final.rst). The sign-off command's own
  RTL check of the same netlist leaves 130 of 43,072 compare points to
  random cycles; the equivalence proof covers the delivered netlist in full
  in functional mode.

Release 1.0 stays buildable: `git checkout 7a1d95c` and `make signoff`
rebuild it, and runs/release_1.0.rst holds its record. RTL freeze stands at
commit 3dc1510. No RTL changed for release 1.1.

Closed:

* Specification, review table (both reviews), reference model, the two
  protocol models (`make model`: 1.05 million and 1.31 million states, no
  error), RTL and testbench at full size with four lanes.
* Trial placement, the IR run on the placed grid, CI.
* Clock tree, routing, routed ECO, GDS, sign-off in func and shift at the one
  flat level `dse`. Flat timing across a hierarchy does not apply, since the
  block has no hardened partition.
* Hold at its cause (runs/hold_repair.rst, runs/recovery_1.1.rst), power and
  area at their causes (runs/power_area_1.0.rst, runs/recovery_1.1.rst).
* The worst paths of release 1.0 are on record with what limits each
  (runs/worst_paths.rst).
* The bench checks the edge on which BASE_LINE moves exactly, as the
  interface specification states it (Copy operation), through the snoop
  hold.
* The project's own checks: scan shift through all 16 chains, the four-state
  reset check, the floorplan check on the placed and the final layouts
  (outline, utilization, SLVT share, pins, macros, chains, layers), the
  read-back of every hand-off view in both modes, the final netlist's
  equivalence proof and the power breakdown, each seen to fail on its bad
  input (`make checks-bad`, `make test-floorplan-bad`, `make test-views-bad`,
  `make test-power-bad`, runs/equivalence_final.rst). Port register skew is
  the sign-off command's own check, so no script of the project measures it.
* Hand-off views, integration notes (doc/integration.rst) and the rebank note
  (doc/rebank_note.rst).
* CI (`.ci/run`) passed on a clean clone of commit a930ddc with an empty
  HOME in 9 minutes.

Open and known weaknesses:

* The kit has no layout of `fakeram_256x64`, so DRC and LVS take the macros
  as their LEF outlines. Timing through the macros rests on a typical-only
  view derated by 10%, and power and IR drop on its Liberty view's 3.0 mW
  a macro. These figures are estimates.
* 7,484 inverters still sit on a flop's QN (2.63 mW). Three attempts to take
  them out were not kept: synthesis then merged registers that the RTL copies
  on purpose and saved no power, or the sign-off logic checks failed on
  registers held in the complement (runs/recovery_1.1.rst).
* The sign-off RTL check leaves 130 of 43,072 compare points, re-encoder
  check bits among them, to random cycles (runs/equivalence_points.rst gives
  the cause). The equivalence tool proves the same netlist in full.
* The register-to-register hold buffers rose from 153 to 725, on lane stage
  registers that take data straight from the stage before behind gates whose
  branches differ.
* The timing views are stricter than the block on some configuration and
  snoop ports (9 ports by up to 10.3 ps at SS and 44 by up to 7.8 ps at FF
  on release 1.1), where the layout tool that writes them adds a delay for
  two inputs of one cell on one net, which the sign-off timer does not
  (doc/integration.rst, Timing views against the block).
* Mutant draws with seeds 2 and 3, beside the sign-off default, leave two
  survivors: a stage valid of decode lane 1 or 2 stuck at 1 (or reset to 1).
  That they are not observable was reasoned from the RTL, not proved.
* Two lanes were estimated, not built (runs/synthesis_lanes.rst).

## Using it

You need the installed `signoff` command, which is the project's sign-off,
and Verilator, Yosys, OpenROAD, KLayout with `$PYTHON_EXE`, Python 3.11, Tcl,
make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
team's synthesis, layout, simulation and equivalence tools, their versions and
the step each runs are listed in [tools/README.rst](tools/README.rst). The
protocol models need rumur (Debian package).

The test command, which CI runs, is `make test`. It runs

    signoff run signoff/dse.toml --only lock,design,bench,mutants,coverage

The other targets:

| Target | What it does |
|---|---|
| `make model-test` | reference model against its vectors |
| `make model` | the two protocol models (outside CI) |
| `make ci-flow` | synthesis, floorplan, placement and the floorplan check |
| `make equivalence`, `make equivalence-final` | placed and final netlists against the RTL |
| `make early` | early sign-off of the placed DEF |
| `make ir` | static drop on the placed grid |
| `make layout` | clock tree, routing, routed ECO, final database and GDS |
| `make views` | hand-off views (below) |
| `make check-views` | reads every view back; `make test-views-bad` shows it failing on bad views |
| `make liberty-ports` | the timing views against the block's own port timing |
| `make hold-groups`, `make hold-correlation` | hold buffers by endpoint group; flow against sign-off hold slack |
| `make power-breakdown` | power and area of the final layout by cell group (`POWER_SIGNOFF_DIR`); `make test-power-bad` shows it failing on altered power files |
| `make scan-shift` | shift simulation through every scan chain |
| `make xcheck` | four-state check of the control outputs after reset |
| `make checks-bad` | the project's checks on bad inputs, each of which must fail |
| `make signoff` | everything from a clean checkout to GDS and the views, then the sign-off command and the project's checks, the final netlist's equivalence proof among them (outside CI); `SIGNOFF_FLAGS=--release` or `--record` is passed on, one at a time |

### Hand-off views

`make views` (after `make ci-flow layout`) writes into `build/dse/views`,
from the final database:

| View | File | Size at release 1.1 (bytes) |
|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 118,877,438 |
| Abstract: pins, obstructions cut to the L, supply pins on M9 | `dse.lef` | 1,346,710 |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4,292,854, 4,508,625, 4,534,246 |
| Netlist with the scan ports and spares, without fill and taps | `dse.v` | 8,346,550 |
| Parasitics of the routed layout | `dse.spef` | 115,692,920 |
| Constraints of the func and shift modes | `dse_func.sdc`, `dse_shift.sdc` | 713,075 and 2,002,538 |

How each is made, what it was checked against and what it leaves out is in
doc/integration.rst (Hand-off views).

Results go to `build/`, which is not committed. `.ci/run` is the CI script.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the macro's behavioural model |
| `model/` | reference model and the Murphi protocol models |
| `constraints/` | SDC for the func and shift modes |
| `flow/`, `mk/` | layout, view and record scripts by stage and their make files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, bump feed points |
| `doc/` | plan, interface specification, design review, protocol models, integration notes, rebank note |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `tools/` | everything that names the team's tools |
| `tests/` | unit benches, vectors, bad inputs and planted faults |
