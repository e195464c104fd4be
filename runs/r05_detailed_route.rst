r05: detailed route of the r03 global route (in progress)
=========================================================

The global route of r03 went into the detailed router (``make finish``, which goes on
into the ECO, fill and GDS stages) with 8 threads. The session ended before the route
did, so this record gives the router's progress only. No routed database, GDS or
extracted timing comes from it.

=========  ===========  =========  =================
iteration  markers      time       peak memory
=========  ===========  =========  =================
0          27,713       30.4 min   23.1 GB
1          4,752        34.5 min   24.4 GB
2          3,959        23.5 min   24.4 GB
3          running      n/a        n/a
=========  ===========  =========  =================

After the third iteration the markers were mostly end-of-line keep-outs on M2 and
spacing on M3, all within the standard-cell rows::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0     60      0      4      0      2
    EOL                  0    376     35      0     18      0      1      0
    Metal Spacing       52     72    785      0     13      0      3      0
    Short                0    148    109      1     14      0      0      0
    eolKeepOut           0   1659    157      0     79      0      3      0

Signal wire by layer after that iteration: M2 114,083 um, M3 144,835 um, M4 79,528 um,
M5 19,875 um, M6 22,297 um, M7 812 um, and none on M8 or M9, so the signals keep to M1
to M7 as the specification requires. The total is 381,433 um with 731,690 vias.

The router slowed after the first iteration (from 27,713 to 4,752, then only to
3,959). Whether it converges to zero has to be seen from the next run, which should
start from the saved global route (``5_1_grt.odb``). If it stalls, the M2 end-of-line
markers point at pin access in the densest rows (the FEC solvers and the lane
front ends), where a lower placement density or cell padding would be the first fix
to judge at global route.
