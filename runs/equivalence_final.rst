Equivalence of the final netlist
================================

The final netlist of release 1.0 (``build/dse/final/dse.v`` of the clean
build of commit d970bc9, SHA-256 6a95eb8ab087...) was proved equal to the RTL
in functional mode by the equivalence tool. The netlist holds 474,029 fill
and tap cells, one tie cell, the clock tree buffers, the hold buffers of the
routed ECO, 13,851 scan flops on 16 stitched chains, ``scan_en``,
``scan_in`` and ``scan_out``. The RTL is that of the release, unchanged up
to commit d8d9fc3, on which the runs below were made.

Until now the equivalence tool proved only the placed netlist
(``make equivalence``), and the sign-off command's own RTL check of the final
netlist left 127 of 43,072 compare points to random cycles (Undecided compare
points of the RTL check, "What stays undecided"). ``make equivalence-final``
now proves the final netlist, and ``make signoff`` runs it as one of its
checks after the sign-off command.

Command and result
------------------

::

    make equivalence-final EQ_THREADS=4 \
        EQ_FINAL_NETLIST=RELEASE/build/dse/final/dse.v \
        SYNTH_DIR=RELEASE/build/dse/synth

``RELEASE`` is the checkout that built release 1.0. The target took 34 s of
wall time, 26 s of it in the proof, with 4 threads and 1.4 GB of memory. The
result is equivalent, with exit status 0, and the log's verdict line is kept
in the team tools notes (Team tools, "Equivalence").

======================================= =================
Figure                                  Final netlist
======================================= =================
Compare points compared                 2,551 of 2,551
Outputs among them                      769
Macro pins among them                   750
Sequential outputs, RTL and netlist     14,195 and 14,195
Open or undecided compare points        0
Exit status                             0
======================================= =================

The compare points are those of the RTL read at word level, so their count
does not match the sign-off command's 43,072 bit-level points. Every compare
point is decided, so the function behind the re-encoder check bits and
syndrome bits that the sign-off command's RTL check leaves to random cycles
is covered by this proof. That check still reports them as undecided.

The first run and the change
----------------------------

Run as it was (``make equivalence`` with ``EQ_NETLIST`` set to the final
netlist, at commit aba3f34), the proof passed in 30 s. It passed only
because the equivalence tool drops every instance of a cell that no library
defines and that has no pins: its verdict listed 474,029 dropped instances,
which are exactly the fill and tap cells. The tie cell, the clock tree and
hold buffers and the scan flops are read through their Liberty functions,
and the scan path is cut by holding ``scan_en`` at 0, so none of these needed
work.

The copy of the netlist that the proof reads now leaves out the fill, tap and
decap cells by name, and stops at such a cell that has a connection. The
proof is then set to refuse any cell that it would have to drop or guess at,
so any other unknown cell ends the run as refused (exit 3) instead of
passing. The same scripts proved
the release's placed and synthesized netlists (``make equivalence`` with
``EQ_NETLIST`` set to each, 42 s each, both exit 0).

======================================= ============== ==============
Figure                                  As it was      Changed
======================================= ============== ==============
Result                                  exit 0         exit 0
Cells left out of the copy              0              474,029
Instances dropped by the tool           474,029        0
Unknown cell without pins               dropped        refused
Wall time of the target                 30 s           34 s
======================================= ============== ==============

Bad inputs
----------

Three altered copies of the final netlist, each with one line changed
(instances ``output4800``, ``_054714_`` and ``_055726_``), were given to
``make equivalence-final``. Every one failed the target. A real fault can end
without an answer (exit 2), which the target also counts as a failure.

=========================================== ============================== ===========
Change to the final netlist                 Result                         Time
=========================================== ============================== ===========
Output buffer of ``cmd_valid`` made an      not equivalent (exit 1),       2 min 37 s
inverter                                    ``cmd_valid`` differs in a
                                            two-cycle trace
One XOR2 gate made an XNOR2                 no answer (exit 2), no         27 min
                                            relation between the
                                            registers found
One AND2 given a cell type that no          refused (exit 3)               10 s
library defines
=========================================== ============================== ===========

Other runs were using the machine (load average 14 to 34 on 15 cores), so
the times of this section are longer than an idle machine would give.

What is not covered
-------------------

* Scan mode. ``scan_en`` is held at 0 and ``scan_out`` is not compared, so
  the chains are checked by ``make scan-shift`` alone.
* Glitches on clocks and resets, and the crossings between ``clk`` and
  ``cfg_clk``. The sign-off command's crossing check covers the crossings.
* The contents of the ten line-buffer macros, which are compared at their
  pins only.
* Power-up. The proof shows that each power-up state of the netlist acts as
  some power-up state of the RTL, and says nothing of the reset sequence.
* Timing, and the fill and tap cells, which have no function. Sign-off's
  timing, DRC and LVS checks cover them.
