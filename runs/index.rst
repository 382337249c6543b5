Runs
====

One row for each run that decided something. Timing is at SS in ``func``;
placement figures use ideal clocks and placement parasitics, so they are
estimates. The accumulator macro has the project's own model and a typical
view only, and the line buffer macro a typical view only, so every figure
through a macro is an estimate. The record of each run gives its paths,
cause and fix.

=========================  =========  =========  ===============  =========  ==========  ======  ========  =====  ===============
record                     level      commit     stage reached    WNS (ps)   TNS (ps)    hold    overflow  DRC    area
=========================  =========  =========  ===============  =========  ==========  ======  ========  =====  ===============
``synth_first``            slice      aad5f8d    synthesis        -70.5      n/a         n/r     n/r       n/r    23,211 cells
``synth_first``            comp       aad5f8d    synthesis        -61.2      n/a         n/r     n/r       n/r    35,927 cells
``synth_first``            top        aad5f8d    synthesis        -34.8      n/a         n/r     n/r       n/r    9,602 cells
``place_slice_1`` run 1    slice      75ca865    detail place     +53.5      0           n/r     n/r       n/r    47.7% placed
``place_slice_1`` run 3    slice      2ac08f5    detail place     +31.9      0           n/r     n/r       n/r    46.6% placed
``place_comp_1`` run 1     comp       eff051c    detail place     -107.4     -45,222     n/r     n/r       n/r    52.5% placed
``place_comp_1`` run 7     comp       22d7d99    detail place     +1.1       0           n/r     n/r       n/r    50.1% placed
``place_top_1`` first      top        3846942    detail place     -221.9     n/a         n/r     n/r       n/r    526 x 263 um
``place_top_1`` last       top        3846942    detail place     +26.1      0           n/r     n/r       n/r    530 x 265 um
``route_slice_1``          slice      1e451b2    sign-off         +32.0      0           +8.9    0         0      47.3% routed
``route_comp_1`` run 7     comp       3ff89d9    sign-off         +8.3       0           +11.3   0         0      51.0% routed
``route_top_1``            top        3ff89d9    sign-off         +13.5      0           +11.0   397       7      529.6 x 264.8 um
``checks_routed_1``        flat       64628c2    flat timing      +3.9       0           +4.1    n/r       n/r    all levels
``route_slice_2``          slice      6d2638a    GDS, views       +23.2      0           +9.2    2         0      47.3% routed
``route_comp_2``           comp       300f4da    sign-off         +30.5      0           +10.7   1         0      53.3% routed
``route_top_2``            top        a37d5eb    sign-off         -8.6       -43         met     430       n/f    529.6 x 264.8 um
=========================  =========  =========  ===============  =========  ==========  ======  ========  =====  ===============

``n/r`` is a figure that the stage does not report, ``n/a`` one that the
record does not give. Synthesis slack is the unrepaired figure with ideal
clocks and no wires. Routed rows give the whole sign-off run's setup slack at
SS and hold slack at FF; the top's overflow counts tracks over the 25%
adjusted capacity at global route, and detailed routing left no violation.
The flat row is the project's own flat timing across the hierarchy
(``make flat-timing CHECKS_SOURCE=routed``), worst hold being a top scan
input into slice 2 in shift mode at FF. The slice's second route is its
rebuild on the committed scripts, timed by the flow, without a new sign-off
run; ``n/f`` is a check that had not finished when the record was written.
