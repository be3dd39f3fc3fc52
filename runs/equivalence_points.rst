Undecided compare points of the RTL check
=========================================

The sign-off RTL check of the layout of commit 3548577 (full run at commit
88ee830) proved all compare points but 270 of 43,072, which it left to
20,000 random cycles. Its work folder lists them (rtl/points.txt) and gives
the proof's command: an internal-equivalence pass and a SAT pass, each
stopped at 3,000 conflicts.

What stays undecided
--------------------

======================================================= ==========
Compare points                                          Undecided
======================================================= ==========
Re-encoder check bits, out_codeword[0:31], four lanes   128 of 128
Decode stage-2 syndrome bits, four lanes                109 of 128
Line-buffer macro addresses                             32
Decode lane 3, stage5_consistent                        1
All                                                     270
======================================================= ==========

The re-encoder's data bits (out_codeword[32:159]) are all proved.

Cause
-----

Each check bit is a parity over 59 to 76 data bits, and each syndrome bit
over 20 to 86. Synthesis builds these trees from full-adder sums and AO32
forms, timed for speed and shared across bits: 643 of lane 0's 1,004
re-encoder gates serve more than one check bit. Simulated on random inputs,
only 16 of the 623 lane-0 gates that mix data symbols compute a value that
the RTL's own tree also computes. The internal-equivalence pass therefore
finds almost no common inner nodes, and the SAT pass meets its conflict limit
on what is left, a wide parity.

The limit was measured on small generated circuits, two XOR trees of the same
inputs grouped differently, with the same proof command: up to 14 inputs
always proved, 16 inputs 4 of 5, 17 inputs 3 of 5, 18 to 20 mostly not, and
24 to 64 never. A larger proof budget would not reach 59 inputs.

Registers are not the cause: the synthesis keeps them unmerged and named.

The attempt
-----------

The RTL names the symbol products of the re-encoder (term) and the check
symbols (check). Kept whole at synthesis, the re-encoders keep those nets, so
each check bit becomes a parity of 16 product bits that the RTL also has (17
where the poison marker enters). tools/synth.tcl now sets the four
re-encoder instances dont-touch. The function is unchanged: the project's
own equivalence run (make equivalence-synth) proved the new synthesized netlist equal
to the RTL.

Judged by the sign-off RTL check (``signoff run ... --only rtl``) on
unplaced DEFs written from each synthesized netlist:

======================================= ============ ============
Compare points left to random cycles    Before       Kept whole
======================================= ============ ============
Re-encoder check bits                   128          27
Syndrome bits                           109          105
Line-buffer addresses                   17           3
stage5_consistent                       1            0
All, of 43,072                          255          135
Cells, synthesis                        53,300       53,244
Cell area, synthesis                    15,136 um2   15,069 um2
======================================= ============ ============

21 of the 27 check bits left are the 17-input ones that carry the poison
marker. The line-buffer and stage5_consistent figures move with any new
netlist and are close to the limit either way. The syndrome bits have no
inner node named in the RTL (S0 is a plain 20-bit parity), so no synthesis
setting can give the proof one; they stay undecided.

On the release layout (the layout of commit f88ab7a, which the release
commit builds unchanged) the RTL check of ``signoff run signoff/dse.toml
--only slack,clocks,electrical,rtl`` left 127 of 43,072 compare points to
random cycles, against 270 on the layout of commit 3548577:

======================================= ============ ============
Compare points left to random cycles    3548577      Release
======================================= ============ ============
Re-encoder check bits                   128          20
Syndrome bits                           109          107
Line-buffer addresses                   32           0
stage5_consistent                       1            0
All, of 43,072                          270          127
======================================= ============ ============

The remaining 127 stay listed in the README with this cause.
