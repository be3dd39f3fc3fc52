Runs
====

Each row is one run of the flow from a committed state. Slack is at SS in
func, and after routing it is the sign-off command's figure where that was
run. Hold before the clock tree uses ideal clocks, and after routing it is
the sign-off command's figure at FF where that was run; figures marked f are
the flow's own, where the sign-off command was not run to the end (for the
routed rows of runs/speed_1200.rst, before the routed repair). From commit
ddb4f47 on, slack is at 833 ps, the 1.2 GHz grade. Area
counts cells and macros, and from commit 5a57f53 on cells and area include
the spare cells. Stages named rect are the rectangular derivative, dse_rect;
the others are the L.

========== ============ ========= ========= ======== ======== ========== ===== ======== ====================
Commit     Stage        WNS (ps)  TNS (ps)  Hold     Overflow DRC        Cells Area um2 Record
========== ============ ========= ========= ======== ======== ========== ===== ======== ====================
1f0d0e1    placement    -49.9     -167.4    6.2      0        not run    59054 16936    trial_placement.rst
bd20a45    synthesis    --        --        --       --       --         53637 15166    synthesis_lanes.rst
bd20a45    placement    +24.9     0.0       6.1      0        not run    58546 16917    trial_placement.rst
a1a0530    placement    +12.0     0.0       6.1      0        not run    58465 16794    place/power_grid.rst
cb05538    routed       +35.5     0.0       +2.7     0        0          62437 17205    first_full_pass.rst
a12435a    placement    -39.0     -88.8     6.3      0        not run    58256 16772    routed_hold.rst
a12435a    routed       >= 0      0.0       -1.5     0        not run    62648 17200    routed_hold.rst
3548577    routed       +29.5     0.0       +5.6     0        0          66175 17468    signoff_final.rst
f7afde5    routed       +27.5     0.0       +1.7     0        not run    62527 17191    hold_repair.rst
7415f7e    synthesis    --        --        --       --       --         53244 15069    equivalence_points.rst
f88ab7a    routed       +27.1     0.0       +1.8     0        not run    62854 17195    hold_repair.rst
d970bc9    release      +27.1     0.0       +1.8     0        0          62854 17195    release_1.0.rst
5a57f53    routed       +29.3     0.0       +2.0     0        not run    60908 17070    recovery_1.1.rst
c0f0917    synthesis    --        --        --       --       --         49360 14860    recovery_1.1.rst
cdae04b    routed       -23.2 f   -23.2 f   +2.0 f   0        0          56630 16792    recovery_1.1.rst
92d82e3    synthesis    --        --        --       --       --         48879 14765    recovery_1.1.rst
cb51a9c    routed       +43.8     0.0       +2.2     0        0          56225 16708    recovery_1.1.rst
a930ddc    release      +46.7     0.0       +2.2     0        0          56335 16710    release_1.1.rst
1acfea3    metal ECO    +46.7     0.0       +2.2     0        0          56335 16710    release_1.2.rst
b53abac    routed       +32.1 f   0.0 f     +2.4 f   0        0          56109 16708    release_1.2.rst
87317d0    metal ECO    +46.7     0.0       +2.2     0        0          56335 16710    release_1.2.rst
ddb4f47    placement    -76.4     -7773.7   4.0      0        not run    54150 16483    speed_1200.rst
b260574    placement    -23.2     -656.3    4.1      0        not run    54191 16489    speed_1200.rst
b260574    routed       +20.6 f   0.0 f     -7.6 f   0        0          55734 16670    speed_1200.rst
b028105    placement    -42.2     -2744.6   4.3      0        not run    54861 16549    speed_1200.rst
b028105    routed       +14.8 f   0.0 f     -5.6 f   0        0          56283 16738    speed_1200.rst
99171ee    release      +21.6     0.0       +1.2     0        0          56673 16771    release_2.0.rst
7d711cc    rect placed  -18.6     -186.7    4.6      0        not run    53575 16460    rect_floorplan.rst
681b91d    rect routed  +28.6     0.0       +2.1     0        0          56210 16760    release_2.1.rst
65f386f    release      +21.6     0.0       +1.2     0        0          56673 16771    release_2.1.rst
65f386f    rect release +28.6     0.0       +2.1     0        0          56210 16760    release_2.1.rst
2f23827    release      +21.6     0.0       +1.2     0        0          56673 16771    release_2.2.rst
2f23827    rect release +28.6     0.0       +2.1     0        0          56210 16760    release_2.2.rst
ac30e12    routed       -38.9     -2388.0   +2.1 f   0        0          56705 16756    release_2.4.rst
ac30e12    rect routed  -12.7     -184.0    +2.5     0        0          57296 16829    release_2.4.rst
996f299    routed       +4.5 f    0.0 f     +2.2 f   0        0          56969 16779    release_2.4.rst
d2a96b5    release      +6.3      0.0       +1.5     0        0          56961 16778    release_2.4.rst
d2a96b5    rect release +9.8      0.0       +2.5     0        0          57287 16851    release_2.4.rst
773bcbd    release      +6.3      0.0       +1.5     0        0          56961 16778    release_2.4.rst
773bcbd    rect release +9.8      0.0       +2.5     0        0          57287 16851    release_2.4.rst
00aca16    release      +6.3      0.0       +1.5     0        0          56961 16778    release_2.5.rst
00aca16    rect release +9.8      0.0       +2.5     0        0          57287 16851    release_2.5.rst
========== ============ ========= ========= ======== ======== ========== ===== ======== ====================
