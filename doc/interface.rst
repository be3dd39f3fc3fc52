Otterburn-DSE interface
=======================

Otterburn-DSE copies every line of a DDR5 rank from a retired device onto the
spare device. You give it the failed device and a range of line addresses
through the configuration port. It reads each line through the scheduler,
corrects each codeword with the failed device as an erasure, re-encodes it with
the failed device's symbol on the spare lane, and writes it back. This page
defines what you see at the ports and registers. Every figure that a test needs
is given here once.

Clocks and resets
-----------------

============ ========= ===========================================================
Port         Direction Meaning
============ ========= ===========================================================
clk          in        Core clock: 941 ps (1.0625 GHz grade) or 833 ps (1.2 GHz grade).
rst_n        in        Core reset, active low, synchronous to clk.
cfg_clk      in        Configuration clock, clk divided by two outside the block.
cfg_rst_n    in        Configuration reset, active low, synchronous to cfg_clk.
============ ========= ===========================================================

Every rising edge of cfg_clk coincides with a rising edge of clk. Paths between
the two clocks are timed in one core cycle, and the block has no synchronizer.
A reset must be held low for at least one full cycle of its own clock
(two core cycles for cfg_rst_n).

Data format
-----------

A line is 128 bytes and travels as two beats of 672 bits. A beat holds 21
device fields of 32 bits. Device ``d`` occupies bits ``[32d+31:32d]``, and the
spare lane is device 20. Within a device field, codeword ``k`` of the beat
(``k`` from 0 to 3) takes bits ``[8k+7:8k]``. Beat 0 carries codewords 0 to 3
of the line and beat 1 carries codewords 4 to 7.

Each codeword is RS(20,16) over GF(2^8) with the field polynomial
x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. The symbol of device ``d`` is the
coefficient of x^d. The generator is
g(x) = (x+alpha^0)(x+alpha^1)(x+alpha^2)(x+alpha^3). The code is systematic
with the check symbols on devices 0 to 3 and the data on devices 4 to 19: the
data symbols form m(x) = sum of data_i x^i with data_i on device 4+i, and the
check symbols are the remainder of x^4 m(x) divided by g(x).

The spare-lane field of a read-return beat is ignored.

Decoding and outcomes
---------------------

With ``f`` the failed device, the engine computes the syndromes
S_j = r(alpha^j) for j = 0 to 3 and the erasure-adjusted syndromes
T_j = S_(j+1) + alpha^f S_j for j = 0 to 2. Each codeword then ends in one of
four outcomes.

==== ================== ============================================================
Code Outcome            Condition and correction
==== ================== ============================================================
0    clean              All S_j are zero. Nothing is changed.
1    erasure            All T_j are zero and some S_j is not. The symbol of device
                        f is corrected by S_0.
2    erasure and error  T_0 is not zero, X = T_1/T_0 equals alpha^i for a device
                        i from 0 to 19 other than f, and T_2 = X T_1. The symbol
                        of device i is corrected by e = T_0/(X + alpha^f), and the
                        symbol of device f by S_0 + e.
3    uncorrectable      Every other case, including X outside the twenty devices
                        and a non-zero T with T_0 = 0.
==== ================== ============================================================

An error on the failed device itself is an erasure (outcome 1).

The engine then re-encodes each codeword. The check symbols are computed again
from the data symbols (devices 4 to 19) after correction. For an uncorrectable
codeword the data symbols are used as received, and the check symbols are the
encoded ones XOR the poison marker.

========================= ====== ====== ====== ======
Check symbol (device)     0      1      2      3
========================= ====== ====== ====== ======
Poison marker (XOR)       0x5A   0xC3   0x96   0x3C
========================= ====== ====== ====== ======

A poisoned codeword reads back as uncorrectable with any device as the erasure,
and it lies more than two symbols from every codeword, so a reader without an
erasure also finds it uncorrectable.

Spare steering
--------------

In a write-data beat, device field 20 (the spare lane) carries the re-encoded
symbol of device f, and device field f is driven with zeros. Every other field
carries its re-encoded symbol. The 640 bits of devices 0 to 19 are what the line
buffer holds, with field f holding the spare symbol.

Read return
-----------

============ ========= ====== ==============================================
Port         Direction Width  Meaning
============ ========= ====== ==============================================
rr_valid     in        1      A beat is on rr_data in this cycle.
rr_tag       in        9      {epoch, slot[6:0], beat} of the read.
rr_data      in        672    The beat.
============ ========= ====== ==============================================

Read returns have no ready. The scheduler returns exactly two beats for each
read command that it accepted, in any order and with any spacing, one beat a
cycle at most, and never more than one copy of a beat. Beats of different reads
may interleave.

The engine accepts a returned beat when its epoch equals the current epoch, no
flush is pending, the slot holds a line whose read has that beat outstanding,
and the line is not stale. Every other beat is dropped and counted in
DROPPED. A beat is judged in the cycle after its return, so a beat returned in
the cycle of a snoop that makes its line stale, or later, is dropped. A dropped
beat that was outstanding for its slot is no longer outstanding.

Write data
----------

============ ========= ====== ==============================================
Port         Direction Width  Meaning
============ ========= ====== ==============================================
wd_valid     out       1      A beat is offered.
wd_ready     in        1      The scheduler takes the beat.
wd_tag       out       9      {epoch, slot[6:0], beat} of the beat.
wd_data      out       672    The re-encoded, steered beat.
============ ========= ====== ==============================================

The transfer happens in a cycle with wd_valid and wd_ready high. Once raised,
wd_valid stays high and wd_tag and wd_data stay unchanged until the transfer.
Beats leave in any order, and wd_tag names each one. The scheduler holds the
data of each tag until the write command of that line arrives. A later beat
with the same tag replaces the one held.

Without contention (wd_ready high, no older beat waiting) a beat captured at
the read-return pins on clock edge ``n`` is transferred at the write-data port
on edge ``n+10``. The latency bound is 14 edges.

Command
-------

============== ========= ====== ==============================================
Port           Direction Width  Meaning
============== ========= ====== ==============================================
cmd_valid      out       1      A command is offered.
cmd_ready      in        1      The scheduler takes the command.
cmd_write      out       1      1 for a write-back, 0 for a read.
cmd_poison     out       1      Write-back of a line with an uncorrectable
                                codeword (0 for reads).
cmd_addr       out       32     Line address.
cmd_tag        out       8      {epoch, slot[6:0]}, slot = cmd_addr mod 128.
cmd_flush      out       1      The engine asks the scheduler to discard all
                                its earlier reads and held write data.
cmd_flush_ack  in        1      The scheduler has done so.
============== ========= ====== ==============================================

A command is transferred in a cycle with cmd_valid and cmd_ready high. Once
raised, cmd_valid stays high and the other command outputs stay unchanged until
the transfer.

The write command of a line is offered only after both of its beats have been
transferred at the write-data port. The line's write is committed in the first
cycle in which its write command is offered, and the scheduler must perform it
before every live write to that line whose snoop is accepted in that cycle or
later.

cmd_flush is high while rst_n is low and stays high after reset until the
engine samples cmd_flush_ack high. It falls in the next cycle. While cmd_flush
is high the engine offers no command and drops every returned beat. When the
scheduler sees cmd_flush, it must discard every engine read that it has not
fully returned and every held write-data beat whose write command it has not
accepted, and only then raise cmd_flush_ack. It holds cmd_flush_ack high
until cmd_flush falls, and may hold it high at any time when it has nothing of
the engine's left. The engine samples cmd_flush_ack only while rst_n is high.

A command that is offered but not transferred when rst_n falls is withdrawn.
The scheduler may perform or discard such a write, since its data is
complete.

Live-write snoop
----------------

============ ========= ====== ==============================================
Port         Direction Width  Meaning
============ ========= ====== ==============================================
snp_valid    in        1      The scheduler reports a live write.
snp_ready    out       1      The engine takes the report.
snp_addr     in        32     Line address of the live write.
============ ========= ====== ==============================================

The scheduler must offer the snoop of a live write before it orders that
write, and order the live write in the cycle the snoop is transferred. A read
command accepted after that cycle returns the live data.

NEXT_LINE moves past a line in the first cycle in which its read is offered,
so a line is in the window from then on. A snoop whose address lies in the
window [BASE_LINE, NEXT_LINE) marks the line stale unless the line's write
command is offered in that cycle or was offered earlier. A snoop in the cycle
in which the re-read of its line is transferred leaves the line stale. A stale
line is
not written back. Its returning beats are dropped, and it is read again once
both beats of the earlier read have left the engine (transferred at the
write-data port or dropped). Any other snoop is taken and has no effect.

snp_ready is low while rst_n is low. It is also low while the line at
BASE_LINE has been re-read three times or more while at BASE_LINE and has not
yet offered its write
command. A re-read counts when its command is transferred, and only if its
line is at BASE_LINE in that cycle. snp_ready comes from a register, so in
each cycle it follows the state left by the previous edge: it goes low in the
cycle after the transfer of the third re-read, and it is already high in the
first cycle in which the line's write command is offered. The scheduler must
keep serving engine commands, returns and write data while snp_ready is low.

Copy operation
--------------

Lines in flight form the window [BASE_LINE, NEXT_LINE), at most 128 lines,
and line ``a`` uses slot ``a mod 128``. The engine offers commands in this
order of preference: the write command of a line whose beats have both been
transferred and that is not stale, then the re-read of a stale line, then the
read of NEXT_LINE. A write is offered at the earliest in the second cycle after
the transfer of its line's second beat, and a re-read in the third cycle after
the return of the last beat that is dropped. A new read can be offered in
between. A new read is loaded only if, in the cycle before, the window holds
fewer than 128 lines, NEXT_LINE is below END_LINE, no more than THROTTLE beats
wait in the line buffer, and the copy has not been aborted. Each slot has at
most one read outstanding. Re-reads are not limited by the window or by
THROTTLE.

A line is done when its write command has been transferred. BASE_LINE moves
past done lines in address order, one a cycle. On each clk edge it advances by
one when the write command of the line at BASE_LINE was transferred on an
earlier edge, so it first moves on the edge after that transfer. Because
BASE_LINE passes each line once, a line snooped after its write-back was
accepted is still counted once. If any
codeword of a line was uncorrectable, the edge on which BASE_LINE moves past
the line logs it, unless the log is full, and sets IRQ_STATUS.UNCORRECTABLE,
whether the line was logged or not. The copy ends, with BUSY cleared and
IRQ_STATUS.DONE set, on the clk edge after BASE_LINE reaches END_LINE, or after
the window of an aborted copy empties.

With wd_ready and cmd_ready high and returns within the window, the engine
writes one line every two cycles (68 GB/s). Beats that must wait go into the
line buffer, and buffered beats leave at most one every two cycles. The buffer
holds 256 beats, so all 128 lines of the window can wait with the write port
stalled.

Line buffer ordering
--------------------

A beat that leaves the decode goes straight to the output stage whenever the
stage is empty or transfers in that cycle, even while older beats wait. Write
order is free, and wd_tag names every beat. Otherwise the beat is written into
the buffer at address {slot, beat}, and a write takes the cycle because the
decode cannot stall. Waiting beats are read oldest first, in cycles with no
write. A read whose data finds the output stage still full, or taken by an
arriving beat, is repeated, and a waiting beat is released only when its data
reaches the output stage. A waiting beat therefore leaves only in a cycle in
which no beat leaves the decode. Accepted returns in every cycle hold it, and
BASE_LINE with it, for as long as they last. Live writes to other lines of the
window at one every two cycles bring such returns, but they exceed the
channel's 51.2 GB/s.

Configuration port
------------------

The configuration port is an AXI4-Lite slave on cfg_clk with a 12-bit address
and 32-bit data. All signals are named ``cfg_`` followed by the AXI4 name in
lower case: awvalid, awready, awaddr, wvalid, wready, wdata, wstrb, bvalid,
bready, bresp, arvalid, arready, araddr, rvalid, rready, rdata, rresp. cfg_irq
is the interrupt output, a cfg_clk register of IRQ_STATUS and IRQ_ENABLE. It
is high after an edge that samples a bit of IRQ_STATUS set and enabled, and
low after an edge that samples cfg_rst_n low.

The slave takes a write when both the address and the data are valid, and has
one write and one read in progress at most. Byte strobes apply to every
writable register, CONTROL and IRQ_STATUS included. An address that is not a
multiple of 4 is unmapped, and a write or read of an unmapped address returns
SLVERR (0b10) and has no effect. Every other response is OKAY. A read returns
the value that the register holds in the cycle before the cfg_clk edge that
takes the address. A read and a write accepted on the same cfg_clk edge are
both served, so the read returns the value from before the write.

============ ====== ====== =============================================================
Register     Offset Access Meaning
============ ====== ====== =============================================================
CONTROL      0x000  W      Commands, read as zero: bit 0 START, bit 1 ABORT,
                           bit 2 CLEAR_COUNTERS, bit 3 LOG_POP.
FAILED       0x004  RW     Failed device, bits [4:0], reset 0.
START_LINE   0x008  RW     First line address of the copy, reset 0.
END_LINE     0x00C  RW     Line address after the last one, reset 0.
THROTTLE     0x010  RW     Bits [8:0]: waiting beats above which no new read
                           is issued, reset 64.
IRQ_ENABLE   0x014  RW     Bits [2:0], reset 0.
IRQ_STATUS   0x018  R/W1C  Bit 0 DONE, bit 1 UNCORRECTABLE (BASE_LINE moved
                           past an uncorrectable line, logged or not), bit 2
                           CORE_RESET (a core reset has ended, reset value 1).
STATUS       0x01C  R      Bit 0 BUSY, bit 1 FLUSHING (cmd_flush), bit 2 ABORTED,
                           bit 3 CONFIG_ERROR, bit 4 LOG_NOT_EMPTY, bit 5
                           LOG_OVERFLOW, bit 8 EPOCH.
NEXT_LINE    0x020  R      Line address of the next new read, reset 0.
BASE_LINE    0x024  R      Oldest line not yet done, reset 0.
LINES_DONE   0x028  R      Lines done.
CW_CLEAN     0x02C  R      Codewords with outcome 0.
CW_ERASURE   0x030  R      Codewords with outcome 1.
CW_CORRECTED 0x034  R      Codewords with outcome 2.
CW_UNCORR    0x038  R      Codewords with outcome 3.
DROPPED      0x03C  R      Returned beats dropped at ingress.
LOG_HEAD     0x040  R      Address of the oldest logged line, zero when empty.
LOG_COUNT    0x044  R      Bits [4:0]: lines in the log, 16 at most.
REREADS      0x048  R      Re-reads issued.
============ ====== ====== =============================================================

The counters from LINES_DONE to REREADS are 32 bits wide and saturate. They
count only events that occur while the engine is busy. A line and its eight
codewords are counted together, in LINES_DONE and the four codeword counters,
on the clk edge after the edge on which BASE_LINE moves past the line.
DROPPED counts on the second clk edge after the edge that captures a dropped
beat, and REREADS on the edge after the re-read's transfer.

CLEAR_COUNTERS sets the counters to zero and clears LOG_OVERFLOW. An event on
the edge on which CLEAR_COUNTERS acts is not counted, and LOG_OVERFLOW set on
that edge stays set. A clear that acts on the edge on which BASE_LINE moves
past a line therefore leaves that line counted with its eight codewords, and
one that acts on the following edge clears the line with its codewords. After
any clear, CW_CLEAN + CW_ERASURE + CW_CORRECTED + CW_UNCORR equals
8 x LINES_DONE.

The log keeps the first 16 uncorrectable lines that are not popped. A line
that finds it full is not logged and sets LOG_OVERFLOW, and like every
uncorrectable line it sets IRQ_STATUS.UNCORRECTABLE. The line itself changes
neither LOG_COUNT nor LOG_HEAD. LOG_POP removes the oldest entry and has no
effect on an empty log. A LOG_POP and an uncorrectable line that BASE_LINE
moves past on the same edge both see the log as it was before that edge. On an
empty log the pop does nothing and the line is logged. On a full log the line
is not logged, LOG_OVERFLOW is set and the pop removes the oldest entry.

START begins a copy if the engine is idle. It loads FAILED, START_LINE and
END_LINE into the core, sets NEXT_LINE and BASE_LINE to START_LINE, and clears
ABORTED and CONFIG_ERROR. If FAILED is above 19, nothing starts, ABORTED
keeps its value and CONFIG_ERROR is set. A copy with END_LINE at or below
START_LINE ends at once with no line read. START while busy has no effect.
ABORT stops new reads of a busy engine. ABORTED is set on the edge on which
ABORT acts, while the lines already read finish, and the engine then goes
idle. An ABORT that acts on the edge on which the copy ends still sets
ABORTED. A write with both START and ABORT set starts nothing. The core sees
each CONTROL write once, and each of its commands acts on the second clk edge
after the cfg_clk edge on which the slave takes the write. After ABORT, a new
read can still be loaded on that edge.

FAILED, START_LINE and END_LINE may be written at any time. The core reads them
only at START. THROTTLE is read by the core in every cycle.

IRQ_STATUS bits are set by core events and cleared by writing 1. DONE is set
when a copy ends, UNCORRECTABLE on each edge on which BASE_LINE moves past an
uncorrectable line, and CORE_RESET when a core reset ends. A write of
IRQ_STATUS clears its bits on the edge on which a CONTROL command taken with it
would act. A bit set by an event on that same edge stays set, because events
take precedence over the clear.

Resets
------

A core reset (rst_n low) alone returns the core to idle. The window, slot
table, pipeline, line buffer, counters, log and IRQ_STATUS go to their reset
values, BUSY, ABORTED and CONFIG_ERROR clear, and IRQ_STATUS.CORE_RESET is
set. The epoch inverts on the first clk edge that samples rst_n low and is not
changed by cfg_rst_n alone. cmd_flush is high during the reset and until the
scheduler acknowledges. The configuration registers keep their values. A write
of CONTROL or IRQ_STATUS has no effect when the clk edge on which it acts, or
the clk edge before it, samples rst_n low. While the core is in reset, reads of
its registers return their reset values.

A configuration reset (cfg_rst_n low) alone returns FAILED, START_LINE,
END_LINE, THROTTLE and IRQ_ENABLE to their reset values, ends any transfer in
progress on the configuration port, and holds every ready and valid output of
that port low. A running copy goes on with the values loaded at START, and
takes THROTTLE's reset value. No command is seen by the core because of the
reset.

Both resets together, that is rst_n low on a clk edge on which the core sees
cfg_rst_n low, as at power-up, also set the epoch to 0. The core sees
cfg_rst_n through a cfg_clk register, one cfg_clk cycle after the pin.

No port accepts a transfer while its own logic is in reset. Returned beats are
dropped while rst_n is low. The outputs come from registers, so wd_valid,
cmd_valid and snp_ready are low from the first clk edge that samples rst_n low
until the reset ends, and cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and
cfg_rvalid likewise on cfg_clk. A transfer in the cycle before that first edge
completes normally, and the commands of a CONTROL or IRQ_STATUS write taken
then act once on the core. A START among them loads the reset values of
FAILED, START_LINE and END_LINE, which those registers take on that edge. A read command or write data taken then is discarded
by the flush that follows, and a write command taken then is a complete write.

Scan
----

============ ========= ====== ==============================================
Port         Direction Width  Meaning
============ ========= ====== ==============================================
scan_en      in        1      Shift enable, low in functional mode.
scan_in      in        16     Chain inputs.
scan_out     out       16     Chain outputs.
============ ========= ====== ==============================================

Chains 0 to 14 hold the clk registers and chain 15 holds the cfg_clk registers.
In shift mode both clocks run at 100 MHz with scan_en high. Clock gates pass
the clock while scan_en is high.

Changes in release 1.2
----------------------

In release 1.1, IRQ_STATUS.UNCORRECTABLE was set only when a line was logged.
An uncorrectable line that found the log full (16 lines not popped) set only
STATUS.LOG_OVERFLOW and raised no interrupt. If your driver clears
UNCORRECTABLE before it pops the log, it learned of later uncorrectable lines
only by polling STATUS. From release 1.2, every uncorrectable line sets
UNCORRECTABLE as BASE_LINE moves past it, logged or not.

The log, LOG_COUNT, LOG_HEAD, LOG_OVERFLOW and the counters behave as in
release 1.1, and an event on the edge of its clear still leaves the bit set.
The edge on which a write of IRQ_STATUS clears its bits is now stated under
Configuration port. It has not changed since release 1.1.

Changes in release 2.0
----------------------

Release 2.0 adds the 1.2 GHz grade: clk at 833 ps and cfg_clk at 1666 ps. The
function, every port's cycle behaviour, the registers and the latency (a lone
beat's write data on edge n+10 after its read return) are those of release
1.2 at either grade. The block's outline and pins are release 1.2's.

Changes in release 2.1
----------------------

Release 2.1 adds a second product of the same RTL, ``dse_rect``: the block in
a 254.448 x 127.17 um rectangle, at the 1.2 GHz grade. Its ports, their
function and cycle behaviour, the registers and the latency (a lone beat's
write data on edge n+10 after its read return) are those of release 2.0.
Every pin keeps its name, direction, use and layer class; the command and
snoop pins stand on the rectangle's right edge instead of the L's notch
(integration notes, The rectangular derivative). The L is unchanged.
