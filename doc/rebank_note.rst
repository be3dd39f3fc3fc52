Line buffer rebank note
=======================

The memory release withdraws the 256x128 single-port macro on which the line
buffer was first planned. The buffer is rebanked onto ten fakeram_256x64
macros with the same capacity and the same one-cycle read.

Change
------

========================== ============================ ======================
Figure                     Planned on 256x128           Built on 256x64
========================== ============================ ======================
Macros                     five                         ten
Entries                    256 beats                    256 beats
Live bits per entry        640                          640
Width per macro            128 bits, four devices       64 bits, two devices
Address                    {slot, beat}, 8 bits         {slot, beat}, 8 bits
Read                       one cycle, flop to flop      one cycle, flop to flop
========================== ============================ ======================

Macro m holds device fields 2m and 2m+1. The failed device's field holds the
symbol bound for the spare lane, so a stored beat needs no shifting, and the
spare lane's 32 bits are not stored. All ten macros take the same address,
write enable and chip enable, so the ten behave as one 640-bit memory.

The ten macros are placed in two rows of five, one in each arm of the L,
flush with each arm's far edge and mirrored in pairs so that the pins of two
neighbours face a shared channel. Each macro's pins are on its left edge.

What was shown
--------------

The testbench's capacity run stalls the write port and fills the window. It
prints the number of lines held at once and shows that the 129th read waits.
Every run prints the largest read-return to write-data latency over beats
that met no contention. The bench runs of the full sign-off run of the
release layout (``signoff run signoff/dse.toml --record`` at commit d970bc9,
runs/release_1.0.rst) gave these figures:

======================================= ========= ======================
Figure                                  Measured  Required
======================================= ========= ======================
Lines held with the write port stalled  128       128, as on 256x128
Latency without contention              10 cycles 14 cycles at most
======================================= ========= ======================

No build instantiates the withdrawn shape. No file of the build names it,
and the technology set-up removes its view from the run-time platform copy,
so a reference to it stops the build. The sign-off configuration keeps this
as a planted fault, ``withdrawn_macro``: its patch names
``fakeram_256x128`` in the SRAM wrapper, and the sign-off ``faults`` check
requires a fresh synthesis of the patched copy to fail with that name. In
the same sign-off run the synthesis exited with status 2 and printed
``fakeram_256x128``.
