Top overflow 2: the rows under slice 0
======================================

What was open
-------------

Release 1.2 (``d33080a``) ended the top's last global route in A0 with 23
wires against a capacity of 22 on the edge at x = 65.6 um, y = 8.6 to
9.1 um, in the south channel under slice 0. Its four routes ended 5, 3, 2
and 1 tracks over. Release 1.1 (``0de47a4``) had ended with none, and the
release 1.2 changes were suspected: chains in clock groups, the commit tap
advance, budgets read on each stage's parasitics and the hand-off input
edge.

How we measured
---------------

Every trial below is the top's flow from its floorplan to the end of global
routing, in a scratch copy of the flow scripts on release 1.2's build, 8
threads, about 40 s each. The unchanged scripts reproduce release 1.2's
global-route DEF byte for byte. The usage of an edge is the number of nets
whose global-route guide crosses it. It gives the router's own 23 on the
release 1.2 edge. The router names an edge's capacity only in its congestion
report, so we read it from a session that routes the saved database again
with the flow's adjustment and no rip-up rounds, which reports capacity and
usage for every edge it leaves over. On release 1.2's edge it reports
capacity 22, as the flow's log did.

Since the router ends within one or two tracks of the capacity on any of
these layouts, one run says little. We therefore also ran the main candidates
with the top's placement density at 0.54, 0.545, 0.555 or 0.56 in place of
0.55. These runs only perturb the placement. None of them is proposed as a
setting.

Which wires fill the edge
-------------------------

The edge's 23 nets are the APB register file's own wires (reciprocal bits
and their scan steps), two-pin repair buffers of 30 to 50 um on the pixel
input and the register file's read selects, clock-gate enables, three
pixel data bits on their way to the pixel skid buffer at x = 107 um, and
four nets of the APB reciprocal gates' trees. Across the whole south
channel at x = 66 um, release 1.2's layout has 407 nets. 41 of them cross
only to reach a scan input, against 17 with release 1.1's settings, which
have 371 nets there.

The extra scan wires come from the chains in clock groups. A bin's 16
reciprocal registers lie spread along the channel among the commit
registers, so its group spans x = 40 to 140 um. The group is walked up
its west half and down its east half by y, which in a channel 12 um tall
jumps back and forth along the channel at every step.

None of the four release 1.2 changes alone explains the overflow:

==  =========================================  ===============  ==========
#   trial on release 1.2                       overflow,        hold cells
                                               routes 1 to 4    inserted
==  =========================================  ===============  ==========
0   none (release 1.2)                         5, 3, 2, 1       696
1   chains by location                         0, 0, 2, 1       2,332
2   no commit tap advance                      3, 2, 0, 2       1,052
3   budgets read before the parasitics         5, 8, 1, 1       641
4   no hand-off input edge                     0, 1, 4, 1       710
5   all four as in release 1.1                 0, 2, 0, 0       2,462
6   APB chains by location, every top chain    0, 6, 2, 1       1,134
    walked along its longer side
==  =========================================  ===============  ==========

Trial 6 cuts the nets across x = 66 um from 407 to 331, below release
1.1's 371, but its last route still ends 1 track over. With the density
perturbed, none of release 1.2's three layouts and none of release 1.1's
three ended clean, and one of trial 6's four did. The edge that fails moves
from layout to layout between x = 10 and 135 um, mostly in the upper rows
of the channel. Release 1.1's clean route was therefore a matter of chance.
The channel there runs at the router's capacity whatever the chain order.

The router's capacity on those edges, 16 to 28 tracks, lies 7 to 12 below
the tracks that no power shape covers (record ``overflow_top_1``). The
difference is the pins of the cells placed in the gcell. At the end of
global routing, the upper 2.2 um of the channel from x = 40 to 135 um was
filled to 47% with the register file, its read multiplexers, the commit
registers and repair buffers. These rows also take every wire
that climbs to slice 0's stripe, scan and clock pins (x = 51 to 92 um) and
the channel's long east-west wires.

Fix
---

The top's floorplan puts a soft placement blockage on the upper 2.2 um of
the south channel from x = 40 to 135 um (``33b617e``). Global placement
leaves it almost empty (5% filled), and repair and legalization then bring
it to 15%. The release 1.2 edge carries the same 23 wires, now within its
capacity. The chain order is left as in release 1.2. It would need the
shared scan script, whose change reruns the partitions' stages, and trial 6
showed no gain in the pass rate.

=======================================  ===============  =============
layout                                   overflow,        perturbed
                                         routes 1 to 4    layouts clean
=======================================  ===============  =============
release 1.2                              5, 3, 2, 1       0 of 3
release 1.1's settings                   0, 2, 0, 0       0 of 3
trial 6                                  0, 6, 2, 1       1 of 4
trial 6, blockage x = 50 to 93 um        0, 0, 0, 0       1 of 4
blockage x = 40 to 135 um (the fix)      0, 0, 0, 0       3 of 4
=======================================  ===============  =============

The one perturbed layout with the blockage that failed ended 1 track over
at x = 130.5 um, y = 9.7 um, at the blockage's east end.

Results
-------

``make gds-top`` and ``make eco-top`` on release 1.2's build with
``33b617e`` reran only the top's stages. Its global-route DEF is byte for
byte that of the trial. The partitions' views came out as before and were
kept. The partitions' sign-off runs are release 1.2's, since their layouts
and GDS are byte for byte the same. Sign-off is ``signoff run`` on the top
and the B0 top, flat timing is ``make flat-timing CHECKS_SOURCE=signoff``,
and the hand-off check is ``make handoff check-handoff``.

==========================================  ====================  ====================
figure                                      release 1.2           ``33b617e``
==========================================  ====================  ====================
overflow, A0 routes 1 to 4 (tracks)         5, 3, 2, 1            0, 0, 0, 0
overflow, B0 ECO's route (tracks)           0                     0
``make route-overflow``, A0 / B0            fail / pass           pass / pass
least free tracks on a west-end edge        -1, 23 on 22 at       0, 21 on 21 at
                                            (65.55, 8.55)         (65.55, 7.98)
west-end edges with no free track           101, and 1 over       42
fill of the blocked rows                    47%                   15%
sign-off A0 setup / hold (ps)               +44.3 / +15.7         +62.7 / +10.0
sign-off B0 setup / hold (ps)               +35.0 / +9.8          +33.2 / +12.7
flat timing A0 setup / hold (ps)            +25.4 / +8.8          +25.4 / +8.8
flat timing B0 setup / hold (ps)            +21.2 / +8.9          +11.3 / +8.0
hand-off, least setup into the block, A0    52.9 ps,              61.4 ps,
                                            ``m_out0_tready`` SS  ``s_pix_tdata[9]`` SS
hand-off, least hold into the block, A0     51.8 ps,              35.0 ps,
                                            ``m_out2_tready`` FF  ``m_out3_tready`` FF
hand-off, least setup into the block, B0    21.9 ps,              40.9 ps,
                                            ``m_out3_tready`` SS  ``m_out3_tready`` SS
hand-off, least hold into the block, B0     51.2 ps,              48.9 ps,
                                            ``m_out2_tready`` FF  ``m_out3_tready`` FF
flow A0 setup / FF hold after detailed      +36.5 / +14.8         +55.6 / +2.1
routing (ps)
hold cells, share of cell area, A0 / B0     2.07% / 2.20%         2.13% / 2.40%
cell area, sign-off A0 / B0 (um2)           2,481.2 / 2,493.7     2,479.9 / n/r
B0 ECO, cells touched                       1.71%                 1.78%
IR drop, A0, worst rail                     0.87%                 0.74%
==========================================  ====================  ====================

Free tracks are the router's capacity less its usage on the west end's
horizontal edges (x = 10 to 136 um, y under 12 um) that the capacity session
names (307 in release 1.2, 169 now). The router's log says no more than that
no edge is over. Hold cells are the flow's own count.

The A0 top lost 5.7 ps of hold at FF, on ``m_out3_tready`` into
``g_output[3].u_skid.out_data[21]``. In the flow, that path held +17.4 ps
after the last repair on global routes and +2.1 ps after detailed routing.
The path's cells are the same in both. Its capture clock came 16 ps
earlier after extraction, but the input's hold budget came 29 ps earlier
(320.4 to 291.4 ps at FF). The budget counts from the register nearest the
mean clock arrival, read again on each stage's parasitics (record
``ports_top_1``), so the loss lies in the budget's reference on this
placement and not in the wiring under the blockage.

Not checked
-----------

Lines of the sign-off runs::

    bkh_top     SIGNOFF FAIL bkh_top (not signed off): 29 passed; failed: record
                fail setup_slack_ns: 0.062673, recorded as 0.044287 (within 0.0178)
                fail wire_length_um: 1.7281e+05, recorded as 1.6488e+05 (within 3.3e+03)
    bkh_top_b0  killed by the kernel for memory during drc (exit 137), after
                26 checks had passed, slack, routing, lvs and ir among them

- The A0 run fails only ``record``, because ``runs/signoff.csv`` still holds
  release 1.2's figures for the top. It was not run again with
  ``--record``.
- The B0 run was killed while other sign-off runs took the machine's
  memory. Its drc, mutants, levels, goals and record checks did not run, and
  it wrote no ``report.json``. Its setup and hold above are read from its
  timing reports. For the same reason ``make check-handoff`` failed in B0 on
  the netlist check (``report.json is missing``). Its GDS, LEF and Liberty
  checks passed, and A0 passed whole.
- The partitions' sign-off runs are release 1.2's. Their layouts and GDS
  are byte for byte the same, and the A0 run's ``levels`` check passed on
  them.
- The A0 top keeps its setup but gives up 5.7 ps of hold at sign-off and
  16.8 ps of the hand-off's hold margin on the tready inputs, and flat
  timing in B0 gives up 9.9 ps of setup on ``m_out0_tready`` into
  ``g_output[0].u_skid.out_data[39]``. These paths move with the budgets'
  reference register from one placement to the next, and were not traced
  further. Release 1.2's margins are kept to within a few picoseconds
  everywhere else, but not on these paths.
- The free tracks are known only on the edges that the capacity session
  names, and 42 west-end edges have none. One of the four perturbed
  layouts with the blockage still ended 1 track over at its east end, so
  the fix gives the router a better chance, not a margin.
- Trial 6 (the chain order) was not taken, and the partitions' chains and
  the B1 stepping were not looked at. No run started from a clean checkout.
