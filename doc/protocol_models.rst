Protocol models
===============

The copy protocol between the engine and the channel scheduler is checked by
two Murphi models in ``model/murphi``. They are run by the model checker
rumur, whose C output is compiled with ``cc -O2 -mcx16``. Both models use the
smallest size at which requests collide: two slots, a copy of three lines so
that a slot is reused, and live writes that make a line stale while its read or
re-read is in flight. Memory is modelled as a version number per line, which
every live write increments.

Running the models
------------------

You run the models and the reference model test from the project root:

============================== ===============================================
Command                        What it does
============================== ===============================================
``make model``                 Generates, compiles and runs both verifiers.
                               Fails on any error, deadlock, liveness failure
                               or a run longer than 300 s.
``make model-counterexamples`` Reruns the pipeline model with each proposed
                               fix turned off. Fails unless each run finds its
                               lost live write again.
``make model-test``            Runs ``tests/test_model.py`` on the reference
                               model and its vectors.
============================== ===============================================

The logs, including every error trace, are written to ``build/model``.
``MODEL_THREADS`` (default 4) sets the verifier's threads.

Message model
-------------

``dse_messages.m`` has one rule for each message at the ports, taken in any
order: read command, re-read, write command, acceptance of the command, the
scheduler's read of memory, each returned beat, each write-data beat, the
snoop offer and its acceptance, core reset assertion and release, the flush
and its acknowledge, and the firmware commands START and ABORT. The engine side
holds the window, the slot table, the stale bits, the re-read counts and the
beats inside the engine. The scheduler side holds the accepted reads, the
held write-data beats, the committed writes and memory.

A message that the receiving state does not expect stops the check with an
error. These are a returned beat that is not outstanding, a beat of the old
epoch after the flush acknowledge, a second read for one slot, a write command
without both beats, a duplicated write-data beat, and a write command outside
the window.

The budgets are two live writes, one core reset and one ABORT. Every rule uses
up a budget or moves the copy forward, so every run of the model ends. Deadlock
detection (a state with no enabled rule) then shows that every run ends with
the copy finished.

Pipeline model
--------------

``dse_sequencer.m`` advances one clock cycle per rule. In each cycle the
scheduler chooses cmd_ready, wd_ready, at most one returned beat and a new
snoop, and the engine then updates all its tables at once. It contains the
window [BASE_LINE, NEXT_LINE), the slot states, the stale bitmap, the rule of
one read outstanding per slot, re-read priority and its exemption from the
window limit, the write command commit rule, the snoop hold on the base line,
and THROTTLE. The datapath is a two-stage decode followed by the output stage
and the line buffer, with the cut-through path, buffer writes that take the
cycle, buffer reads in cycles with no write, and a read that is repeated when
its data cannot land. No other stall or bypass is modelled.

The scheduler performs each read in the cycle that it accepts it, ahead of a
live write snooped in the same cycle. The interface allows this order, and it
gives the engine the oldest data.

Properties
----------

Both models check the same four groups of properties.

=========== =================================================================
Group       Check
=========== =================================================================
Ownership   A read is accepted only for a slot with no read outstanding. The
            beats that a write command writes back carry the number of the
            latest read of their line.
Data        When the scheduler performs an engine write, memory still holds
            the version that the engine read, so no live write is ever
            overwritten by a stale copy.
Order       The window stays within the slots, and every line below
            BASE_LINE has been counted exactly once.
Liveness    From every reachable state the end of the copy can still be
            reached (rumur's liveness property). The message model also
            fails on deadlock.
=========== =================================================================

Decisions taken in the models
-----------------------------

The interface leaves some orders within one cycle open. The readings below
are the RTL's, and the models take them except where a reading says
otherwise.

* A line is in the window from the first cycle in which its read is offered,
  because NEXT_LINE moves past it in that cycle. The pipeline model takes a
  line into the window only when its read is transferred.
* A write command counts as offered from its first cycle on the port, so a
  snoop in that cycle does not mark the line stale. This matches the commit
  rule.
* The next command is chosen from the tables of the previous edge, with the
  snoop of the current cycle as a bypass, so the write of a line snooped in
  that cycle is not offered. The pipeline model chooses from the tables as
  updated in the current cycle, snoop included.
* "Re-read three times" means three or more. The count saturates.
* cmd_flush_ack is a level that the scheduler keeps high until cmd_flush falls,
  and the engine samples it only after rst_n has risen.
* A write command that was offered but not transferred when rst_n falls is
  withdrawn. The scheduler may either discard it in the flush or, if a live
  write to that line is snooped first, perform it before that write. Both are
  safe because the line was not stale when it was committed.

Findings
--------

The pipeline model finds two orders within one cycle that lose a live write
when the snoop rules are read exactly as written. The model in the
repository has a fix for each, and ``make model-counterexamples`` shows each failure again.

**Read and snoop in one cycle** (``READ_SNOOP_FIX``). The shortest trace takes
8 cycles.

===== ====================================================================
Cycle Event
===== ====================================================================
1     The read of line 0 is loaded into the command port.
2     The read of line 0 is transferred, and a snoop of line 0 is
      transferred in the same cycle. The window is still [0, 0), so the
      line is not marked stale. The scheduler performs the read before the
      live write and returns the old version.
3-4   Both beats return and are accepted.
5-7   Both beats leave at the write-data port.
8     The write command is offered and transferred, and the scheduler
      overwrites the live write with the old version.
===== ====================================================================

The proposed fix is a sentence in the section Live-write snoop: "A snoop
transferred in the cycle in which the read of its line is transferred also
marks the line stale." It costs one address compare and a re-read in the rare
case of a collision.

**Re-read and snoop in one cycle** (``REREAD_SNOOP_SET_WINS``). The shortest
trace takes 11 cycles. A snoop of line 0 marks it stale, and in cycle 5 its
re-read is transferred in the same cycle as a second snoop of line 0. If the
clear at the re-read wins, the line is not stale, the re-read returns the data
from before the second live write, and that copy is written back. The proposed
fix is the sentence "A snoop in the cycle in which the re-read of its line is
transferred leaves the line stale."

Both findings become testbench cases:

* A read of NEXT_LINE transferred in the same cycle as a snoop of that line,
  with the scheduler model returning the data from before the live write.
  The line must be read again and memory must end with the live data.
* A re-read transferred in the same cycle as a second snoop of that line, with
  the same check.
* A snoop in the first cycle in which a write command is offered. The line must
  not be read again, and the scheduler model must perform the engine write
  first.

Checks seen to fail
-------------------

Each check was shown to catch a fault by changing the model and running it
again. These runs used one verifier thread.

=================================================== ==========================
Change                                              Result
=================================================== ==========================
READ_SNOOP_FIX set to 0 (pipeline model)            stale copy overwrites a
                                                    live write, 8 cycles
REREAD_SNOOP_SET_WINS set to 0 (pipeline model)     stale copy overwrites a
                                                    live write, 11 cycles
Re-read without waiting for beats in the datapath   line written back by an
(pipeline model)                                    older read
Snoop never marks a line stale (message model)      stale copy overwrites a
                                                    live write
Scheduler acknowledges the flush without discarding beat of an old epoch after
(message model)                                     the flush acknowledge
Engine samples the acknowledge only in reset        deadlock
(message model)
Re-read without waiting for beats in the engine     line written back by an
(message model)                                     older read
=================================================== ==========================

What the models leave out
-------------------------

Both models use two slots and a copy of three lines in place of 128 slots and
a full rank, and only snoops of lines in the copy, since any other snoop has no
effect. Neither models the decode arithmetic, the outcome counters other than
counting each line once, the log, the configuration port, CLEAR_COUNTERS and
LOG_POP.

The message model has no notion of a cycle, so it cannot see two events in
one cycle. It also leaves out THROTTLE and the line buffer. With two live
writes it never reaches the snoop hold, which the pipeline model covers.

The pipeline model leaves out resets, the flush, the epoch and ABORT, which
the message model covers. Its decode is two stages deep instead of ten, and
the line buffer holds four beats. It holds snoops after two re-reads of the
base line instead of three and allows three live writes, so that a snoop meets
the hold. Its liveness property shows that the copy can always still finish,
not that every scheduler that is fair finishes it.

Run times
---------

The figures below are from ``make model`` with four verifier threads, as
reported in ``build/model/dse_messages.log`` and
``build/model/dse_sequencer.log``.

================ =========== ============ ========
Model            States      Rules fired  Time (s)
================ =========== ============ ========
dse_messages     1,045,297   3,794,509    15
dse_sequencer    1,310,491   13,219,616   155
================ =========== ============ ========

Two larger trial runs took too long for the five-minute limit and were cut
down to the sizes above. The message model with four live writes explored
30,330,648 states in 774 s with two threads. The pipeline model with four live
writes and the hold after three re-reads explored 5,802,879 states in 742 s
with four threads. Both found no error.
