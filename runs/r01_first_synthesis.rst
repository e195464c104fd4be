r01: first full synthesis and the choice of NUM_PIPES
=====================================================

The first synthesis of the complete RTL (commit ``8807855``, ``NUM_PIPES`` = 4, ORFS
``synth`` with the settings of ``flow/config.mk``) gave 85,094 cells and 16,139 um2,
of which 5,580 um2 are the 18 SRAM macros. An earlier pass on the same RTL, before the
FEC decoder's final commit, counted 85,541. Both are well above the plan's estimate of
59,000 at four pipes.

Per unit, from ``synth_stat.txt`` (cells, submodules included):

=====================================  =======  ========
unit                                   cells    plan
=====================================  =======  ========
lane front end, one lane               4,860    2,500
deskew (4 lanes, macros excluded)      3,367    3,800
FEC decoder (syndrome, two solvers,
correction)                            13,582   14,000
MTP framer                             2,331    1,500
register unit                          4,189    3,500
stream pipe, one                       9,165    7,000
=====================================  =======  ========

The front ends are twice their estimate because the gearbox keeps a pre-shifted history
and duplicates its select flops for fanout, and each pipe's unpacker alone is about
4,800 cells. Outside the pipes the block is about 48,400 cells, so:

=====  =============
P      cells
=====  =============
2      about 66,800
3      about 75,900
4      85,094
=====  =============

Two pipes come nearest to the planned 50,000 cells, so ``NUM_PIPES`` is set to 2,
which gives two concurrent streams and 14 SRAM macros (8 deskew, 2 FEC, 4 FIFO). Every
case of the testbench is regenerated for two pipes.

Not checked in this run: timing (the netlist was not placed).
