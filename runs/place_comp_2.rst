Compositor placement 2: fewer output slices, sixteen chains, routable region
============================================================================

We placed ``bkh_comp`` again with ``make place-comp`` on the netlist of the
compositor RTL of commit ``52b6041`` (36,609 cells, 6,615 registers): two, one,
none and none forward and return slices for lanes 0 to 3, buffers of 16, 14,
12 and 12 entries, and 16 scan chains. Timing is at SS in ``func`` with ideal
clocks and placement parasitics, as in ``runs/place_comp_1.rst``.

Results
-------

Run 8 is the outline and region of run 7 on the new netlist. It met at
placement, and the floorplan check passed for the first time, since every
chain now holds at most 414 flops::

    ok    16 chains, the longest 414 flops (limit 500)
    floorplan check bkh_comp: 26 passed, 0 failed

Run 8 did not route. Global routing after the clock tree ended with 60,557
tracks of overflow on the horizontal layers (M2, M4 and M6), every congested
gcell between x = 375 and 425 um, at the west edge of the output-stage region::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              403237        110814           27.48%            20 /  0 / 21357
    M4              438953        185631           42.29%            11 /  0 / 20477
    M6              309086        153945           49.81%             9 /  0 / 18564

The region fences in the output stages' registers, found by name, and fences
every other cell out. Their combinational logic has generated names, so it
stayed outside and stood in a wall along the region's edge, with a wire to
its registers from each cell. Run 9 adds to the region, pass by pass, every
cell whose loads all lie in it or are ``out*`` ports (7,347 cells with the
1,976 registers). Overflow then moved to the columns beside lane 3's macros
(7,173 tracks), and the global route's layer adjustment for the compositor
went from 0.25 to 0.10, since the strip is 37 um tall and all its lanes run
east. That routed with no overflow. The clock-tree stage also adds the tree,
port and repair buffers whose loads lie in the region to its group, since
legalization otherwise put them outside, 120 um from their loads (clock slew
of 300 ps at lane 3's output buffer).

=====  ======================================  ==========  ==========  ========  ===================
run    change                                  WNS (ps)    TNS (ps)    placed    global route
=====  ======================================  ==========  ==========  ========  ===================
8      netlist of 52b6041, region of run 7     +7.8        0           50.7%     60,557 overflow
9      region takes the stages' own logic      -100.6      -10,201     49.5%     7,173 overflow
9      layer adjustment 0.10 (route stage)                                       0 overflow
=====  ======================================  ==========  ==========  ========  ===================

Run 9 is worse at placement, because ``outN_ready`` now reaches logic inside
the region across the strip, but the clock-tree and routing stages repair it
(``runs/route_comp_1.rst``).

Not checked
-----------

The accumulator macro has the project's own model and a typical view only,
so every path through it is an estimate.
