Otterburn-DSE plan
==================

Otterburn-DSE rebuilds a retired DDR5 device onto the spare device of one
channel. A copy cursor reads every line of the rank. Each of a line's eight
RS(20,16) codewords is decoded with the failed device as an erasure, the line
is re-encoded with the failed device's symbol on the spare lane, and it is
written back while live traffic continues. The processor has twelve channels
and one engine for each.

The block is one flat level, ``dse``, on ASAP7 with ten ``fakeram_256x64``
macros. It closes at 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C) with
5% OCV, and hold is also timed at FF. The interface specification gives the
ports and registers. This page is the specification of the implementation: its units,
pipeline, floorplan, clocking and power, with the main sizes and margins.

Data flow
---------

A line arrives as two 672-bit beats on the read-return port. Four decode lanes
each take one codeword of a beat, so one beat is decoded every cycle and one
line every two cycles. That is 68 GB/s at 1.0625 GHz, against the channel's
51.2 GB/s. The re-encoded beat goes straight to the write-data output stage
when that stage is free, and otherwise into the line buffer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Read-return ingress
     - dse_ingress
     - Pin registers, the tag query to the slot table, unpacking into codewords
   * - Decode lanes (four)
     - dse_decode_lane
     - Syndromes, erasure-adjusted syndromes, single-error solve, Chien match,
       Forney values, correction
   * - Re-encoder and steering
     - dse_reencode
     - Check symbols from the corrected data, poison marker, failed field
       loaded with the spare symbol
   * - Line buffer
     - dse_line_buffer, dse_sram_256x64
     - Ten macros of 256 x 64 bits, the waiting queue, the output stage and
       cut-through
   * - Sequencer
     - dse_sequencer
     - Window, slot table, stale bitmap, re-reads, snoop hold, command issue,
       flush and epoch
   * - Core status
     - dse_core_status
     - Counters, uncorrectable log, interrupt status, command pulses
   * - Register file
     - dse_regfile
     - AXI4-Lite slave and configuration registers on cfg_clk

The SRAM macros and clock gates stand behind wrappers (``dse_sram_256x64``,
``dse_clock_gate`` around ICGx1). The kit's simulation model of the macro ORs
each write into the stored word, so the project's simulations use their own
behavioural model, tb/models/fakeram_256x64.sv, which the sign-off command is
also given.

Lane count
----------

Four lanes are the plan of record. Two lanes would halve the decode and need
per-beat credits on the read-return port and a two-beat ingress buffer,
because read returns have no ready and the two beats of a line can arrive back
to back. That change would reopen the design review. The first synthesis
decides between them by cell count against the planned 50,000 placed
instances, and runs/ records the count.

Pipeline
--------

Edges are counted from the one that captures a beat at the read-return pins.

===== ===========================================================================
Edge  Stage
===== ===========================================================================
1     Ingress registers at the pins
2     Syndromes S0 to S3 of each codeword
3     Erasure-adjusted syndromes T0 to T2, from the lane's own copy of alpha^f
4     Inverse of T0
5     Error locator X = T1/T0 and the check T2 = X T1
6     Match of X against the 19 surviving positions, inverse of X + alpha^f
7     Error value and erasure value
8     Correction and outcome
9     Re-encoded check symbols, poison, spare symbol placed in the failed field
10    Output stage (cut-through), or buffer write registered at the macro inputs
11    Buffer read address registered at the macro inputs
12    Macros read
13    Output stage loaded from the macros
===== ===========================================================================

Without contention a beat is transferred at the write-data port ten edges
after it was captured, against the 14 that the scheduler's write slots assume.
A beat that waits alone is transferred 13 edges after its capture, one cycle
inside that bound. The raw codewords travel beside the decode (640 bits
for seven stages), and every stage register is clock-gated by its stage's
valid bit.

Stage budget
~~~~~~~~~~~~

A stage has the 941 ps period less 28 ps of setup uncertainty, 5% OCV on the
data path and on the unshared clock path, the clock-to-output of the launching
flop (73 ps for SDFHx1 at SS) and the capture setup. That leaves about 765 ps
of logic and wire. The deepest stage is the GF inverse with the sum
X + alpha^f at edge 6, estimated at 680 ps. The longest wires are the syndrome
trees, about 140 um from each end of the bottom edge to the middle, and the
reach of devices 0 to 9 up to their macros, up to about 120 um.

The buffer read goes from the macro's clock through its output (218 ps at the
typical-only view, derated by 10% to 240 ps), the output-stage select and the
wire into the output-stage flops in one cycle. Every macro input needs about
50 ps of hold at every corner, which the pin channels must leave room to
buffer.

Ports reach their first or last register with the rest of the cycle: 611 ps
after the read return, 566 ps before write data, 516 ps for command and snoop,
and 942 ps on cfg_clk.

Line buffer
-----------

Ten macros side by side in width hold 256 entries of 640 bits, one a beat, at
address {slot, beat}. Macro m holds device fields 2m and 2m+1. The failed
device's field holds the symbol bound for the spare lane, so a stored beat
needs no shifting. On the way out the spare lane takes the failed field and the
failed device's lane is driven with zeros.

A macro has one port, so each cycle is a write or a read for all ten. The rules
of the interface specification (Line buffer ordering) decide which. Every slot has one
entry for each beat, and a line's re-read waits until both old beats have left
the engine, so the buffer cannot overflow, and with the write port stalled all
128 lines of the window can wait. Buffered beats leave at most one every two
cycles (34 GB/s), so 68 GB/s is the cut-through rate.

Sequencer
---------

The cursor reads lines in address order from START_LINE to END_LINE. Lines in
flight form the contiguous window [base, next) of at most 128 lines, and line a
uses slot a mod 128. A snooped live write therefore needs only a range check
and the 128-bit stale bitmap. The ordering rules between a snoop, the engine's
read, its write data, its write command and the scheduler's acceptance were
model-checked before the sequencer was written (Protocol models), and the
interface specification states them.

The command port carries a read and a write for every line, so a line takes
two command cycles, and the port's full rate matches one line every two
cycles. A re-read costs a third.

Clocks, resets and modes
------------------------

========= ======== ========= ======== ==========================================
Clock     Port     func      shift    Registers
========= ======== ========= ======== ==========================================
clk       clk      941 ps    10 ns    Datapath, sequencer, core status, macros (833 ps at 1.2 GHz)
cfg_clk   cfg_clk  1882 ps   10 ns    AXI4-Lite slave, configuration registers (1666 ps at 1.2 GHz)
========= ======== ========= ======== ==========================================

cfg_clk is divided from the core clock's source outside the block, and each of
its rising edges coincides with a rising edge of clk. Paths between the two are
timed in one core cycle, so no crossing has a synchronizer, and the two clocks
are related. Their pins come from separate branches after the divider, so the
constraints add 20 ps of pin-to-pin skew to the uncertainty of paths between
them, in both directions. The integration notes make that skew a chip-level
limit.

Resets are synchronous and active low, one for each domain. The interface
specification (Resets) states what each does alone.

The modes are func and shift. Shift runs both clocks at 100 MHz with scan_en
high. Every flop is a scan flop, on 16 chains that each hold one clock. Clock
gates are ICGx1 cells with the test enable on scan_en. Setup uncertainty is
28 ps and hold uncertainty 8 ps in both modes.

Floorplan
---------

The outline is an L with a 2:1 bounding box whose upper-right quarter belongs
to the channel scheduler. The die and core are drawn as polygons. Utilization
counts standard cells and macros over the L at the floorplan and starts at 52%.
For a bounding box of height H and width 2H the L has an area of 1.5 H^2, so
H follows from the synthesized cell area and the 7,022 um^2 of the ten macros.
The plan's estimate of 8,000 um^2 of cells gives H of about 139 um and arms
69 um deep. The first synthesis replaces the estimate, and the outline is
frozen at RTL freeze.

::

   y=H  +--------------------------+
        | M0  M1  M2  M3  M4       |   channel scheduler
        |  register-file side      |
   y=H/2|                   seq  <-+-- cmd_, snp_ pins on the notch edges
        |  cfg_ pins     solve  ---+--------------------------------+
        |  (left edge)   lanes     |  M5  M6  M7  M8  M9             |
        |                          |                                 |
   y=0  +==========================+=================================+
         devices 0..9 (rr_, wd_)   spare, clk     devices 10..19      x=2H

The read-return and write-data pins go device by device along the bottom edge,
each device's 32 read bits beside its 32 write bits, devices 0 to 9 from left
to right and the spare lane between devices 9 and 10. The clocks enter at the
middle of the bottom edge. Command and snoop pins sit on the notch's inner
edges, near the sequencer. The configuration port, the interrupt, the resets
and scan sit on the left edge, beside the register file. Signal pins use M3,
M5 or M7 on horizontal edges and M4 or M6 on vertical ones.

The bottom strip holds each device's slice in pin order: its ingress flops,
its terms of the syndromes, its correction and its output flops. The
raw-codeword delay registers sit in the corner square and between the rows.
The lanes' solve logic sits at the middle of the long edge, where the syndrome
trees from the two halves meet.

Five macros stand upright in each arm, flush with the arm's far edge. Macros 0
to 4 (devices 0 to 9) stand along the top of the left arm, and macros 5 to 9
(devices 10 to 19) along the notch's lower edge, starting 15 um from the inner
corner to leave that edge's pins room. A macro has all its pins on its left
edge (M4), so macros stand in mirrored pairs (R0 and MY) whose pin edges share
a channel of about 12 um for their interface flops and hold buffers. Three
channels a row need 15 + 5 x 16.72 + 3 x 12 = 134.6 um on the right, and a
strip of about 27 um stays under each row. Devices 0 to 9 reach their macros by
turning up through the corner square, which is the congestion to watch.

Power
-----

The grid has M1 and M2 rails, straps on M5 to M7, and a mesh on M8 and M9 that
carries power alone. Signals route on M1 to M7. The supply is fed at the
chip's bumps, 16 um pads on a 25 um checkerboard, each given as its pad
footprint on the M9 straps. Static IR drop stays within 2% on each rail. LVT
is the main flavour, and SLVT is held to 25% of instances.

The drop on the placed grid lies mostly in the rails and their feeds, under
the syndrome trees, where the cells draw four to five times the average
current. M5 straps therefore feed the rails every 2.7 um, and the M8 and M9
mesh is 2.0 um wide at a 6.0 um pitch, the widest that M8 allows.

Each macro draws the 3 mW that the specification assumes, which is also what
its Liberty view gives on the workload at TT (3.0 mW), so no power is added
to the view. The sign-off runs give 69.4 mW on the workload at TT for release
1.0 (29.9 mW of it in the macros) and 65.3 mW for release 1.1, with drops of
0.62% and 0.59% on VDD (runs/release_1.0.rst and runs/release_1.1.rst).

Rectangular derivative
----------------------

Release 2.1 builds a second product from the same RTL and constraints,
``dse_rect``, for a channel tile whose scheduler abuts the engine's right edge
over its full height. The die is a rectangle of the L's area on the site grid,
4,712 sites by 471 rows (254.448 x 127.17 um, 32,358.2 um^2); the core inside
the 1.08 um margin is 4,672 sites by 463 rows (31,538 um^2), and the band
under the macro row's halo is 81.9 um tall.

The ten macros stand in one row along the top edge, five mirrored pairs (MY,
12 um channel, R0), macro k above devices 2k and 2k+1, each channel over the
meeting point of its pair's inner devices' pins. With the row's origin at
about 84 um, a macro's read data pins lie at 84 to 102 um, its write data at
103 to 121 um and its address, enables and clock at 122 to 126 um, so write
data and address climb about 120 um from the bottom strip. The bottom edge
keeps the L's pin order; its left half takes 714 pins at a step of 0.172 um.
The command and snoop pins stand on the right edge, below the macro row and
level with the sequencer; the configuration, reset and scan pins stay on the
left edge, and the configuration pins carry the band's width on their 832 ps
budget. The sequencer with its stale flags and the outcome table, the
register file and the core status counters sit together at the right, since
the control paths between them are same-cycle on clk. Stage 2 of the lanes is
budgeted on the released reach (about 240 um from device 0 to the farthest
lane), not a shorter one. The grid keeps its layers and pitches, and the
bumps keep release 2.0's 25 um grid clipped to the rectangle, with the macro
row under the rows at about 100 and 125 um.

The settings are flow/product_dse_rect.tcl, read over the common ones, and
the layout lives in build/dse_rect (``make PRODUCT=dse_rect``).
runs/rect_floorplan.rst has the trial placement that confirmed this plan.

RTL freeze
----------

The RTL is frozen at commit 3dc1510. From then on an RTL change needs a reason
from a sign-off report, the review table or a failing test. The outline is
frozen with it. The frozen netlist has 9,266 um^2 of cells, counted at their
scan twins' size, and the ten macros 7,022 um^2, so 52% utilization needs an
L of 31,324 um^2. The height moves on a 0.54 um grid, which gives:

========================= ======================================================
Item                      Frozen value
========================= ======================================================
Bounding box              293.76 x 146.88 um, 43,147 um^2
Die polygon (um)          (0, 0) (293.76, 0) (293.76, 73.44) (146.88, 73.44)
                          (146.88, 146.88) (0, 146.88)
Core polygon (um)         (1.08, 1.08) (292.68, 1.08) (292.68, 72.36)
                          (145.80, 72.36) (145.80, 145.80) (1.08, 145.80)
Core L area               31,413 um^2
Utilization at floorplan  51.9%
========================= ======================================================
