Top route 1: first full pass of the assembled top
==================================================

We placed ``bkh_top`` again on the netlist of ``make synth-top`` from the top
RTL of commit ``a8d4d86`` (9,928 cells, 3,559 registers, with the premultiply
stage, the separate reset synchronizers of the port handshakes and 106 scan
pin pairs), and took it to GDS with ``make gds-top``. The four ``bkh_slice``
and the ``bkh_comp`` are their routed views (``runs/route_slice_1.rst``,
compositor run 7 of ``runs/route_comp_1.rst``): LEF and one Liberty per
corner, each corner written in its own session from the SDC without
``set_driving_cell``. The GDS merge takes the partitions' own GDS. The layout
scripts are those of commit ``3ff89d9``.

Floorplan and placement
-----------------------

The die stays 529.6 x 264.8 um (2.000), with channels of 11.2 um west and
east, 11.9 um south, 7.4 um under the strip and 11.7 um north. The top routes
on M1 to M7 with every third M7 track taken out of the grid, and its M8 and
M9 mesh meets the partitions' M6 pins through M7 straps on free tracks.

=========================  ==================  ==================
figure                     placement views     routed views
=========================  ==================  ==================
placed WNS / TNS (ps)      +7.2 / 0            +28.4 / 0
floorplan check            32 passed           32 passed
core_clk chains            8 of 379 or 380     8 of 379 or 380
apb_clk chains             2 of 256            2 of 256
=========================  ==================  ==================

The first column is the placement on the compositor's run 8 views and the
netlist before the separate reset synchronizers; the second is the one routed.

Clock tree
----------

The tree balances the top's registers to the insertion delay that each
partition's view gives (``max_clock_tree_path``: 221 ps for the slice and 301
ps for the compositor at SS). At SS the compositor's clock pin sees the edge
at 219 ps and the top's registers at up to 572 ps, so the top's registers
stand level with the partitions' own registers rather than with their pins::

    [INFO CTS-0901]  Latency 238.0 - 543.5 ps, skew 305.5 ps, largest slew at a register 46.0 ps
     218.69         network latency u_comp/core_clk
             571.98 network latency u_front.u_record.u_classify.reached[14]$_SDFF_PP0_/CLK

The reported skew is that between the partitions' pins and the top's
registers. The ``apb_clk`` tree has 12.8 ps of skew.

Runs
----

- Run 1 (compositor run 6 views) met setup at the top but for the
  compositor's own ``min_period`` (-9.4 ps), which is its internal miss, and
  ``port_buffers`` failed on ``core_rst_n``: setup repair had moved the core
  reset synchronizer back onto the port net. Port nets are now kept.
- On global routes one run read -52 ps from ``core_rst_n`` through the east
  synchronizer's clear to ``m_out1_tvalid`` (888 ps less the 445 ps output
  budget), with 160 ps of wire from the pin in the middle of the south edge
  to the synchronizer. It met after detailed routing in every run, so the
  pins stayed where they are.

=====================  =============  ==============  =============  ==============
figure                 clock tree     global route    detail route   sign-off
=====================  =============  ==============  =============  ==============
setup WNS, SS (ps)     +2.0           -43.9           +6.0           +13.5
hold WNS, FF (ps)      +9.5           +16.1           +12.3          +11.0
overflow                              397                            
router violations                                     0              0 (drc)
utilization            85.0%          85.2%           85.2%          
hold cells (area)      1.3%           6.6%            6.6%           
SLVT cells             0.1%           0.1%            0.1%           
=====================  =============  ==============  =============  ==============

Utilization counts the partitions as macros. Hold cells are those of the
top's own 2,856 um2 of cells, most on the scan and stripe paths into the
partitions. The overflow of 397 tracks is against the adjusted capacity
(every gcell still had free tracks); detailed routing left no violation.

Sign-off
--------

``signoff run signoff/bkh_top.toml --only slack,electrical,clocks``::

    PASS  electrical   13 of 13 items passed, 98 s
    PASS  slack        48 of 48 items passed, 98 s
            note: timed by the project's Liberty views as given, not flat: bkh_slice, bkh_comp
    PASS  clocks       16 of 16 items passed, 187 s
    figures: period_ns=0.888 setup_slack_ns=0.013513 hold_slack_ns=0.011018

The whole run, ``signoff run signoff/bkh_top.toml``::

    FAIL  structure    5 of 6 items passed, 24 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input":
                 s_pix_tlast, s_pix_tuser
    FAIL  ir           0 of 2 items passed, 519 s
            fail drop/VDD: 13.736 % (at most 2.5), 96.2 mV at u_comp (264.816, 232.436)
            fail drop/VSS: 15.817 % (at most 2.5), 111 mV at u_comp (264.816, 232.052)
            note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 10 pin shapes on M9
    PASS  lvs          7 of 7 items passed, 615 s
    FAIL  drc          3 of 4 items passed, 1002 s
            fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                 at (237.39, 263.06) in bkh_top, (231.63, 263.06) in bkh_top, (24.27, 263.06) in bkh_top and 4 more
            note: the deck ran on 287 of the die's 1431 windows; --seed draws others
    FAIL  levels       0 of 2 items passed, 0 s
    figures: bench_row_cycles=4192 synth_cells=9923 die_area_um2=1.4026e+05 core_area_um2=1.3843e+05
             cell_area_um2=2589.4 wire_length_um=1.7336e+05 power_mw=235.71 period_ns=0.888
             setup_slack_ns=0.013513 hold_slack_ns=0.011018
    SIGNOFF FAIL bkh_top (not signed off): 25 passed; failed: structure, ir, drc, levels, record

Routing, macros, grid, clocks, gatesim, mutants, power (235.7 mW) and the
timing checks passed.

Causes and next steps
---------------------

- ``structure``: the specification accepts ``s_pix_tlast`` and
  ``s_pix_tuser`` with each pixel but does not use them, so they need an
  ``[[allow]]`` entry with that reason in the top's configuration.
- ``ir``: the top's own cells read 0.684 V at worst (2.3%) and the slices'
  supply pins 0.688 to 0.691 V, but the compositor's pin 0.604 V. Its 59 mW
  reach it from the M9 mesh through M7 straps one track wide (32 nm, every
  5.8 um) between the reserved tracks, while the slices are fed over their
  whole height. Wider M7 landings over the strip that still keep off the
  reserved tracks, and the bump positions as sources, are the next step.
- ``drc``: seven V7 vias on the top's M7 straps, all at y = 263.06 um under
  the last M8 strap before the north edge, lack M7 enclosure; the straps are
  one track wide, so the via needs its enclosure at the strap's ends.
- ``levels`` cannot pass while the slice's run lacks its ``record`` row and
  the compositor's fails on IR drop.

Not checked
-----------

Flat timing across the hierarchy was not run here; the top is timed through
the partitions' Liberty views. Every path through an SRAM is an estimate.
