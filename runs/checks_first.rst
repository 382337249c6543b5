Own checks 1: first run on the placed levels
============================================

We ran the project's own sign-off checks, the ones that ``signoff`` does not
make, on the three placed levels. No level is routed yet, so every check took
the detailed placement (``build/LEVEL/place/4_detail_place``) through
``CHECKS_SOURCE=placed``, the default of ``scripts/checks.mk``. The netlists
were written from those databases and their parasitics estimated from
placement, with ideal clocks. The timing figures here are therefore
estimates, and every figure through an SRAM rests on its typical-only view.

The levels were placed again while we worked. The scan shift and flat timing
figures below come from the slice of 23:41, the compositor of 23:49 and the top
of 23:32, all from the working tree at about commit ``6e087f4``. The targets
check read the DEFs of 23:56 (partitions) and 00:09 (top).

Commands
--------

From the project's root, with ``scripts/checks.mk`` included by the Makefile
(until then, ``make -f Makefile -f scripts/checks.mk TARGET``):

==========================  =====================================================
command                     check
==========================  =====================================================
``make scan-shift``         scan shift simulation of every chain of every level
``make flat-timing``        flat timing across the hierarchy, both modes, SS and FF
``make check-targets``      targets that the command does not measure
``make -f tools/sim.mk      four-state run, no control output unknown after
xcheck``                    reset (the bench's own run, not repeated here)
``make checks-bad``         each of the three checks above on its bad input
==========================  =====================================================

Scan shift
----------

Each level's netlist runs in the simulator with cell models read from the
kit's Liberty, and a latch model of our own for the ICG cells, which the
Liberty reader leaves out. ``scan_en`` is held at 1 and every chain shifts a
walking one (at a position set by the chain's index) followed by 192 random
bits at 10 ns. Each ``scan_out`` must give the pattern back after exactly the
chain's length as the stitcher reported it, inverted when that length is odd,
since ``SDFH`` has only ``QN``. The top runs with both partitions' netlists
linked, so each of its 106 chains is shifted from the top pins through the
partition that holds it.

=========  ======  ====================  ================  =======
level      chains  lengths (flops)       through           result
=========  ======  ====================  ================  =======
slice      20      389 or 390            own chains        pass
comp       16      413 or 414            own chains        pass
top        106     256 to 414            80 slice, 16      pass
                                         comp, 10 own
=========  ======  ====================  ================  =======

The slice and compositor compile and run in about 1.5 minutes each, the
whole top in about 7 minutes, on 4 threads.

The first routed slice (the flow's final netlist of 00:02, with its clock
tree, repair and hold buffers) also passed, 20 chains of 389 or 390 flops.

Flat timing
-----------

The router reads every level's netlist, links ``bkh_top`` and reads each
level's parasitics, the partitions' with ``read_spef -path`` for each of the
five instances. The top's constraints of each mode time the whole design, and
the typical-only macros get the 10% derate that each partition sets. The run
fails on a missing or empty file, a parasitics file without its sections or
of another design, a partition that does not link, or a driven net without
parasitics.

=========  ======  ==============  ==============  ==================
mode       corner  setup WNS (ps)  hold WNS (ps)   result
=========  ======  ==============  ==============  ==================
func       SS      -68.4           +34.4           fail (145 ends)
shift      SS      +24.5           -1.7            fail (1 end)
func       FF      n/r             +1.2            pass
shift      FF      n/r             -5.4            fail (2 ends)
=========  ======  ==============  ==============  ==================

The setup misses lie inside the compositor, as in its own placement of
23:49::

    Startpoint: u_comp/u_lane1.divide_remainder[4][19]$_SDFF_PP0_
    Endpoint: u_comp/u_lane1.quotient[10]$_SDFF_PP0_
             -68.38   slack (VIOLATED)

The hold misses are the top's scan inputs, which reach the first flop of a
core chain with no buffer between. Hold repair, which runs only after the
clock tree, has yet to see them::

    Startpoint: scan_in[101] (input port clocked by core_clk)
    Endpoint: u_commit.u_pending.threshold[53]$_SDFF_PP0_
       2.68    2.68 v scan_in[101] (in)
       0.33    3.01 v u_commit.u_pending.threshold[53]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
             -5.45   slack (VIOLATED)

Across the partition edges the worst paths met with room: setup +132.7 ps
out of slice 3 at SS, hold +65.9 ps into slice 2 at FF in ``func``, and
+8.8 ps into the slices at FF in ``shift``.

Targets
-------

============================  ======================  ===============  ======
target                        figure                  limit            result
============================  ======================  ===============  ======
utilization, slice            46.6%                   48% +- 1 point   miss
utilization, compositor       49.3%                   54% +- 1 point   miss
SLVT share, whole block       1.4% of 173,314 cells   32%              pass
hold buffer area, every level 0.00%                   10%              pass
outline ratio (floorplan      529.6 x 264.8 um, 2.000 2.0              pass
check)
channels (floorplan check)    6.05 to 11.90 um        12 um            pass
pin sides (floorplan check)   11 rules at 3 levels    by interface     pass
clock skew and insertion      not measured            44 ps            miss
============================  ======================  ===============  ======

The utilization targets are judged on the routed database, and placement
leaves room for the tree and hold repair, so both misses are expected here.
No hold repair has run, so the hold buffer share is zero by construction. The
specification gives no skew figure, so the check holds every register of a
level, and each partition's mean insertion delay against the top's, within
5% of the period (44 ps) of the mean, the command's own bound for port
registers on ASAP7. Clock arrivals come from flat timing with propagated
clocks, which needs the routed levels.

Bad inputs
----------

Each check failed once on a bad input made by
``tests/cases/bad_inputs/make_bad.py`` and exited non-zero (``make
checks-bad``)::

    scan input of \u_packer.masks[90]$_SDFFE_PP0P_ tied low
    scan_in[0]     own chain                       389     none         -  FAIL
    scan shift bkh_slice: 19 passed, 1 failed

    FAIL  missing or empty input build/checks/bad/none.spef
    FAIL  23754 driven nets have no parasitics, among them u_comp/_39514_/Y u_comp/_39566_/Y u_comp/_39573_/Y

    slvt_cells        bkh_slice  MISS   32%                  100.0% of 29106 cells

Not run
-------

- Nothing on routed levels but the slice's scan shift. ``CHECKS_SOURCE=routed``
  reads the flow's final netlists, extraction and DEFs in
  ``build/LEVEL/final``, and ``CHECKS_SOURCE=signoff`` the netlists and
  parasitics that a whole ``signoff run`` leaves in ``build/signoff/LEVEL``.
  The top was not routed yet.
- Clock skew and insertion delay, which need a built tree.
- Hold in flat timing with propagated clocks. The placed run has ideal clocks.

Open items
----------

Rows for ``signoff/pending``:

====================================  ===============================================================
key                                   reason
====================================  ===============================================================
``flat_timing/func/SS/setup``         -68.4 ps on the placed levels, inside the compositor (lane 1
                                      divider remainder to quotient), as its own placement shows
``flat_timing/shift/hold``            -5.4 ps at FF, -1.7 ps at SS on the placed levels, top scan
                                      inputs straight into core chain flops, before hold repair
``check_targets/utilization``         slice 46.6% and compositor 49.3% placed, targets 48% and 54%
                                      on the routed database
``check_targets/clock``               skew and insertion delay not measured, no clock tree yet
====================================  ===============================================================
