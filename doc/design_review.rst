=============
Design review
=============

The plan was reviewed from the requirements and the plan alone, in three
passes (normal operation, limits and errors and mode changes, budgets), and a
second time from the same texts for cases at the seams of the design. Each
finding gives its failing case, how serious it is, the change made and the
test or run that covers it. "Serious" findings break function or a target.
"Margin" findings cost headroom only.

===  ===============================================  ========  ==============================================  ================================
id   failing case                                     severity  fix                                             covered by
===  ===============================================  ========  ==============================================  ================================
R1   D = 12, frame 50. With lane duration             serious   Lane ``j`` holds ``d = ((wp-1-j) mod D) + 1``,  tile case ``tile_exact_d``
     ``(wp - j) mod D`` the lane that holds frame               records store ``d - 1``, argmax ties go to the   (segments of exactly ``D`` and
     38 gets ``d = 0``, wins ties, and traceback                shorter true ``d``.                             of 1 frame, gap and pulse)
     steps to the same frame.
R2   An empty well at D = 12. With ``G`` only from    serious   A gap may follow a gap. ``Q = max(P -           tile case ``tile_empty``, top
     ``P`` and ``P`` only from ``G``, every gap ends            trans_pg, G - trans_gg)`` is stored and feeds   case ``top_empty``
     in a pulse within 12 frames.                               the gap lanes, and the record says where ``Q``
                                                                came from.
R3   A pulse at chunk frames 124 to 131 is cut by     serious   Windows ``W`` to ``W + 111`` with ``W = 17 -     top case ``top_seam``
     chunk ``k`` and dropped by chunk ``k+1``.                  D`` join exactly. First and last chunks widen
                                                                the window. See also S1.
R4   ``rst_n`` pulsed at beat 500 of a group. The     serious   A start bit on each group's first beat,         top case ``top_framing``, top
     dispatcher restarts its count, and every later             checked with ``tlast`` on every beat. After a   run ``rst_core``
     group is routed to the wrong rows.                         reset or an error the dispatcher hunts for a
                                                                start bit. See also S4.
R5   A table write in flight when ``rst_n`` falls     serious   The APB side raises a request only while its    top run ``rst_cdc_sweep``
     may reach the table twice, or hang APB.                    view of the core reset is clear and errors if
                                                                it sets. The core ignores a request after
                                                                reset until it has seen it low. The
                                                                specification states that such a write may
                                                                have reached a table.
R6   The outline was sized from the synthesized area  serious   Outlines are sized from the area after the      utilization script on the placed
     with DFFHQNx1. SDFHx1 adds about 300 um2 per               scan swap, with the SRAMs' LEF area.            scan netlist, both levels
     tile, so the placed tile sits at 58 to 59%.
R7   With 1% in the tile and 2% at the top, and one   serious   Each bump is a 16 um pad modelled as source     ``signoff run`` ir, both levels
     source point per bump, the top reads about 2.7%.           points on the M9 straps under it. The split is
                                                                0.8% in the tile and 2.2% at the top.
R8   All emission costs at 255 with large duration    margin    The normalizer step is clipped at 765, the      tile case ``tile_saturate``
     and transition costs. A step clipped at 255                largest one-frame fall. ``N`` is 14 bits and
     lets stored scores drift to the floor and the              the lanes 15 bits.
     lanes tie.
R9   Traceback starts about 60 cycles into the next   margin    The output is specified up to an average of     top case ``top_dense`` and the
     group, so dense pulses stall the dispatcher.               about one pulse per 3.5 frames of every well,   workload run
                                                                with a segment queue after each engine.
                                                                Beyond that back-pressure reaches
                                                                ``s_axis_tready`` and no segment is lost.
R10  At D = 16 the register file is about 42% of      margin    ``D`` is chosen nearest 26,000 tile cells with  register-file share script at
     the tile, near the 45% cap.                                the register file at or under about 40%.        the first synthesis
S1   Chunks ``n`` and ``n+1`` decode a pulse near     serious   Every decoded pulse is emitted, with an         top case ``top_seam`` and the
     their seam with different starts (116 and 117),            ``owned`` flag (start in the window) and a      model's ``join_groups``
     so both claim it, or neither.                              ``seam`` flag (touches the 16-frame overlap).
                                                                The consumer keeps one of each overlapping
                                                                pair by the rule in the specification.
S2   Shift-mode timing with ``scan_en`` held at 1     serious   The shift mode sets the case value on the scan  sign-off timing in shift mode
     on the ICG SE pins leaves every flip-flop                  flip-flops' SE pins and leaves the ICG SE pins  (no unclocked scan flip-flop)
     behind a clock gate unclocked, so the register             free, so gated flip-flops are clocked.
     file's scan hold is never checked.
S3   Sample sign undefined. A gap sample of -3 read   serious   Samples and means are signed 12-bit two's       tile case ``tile_negative``
     as 4093 saturates the gap cost.                            complement, sign-extended in the 16-bit
                                                                container. Signal sums are signed 17-bit.
S4   The chunk buffer restarts at beat 500. Checking  serious   Start bit and ``tlast`` are checked on every    top case ``top_framing``
     only ``tlast`` at beat 1023 decodes a mixed                beat. A start bit always begins a new group.
     group and emits its pulses.                                A group that ends in error is marked through
                                                                to traceback, which emits no segment for it.
S5   An empty group sends no beat, so the consumer    serious   One end-of-group beat with the tag, the         top case ``top_empty``
     cannot tell it from a late or lost one, and                segment count and ``m_axis_tlast`` ends every
     groups may interleave at the merge.                        group, and no beat of the next group comes
                                                                before it.
===  ===============================================  ========  ==============================================  ================================

The output rate limit in R9 changed from one pulse per 3 frames to about one
per 3.5 frames, because S1 emits every decoded pulse, including those in the
16 overlap frames that were filtered before.
