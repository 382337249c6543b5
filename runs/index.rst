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
``mutants_comp_1``         comp       c2b49bc    mutants          n/r        n/r         n/r     n/r       n/r    26 of 30 caught
``route_top_3``            top        a50eab3    GDS              +32.7      0           +11.4   493       0      529.6 x 264.8 um
``checks_routed_2`` A0     flat       5606501    flat timing      +19.5      0           +6.0    n/r       n/r    all levels
``checks_routed_2`` B0     flat       5606501    flat timing      +13.2      0           +5.6    n/r       n/r    all levels
``eco_b0_1``               slice      5606501    ECO, GDS         +24.2      0           +9.7    n/r       0      3.1% changed
``eco_b0_1``               comp       5606501    ECO, GDS         +13.2      0           +10.6   n/r       0      3.1% changed
``eco_b0_1``               top        5606501    ECO, GDS         +32.8      0           +10.6   n/r       0      1.5% changed
``release_1``              slice      f0d15c5    sign-off, PASS   +47.6      0           +8.8    n/r       0      47.3% routed
``release_1``              comp       f0d15c5    sign-off, PASS   +30.5      0           +10.7   n/r       0      53.3% routed
``release_1``              top        f0d15c5    sign-off, ir     +39.6      0           +8.6    493       0      529.6 x 264.8 um
``release_1`` B0           slice      f0d15c5    sign-off, PASS   +47.6      0           +9.2    n/r       0      47.6% routed
``release_1`` B0           comp       f0d15c5    sign-off, mut.   +20.4      0           +10.5   n/r       0      53.8% routed
``release_1`` B0           top        f0d15c5    sign-off, ir     +39.6      0           +10.3   n/r       0      529.6 x 264.8 um
``release_1`` flat A0      flat       f0d15c5    flat timing      +25.4      0           +5.4    n/r       n/r    all levels
``release_1`` flat B0      flat       f0d15c5    flat timing      +17.9      0           +3.4    n/r       n/r    all levels
``route_top_4``            top        5f364ea    sign-off, PASS   +39.6      0           +8.6    n/r       0      529.6 x 264.8 um
``route_top_4`` B0         top        5f364ea    sign-off, ir     +39.6      0           +10.3   n/r       0      529.6 x 264.8 um
``builds_content_1``       all        2459301    plan             n/r        n/r         n/r     n/r       n/r    nothing planned
``clock_top_1``            top        2489591    GDS              +40.4      0           +12.8   2         0      529.6 x 264.8 um
``clock_top_1`` flat A0    flat       2489591    flat timing      +19.5      0           +9.1    n/r       n/r    all levels
``clock_top_1`` flat B0    flat       2489591    flat timing      +9.3       0           +8.4    n/r       n/r    all levels
``handoff_1``              top        9a6dc83    hand-off views   n/r        n/r         n/r     n/r       n/r    A0 and B0
``mutants_release_1``      comp       113eb75    mutants          n/r        n/r         n/r     n/r       n/r    26 of 30 caught
``ir_top_1``               top        08bcec9    power, ir        n/r        n/r         n/r     n/r       n/r    VSS 2.50 to 2.12%
``release_2``              slice      08bcec9    sign-off, PASS   +47.6      0           +8.8    n/r       0      47.3% routed
``release_2``              comp       08bcec9    sign-off, PASS   +30.5      0           +10.7   n/r       0      53.3% routed
``release_2``              top        08bcec9    sign-off, PASS   +46.5      0           +6.8    4         0      529.6 x 264.8 um
``release_2`` B0           slice      08bcec9    sign-off, PASS   +47.6      0           +9.2    n/r       0      3.1% changed
``release_2`` B0           comp       08bcec9    sign-off, PASS   +20.4      0           +10.5   n/r       0      3.1% changed
``release_2`` B0           top        08bcec9    sign-off, PASS   +24.9      0           +1.5    n/r       0      3.8% changed
``release_2`` flat A0      flat       08bcec9    flat timing      +25.4      0           +8.2    n/r       n/r    all levels
``release_2`` flat B0      flat       08bcec9    flat timing      +14.0      0           +2.1    n/r       n/r    all levels
``channel_top_1``          top        08bcec9    detail route     +40.4      0           +12.8   4         0      hold cells 7.4%
``eco_b0_2``               slice      a434860    ECO, GDS         +24.2      0           +9.7    n/r       0      3.1% changed
``eco_b0_2``               comp       a434860    ECO, GDS         +13.2      0           +10.6   n/r       0      3.1% changed
``eco_b0_2``               top        a434860    ECO, GDS         +19.6      0           +12.7   n/r       0      3.8% changed
``release_1_0``            slice      a434860    sign-off, PASS   +47.6      0           +8.8    n/r       0      47.3% routed
``release_1_0``            comp       a434860    sign-off, PASS   +30.5      0           +10.7   n/r       0      53.3% routed
``release_1_0``            top        a434860    sign-off, PASS   +46.5      0           +6.8    4         0      529.6 x 264.8 um
``release_1_0`` B0         slice      a434860    sign-off, PASS   +47.6      0           +9.2    n/r       0      3.1% changed
``release_1_0`` B0         comp       a434860    sign-off, PASS   +20.4      0           +10.5   n/r       0      3.1% changed
``release_1_0`` B0         top        a434860    sign-off, PASS   +24.9      0           +1.5    n/r       0      3.8% changed
``release_1_0`` flat A0    flat       a434860    flat timing      +25.4      0           +8.2    n/r       n/r    all levels
``release_1_0`` flat B0    flat       a434860    flat timing      +14.0      0           +2.1    n/r       n/r    all levels
``overflow_top_1``         top        7702d4e    detail route     +38.3      0           +11.8   0         0      hold cells 7.3%
``release_1_1``            slice      0de47a4    sign-off, PASS   +47.6      0           +8.8    0         0      47.3% routed
``release_1_1``            comp       0de47a4    sign-off, PASS   +30.5      0           +10.7   0         0      53.3% routed
``release_1_1``            top        0de47a4    sign-off, PASS   +38.0      0           +7.7    0         0      529.6 x 264.8 um
``release_1_1`` B0         slice      0de47a4    sign-off, PASS   +47.6      0           +9.2    0         0      3.1% changed
``release_1_1`` B0         comp       0de47a4    sign-off, PASS   +20.4      0           +10.5   0         0      3.1% changed
``release_1_1`` B0         top        0de47a4    sign-off, PASS   +19.4      0           +2.8    0         0      3.0% changed
``release_1_1`` flat A0    flat       0de47a4    flat timing      +22.4      0           +8.5    n/r       n/r    all levels
``release_1_1`` flat B0    flat       0de47a4    flat timing      +3.9       0           +3.5    n/r       n/r    all levels
``ir_top_2``               top        ede4488    power, ir        n/r        n/r         n/r     n/r       n/r    VSS 2.15 to 0.75%
``ir_top_2`` B0            top        ede4488    power, ir        n/r        n/r         n/r     n/r       n/r    VSS 2.15 to 0.75%
``ports_top_1`` trial 4    top        c2b08fc    sign-off         +44.3      0           +15.7   1         0      hold cells 2.1%
``release_1_2``            slice      d33080a    sign-off, PASS   +47.6      0           +8.8    0         0      47.3% routed
``release_1_2``            comp       d33080a    sign-off, PASS   +30.5      0           +10.7   0         0      53.3% routed
``release_1_2``            top        d33080a    sign-off, PASS   +44.3      0           +15.7   1         0      529.6 x 264.8 um
``release_1_2`` B0         slice      d33080a    sign-off, PASS   +47.6      0           +9.2    0         0      3.1% changed
``release_1_2`` B0         comp       d33080a    sign-off, PASS   +20.4      0           +10.5   0         0      3.1% changed
``release_1_2`` B0         top        d33080a    sign-off, PASS   +35.0      0           +9.8    0         0      1.7% changed
``release_1_2`` flat A0    flat       d33080a    flat timing      +25.4      0           +8.8    n/r       n/r    all levels
``release_1_2`` flat B0    flat       d33080a    flat timing      +21.2      0           +8.9    n/r       n/r    all levels
``overflow_top_2``         top        33b617e    sign-off, rec.   +62.7      0           +10.0   0         0      hold cells 2.1%
``overflow_top_2`` B0      top        33b617e    sign-off, n/f    +33.2      0           +12.7   0         n/f    1.8% changed
``overflow_top_2`` flat    flat       33b617e    flat timing      +25.4      0           +8.8    n/r       n/r    A0, all levels
``overflow_top_2`` flat    flat       33b617e    flat timing      +11.3      0           +8.0    n/r       n/r    B0, all levels
``release_1_3``            slice      80ce63c    sign-off, PASS   +47.6      0           +8.8    0         0      47.3% routed
``release_1_3``            comp       80ce63c    sign-off, PASS   +30.5      0           +10.7   0         0      53.3% routed
``release_1_3``            top        80ce63c    sign-off, PASS   +62.7      0           +10.0   0         0      529.6 x 264.8 um
``release_1_3`` B0         slice      80ce63c    sign-off, PASS   +47.6      0           +9.2    0         0      3.1% changed
``release_1_3`` B0         comp       80ce63c    sign-off, PASS   +20.4      0           +10.5   0         0      3.1% changed
``release_1_3`` B0         top        80ce63c    sign-off, PASS   +33.2      0           +12.7   0         0      1.8% changed
``release_1_3`` B1         comp       80ce63c    sign-off, PASS   +20.8      0           +10.5   0         0      3.4% changed
``release_1_3`` B1         top        80ce63c    sign-off, PASS   +33.2      0           +12.7   0         0      B0 layout
``release_1_3`` flat A0    flat       80ce63c    flat timing      +25.4      0           +8.8    n/r       n/r    all levels
``release_1_3`` flat B0    flat       80ce63c    flat timing      +11.3      0           +8.0    n/r       n/r    all levels
``release_1_3`` flat B1    flat       80ce63c    flat timing      +11.2      0           +5.9    n/r       n/r    all levels
``eco_b1_1``               comp       cf7ae9f    sign-off, bench  +20.8      0           +10.5   0         0      0.30% changed
``eco_b1_1``               top        cf7ae9f    timing only      +35.0      0           +9.8    n/r       n/r    B0 layout
``eco_b1_1`` flat          flat       cf7ae9f    flat timing      +13.1      0           +9.7    n/r       n/r    routed levels
``apb_reset_1``            top        a1887de    sign-off, sdc    +62.7      0           +10.0   0         0      release 1.3 layout
``apb_reset_1`` B0         top        a1887de    sign-off, sdc    +33.2      0           +12.7   0         0      release 1.3 layout
``apb_reset_1`` B1         top        a1887de    sign-off, sdc    +33.2      0           +12.7   0         0      release 1.3 layout
``apb_reset_1`` flat A0    flat       a1887de    flat timing      +25.4      0           +8.8    n/r       n/r    all levels
``apb_reset_1`` flat B0    flat       a1887de    flat timing      +11.3      0           +8.0    n/r       n/r    all levels
``apb_reset_1`` flat B1    flat       a1887de    flat timing      +11.2      0           +5.9    n/r       n/r    all levels
``apb_reset_2``            top        e6d427c    sign-off, PASS   +62.7      0           +10.0   0         0      release 1.3 layout
``apb_reset_2`` B0         top        e6d427c    sign-off, PASS   +33.2      0           +12.7   0         0      release 1.3 layout
``apb_reset_2`` B1         top        e6d427c    sign-off, PASS   +33.2      0           +12.7   0         0      release 1.3 layout
``apb_reset_2`` flat A0    flat       e6d427c    flat timing      +25.4      0           +8.8    n/r       n/r    all levels
``apb_reset_2`` flat B0    flat       e6d427c    flat timing      +11.3      0           +8.0    n/r       n/r    all levels
``apb_reset_2`` flat B1    flat       e6d427c    flat timing      +11.2      0           +5.9    n/r       n/r    all levels
=========================  =========  =========  ===============  =========  ==========  ======  ========  =====  ===============

``n/r`` is a figure that the stage does not report, ``n/a`` one that the
record does not give. Synthesis slack is the unrepaired figure with ideal
clocks and no wires. Routed rows give the whole sign-off run's setup slack at
SS and hold slack at FF (release 2 and 1.0: the worst over modes and corners); the
top's overflow counts tracks over the adjusted capacity at global route
(25% of every layer until top clock 1, then 10% on M4 and M6 and 15% on
M2), and detailed routing left no violation.
The flat row is the project's own flat timing across the hierarchy
(``make flat-timing CHECKS_SOURCE=routed``), worst hold being a top scan
input into slice 2 in shift mode at FF. The slice's second route is its
rebuild on the committed scripts, timed by the flow, without a new sign-off
run; ``n/f`` is a check that had not finished when the record was written.
Route 3 and the ECO rows are the flow's own final timing (B0 hold at 10 ps
of uncertainty); the release rows are the whole sign-off of ``make signoff``
from a clean checkout, whose stage column gives the verdict or the failed
check, and the flat rows its own flat timing on sign-off's extraction.
