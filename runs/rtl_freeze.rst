RTL freeze
==========

The RTL is frozen at commit ``a8d4d86``, the last commit that changed
``rtl/``. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. The B0 change is made
on the routed A0 databases and leaves this RTL as it is.

What stood at the freeze, each from a run on the frozen RTL:

=====================  ===============  ================  ================
figure                 ``bkh_top``      ``bkh_slice``     ``bkh_comp``
=====================  ===============  ================  ================
bench runs             10 of 10 pass    13 of 13 items    13 of 13 items
line coverage          99.6%            99.5%             100%
branch coverage        99.2%            99.4%             100%
mutants caught         28 of 30         29 of 30          25 of 30 (open)
equivalence            proved           proved            proved
=====================  ===============  ================  ================

Coverage comes from ``signoff run --only coverage`` on each level; the slice
and compositor are tested where they stand in the top's bench, and the
compositor also by its own bench. The lines left uncovered are the slice's radius clamp
(``bkh_slice_sequencer.sv`` line 174), which a 3-bit radius cannot reach at
seven window rows and which serves the five-row build, and the compositor's
clamp of a colour above its coverage, which no slice result can cause. The compositor's mutant
score is open in ``signoff/pending`` with its five survivors, none of which
changes a port value that any input reaches.

Every level was routed to GDS and given a whole sign-off run on this RTL
(``runs/route_slice_1.rst``, ``runs/route_comp_1.rst``,
``runs/route_top_1.rst``).
