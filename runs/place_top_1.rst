Top placement 1: outline, channels and the core reset pin
=========================================================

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
by the slices and the strip is split between the south channel, the gap under the
strip and the north channel, each under 12 um. Partition origins stay on the
0.432 um step, so every partition pin lies on a track of the top.

=========================  ==================  ==================
figure                     first runs          last run
=========================  ==================  ==================
die (um)                   526.18 x 263.09     529.63 x 264.82
width over height          2.000               2.000
west and east channels     11.23 um            11.23 um
south channel              11.90 um            11.90 um
between slices             6.05 um             6.05 um
under the strip            7.24 um             6.28 um
north channel              11.75 um            11.74 um
core_clk chains            8 of 357 or 358     8 of 357 or 358
apb_clk chains             2 of 256            2 of 256
bumps on M9 straps         105 of 105          105 of 105
=========================  ==================  ==================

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
worse (-148 ps), because the gating gates stay by the output registers, and
we took it back. Keeping all ``m_out*`` pins in the lower half of the east
edge instead brought the output registers and their gates down towards the
synchronizer.

The last runs took new slice and compositor views (slice netlist of 23,884
cells, compositor run 6 of ``runs/place_comp_1.rst``), which made the die
529.6 x 264.8 um. Legalization after the setup repair then lost 32 ps
(``-47.135`` in the repair's last row, ``-78.984`` after it), on
``core_rst_n`` through the synchronizer's clear arc to
``u_commit.u_request_sync``. Setup repair now runs in two rounds, each
followed by legalization.

=====================================  ==========  ==========  ======================================
run                                    WNS (ps)    TNS (ps)    worst path
=====================================  ==========  ==========  ======================================
reset pin on the west edge             -221.9      -2,885      core_rst_n to m_out2_tvalid
reset pin mid south edge               -62.1       -326        stage2 to m_out3_tvalid
and forced outputs at south ends       -148.3      -1,081      stage2 to m_out2_tvalid
outputs in the lower half (instead)    -14.6       -37         stage2 to m_out0_tvalid
new partition views, one repair        -60.5       -110        core_rst_n to u_request_sync.stage2
two repair rounds                      +26.4       0
compositor run 6 views                 +16.6       0
top netlist of 22d7d99 (9,609 cells)   +7.8        0
compositor run 7 views                 +26.1       0
=====================================  ==========  ==========  ======================================

Paths to watch
--------------

The top now meets at placement, but two paths came within a few picoseconds
in other placements and are worth the RTL changes asked for in the layout
notes:

- ``u_core_reset_sync.stage2`` to ``m_outN_tvalid``. The synchronizer's
  output feeds the whole core reset tree, and each output's gate hangs eight
  buffers down that tree. A driver of its own for the five gates (a second
  synchronizer by the output buffers, or a copy of the second stage) would
  free it.
- ``u_front.u_record.u_*.biased`` to ``u_front.u_record.record_data``, -120 to
  -31 ps in the first placements. The premultiply's three-operand sum maps to
  a ripple of ten full adders ahead of the record's clamp, and needs a
  register of its own or a faster adder.

Not checked
-----------

Hold, the clock tree and routing are not run. The partitions are timed only
through their placed models, and their inner paths are not in these figures.
