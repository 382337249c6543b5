Own checks 3: flat timing with transitions, A0 and B0
=====================================================

Flat timing now also counts every pin over the constraints' transition
limits (150 ps on data, 60 ps on clock pins, 100 ps on data with the B0
targets), and ``CHECKS_STEPPING=b0`` takes the B0 layouts with the B0
targets read on top of the top's constraints. Its bad input, a 5 ps limit
read on top, fails it with 698,381 pins over (``make flat-timing-bad``).

Cause
-----

The first such run, on the second top route, the slice and the compositor
as routed at ``e7e584f`` (flow's extraction, ``CHECKS_SOURCE=routed``),
found more than transitions:

- shift at FF: hold 2.4 ps short from ``scan_in[11]`` into slice 0's gated
  window flops. The reference register that flat timing picks for the
  budget is a compositor register at 285 ps, while the capturing flop is
  clocked at 336 ps. The slice's timing view is written in functional mode
  and has no scan arcs, so the top's own repair never saw the path.
- functional at FF, on the next top build: hold 4.0 ps short from
  ``m_out2_tready`` into the output skid buffers (seven endpoints), the
  flat reference at 290 ps against the skid flops at 330 ps.
- 8 to 16 pins of the top's clock tree over 60 ps at SS.

Fix
---

The slice's scan inputs and the top's stream inputs are taken early in
hold repair (top route 3, and Hold across the levels in the
specification).

Results
-------

``make flat-timing CHECKS_SOURCE=routed`` and the same with
``CHECKS_STEPPING=b0``, on the layouts of ``5606501`` (A0 layouts of
``a50eab3``), which the release run rebuilt identically:

=========  ======  ===============  ===============  ====================
run        corner  A0 setup / hold  B0 setup / hold  pins over a limit
=========  ======  ===============  ===============  ====================
func       SS      +19.5 / +24.9    +13.2 / +21.2    9 clock pins
shift      SS      +63.6 / +24.9    +63.6 / +21.2    9 clock pins
func       FF      n/r / +9.1       n/r / +9.7       1 clock pin
shift      FF      n/r / +6.0       n/r / +5.6       1 clock pin
=========  ======  ===============  ===============  ====================

Figures are in ps, B0 with 10 ps of hold uncertainty, and TNS is zero in
every run. The worst hold is in shift mode at FF from ``scan_in[101]`` into
the top's commit registers, and the worst path across a partition edge is
hold into slice 0 in shift mode at FF (+13.4 ps in A0, +12.4 ps in B0). The
B0 setup figure is inside the compositor's lane 2.

Every run fails on the clock pins alone: nine buffer inputs of the top's
trunks and gated branches read 60.1 to 68.8 ps at SS, against 60 ps. Sign-off's
clock slew check, on register clock pins at TT, passes. This stands open in
``signoff/pending``.
