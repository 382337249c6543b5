Early sign-off of the placed top
================================

We ran ``signoff run signoff/bkh_top.toml --early
build/bkh_top/place/4_detail_place.def`` on the top placed for
``runs/route_top_1.rst`` (top RTL of commit ``a8d4d86``, layout scripts of
``3ff89d9``), with the constraints and configuration of commit ``527a24e``.
CI runs the same check on the top's synthesized netlist, which has no taps, so
this run is the one that judges the taps in the top's channels::

    PASS  placement    2 of 2 items passed, 4 s
            note: only taps were judged, by the rows and by the 13068 of 13068 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 38 s
    PASS  constrained  19 of 19 items passed, 38 s
    PASS  sdc          23 of 23 items passed, 38 s
    SIGNOFF PARTIAL bkh_top (not signed off): 5 passed

Every cell of the top lies within the kit's distance of a tap, short channel
rows included. The run uses ideal clocks and no parasitics, and leaves out
everything that ``signoff help early`` lists.
