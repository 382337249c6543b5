Compositor route 1: first full pass to GDS and sign-off
========================================================

We took ``bkh_comp`` from placement run 9 of ``runs/place_comp_2.rst`` (RTL
of commit ``52b6041``) to GDS with ``make gds-comp views-comp``, by the stages
described in ``runs/route_slice_1.rst``, and ran the whole sign-off on it. Runs 1
to 6 used the layout scripts of commits ``6e087f4`` to ``a810152``, run 7 those
of ``3ff89d9``.

Runs
----

The strip is fenced by its output-stage region, and that decided most runs.
The placer and legalizer keep every cell that is not in the region's group
outside it, so the tree, port and repair buffers that serve the output stages
stood on the region's west edge, up to 120 um from their loads:

- Run 1 (no handling): lane 3's output-buffer registers saw 300 ps of clock
  slew and their SRAMs 400 ps, and the ``outN_ready`` port buffers stood 130 um
  from their ports (231 ps of input slew).
- Run 2 added every cell whose loads all lay in the region to its group, cone
  by cone (6,572 cells). It pulled the datapath's logic onto the region's edge:
  setup -267 ps at the tree, and 60,557 tracks of overflow.
- Runs 3 to 5 gave the region its own logic at the floorplan
  (``runs/place_comp_2.rst``), a layer adjustment of 0.10, and let only
  buffers join the group. Global routing then had no overflow, but the
  repeaters of a wire from outside collapsed onto the region's edge, and a
  240 um net from lane 0's output slice to its region logic was left with
  785 ps of slew.
- Run 6 lets tree buffers, port buffers and repair buffers between two
  region cells join, and keeps the repeaters of wires from outside out of it.
  Its tree was still built while the region kept its buffers outside (90 ps
  of skew at build), and moving them in afterwards left 50 ps between launch
  and capture registers in lane 0's divider.
- Run 7 dissolves the region before the tree. It has done its work once the
  cells are placed, so tree, port and repair buffers now stand beside their
  loads from the start: 16.4 ps of skew at build, 46 ps of clock slew at the
  worst register.

=====  ==========================  ==========  ==========  ==========  ===========
run    region handling             GRT (ps)    overflow    routed      slew fails
=====  ==========================  ==========  ==========  ==========  ===========
1      none                        -52.9       0           n/r         839 (tree)
2      logic cones joined          n/r         60,557      n/r         n/r
5      all buffers joined          -25.6       0           +1.6        145
6      outside repeaters kept out  -15.9       0           -10.1       13
7      region dissolved            -3.5        0           +10.4       0
=====  ==========================  ==========  ==========  ==========  ===========

The GRT and routed columns are the flow's setup WNS at SS on global routes
and on extracted wires. Run 5 met setup at sign-off (only the slew of the
collapsed repeaters failed, 0.60 ns), run 6 missed setup by 5 ps and the slew
limit at ten pins (178 ps, ``setup/func/SS: -0.005095 ns`` on lane 0's
divider). Run 7 meets both.

Sign-off
--------

``signoff run signoff/bkh_comp.toml`` (whole) on run 7, commit ``3ff89d9``::

    PASS  electrical   13 of 13 items passed, 130 s
    PASS  slack        36 of 36 items passed, 133 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  routing      6 of 6 items passed, 287 s
    FAIL  ir           ...
            fail drop/VDD: 0.58129 % (at most 0.5), 4.07 mV at clkbuf_1_0_0_core_clk (208.926, 19.71)
            fail drop/VSS: 0.52314 % (at most 0.5), 3.66 mV at clkbuf_1_0_0_core_clk (208.926, 19.98)
    OPEN  mutants      1 of 2 items passed, 467 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... cell_area_um2=6510.9 wire_length_um=2.6126e+05 power_mw=59.443 period_ns=0.888
             setup_slack_ns=0.008307 hold_slack_ns=0.011274
    SIGNOFF FAIL bkh_comp (not signed off): 25 passed; failed: ir, record; open: mutants

DRC (0 markers beyond the stock ones), clocks (latency 288 ps, skew 33.7 ps,
port skew 14.1 ps) and every other check passed. Setup is +8.3 ps at SS,
hold +11.3 ps at FF. Utilization is 51.0%, under the 54% that the outline was
sized for, because placement grew the cells less than the 25% allowed. Hold
cells take 2.0% of the cell area, SLVT 1.4% of the cells.

Open
----

- IR drop: the partition grid (M5 and M6 straps every 5.4 um) serves the
  slice at 0.34%, but the compositor's power density is higher and the strip
  is fed over only seven M6 pins a net. A denser strap pitch in the
  compositor is the fix, and it needs a new floorplan. Run 6 read 0.68%.
- ``mutants`` stands in ``signoff/pending``; ``record`` needs the row of
  ``runs/signoff.csv``.
- The outline could shrink toward 54%, which would also move the top.

Not checked
-----------

The accumulator macro has the project's own model and a typical view only,
so every path through it is an estimate. Flat timing across the hierarchy
was not run here.
