Top route 3: the pixel input, flat hold and the B0 share
========================================================

Cause
-----

- The second route missed setup at SS by 8.6 ps from ``s_pix_tdata[35]``
  into the pixel skid buffer. Hold repair had strung nine buffers (260 ps
  at SS) onto the input over three stages, although the path then met hold
  at FF with 68 ps to spare. The skid flops are clocked 45 to 60 ps before
  the register that the input budget counts from, and the flow's last
  reading was +4.4 ps.
- The functional constraints gave the two APB scan chain ends a
  ``core_clk`` budget, so the crossing check needed an entry for them.
- The first flat timing with the new transition count (``checks_routed_2``)
  found hold misses between the levels: 2.9 ps in shift mode at FF from a
  top scan input into a slice's gated window flops, and 4.0 ps in
  functional mode at FF from ``m_out<s>_tready`` into the output skid
  buffers.
- With the A0 hold margin of 8 ps, the B0 ECO changed 5.5% of the top's
  cells, over its 5%.

Fix
---

- Hold repair at the top keeps 25 ps of setup in hand, and repair on
  global routes aims at 25 ps (was 10).
- The functional constraints give ``scan_out[104]`` and ``scan_out[105]``
  an ``apb_clk`` budget, and the crossing entry is gone.
- The slice's repair takes its scan inputs 15 ps early, and the top's its
  ``m_out<s>_tready`` and ``s_pix_*`` inputs 12 ps early (Timing budgets,
  Hold across the levels, in the specification).
- The top repairs hold with a 16 ps margin.

Tried and dropped, each from the clock tree on, judged on the flow's final
timing and flat timing:

====================================  =========  ===========================================
change to the top's tree              setup      result
====================================  =========  ===========================================
buffers at most 60 um apart           -93.8 ps   18 levels, 600 ps of insertion
buffers at most 110 um apart          -35.1 ps   dropped
clock wires on M6 and M7              -59.3 ps   hold cells 8.1% of the area
trunk buffers one size up             +15.6 ps   4 clock pins over 60 ps (was 9), flat
                                                 setup -2.4 ps into ``s_pix_tready``
====================================  =========  ===========================================

Results
-------

``make gds-top`` on commit ``a50eab3`` (flow's own extraction, SS and FF
loaded together):

=====================  ==========  ==========  ==========
figure                 route 2     tree        route 3
=====================  ==========  ==========  ==========
setup WNS, SS (ps)     +4.4        -28.9       +32.7
hold WNS, FF (ps)      +12.3       +13.0       +11.4
hold cells (area)      4.8%        1.5%        5.1%
overflow               430                     493
router violations      0                       0
=====================  ==========  ==========  ==========

The overflow counts tracks over the adjusted capacity at global route, and
detailed routing left no violation. The hold figure is the flow's reading
with the early inputs, and the hold WNS at FF is a removal check of the APB
reset synchronizer.

Open
----

- Nine pins of the top's clock tree read 60.1 to 68.8 ps at SS against the
  constraints' 60 ps clock limit with the flow's extraction. They are trunk
  and gated-branch buffer inputs on nets of 85 to 135 um. Sign-off's clock slew check (register clock pins at TT)
  passes. None of the four tree changes above cured it without a timing
  miss.
