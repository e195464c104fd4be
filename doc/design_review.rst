Design review findings
======================

The plan was reviewed before design work began, by reviewers who had only the
requirements and the plan. Each finding below has the failing case, its severity, the
fix that the specification now carries, and the test or run that covers it. A second
set of cases (S1 to S5) came from a later reading of the plan and the requirements, and
was handled in the same way. Test names are the testbench runs listed in
``verification.rst``. A cell that says *open* has no covering run yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane one symbol ahead of another runs at even fill, so its write and read hit
       the same single-port deskew macro in every cycle and a symbol is lost.
     - high
     - One-entry write holding register per lane. A colliding write waits one cycle
       and goes into the idle macro, so every lane runs at odd fill.
     - ``skew`` (skews 0 to 3 symbols at full duty), ``skew_limit`` (510 absorbed,
       511 overflows), RTL assertion of one access per macro and cycle
   * - R2
     - One stream on slots 1 to 63 with 12 bytes in its last slot needs two FIFO
       writes per slot at a non-zero residue, so the backlog grows and the latency
       cap breaks.
     - high
     - The residue stays in a register. Each cycle writes only the entry that a slot
       completes, or the partial residue when no slot follows.
     - ``bpc`` (one stream on all 63 slots), ``workload``, ``make latency``
   * - R3
     - At 12 bits per component four pixels are 144 bits, but a FIFO read gives 128,
       so a full-rate 12-bit stream overflows below 577 MHz.
     - high
     - The port stays four pixels wide. ``pix_valid`` is high on at most 8 clocks in
       9 at 12 bits, and ``clk_pix`` must be at least 9/32 of the pixel rate.
     - ``bpc`` (full-rate 12-bit stream at 600 MHz)
   * - R4
     - After an overflow drops an entry in mid-line, ``pix_sof`` and ``pix_eol``
       fall on wrong pixels in every later frame.
     - high
     - A frame-start bit per FIFO entry. After an overflow the write side drops data
       until the next frame start and sets a status bit.
     - ``overflow`` (first frame after recovery checked pixel by pixel)
   * - R5
     - ``rst_core_n`` alone clears only the write pointer, whose Gray code then jumps,
       and the pixel side reads 219 stale entries.
     - high
     - Each FIFO is reset as a pair through a handshake, and the write side restarts
       at a frame start.
     - ``resets`` (each reset alone in mid-traffic)
   * - R6
     - A pipe gated while ``pix_valid`` is high hands the scaler a pixel on every
       clock, and a gated pipe never sees its synchronous reset.
     - high
     - Gates are open during any reset or flush. A disabled pipe is gated only after
       its output register is clear and its FIFO is empty.
     - ``disable``, four-state reset simulation
   * - R7
     - A core reset alone emptied the active VC table while the source sent no ACT,
       so every stream stopped.
     - high
     - Both tables live in the register unit and are cleared only by ``rst_axi_n``.
       Accesses to core-domain registers wait while the core is in reset.
     - ``resets`` (core reset alone, streams resume, AXI access right after)
   * - R8
     - Block assembly, the residue and the two-error solver each need more cycles than
       the plan gave, so the spare is 3 cycles, not 7.
     - medium
     - Budget 4, 3 and 6 cycles and allow no station beyond the two counted.
     - ``make latency`` on the RTL and each netlist
   * - R9
     - The SRAM views already give about 6.7 mW for an FEC macro, and sign-off adds
       4 mW on top.
     - medium
     - The power plan states the conservative accounting and sizes the macro grid and
       via stacks for about 11 mW a macro.
     - sign-off ``ir`` check and the drop map of run r08 (VDD 1.28% with every SRAM at
       4 mW, an estimate on the typical-only SRAM views)
   * - R10
     - The unit estimates add up to 58,700 cells at four pipes, not 49,000.
     - medium
     - The plan gives both sums, and ``NUM_PIPES`` is set from the first synthesis.
       The planned size is now the synthesised size at two pipes, unit by unit, in
       ``plan.rst`` (the unit estimates there add up to 61,100 cells at four pipes).
     - cell count of the first synthesis in ``runs/``, and ``make unit-size``
   * - R11
     - The AXI ready outputs can be high at the first edge after ``rst_axi_n``
       falls, because the synchroniser takes two cycles.
     - low
     - The ready and valid outputs are gated by the asynchronously asserted reset,
       so they fall with ``rst_axi_n``. ``interface.rst`` defines when the port counts
       as in reset.
     - ``resets`` (ready checked during the reset), ``dprx_regs`` unit bench
   * - R12
     - Counters on ``clk_axi`` can miss one-cycle core events because of the 2:1 ratio.
     - low
     - Counters live in the core domain, and events for ``clk_axi`` are held until
       taken.
     - ``fec`` (counter values), ``dprx_regs`` unit bench

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An uncorrectable codeword corrupts a stream's valid byte count, and the
       residue then misaligns every later frame.
     - high
     - At every frame start the repacker drops its residue and starts a new entry, and
       the unpacker abandons any unfinished line.
     - ``header_error``
   * - S2
     - The active table switches on ``clk_axi`` edges, so the first slots after ACT go
       to the old or the new owner depending on clock phase.
     - high
     - ACT takes effect from the MTP after the one that carries it. The framer holds
       the request until ``clk_axi`` has taken it and steers each MTP by a snapshot
       taken at its header.
     - ``act`` (slot 1 changes owner)
   * - S3
     - A partial residue write into a full FIFO overwrites the oldest unread entry,
       with no overflow reported.
     - high
     - A partial write needs a free entry. Otherwise it is an overflow.
     - ``overflow``, stream pipe unit bench (partial write into a full FIFO)
   * - S4
     - ``clk_axi`` arrives on its own port. Skew between the two clock ports is not
       allowed for, so hold between the domains can fail in the SoC.
     - medium
     - Integration keeps the skew between ``clk_core`` and ``clk_axi`` at the ports
       within 20 ps, and the constraints add 20 ps to the uncertainty of paths
       between the two clocks in both directions.
     - sign-off timing (``func`` hold and setup between the two clocks), run r08: met at
       SS, TT and FF with the 20 ps included (hold +6.6 ps from ``clk_core`` to
       ``clk_axi`` and +9.7 ps back at FF)
   * - S5
     - Removing a stream's slots flushes its pipe and drops the end of its last
       complete frame.
     - medium
     - A pipe that loses its slots is not flushed. The slots already steered reach the
       FIFO and the pixel side drains it.
     - ``act`` (stream losing its slots, last frame output in full)

Four-pipe derivative
--------------------

The derivative ``dprx_p4`` (the same RTL at four pipes) was reviewed in the same way,
from the requirements and the plan's section on the derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The 588 pixel pins take 129.4 um of the north edge, but two rows of two FIFO
       pairs are only 66 um wide. Pipes 0 and 1 in the south row then sit 31 to 97 um
       east of their pins, and their buses cross the north row's macros and the other
       pipes' buses.
     - high
     - One row of four pairs against the east core edge, each pair under its own pins.
       No two-row arrangement.
     - ``make check-floorplan LEVEL=dprx_p4`` (each pipe's pixel pins within its
       pair's span, seen to fail with two pipes' pins exchanged by
       ``make check-floorplan-pixels-bad``), the pixel bus in ``bus_plan.rst``
   * - D2
     - Four pairs against the east edge span x 107 to 239 and cover the core's centre,
       where ``dprx`` keeps the framer and registers. The FEC logic, framer and four
       repackers then crowd the rows south of the row at about 80% density.
     - high
     - The FIFO row moves north of the middle (bottom at half the core height), the
       unpackers sit between it and the pins, the band south of it takes the FEC logic,
       framer and repackers, and the register unit goes under the control pins.
     - run r09: band at 40.5% density, framer-to-pipes bus +406.6 ps and
       configuration fan-out +425.2 ps at placement (``runs/r09_p4_placement.rst``)
   * - D3
     - CI took 1,478 s for ``dprx`` alone. A second level placed the same way adds
       about 16 minutes.
     - medium
     - For ``dprx_p4`` CI runs the function checks, synthesis, the floorplan stage with
       its checks and the early sign-off on the synthesised netlist, beside the
       ``dprx`` flow.
     - CI time with both levels from a clean clone: 1,181 s at commit ``d266bf2`` and
       705 s at ``c1a133e`` (README, Building and testing)
   * - D4
     - The size check allows 1.5 times the ``cells`` setting, so ``cells = 170000``
       lets 255,000 cells pass although the setting was described as a ceiling.
     - low
     - None to the value, which is twice the level's first synthesis as for ``dprx``.
       The limits file says what the check allows.
     - sign-off ``size`` figure of ``dprx_p4`` against the 85,206 cells of its
       synthesis (``plan.rst``)

Functional ECO 1
----------------

The plan's section on ECO 1 (a frame-start interrupt per pipe on both signed-off levels,
release 1.2) was reviewed in the same way, from the requirements, the plan and the
released design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO's synthesis, run through the base flow as ``LEVEL=dprx``, overwrites
       ``1_synth.v``, and every stage key chains on the synthesis key, so the next base
       build redoes floorplan to GDS from the patched RTL and the frozen start is no
       longer release 1.1. Editing the base configuration instead re-keys both levels.
     - high
     - The ECO has its own make fragment (``mk/eco.mk``), build folders and synthesis
       configuration (``eco/config.mk``, which includes the base one and overrides the
       file list with the patched copy). No file that keys a base stage is edited, and
       the top modules keep their names.
     - ``make eco-base-check LEVEL=dprx_eco1`` after the whole ECO of run r13: ``dprx``
       up to date, its 36 stage keys, database times and final netlist unchanged and
       release 1.1's; the same with ``LEVEL=dprx_p4_eco1`` after its whole ECO of run
       r15 for ``dprx_p4``. ``make eco-base-check-bad`` fails on a release list with one
       key altered
   * - E2
     - The interrupt rises when frame N+1's start is written into the FIFO, with up to
       127 entries of frame N still to be output. A ``PIPE_SIZE`` or bits-per-component
       change needs a disable, which flushes the pipe, cuts frame N and drops N+1, whose
       start was already written.
     - high
     - The bit is a frame-arrival event (stream start after an enable or an ACT, frame
       pacing, frame-rate monitoring). ``interface.rst`` gives its cycle against the FIFO
       write, says that it comes ahead of ``pix_sof`` by the FIFO fill and that a
       configuration change still needs a disable.
     - the patched testbench in every run: the bit's cycle checked against each
       frame-start FIFO write (set one or two core cycles after the write edge, ``irq``
       one ``clk_axi`` edge later) and set before the matching ``pix_sof``
       (``verification.rst``, Functional ECO 1)
   * - E3
     - In ``dprx_p4_eco1`` the new event input on pipe 3's frame-start net reroutes it
       from pipe 3's repacker to the core status unit, near the read-pointer synchroniser
       that holds the level's worst shift hold (+1.6 ps at FF). A rerouted scan input lost
       3.3 ps in run r08.
     - medium
     - Hold is repaired wherever rerouting lowers it, in a shift and a functional session
       as in the base closure (margins 6 and 5 ps), and each repaired endpoint is listed.
       Untouched nets keep their wiring where the router allows.
     - sign-off hold at FF in both modes on the ECO databases, and the lists of repaired
       endpoints with slack before and after: 16 shift and 1 functional endpoints repaired on ``dprx_eco1`` (r13), 41 shift and no functional endpoint on ``dprx_p4_eco1`` (r15); sign-off hold at FF +3.2 ps in both modes on ``dprx_eco1`` and +3.1 ps in both on ``dprx_p4_eco1`` (``runs/r13_eco1_repairs.rst``, ``runs/r15_p4_eco1_layout.rst``)
   * - E4
     - The read-path target watched ``axi_rdata[0]`` and ``[1]``, which gain no term,
       while the patch resynthesises the logic of ``axi_rdata[11:8]`` without
       placement-aware repair. In the base that path fell from +111 ps at placement to
       +26 at global route before repair brought it to +39.
     - medium
     - The target is the worst slack over every ``axi_araddr`` to ``axi_rdata`` endpoint
       and every new event path, within 10 ps of the base's worst, from sign-off. The new
       cells are sized and repaired with the start cells locked.
     - the per-endpoint tables of ``make eco-slack-table``: +34.4 ps against +38.9 for
       ``dprx_eco1`` (``runs/r13_eco1_repairs.rst``), and +25.9 against +27.0 for
       ``dprx_p4_eco1`` (``runs/r15_p4_eco1_layout.rst``), both with the repaired patch
