Compositor placement 1: the output path to the east edge
========================================================

We placed ``bkh_comp`` with ``make place-comp`` at SS in ``func``, with ideal
clocks and placement parasitics, and ``constraints/bkh_comp.func.sdc``. The
strip spans the four slices (505 um at the slice width of run 2 of
``runs/place_slice_1.rst``), and its height follows from the area at 54%.
Each lane's two macros stand back to back in the middle of the lane against
the north edge, the even one R0 with its pins to the west, the odd one MY.

Runs 1 and 2 used netlists of the compositor RTL of commit ``eff051c`` and of
the working tree just after it (quotient register added). Runs 3 to 5 used
netlists that we synthesized with the project's synthesis script from the RTL
in progress, with none to three output slices per lane, before it was
committed. Runs 6 and 7 are ``make synth-comp`` on commit ``22d7d99`` (37,385
cells, 6,912 registers), which gave the same netlist as our last preview and
the same placement.

Cause
-----

Every lane sends its final pixels through register slices to a credited
output buffer and output register at the east edge, where ``outN_ready``
arrives with 461 ps of its 888 ps already spent. In run 1 each lane had one
slice, and lane 0's buffer stood in the lane, 400 um from its ready pin::

    Startpoint: out0_ready (input port clocked by core_clk)
    Endpoint: u_lane0.u_output.count[3]$_SDFF_PP0_
      461.00  472.48 ^ out0_ready (in)
              725.97 ^ rebuffer559/Y (INVx8_ASAP7_75t_L)   ten inverters across the strip
              927.49 ^ u_lane0.u_output.count[3]$_SDFF_PP0_/D
     -107.44   slack (VIOLATED)

With three, two, one and no slices for lanes 0 to 3 (run 3), the paths
shortened but the placer still kept lane 0's 576 buffer flops at x = 133 um,
beside its slices, since nothing but the ready and the output bits pulls them
east.

Fix
---

``flow/floorplan_comp.tcl`` now makes a placement region at the east end of
the strip and puts every lane's output stage in it, by query: all
registers under ``u_laneN.u_output`` but the forward slices and the credit
return. The slices stay free and spread over the way from each lane. The swap
to scan flops keeps the region's members. The region crowded the east end, so
placement grew the cells by 21%; ``routing_growth(bkh_comp)`` went to 0.25 and
the strip from 36.2 to 38.3 um.

=====  =================================  ==========  ==========  ========  ===========
run    change                             WNS (ps)    TNS (ps)    placed    core (um)
=====  =================================  ==========  ==========  ========  ===========
1      first netlist, one slice a lane    -107.4      -45,222     52.5%     525.7 x 32.4
2      quotient register in the lane      -102.5      -41,867     51.4%     501.6 x 35.1
3      three to no slices a lane          -80.2       -42,857     51%       501.6 x 36.2
4      output stages held east            -31.8       -5,429      54.6%     501.6 x 36.2
5      growth 0.25                        -16.6       -813        51.0%     501.6 x 38.3
6      ready only to enables (RTL),       -15.9       -42         51.6%     505.0 x 37.8
       two repair rounds
7      region over all of lane 3          +1.1        0           50.1%     505.0 x 37.8
=====  =================================  ==========  ==========  ========  ===========

Run 6's worst path is ``out1_ready`` to ``u_lane1.u_output.out_data``, inside
the region, which began at lane 3's macros and packed the output stages into
78 um at the east end. Run 7 lets the region start at the west edge of lane
3's part of the strip (385 um). The output stages then spread under and
beside lane 3's macros, repair grew the cells by 15% instead of 21%, and the
compositor meets at placement.

Scan
----

The floorplan check fails on every run on one item: the compositor has 12
chains (``COMP_SCAN_CHAINS``) for 6,372 to 6,922 flops, so the longest chain
holds 531 to 577 flops, over the limit of 500::

    FAIL  12 chains, the longest 576 flops (limit 500)

The chain count is set by the scan ports in the RTL, so the flow cannot add
chains. We asked for 16.

Not checked
-----------

Hold, the clock tree and routing are not run. The accumulator macro has only
the project's own model and a typical view, so paths through it are
estimates. Runs 3 to 5 rest on RTL that was not yet committed.
