Speed grade at 1.2 GHz: measurement
===================================

What the 1.2 RTL needs to meet 833 ps, measured before anything was
changed, and what each measurement decided. Every figure is the flow's own
timing at SS in func: at placement with ideal clocks and wires estimated from
the placement, after that with the built tree, and after routing with the
flow's extraction. The placed tables are from ``make path-classes``
(flow/path_classes.tcl), which sorts every endpoint with less than 100 ps of
slack into a class by its startpoint and endpoint, and gives the worst slack
into each stage register of the decode lanes. Runs were made in a working
tree of each commit with an empty build/, synthesis through placement as
``make synth floorplan place path-classes``; the layouts after placement as
``make layout``.

Step 1: the 1.2 RTL at 833 ps
-----------------------------

Commit ddb4f47: the 1.2 RTL, release 1.2's floorplan, settings and
synthesis, and the grade's constraints (constraints/dse_1200_func.sdc: clk
833 ps, cfg_clk 1666 ps, budgets rr\_ 292, wd\_ 332, cmd\_/snp\_/rst_n 376 and
cfg\_ 832 ps, scan flops, clock gates, 5% OCV derate, 28 ps setup
uncertainty). Synthesis gave 48,812 cells and 14,769.5 um2, and reported the
clock met with 1 ps to spare by its layout estimate. Placement: 54,150 cells,
SLVT 8.7%, worst setup slack -76.4 ps, TNS -7,773.7 ps, 164 failing
endpoints.

================== ======= ========= ========= ==========================================================
Class              Failing TNS (ps)  WNS (ps)  Worst path
================== ======= ========= ========= ==========================================================
snoop port         130     -7,326.3  -76.4     snp_addr[0] to sequencer cmd_valid (and stale[*], snp_ready)
decode lanes       17      -370.0    -40.4     ingress_data[107] to lane 1 stage2_syndrome[1][6]
line buffer        7       -46.1     -11.3     lookup_row[0] to g_macro[0].address[1]
control            1       -8.5      -8.5      base_line[2] to the lines-done counter
sequencer          7       -18.1     -3.4      cmd_valid to cmd_addr[28]
write data port    2       -4.8      -3.5      wd_ready to output_beat[653]
command port       0       0         +22.5     rst_n to lane 2 alpha_failed[6]
re-encoder         0       0         +35.0     lane 0 stage8_outcome[0] to out_codeword[8]
line buffer macro  0       0         +76.5     g_macro[4] rd_out[32] to output_beat[640]
read return port   0       0         > +100
cfg                0       0         > +100
================== ======= ========= ========= ==========================================================

Decode lane stages, worst setup slack into the stage's registers (ps):

===== ===== ===== ===== ===== ===== =====
2     3     4     5     6     7     8
===== ===== ===== ===== ===== ===== =====
-40.4 +93.1 +80.1 +92.5 +70.7 +92.0 +92.3
===== ===== ===== ===== ===== ===== =====

The worst snoop path::

    376.0  376.0 ^ input external delay
      1.5  377.5 ^ snp_addr[0] (in)
     19.7  397.3 ^ input5159/Y (BUFx3_ASAP7_75t_SL)
      5.2  402.5 v rebuffer4337/Y (INVx2_ASAP7_75t_SL)
     33.3  435.8 v _054863_/Y (OA211x2_ASAP7_75t_SL)
     29.4  465.3 v _054864_/Y (AO221x1_ASAP7_75t_SL)
     26.0  491.2 v _054865_/Y (OA332x1_ASAP7_75t_SL)
     10.3  501.6 ^ _054866_/Y (INVx1_ASAP7_75t_SL)
     30.5  532.1 ^ _054868_/Y (OA222x2_ASAP7_75t_SL)
     18.5  550.5 ^ _054869_/Y (AO21x2_ASAP7_75t_SL)
      7.7  558.3 v _054926_/Y (NAND2x1_ASAP7_75t_SL)
     33.6  591.9 v _054927_/Y (OR4x1_ASAP7_75t_SL)
     63.2  655.1 v _054999_/Y (AO221x2_ASAP7_75t_SL)
     42.8  697.9 ^ rebuffer4307/Y (INVx5_ASAP7_75t_SL)
     28.7  726.6 ^ rebuffer3350/Y (BUFx5_ASAP7_75t_SL)
      7.4  734.0 v rebuffer4309/Y (INVx1_ASAP7_75t_SL)
     43.1  777.1 v _082301_/Y (OR5x1_ASAP7_75t_SL)
     40.3  817.4 v _082302_/Y (OR3x2_ASAP7_75t_SL)
     10.9  828.3 ^ rebuffer4438/Y (INVx6_ASAP7_75t_SL)
      5.5  833.9 v rebuffer4439/Y (INVx6_ASAP7_75t_SL)
     28.8  862.7 v _082308_/Y (OA211x2_ASAP7_75t_SL)
           862.7   data arrival time
           786.3   data required time (833 - 28 uncertainty - 18.7 setup)
           -76.4   slack

The worst decode lane path, in the syndrome sums of stage 2::

     79.6   79.6 v ingress_data[107]/QN (SDFHx1_ASAP7_75t_L)
     63.1  142.7 v rebuffer1261/Y (BUFx2_ASAP7_75t_L)
     96.2  238.9 ^ _064735_/Y (XOR2x2_ASAP7_75t_L)
    115.6  354.5 v _068634_/SN (FAx1_ASAP7_75t_L)
     92.8  447.3 v _083799_/SN (FAx1_ASAP7_75t_L)
    126.4  573.7 v _083800_/SN (FAx1_ASAP7_75t_L)
     98.8  672.5 v _083801_/SN (FAx1_ASAP7_75t_L)
     84.2  756.7 v _083802_/SN (FAx1_ASAP7_75t_L)
     51.4  808.0 ^ _083803_/SN (FAx1_ASAP7_75t_L)
           808.1   data arrival time
           767.6   data required time (833 - 28 - 37.4 setup)
           -40.4   slack

What the measurement says:

* The stage at edge 6 (the inverse of X + alpha^f), which the plan's
  estimate put at 680 ps, is not the decode lanes' problem: it meets with
  +70.7 ps. Stage 2 misses, where synthesis built each syndrome bit's parity
  as a chain of six full adders (FAx1, used for its sum) at 85 to 126 ps
  each, a path that its own estimate had passed.
* Synthesis reported the clock met, by an estimate that leaves out the
  constraints' 5% late derate ("derate 0" among its figures), where the
  flow's timing counts it. At 800 ps that is 40 ps, what stage 2 and much of
  the snoop path miss by.

Step 2: the derate counted in synthesis
---------------------------------------

Commit b260574 names the derate in the synthesis estimate
(tools/synth.tcl). The RTL is unchanged.

Synthesis: 48,949 cells, 14,788.2 um2 (+0.1%), SLVT 6.0%. Placement:
54,191 cells, worst setup slack -23.2 ps, TNS -656.3 ps, 69 failing
endpoints, all on the snoop port (67 stale flags, cmd_valid and snp_ready).
The decode lanes' stage 2 meets with +18.6 ps and stage 6 with +54.2 ps; no
other class fails. The -23.2 ps lie within 5% of the period (41.65 ps)
before the tree.

After the tree and its repair: +10.3 ps. Routed, before the routed repair:
+20.6 ps, hold -7.6 ps at FF.

Step 3: the split snoop compare, tried and not kept
---------------------------------------------------

Commit b028105 split the snoop's window compare as planned: both 25-bit
block compares beside the slot decode, each slot taking the one of its own
block by its below-base bit, and the write cancel the write slot's. An
assertion in the RTL compared the new hits and cancel with the window
compare in every cycle; the bench's snoop, window, random and other runs
passed at 833 ps with it, and two planted faults (every slot on the base
block's compare; the cancel on the base block's compare) each stopped the
snoop run on their assertion's message.

Placement on top of step 2: worst -42.2 ps, TNS -2,744.6 ps, 118 failing
endpoints, all snoop. After the tree +6.8 ps; routed +14.8 ps, hold -5.6 ps
at FF. That is 19 ps worse placed and 6 ps worse routed than the single
compare. The path that binds is not the compare: after it come a fan-out
tree to the 128 stale flags and two to four levels of each flag's next-state
logic, about 170 ps, and synthesis already forms the slot-against-base
compare beside the block compares, so the split takes no level out. Commit
fc37cc8 restores release 1.2's compare, and the RTL of release 2.0 is
release 1.2's.

Decision
--------

No RTL change: with the synthesis estimate counting the derate, the 1.2 RTL
meets at the tree and after routing, every port keeps its cycle behaviour by
construction, and the ten edges between rr\_ and wd\_ stay as they were. The
remaining closure is the layout's: the early read-return branch follows the
41.65 ps port skew bar (commit 6bab579, lead 39.65 ps and limit 36.65 ps on
the estimated tree), and the routed repair mends hold at FF. The release
record gives the timing of the layout that was signed off.
