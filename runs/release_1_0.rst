Release 1.0
===========

Commit ``a434860``. Its design, constraints and scripts
are those of release run 2 (``08bcec9``) but for the scan chains' order by
clock group, which it adds as a setting that is off at every level; its
layouts came out byte for byte the same as release run 2's.

Commands
--------

All in a clean clone of ``a434860`` whose ``build/`` was an empty folder::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/CONFIG.toml --release -j N --out build/release/CONFIG
    make handoff check-handoff

``signoff run --release`` ran once for each of the six configurations,
after ``make signoff`` had ended, on the same build.

=======================================  ===========  =========  ==========  ======
step                                     start (UTC)  end (UTC)  time        result
=======================================  ===========  =========  ==========  ======
``make signoff SIGNOFF_FLAGS=--record``  02:57:09     04:55:19   1 h 58 min  exit 0
``--release``, ``bkh_slice`` (-j 2)      04:57:42     05:51:41   54 min      PASS
``--release``, ``bkh_comp`` (-j 2)       04:57:42     05:39:39   42 min      PASS
``--release``, ``bkh_top`` (-j 4)        05:18:20     06:10:51   53 min      PASS
``--release``, ``bkh_slice_b0`` (-j 3)   05:39:52     06:17:21   37 min      PASS
``--release``, ``bkh_comp_b0`` (-j 3)    05:51:43     06:21:52   30 min      PASS
``--release``, ``bkh_top_b0`` (-j 3)     04:57:42     06:06:01   1 h 8 min   PASS
``make handoff check-handoff``           06:24:27     06:27:38   3 min       exit 0
=======================================  ===========  =========  ==========  ======

``make signoff`` built synthesis and the layout of every level, with the
partitions' views and the B0 ECO, by 03:12, then ran the whole sign-off of
the A0 and B0 configurations side by side (six cores each), and the
project's own checks on sign-off's netlists and parasitics, A0 then B0.
Its largest process held 11.2 GB. ``--record`` wrote ``runs/signoff.csv``,
which came out byte for byte as release run 2 had written it.

The first try of the release runs started all six at once. The kernel's
out-of-memory killer stopped the top's run after 2 minutes (exit 137),
while a two-minute trial of the top's flow also ran, and the two B0
partition runs were stopped by hand a minute later (exit 143) to keep the
memory in bounds. Those three ran again from the start, at most three
sign-off runs at a time; their first logs are kept in the run's
``build/release/first_try``. Every release verdict below is from a whole
run.

Sign-off
--------

================  ================  =============  =========  ========  ==================  ==========
configuration     ``make signoff``  ``--release``  setup, SS  hold      IR drop, VDD / VSS  mutants
================  ================  =============  =========  ========  ==================  ==========
``bkh_slice``     PASS              PASS           +47.6 ps   +8.8 ps   0.36% / 0.36%       96.7%, 95%
``bkh_comp``      PASS              PASS           +30.5 ps   +10.7 ps  0.30% / 0.25%       86.7%, 95%
``bkh_top``       PASS              PASS           +46.5 ps   +6.8 ps   1.81% / 2.15%       93.3%, 85%
``bkh_slice_b0``  PASS              PASS           +47.6 ps   +9.2 ps   0.36% / 0.36%       96.7%, 95%
``bkh_comp_b0``   PASS              PASS           +20.4 ps   +10.5 ps  0.30% / 0.25%       86.7%, 95%
``bkh_top_b0``    PASS              PASS           +24.9 ps   +1.5 ps   1.82% / 2.15%       93.3%, 85%
================  ================  =============  =========  ========  ==================  ==========

Setup, hold, drop and mutants are from ``make signoff``'s runs; hold is the
worst over modes and corners, at 10 ps of uncertainty in B0. Mutants are
the design benches' share of the 30 drawn mutants and of the 20 in control
logic; under ``--release`` an extra bench does not count, and the design
benches alone met the bars of 85% and 70%. From the release runs' reports
(``build/release/CONFIG.log``), each level's verdict and its slack, drop,
DRC and mutant lines::

    SIGNOFF PASS bkh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 852 s
    PASS  ir           2 of 2 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 3017 s
    PASS  mutants      2 of 2 items passed, 3233 s
    SIGNOFF PASS bkh_comp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 1552 s
    PASS  drc          3 of 3 items passed, 2280 s
    PASS  mutants      2 of 2 items passed, 2510 s
    SIGNOFF PASS bkh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  slack        48 of 48 items passed, 435 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  mutants      2 of 2 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 3144 s
    SIGNOFF PASS bkh_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1639 s
    PASS  drc          3 of 3 items passed, 2096 s
    PASS  mutants      2 of 2 items passed, 2241 s
    SIGNOFF PASS bkh_comp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 640 s
    PASS  ir           2 of 2 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1801 s
    SIGNOFF PASS bkh_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  slack        48 of 48 items passed, 490 s
    PASS  ir           2 of 2 items passed, 959 s
    PASS  mutants      2 of 2 items passed, 3065 s
    PASS  drc          3 of 3 items passed, 4093 s

Own checks
----------

=================  ===================================  ===================================
check              A0                                   B0
=================  ===================================  ===================================
scan shift         20, 16 and 106 chains pass           20, 16 and 106 chains pass
flat timing        4 of 4 runs pass; setup +25.4 ps     4 of 4 runs pass; setup +14.0 ps
                   (func, SS), hold +8.2 ps (shift,     (func, SS), hold +2.1 ps (shift,
                   FF), no pin over its transition      FF), no pin over its transition
                   limit                                limit
targets            47 of 47 pass                        50 of 50 pass
four-state run     passes                               not run (same RTL)
=================  ===================================  ===================================

The hold cells' share of the cell area is 1.7%, 1.7% and 7.4% in A0 (2.2%
for the block) and 3.0%, 2.2% and 8.1% in B0 (3.3%); release run 2 read
the compositor's as 0.8% and 1.3%, from an incomplete list (record
``eco_b0_2``). The B0 ECO changed 3.1%, 3.1% and 3.8% of the cells of the
slice, the compositor and the top.

Hand-off
--------

``make handoff check-handoff`` on the same build (3 min 11 s) wrote
``build/handoff/a0`` and ``b0`` (725 and 731 MB) and passed every check in
both steppings: the GDS holds the partitions (248 cells under
``bkh_top``), the LEF's pin sides and order match the DEF and the
specification, the six netlists equal the ones sign-off proved, and the
606 port arcs of the Liberty at SS, TT and FF lie within the constraints'
budgets (smallest margin 45.2 ps, ``s_pix_tdata[35]`` input hold at FF,
A0). Netlists, LEF and the clock and scan reports came out byte for byte
as in release run 2's hand-off; the SPEF files differ only in the date in
their headers. The views are built, never committed.

Not run
-------

- The layout pictures were not drawn again from this build; those
  committed come from release run 2's build, whose layouts are the same.
- Global routing of the top ended with 4 tracks over the adjusted capacity
  (record ``channel_top_1``); detailed routing left no violation.
