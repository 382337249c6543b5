First synthesis of every level
==============================

We synthesized each level at the SS corner as soon as its RTL had landed, with
``make synth``, and proved each netlist against its RTL with ``make equiv``.
The partitions were built on their own, and ``bkh_top`` with ``bkh_slice`` and
``bkh_comp`` as black boxes. Registers keep their RTL names and polarity, the
clock gates placed in the RTL stay, and plain flops are ``DFFHQNx1`` to ``x3``,
each of which has an ``SDFHx`` twin for the scan swap. The recorded run is
commit ``aad5f8d``, exported from git into a clean folder.

Two slack figures are given. The estimate is the synthesis view of the layout,
with wires, clock tree and repair buffers. The unrepaired figure is ideal
clocks, wires by fan-out and no repair, which is pessimistic on the few nets of
high fan-out that synthesis leaves to placement. Neither counts placement, so
both are estimates. The SRAM views are typical-only and carry a 10% derate.

Results
-------

=============  ===========  ========  =========  =========  ==============  ==========  ============
level          cells, plan  cells     registers  area um2   Vt R / L / SL   estimate    unrepaired
=============  ===========  ========  =========  =========  ==============  ==========  ============
``bkh_slice``  23,000       23,211    7,642      9,493      84 / 11 / 4 %   +3 ps       -70.5 ps
``bkh_comp``   20,000       35,927    6,460      7,830      63 / 26 / 11 %  +4 ps       -61.2 ps
``bkh_top``    8,000        9,602     3,317      1,590      91 / 7 / 3 %    +2 ps       -34.8 ps
=============  ===========  ========  =========  =========  ==============  ==========  ============

The area includes the macros (5,618 um2 in a slice, 2,889 um2 in the
compositor). The cell counts include 4 and 8 macros and every
buffer and inverter (2,766, 7,309 and 1,621). All three netlists were proved
equal to the RTL, with ``scan_en`` held at 0 and from a reset.

Window height
-------------

We synthesized the slice at both window heights that the plan allows, at
commit ``16fbf3d`` with RVT and LVT cells. Seven rows come within 2% of the
slice estimate and five fall 13% below it, so ``WINDOW_ROWS`` stays at 7.

=============  ========  =========  =========  ============
WINDOW_ROWS    cells     registers  area um2   unrepaired
=============  ========  =========  =========  ============
7              23,423    7,642      9,509      -67.1 ps
5              20,076    6,616      8,961      -61.9 ps
=============  ========  =========  =========  ============

Threshold mix
-------------

The first runs used RVT and LVT cells. The compositor then missed by 122 ps
before repair, so we let synthesis take SLVT cells too. Leakage weighs against
them, and they took 2 to 11% of the cells, far inside the 32% limit. Same
commit ``16fbf3d``:

=============  ===================  ===================
level          RVT + LVT            RVT + LVT + SLVT
=============  ===================  ===================
``bkh_slice``  23,423 / -67.1 ps    23,211 / -70.5 ps
``bkh_comp``   36,961 / -121.7 ps   36,261 / -70.3 ps
``bkh_top``    9,952 / -45.2 ps     9,771 / -39.8 ps
=============  ===================  ===================

Worst paths
-----------

Each level's worst path is one arithmetic step done in a single cycle, with a
register of high fan-out at its start.

- Slice: ``u_disc.disc_recip[10]`` to ``u_scale.high[18]``, the product of the
  disc sum and the reciprocal. The reciprocal's inverted bit drives 68 loads
  before the partial products.
- Compositor: ``u_lane0.capture_acc[60]`` to ``u_lane0.product_low[99]``, the
  over operation's product ``(4096 - a) * F``. The start register drives 12
  loads at 153 ps of slew, then a carry-save tree of full adders::

     delay     time       fanout  pins (cell)
     142.1676  142.1676 ^ 12      u_lane0.capture_acc[60]$_SDFF_PP0_/CLK -> QN (DFFHQNx1_ASAP7_75t_R)
      94.8532  321.5085 v  1      _46621_/A2 -> Y (OA332x1_ASAP7_75t_R)
      69.8681  521.5823 ^  3      _46743_/CI -> CON (FAx1_ASAP7_75t_L)
               892.4866           arrival at u_lane0.product_low[99]$_SDFF_PP0_/D
               831.2809           required
               -61.2057           slack (violated)

- Top: ``u_pixel_skid.out_data[41]`` to ``u_front.u_record.u_red.biased[16]``,
  the premultiply ``C * matte + 127`` straight from the input skid register.

After the first RTL fix
-----------------------

The slice moved the reciprocal product over two stages and split the
planner's row setup (commit ``c970d23``). We synthesized all levels again at
commit ``2ac08f5``. The compositor and the top were unchanged.

=============  ===================  ===================
level          ``aad5f8d``          ``2ac08f5``
=============  ===================  ===================
``bkh_slice``  23,211 / -70.5 ps    23,884 / -53.1 ps
``bkh_comp``   35,927 / -61.2 ps    35,927 / -61.2 ps
``bkh_top``    9,602 / -34.8 ps     9,609 / -32.1 ps
=============  ===================  ===================

The scaling path now misses by 51.8 ps before repair, and the slice's worst
path is a span sum, ``u_window.g_row[2].code[12]`` to
``u_span.g_row[2].g_channel[3].sum[12]`` at -53.1 ps.

Open
----

- The compositor comes to 35,927 cells, 1.8 times its estimate, though within
  the locked bound. Its 6,460 flops average 538 per chain over the 12 chains
  that the package declares, above the 500-flop limit.
- Placement was not run here. The estimate leaves 2 to 4 ps, so the paths above
  are the first to check in the placed runs.
- Gate-level simulation of these netlists was not run.
