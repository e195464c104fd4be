Integration notes
=================

This page is for the SoC team that places ``dprx`` at the die corner. The ports,
registers and pin order are in ``interface.rst``, and the floorplan is in
``floorplan.rst``.

Clocks and resets
-----------------

==========  ============================================================================
item        requirement
==========  ============================================================================
clk_core    1.125 GHz. The block's clock tree is balanced for a driver at the pin.
clk_axi     ``clk_core`` divided by two outside the block, rising edges aligned with
            ``clk_core`` at the pins, with at most 20 ps of skew between the two pins.
            The block's constraints carry those 20 ps in both directions.
clk_pix     Up to 600 MHz, asynchronous to the other two. It must run at no less than
            9/32 of a 12-bit stream's pixel rate, and 1/4 of it at other depths.
resets      Active low, asserted asynchronously, each released synchronously inside
            the block. Any order and any overlap is allowed. ``interface.rst`` says
            what a reset of one domain alone does.
==========  ============================================================================

The trees' insertion delays from the clock pins to the registers, from the final
database of run r06 with its extracted parasitics (``make clock-check``, in ps), are
what the SoC's own tree must allow for at the block's pins:

=========  =========  ==========  ==========  ===========
clock      registers  mean at SS  mean at FF  skew at SS
=========  =========  ==========  ==========  ===========
clk_core   6,464      286.4       165.5       34.4
clk_axi    507        342.3       208.8       7.0
clk_pix    1,266      254.4       142.7       16.0
=========  =========  ==========  ==========  ===========

``clk_axi`` reaches its registers 55.9 ps after ``clk_core`` at SS, against the 25 ps
that the plan allows (``signoff/pending``). The paths between the two domains meet
timing in that state, so the SoC needs to do nothing about it.

Test
----

For scan shift, hold ``scan_en`` and ``test_mode`` at 1 and drive every clock pin
with the 100 MHz scan clock. There are eight chains (``scan_in[k]`` to
``scan_out[k]``): chains 0 to 4 hold ``clk_core`` flip-flops, chain 5 ``clk_axi`` and
chains 6 and 7 ``clk_pix``. ASAP7's scan flip-flops give only QN, so a chain inverts
at each flip-flop. The hand-off netlist gives each chain's order. In functional mode
``scan_en`` and ``test_mode`` must be 0, and ``scan_out`` is then held low. In
``test_mode`` every reset pin drives its domain's reset directly.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9 over the
M8/M9 mesh, where the SoC grid lands. The block's static drop is signed off with each
SRAM taken at 4 mW on top of its own view's figure, so the SoC's drop budget for the
block must leave room for the level above, since the two drops add.

Routing
-------

Signals stay on M1 to M7 inside the block, and M8 and M9 carry only power. The SoC
may route over the block on M8 and M9 only where its own grid allows.

Hand-off views
--------------

``make views`` writes the views from the final database: GDS, LEF abstract, Liberty
for the slow and fast corners (each written in a session of its own, from an SDC
without a driving cell), netlist, SPEF and the SDC of each mode. Figures that involve
the SRAMs rest on their typical-only views and are estimates.
