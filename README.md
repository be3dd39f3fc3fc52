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

Figures are from the release run, `signoff run signoff/dse.toml --release`
at commit 7a1d95c (SIGNOFF PASS dse: 30 passed), on the layout that `make signoff`
built from a clean checkout of commit d970bc9; later commits change no input
of the layout. The figures are recorded in `runs/signoff.csv` by the run
with `--record` at commit d970bc9 (runs/release_1.0.rst). Rows marked *own*
come from the project's own checks on the same layout, and *bench* rows from
the testbench's FIGURE lines in the same run.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS, setup with OCV and 28 ps uncertainty | 941 ps, slack >= 0 | +27.1 ps (func), +6.49 ns (shift) |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +1.8 ps at FF, +3.0 ps at SS |
| AXI4-Lite clock, divided and synchronous | 1882 ps | met in the same runs |
| Port budgets: rr_ 330, wd_ 375, cmd_/snp_ 425, cfg_ 940 ps | slack >= 0 | met at SS, TT and FF |
| Port register skew, clk at SS | 47.1 ps | 21.3 ps |
| Static IR drop a rail, 3 mW a macro, bump footprints on M9 | 2% | 0.62% VDD, 0.53% VSS (estimate, corrected run) |
| SLVT share of instances | 25% | 6.9% (*own*) |
| Utilization over the L | 52% at the floorplan | 51.6% at the floorplan, 54.7% routed (*own*) |
| Outline: L, 2:1 bounding box, frozen at RTL freeze | die area <= 43,148 um2 | 293.76 x 146.88 um, 43,147 um2 |
| Signal layers M1 to M7, supply M8 and M9 | | 0 nets above M7 |
| Instances as placed | about 50,000 | 53,181 logic cells, 62,854 with taps, tree and hold buffers |
| Latency, read return to write data, no contention | 14 cycles | 10 cycles (*bench*) |
| Throughput, cycles per line | 2.0 | 2.0 (*bench*) |
| Lines held with the write port stalled | 128 | 128, and the 129th read waits (*bench*) |
| Scan: 16 chains, one clock each | all shift | 16 of 16 (*own*, final netlist) |
| No control output unknown after reset | | pass (*own*, four-state) |
| Coverage, lines and branches | 90% | 99.6% and 99.5% |
| Mutants caught | 85%, control 70% | 30 of 30, control 20 of 20 |
| Router markers, DRC | 0 | 0 and 0 (macros are LEF outlines) |
| Power on the workload at TT | | 69.4 mW (estimate, corrected run) |

## Release 1.0

Release 1.0 is commit 7a1d95c. The release run of the sign-off command
at that commit ended in `SIGNOFF PASS dse: 30 passed`, with nothing pending
(runs/release_1.0.rst). The hand-off views are built from it by `make
views` and read back by `make check-views` (below). RTL freeze is declared
at commit 3dc1510, with the outline that the plan gives (Floorplan, RTL
freeze), and the locked limits hold that outline as a goal on the die area.

Closed:

* Specification, review table (both reviews), reference model, the two
  protocol models (`make model`: 1.05 million and 1.31 million states, no
  error), RTL and testbench at full size with four lanes.
* Trial placement, the IR run on the placed grid, CI.
* Clock tree, routing, routed ECO, GDS, sign-off in func and shift at the one
  flat level `dse`. Flat timing across a hierarchy does not apply, since the
  block has no hardened partition.
* Hold repaired at its cause (runs/hold_repair.rst): the routed stages now
  time the sign-off extraction and take the port delays from the extracted
  tree, which put the flow's hold slack within 1.5 ps of sign-off's on every
  endpoint, and the routed ECO pads hold to 2 ps instead of 12 ps. It added
  94 buffers in place of 3,844; the layout has 62,854 instances in place of
  66,175.
* The worst paths of the release layout are on record with what limits each
  (runs/worst_paths.rst).
* The bench checks the edge on which BASE_LINE moves exactly, as the
  interface specification states it (Copy operation), through the snoop
  hold: in every cycle snp_ready must equal the hold computed from BASE_LINE,
  the re-reads transferred while the line was at BASE_LINE, and the offer of
  its write command. RTL copies that move BASE_LINE one cycle late or early
  fail the snoop run.
* The re-encoders are kept whole at synthesis, which lets the sign-off RTL
  check prove 108 of its 128 check bits (127 of 43,072 points undecided, from 270) (runs/equivalence_points.rst).
* The project's own checks: scan shift through all 16 chains, the four-state
  reset check, the floorplan check on the placed and the final layouts
  (utilization over the L, SLVT share, pins, macros, chains, layers), the
  read-back of every hand-off view, each seen to fail on its bad input
  (`make checks-bad`, `make test-floorplan-bad`, `make test-views-bad`).
  Port register skew is the sign-off command's own check, so no script of
  the project measures it.
* Hand-off views, integration notes (doc/integration.rst) and the rebank note
  (doc/rebank_note.rst).
* `make signoff` from a clean checkout of commit d970bc9 with an empty HOME
  rebuilt the layout byte for byte as the working build had it, wrote the
  views and the picture, and passed the scan shift, reset, floorplan and view
  checks (runs/release_1.0.rst).
* CI (`.ci/run`) passed on a clean clone of commit 710e23d with an empty
  HOME in 11 minutes.

Open and known weaknesses:

* The kit has no layout of `fakeram_256x64`, so DRC and LVS take the macros
  as their LEF outlines. Timing through the macros rests on a typical-only
  view derated by 10%, and power and IR drop on its Liberty view's 3.0 mW
  budget. These figures are estimates.
* The sign-off RTL check proves all but 127 of 43,072 compare points,
  which rest on 20,000 random cycles: 20 re-encoder check bits and 107 decode
  syndrome bits. Each is a wide parity (17 to 86 inputs), which the proof's
  SAT pass does not decide within its conflict limit once synthesis has
  regrouped the tree; the syndromes have no inner node that the RTL names
  (runs/equivalence_points.rst).
* The read-return inputs keep one to three hold buffers each (1,648 in all),
  added at the clock-tree and global-route stages: the ingress branch
  reaches its registers 10.4 ps after the clock's mean at SS. Moving its clock
  gate one level up the tree took that group to 898 but cost setup on the
  snoop paths (+18.5 ps against +24.5 ps by the flow), so it was not kept
  (runs/hold_repair.rst).
* The timing views are stricter than the block on 44 ports at SS (by up to
  12.6 ps) and 47 at FF (by up to 8.5 ps), configuration and snoop ports,
  where the layout tool that writes them adds a delay for two inputs of one
  cell on one net, which the sign-off timer does not (doc/integration.rst,
  Timing views against the block).
* Mutant draws with seeds 2 and 3, beside the sign-off default, leave two
  survivors: a stage valid of decode lane 1 or 2 stuck at 1 (or reset to 1).
  Each stage valid feeds only the next valid and a clock-gate enable, and the
  outcome table and line buffer take a beat only when the tag pipeline says
  so, so no port or register that the specification states tells them
  apart. That was reasoned from the RTL, not proved.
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
| `make equivalence` | placed netlist against the RTL |
| `make early` | early sign-off of the placed DEF |
| `make ir` | static drop on the placed grid |
| `make layout` | clock tree, routing, routed ECO, final database and GDS |
| `make views` | hand-off views (below) |
| `make check-views` | reads every view back; `make test-views-bad` shows it failing on bad views |
| `make liberty-ports` | the timing views against the block's own port timing |
| `make hold-groups`, `make hold-correlation` | hold buffers by endpoint group; flow against sign-off hold slack |
| `make scan-shift` | shift simulation through every scan chain |
| `make xcheck` | four-state check of the control outputs after reset |
| `make checks-bad` | the project's checks on bad inputs, each of which must fail |
| `make signoff` | everything from a clean checkout to GDS and the views, then the sign-off command and the project's checks (outside CI); `SIGNOFF_FLAGS=--release` or `--record` is passed on |

### Hand-off views

`make views` (after `make ci-flow layout`) writes into `build/dse/views`,
from the final database:

| View | File | Size at release |
|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 123.9 MB |
| Abstract: pins, obstructions cut to the L, supply pins on M9 | `dse.lef` | 1.5 MB |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4.2 MB each (SS 4,243,297, TT 4,232,272, FF 4,173,155 bytes) |
| Netlist with the scan ports, without fill and taps | `dse.v` | 9.0 MB |
| Parasitics of the routed layout | `dse.spef` | 124.4 MB |
| Constraints of the func and shift modes | `dse_func.sdc`, `dse_shift.sdc` | 0.71 MB each |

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
