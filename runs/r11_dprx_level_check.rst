r11: dprx through global route with the level-aware flow
========================================================

The make files and flow settings now take the level as a parameter (commit
``cea1706``), so the files that ``dprx`` builds from changed after release 1.0, although
nothing in them should change what ``dprx`` gets. To see that early, before the release
run of 1.1 rebuilds ``dprx`` whole, we built ``dprx`` from two clean clones side by side,
one at commit ``19abf10`` (whose flow, constraints and RTL are those of release 1.0,
``c59b275``) and one at ``81f2097`` (the level-aware flow), each with ``make place cts
grt`` and an empty ``build/``, and compared every file.

=================================================  ====================================
output                                             result
=================================================  ====================================
``1_synth.v``                                      equal once the clone's own folder is
                                                   taken out of the source attributes
floorplan, macros, pins, taps, power, scan_swap    equal, byte for byte
global_place, scan_stitch, detail_place            equal, byte for byte
``4_cts.odb``, ``5_1_grt.odb``                     equal, byte for byte
every report of those stages                       equal
=================================================  ====================================

The detailed route and the later stages were not run here, because the two builds
would have routed at the same time as ``dprx_p4``'s and three routes of 24 to 30 GB do
not fit in the machine. Their scripts did not change, apart from the views session,
which now names its files after the level (``dprx.lef`` and so on, as before). The
release run of 1.1 rebuilds ``dprx`` to the end and compares its views with the
committed ones.

Both builds shared the machine with the CI run and a sign-off run, so their stage times
(global placement 13 minutes, clock tree 9.5 minutes) are not comparable with release
1.0's.
