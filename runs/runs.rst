Runs
====

One row per run of the implementation flow. Slack figures are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specification's uncertainty, in ps. Figures that
involve the SRAMs rest on their typical-only views and are estimates. Each run that
decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - P
     - stage reached
     - core WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - 8807855
     - 4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 85,094
     - 16,139
     - ``r01_first_synthesis.rst``
   * - r02
     - 2b8223f
     - 2
     - detailed placement
     - +64.3
     - 0
     - +16.6 (ideal clocks)
     - n/a
     - n/a
     - 67,556
     - 8,845 + 4,592 macros
     - ``r02_placement.rst``
   * - r03
     - a6adb25
     - 2
     - global route
     - +9.8
     - 0
     - +5.0 (FF)
     - 0
     - n/a
     - n/a
     - n/a
     - ``r03_clock_tree_global_route.rst``
   * - r04
     - a6adb25
     - 2
     - sign-off logic checks on the placed design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,637
     - n/a
     - ``r04_signoff_placed.rst``
   * - r05
     - a6adb25
     - 2
     - detailed route, third iteration (not finished)
     - n/a
     - n/a
     - n/a
     - 0
     - 3,959 router markers after iteration 2
     - n/a
     - n/a
     - ``r05_detailed_route.rst``
   * - r06
     - 9ed4265 (RTL 053be6a)
     - 2
     - GDS and the complete sign-off run
     - +6.6 (sign-off, func SS)
     - 0 (func); shift hold and removal miss
     - +1.0 (func FF); -39.6 hold, -75.6 removal (shift SS)
     - 0
     - 0 router markers; sign-off drc passes
     - 65,928
     - 13,774 with macros (52%)
     - ``r06_first_full_pass.rst``
   * - r07
     - 2a36812 (RTL 053be6a)
     - 2
     - GDS and the complete sign-off run, ECO with shift-mode hold repair
     - +9.6 (sign-off, func SS)
     - 0 (func); shift hold misses
     - +1.6 (func FF); -18.1 hold (shift FF), removal met
     - 0
     - 0 router markers; sign-off drc passes
     - 65,956
     - 13,776 with macros (52%)
     - ``r07_shift_hold_eco.rst``
   * - r08
     - b342c19 (RTL 053be6a)
     - 2
     - GDS and the complete sign-off run, SIGNOFF PASS
     - +38.9 (sign-off, func SS)
     - 0
     - +3.2 (func FF), +1.8 (shift FF)
     - 0
     - 0 router markers; sign-off drc passes
     - 65,943
     - 13,775 with macros (52%)
     - ``r08_closure.rst``
   * - 1.0
     - c59b275 (RTL 053be6a)
     - 2
     - release run: ``make signoff`` whole from a clean clone, SIGNOFF PASS, ``--release`` passes; databases equal r08's
     - +38.9 (sign-off, func SS)
     - 0
     - +3.2 (func FF), +1.8 (shift FF)
     - 0
     - 0 router markers; sign-off drc passes
     - 65,943
     - 13,775 with macros (52%)
     - ``release_1.0.rst``
   * - r09
     - cea1706 (RTL 053be6a)
     - 4 (``dprx_p4``)
     - detailed placement
     - +51.7
     - 0
     - +15.7 (ideal clocks)
     - n/a
     - n/a
     - 86,005
     - 11,140 + 5,716 macros
     - ``r09_p4_placement.rst``
   * - r10
     - cea1706 (RTL 053be6a)
     - 4 (``dprx_p4``)
     - GDS and the complete sign-off run, SIGNOFF PASS
     - +27.0 (sign-off, func SS)
     - 0
     - +3.1 (func FF), +1.6 (shift FF)
     - 0
     - 0 router markers; sign-off drc passes
     - 85,007
     - 11,479 + 5,716 macros
     - ``r10_p4_closure.rst``
   * - r11
     - 81f2097 against 19abf10 (RTL 053be6a)
     - 2
     - global route, built twice from clean clones and compared
     - equal to release 1.0's flow
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - ``r11_dprx_level_check.rst``
   * - 1.1
     - da1e25c (RTL 053be6a)
     - 2 and 4
     - release run: ``make signoff`` whole from two clean clones, one level each, SIGNOFF PASS, ``--release`` passes for both; ``dprx_p4`` databases equal r10's, ``dprx`` netlist and views equal release 1.0's
     - +38.9 (``dprx``), +27.0 (``dprx_p4``), sign-off, func SS
     - 0
     - +3.2 / +1.8 (``dprx``), +3.1 / +1.6 (``dprx_p4``), func / shift FF
     - 0
     - 0 router markers; sign-off drc passes
     - 65,943 and 85,007
     - 13,775 with macros (``dprx``, as 1.0); 11,479 + 5,716 macros (``dprx_p4``)
     - ``release_1.1.rst``
   * - r12
     - 770b973 (RTL 053be6a + ``eco/r12/eco1.patch``)
     - 2 and 4
     - functional ECO 1 (frame-start interrupt) on release 1.1's databases to GDS, SIGNOFF PASS for both ECO levels
     - +35.6 (``dprx_eco1``), +29.0 (``dprx_p4_eco1``), sign-off, func SS
     - 0
     - +3.2 / +3.2 (both), func / shift FF
     - 0
     - 0 router markers; sign-off drc passes
     - see record
     - see record
     - ``r12_eco1.rst``
   * - r13
     - a1348bb (RTL 053be6a + ``eco/eco1.patch``)
     - 2
     - functional ECO 1 with the five repairs on release 1.1's ``dprx`` database to GDS, SIGNOFF PASS (``dprx_eco1``); ``dprx_p4_eco1`` not built
     - +34.4, sign-off, func SS
     - 0
     - +3.2 / +3.2, func / shift FF
     - 0
     - 0 router markers; sign-off drc passes
     - 66,404 (791 added, 330 removed)
     - 9,106 cells without macros (sign-off)
     - ``r13_eco1_repairs.rst``
   * - r14
     - ddc17c8 (RTL 053be6a + ``eco/eco1.patch``)
     - 4
     - ECO netlist stage of ``dprx_p4_eco1`` (base rebuilt); layout in r15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,393 added, 657 removed
     - n/a
     - ``r14_p4_eco1_repairs.rst``
   * - r15
     - 0dc2657 (RTL 053be6a + ``eco/eco1.patch``)
     - 4
     - functional ECO 1 with the five repairs on release 1.1's ``dprx_p4`` database (rebuilt) to GDS, SIGNOFF PASS (``dprx_p4_eco1``)
     - +25.9, sign-off, func SS
     - 0
     - +3.1 / +3.1, func / shift FF
     - 0
     - 0 router markers; sign-off drc passes
     - 85,780 (1,430 added, 657 removed)
     - 11,562 cells without macros (sign-off)
     - ``r15_p4_eco1_layout.rst``
