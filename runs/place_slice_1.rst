Slice placement 1: outline from the first placed slice
======================================================

We placed ``bkh_slice`` from the netlist of ``make synth-slice`` on the slice
RTL of commit ``75ca865`` (23,423 cells, 7,642 registers), with
``constraints/bkh_slice.func.sdc``, through ``make place-slice``: floorplan,
scan swap, first global placement, chain stitching, timing-driven global
placement, electrical repair, detailed placement with setup repair. Timing is
at SS in ``func`` with ideal clocks and placement parasitics.

Run 1 sized the core from the scan-swapped cell area plus 10% growth, at the
plan's core height of 185 um. It met timing with room to spare, but placement
alone had already taken the cells from 4,562 to 5,107 um2 (taps 140 um2, repair
about 9%), and the core stood at 47.7% before the clock tree and hold repair.
The routed slice would have passed 48%.

The same outline also set the top too wide for its height. With the
compositor at its measured size (36,961 cells, a core 35 um tall), slices of
121 x 187 um gave a die of 526 um whose half-height left 31 um for three
channels of at most 12 um under, between and over the partitions, and the
north channel came out at 12.7 um.

Fix, in ``flow/settings/floorplan.tcl``:

- ``routing_growth`` from 0.10 to 0.15, the placement growth measured here
  plus room for the tree and hold buffers.
- ``slice_core_height`` from 185.0 to 192.78 um, so that the narrower, taller
  slices give a top of 526 x 263 um with every channel under 12 um
  (``runs/place_top_1.rst``).

Results
-------

Run 3 is the same outline rule on the next netlist of the slice (23,884
cells, 7,788 registers), with the setup repair in two rounds.

====================  ==================  ==================  ==================
figure                run 1               run 2               run 3
====================  ==================  ==================  ==================
core (um)             121.39 x 185.22     119.23 x 192.78     120.10 x 192.78
die (um)              123.55 x 187.38     121.39 x 194.94     122.26 x 194.94
placed utilization    47.7%               46.5%               46.6%
WNS / TNS (ps)        +53.5 / 0           +50.2 / 0           +31.9 / 0
longest scan chain    383 of 500          383 of 500          390 of 500
floorplan check       22 passed           22 passed           22 passed
====================  ==================  ==================  ==================

The worst path of run 2 is the reciprocal product, as in synthesis::

    Startpoint: u_disc.disc_recip[2]$_SDFF_PP0_
    Endpoint: u_scale.low[32]$_SDFF_PP0_
      77.79   77.79 v u_disc.disc_recip[2]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
      ...     778.59 v u_scale.low[32]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                              50.24   slack (MET)

Chains: 20 chains of 382 or 383 flops, all on ``core_clk``, each from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` reaches every SE pin through a
buffer tree built by the fanout limit of 24.

Floorplan check on a bad input
------------------------------

We turned the west lower macro of run 2's DEF from MY to R0 and ran the check
on the copy. It failed on that one item and exited 1 (commands from the
project's root)::

    sed '0,/u_macro fakeram_256x128 + FIXED ( \([0-9]*\) \([0-9]*\) ) FN/s//u_macro fakeram_256x128 + FIXED ( \1 \2 ) N/' \
        build/bkh_slice/place/4_detail_place.def > build/layout/bad/slice_west_macro_r0.def
    python3 scripts/check_floorplan.py bkh_slice --def build/layout/bad/slice_west_macro_r0.def
    FAIL  u_line.g_macro\[0\].u_sram.u_macro is R0 on the west side, flush with the core edge
    floorplan check bkh_slice: 21 passed, 1 failed

Stage checks on bad inputs
--------------------------

The global placement stage, which CI runs, stops on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply
pin. We ran it once with a copy of the SDC that constrains a port the slice
lacks, and once with a copy that leaves out the result link's output delays.
Both runs exited 1::

    check: constraint matches nothing: [WARNING STA-0366] port 'st_missing' not found.
    Error: global_place.tcl, 44 global_place: 1 faults in constraints, macros or supplies

    Warning: There are 53 unconstrained endpoints.
    Error: global_place.tcl, 44 global_place: 53 faults in constraints, macros or supplies

The supply check found a real fault in the first version of the flow: the scan
flops, made after the grid was connected, had their VDD and VSS pins open
(12,032 pins on a development netlist). Every stage now connects supplies
before it saves.

Not checked
-----------

Hold, the clock tree, routing and the FF corner are not run at this stage.
The SRAM view is typical only, so every figure through the macros is an
estimate.
