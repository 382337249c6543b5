Own checks 2: first run on the routed levels
============================================

We ran the project's own checks on the first routed database of every level,
through ``CHECKS_SOURCE=routed``: the flow's final netlists, extracted
parasitics and filled DEFs in ``build/LEVEL/final``. The partitions were
routed at 00:19 and the top at 00:23 on the partitions' views of 00:20, from
the working tree at about commit ``daaf8d0``. No ``signoff run`` had yet
written its own extraction, so these figures rest on the flow's extraction,
one RC set for both corners, and on the SRAMs' typical-only views.

Flat timing
-----------

``make flat-timing CHECKS_SOURCE=routed`` read the three netlists, linked the
top, read the top's parasitics and each partition's with ``read_spef -path``
for its five instances, and timed with propagated clocks. Every driven net
carried parasitics.

=========  ======  ==============  ==============  ======
mode       corner  setup WNS (ps)  hold WNS (ps)   result
=========  ======  ==============  ==============  ======
func       SS      +3.9            +25.2           pass
shift      SS      +52.8           +25.2           pass
func       FF      n/r             +9.2            pass
shift      FF      n/r             +4.1            pass
=========  ======  ==============  ==============  ======

TNS is zero in every run. The worst setup paths are inside the compositor's
lanes::

    Startpoint: u_comp/u_lane0.divide_bits[2][19]$_SDFF_PP0_
    Endpoint: u_comp/u_lane0.divide_remainder[3][30]$_SDFF_PP0_
               3.93   slack (MET)

The worst paths across a partition edge:

==================================  ======  ======  ==========
path                                mode    corner  slack (ps)
==================================  ======  ======  ==========
setup, out of slice 0               func    SS      +112.5
hold, into the compositor           func    FF      +71.8
hold, into slice 2 (``scan_in``)    shift   FF      +4.1
==================================  ======  ======  ==========

The shift hold path runs from the top's ``scan_in[51]`` to the first flop of
a chain in slice 2. It meets the A0 hold uncertainty of 5 ps with 4.1 ps to
spare. At B0's 10 ps it would miss by about 0.9 ps.

Targets
-------

``make check-targets CHECKS_SOURCE=routed``, with clock arrivals from the
flat ``func`` run at SS:

============================  ============================  ===============  ======
target                        figure                        limit            result
============================  ============================  ===============  ======
utilization, slice            47.3%                         48% +- 1 point   pass
utilization, compositor       51.3%                         54% +- 1 point   miss
SLVT share, whole block       0.9% of 187,265 cells         32%              pass
hold buffer area, whole block 1.97% (top 5.40%)             10%              pass
outline ratio                 529.6 x 264.8 um, 2.000       2.0              pass
channels                      6.05 to 11.90 um              12 um            pass
pin sides                     11 rules at 3 levels          by interface     pass
clock insertion at SS         top 539.1 ps, slices 523.6    reported         pass
                              to 525.9 ps, compositor
                              542.5 ps
clock skew at SS              at most 21.0 ps from a        44 ps            pass
                              level's mean (top)
clock, partitions against     -15.6 to +3.3 ps              44 ps            pass
the top
============================  ============================  ===============  ======

The compositor's outline still holds the room for growth that the first pass
allowed, so it is routed 2.7 points below its target.

Scan shift
----------

``make scan-shift CHECKS_SOURCE=routed`` ran every chain of the routed
netlists, with their clock trees and repair and hold buffers, and every chain
gave its pattern back after its stitched length with the polarity of its flop
count.

=========  ======  ====================  =======
level      chains  lengths (flops)       result
=========  ======  ====================  =======
slice      20      389 or 390            pass
comp       16      413 or 414            pass
top        106     256 to 414, through   pass
                   the partitions
=========  ======  ====================  =======

Not run
-------

- The whole ``signoff run`` and with it ``CHECKS_SOURCE=signoff``, which
  takes sign-off's own extraction for each corner.
- The four-state run was not repeated on these netlists. It runs on the RTL
  (``make -f tools/sim.mk xcheck``, BENCH PASS).

Open items
----------

Rows for ``signoff/pending``:

=================================  =============================================================
key                                reason
=================================  =============================================================
``check_targets/utilization``      compositor 51.3% routed, target 54% +- 1 point
=================================  =============================================================
