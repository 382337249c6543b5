Bradinga-BKH integration notes
==============================

Bradinga-BKH is a hard block of the phone ISP that renders portrait-mode
depth of field. It sits between the scaler, which feeds it on its west edge,
and the write DMA, which takes its four output streams on its east edge. It
is delivered as one layout with its views, built by ``make`` from a clean
checkout of this repository. These notes list what the chip needs to place,
connect, clock, reset, power and program it.

Hand-off views
--------------

- GDS of the whole block, with both partitions merged.
- LEF abstract with pins, blockages and the reserved M7 tracks.
- Liberty per corner: SS (0.63 V, 100 C), TT and FF.
- Verilog netlist, SPEF per corner and the SDC of each mode (``func``,
  ``shift``).

Placement and routing
---------------------

- Outline 529.63 x 264.82 um, twice as wide as tall, from the first
  placement of the top. It may still change until RTL freeze.
- Pins:

  ========================================  ==========================
  pins                                      place
  ========================================  ==========================
  ``s_pix_*``, ``core_clk``                 west edge, lower half
  ``apb_p*``, ``apb_clk``, ``apb_rst_n``    west edge, upper half
  ``m_out0_*`` to ``m_out3_*``              east edge, lower half
  ``core_rst_n``                            middle of the south edge
  ``scan_en``, ``scan_in``, ``scan_out``    south edge
  ========================================  ==========================

- ``core_rst_n`` stands in the middle of the south edge because it forces
  ``s_pix_tready`` on the west edge and every ``m_out<s>_tvalid`` on the
  east edge low within one core period. The chip should bring it in from
  the south.
- The block routes on M1 to M7. Every third M7 track is left free across
  the whole block for the ISP frame buses, and the chip may route them there
  north to south.
- M8 and M9 carry the block's power mesh. The chip connects to it at the
  ISP's bump positions over the block.

Clocks
------

============  ========  =======================================================
clock         period    notes
============  ========  =======================================================
``core_clk``  888 ps    pin on the west edge, tree built inside the block
``apb_clk``   5 ns      asynchronous to ``core_clk``, used in the west channel
shift         10 ns     both clocks during scan shift, ``scan_en`` high
============  ========  =======================================================

The block's Liberty view gives each clock pin's insertion delay, to which
the chip balances.

Port budgets
------------

=====================================  =========================================
ports                                  budget outside the block
=====================================  =========================================
``s_pix_*`` inputs                     355 ps, the scaler is adjacent
``s_pix_tready`` and all ``m_out*``    445 ps, the write DMA is across the ISP
``apb_p*``                             2.25 ns each way
=====================================  =========================================

Resets
------

- ``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low and
  independent. They may be asserted and released in any order.
- With both clocks running, ``core_rst_n`` must stay low for at least 8
  ``core_clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles. The
  specification derives both figures in its section Resets.
- No transfer completes on ``s_pix_*`` or ``m_out*`` once ``core_rst_n`` has
  fallen. After a core reset the source starts a new frame.

Power
-----

- Static IR drop is held to 2.5% in the block's top level and 0.5% in each
  partition, within the 3% per rail of the requirements. The chip's own grid
  must keep the bumps at the supply the analysis assumed.
- Macros are counted at 4 mW per ``fakeram_256x128`` (16 in the block) and
  1.5 mW per ``fakeram7_128x64`` (8).

Scan
----

- Full scan with 106 chains, each on its own ``scan_in`` and ``scan_out``
  pin on the south edge. Chains 0 to 79 are the slices' (20 each), 80 to 95
  the compositor's, 96 to 103 the top's core domain and 104 and 105 its APB
  domain.
- No chain mixes clock domains or crosses a partition edge, and none is
  longer than 500 flops. The longest placed chains hold 390 flops in a
  slice and 358 in the top. The compositor's 16 chains are not stitched
  yet and come to about 430 flops each by count.
- Shift at 100 MHz with ``scan_en`` high. The clock gates open on
  ``scan_en``. Reset synchronizers are not on the chains.

Programming
-----------

1. Write ``WIDTH``, ``HEIGHT``, the 15 thresholds, 16 radii and 16
   reciprocals. For a disc of ``N`` pixels (specification, section Slice)
   the usual reciprocal is ``round(32768 / N)``.
2. Write 1 to ``CONTROL.COMMIT``, and read ``STATUS`` until ``BUSY`` is 0.
3. Send frames of exactly ``WIDTH x HEIGHT`` pixels. ``s_pix_tready`` stays low
   until the first commit has reached the core.
4. A new commit may be made at any time. It applies from the next frame
   whose first pixel is taken after the commit has ended.

After a core reset alone the block reloads the last committed set by
itself. After an APB reset software must write and commit a set again.
