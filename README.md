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
Release 1.2 is the current release: release 1.1's layout with one function
changed in metal.

![Routed dse, signal wires on M2 to M7](runs/layout/dse.png)

## Targets and results

The 1.2 column is from the run `signoff run signoff/dse.toml --record` that
`make signoff SIGNOFF_FLAGS=--record` made from a clean checkout of commit
87317d0 with an empty build/ and HOME, in 74 minutes (SIGNOFF PASS dse: 30
passed; not applicable: antenna, rebuilt, levels, record), recorded in
`runs/signoff.csv`, and the release run at commit c319f29 in the same
checkout (section Release 1.2 below). The 1.1 column is release 1.1 (commit 56472f9, runs/release_1.1.rst). Rows
marked *own* come from the project's own checks on the same layout, and
*bench* rows from the testbench's FIGURE lines in the same run.

| Target | Limit | 1.1 | 1.2 |
|---|---|---|---|
| Core clock at SS, setup with OCV and 28 ps uncertainty | 941 ps, slack >= 0 | +46.7 ps (func), +6.42 ns (shift) | +46.7 ps (func), +6.42 ns (shift) |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +2.2 ps at FF, +10.8 ps at SS | +2.2 ps at FF, +10.8 ps at SS |
| AXI4-Lite clock, divided and synchronous | 1882 ps | met | met |
| Port budgets: rr_ 330, wd_ 375, cmd_/snp_ 425, cfg_ 940 ps | slack >= 0 | met at SS, TT and FF | met at SS, TT and FF |
| Port register skew, clk at SS | 47.1 ps | 38.3 ps | 38.3 ps |
| Static IR drop a rail, the macro's 3 mW, bump footprints on M9 | 2% | 0.59% VDD, 0.54% VSS | 0.59% VDD, 0.54% VSS |
| Power on the workload at TT (estimate) | 5% below release 1.0's 69.4 mW | 65.3 mW | 65.3 mW |
| Cell area, spares left out | below 1.0's 10,172.5 um2 | 9,615.4 um2 | 9,615.4 um2 |
| Instances as placed, spares left out | about 50,000 | 55,705 (48,821 logic cells) | the same cells |
| Spare cells | about 1% | 567 in 63 clusters, with 63 ties (72.6 um2) | 1 used, 566 left |
| Metal-only change: cells added, removed, resized, moved | 0 | | 0, 0, 0, 0 |
| Nets rerouted by the change | as few as the change allows | | 5 |
| Masks changed | as few as the connection allows | | 4: V1, M2, V2, M3 |
| Hold buffers, all stages (*own*) | at most 2,000 | 1,262 | 1,262 |
| SLVT share of instances | 25% | 5.4% (*own*) | 5.4% (*own*) |
| Outline: L, 2:1 bounding box, frozen at RTL freeze | die area <= 43,148 um2 | 293.76 x 146.88 um, 43,147 um2 | the same |
| Signal layers M1 to M7, supply M8 and M9 | | 0 nets above M7 | 0 nets above M7 |
| Latency, read return to write data, no contention | 14 cycles | 10 cycles (*bench*) | 10 cycles (*bench*) |
| Throughput, cycles per line | 2.0 | 2.0 (*bench*) | 2.0 (*bench*) |
| Lines held with the write port stalled | 128 | 128 (*bench*) | 128 (*bench*) |
| Scan: 16 chains, one clock each | all shift | 16 of 16 (*own*) | 16 of 16 (*own*) |
| No control output unknown after reset | | pass (*own*) | pass (*own*) |
| Final netlist proved against the RTL (*own*) | | 2,551 of 2,551 compare points | 2,551 of 2,551, against the 1.2 RTL |
| Coverage, lines and branches | 90% | 99.6% and 99.5% | 99.6% and 99.5% |
| Mutants caught | 85%, control 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Router markers, DRC | 0 | 0 and 0 (macros are LEF outlines) | 0 and 0 (macros are LEF outlines) |

## Release 1.2

Release 1.2 is commit c319f29, which brings the record run above into
`runs/signoff.csv` and changes no input of the layout. The release run,
`signoff run signoff/dse.toml --release` in the record run's checkout at that
commit, took 36 minutes and ended `SIGNOFF PASS dse: 31 passed; not
applicable: antenna, rebuilt, levels`, with nothing pending, the frozen check
applied (18 of 18 items) and the record compared (20 of 20 items)
(runs/release_1.2.rst).

It changes one function. IRQ_STATUS.UNCORRECTABLE is now set for every
uncorrectable line as BASE_LINE moves past it, whether the log takes the line
or finds it full, so a driver that clears the bit before it pops the log
still learns of later uncorrectable lines (interface specification, Changes
in release 1.2). In the RTL this is the set term of `irq_status[1]` in
`dse_core_status`, which is now the log's push condition. This is the only
change to the RTL since RTL freeze, and eco/irq_uncorrectable.patch holds it,
with the bench's change, as a patch on release 1.1 (`make eco-source`).

The release database is release 1.1's layout with this change made in metal,
not a new run of the full flow:

* `make start-1.1` takes release 1.1's files from its commit into build/,
  builds its layout there, and fails unless the final DEF equals release
  1.1's record (SHA-256 3a72971be7f4...).
* The metal stage (eco/irq_uncorrectable.tcl) finds the status bit's
  next-state gate and its set term in the netlist, gives the push condition
  to the spare AO22 of cluster 35, 4.2 um away, and reroutes only the five
  nets whose pins changed. No cell is added, removed, moved or resized, and
  the base layers, pins, outline, ports, clock tree and scan chains are
  release 1.1's (`[frozen]` in signoff/dse.toml).
* The change costs four masks, V1, M2, V2 and M3 (`make eco-masks`), the
  fewest that its connections allow, and leaves M1 and every layer from V3
  up as they were. The LEF and both constraint views are unchanged.
  doc/integration.rst (Changes in release 1.2) lists the spare used and
  those left, the masks and the views.

The full flow still runs on the 1.2 RTL, as a later all-layer build would
take it: CI runs it through placement, and `make ci-flow layout` routed it
at commit b53abac with no overflow and no DRC marker (flow's own setup +32.1
ps at SS, hold +2.4 ps at FF, 55,479 cells and spares apart). That layout is
not the release.

Older releases stay buildable. `make start-1.1` rebuilds release 1.1 from
commit 56472f9, as does `git checkout 56472f9` and `make signoff`; release
1.0 is `git checkout 7a1d95c` and `make signoff`. runs/release_1.1.rst and
runs/release_1.0.rst hold their records.

Closed:

* Specification, review table (both reviews), reference model, the two
  protocol models (`make model`: 1.05 million and 1.31 million states, no
  error), RTL and testbench at full size with four lanes.
* Trial placement, the IR run on the placed grid, CI.
* Clock tree, routing, routed ECO, GDS, sign-off in func and shift at the one
  flat level `dse`. Flat timing across a hierarchy does not apply, since the
  block has no hardened partition.
* Hold, power and area at their causes (runs/hold_repair.rst,
  runs/power_area_1.0.rst, runs/recovery_1.1.rst), and the worst paths of
  release 1.0 on record (runs/worst_paths.rst).
* Release 1.2's function in metal: the bench's log_full run fails on release
  1.1's RTL and passes on 1.2's, and the planted fault that restores the old
  set term is caught (runs/bench_1.2.rst). The equivalence tool proves the
  metal change's netlist against the 1.2 RTL. The change costs four masks,
  and the frozen check holds V3 to M9 as well as the base layers.
* The project's own checks: scan shift through all 16 chains, the four-state
  reset check, the floorplan check on the placed and the final layouts
  (outline, utilization, SLVT share, pins, macros, chains, layers), the
  read-back of every hand-off view in both modes, the final netlist's
  equivalence proof, the power breakdown and the mask list, each seen to
  fail on its bad input (`make checks-bad`, `make test-floorplan-bad`, `make
  test-views-bad`, `make test-power-bad`, `make test-masks-bad`,
  runs/equivalence_final.rst). Port register skew is the sign-off command's
  own check, so no script of the project measures it.
* Hand-off views, integration notes (doc/integration.rst) and the rebank note
  (doc/rebank_note.rst).

Open and known weaknesses:

* The kit has no layout of `fakeram_256x64`, so DRC and LVS take the macros
  as their LEF outlines. Timing through the macros rests on a typical-only
  view derated by 10%, and power and IR drop on its Liberty view's 3.0 mW
  a macro. These figures are estimates.
* 7,484 inverters still sit on a flop's QN (2.63 mW). Three attempts to take
  them out were not kept: synthesis then merged registers that the RTL copies
  on purpose and saved no power, or the sign-off logic checks failed on
  registers held in the complement (runs/recovery_1.1.rst).
* The sign-off RTL check leaves 133 of 43,072 compare points,
  re-encoder check bits among them, to random cycles on release 1.2 (130 on
  1.1; runs/equivalence_points.rst gives the cause). The equivalence tool
  proves the same netlist in full.
* The register-to-register hold buffers rose from 153 to 725 in release
  1.1, on lane stage registers that take data straight from the stage before
  behind gates whose branches differ.
* The timing views are stricter than the block on some configuration and
  snoop ports (9 ports by up to 10.3 ps at SS and 44 by up to 7.8 ps at FF,
  on releases 1.1 and 1.2), where the layout tool that writes them adds a
  delay for two inputs of one cell on one net, which the sign-off timer does
  not (doc/integration.rst, Timing views against the block).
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
| `make layout` | the full flow on the current RTL: clock tree, routing, routed ECO, final database and GDS |
| `make start-1.1` | release 1.1's layout, rebuilt from its commit and checked against its record |
| `make eco-layout`, `make eco-views` | release 1.2: the metal change on release 1.1's layout, its final database, GDS and views |
| `make eco-masks`, `make eco-spares` | GDS layers that differ between releases 1.1 and 1.2; spare cells used and free by cluster (runs/spares_1.2.rst) |
| `make eco-view-diff` | the hand-off views of both releases, compared file by file and table by table |
| `make eco-source` | release 1.1 with eco/irq_uncorrectable.patch applied, against this checkout (`make eco-patch` writes the patch) |
| `make views` | hand-off views of the full flow's layout |
| `make check-views` | reads every view back; `make test-views-bad` shows it failing on bad views |
| `make liberty-ports` | the timing views against the block's own port timing |
| `make hold-groups`, `make hold-correlation` | hold buffers by endpoint group; flow against sign-off hold slack |
| `make power-breakdown` | power and area of the final layout by cell group (`POWER_SIGNOFF_DIR`); `make test-power-bad` shows it failing on altered power files |
| `make scan-shift` | shift simulation through every scan chain |
| `make xcheck` | four-state check of the control outputs after reset |
| `make checks-bad`, `make test-masks-bad` | the project's checks on bad inputs, each of which must fail |
| `make signoff` | release 1.2 from a clean checkout: release 1.1's layout, the metal change, GDS and views, then the sign-off command and the project's checks, the final netlist's equivalence proof and the mask list among them (outside CI); `SIGNOFF_FLAGS=--release` or `--record` is passed on, one at a time |

### Hand-off views

`make eco-views` writes the views of release 1.2 into
`build/dse/eco_1.2/views`, from the metal change's final database. Sizes and
the comparison with release 1.1 are from `make eco-view-diff` on the working
build of commit 2798911:

| View | File | Size at release 1.2 (bytes) | Against release 1.1 |
|---|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 118,878,734 | four layers changed |
| Abstract: pins, obstructions cut to the L, supply pins on M9 | `dse.lef` | 1,346,710 | unchanged |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4,292,835, 4,508,642, 4,534,514 | values within 0.25 ps |
| Netlist with the scan ports and spares, without fill and taps | `dse.v` | 8,346,627 | one spare wired in |
| Parasitics of the routed layout | `dse.spef` | 115,695,216 | five nets |
| Constraints of the func and shift modes | `dse_func.sdc`, `dse_shift.sdc` | 713,075 and 2,002,538 | unchanged |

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
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, bump feed points |
| `doc/` | plan, interface specification, design review, protocol models, integration notes, rebank note |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `tools/` | everything that names the team's tools |
| `eco/` | release 1.2's metal change and its RTL and bench patch on release 1.1 |
| `tests/` | unit benches, vectors, bad inputs and planted faults |
