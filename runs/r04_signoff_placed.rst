r04: sign-off's logic and function checks on the placed design
===============================================================

While the routed layout was not ready, the sign-off command was run on the placed
database of r02 (``build/flow/detail_place.odb`` in place of the final one, through a
copy of ``signoff/dprx.toml`` under ``build/``) for the checks that need only a
netlist. The synthesised netlist is that of r02 (RTL ``a6adb25``).

=============  =======  ==============================================================
check          result   notes
=============  =======  ==============================================================
size           pass     66,637 cells after synthesis, under 1.5 times the plan
structure      pass     after listing the AXI response bits (always OKAY) and the
                        ignored address and data bits under ``[[allow]]``
crossings      pass     after listing the pixel-clock crossings by scheme; the flush
                        request decode is listed as ``other`` with its reason and is
                        not verified by the tool
equiv          pass     placed netlist against the synthesised one, scan held off
rtl            pass     15 of 26,268 compare points (FEC solver A's first stage) rest
                        on 20,000 random cycles rather than a proof
gatesim        pass     every bench run on both netlists, from three random starts
                        and from all ones
=============  =======  ==============================================================

The first try of structure and crossings failed, and the tool's lines led to the
entries now in ``signoff/dprx.toml``::

    fail constant_output: 4 constant outputs not listed ... axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
    fail unread_input: 6 unread inputs not listed ... axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[15] and 1 more
    fail unlisted/func: 618 crossings with no [[crossing]] entry

The flush request of each pipe reaches its synchroniser through a decode of the
flush state register (``state == ENTER``). The state codes make the decode free of
false pulses, which the entry's reason explains, but the usual form is a register in
front of the synchroniser. That change is left for the next RTL change, with this
record as its reason.

Not run here: the layout, timing, power and deck checks, which need the routed
layout.
