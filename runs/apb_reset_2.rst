APB reset bound, run 2
======================

The top's constraints bound the paths from ``apb_rst_n`` to ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` by one ``apb_clk`` period (5 ns, the
2.25 ns output budget included). In run 1 (``apb_reset_1``) the three top
configurations were SIGNOFF OPEN on that bound alone, because the top's
limits allowed no ``set_max_delay`` longer than one core period
(0.888 ns), which no bound on this path can meet. The limits now give
``max_delay_ns = 5.0``, one ``apb_clk`` period, with this path as the
reason, and nothing else in them changed.

Commit ``e6d427c`` takes in those limits and removes the four rows of
``signoff/pending`` that the 0.888 ns limit held open
(``bkh_top*:sdc:limits/func``, ``bkh_top*:sdc:limits/shift`` and the early
runs' two), which leaves it empty. The RTL, the constraints and the layout
scripts are those of run 1. This record gives the ``make signoff`` of
``e6d427c`` in a fresh clone whose ``build/`` was an empty folder.

Commands
--------

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff check-handoff

=====================================  ===========  =========  ==========  ============
step                                   start (UTC)  end (UTC)  time        result
=====================================  ===========  =========  ==========  ============
layout of every level                  20:58        21:14      16 min      done
``bkh_slice`` sign-off                 21:14:43     21:39:12   24 min      SIGNOFF PASS
``bkh_comp`` sign-off                  21:14:43     21:39:21   25 min      SIGNOFF PASS
``bkh_slice_b0`` sign-off              21:14:43     21:39:03   24 min      SIGNOFF PASS
``bkh_comp_b0`` sign-off               21:39:09     22:01:19   22 min      SIGNOFF PASS
``bkh_comp_b1`` sign-off               21:39:17     22:00:59   22 min      SIGNOFF PASS
``bkh_top`` sign-off                   21:39:29     22:19:59   41 min      SIGNOFF PASS
``bkh_top_b0`` sign-off                22:01:26     22:39:42   38 min      SIGNOFF PASS
``bkh_top_b1`` sign-off                22:01:06     22:39:26   38 min      SIGNOFF PASS
own checks, A0, B0 and B1              22:39        23:24      45 min      pass
``make signoff`` as a whole            20:58        23:24      2 h 26 min  exit 0
=====================================  ===========  =========  ==========  ============

No run was started by hand or again, and at most three sign-off runs were
up at a time. ``make early-bkh_top`` on the synthesized top of run 1's
build, with the new limits and no pending rows, gave SIGNOFF PARTIAL with
``sdc`` at 23 of 23 items.

Layout unchanged
----------------

``scripts/compare_layouts.py`` compared this build with run 1's, which
run 1's record shows equal to release 1.3's::

    python3 scripts/compare_layouts.py build RUN1_CHECKOUT/build
    compare_layouts: 64 of 64 files equal

Sign-off
--------

Each top passes ``sdc`` with 23 of 23 items, where run 1 had 21::

    PASS  sdc          23 of 23 items passed, 648 s
    SIGNOFF PASS bkh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bkh_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS bkh_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

``exceptions``, ``constrained`` and ``clocks`` pass as in run 1. The
``--record`` run rewrote ``runs/signoff.csv`` with the same content, so
every figure of the eight configurations equals run 1's, and every figure
but the tops' ``max_delays_ns`` (5.888 since run 1) equals release 1.3's.

The reset path
--------------

Sign-off's timing table (``timing/MODE/CORNER/sta.tsv`` of each top run)
gives the path from ``apb_rst_n`` to ``apb_pready`` as the worst to the
APB outputs. Its slack against the 5 ns bound, output budget included, is
the same in both modes and in all three configurations, and equals run 1's:

=========================  ===========  ===========  ===========
configuration, both modes  SS           TT           FF
=========================  ===========  ===========  ===========
``bkh_top``                +2.510 ns    +2.584 ns    +2.626 ns
``bkh_top_b0``             +2.510 ns    +2.584 ns    +2.626 ns
``bkh_top_b1``             +2.510 ns    +2.584 ns    +2.626 ns
=========================  ===========  ===========  ===========

Own checks
----------

``make signoff`` ran the project's own checks on sign-off's extraction in
each stepping after the sign-off runs. Every one passed, with run 1's
figures:

===========================  ================  ================  ================
check                        A0                B0                B1
===========================  ================  ================  ================
scan shift, chains           20 / 16 / 106     20 / 16 / 106     20 / 16 / 106
flat timing, 4 runs          pass              pass              pass
flat setup SS                +25.4 ps          +11.3 ps          +11.2 ps
flat hold SS / FF            +24.4 / +8.8 ps   +21.2 / +8.0 ps   +21.2 / +5.9 ps
targets                      47 of 47          50 of 50          50 of 50
route overflow, last route   0 at every level  0 at every level  0 at every level
four-state run               pass              n/a (A0's RTL)    pass (B1 RTL)
===========================  ================  ================  ================

Hand-off
--------

``make handoff check-handoff`` (23:30 to 23:34, exit 0) built the views
of A0, B0 and B1 from this run, and every check passed. Each of the
eighteen hand-off SDC files (three steppings, two modes, three corners)
holds the 5 ns ``set_max_delay`` from ``apb_rst_n`` to the APB outputs,
and none has a false path to them. The least margins of any port arc
against its budget are run 1's:

========  ============  ==========================================
stepping  least margin  port and arc
========  ============  ==========================================
A0        35.0 ps       ``m_out3_tready``, input hold at FF
B0        32.5 ps       ``apb_prdata[27]``, output hold at FF
B1        32.5 ps       ``apb_prdata[27]``, output hold at FF
========  ============  ==========================================

Not run
-------

- No ``--release`` run was made, and no tag.
- No new layout picture was drawn, since the layout is unchanged.
