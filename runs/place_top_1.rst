Top placement 1: outline, channels and the core reset pin
========================================================

We placed ``bkh_top`` from the netlist of ``make synth-top`` on the top RTL of
commit ``3846942`` (9,952 cells, 3,383 registers), with
``constraints/bkh_top.func.sdc``, through ``make place-top``. The four slices
and the compositor are the LEF abstracts and Liberty models written from their
detailed placements (slice run 2 of ``runs/place_slice_1.rst``, compositor run
2 of ``runs/place_comp_1.rst``), so every path into or out of a partition is
an estimate. Timing is at SS in ``func`` with ideal clocks.

Outline
-------

The floorplan script reads the partitions' sizes from their LEFs and derives
the rest: the side channels take 11.23 um (the largest multiple of the pin
step under 12 um), the die is twice as wide as tall, and the height left over
by the slices and the strip is shared by the south channel, the gap under the
strip and the north channel, each under 12 um. Partition origins stay on the
0.432 um step, so every partition pin lies on a track of the top.

=========================  ==============
figure                     value
=========================  ==============
die (um)                   526.18 x 263.09
width over height          2.000
west and east channels     11.23 um
south channel              11.90 um
between slices             6.05 um
under the strip            7.24 um
north channel              11.75 um
scan chains of the top     8 on core_clk (357 or 358 flops), 2 on apb_clk (256)
bumps on M9 straps         105 of 105
=========================  ==============

The first top grid centred its M7 straps between tracks, so they stood within
spacing of the reserved tracks. The floorplan check caught it on that DEF
(``FAIL  M7 supply straps stay off the reserved tracks (192 of 194 on them)``);
the straps now sit on free tracks, one reserved track apart. The same check
later found the M9 straps 0.8 um off the bump columns (80 of 105 bumps missed
their strap), which is also fixed.

Core reset pin
--------------

With ``core_rst_n`` among the pixel pins on the west edge, the worst paths
were the forced-low outputs, bounded by the 888 ps ``set_max_delay`` less the
445 ps output delay::

    Startpoint: core_rst_n (input port)
    Endpoint: m_out2_tvalid (output port clocked by core_clk)
      110.22  core_rst_n through three buffers to the synchronizer
      201.34 ^ u_core_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      664.94 v m_out2_tvalid (out)
      443.00   data required time
     -221.94   slack (VIOLATED)

One pin has to reach ``s_pix_tready`` on the west edge and all four
``m_outN_tvalid`` on the east edge, so we put it in the middle of the south
edge, next to the synchronizer. A second try also pulled ``s_pix_tready`` and
the four ``tvalid`` pins to the south ends of their edges. That made things
worse (-148 ps), because the gating gates stay by the output registers near
the compositor, and we took it back.

=================================  ==============  ==============  ==============
run                                WNS (ps)        TNS (ps)        worst path
=================================  ==============  ==============  ==============
reset pin on the west edge         -221.9          -2,885          core_rst_n to m_out2_tvalid
reset pin mid south edge           -62.1           -326            stage2 to m_out3_tvalid
and forced outputs at south ends   -148.3          -1,081          stage2 to m_out2_tvalid
=================================  ==============  ==============  ==============

Remaining paths
---------------

- ``u_core_reset_sync.stage2`` to ``m_outN_tvalid``, -62 ps. The synchronizer's
  output feeds the whole core reset tree, and each output's gate hangs eight
  buffers down that tree. The RTL needs a driver of its own for the five gates
  (a second synchronizer by the output buffers, or a copy of the second stage).
- ``u_front.u_record.u_*.biased`` to ``u_front.u_record.record_data``, -31 ps.
  The premultiply's three-operand sum maps to a ripple of ten full adders
  ahead of the record's clamp. The sum needs a register of its own or a faster
  adder.

Both requests stand in the layout notes with their paths. The top stays at
-62 ps, above the 45 ps goal, until they land.

Not checked
-----------

Hold, the clock tree and routing are not run. The partitions are timed only
through their placed models, and their inner paths are not in these figures.
