Runs
====

Each row is one run of the flow on ``memc`` in ``build/flow``, at ``SAD_LANES = 8``, with its own record where it decided something. Slack is in ns at the slow corner (setup) and the worse of slow and fast (hold), from the stage's own estimate unless the row says extracted. Overflow is the global router's total. Area is the standard-cell area without fill and macros, in um2.

============================  =================  ===========  ==========  ==========  ========  =========  ==========  ============================
run                           stage reached      WNS          TNS         hold        overflow  DRC        area        record
============================  =================  ===========  ==========  ==========  ========  =========  ==========  ============================
place, 2026-12-19 23:17       placement          -0.098       n/a         n/a         n/a       n/a        n/a         :doc:`trial_synthesis`
place, 2026-12-20 00:39       global placement   n/a          n/a         n/a         n/a       n/a        n/a         :doc:`first_route`
place, 2026-12-20 00:52       placement          n/a          n/a         n/a         n/a       n/a        n/a         :doc:`first_route`
route, 2026-12-20 01:12       placement          0.340        0.000       -0.549      n/a       n/a        n/a         :doc:`first_route`
same run, after the tree      global route       -1.275       -919.5      n/a         0         n/a        1,299,137   :doc:`first_route`
same run                      detailed route     n/a          n/a         n/a         0         4,088      n/a         :doc:`first_route`
============================  =================  ===========  ==========  ==========  ========  =========  ==========  ============================

Slack at placement is with ideal clocks. The global-route row is the stage's estimate before repair, with 2,070 failing endpoints. The detailed-route row gives the router's markers after its third pass, with later passes still running when this table was written.
