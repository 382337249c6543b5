Bradinga-BKH integration notes
==============================

Bradinga-BKH is a hard block of the phone ISP that renders portrait-mode
depth of field. The scaler feeds it on its west edge and the write DMA takes
its four output streams on its east edge. The block is delivered in three
steppings from one repository: A0 at the original figures, B0, an ECO on
the routed A0 layouts for the production stepping, and B1, B0 with an
opaque layer composited exactly. All three have the same outline, pins,
clock tree and power grid.

These notes give what chip integration needs to place, connect, clock,
reset, test and power the block. Figures name the run that gave them, and
the records of those runs are kept with the repository. The hand-off views
are built by ``make handoff``. They are never committed.

Hand-off views
--------------

``make handoff`` writes one folder per stepping, ``build/handoff/a0``,
``build/handoff/b0`` and ``build/handoff/b1``, with a ``SHA256SUMS`` list of
its files.

==========================================  ==========================================================
file                                        contents
==========================================  ==========================================================
``bkh_top.gds``                             the block, with the slice and compositor layouts merged;
                                            the SRAM cells are empty, since the kit ships no layout
                                            for them
``bkh_top.lef``                             abstract with signal pins, M9 supply pins and every shape
                                            as an obstruction, so the reserved M7 tracks stay open
``bkh_top_CORNER.lib``                      timing model of the block at SS, TT and FF, functional
                                            mode, each corner written in a session of its own
``LEVEL.v``                                 final netlist of each level (``bkh_top``, ``bkh_slice``,
                                            ``bkh_comp``), fill and taps left out; the top
                                            instantiates ``u_slice0`` to ``u_slice3`` and ``u_comp``
``LEVEL_CORNER.spef``                       parasitics of each level at SS, TT and FF
``bkh_top.MODE.CORNER.sdc``                 the top's constraints of ``func`` and ``shift`` as
                                            sign-off read them at each corner
``reports/``                                clock insertion at SS and FF, scan chain lists
==========================================  ==========================================================

- The GDS, LEF and netlists are written from the layouts that the sign-off
  configurations name. ``make check-handoff`` checks each view against what
  sign-off judged (hand-off run 1).
- The parasitics and constraints are taken from each configuration's
  sign-off run. Sign-off extracts its own parasitics with the kit's via
  resistances, which the layout flow's single extraction leaves at zero, so
  its files are the ones that the signed-off timing read. The kit has one
  set of extraction rules, so the three corners' files are equal.
- The constraints as read name the register that each port budget counts
  from at that corner (a ``-reference_pin`` inside the block). They serve
  flat timing with the netlists and parasitics. With the timing model, take
  the budgets below.
- Sign-off timed the top with the partitions by their Liberty views. For
  timing of the whole hierarchy, as the project's own flat timing does,
  read the three netlists, link ``bkh_top`` and read each partition's
  parasitics with ``-path u_sliceN`` or ``-path u_comp``.

Outline and pins
----------------

The block is 529.632 x 264.816 um. Coordinates here are for R0, from its
lower left corner. Signal pins are on M4 and M6 on the west and east edges
and on M5 on the south edge. The north edge has no pins.

Pins by edge, each list in order along the edge from its south or west end.
The exact place of every pin is in the LEF, and the pin placer interleaves
bits within a group.

West edge, from south to north:

=================  ====================  ==============================================
from (um)          to (um)               pins
=================  ====================  ==============================================
0.73               9.55                  ``s_pix_tuser``, ``s_pix_tdata[47:0]``,
                                         ``s_pix_tvalid``, ``s_pix_tready``
42.01                                    ``core_clk``
132.30                                   ``s_pix_tlast``
132.43             138.06                ``apb_paddr``, ``apb_penable``, ``apb_prdata``,
                                         ``apb_pready``, ``apb_psel``, ``apb_pslverr``,
                                         ``apb_pwdata``, ``apb_pwrite``, ``apb_rst_n``
                                         (134.84) and ``apb_clk`` (134.94)
=================  ====================  ==============================================

East edge, from south to north. All four streams lie in the lower half.

=================  ====================  ==============================================
from (um)          to (um)               pins
=================  ====================  ==============================================
121.02             121.17                ``m_out3_tvalid``, ``m_out2_tvalid``,
                                         ``m_out0_tvalid``, ``m_out1_tvalid``
123.22             125.44                stream 3: ``tready``, ``tdata``, ``tlast``
125.52             127.74                stream 2: ``tready``, ``tdata``, ``tlast``
127.82             130.04                stream 1: ``tready``, ``tlast``, ``tdata``
130.13             132.35                stream 0: ``tready``, ``tlast``, ``tdata``
=================  ====================  ==============================================

South edge, from west to east. Each partition's scan pins stand under it
as ``scan_in`` and ``scan_out`` pairs in chain order.

=================  ====================  ==============================================
from (um)          to (um)               pins
=================  ====================  ==============================================
0.73               0.92                  ``scan_in[100:102]``
60.35              61.31                 ``scan_out[96:105]``
74.08              90.88                 chains 0 to 19 (``u_slice0``)
119.58                                   ``scan_en``
133.88             138.68                chains 80 to 85 (``u_comp``)
202.33             219.23                chains 20 to 39 (``u_slice1``)
263.48             268.28                chains 86 to 91 (``u_comp``), with ``core_rst_n``
                                         at 264.83, the middle of the edge
330.68             347.48                chains 40 to 59 (``u_slice2``)
390.49             393.56                chains 92 to 95 (``u_comp``)
458.94             475.84                chains 60 to 79 (``u_slice3``)
527.96             528.83                ``scan_in[96:99]`` and ``scan_in[103:105]``
=================  ====================  ==============================================

- ``core_rst_n`` forces ``s_pix_tready`` on the west edge and every
  ``m_out<s>_tvalid`` on the east edge low within one core period, so it
  enters halfway between them. The chip should bring it in from the south.
- The pin places are frozen from A0 to B0, and the A0 and B0 LEFs have the
  same pins.

Routing over the block
----------------------

- The block routes signals on M1 to M7. M7 runs north to south.
- Every third M7 track is left free over the whole block for the ISP frame
  buses, which the chip may route there north to south. The M7 pitch is
  64 nm, and the free tracks stand at x = 0.016 + 0.192k um, k = 0 to 2758,
  over the full height. No pin, wire or power strap of the block covers
  them, and the LEF check confirms this (hand-off run 1).
- M8 and M9 carry the block's power mesh and are not open to chip signals
  over the block. M8 straps run east to west, 1.6 um wide, VDD and VSS in
  turn every 2.7 um. M9 straps run north to south, 3 um wide, VDD and VSS
  in turn every 5 um.
- M1 to M6 over the partitions and the channels belong to the block.

Timing budgets at the ports
---------------------------

Budgets are the share of the period outside the block, counted from the
mean clock arrival at the block's registers, in the SDC's ``-max`` and
``-min`` (the constraints by mode and the sign-off configuration's port
table). Every port is registered inside the block.

``func`` mode (``core_clk`` 888 ps, ``apb_clk`` 5 ns):

==============================================================  ====  ==========  ========  ===
ports                                                           dir   clock       max       min
==============================================================  ====  ==========  ========  ===
``s_pix_tdata``, ``tvalid``, ``tlast``, ``tuser``               in    core_clk    355 ps    0
``s_pix_tready``                                                out   core_clk    445 ps    0
``m_out<s>_tdata``, ``tvalid``, ``tlast``                       out   core_clk    445 ps    0
``m_out<s>_tready``                                             in    core_clk    445 ps    0
``apb_psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``    in    apb_clk     2.25 ns   0
``apb_prdata``, ``pready``, ``pslverr``                         out   apb_clk     2.25 ns   0
``scan_in``, ``scan_en``                                        in    held at 0
``scan_out``                                                    out   not timed
==============================================================  ====  ==========  ========  ===

``core_rst_n`` and ``apb_rst_n`` have no clock, and no hold is checked on
them. The constraints bound the paths from ``apb_rst_n`` to ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` to one ``apb_clk`` period (5 ns) with the
output budget, so ``apb_pready`` is low at the port within 2.75 ns of the
pin falling, and every other path from the two pins to 888 ps, including
those through the synchronizers' clears to the forced ``s_pix_tready`` and
``m_out<s>_tvalid``.

``shift`` mode (both clocks at 10 ns, ``scan_en`` held at 1):

==============================================================  ====  ==========  ========  ===
ports                                                           dir   clock       max       min
==============================================================  ====  ==========  ========  ===
``scan_in[103:0]``                                              in    core_clk    3 ns      0
``scan_out[103:0]``                                             out   core_clk    3 ns      0
``scan_in[105:104]``                                            in    apb_clk     3 ns      0
``scan_out[105:104]``                                           out   apb_clk     3 ns      0
functional ports, as in ``func``
==============================================================  ====  ==========  ========  ===

- The constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load
  every output with 4 fF.
- Uncertainty is 27 ps for setup and 5 ps for hold (10 ps for B0), and OCV
  is 5% early and late. Data transitions are limited to 150 ps (100 ps for
  B0) and clock transitions to 60 ps.
- The commit handshake between ``apb_clk`` and ``core_clk`` is bounded to
  888 ps inside the block. The chip's clocks need no relation.
- The timing models keep these budgets at every corner. The smallest
  margins the Liberty check found at SS are 38.4 ps of setup on the pixel
  input (``s_pix_tdata[30]``) in A0 and 31.4 ps on ``m_out3_tready`` in B0,
  and at FF 39.3 ps of hold on ``apb_prdata[17]`` in B0 (hand-off run 1).
- The timing model leaves out the exceptions that name a ``-through`` or
  ``-to`` point, which can only make it tighter.

Clocks
------

==============  ========  ===================================================
clock           period    notes
==============  ========  ===================================================
``core_clk``    888 ps    pin on the west edge, tree built inside the block
``apb_clk``     5 ns      asynchronous to ``core_clk``, west channel only
both, shift     10 ns     scan shift with ``scan_en`` high
==============  ========  ===================================================

Insertion delay from the ``core_clk`` pin to the register clock pins at SS,
by the project's flat timing of sign-off's netlists and parasitics, late
rising arrival (release 1.0, A0):

==================================  ========  ========  ========  ========
clock pins                          min       mean      max       spread
==================================  ========  ========  ========  ========
top's own registers                 548.0 ps  575.6 ps  603.0 ps  55.0 ps
compositor                          580.6 ps  592.7 ps  612.4 ps  31.7 ps
slice 0                             589.7 ps  598.2 ps  609.3 ps  19.5 ps
slice 1                             581.5 ps  590.0 ps  601.1 ps  19.5 ps
slice 2                             579.7 ps  588.2 ps  599.3 ps  19.5 ps
slice 3                             583.9 ps  592.4 ps  603.4 ps  19.5 ps
==================================  ========  ========  ========  ========

- Each partition's mean lies within 23 ps of the top's own registers
  (compositor +17.1 ps, slices +12.6 to +22.6 ps).
- The top balances the partitions' clock pins against their own insertion
  (specification, Top clock structure), so the pins see the edge 214 ps
  (slice) and 274 ps (compositor) ahead of their registers' mean at SS.
- The timing model counts this insertion in its arcs, so the chip balances
  its tree to the ``core_clk`` and ``apb_clk`` pins and times the ports by
  the model.
- Flat timing of all levels finds no clock pin over its 60 ps transition
  limit at SS or FF in A0 or B0 (release 1.0).

Resets
------

- ``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low and
  independent. Each is asserted at its pin and released through a two-flop
  synchronizer in its own domain, and inside a partition through two more
  stages.
- With both clocks running, ``core_rst_n`` must stay low for at least 8
  ``core_clk`` cycles (7.1 ns) and ``apb_rst_n`` for at least 4 ``apb_clk``
  cycles (20 ns). The specification derives both under Resets. The two may
  overlap in any way, and the order of release is free.
- From the fall of ``core_rst_n``, ``s_pix_tready`` and every
  ``m_out<s>_tvalid`` are low, so no transfer completes. Pixels taken and
  words not yet delivered are lost. After the release the source starts a
  new frame.
- After a core reset alone the block copies the last committed settings
  again by itself if no shadow register was written since that commit
  (``STATUS.COMMITTED`` set), and ``s_pix_tready`` rises once they have
  arrived. Otherwise software must commit again. After an APB reset
  software must write and commit a set again.
- ``apb_pready`` is low while the APB domain is in reset. An access that
  starts in the first cycle after the release completes as any other, with
  ``apb_pready`` high in the second cycle of its access phase, because its
  setup phase covers the synchronizer's release of two edges. Only a
  release of three edges, when the synchronizer's first stage goes
  metastable, adds one wait state.

Scan
----

Full scan with 106 chains, each on its own ``scan_in`` and ``scan_out`` pin
on the south edge. Chains never mix clocks or cross a partition edge, and
the reset synchronizers are not on them. Lengths are from the placed
chains, which routing and the B0 ECO leave as they are:

=============  ============  ==========  ===========  ====================
chains         level         clock       flops        flops per chain
=============  ============  ==========  ===========  ====================
0 to 79        four slices   core_clk    4 x 7,788    389 or 390
80 to 95       compositor    core_clk    6,615        413 or 414
96 to 103      top           core_clk    3,033        379 or 380
104, 105       top           apb_clk     512          256
=============  ============  ==========  ===========  ====================

- Shift with ``scan_en`` high and both clocks at 10 ns. The clock gates
  open on ``scan_en``.
- Chains 104 and 105 shift on ``apb_clk``, all others on ``core_clk``.
- The scan flops have an inverting output, so a chain of ``n`` flops gives
  its input back after ``n`` shift cycles, inverted when ``n`` is odd. The
  chain lists in ``reports/`` give each chain's length and last flop.
- ``scan_en`` is held by case analysis in both modes, so its own change is
  not timed.
- Every chain shifted a walking one and random bits through the routed
  netlists in the release run (scan shift check, 106 of 106).

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal (0.63 V at the SS
corner). Power enters from above through the ISP's bumps onto the block's
M9 straps. The analysis holds every bump at the nominal supply, so the
chip's own drop up to the bumps comes on top of the figures below.

The block requires of the chip:

- VDD bumps in columns at x = 15 + 50k um (k = 0 to 10), VSS bumps at
  x = 40 + 50k um (k = 0 to 9), each column at y = 20, 70, 120, 170 and
  220 um. That is 55 VDD and 50 VSS bumps.
- Each bump is a 16 x 16 um pad centred on its bump position. It joins
  only the 3 um M9 strap of its own net centred under it, over at least
  15 um of that strap. VDD straps are centred at x = 15 + 10k um and VSS
  straps at x = 20 + 10k um, from y = 1.07 to 263.53 um. The straps of the
  other net, 5 um to either side, also pass under the pad and must not be
  touched. Sign-off feeds each pad at five points 3 um apart along its
  strap, and nowhere else.
- The block has no pad cell of its own.

Current and drop in the workload (release 1.2, TT, each level's design bench
workload at the signed-off period):

=====================  ==========  ===================================
level                  power       current per rail at 0.7 V
=====================  ==========  ===================================
``bkh_slice``, each    42.75 mW    61.1 mA
``bkh_comp``           60.52 mW    86.5 mA
block, all levels      237.09 mW   339 mA (B0: 237.38 mW)
=====================  ==========  ===================================

- Macros count as 4 mW per ``fakeram_256x128`` (16) and 1.5 mW per
  ``fakeram7_128x64`` (8), as the requirements set for the analysis, so
  the figures are estimates.
- The current per rail is shared over the 55 VDD and 50 VSS bumps, about
  6.2 and 6.8 mA each on average. Current density on bumps and straps was
  not checked.

Static drop inside the block, against 3% per rail, split 2.5% to the top
and 0.5% to each partition (release 1.2):

=============  ===================  ===================
level          VDD                  VSS
=============  ===================  ===================
top, A0        0.63% (4.4 mV)       0.87% (6.1 mV)
top, B0        0.63% (4.4 mV)       0.87% (6.1 mV)
slice          0.36%                0.36%
compositor     0.30%                0.25%
=============  ===================  ===================

- The partitions' views give their supply pins as the pieces on which the
  top's V6 land, so sign-off feeds each partition's current where the top's
  grid reaches it (specification, Top drop).
- The top's worst point on both rails lies in the east channel beside the
  output buffers, at x = 522.5 um, y = 183 um.
- The drops of the levels add along the path from a bump, so the block
  takes at most 1.23% of its 3% inside it.


B0 stepping
-----------

B0 is the production stepping. It meets a hold uncertainty of 10 ps (A0:
5 ps) and a data transition limit of 100 ps (A0: 150 ps), approved for the
production stepping only. It is an ECO on each level's routed A0 layout that
adds, resizes or re-thresholds cells and moves them only to legalize. The
clock tree, macros, pins, outline, power grid and partition budgets are A0's,
and the RTL is the same (B0 ECO 1):

===============  ========  =====  =======  =====  =======
level            A0 cells  added  resized  moved  changed
===============  ========  =====  =======  =====  =======
``bkh_slice``    31,050    961    15       0      3.1%
``bkh_comp``     47,004    1,191  270      0      3.1%
``bkh_top``      16,497    223    28       1      1.5%
===============  ========  =====  =======  =====  =======

- For integration the B0 LEF has the A0 pins and outline, and the B0
  timing models and parasitics replace A0's. Hold cells add about 0.01% to
  the top's drop.
- The B0 netlists differ from A0's by the added and resized cells. Each is
  proved equal to the same synthesized netlist.

B1 stepping
-----------

B1 is B0 with one functional change: an opaque layer hides what lies behind
it exactly (specification, Compositor, Opaque results (B1)). Only the
compositor changes, by an ECO on its routed B0 layout. For integration:

- Ports, pins, outline, clock tree, power grid, budgets, latency and
  throughput are B0's. The B1 LEF is B0's, byte for byte.
- The top's own layout is its B0 layout. The block's B1 GDS, timing models,
  netlists and parasitics replace B0's, and ``make handoff`` writes them to
  ``build/handoff/b1``.
- With the usual reciprocals, output pixels differ from B0's only where a
  result of coverage 4,091 or more lies over a farther layer in the same
  column. Software that wants an
  opaque subject to hide the background must program at least the usual
  reciprocal for its radius (the specification gives the least value per
  radius). A sharp subject (radius 0 or 1) is opaque up to the frame's
  edge, a blurred one only from three pixels inside it.
- The programming sequence and the registers are unchanged.

Programming
-----------

1. Write ``WIDTH``, ``HEIGHT``, the 15 thresholds, 16 radii and 16
   reciprocals. For a disc of ``N`` pixels (the specification, Slice) the
   usual reciprocal is ``round(32768 / N)``.
2. Write 1 to ``CONTROL.COMMIT``, and read ``STATUS`` until ``BUSY`` is 0.
3. Send frames of exactly ``WIDTH x HEIGHT`` pixels. ``s_pix_tready`` stays
   low until the first commit has reached the core.
4. A new commit may be made at any time. It applies from the next frame
   whose first pixel is taken after the commit has ended.

The registers and the outcome of requests that meet are given in the
Bradinga-BKH interface specification.
