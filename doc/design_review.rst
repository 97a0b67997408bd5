=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, in three
passes (normal operation, limits and errors and mode changes, budgets), and a
second time from the same texts for cases at the seams of the design
(S1 to S5). F1 and F2 came from the project's own stress test and first top
placement. G1 to G5 came from a review of the 1.1 GHz grade's plan against the
requirements and the release 1.0 run records. Each finding gives its failing case, how serious it is, the change made and the
test or run that covers it. "Serious" findings break function or a target.
"Margin" findings cost headroom only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - D = 12, frame 50. With lane duration ``(wp - j) mod D`` the lane that holds frame 38 gets ``d = 0``, wins ties, and traceback steps to the same frame.
     - serious
     - Lane ``j`` holds ``d = ((wp-1-j) mod D) + 1``, records store ``d - 1``, argmax ties go to the shorter true ``d``.
     - tile case ``tile_exact_d`` (segments of exactly ``D`` and of 1 frame, gap and pulse)
   * - R2
     - An empty well at D = 12. With ``G`` only from ``P`` and ``P`` only from ``G``, every gap ends in a pulse within 12 frames.
     - serious
     - A gap may follow a gap. ``Q = max(P - trans_pg, G - trans_gg)`` is stored and feeds the gap lanes, and the record says where ``Q`` came from.
     - tile case ``tile_empty``, top case ``top_empty``
   * - R3
     - A pulse at chunk frames 124 to 131 is cut by chunk ``k`` and dropped by chunk ``k+1``.
     - serious
     - Windows ``W`` to ``W + 111`` with ``W = 17 - D`` join exactly. First and last chunks widen the window. See also S1.
     - top case ``top_seam``
   * - R4
     - ``rst_n`` pulsed at beat 500 of a group. The dispatcher restarts its count, and every later group is routed to the wrong rows.
     - serious
     - A start bit on each group's first beat, checked with ``tlast`` on every beat. After a reset or an error the dispatcher hunts for a start bit. See also S4.
     - top case ``top_framing``, top run ``core_reset``
   * - R5
     - A table write in flight when ``rst_n`` falls may reach the table twice, or hang APB.
     - serious
     - The APB side raises a request only while its view of the core reset is clear and errors if it sets. The core ignores a request after reset until it has seen it low, and a table write committed in a cycle with the core reset set takes no effect, so the read-back copy and every tile keep the same value. The specification states that such a write may have reached a table.
     - top run ``reset_sweep`` and its table-write part ``table_reset``
   * - R6
     - The outline was sized from the synthesized area with DFFHQNx1. SDFHx1 adds about 300 um2 per tile, so the placed tile sits at 58 to 59%.
     - serious
     - Outlines are sized from the area after the scan swap, with the SRAMs' LEF area.
     - utilization script on the placed scan netlist, both levels
   * - R7
     - With 1% in the tile and 2% at the top, and one source point per bump, the top reads about 2.7%.
     - serious
     - Each bump is a 16 um pad modelled as source points on the M9 straps under it. The split is 0.8% in the tile and 2.2% at the top.
     - ``signoff run`` ir, both levels
   * - R8
     - All emission costs at 255 with large duration and transition costs. A step clipped at 255 lets stored scores drift to the floor and the lanes tie.
     - margin
     - The normalizer step is clipped at 765, the largest one-frame fall. ``N`` is 14 bits and the lanes 15 bits.
     - tile case ``tile_saturate``
   * - R9
     - Traceback starts about 60 cycles into the next group, so dense pulses stall the dispatcher.
     - margin
     - The output holds the 1280-cycle group period up to 34 pulses a well in a group on average (one pulse per 3.76 frames), with a segment queue after each engine. At one pulse per 3.5 frames the period grows by up to 3%. Beyond that back-pressure reaches ``s_axis_tready`` and no segment is lost.
     - top case ``top_dense`` and the workload run
   * - R10
     - At D = 16 the register file is about 42% of the tile, near the 45% cap.
     - margin
     - ``D`` is chosen nearest 26,000 tile cells with the register file at or under about 40%.
     - register-file share script at the first synthesis
   * - S1
     - Chunks ``n`` and ``n+1`` decode a pulse near their seam with different starts (116 and 117), so both claim it, or neither.
     - serious
     - Every decoded pulse is emitted, with an ``owned`` flag (start in the window) and a ``seam`` flag (touches the 16-frame overlap). The consumer keeps one of each overlapping pair by the rule in the specification.
     - top case ``top_seam`` and the model's ``join_groups``
   * - S2
     - Shift-mode timing with ``scan_en`` held at 1 on the ICG SE pins leaves every flip-flop behind a clock gate unclocked, so the register file's scan hold is never checked.
     - serious
     - The shift mode sets the case value on the scan flip-flops' SE pins and leaves the ICG SE pins free, so gated flip-flops are clocked.
     - sign-off timing in shift mode (no unclocked scan flip-flop)
   * - S3
     - Sample sign undefined. A gap sample of -3 read as 4093 saturates the gap cost.
     - serious
     - Samples and means are signed 12-bit two's complement, sign-extended in the 16-bit container. Signal sums are signed 17-bit.
     - tile case ``tile_negative``
   * - S4
     - The chunk buffer restarts at beat 500. Checking only ``tlast`` at beat 1023 decodes a mixed group and emits its pulses.
     - serious
     - Start bit and ``tlast`` are checked on every beat. A start bit always begins a new group. A group that ends in error is marked through to traceback, which emits no segment for it.
     - top case ``top_framing``
   * - S5
     - An empty group sends no beat, so the consumer cannot tell it from a late or lost one, and groups may interleave at the merge.
     - serious
     - One end-of-group beat with the tag, the segment count and ``m_axis_tlast`` ends every group, and no beat of the next group comes before it.
     - top case ``top_empty``
   * - F1
     - Short groups cut at varied beats while ``m_axis_tready`` is mostly low. A packer runs four groups ahead of the merge, reads a descriptor slot that still holds group ``n - 4``, and closes the wrong group, so the output stops.
     - serious
     - Each descriptor slot carries a lap bit (bit 2 of the group number), and a packer takes a slot only when its lap matches.
     - top case ``top_cut``
   * - F2
     - The top's 6,297 ``clk`` flip-flops in one chain exceed the 4,000-flop chain limit.
     - serious
     - Chains 32 and 33 share the ``clk`` flip-flops and chain 34 takes ``pclk``'s, so the top has 35 chains.
     - scan stitching in ``make place-top`` and the scan shift simulation
   * - G1
     - The 1.1 GHz grade's throughput goal of 3080. At the 1.0 design file's 1ns/1ps precision a 909 ps clock's 454.5 ps half period rounds to 455 ps and the workload prints 3076.9.
     - serious
     - Each grade has its own design file with ``clk`` and the bench precision; ``designs/pda_top_1g1.json`` gives 0.909 ns and 1ns/100fs, and the frozen bench source stays as it is.
     - the top bench under ``pda_top_1g1`` (``signoff run --only bench``, in CI): ``FIGURE new_well_frames_per_us`` 3080.3
   * - G2
     - Setup at SS in the dispatcher at 909 ps: its queue clock gates behind ``s_axis_tvalid`` missed their gating checks by 19.8 ps after release 1.0's first tree, and ``queue_read[1]`` to ``group_failed`` had +100.9 ps placed at 1000 ps.
     - serious
     - Open with the 1.1 GHz top. The 909 ps layout of commit 6fd5189 cloned the queue gates into leaf gates beside their registers, with their clock moved up the tree by their own delay, and judged the strip's paths at placement against the skew target plus variation plus 30 ps. The top is now laid out at 1.0 GHz with release 1.0's tree.
     - placed setup of the strip's paths at 909 ps, +49.2 ps with ideal clocks in the seventh 909 ps build (1.1 GHz top run record); no routed result
   * - G3
     - Hold at FF from the top's ``scan_in`` ports into the tiles' chain inputs: -7.4 ps before release 1.0's ECO, 192 ECO cells. The tile's 20 ps minimum input delay was derived for a channel register.
     - serious
     - The tile's chain inputs have a minimum input delay of -40 ps, derived for a port-driven input (Tile port timing budgets, Chain inputs), so the tile carries the delay in both modes.
     - hold at FF on the chain inputs before the top's ECO, and the ECO's cell count (release 1.0.1 run record)
   * - G4
     - The 20 ps target at the tile clock pins: release 1.0's spine had equal wire to every tile pin, yet rows 4 to 7 came out about 45 ps ahead of rows 0 to 3 once routed.
     - serious
     - Open with the 1.1 GHz top. The 909 ps layout of commit 6fd5189 put trunk, spine and taps on identical buffers and equal wire with a non-default rule of double width and spacing. The top is now laid out at 1.0 GHz with release 1.0's tree, whose groups are balanced on placement and global-route parasitics.
     - the clock report at SS, TT and FF (``make clock-report``): the tile pins' spread and the register skew, against the 20 ps and 60 ps targets of the 909 ps layout
   * - G5
     - Hold at FF into each row's first record stage and into the tiles from the sample stages once the stages sit at the tile pins: the 30 ps skew allowance left out the variation on the two leaf trees below a row tap.
     - serious
     - The tile port budgets are derived again with both leaves' variation counted (Tile port timing budgets, Clock offsets), and the tile is built with them. Open with the 1.1 GHz top for the stages: the 909 ps layout of commit 6fd5189 hung each row's channel registers on that row's tap under a head of their own; the top at 1.0 GHz keeps release 1.0's second spine for them.
     - hold at FF on the tile ports at the top's sign-off; the clock report's stage-to-tile offsets in the 909 ps builds (1.1 GHz top run record)

The output rate in R9 was first given as one pulse per 3 frames. S1 emits
every decoded pulse, including those in the 16 overlap frames that were
filtered before, so the rate is now given as the number of pulses a well can
have in a group while the group period holds.
