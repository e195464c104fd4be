r03: clock tree and global route on the r02 placement
=====================================================

The placement of r02 (RTL ``a6adb25``) went through ``make cts grt``: clock trees with
the clock wire RC set for M5, each SRAM clock pin on a leaf buffer of its own beside
the nearest register leaf, ``clk_axi`` delayed to meet the mean arrival of
``clk_core``, the SDC read again after the tree, and repair at the slow and fast
corners. Global routing then ran on M2 to M7 with repair at global-route parasitics.
Slacks with SRAM paths rest on the typical-only views and are estimates.

.. image:: r03_global_route.png

===============  =====================  =====================
check            after the clock tree   at global route
===============  =====================  =====================
core setup, SS   +11.7                  +9.8
core hold, FF    +3.2                   +5.0
AXI setup, SS    +59.5                  +25.6
AXI hold, FF     +5.0                   +5.3
pixel setup, SS  +515.2                 +464.3
pixel hold, FF   +5.0                   +5.2
crossings, SS    +419.1                 +406.7
===============  =====================  =====================

Clock trees at global route (``scripts/clock_report.tcl``, in ps):

=========  ======  =========  ==========  =========  ========
clock      corner  registers  mean delay  skew       port off
=========  ======  =========  ==========  =========  ========
clk_core   SS      6,462      358.3       36.6       15.7
clk_axi    SS      507        348.6       7.8        4.5
clk_pix    SS      1,266      305.3       22.6       7.9
clk_core   FF      6,462      202.6       32.9       11.7
=========  ======  =========  ==========  =========  ========

The ``clk_axi`` tree's mean is 9.7 ps ahead of ``clk_core``'s at SS and 9.9 ps behind
at FF. The worst clock-pin slew is 47.2 ps, under the kit's 60 ps.

Global route has no overflow. Usage is 37.3% on M2, 28.9% on M3, 15.0% on M4, 5.6% on
M5, 8.4% on M6 and 0.3% on M7, so there is room for the detailed router. A first
detailed route of an earlier placement was stopped at the start of its second
iteration (4,994 violations after 40% and 14,087 after 80% of the first), to rerun on
this placement with the stage scripts as committed. Detailed routing of this run was
still running when this record was written.
