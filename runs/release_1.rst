Release run 1: make signoff from a clean checkout
=================================================

We cloned commit ``f0d15c5`` into an empty folder and ran
``make -j2 signoff SIGNOFF_FLAGS=--record`` there, from 06:11 to 08:10 UTC
(1 h 58 min). It built every level from RTL to GDS with the partitions'
views, ran the B0 ECO on the three routed A0 layouts, ran the whole
sign-off on all six configurations, A0 and B0 side by side, and then the
project's own checks on sign-off's netlists and parasitics, A0 then B0.
``--record`` wrote ``runs/signoff.csv``, which is committed from this run.
Without a lock folder beside the clone, ``lock`` had nothing to compare.

Every level came out with the same flow figures as the working build of the
same scripts, and the slice's A0 and B0 DEFs are identical byte for byte, so
the layout steps repeat at 8 threads. The GDS files differ in their
timestamps.

Sign-off
--------

===============  =======  ==========  ==========  =========  ==================
configuration    verdict  setup, SS   hold, FF    IR drop    failed
===============  =======  ==========  ==========  =========  ==================
``bkh_slice``    PASS     +47.6 ps    +8.8 ps     0.36%
``bkh_comp``     PASS     +30.5 ps    +10.7 ps    0.30%
``bkh_top``      FAIL     +39.6 ps    +8.6 ps     2.55%      ir
``bkh_slice_b0`` PASS     +47.6 ps    +9.2 ps     0.36%
``bkh_comp_b0``  FAIL     +20.4 ps    +10.5 ps    0.30%      mutants
``bkh_top_b0``   FAIL     +39.6 ps    +10.3 ps    2.56%      ir, levels
===============  =======  ==========  ==========  =========  ==================

B0 hold is at 10 ps of uncertainty. The top's report::

    FAIL  ir           1 of 2 items passed, 896 s
            fail drop/VSS: 2.5493 % (at most 2.5), 17.8 mV at u_comp (264.816, 233.588)
    SIGNOFF FAIL bkh_top (not signed off): 27 passed; failed: ir

``bkh_comp_b0`` caught 25 of 30 mutants, since its configuration had been
written before the compositor's ``test=decay`` and lacked it. ``bkh_top_b0``
fails ``levels`` because of that run. Every other check passed on every
configuration: DRC, LVS, timing in both modes at SS, TT and FF, electrical
limits (100 ps on B0 data), crossings, equivalence, ``frozen`` on the B0
layouts and the benches.

Own checks
----------

=================  ===================================  ===================================
check              A0                                   B0
=================  ===================================  ===================================
scan shift         20, 16 and 106 chains pass           20, 16 and 106 chains pass
flat timing        setup +25.4 ps, hold +5.4 ps;        setup +17.9 ps, hold +3.4 ps;
                   fails on 10 clock pins at SS and     fails on 10 clock pins at SS and
                   3 at FF over 60 ps                   3 at FF over 60 ps
targets            47 of 47 pass                        50 of 50 pass (changed cells
                                                        3.1%, 3.1%, 1.5%)
four-state run     passes                               not run (same RTL)
=================  ===================================  ===================================

Hold buffers take 1.7%, 1.7% and 5.1% of the cell area in A0 (2.0% for the
block) and 3.0%, 2.2% and 5.7% in B0 (3.1%). SLVT cells are 0.9% of the
block's cells.

After the run
-------------

- ``6adb18c``: the B0 configurations are written from the A0 ones by
  ``scripts/b0_configs.py``, so ``bkh_comp_b0`` has ``test=decay``. Its
  whole sign-off on the working build of the same layout then gave
  SIGNOFF PASS (29 checks, ``record`` compared with this run's figures).
- The top's IR drop: see top route 4.
