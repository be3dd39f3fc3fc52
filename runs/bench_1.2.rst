Bench for release 1.2
=====================

Release 1.2 (commit 22f5422) sets IRQ_STATUS.UNCORRECTABLE for every
uncorrectable line as BASE_LINE moves past it, whether the log takes the line
or finds it full. The bench of that commit still held the release 1.1 rule and
failed four of its eleven runs on the new RTL (workload, stalls, snoop and
window). Each of them starts a copy with the log still full from an earlier
one, and the workload run read at the end of that copy::

    ERROR cycle 4235: IRQ_STATUS reads 3, expected 1

Every run below used the work tree on 22f5422, that is the bench,
specification and sign-off changes of this record before their commit. The
RTL is that of the work tree except where the table names release 1.1.

Bench changes
-------------

The scoreboard now expects UNCORRECTABLE for every uncorrectable line that
BASE_LINE passes, and no longer only for a logged one. That is the only
expected value that changed. The expected log, LOG_OVERFLOW and counters are
as before, and no check was removed.

A twelfth run, ``+test=log_full``, was added to the bench plusargs of
design.json. It enables UNCORRECTABLE alone in IRQ_ENABLE and checks
IRQ_STATUS, cfg_irq, LOG_COUNT (16), LOG_HEAD (the first logged line) and
LOG_OVERFLOW after each of these cases:

* Sixteen uncorrectable lines are logged and IRQ_STATUS is cleared. One more
  uncorrectable line must set UNCORRECTABLE and raise cfg_irq.
* The clear lands on the edge on which BASE_LINE passes an overflowed line.
  The bit must stay set.
* The clear lands one edge before and one edge after that edge. The bit must
  be set and clear respectively. These two cases prove that the bench places
  the clear on the edge it intends.
* Two overflowed lines pass BASE_LINE in consecutive core cycles, with the
  clear on the second one's edge. The bit must stay set.

To place the clear, the bench holds the line's write command on the command
port and transfers it against the edge on which the IRQ_STATUS write acts. The
specification now states that edge (Configuration port), which is the same in
both releases. Each placement and the consecutive overflow are required
cases of the run.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's RTL was taken from its commit and built with the new bench in
Verilator, with the compile options of tests/run_bench_verilator.sh, from the
project's root::

    git archive 56472f9 rtl | tar -x -C /tmp/bench12/rtl11
    rtl=/tmp/bench12/rtl11/rtl
    verilator --binary --timing -j 8 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --top-module dse_tb -Mdir /tmp/bench12/b11all -o dse_tb \
        $rtl/dse_pkg.sv $(ls $rtl/*.sv | grep -v _pkg.sv) \
        tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
        tb/dse_tb_pkg.sv tb/dse_tb.sv
    /tmp/bench12/b11all/dse_tb +test=log_full +period_ns=0.941

The same build with rtl/ of the work tree gave the 1.2 column. The first
case of the new run fails on release 1.1::

    ERROR cycle 407: IRQ_STATUS reads 1 after line 7100003 found the log full, expected UNCORRECTABLE set
    ERROR cycle 410: cfg_irq is 0 after line 7100003 found the log full with UNCORRECTABLE enabled alone
    ERROR cycle 539: IRQ_STATUS reads 1, expected 3
    ERROR cycle 701: IRQ_STATUS reads 1 after a clear on the edge on which BASE_LINE passed overflowed line 7200003, expected UNCORRECTABLE set

================ ================ ================
Run              RTL of 56472f9   RTL of the work
                 (release 1.1)    tree on 22f5422
================ ================ ================
workload         fail             pass
errors           pass             pass
capacity         pass             pass
stalls           fail             pass
snoop            fail             pass
phases           pass             pass
core_reset       pass             pass
cfg_reset        pass             pass
window           fail             pass
log_full         fail             pass
random, seed 1   pass             pass
random, seed 2   pass             pass
================ ================ ================

The four older runs fail on release 1.1 with ``IRQ_STATUS reads 1, expected
3`` at the end of their copies that found the log full. The errors run pops
the log after each copy, so its overflows come after logged lines and read
the same in both releases.

Planted fault
-------------

The fault ``irq_old_set_term`` in signoff/dse.toml patches
rtl/dse_core_status.sv (tests/faults/irq_old_set_term.patch) so that the
log's ``pushed`` output is again the set term of irq_status[1]. Its command
builds the bench in Verilator and runs ``+test=log_full`` alone, in about
100 seconds, and the fault is caught when the run prints ``found the log
full, expected UNCORRECTABLE set``. ``signoff run signoff/dse.toml --only
faults --out /tmp/bench12/so_faults`` gave::

    PASS  faults       2 of 2 items passed, 198 s

with ``the command exited with 1 and printed 'found the log full, expected
UNCORRECTABLE set'`` for this fault, and the withdrawn macro caught as before.

Test run
--------

``signoff run signoff/dse.toml --only lock,design,bench,mutants,coverage
--out /tmp/bench12/so_test`` (the checks of ``make test``) took about 4
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 29 s
    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 233 s
    SIGNOFF PARTIAL dse (not signed off): 5 passed; not run: gatesim, ...

The design check counts 12 runs, the most it allows. Mutants were caught 30
of 30 over all modules and 20 of 20 in control logic. Coverage is 99.6% of
lines and 99.5% of branches, the same as at releases 1.0 and 1.1, with only the
saturation branch of the counters not reached. The twelve runs took 4.2
seconds together in the sign-off command's build (rtl_simulation_s 4.163,
log_full 0.1 s), and 26
seconds in the unoptimized build above (log_full 0.4 s), against the bench's
budget of 40. Two comments of the bench were reworded after this run, and
lock, design and bench passed again on the final text.

Not run
-------

The bench was not run on the synthesized or final netlists (gatesim), and
no check of the layout, timing or release was run. tests/run_bench_verilator.sh
and tools/run_bench.sh keep their own copy of the run list, which does not
name log_full yet, so both stop at their check against design.json until it
is added. Neither was run. The reference model (model/dse_model.py) covers
the codec and not the registers or the log, so it did not change.
