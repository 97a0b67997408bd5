=====================
Malkoha-PDA interface
=====================

This is what is seen at the ports and registers of ``pda_top``, and of the
hardened ``pda_tile`` inside it. The decoding behind it is in the
specification (doc/spec.rst). ``D`` is the longest segment in frames and ``W``
is ``17 - D``.

Top-level ports
===============

===================  ====  =====  ==============================================
port                 dir   width  function
===================  ====  =====  ==============================================
``clk``              in    1      core clock, 1.0 GHz
``rst_n``            in    1      core reset, active low
``pclk``             in    1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in    1      APB reset, active low
``s_axis_tdata``     in    128    chunk stream data
``s_axis_tvalid``    in    1
``s_axis_tready``    out   1      registered
``s_axis_tlast``     in    1      last beat of a group (beat 1023)
``s_axis_tuser``     in    19     group start, acquisition flags and tag
``m_axis_tdata``     out   64     segment stream data
``m_axis_tvalid``    out   1
``m_axis_tready``    in    1
``m_axis_tlast``     out   1      end-of-group beat
``apb_psel``         in    1      APB3 slave, ``pclk`` domain
``apb_penable``      in    1
``apb_pwrite``       in    1
``apb_paddr``        in    12     byte address, bits 1:0 ignored
``apb_pwdata``       in    32
``apb_prdata``       out   32
``apb_pready``       out   1
``apb_pslverr``      out   1
``scan_en``          in    1      scan shift enable, 0 in functional mode
``scan_in``          in    35     chain inputs
``scan_out``         out   35     chain outputs
===================  ====  =====  ==============================================

Chains 0 to 31 run through the tiles (chains ``2t`` and ``2t+1`` through
``u_tile_t``), chains 32 and 33 through the top's ``clk`` flip-flops (about
3,200 each, split by placement) and chain 34 through its ``pclk``
flip-flops. All AXI4-Stream signals are in the ``clk``
domain, and a transfer takes place in a cycle where ``tvalid`` and ``tready``
are both 1.

Chunk stream (``s_axis_``)
==========================

A group is 1024 beats. Beat ``k = 8t + r`` carries frame ``t`` (0 to 127) of
the four wells of tile row ``r`` (0 to 7):

=====================  =====================================================
bits of ``tdata``      content
=====================  =====================================================
``16i+15 : 16i``       sample ``i`` (0 to 7): well ``4r + i/2``, channel
                       ``i mod 2``, a signed 12-bit value sign-extended to 16
                       bits. Bits 15:12 of each sample are ignored.
=====================  =====================================================

Wells ``4r`` and ``4r+1`` go to tile ``2r`` (wells A and B), ``4r+2`` and
``4r+3`` to tile ``2r+1``.

===============  ==========  ==================================================
bits of tuser    name        meaning
===============  ==========  ==================================================
0                start       1 on beat 0 of a group, 0 on every other beat
1                acq_first   the group is the first chunk of an acquisition
2                acq_last    the group is the last chunk of an acquisition
18:3             tag         group tag, echoed on every output beat
===============  ==========  ==================================================

``acq_first``, ``acq_last`` and ``tag`` are read on the start beat only.
A start beat is beat 0 of a new group even when ``tlast`` is 1. The ``tlast``
check then applies to it, so such a beat starts a group that ends in error at
once. It counts in ``GROUPS`` and ``FRAMING_ERRORS`` and gives an end-of-group
beat with the error bit. A start beat inside a group begins the new group even
while ``enable`` is 0, so ``s_axis_tready`` falls only after the last group in
progress ends.

Framing
-------

The dispatcher counts the beats of a group and checks every beat:

=============================================  ==============================
beat                                           outcome
=============================================  ==============================
``start`` = 1, not inside a group              beat 0 of a new group
``start`` = 1 inside a group (beat ``k > 0``)  the group ends in error, and
                                               this beat is beat 0 of a new
                                               group
``tlast`` = 1 at beat ``k < 1023``             the group ends in error, the
                                               beat is dropped
``tlast`` = 0 at beat 1023                     the group ends in error, the
                                               beat is dropped
``tlast`` = 1 at beat 1023, ``start`` = 0      the group is complete
``start`` = 0, not inside a group              dropped (hunting)
=============================================  ==============================

A group that ends in error adds one to ``FRAMING_ERRORS`` and gives no segment,
only its end-of-group beat with the error bit. After an error, and after a
core reset, the dispatcher drops beats until the next start beat. A dropped
beat is consumed, not held.

``s_axis_tready`` is 0 during a core reset and while ``CTRL.enable`` is 0 and
no group is in progress. Clearing ``enable`` inside a group takes effect at the
end of that group.

Segment stream (``m_axis_``)
============================

Each beat is a segment beat or an end-of-group beat. ``m_axis_tlast`` is 1
exactly on the end-of-group beat.

Segment beat:

==========  ========  ========================================================
bits        field     meaning
==========  ========  ========================================================
16:0        ssum      signal sum over the pulse, ``x0 + x1`` of each frame,
                      signed 17-bit
18:17       base      0 to 3
22:19       width     width in frames minus 1
29:23       start     first frame of the pulse, local to the group (0 to 127)
34:30       well      well of the group, 0 to 31
35          seam      the segment touches an overlap with a neighbouring group
36          owned     the start lies in the group's window
46:37       --        0
47          eog       0
63:48       tag       the group's tag
==========  ========  ========================================================

End-of-group beat:

==========  =========  =======================================================
bits        field      meaning
==========  =========  =======================================================
15:0        count      number of segment beats sent for the group
43:16       --         0
44          acq_last   as received
45          acq_first  as received
46          error      the group ended in a framing error (count is 0)
47          eog        1
63:48       tag        the group's tag
==========  =========  =======================================================

Order. All segment beats of a group come before its end-of-group beat, which
comes before any beat of the next group. Within a well the segments of a group
come in decreasing ``start``. The order between wells is free. Every group
that the dispatcher started gets exactly one end-of-group beat, in the order
the groups arrived, unless a core reset intervenes.

The window of a group is frames ``W`` to ``W + 111``, from frame 0 for a group
with ``acq_first`` and to frame 127 for a group with ``acq_last``. ``seam`` is
1 when the segment touches frames 0 to 15 (unless ``acq_first``) or 112 to 127
(unless ``acq_last``). A segment touches an overlap when at least one of its
frames lies in it. How the consumer joins groups with these flags is given
in the specification (Traceback).

The output holds the 1280-cycle group period up to 34 pulses a well in a group
on average (one pulse per 3.76 frames). At one pulse per 3.5 frames the period
grows by up to 3%. With more pulses or with ``m_axis_tready`` low,
back-pressure reaches ``s_axis_tready``, and no segment is lost.

APB registers
=============

APB3 with ``apb_pready`` and ``apb_pslverr``. An access that reaches the core
takes at least four ``pclk`` cycles, counting the setup cycle, because it
crosses into the ``clk`` domain. ``apb_pslverr`` is
0 whenever ``apb_pready`` is 0. Byte addresses:

=======  ================  ====  ==============================================
address  name              type  content
=======  ================  ====  ==============================================
0x000    CTRL              rw    bit 0 ``enable``; bit 1 ``clear``: writing 1
                                 clears the four counters, reads 0
0x004    STATUS            ro    bit 0 ``enable``, bit 1 ``idle``, bit 2
                                 ``in_group`` (the dispatcher is inside a group)
0x008    INFO              ro    bits 7:0 ``D``, bits 15:8 tile count (16),
                                 bits 23:16 ``W``
0x010    FRAMING_ERRORS    ro    groups ended in error
0x014    GROUPS            ro    groups started
0x018    SEGMENTS          ro    segment beats transferred on ``m_axis_``
0x01C    STALL_CYCLES      ro    cycles with ``s_axis_tvalid`` 1 and
                                 ``s_axis_tready`` 0 while ``enable`` is 1
0x400+   tables            rw    see below, one 32-bit word per entry, the
                                 value in the low bits, other bits read 0
=======  ================  ====  ==============================================

Counters are 32 bits and stop at their largest value. ``idle`` is 1 when no
group is in progress, no accepted beat waits in the dispatcher, and the
end-of-group beat of every started group has been transferred on ``m_axis_``.
PRDATA is 0 for a write and for any access that ends with PSLVERR.
Bits not listed read 0 and are ignored on write. A table write keeps the low
bits of the entry's width. A group counts when the dispatcher starts or ends
it, which can be later than the transfer of its start beat while all four
descriptor slots are busy.

Tables, at ``0x400 + 4a`` for table address ``a``:

=============  ============  =====  ===========================================
``a``          entry         bits   type
=============  ============  =====  ===========================================
0 to 9         mean          12     ``m_kc`` at ``a = 2k + c``, signed
10 to 14       scale         8      ``scale_k`` at ``a = 10 + k``
16 to 31       gapdur        8      ``gapdur(d)`` at ``a = 15 + d``
32 to 95       width         8      ``width_b(d)`` at ``a = 31 + 16b + d``
96             trans_gg      8
97             trans_pg      8
98 to 101      trans_gp      8      ``trans_gp(b)`` at ``a = 98 + b``
=============  ============  =====  ===========================================

Addresses 0x00C, 0x020 to 0x3FC, 0x43C (``a = 15``) and above
``a = 101`` are unmapped.

Access outcomes
---------------

=========================================================  ==================================
case                                                       outcome
=========================================================  ==================================
read or write of an unmapped address                       PSLVERR, no effect, PRDATA 0
write to a read-only register                              PSLVERR, no effect
table write while ``enable`` is 1 or ``idle`` is 0         PSLVERR, no effect
table write while disabled and idle                        written to every tile and the
                                                           read-back copy
``clear`` in the cycle a counter counts                    the counter reads 0
write of ``CTRL.enable`` = 0 inside a group                the group completes, then
                                                           ``s_axis_tready`` falls
access while the core is in reset, as seen by the          PSLVERR at once, no effect
APB side
core reset arrives while an access waits for the core      PSLVERR; a write may already have
                                                           taken effect, in every tile and the
                                                           read-back copy alike
=========================================================  ==================================

Table reads return the value last written, in the entry's width (12 bits for
means, 8 bits for the others). Two APB accesses never overlap,
because the APB protocol has one transfer at a time.

Resets
======

Both resets are active low, synchronous inside the block, and enter their
domain through a two-stage synchronizer, so each needs its clock running.

=================  =============================  =============================================
reset              minimum length                 what it does alone
=================  =============================  =============================================
``rst_n``          64 ``clk`` cycles and at       clears the dispatcher, tiles, packers,
                   least 4 ``pclk`` cycles, both  traceback, merge, counters and ``CTRL``. The
                   clocks running                 group arriving and the group in traceback are
                                                  lost. ``s_axis_tready`` and ``m_axis_tvalid``
                                                  are 0 until it ends; the dispatcher then hunts
                                                  for a start beat, and ``m_axis_`` resumes with
                                                  the first group started after it. Tables keep
                                                  their contents. An APB access that waits for
                                                  the core ends with PSLVERR.
``presetn``        4 ``pclk`` cycles, ``pclk``    clears the APB slave. ``apb_pready`` is 0 until
                   running                        the synchronizer releases. An access in flight
                                                  is abandoned; the core completes it if it had
                                                  taken it. The core domain runs on. ``CTRL``,
                                                  the counters and the tables keep their
                                                  contents.
=================  =============================  =============================================

After ``rst_n`` rises, ``s_axis_tready`` rises within 8 ``clk`` cycles if
``enable`` is set; ``enable`` is 0 after reset, so in practice the first
transfer follows the write of ``CTRL``. The APB side sees ``rst_n`` fall and
rise within 3 ``pclk`` cycles. An APB access in the first ``pclk`` cycles
after ``rst_n`` rises may end with PSLVERR until the APB side sees the core
out of reset. An access that starts
in the first ``pclk`` cycle after ``presetn`` rises is held with ``apb_pready``
at 0 and then completes normally.

Scan
====

``scan_en`` may change only while ``clk`` runs at the shift rate of 100 MHz
(10 ns period), and the first rising ``clk`` edge after a change of
``scan_en`` comes one shift period (10 ns) or more later. A capture cycle
between load and unload therefore has at least 10 ns from the fall of
``scan_en`` to the capture edge, and at least 10 ns from the rise of
``scan_en`` to the first unload edge.

The top's flow constraints rest on this rule. They time the paths from
``scan_en`` as a multicycle of 10 ``clk`` periods. The scan shift simulation
asserts the rule at every rising ``clk`` edge, with one capture edge between
load and unload.

Tile ports (``pda_tile``)
=========================

All in the ``clk`` domain. The top drives ``rst_n`` from its synchronized core
reset, through pipeline registers, so it is synchronous here. The tile takes a
transfer in the first cycle after ``rst_n`` rises, and ``smp_taken`` and
``rec_valid`` are 0 in the cycle after every cycle with ``rst_n`` at 0.

=================  ====  =====  ==============================================
port               dir   width  function
=================  ====  =====  ==============================================
``clk``            in    1
``rst_n``          in    1      synchronous, active low
``smp_valid``      in    1      a frame pair for this tile
``smp_first``      in    1      with ``smp_valid``: frame 0 of a group
``smp_data``       in    48     ``{B.ch1, B.ch0, A.ch1, A.ch0}``, 12 bits each
``smp_taken``      out   1      one cycle per frame pair popped (a credit)
``rec_valid``      out   1      a record
``rec_well``       out   1      0 for well A, 1 for well B
``rec_frame``      out   7      local frame of the record
``rec_data``       out   32     the record (specification, Records)
``cfg_we``         in    1      table write, one cycle
``cfg_addr``       in    7      table address ``a``
``cfg_wdata``      in    12     value, low bits used
``scan_en``        in    1
``scan_in``        in    2
``scan_out``       out   2
=================  ====  =====  ==============================================

The two tiles of a row receive each frame pair in the same cycle and answer
in lockstep: their ``smp_taken`` pulses and their records of a frame come out
in the same cycles. The sender keeps at most four frame pairs outstanding
(credits). It marks
frame 0 of every group with ``smp_first`` and sends at most 128 frame pairs per
group. A tile never
stalls its ``rec_`` output; the top guarantees room by holding frames back at
the dispatcher. A frame gives well A's record, then well B's. ``cfg_`` writes
are taken in every cycle, in reset too, and a write is in force for every
group whose first frame pair is sent in a later cycle.
