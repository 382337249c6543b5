Slice route 1: first full pass to GDS and sign-off
===================================================

We took ``bkh_slice`` from its detailed placement to GDS with the stages that
follow placement in ``flow/flow.mk``: ``make gds-slice views-slice``. The
netlist is ``make synth-slice`` on the slice RTL of commit ``c970d23`` (23,884
cells, 7,788 registers), placed as in ``runs/place_slice_1.rst`` but with the
SRAMs put on their pin tracks by ``place_macro`` (+33.0 ps, 46.7% placed).
The layout scripts are those of commit ``bc9ce7e``.

Flow
----

- Clock tree: every switching port gets a buffer first, then the SRAM clock
  pins leave the net, the tree is built with LVT buffers, clock wires priced
  as M5 and a skew bound of 30 ps, and each SRAM gets a buffer of its own
  beside the leaf buffer of its nearest register. The constraints are read
  again with ``::clock_tree_built`` set, so the port budgets follow the tree,
  and setup and hold are repaired at SS and FF together with a hold margin of
  8 ps.
- Global route with a layer adjustment of 0.25, two rounds of repair on the
  routes, then detailed route, fill of each threshold's implant, extraction,
  the GDS merge in KLayout and the views (LEF and one Liberty per corner, each
  corner in its own session, from the SDC without ``set_driving_cell``).

The first version hung each SRAM straight on the leaf net of its nearest
register. Its 25 fF pin and wire then made the SRAMs 60 ps later than the
registers (latency 219 to 333 ps at SS) and cost 679 hold cells; a buffer of
their own brought them onto the registers' latency and the hold cells of the
tree stage to 224.

Two sign-off items failed on the first routed slice, both on the scan ports,
which the functional constraints hold constant:

- ``electrical``: the ``scan_en`` tree broke the slew limit at 91 SE pins
  (198 ps) and 8 scan inputs had lost their port buffers to setup repair.
- ``slack``: shift-mode hold from ``scan_in`` to the first flop of each chain
  failed by up to 53 ps.

Repair now sees ``scan_en`` and ``scan_in`` free, with the shift mode's zero
hold budget on each scan input, and the scan port buffers are kept.

Results
-------

=====================  =============  ==============  =============  ==============
figure                 clock tree     global route    detail route   sign-off
=====================  =============  ==============  =============  ==============
setup WNS, SS (ps)     +8.9           +12.4           +23.2          +32.0
hold WNS, FF (ps)      +8.3           +9.4            +9.2           +8.9
overflow                              0                              
router violations                                     0              0 (drc 0)
utilization            46.9%          47.3%           47.3%          47.3%
hold cells (area)      0.3%           1.7%            1.7%           
SLVT cells             0.8%           0.8%            0.8%           
=====================  =============  ==============  =============  ==============

The tree has 232.7 to 246.3 ps of latency and 13.6 ps of skew at SS, and the
largest slew at a register is 45.8 ps. ``signoff run signoff/bkh_slice.toml``
(whole) on commit ``1e451b2``::

    PASS  slack        36 of 36 items passed, 146 s
    PASS  clocks       10 of 10 items passed, 326 s
    PASS  drc          3 of 3 items passed, 517 s
    PASS  routing      6 of 6 items passed, 526 s
    PASS  ir           2 of 2 items passed, 652 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bkh_slice: run once with --record, and commit it
    figures: ... cell_area_um2=5261.2 wire_length_um=2.0636e+05 power_mw=42.763 period_ns=0.888
             setup_slack_ns=0.031956 hold_slack_ns=0.008885
    SIGNOFF FAIL bkh_slice (not signed off): 27 passed; failed: record; not applicable: frozen,
             antenna, rebuilt, levels, goals, faults

Every other check passed, lvs and gatesim among them. The worst hold is
8.9 ps at FF in ``func``, utilization 47.3%, static IR drop 0.34% (2.4 mV),
power 42.8 mW of which 28.8 mW are the four SRAMs.

Open
----

- ``record`` fails until ``runs/signoff.csv`` holds the slice's row, which a
  run with ``--record`` writes.
- The SRAM view is typical only, so every figure through the line buffer is
  an estimate.
- The slice was routed before commits ``a810152`` and ``3ff89d9``, which keep
  every port net through repair and dissolve placement regions (the slice
  has none). A rebuild from a clean checkout takes the later scripts, and its
  figures are not measured yet.
- Hold has 8.9 ps at FF. The B0 figure of 10 ps is not met, and flat timing
  across the hierarchy may read a few picoseconds worse.
