APB reset bound, run 1
======================

Commit ``c88af08`` replaces the false path from ``apb_rst_n`` to
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` by a maximum delay of
one ``apb_clk`` period (5 ns, the 2.25 ns output budget included) in the
top's ``func`` and ``shift`` constraints. This record gives the sign-off of
the three top configurations at that bound, with the layouts unchanged, and
the hand-off views built from it. The figures below are from a
``make signoff`` of ``a1887de`` (``c88af08`` with changes to documents and
to ``signoff/pending`` only) in a checkout whose ``build/`` was an empty
folder.

Cause
-----

``apb_pready`` is the registered response gated by the APB reset
synchronizer's output, which the pin clears asynchronously, so the pin
reaches ``apb_pready`` on a path with no clock. The false path of release
1.3 rested on an APB master that shares ``apb_rst_n``, a condition that no
document gives chip integration; with it nothing bounded how long
``apb_pready`` stays high after the pin falls. The 888 ps bound of the
other reset paths cannot be met here, since it leaves 888 - 2,250 ps < 0
inside the block.

The other exceptions that name the reset pins were read for the same
cause: the 888 ps bound from both pins (their other paths, including the
forced ``s_pix_tready`` and ``m_out<s>_tvalid``) and the hold false path
from both pins. Neither leaves a path from a pin to an output unbounded.
The partitions' ``rst_n`` inputs carry an input delay in ``core_clk`` and
are timed as data.

Change
------

- ``constraints/bkh_top.func.sdc`` and ``constraints/bkh_top.shift.sdc``:
  ``set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_rst_n]
  -to $apb_out`` in place of the false path.
- ``constraints/bkh_top.layout.sdc``: the earlier false path, read after
  the constraints only by the top's layout stages and ECOs, so the
  top's layout rebuilds as it was. The placement weights nets by slack, and
  a trial at the new constraints alone changed global placement from its
  first timing-driven iteration. Sign-off, the hand-off views and the
  project's own checks do not read it.
- ``signoff/pending``: the ``sdc`` item's limits of the three top
  configurations (and their early rows), since the specification's
  longest ``set_max_delay`` in sign-off's limits is one core period,
  0.888 ns, and the bound is 5 ns.

Layout unchanged
----------------

A second clone at ``b9a71b5`` (release 1.3's record commit, with the false
path) ran ``make layout`` from an empty ``build/`` beside this run, and
``scripts/compare_layouts.py`` compared the two builds::

    python3 scripts/compare_layouts.py build B9A71B5_CLONE/build
    compare_layouts: 64 of 64 files equal

Every level's final DEF, netlist and SPEF and every partition view in A0,
B0 and B1 are equal byte for byte, and the eight GDS files once the time
stamps of their BGNLIB and BGNSTR records are blanked. The script fails
on a bad input: A0's slice GDS against B0's and A0's top DEF against
B0's each differ (exit 1), as do a GDS cut short and a build with files
missing. The routed layouts signed off here are therefore release 1.3's.

Commands
--------

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff check-handoff

=====================================  ===========  =========  ==========  ===================================
step                                   start (UTC)  end (UTC)  time        result
=====================================  ===========  =========  ==========  ===================================
layout of every level                  16:15        16:38      23 min      done
``bkh_slice`` sign-off                 16:38:24     17:07:04   29 min      SIGNOFF PASS
``bkh_comp`` sign-off                  16:38:24     17:08:39   30 min      SIGNOFF PASS
``bkh_slice_b0`` sign-off              16:38:24     17:07:07   29 min      SIGNOFF PASS
``bkh_comp_b0`` sign-off               17:07:13     17:34:42   27 min      SIGNOFF PASS
``bkh_comp_b1`` sign-off               17:07:19     17:35:14   28 min      SIGNOFF PASS
``bkh_top`` sign-off                   17:08:50     17:57:14   48 min      SIGNOFF OPEN, ``sdc``
``bkh_top_b0`` sign-off                17:34:54     18:17:49   43 min      SIGNOFF OPEN, ``sdc``
``bkh_top_b1`` sign-off                17:35:26     18:17:56   43 min      SIGNOFF OPEN, ``sdc``
own checks, A0, B0 and B1              18:18        19:07      49 min      pass
``make signoff`` as a whole            16:15        19:07      2 h 52 min  exit 0
=====================================  ===========  =========  ==========  ===================================

No run was started by hand or again, and at most three sign-off runs were
up at a time; the least available memory, read every 30 s from 17:37 until
the tops' runs ended, was 8 GB. During the layout stage and the first
sign-off runs, two other clones on the machine ran ``.ci/run`` (passed) and
the ``b9a71b5`` layout above.

Sign-off
--------

Each top's only open item is ``sdc``, 21 of 23 items passed::

    fail limits/func: set_max_delay: 5 (at most 0.888) [open: ...]
    fail limits/shift: set_max_delay: 5 (at most 0.888) [open: ...]
    SIGNOFF OPEN bkh_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN bkh_top_b0 (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN bkh_top_b1 (not signed off): 29 passed; open: sdc; not applicable: antenna, rebuilt, faults, record

``exceptions``, ``constrained`` and ``clocks`` pass. Every other figure
of the eight configurations equals release 1.3's (``runs/signoff.csv``,
rewritten by this run's ``--record``): the only changed figure is each
top's ``max_delays_ns``, 0.888 before and 5.888 now.

The reset path
--------------

Sign-off's timing table (``timing/MODE/CORNER/sta.tsv`` of each top run)
has one path from ``apb_rst_n`` to the APB outputs, to ``apb_pready``;
``apb_prdata`` and ``apb_pslverr`` have none. Its slack against the
5 ns bound, output budget included:

==========================  ===========  ===========  ===========
configuration, both modes   SS           TT           FF
==========================  ===========  ===========  ===========
``bkh_top``                 +2.510 ns    +2.584 ns    +2.626 ns
``bkh_top_b0``              +2.510 ns    +2.584 ns    +2.626 ns
``bkh_top_b1``              +2.510 ns    +2.584 ns    +2.626 ns
==========================  ===========  ===========  ===========

So the path takes 240 ps inside the block at SS and 124 ps at FF, and
``apb_pready`` is low at the port within 2.75 ns of the pin falling, with
2.5 ns to spare. Before ``c88af08`` the same path, in the same layout, was
not timed (false path), so it had no slack.

Own checks
----------

``make signoff`` ran the project's own checks on sign-off's extraction in
each stepping after the sign-off runs. Every one passed, with release
1.3's figures:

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

``make handoff check-handoff`` (19:08 to 19:13, exit 0) built the views
of A0, B0 and B1 from this run and every check passed. Each of the
eighteen hand-off SDC files (three steppings, two modes, three corners),
copies of sign-off's effective constraints, holds
``set_max_delay -ignore_clock_latency -from [get_ports {apb_rst_n}] -to
[list ... apb_pready ... apb_pslverr ...] 5.000000`` and no false path to
those ports. The least margin of any port arc against its budget is
release 1.3's:

========  ==================  ==========================================
stepping  least margin        port and arc
========  ==================  ==========================================
A0        35.0 ps             ``m_out3_tready``, input hold at FF
B0        32.5 ps             ``apb_prdata[27]``, output hold at FF
B1        32.5 ps             ``apb_prdata[27]``, output hold at FF
========  ==================  ==========================================

Not run
-------

- No ``--release`` run was made, and no tag: the tops are SIGNOFF OPEN.
- The slack of the reset path was read from sign-off's timing table; no
  path report of it was written, since sign-off's setup report lists only
  the worst paths.
- The layout was not made again at the new constraints; the comparison
  above shows it is release 1.3's. For the same reason no layout picture
  was drawn: ``runs/images/bkh_top_block.png`` shows this layout.
