Release 2.5
===========

Release 2.5 adds a test of the line buffer across a core reset and a
planted fault that it must fail. It changes no RTL, constraint, flow or
limit, so both products are release 2.4's layouts, built again from a clean
checkout and signed off at every grade. This record gives the test, the
planted fault, the release runs and what was not run.

The gap
-------

With the reset of the line buffer's read pointer (``queue_head <= '0;`` in
dse_line_buffer, the always_ff that moves the queue pointers) removed, every
test of ``make test`` passed. Without that reset, a core reset leaves the
read pointer at the entry where the last copy's waiting beats ended, while
the write pointer and the count start again at entry 0. The first beat that
waits after the reset is written to entry 0, but its read takes the address
held in the old head entry: a stale address and the data that the macros
hold there leave the write-data port under the new epoch, the beat that
waited is lost, and its line's write command is never offered.

In the locked bench's runs, only the core_reset and cfg_reset tests reset
the core. The copies that stall the write port after a core reset that
followed waiting beats (in core_reset) are all cut off by a later reset,
and the bench then checks the counters, the status and that no command is
offered, not the write data. The cfg_reset test resets the core before any
beat has waited.

The test
--------

tests/directed_tb.sv keeps a write-data scoreboard in every test. Each read
command names the line of its tag; each transferred write-data beat is
compared with the reference codec's rebuild of that line's beat
(tb/dse_tb_pkg.sv, the locked bench's codec), with the failed device
steered to the spare lane; each write command must name the line read with
its tag and find both of its beats transferred since the last flush. A
flush forgets all three. Every test ends by printing how many beats and
write commands it compared.

The new test, ``core_reset_buffer``, stalls the write port for 200 cycles
from the START write of each copy of 64 lines. All 128 beats return within
the stall, and the test checks that at least 64 are still not transferred
at its end (128 in each copy); with one in the output stage, 127 wait in
the line buffer, and the read pointer ends at entry 127 when they have
left. It then runs:

1. a copy of lines 0x2000 to 0x203F, which moves the read pointer;
2. a core reset of the idle engine, and a copy of lines 0x3000 to 0x303F;
3. a copy of lines 0x4010 to 0x404F with a core reset while 127 beats wait,
   the port held stalled through the reset;
4. a copy of lines 0x5020 to 0x505F.

Copies 1, 2 and 4 must end, with 64 write commands, 128 beats and
LINES_DONE 64 each, and no beat may be held at the end without its write
command. ``tests/run_directed.sh`` runs it after the four tests of release
2.4.

On this RTL (commit 00aca16), ``tests/run_directed.sh``::

    core_reset_buffer: 384 write-data beats and 192 write commands compared, 17 passed, 0 failed
    all five tests: 193 passed, 0 failed

The four earlier tests still give 176 checks, and their copies now
compare 144 beats and 72 write commands between them.

With queue_head's reset removed, ``core_reset_buffer`` fails at the first
copy after the first reset::

    FAIL write-data beat with tag 0x100 (line 0x3000, beat 0) differs from the rebuilt beat
    FAIL copy still busy after 200 STATUS reads
    7 passed, 2 failed

In that run the old head entry, 127, had never been written and read as
0, so the read took buffer address 0, which no buffered beat had used: the
stale beat left with the new epoch and the tag of line 0x3000's beat 0,
which had already cut through, and with data that differs from that beat's
and from every beat of lines 0x2000 to 0x203F (a probe of the simulation,
not kept, printed the entries and made the comparison). Line 0x3000's beat
1, which waited, never left. A test that stops
at a failure calls finish_run, which now holds its caller, so no check runs
after the summary line.

The mutation is the planted fault queue_head_no_reset of every sign-off
configuration (signoff/dse_block.toml), with ``tests/run_directed.sh
core_reset_buffer`` as its command, so every sign-off run shows the test
failing on it.

Release runs
------------

Release 2.5 is commit 00aca16. ``make signoff`` ran in two clean checkouts
of that commit with an empty build/ and HOME, one after the other on this
machine: ``make signoff PRODUCTS=dse`` (58.5 minutes) and then ``make
signoff PRODUCTS=dse_rect`` (41.8 minutes). Both ended with status 0::

    SIGNOFF PASS dse_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dse_rect: 30 passed; not applicable: frozen, antenna, rebuilt, levels

runs/signoff_2.5.txt holds the check lines of the three runs. The faults
check passed 8 of 8 in each, queue_head_no_reset among them; mutants 30 of
30, control 20 of 20, and coverage 99.6% of lines and 99.5% of branches, as
in release 2.4. Each final DEF came out byte for byte as release 2.4's:

* the L: fc54631af8614bd466f803c8b0d55da6c63b5f7a163ff86d9515965c443b6bae
* dse_rect: 38887bf8b52e18678507136437b998cf02de29e97a8cc77be51b9e4dc7322e78

The figures read from the runs' reports equal release 2.4's: setup at SS,
TT and FF +6.3 / +118.8 / +177.4 ps on the L at 833 ps, +65.3 / +177.8 /
+236.4 ps at 941 ps and +9.8 / +124.3 / +187.6 ps on dse_rect; hold at SS,
TT and FF +10.5 / +7.6 / +1.5 ps on the L and +7.0 / +6.4 / +2.5 ps on
dse_rect; shift setup at SS +6,400.3 and +6,367.2 ps; port register skew
36.9 and 37.5 ps; IR drop 0.65%, 0.58% (941 ps) and 0.48% on VDD; power at
TT 75.10, 66.65 and 75.12 mW. Of the own checks, in each product: scan
shift through 16 of 16 chains, the four-state check 12 passed, the
floorplan check of the final layout, every view read back and correlated
with its sign-off run, the scan enable window (the L 718.0 / 455.4 ps, dse_rect
654.8 / 400.7 ps at SS / FF) and the final-netlist equivalence, 2,551
compare points.

Not run
-------

* ``make hold-groups`` and ``make power-breakdown``; the bench's FIGURE
  lines were not read.
* No record run: the layouts and their inputs are release 2.4's, so
  runs/signoff.csv keeps release 2.4's record figures, which the release
  runs' record check compared against.
* The other reset values of the RTL were not each removed and tried
  against the tests.
* Mutant draws under seeds other than the default, 2 and 3.
* A further layout of dse_rect for its hold buffer count.
* The make targets of release 1.2's metal change, which run at commit
  c319f29.
