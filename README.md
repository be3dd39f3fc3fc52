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

* **`dse`, the L** of release 2.0, in an L-shaped outline whose notch belongs
  to the channel scheduler, signed off at both speed grades, 1.2 GHz
  (833 ps, signoff/dse_1200.toml) and 1.0625 GHz (941 ps, signoff/dse.toml).
* **`dse_rect`, the rectangular derivative** of release 2.1, a
  254.448 x 127.17 um rectangle of the L's area for a tile whose scheduler
  abuts the engine's right edge, signed off at 1.2 GHz
  (signoff/dse_rect.toml).

Release 2.3 is the current release. It adds the L's hand-off constraints
of the 1.0625 GHz grade, one plain SDC file a corner, correlated with the
sign-off run at 941 ps, and settles the mutant survivors of the draws with
seeds 2 and 3 with the decode lane's own bench. Both layouts are release
2.1's, with the same final DEFs; the L is release 2.0's layout, rebuilt from
the same tree with the same final DEF.

![Routed dse, the L, signal wires on M2 to M7](runs/layout/dse.png)

![Routed dse_rect, signal wires on M2 to M7](runs/layout/dse_rect.png)

## Targets and results

The columns are from release 2.1's record runs, made from two clean
checkouts of commit 65f386f with an empty build/ and HOME, side by side:
`make signoff PRODUCTS=dse SIGNOFF_FLAGS=--record` ran `signoff run
signoff/dse_1200.toml --record` and `signoff run signoff/dse.toml --record`
on the L it built (`SIGNOFF PASS dse_1200: 29 passed`, `SIGNOFF PASS dse: 29 passed`), and
`make signoff PRODUCTS=dse_rect SIGNOFF_FLAGS=--record` ran `signoff run
signoff/dse_rect.toml --record` on the derivative (`SIGNOFF PASS dse_rect: 29
passed`), each with frozen, antenna, rebuilt, levels and record not
applicable, recorded in `runs/signoff.csv`; and from the release runs
(section Release 2.1 below). The L's figures equal release 2.0's, since its
final DEF is release 2.0's. Rows marked *own* come from the project's own
checks on the same layouts, and *bench* rows from the testbench's FIGURE
lines in the same runs. Power and hold buffer breakdowns are from the
working builds of the same final DEFs (runs/release_2.1.rst).

| Target | Limit, 1.2 GHz / 1.0625 GHz | L at 833 ps | L at 941 ps | dse_rect at 833 ps |
|---|---|---|---|---|
| Core clock at SS, setup with OCV and 28 ps uncertainty | 833 / 941 ps, slack >= 0 | +21.6 ps (func), +6.45 ns (shift) | +80.6 ps (func), +6.45 ns (shift) | +28.6 ps (func), +6.38 ns (shift) |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +1.2 ps at FF, +9.8 ps at SS | +1.2 ps at FF, +9.8 ps at SS | +2.1 ps at FF, +7.2 ps at SS |
| AXI4-Lite clock, divided and synchronous | 1666 / 1882 ps | met | met | met |
| Port budgets: rr_, wd_, cmd_/snp_/rst_n, cfg_ | 292, 332, 376, 832 ps / 330, 375, 425, 940 ps | met at SS, TT and FF | met at SS, TT and FF | met at SS, TT and FF |
| Port register skew, clk at SS | 41.65 / 47.05 ps | 28.8 ps | 28.8 ps | 29.6 ps |
| Static IR drop a rail, the macro's own power, bump footprints on M9 | 2% | 0.61% VDD, 0.60% VSS | 0.54% VDD, 0.53% VSS | 0.48% VDD, 0.46% VSS |
| Power on the workload at TT (estimate) | beside release 2.0's | 74.0 mW, 123.3 pJ a line | 65.7 mW, 123.6 pJ a line | 73.5 mW, 122.4 pJ a line |
| Cell area, spares left out | beside release 2.0's | 9,675.7 um2 | the same layout | 9,670.1 um2 |
| Instances as placed, spares left out | about 50,000 | 56,043 (48,875 logic cells) | the same layout | 55,620 (48,875 logic cells) |
| Spare cells | about 1%, in clusters with their ties | 567 in 63 clusters, 63 ties; none used | the same layout | 531 in 59 clusters, 59 ties; none used |
| Hold buffers, all stages (*own*) | at most 2,000 | 1,530 | the same layout | 1,634 |
| SLVT share of instances (*own*) | 25% | 9.5% | the same layout | 3.5% |
| Outline | L: die area <= 43,148 um2; rectangle: <= 32,360 um2 | L, 293.76 x 146.88 um box, 43,147 um2 | the same layout | rectangle, 254.448 x 127.17 um, 32,358 um2 |
| Pins: every port's name, direction, use and layer class (*own*) | | equal to release 1.2's, outline and shapes too | the same layout | equal to the L's; cmd_ and snp_ on the right edge |
| Signal layers M1 to M7, supply M8 and M9 | | 0 nets above M7 | the same layout | 0 nets above M7 |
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
every two cycles on the workload.

## Release 2.3

Release 2.3 is commit 1840994. It changes no input of either layout.
`make signoff` in two clean checkouts of that commit with an empty build/
and HOME, side by side (`PRODUCTS=dse` 64 minutes, `PRODUCTS=dse_rect` 40
minutes), built both products, passed every sign-off run and every own
check, both correlations of the L and the derivative's among them, and
rebuilt both final DEFs with the hashes below. The release runs in those
checkouts, `signoff run signoff/dse_rect.toml --release` (19 minutes),
`signoff run signoff/dse_1200.toml --release` (20 minutes) and `signoff
run signoff/dse.toml --release` (17 minutes), at most two at once, ended:

    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing pending and the record compared, 20 of 20 items each
(runs/release_2.3.rst, Release runs; runs/signoff_2.3.txt has their check
lines). Their figures equal release 2.1's, which the columns above give;
the faults check of each passed 4 of 4, the two mutant faults among them.

* **Constraints of the 1.0625 GHz grade.** The L's views now hold
  `dse_941_func_SS.sdc`, `dse_941_func_TT.sdc` and `dse_941_func_FF.sdc`
  beside the 1.2 GHz grade's `dse_func_*.sdc`, written from the final
  layout as those are: by openroad, one corner a session with that corner's
  libraries alone, the final DEF and the SPEF, from constraints/dse_func.sdc
  read alone (clk 941 ps, cfg_clk 1882 ps; read return 330 ps, write data
  375 ps, command, snoop and rst_n 425 ps, configuration 940 ps, scan 30%
  of the period). Each names the reference registers that sign-off chooses
  at its corner, the same registers as the 1.2 GHz grade's file of that
  corner. The shift files `dse_shift_*.sdc` serve both grades, and say so.
  Up to release 2.2 the notes sent a chip at 1.0625 GHz to
  constraints/dse_func.sdc, which sources the sign-off command's SDC
  procedures from their installed place; they no longer do.
* **Plain SDC.** `make check-views` now holds every delivered constraints
  file to SDC commands only, with no variable, `source` line, procedure
  of the sign-off command or of the project, or path of this machine, and
  fails on a file that has one. `make test-views-bad` shows it failing on
  the project's own functional constraints delivered as a view and on a
  good view with a line that sources those procedures.
* **Correlation at both grades.** `make check-views` on the L compares the
  941 ps files with the sign-off run of signoff/dse.toml, with the same
  tolerances as the comparison of the 833 ps files with the run of
  signoff/dse_1200.toml, which stays; `make signoff` runs both. Worst
  slack in ps, views against sign-off:

  | Mode, corner | Setup, sign-off | 2.3 views | Hold, sign-off | 2.3 views |
  |---|---|---|---|---|
  | func SS | +80.6 | +80.6 | +9.8 | +9.8 |
  | func TT | +189.2 | +189.2 | +7.5 | +7.5 |
  | func FF | +245.4 | +245.4 | +1.2 | +1.2 |
  | shift SS | +6,454.6 | +6,454.6 | +9.8 | +9.8 |
  | shift TT | +6,593.5 | +6,593.5 | +7.5 | +7.5 |
  | shift FF | +6,668.9 | +6,668.9 | +1.2 | +1.2 |

  These are from `make PRODUCT=dse check-views` in the working build of
  commit 0423b36, whose final DEF is the one below, beside `signoff run
  signoff/dse.toml` on that layout (runs/view_correlation_2.3.txt); the
  release checkout's `make signoff` and the correlation run again on the
  release run's folder gave the same 12 figures. Every
  worst slack and each of the 20 worst endpoints of either timing lies
  within 0.05 ps of sign-off's. The comparison at 833 ps in the same run
  gave release 2.2's table again.

  `make test-view-correlation-bad` shows it failing on the 833 ps SS file
  delivered as the 941 ps one and on the 941 ps files read against the
  833 ps run.
* **Mutant survivors.** The mutants were drawn again on the current RTL
  with the locked bench (`signoff run signoff/dse_1200.toml --only
  design,bench,mutants`, with the sign-off default and with `--seed 2` and
  `--seed 3`):

  | Draw | All modules | Control logic | Survivors |
  |---|---|---|---|
  | sign-off default | 30 of 30 | 20 of 20 | none |
  | seed 2 | 30 of 30 | 19 of 20 | decode lane 2's stage2_valid stuck at 1 |
  | seed 3 | 30 of 30 | 18 of 20 | decode lane 1's stage2_valid stuck at 1; lane 1's stage3_valid reset to 1 |

  Each draw passed the bars (26 of 30, 14 of 20); the seed 2 draw had one
  mutant replaced as proved equivalent, and the default and seed 3 draws
  three set aside by the command's rules (runs/release_2.3.rst).

  The three survivors are two mutations of the decode lane module: a
  stage valid stuck at 1 (stage2_valid of lane 2 under seed 2 and of
  lane 1 under seed 3) and stage3_valid reset to 1 (lane 1, seed 3). The
  block's ports do not show them in the bench's runs, since the outcome
  table and the line buffer take a lane's beat only when the tag pipeline
  says so. The decode lane's own bench, tests/decode_lane_tb.sv, checks
  the lane's out_valid in every cycle and fails on both ("FAIL decoded
  codeword with none expected"). Each is now a planted fault of every
  sign-off configuration (signoff/dse_block.toml, patches in
  tests/faults/), so the faults check of every sign-off run shows the
  bench passing on the RTL and failing on the mutant. No proof of
  equivalence at the block's ports was run, so whether the stage valids
  are redundant there is not known; the design and the draw are
  unchanged.
* **Unchanged.** Both final DEFs keep their SHA-256 (the L
  43e6358460290bd9f7271a4d2779d166c0108ce9c03daa3d321dab2b6fb1091e, the
  derivative e2657fa0bf8fdb017586ddc463f7aca8a96dac63e50375801540faf4118e304f),
  and no layout was rebuilt other than from the same tree. The RTL, the
  bench and constraints/ did not change (`git diff 55d4b7b HEAD -- rtl tb
  constraints` is empty). The 1.2 GHz grade's constraints views differ
  from release 2.2's only in their comment lines.

runs/release_2.3.rst is the record: the runs, the correlation tables, the
mutant draws with each survivor's test, the hashes and what was not run.
doc/integration.rst (Which constraints file at which corner) names the
file for each grade, mode and corner, and doc/design_review.rst has the
findings as rows 22 and 23.

## Release 2.2

Release 2.2 is commit 2f23827. It re-issues the hand-off constraints of
both products from the same final databases and changes no input of either
layout. `make signoff` in two clean checkouts of that commit with an empty
build/ and HOME, side by side (`PRODUCTS=dse` 59 minutes, `PRODUCTS=dse_rect`
43 minutes), built both products, passed every sign-off run and every own
check, the correlation among them, and rebuilt both final DEFs with the
hashes below. The release runs in those checkouts, `signoff run
signoff/dse_1200.toml --release` (25 minutes) beside `signoff run
signoff/dse_rect.toml --release` (24 minutes), then `signoff run
signoff/dse.toml --release` (16 minutes), ended:

    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing pending and the record compared, 20 of 20 items each
(runs/release_2.2.rst, Release runs; runs/signoff_2.2.txt has their check
lines). Their figures equal release 2.1's, which the columns above give.

* **The constraints by corner.** Release 2.1 delivered one functional and
  one shift constraints file for every corner. Their port delays counted
  from one reference register, chosen by the layout tool's timer at SS,
  while the block's constraints and sign-off reference each corner's ports
  to the register nearest that corner's mean clock arrival. The views now
  hold `dse_func_SS.sdc`, `dse_func_TT.sdc`, `dse_func_FF.sdc`,
  `dse_shift_SS.sdc`, `dse_shift_TT.sdc` and `dse_shift_FF.sdc`, each
  written by openroad with that corner's libraries alone, the final DEF
  and the SPEF, and each names the reference registers of sign-off's
  effective constraints at its mode and corner. The shift files also set a
  false path from scan_en, which shift holds at 1: the view leaves the
  clock gates' test enables free, and release 2.1's view timed scan_en into
  them, which sign-off does not.
* **The correlation.** Worst slack in ps, views against the sign-off run of
  the same layout at 1.2 GHz (`make check-views` with the check of commit
  4aa0a93 in the working build, whose final DEFs are the ones below;
  runs/view_correlation_2.2.txt has the check's lines):

  | Product, mode, corner | Setup, sign-off | 2.1 views | 2.2 views | Hold, sign-off | 2.1 views | 2.2 views |
  |---|---|---|---|---|---|---|
  | L func SS | +21.6 | +21.6 | +21.6 | +9.8 | +9.9 | +9.8 |
  | L func TT | +130.2 | +129.4 | +130.2 | +7.5 | +4.8 | +7.5 |
  | L func FF | +186.4 | +188.1 | +186.4 | +1.2 | 0.0 | +1.2 |
  | L shift SS | +6,454.6 | +6,319.9 | +6,454.6 | +9.8 | +9.9 | +9.8 |
  | L shift TT | +6,593.5 | +6,495.5 | +6,593.5 | +7.5 | +4.8 | +7.5 |
  | L shift FF | +6,668.9 | +6,582.0 | +6,668.9 | +1.2 | 0.0 | +1.2 |
  | dse_rect func SS | +28.6 | +28.7 | +28.6 | +7.2 | +7.4 | +7.2 |
  | dse_rect func TT | +136.1 | +134.2 | +136.1 | +6.2 | +7.5 | +6.2 |
  | dse_rect func FF | +194.9 | +192.8 | +194.9 | +2.1 | +2.1 | +2.1 |
  | dse_rect shift SS | +6,382.0 | +6,292.6 | +6,382.0 | +7.2 | +7.4 | +7.2 |
  | dse_rect shift TT | +6,534.9 | +6,473.6 | +6,534.9 | +6.2 | +7.5 | +6.2 |
  | dse_rect shift FF | +6,616.7 | +6,566.0 | +6,616.7 | +2.1 | +2.1 | +2.1 |

  Every difference of release 2.1 above 0.5 ps has its cause and paths in
  runs/release_2.2.rst: the one reference register (func and shift at TT
  and FF), the layout tool's own choice of it (up to 0.2 ps at SS), and
  scan_en timed into the clock gates (shift setup). The parasitics are not
  a cause: the SPEF equals sign-off's extraction apart from its date. With
  release 2.2's files every worst slack and each of the 20 worst endpoints
  of either timing lies within 0.05 ps of sign-off's. The L's hold at FF is
  +1.2 ps at sign-off and +1.2 ps in its views (release 2.1's views:
  0.0 ps).
* **The check.** `make check-views` ends with the correlation
  (scripts/view_correlation.py) and fails, naming the mode, corner and
  figure, where a view is kinder than sign-off by more than 0.5 ps, or
  stricter without a named engine difference, on any of the 20 worst
  endpoints of either timing, on a missing sign-off report, corner or
  figure, and on another layout than sign-off judged. `make signoff` runs
  it on both products after the sign-off runs. `make
  test-view-correlation-bad` shows it failing on the SS file read at FF
  (release 2.1's form), a SPEF with its capacitances scaled by 1.3, a
  sign-off folder without timing reports, another layout and a cut
  endpoint list, on both products.
* **Unchanged.** Both final DEFs keep their SHA-256 (the L
  43e6358460290bd9f7271a4d2779d166c0108ce9c03daa3d321dab2b6fb1091e, the
  derivative e2657fa0bf8fdb017586ddc463f7aca8a96dac63e50375801540faf4118e304f).
  The netlist, abstract and GDS views are the same files, the timing views
  the same apart from their dates, the SPEF apart from its date line. The
  RTL, the bench and constraints/ did not change (`git diff f76344e HEAD --
  rtl tb constraints` is empty).

runs/release_2.2.rst is the record: the causes with their paths, the views
before and after, the check and its bad inputs, the hashes, the release runs
and what was not run. doc/integration.rst (Which constraints file at which
corner) tells the integrator which file goes with which corner, and
doc/design_review.rst (Review of the hand-off constraints) has the finding
as row 21.

## Release 2.1

Release 2.1 is commit f76344e. It adds the rectangular derivative
`dse_rect` and keeps the L as released. The commit brings the record runs
above into `runs/signoff.csv` and changes no input of either layout. The
release runs in the record checkouts at that commit, `signoff run
signoff/dse_rect.toml --release` (38 minutes), `signoff run
signoff/dse_1200.toml --release` (47 minutes) and `signoff run
signoff/dse.toml --release` (34 minutes), ended:

    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing pending and the record compared, 20 of 20 items each
(runs/release_2.1.rst, Release runs; runs/signoff_2.1.txt has their check
lines). Their figures equal the record runs', which the columns above give.

* **The derivative.** Release 2.0's RTL, netlist and 1.2 GHz constraints,
  unchanged, in a 254.448 x 127.17 um rectangle (4,712 sites by 471 rows,
  32,358.2 um2, the L's area), with its own floorplan, pins, grid, clock
  tree and routing, built by `make PRODUCT=dse_rect` into build/dse_rect
  from flow/product_dse_rect.tcl. The channel scheduler abuts its right
  edge over the full height.
* **Pin edges.** The bottom edge keeps the L's order: clk and cfg_clk at the
  middle, rr_ and wd_ device by device (devices 0 to 9, the spare lane,
  devices 10 to 19) on M3, M5 and M7, 0.172 um apart on the left half. The
  80 cmd_ and snp_ pins stand on the right edge from y 21 to 61 um on M4 and
  M6, below the macro row and level with the sequencer. The 142 cfg_,
  rst_n and scan_ pins stay on the left edge. Every port keeps its name,
  direction, use and layer class (`make PRODUCT=dse_rect view-diff-rect`).
* **Floorplan.** Ten macros in one row along the top edge, five mirrored
  pairs with 12 um channels, macro k above devices 2k and 2k+1; the
  sequencer, outcome table, register file and core status counters placed
  together at the right. The trial placement at 833 ps read -18.6 ps
  (the L: -23.2 ps), snoop -7.8 ps (runs/rect_floorplan.rst).
* **Closure.** Setup +28.6 ps at SS (snp_addr[0] to cmd_valid), hold +2.1 ps
  at FF and +7.2 ps at SS, port register skew 29.6 ps against 41.65 ps,
  SLVT 3.5%, 1,634 hold buffers. The routed hold pad is 3 ps: the 1.1 ps
  that release 2.0's flow read above sign-off, 1 ps for the repair's own
  wires and 1 ps for the views; it cost 70 hold buffers over a 2 ps pad, and
  the views read +2.1 ps at FF, as sign-off does.
* **Power.** 73.49 mW at TT on the workload at 1.2 GHz, 122.43 pJ a line,
  beside the L's 73.98 mW (123.25 pJ). The only group more than 2% above
  the L's is the inverters (+0.35 mW): those behind the output-beat flops,
  which sit under the macro row and drive the write-data pins at the
  bottom. Cell area without spares 9,670.1 um2 (the L: 9,675.7 um2). Drop
  0.48% and 0.46% on the L's bump grid clipped to the rectangle.
* **The L.** Its final DEF keeps SHA-256
  43e6358460290bd9f7271a4d2779d166c0108ce9c03daa3d321dab2b6fb1091e in the
  clean-checkout build of this release; no input of its layout changed its
  result, and it is signed off again with both configurations.
* **No RTL change.** `git diff 31443dc HEAD -- rtl tb` is empty; the locked
  bench passes unchanged at 833 ps on the RTL and on both final netlists
  (latency 10 cycles, 2.0 cycles a line, 128 lines).

runs/release_2.1.rst is the record: floorplan, timing by class before and
after, hold and its pad, SLVT share, hold buffers, power by group, drop, port
skew, the views, and what was not run. doc/integration.rst (The rectangular
derivative) is the integrator's page, and doc/design_review.rst (Review of
the rectangular derivative) the review's rows 16 to 20.


## Release 2.0

Release 2.0 is commit 31443dc, which brought its record runs (`make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 99171ee, `SIGNOFF
PASS dse_1200: 29 passed` and `SIGNOFF PASS dse: 29 passed`) into
`runs/signoff.csv` and changed no input of the layout. The release runs in
the record runs' checkout at that commit, `signoff run signoff/dse_1200.toml
--release` (34 minutes) and then `signoff run signoff/dse.toml --release`
(32 minutes), ended:

    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with nothing pending and the record compared, 20 of 20 items each
(runs/release_2.0.rst, Release runs).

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

Older releases stay buildable from their commits: release 2.0 is `git
checkout 31443dc` and `make signoff`; release 1.2 is `git checkout c319f29`
and `make signoff` (release 1.1's layout with the metal change and its frozen
check); release 1.1 is `git checkout 56472f9` and `make signoff`; release 1.0
is `git checkout 7a1d95c` and `make signoff`. runs/release_2.0.rst,
runs/release_1.2.rst, runs/release_1.1.rst and runs/release_1.0.rst hold
their records.

## Closed and open

Closed:

* Specification, review tables (two reviews, the 1.2 GHz grade's and the
  rectangular derivative's), the reference model, the two protocol models
  (`make model`), RTL and testbench at full size with four lanes.
* The 1.2 GHz grade on the L: measurement, constraints, layout, sign-off at
  both grades in func and shift, views, integration notes
  (doc/integration.rst, The 1.2 GHz grade).
* The hand-off constraints by mode and corner, correlated with sign-off on
  both products (runs/release_2.2.rst), and on the L at both grades, in
  plain SDC (runs/release_2.3.rst).
* The mutant draws with the sign-off default and seeds 2 and 3 on the
  current RTL: every survivor is killed by the decode lane's own bench,
  shown by the faults check of every sign-off run (runs/release_2.3.rst).
* The rectangular derivative: floorplan and trial placement
  (runs/rect_floorplan.rst), layout, sign-off at 1.2 GHz in func and shift,
  views, the abstract against the L's, integration notes
  (doc/integration.rst, The rectangular derivative), runs/release_2.1.rst.
* Release 1.2's function in metal, and its record (runs/release_1.2.rst).
* The project's own checks on both products: scan shift through all 16
  chains, the four-state reset check, the floorplan check on the placed and
  the final layouts (outline, utilization over the core, SLVT share, pins by
  edge, macros, chains, layers), the read-back of every hand-off view in both
  modes at every corner and its correlation with sign-off, the final
  netlist's equivalence proof, the power breakdown, the
  abstract against the earlier one, each seen to fail on its bad input
  (`make checks-bad`, `make test-floorplan-bad` and `make PRODUCT=dse_rect
  test-floorplan-bad`, `make test-views-bad` and `make
  test-view-correlation-bad` with their `PRODUCT=dse_rect` forms, `make
  test-power-bad`, `make test-view-diff-bad`, `make
  PRODUCT=dse_rect test-view-diff-rect-bad`, runs/equivalence_final.rst).
  Port register skew is the sign-off command's own check, so no script of
  the project measures it.

Open and known weaknesses:

* The kit has no layout of `fakeram_256x64`, so DRC and LVS take the macros
  as their LEF outlines. Timing through the macros rests on a typical-only
  view derated by 10%, and power and IR drop on its Liberty view's figure
  (about 3.4 mW a macro at 1.2 GHz). These figures are estimates.
* Hold at FF has 1.2 ps of margin at sign-off on the L, on a read-return
  input, and the same in the L's hand-off views since release 2.2; the
  derivative has 2.1 ps in both, with a 3 ps routed pad that cost 70 hold
  buffers over a 2 ps pad (runs/release_2.1.rst). The L was not rebuilt
  with the larger pad, since its final DEF is kept as released.
* The sign-off RTL check leaves compare points to random cycles where its
  proof runs out of time, re-encoder check bits among them
  (runs/equivalence_points.rst): 453 of 43,072 in each record run of release
  2.1, which ran two at a time, against 128 in the L's release runs of
  release 2.2 and 131 in the derivative's, and 128 in release 2.0's record. The
  equivalence tool proves each final netlist in full.
* 7,284 inverters sit on a flop's QN on the L (3.0 mW at 1.2 GHz) and 6,905
  on the derivative (3.5 mW); release 1.1's attempts to take them out were
  not kept (runs/recovery_1.1.rst).
* The L's read-return inputs take 965 hold buffers, because the early branch
  may lead the mean by less at 833 ps.
* The timing views are stricter than the block on some configuration and
  snoop ports (the L: 19 ports by up to 10.6 ps at SS and 16 by up to 6.6 ps
  at FF; the derivative: 20 by up to 12.5 ps and 17 by up to 9.6 ps), where
  the layout tool that writes them adds a delay for two inputs of one cell on
  one net, which the sign-off timer does not (doc/integration.rst, Timing
  views against the block). `make liberty-ports` ran again at release 2.2
  on both products and gave the same figures; it was not run at release
  2.3, whose timing views come from the same final DEFs.
* The three mutant survivors of the seed 2 and 3 draws (a decode lane's
  stage valid stuck at 1 or reset to 1) are killed at the lane's ports by
  its own bench, not at the block's: the locked bench does not reach them,
  and no proof shows whether the block's ports can. Draws under other
  seeds were not run.
* Two lanes were estimated, not built (runs/synthesis_lanes.rst).
* The make targets of release 1.2's metal change (`make start-1.1`, `eco-*`)
  were not run at releases 2.0, 2.1, 2.2 and 2.3; rebuild release 1.2 from its
  commit. Their view comparison no longer takes the constraints views,
  which have no namesake across releases 1.1 and 2.2.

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
| `make start-1.1`, `make eco-*` | release 1.2's metal change on release 1.1's layout (kept from release 1.2, not run at releases 2.0, 2.1 and 2.2; rebuild release 1.2 from commit c319f29) |
| `make check-views` | reads every view back, holds every constraints view to plain SDC, and compares the views' timing with the sign-off run of the same layout (`VIEW_SIGNOFF_DIR`, the product's first configuration by default), and on the L the 1.0625 GHz grade's files with the run of signoff/dse.toml (`VIEW_GRADE_SIGNOFF_DIR_941`); `make test-views-bad` shows it failing on bad views, `make test-view-correlation-bad` its correlation on bad inputs |
| `make liberty-ports` | the timing views against the block's own port timing |
| `make hold-groups`, `make hold-correlation` | hold buffers by endpoint group; flow against sign-off hold slack |
| `make power-breakdown` | power and area of the final layout by cell group (`POWER_SIGNOFF_DIR`); `make test-power-bad` shows it failing on altered power files |
| `make scan-shift` | shift simulation through every scan chain |
| `make xcheck` | four-state check of the control outputs after reset |
| `make checks-bad` | the project's checks on bad inputs, each of which must fail |
| `make signoff` | release 2.3 from a clean checkout, for each product in `PRODUCTS` (both by default): synthesis, layout, GDS, views and picture, then the sign-off command with each of the product's configurations (the L: signoff/dse_1200.toml and signoff/dse.toml; the derivative: signoff/dse_rect.toml), each into build/signoff/NAME, and the project's checks on its final layout, the final netlist's equivalence proof and the views' correlation with sign-off, at both grades on the L, among them (outside CI); `SIGNOFF_FLAGS=--release` or `--record` is passed on, one at a time |

### Hand-off views

`make views` writes the L's views into `build/dse/views`, from the final
database, with the 1.2 GHz grade's constraints. Sizes are from release 2.0's
record checkout of commit 99171ee, and release 2.1's record checkout of the
L wrote the same sizes from the same final DEF (SHA-256
43e6358460290bd9...); the LEF comparison is from `make view-diff` on the
working build of commit 99171ee:

| View | File | Size (bytes) | Against release 1.2 |
|---|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 120,639,780 | a new layout |
| Abstract: pins, obstructions cut to the L, supply pins on M9 | `dse.lef` | 1,584,414 | outline and 1,591 pins equal; obstructions differ |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4,224,929, 4,229,583, 4,183,731 | new, at 833 ps |
| Netlist with the scan ports and spares, without fill and taps | `dse.v` | 8,355,388 | a new netlist |
| Parasitics of the routed layout | `dse.spef` | 118,519,196 | new |
| Constraints of the func (833 ps) and shift modes, one file a mode and corner (release 2.2) | `dse_func_SS.sdc`, `_TT`, `_FF`; `dse_shift_SS.sdc`, `_TT`, `_FF` | 712,049, 715,003, 677,045; 2,002,022, 2,004,976, 1,967,018 | new; one file a mode up to release 2.1 |
| Constraints of the func mode at 941 ps, one file a corner (release 2.3) | `dse_941_func_SS.sdc`, `_TT`, `_FF` | 712,049, 715,003, 677,045 | new |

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
sign-off command's SDC procedures. The constraints sizes are from the
working build of release 2.3; the other views are release 2.1's files, unchanged apart
from the SPEF's date line. How each is made, what it was checked against
and what it leaves out is in doc/integration.rst (Hand-off views).

`make PRODUCT=dse_rect views` writes the derivative's views, the same set,
into `build/dse_rect/views`, with the 1.2 GHz grade's constraints.
Sizes are from the derivative's record checkout of commit 65f386f (final DEF
SHA-256 e2657fa0bf8fdb01...), equal to the working build's; the constraints
sizes are from the working build of release 2.3:

| View | File | Size (bytes) | Against the L |
|---|---|---|---|
| Layout, merged with the cell layouts (macros as empty cells) | `dse.gds` | 118,330,826 | a new layout |
| Abstract: pins, obstructions inside the rectangle, supply pins on M9 | `dse.lef` | 1,264,426 | a 254.448 x 127.17 um outline; the same pins, cmd_ and snp_ on the right edge (`make PRODUCT=dse_rect view-diff-rect`) |
| Timing at SS, TT and FF, one corner a session, no input drivers | `dse_SS.lib`, `dse_TT.lib`, `dse_FF.lib` | 4,234,552, 4,213,541, 4,308,016 | new, at 833 ps |
| Netlist with the scan ports and spares, without fill and taps | `dse.v` | 8,317,809 | a new netlist of the same RTL |
| Parasitics of the routed layout | `dse.spef` | 115,125,839 | new |
| Constraints of the func (833 ps) and shift modes, one file a mode and corner (release 2.2) | `dse_func_SS.sdc`, `_TT`, `_FF`; `dse_shift_SS.sdc`, `_TT`, `_FF` | 794,317, 795,205, 798,159; 2,084,144, 2,085,032, 2,087,986 | new; one file a mode up to release 2.1 |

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
