Outline at RTL freeze
=====================

The outline is fixed with the RTL at commit ``a6adb25``. It comes from the synthesis
of that RTL at two pipes (``floorplan.rst`` gives the derivation).

===========================  ======================
item                         value
===========================  ======================
die                          217.296 x 135.81 um
core                         208.656 x 127.17 um
core margin                  4.32 um on every side
aspect ratio                 1.6:1, north edge long
rows                         471
standard cells (synthesis)   8,179 um2
macros (14)                  4,592 um2
utilisation at floorplan     48.2%
utilisation after placement  50.6% (run r02)
===========================  ======================
