=====================================
Top: closing the misses class by class
=====================================

This record follows the top's misses of the fifth build (sign-off runs
``pda_top_signoff_3`` and ``_4``) through two more builds. Each section gives
the cause read from the reports, the fix, and the figures before and after.
The sixth build ran at commit 09d073b (its final stage at 8c5cba8), the
seventh at commit 4d1c1a9, both on the tile built at commit cd9dfb6 with the
frozen outline (its final database is byte-identical to the tile of sign-off
runs 6 and 7), eight threads.

Hold buffers
============

The fifth build's top carried 9,549 cells named by hold repair, about a
quarter of its cells. Counted by where they sit (each buffer traced to the
first load that is not a hold buffer), most were on the SRAM write data:

==========================================  ===========  =======
path                                        endpoints    buffers
==========================================  ===========  =======
register QN to the write-data inverter      1,138        6,213
inverter to SRAM ``wd_in``                  890          1,027
input buffer to register D (stream inputs)  347          659
port to input buffer                        145          385
scan QN to SI                               116          179
==========================================  ===========  =======

The SRAM view asks for 50 ps of hold on every input, and the SRAMs were
clocked from a leaf 0 to 34 ps after the registers that feed them. Hold
repair after placement also gave each SRAM input one buffer against ideal
clocks (1,011). Two fixes: each SRAM clock pin gets a buffer of its own on
the strip tree's net that arrives nearest 80 ps before the feeding registers
(leads of 17 to 82 ps reached), and the repair after placement leaves the
SRAM inputs out until the tree exists.

=========================  ==============  ==============
hold cells (own count)     fifth build     sixth build
=========================  ==============  ==============
after placement            1,011           78
after the tree             8,574           2,431
after global route         9,549           2,629
top cell area, routed      4,781.4 um2     4,276.9 um2
=========================  ==============  ==============

What remains is mostly the stream inputs, whose budget has a minimum input
delay of 0 at the mean clock arrival, and about one buffer per SRAM input.

Data slews
==========

The 40 slews over 0.32 ns at sign-off sat on channel drivers of tile pins
(INVx2 driving a sample bit to two tiles 188 um apart). The cells' Liberty
sets its 320 ps limit on input pins only and the tile's views set none, so
the flow had no limit on those nets. With ``set_max_transition 320`` on the
design, the fifth build's global route reads 120 such pins over the limit,
and the sixth build's repair fixed 44 slews after the tree (74 buffers) and
88 at global route (106 buffers).

Flow against sign-off
=====================

The port budgets count from the register nearest the mean clock arrival,
chosen when the constraints are read. The flow's reports and ECO read the
constraints before the SPEF, so the register was chosen on no wires; on the
fifth build's finished top it sat 30 ps after the mean at FF, and the flow
read +1.3 ps of hold where sign-off read -7.4 ps. With the SPEF read first
and one corner loaded, the flow's judgement of that top matches sign-off
(-27.4 ps with the flow's 20 ps margin on the tile chain inputs). The flow's
reports, its ECO judgement and the ECO itself now run one corner a session
in that order.

The sixth build showed that this is not enough before detailed routing. Its
global route repaired hold against the register chosen at the tree, and the
finished top, judged like sign-off, missed hold by 42.5 ps at FF on tile chain
inputs and stream inputs, which the ECO then had to repair. The flow at
commit 51075b2 reads the constraints again after the second group balance,
on routing parasitics (``flow/pda_top/route_prep.tcl``); on the sixth build's
tree that session took 8 minutes. No build with it had finished when this
was written.

After the two ECO rounds the flow's own judgement of the sixth build and
sign-off's agree to the tenth of a picosecond:

=========================  ===============  ===============
figure                     flow (r6)        sign-off (run 5)
=========================  ===============  ===============
setup, SS                  +0.8 ps          +0.77 ps
hold, SS                   +4.9 ps          +4.86 ps
hold, FF                   +5.0 ps          +5.04 ps
=========================  ===============  ===============

Setup and the record channel
============================

The sixth build met setup at global route with the flow's 30 ps margin, and
missed it by 94.6 ps at SS once extracted, on the record channel:

.. code-block:: text

   u_tile_15/rec_data[17] (pda_tile)          974.2
   place8594 .. place8589 (6 buffers)        1580.4
   u_channel.gen_south[7].hop[238]$_DFF_P_/D 1666.3   slack -94.6

The placer had put nearly every southbound stage of rows 5 to 7 in the strip
(median y = 114 to 120 um), so the first stage of row 7 took a 650 um wire,
and extraction read each of its wires 20 to 40% above the global-route
estimate. The seventh build fences stages 1 to 3 in the central channel at
their tile pair; after placement their medians are y = 389 to 406, 582 to
593 and 765 to 773 um.

ECO
===

On a copy of the fifth build's top, the new ECO (one corner a session, only
the touched nets routed again) routed both of its rounds to 0 violations
(58 and 24 nets). On the sixth build's top the fast round made 115 changes
on 230 nets, met DRT-1231 once (its net was routed again) and ended with 42
markers from the detailed router, 36 of them shorts between stream input
nets and their new hold buffers at the south edge, where the pins stand
0.96 um apart. That is why the hold repair belongs before detailed routing.

The slow round's routing also cleared the fast round's 42 markers: the
finished top has 0 markers from the detailed router, and sign-off's routing
and drc checks pass.

Sign-off
========

==================  ==================  ==================
check               fifth build         sixth build
==================  ==================  ==================
setup, SS           +7.65 ps            +0.77 ps
hold, FF            -7.4 ps             +5.04 ps
clock slew, TT      64.5 ps on 10 pins  30.1 ps
data slew, SS       40 pins, 0.405 ns   2 pins, 0.341 ns
router markers      9                   0
top cell area       4,781.8 um2         4,287.2 um2
strip, finished     56.6%               54.8%
flat hold, FF       -8.1 ps             -2.2 ps
==================  ==================  ==================

Run ``pda_top_signoff_5`` passed 26 checks and left electrical open; it
ended in SIGNOFF FAIL only because the pending rows for slack and clocks had
nothing left under them. Those rows are gone from ``signoff/pending``.
Run ``pda_top_signoff_6`` (commit 8b5dd30, on a copy of the same finished
top) ended in SIGNOFF OPEN: 28 passed, electrical open, with the same
figures.

Eighth build
============

The flow of commit 51075b2 (the seventh build was the fence attempt) adds
the balance and the new reading of the constraints ahead of global route,
slew repair on extracted wires in the ECO's slow round, and 10 ps of hold in
the ECO. Placement and the tree are those of the sixth build.

==============================  ===============  ===============
figure                          sixth build      eighth build
==============================  ===============  ===============
hold repair at global route     198 buffers      about 860
FF hold before the ECO (flow)   -42.5 ps         -18.2 ps
ECO at FF                       115 changes      192 changes
SS setup before the ECO         -94.6 ps         -49.9 ps
ECO at SS                       101 changes      28 changes
final, flow: setup SS           +0.8 ps          +5.1 ps
final, flow: hold SS / FF       +4.9 / +5.0 ps   +21.4 / +9.8 ps
slews over 0.32 ns (sign-off)   2                0
flat timing                     hold -2.2 ps FF  passes (+5.0 ps)
top scan shift simulation       not run          passes, 35 chains
register skew, SS / FF          100.5 / 60.9 ps  114.9 / 98.3 ps
top cell area, finished         4,287.2 um2      4,338.2 um2
strip, finished                 54.8%            55.0%
==============================  ===============  ===============

The balance ahead of global route left the groups 52.7 ps apart (707.5 to
760.2 ps at SS), against 25.6 ps in the sixth build's balance inside the
flow's global route, and the register skew grew with it. The record channel
still needs the ECO's setup round.

Sign-off run ``pda_top_signoff_7`` on the eighth build ended in SIGNOFF PASS,
29 checks, with the pending list empty:

.. code-block:: text

   slack setup/func/SS 0.005141 ns, u_tile_14/rec_data[9] to u_channel.gen_south[7].hop[201]$_DFF_P_/D
   slack hold/func/FF 0.00977 ns, s_axis_tdata[24] to u_dispatch.gen_queue[1].entry[20]$_DFF_P_/D
   electrical slew/func/SS 0 pins over; worst place7566/A 0.2881 ns (at most 0.32)
   clocks slew/func/TT 30.102 ps (at most 60); 0 of 6366 pins over
   SIGNOFF PASS pda_top: 29 passed

A first run on the same build (stopped after 25 checks) had failed only on
the electrical pending row, which had nothing left under it.
