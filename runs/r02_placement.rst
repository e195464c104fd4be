r02: two pipes placed at the real clock
=======================================

This run takes the RTL of commit ``2b8223f`` (``NUM_PIPES`` = 2) through ORFS
synthesis and our own stages to detailed placement (``make place``): floorplan, macro
and pin placement, taps, power grid, scan flop swap, global placement, scan stitch and
detailed placement with timing repair. Timing is at the slow corner with placement
parasitics, ideal clocks, 5% OCV, the specification's uncertainty and the scan flops in
place. The SRAM delays come from their typical-only views, so the slacks of paths
through them are estimates.

.. image:: r02_placement.png

Every clock meets setup and hold at placement, well inside the target of -44 ps (5%
of the core period):

===============  =============  ===========  ===============
group            setup WNS      TNS          hold WNS
===============  =============  ===========  ===============
clk_core         +64.3          0            +16.6
clk_axi          +111.3         0            +40.8
clk_pix          +555.7         0            +40.2
crossings        +422.7         0            n/a
===============  =============  ===========  ===============

The worst core path is the FEC solver's failure decision for codeword B, a register
with a fanout of 16 followed by eleven gates::

    u_fec_decoder.u_solver_b/s4_x2[6]  ->  u_fec_decoder.u_solver_b/failed
    data arrival 763.3 ps, required 827.7 ps, slack 64.3 ps

Next come the solver's locator-to-error path (+87.3 ps) and the deskew macro read data
into the read register (+87.8 ps, *est.*). The worst AXI path is ``axi_araddr`` into
the read multiplexer (+111.3 ps). The crossings are the pipe configuration from
``clk_axi`` into the pixel side, bounded to one core period.

=========================  ===========
item                       value
=========================  ===========
cells after synthesis      66,651
cells after placement      67,556
standard-cell area         8,845 um2
macro area                 4,592 um2
core                       26,535 um2
utilisation                50.6%
Vt mix                     27,195 LVT, 40,361 RVT, 0 SLVT
=========================  ===========

Hold here is with ideal clocks and says little. Nothing after placement was run in
this record.
