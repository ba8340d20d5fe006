Top routing and GDS
===================

The top is routed by the shared stages (``flow/common/global_route.tcl``, ``detail_route.tcl``,
``final.tcl``, ``gds.py``) with the top's settings: signals on M2 to M7, clocks on M4 to M7, M8 and
M9 for supply only. The tree of top-cts-03 (see the clock tree record) is the input, so the tile is
still its placed view with an ideal clock.

Global route
------------

Horizontal tracks are the scarce resource. Over a tile only the three reserved M6 bands are free,
over a bank M1 to M4 are taken, and every bus between the control region and the groups runs along
the die. M7, the vertical top layer, carries under 1% of the demand. A first global route with the
tile's adjustments (0.25 on M4, 0.2 on M6 and M7) overflowed on 651 M4 and 848 M6 edges. With 0.05
on M4 and none on M6 the overflow fell to 518 edges, and the routed database keeps 554::

  M4   1948053  268735  13.80%   5 / 0 / 158
  M6   2514528  462586  18.40%   4 / 0 / 356
  Total                          8 / 0 / 554

Of the 467 congested boxes, 322 lie west of x = 137 um, where group 0's chain input
(``group[0].u_flush_group.chain_east``), the read data of group 0's west bank and ``flush_data`` all
enter the control region, and 102 more in group 1. The stage therefore runs with
``-allow_congestion`` and leaves the overflow to the detailed router.

Repair on the global-route parasitics was left out (``ROUTE_REPAIRS`` empty): hold repair on 1,585
endpoints had not finished its first pass after ten minutes. Before that repair the slack was
-142.5 ps (TNS -2,221 ps) for setup at the slow corner and -82.5 ps for hold.

Detailed route
--------------

The first pass of the detailed router took 34 minutes and about 18 GB, and ended with 17,020 markers
(3,543 at a fifth of the die, 11,115 at nine tenths). With ``-droute_end_iter 1`` the router then
began a second pass, which could not end before the time set for this report, so the run was
stopped at that point. No detailed-routed database, final netlist, SPEF or GDS of the top exists
yet; ``build/oitc_top/10_grt.odb`` is the last database.

=============================== ============== =============== ============
stage                           setup WNS (SS) hold WNS        overflow
=============================== ============== =============== ============
clock tree (top-cts-03)         -107.4 ps      -91.4 ps
global route, before repair     -151.5 ps      -133.8 ps       554
global route, repair_design     -142.5 ps      -82.5 ps        554
detailed route, first pass                                     17,020 markers
=============================== ============== =============== ============

A second attempt (top-route-02) read the same global route with the router's passes bounded to
two, to get a routed database however dirty. The first pass again ended with 17,020 markers, and the
second stood at 14,028 markers a fifth of the way through after 8 minutes. It would have ended too
late for a sign-off run in the same session, so it was stopped and no database was kept.

Not checked
-----------

Routed timing with extracted parasitics, hold repair after routing, the GDS, every sign-off check
that needs the final layout, and the top with the routed tile's views. A whole detailed route of the
top needs about an hour more than this run had, and the overflow at the control region's entry
should be reduced before it, since most of the markers of the first pass are likely to sit there.
