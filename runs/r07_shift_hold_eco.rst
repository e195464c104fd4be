r07: shift-mode hold repaired in the ECO
========================================

Run r06 missed hold and removal only in the ``shift`` mode: the scan inputs at their
first scan flip-flops and the reset ports at their synchronisers. The flow had
repaired hold against the functional constraints alone, which hold the scan inputs
low and take the resets as asynchronous. The ECO (``flow/eco.tcl``) now adds the
shift mode's minimum input delays for those ports, removes the functional hold false
path of the resets for the session, and repairs hold a second time. Everything up to
the detailed route is r06's (same keys), so the run started at the ECO, in a build
folder of its own, with the ECO script of commit ``518fe5c`` (corrected in ``2a36812`` to use
``unset_path_exceptions``).

The ECO first inserted the same 21 functional hold buffers as r06. The shift-mode
checks then showed 12 misses, the worst ``u_axi_reset.stage1`` SETN at -76.1 ps and
``u_regs/vc_shadow[130]`` SI at -39.9 ps, and 28 more hold buffers closed them::

    u_axi_reset.stage1$_DFF_PN1_/SETN    258.26  265.63    7.36 (MET)
    u_regs/vc_shadow[130]$_SDFFE_PP0P_/SI   235.42  243.37    7.96 (MET)
    g_pipe[0].u_pipe/u_unpacker/pix_data[20]$_SDFF_PP0_/SI   160.95  165.31    4.36 (MET)

The ECO's detailed route stopped again with DRT-1231 on the same SE pin of
``g_lane[3].u_frontend.u_gearbox/history[46]``, rerouted the whole design in the same
session and was left with 163 markers. The clean-route stage took up their 155 nets and
routed them to zero (478, 49, 38, 0). The run took 75 min for the ECO, 30 min for the
clean route and 1 min for fill and GDS, at 26.7 GB peak.

.. image:: r07_routed.png

Sign-off
--------

The full run (``signoff run signoff/dprx.toml --record``) passed every check but
``slack`` and ended ``SIGNOFF FAIL``, because two pending rows (the removal miss and
the record) no longer had anything under them; both rows are now removed, and the run
wrote ``runs/signoff.csv``. Removal is now met in every corner, and so are the scan inputs. What is left
in ``shift`` is hold into the first stages of the pixel-to-core synchronisers:

=====  ======  =======  ========  ==============================================================
mode   corner  check    slack     path
=====  ======  =======  ========  ==============================================================
func   SS      setup    +9.6      ``axi_araddr[3]`` to ``u_regs/axi_rdata[0]``
func   SS      hold     +12.1     lane 3 ``good_count[3]`` to pipe 0 FIFO ``frame_start_bits[89]`` SI
func   TT      setup    +229.3    as at SS
func   TT      hold     +8.2      as at SS
func   FF      setup    +336.7    ``axi_araddr[2]`` to ``u_regs/axi_rdata[31]``
func   FF      hold     +1.6      ``lane_data[47]`` to lane 1 gearbox ``word_q[14]``
shift  SS      hold     -7.2      pipe 0 ``u_flush.pix_seen`` to ``u_pix_to_core.stage1[0]`` D (3 endpoints)
shift  SS      removal  +19.2     ``rst_core_n`` to ``u_core_reset.stage2`` SETN
shift  TT      hold     -11.2     as at SS (15 endpoints)
shift  TT      removal  +8.4      as at SS
shift  FF      hold     -18.1     as at SS (18 endpoints)
shift  FF      removal  +3.1      as at SS
=====  ======  =======  ========  ==============================================================

In ``shift`` the scan clock drives all three clock pins, and the shift SDC times the
domains as one family, so the paths from pixel-domain flops into the core-side
synchronisers (the flush handshake and both FIFO read pointers) have a hold check.
The pixel tree reaches its registers about 32 ps before the core tree, so the check
fails by up to 18 ps at FF. The ECO repairs in a session with the functional SDC,
where those crossings are false paths for hold, and the added input delays do not
reach them. The next ECO must repair shift-mode hold in a session that reads the
shift SDC itself.

=============  =======  ======================================================
check          result   figure or note
=============  =======  ======================================================
ir             pass     VDD 1.28% (8.93 mV), VSS 1.10% (7.70 mV)
clocks         pass
slack          fail     ``shift`` hold only, as above
others         pass     as in r06 (``antenna`` not applicable: no rules)
=============  =======  ======================================================

Static drop of VDD (``scripts/drop_map.py``, worst 8.93 mV at the SRAM supply pins):

.. image:: r07_drop_vdd.png

Own checks on the final netlist: scan flush (8 chains), four-state reset, latency
(51 cycles) and SLVT share pass. ``make clock-check`` fails as in r06: ``clk_axi`` is
56.3 ps behind ``clk_core`` at SS and 43.7 ps at FF (limit 25 ps).
