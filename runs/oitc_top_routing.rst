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

Routing on the routed tile's views (top-grt-03, top-route-03)
-------------------------------------------------------------

The second routing pass reads the tree of top-cts-05, on the 62 um control region and the routed
tile's views (see the placement and clock tree records), with the same layer adjustments and eight
threads. The routed tile's abstract leaves a tile only its three reserved M6 bands for the top's
horizontal wires. Global route overflows on 448 edges, spread over the tiles, where each group's
chain bus crosses its tile::

  M4    971687   283243  29.15%   2 / 1 /  82
  M6   2006223   402787  20.08%   4 / 0 / 136
  M7   1867760    40218   2.15%   0 / 1 / 178
  Total                           7 / 7 / 448

Before any repair there, setup is -70.0 ps (TNS -16.7 ns) at SS and hold -52.3 ps. Every worst
setup path runs from ``flush_ready`` to the flush output register, whose clock comes 132 ps after
the reference register's (650.4 ps against 518.6 ps), while the logic and wire take 350 ps of the
port's 454 ps.

The detailed router ran all 40 of its passes in 1 h 18 min with a peak of 25 GB:

============ ======== ======== ======== ======== ======== ======== ======== ========
pass         1        2        3        4        8        17       30       40
============ ======== ======== ======== ======== ======== ======== ======== ========
markers      20,137   4,146    2,894    488      306      38       37       31
============ ======== ======== ======== ======== ======== ======== ======== ========

Of the 31 markers left, 22 are shorts and 8 metal spacing, nearly all on M6 at y = 34.7 to 37.4 um
over the tiles, where a chain bus wire (``group[N].u_flush_group.chain_east``) meets the tile's M6
supply pin (``VDD``) between two reserved bands, and one on M4 at group 0's tile. The routed
database has 676,865 um of wire and 522,772 vias.

ECO attempts
------------

The shared ECO stage reads the routed database with its own extraction, repairs setup and hold at
both corners, and routes again only the nets whose cells changed or that carry a marker
(``ECO_REROUTE_ALL = 0`` at the top). On the extraction of top-route-03 setup is -65.9 ps (TNS
-41.1 ns over 2,320 endpoints) and hold -38.2 ps (TNS -8.3 ns over 1,852 endpoints). Of the setup
endpoints, 1,752 are the scan enable pins of the FIFO's flops, timed at core speed because the
flow's constraints leave ``scan_en`` free, and 256 are the flush output register's data inputs.
The hold misses are scan inputs, the BIST fail mask and the bank macros' address, write and enable
inputs, whose banks lead their tiles by only 31 to 44 ps at FF.

=========== ===================================================================================
run         result
=========== ===================================================================================
top-eco-01  ``repair_timing`` crashed in buffer removal (signal 11 in ``Resizer::stitchTrees``)
top-eco-02  without buffer removal: ``RSZ-0074`` in rebuffering, on a net created by the tree's
            repair whose global route reaches one of its pins only
top-eco-03  sizing, threshold swaps and pin swaps only: setup -65.9 to -62.0 ps (TNS -11.7 ns, 272
            endpoints), then hold -38.2 to -13.2 ps (TNS -38 ps) with 68 buffers; its detailed
            route, which keeps every untouched wire, stood at 470,704 markers a fifth of the way
            through its first pass, and was stopped
=========== ===================================================================================

The tile's ECO routes every signal net again on its guides, which at the top would cost another
1 h 20 min of detailed route. For this first pass the final database is therefore taken straight
from the detailed route (``DB_BEFORE_FINAL``), and the ECO is open.

Final database
--------------

``flow/common/final.tcl`` wrote the final database, DEF, netlist and SPEF from top-route-03, and
``flow/common/gds.py`` the GDS with the tile's layout. The final report, at both corners on that
extraction, gives setup -65.9 ps (TNS -41.1 ns) and hold -38.2 ps, and a mean clock arrival of
582.8 ps at SS and 396.3 ps at FF. These are the flow's figures, with ``scan_en`` free; sign-off's
are in the sign-off record.

After the route a comment was changed in the pins script. make then ran the pins to scan stitch
stages again and was stopped there, and the placed, tree, global-route and routed databases were
marked as up to date by hand (``make -t``), since their inputs differ by that comment only.

Routing on the tree of every sign-off mode (top-grt-05, top-route-04)
---------------------------------------------------------------------

The third routing pass reads the tree of top-cts-09 (see the clock tree record). The build folder had
been emptied, so make built everything from nothing: the tile (tile-rebuild-01), then the top from
synthesis, on the flow of commit ``b986628`` with eight threads. Global route overflows on 708 edges,
against 448 in top-grt-03. That is 582 congested boxes, counted from ``grt_congestion.rpt``:

- horizontal boxes at a tile's height of 35 to 50 um, around the middle reserved band;
- horizontal boxes in the rows under the macros, within 10 um of the die's south edge;
- vertical boxes over groups 1, 3 and 5.

Most of the nets in them are the chain buses (``group[N].u_flush_group.chain_east``) and the
banks' read data. The flow's own setup misses on the global route are all bounds from ``test_mode``
or ``rst_n``, which sign-off holds constant. Hold at FF is -42.1 ps on one path.

The detailed router needed five passes, against the 40 of top-route-03:

============ ======== ======== ======== ======== ========
pass         1        2        3        4        5
============ ======== ======== ======== ======== ========
markers      19,602   3,516    2,443    106      0
============ ======== ======== ======== ======== ========

It took 2 h 23 min at eight threads, with a peak of 24.4 GB. The first pass took 46 minutes and the
second about 70. The routed database has 681,552 um of wire and 532,641 vias and no marker.
top-route-03 had ended with 31 markers: shorts of chain bus wires with the tiles' M6 supply pins.
Nothing in the grid or the abstract changed between the two runs. The cause of those shorts was
therefore not found; this route, on another placement of the top's cells, simply did not make them.

The final database is again taken straight from the detailed route (``DB_BEFORE_FINAL``); no ECO ran.
The flow's final report, with ``scan_en`` and ``test_mode`` free, gives a mean clock arrival of
615.1 ps at SS and 416.1 ps at FF. Its worst setup, -61.7 ps, is ``rst_n`` or ``test_mode`` to a
register, a bound that only the flow has. Its worst hold is -28.8 ps at FF. It counts 5 pins over
the 320 ps slew limit at SS, worst 343.9 ps, against 35 in top-route-03. Sign-off's figures are in
the sign-off record.

ECO on the routed top (top-eco-04)
----------------------------------

The top's ECO now runs in three sessions of its own, read by the shared ECO stage through
``LEVEL_ECO_INPUT`` and ``LEVEL_ECO_SCRIPT`` (see ``flow/oitc_top/settings.mk``); the tile's ECO and
its stamps are unchanged. The shared ECO had repaired with the flow's constraints, in which
``scan_en`` and the resets' max_delay bounds make setup misses that sign-off never times, and had kept
the untouched wires, which the detailed router could not clear (top-eco-03).

``flow/oitc_top/eco_func.tcl`` reads top-route-04 (commit ``b986628``), extracts it, and reads
sign-off's functional constraints at SS and FF. On that extraction the figures equal
top-signoff-02's: setup -21.8 ps (TNS -719 ps), hold -28.8 ps. It then repairs, with the global
router following every change:

======================================== ===================================================== =================
step                                     change                                                slack after
======================================== ===================================================== =================
clock-pin slew over 58 ps at SS          two leaf drivers BUFx12f to BUFx16f (group 0 and 2's  setup -21.8 ps
                                         tap leaves); 33 sinks still over get five BUFx6f
                                         beside them, at most eight sinks each
repair_design, 10% slew and cap margin   13 buffers on 13 nets                                 setup -21.8, hold
                                                                                               -29.4 ps
setup, 10 ps margin, sizing only         74 cells resized (34 up, 40 to a faster threshold),   setup +1.0 ps
                                         46 pin swaps; 10 ps was not reached
hold, 8 ps margin                        334 hold buffers                                      setup +2.6, hold
                                                                                               +8.0 ps
======================================== ===================================================== =================

408 cells were new or resized; with the others locked, legalizing them moved 15 cells, by at most
17.4 um. ``flow/oitc_top/eco_shift.tcl`` then reads sign-off's shift constraints on the first
session's extraction, where removal at group 4's reset synchronizer was -15.9 ps, and adds 117 hold
buffers for a 12 ps margin. The new nets count without wire there, which the margin allows for.

``flow/oitc_top/eco_route.tcl`` destroys every signal wire and routes again on the kept guides, with
twelve threads.
The route ran 32 passes in 2 h 36 min, with a peak of 26.3 GB:

============ ======== ======== ======== ======== ======== ======== ========
pass         1        2        3        4        5 and 6  7 to 31  32
============ ======== ======== ======== ======== ======== ======== ========
markers      19,314   3,605    2,429    88       13       1        0
============ ======== ======== ======== ======== ======== ======== ========

41,494 signal nets were routed again, into 681,602 um of wire and 533,680 vias, against 681,552 um
and 532,641 vias in top-route-04. The final database now comes from this ECO (``DB_BEFORE_FINAL``
is the shared default again). Its final report, with the flow's constraints, gives a worst hold of
-12.2 ps at FF and a mean clock arrival of 618.1 ps at SS and 418.9 ps at FF. Sign-off's figures
are in the sign-off record (top-signoff-03).

What the ECO got wrong
~~~~~~~~~~~~~~~~~~~~~~

Setup on ``flush_ready`` to the flush output register read +2.6 ps at the end of the functional
session, and -41.2 ps in sign-off. The path now starts with ``hold9089``, a BUFx2 of 39 ps right
after the port. That buffer is not in the functional session's database and is in the shift
session's (both databases were searched for it): the shift session repaired every hold endpoint to
its 12 ps margin, and in shift mode a hold buffer is weighed only against the 10 ns shift period.
The shift session is therefore narrowed to the paths from ``rst_n`` and ``hresetn`` (commit
``824895c``); that version has not run yet.

Two more limits of the ECO sessions were seen and are not solved:

- Nets that the repair creates have no parasitics in the session (``EST-0027``, wire-load models
  without a wire load), so new buffers are timed without their wires. Resizing keeps a net's
  extracted parasitics (checked on ``place4797`` in a scratch session). Estimating placement
  parasitics first and then reading the extraction stops ``insert_buffer`` with ``EST-0104``
  (inconsistent parasitics state), so that mix is not a way out.
- The new route of every net moves each wire; no other effect of it on slack was separated from the
  hold buffer's.

Congestion at group 0 on the signed-off tile (top-grt-07, top-grt-08, top-place-region)
---------------------------------------------------------------------------------------

top-grt-07 (the tree of top-cts-14) ends its global route with 1,576 units of overflow. Counted by
place from the congestion report, 889 horizontal and 266 vertical units of it lie between x = 100
and 150 um, in the strips of rows above and below group 0's west bank and tile. Those strips hold
1,187 cells of the control logic in the placed database, about 350 of them from the output FIFO
(``u_flush.u_fifo``), pulled east by group 0's chain registers (``chain_data_out``) that write the
FIFO; the leaf clock nets of the FIFO's slot gates reach into the strips from the control region.
The control region west of x = 70.5 um holds 12,041 cells and 2,565 um2 of cell area, 1,553 um2 of
it the FIFO. Two fixes were tried at global route and placement, each judged before any detailed
route.

top-grt-08: the global route of top-grt-07's tree with 50 congestion iterations instead of three
(run outside the flow with the top's other settings, once with M7's adjustment at 0.1 and once at
0.0). Both reach 0 overflow at the 20th iteration, with 838,941 um of wire against about 800,000 um,
but they do it by detouring nets through the congested strips, among them the FIFO's gated slot
clocks. On global-route parasitics, the slot clock ``clkbuf_1_1__f_u_flush.u_fifo.slot[0].entry_clk``
grew to 79.8 fF and its leaf to 149.5 ps at FF, so the paths from group 0's chain registers into the
FIFO slots miss hold by 122.9 ps at FF and setup by 115 ps at SS. Not kept.

top-place-region: the cells of ``u_flush`` (4,690 of them) bound to an inclusive floorplan region
from the core's west edge to the channel before group 0 (1.08 to 71.16 um), in a scratch folder. The
scan stage replaced each flop by a new instance and dropped the binding (18 cells left in the
region), so the scan twin was made to keep its cell's group. The global placer then placed the
region on its own::

  [INFO GPL-0032] ---- Initialize Region: control
  [INFO GPL-0007] Movable instances:                4690
  [INFO GPL-1016] Region 'control' placement finished at iteration 344

With its timing-driven passes the top-level region diverged after the second pass, at which the
resizer had created 6,317 and deleted 3,492 cells: its overflow rose from 0.23 to 0.84 and the
wire length from 0.93 to 19 million um. Without the timing-driven passes it converged, to 978,650
um against 514,780 um in top-grt-07, and the worst setup slack read -144 ns: the placer treats the
region as closed to every other cell, so only 207 of the 6,451 other control cells stayed west of
71.2 um and the rest were spread over the groups. An inclusive region in this placer is a fence.
Binding the whole control logic would need its unnamed synthesized cells sorted by connectivity.
The change was not committed and the flow is as it built top-grt-07.

top-place-block: hard placement blockages over the rows above and below group 0's west bank and tile
(x = 71.16 to 166.44 um, outside the macros' halos), in a scratch folder at three threads. The
detailed placer could not legalize seven input buffers of group 0's fragment ports, whose pins stand
on the die's north edge over the tile (``frag0_depth[22]`` at x = 134.5 um), nor one inverter in the
south strip::

  [INFO DPL-0034] Detailed placement failed on the following 8 instances:
  [ERROR DPL-0036] Detailed placement failed.

The strips over each tile hold its fragment ports' buffers, so a blockage there needs windows at
those pins; not pursued further in this session.

top-route-05: detailed route of top-grt-07 as it is, with its 1,576 units of overflow, since
top-route-04 had cleared 708 units from top-grt-05 in five passes. It did not converge, and was
stopped after seven passes and 2 h 9 min at twelve threads, with no database written:

============ ======== ======== ======== ======== ======== ======== ========
pass         1        2        3        4        5        6        7
============ ======== ======== ======== ======== ======== ======== ========
markers      23,782   5,877    4,768    1,681    1,250    1,009    978
============ ======== ======== ======== ======== ======== ======== ========

From the fifth pass on, each pass took 8 to 11 minutes while using only two to three of the twelve
threads (cpu time 24 min 36 s for 10 min 51 s elapsed in the fifth), so the markers left were
crowded into a few of the router's work regions, as the congestion at group 0 would put them. In
top-route-04 the fifth pass had reached 0.

Placement probes on the cause (top-place-pinA, top-place-ctl80)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flush data's 256 pins ended at x = 71.6 um, at group 0's west bank, and the FIFO's slot
registers that spilled stood in the rows under that bank from x = 71 to 80 um and under the tile to
x = 124 um. Two changes were each placed in a scratch folder from the floorplan, and each placed
database was given the top's global route settings (three congestion iterations, with congestion
allowed, outside the flow) to compare against top-grt-07's own placed database:

================== ============================= ========== ================== =============================
probe              change                        flush pins cells in group 0's global route overflow
                                                 end at     west strips (FIFO) (M2 / M4 / M6 / M7)
================== ============================= ========== ================== =============================
top-grt-07's place none                          71.6 um    1,428 (406)        1,683 (575 / 575 / 222 / 253)
top-place-pinA     flush pins end 20 um short    51.6 um    1,395 (390)        1,785 (718 / 367 / 196 / 453)
top-place-pinB     as pinA, control region 80 um 69.6 um    889 (104)          649 (303 / 104 / 114 / 91)
================== ============================= ========== ================== =============================

Moving the pins alone changed nothing: the FIFO is not pulled east by its output register. The
wider control region took most of the spill out, with the die at 1203.390 x 96.120 um (115,671 um2,
inside the outline goal of 116,000 um2).

Control region at 80 um (top-cts-15, top-cts-16, top-grt-09, top-grt-10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

top-place-pinB was taken through the tree and global route in its scratch folder (top-cts-15,
top-grt-09), and the 80 um control region alone, with the flush port ending at the bank as before,
from the floorplan (top-place-ctl80, top-cts-16, top-grt-10); both at seven threads beside each other,
so neither repeats the flow's twelve-thread run exactly. Timing is that of sign-off's func
constraints on the global-route database with placement parasitics, SS for setup and FF for hold (a
session each), as for top-grt-06 and top-grt-07. The overflow at x < 150 um is counted from the
congestion report.

========== ======= ========== ======= ======== =========== =========== =========== ==========
run        control flush pins hold    overflow overflow at flush_ready flush_valid worst hold
           region  end at     buffers          x < 150 um  setup, SS   setup, SS   at FF
========== ======= ========== ======= ======== =========== =========== =========== ==========
top-grt-07 62 um   71.6 um    1,625   1,576    1,155       -4.8 ps     +13.6 ps    -0.7 ps
top-grt-09 80 um   69.6 um    2,194   1,288    43          +9.2 ps     -5.2 ps     -2.3 ps
top-grt-10 80 um   89.6 um    1,985   1,257    47          +45.2 ps    -33.0 ps    -8.1 ps
========== ======= ========== ======= ======== =========== =========== =========== ==========

Most of the overflow left is one or two tracks over along the chain buses in every group (the
largest overflow on any edge is 2), as in top-grt-06, and none is crowded at group 0. Hold buffers
rose from 1,625 to 2,194 and 1,985, which was not looked into in this session.

The flush port trades its input against its output. ``flush_ready``'s budget counts from the
register nearest the mean clock arrival, and ``flush_valid``'s output path starts at
``u_flush.output_valid``, one of the late registers; its logic after the register is the same
within 24 ps in the three runs, and what moves the slack is the two clock arrivals:

========== ==================== ==================== ================
run        output_valid's clock reference register's flush_valid path
           (late derate)        clock (early derate)
========== ==================== ==================== ================
top-grt-07 689.0 ps             668.1 ps             392.5 ps
top-grt-09 672.7 ps             633.2 ps             392.7 ps
top-grt-10 693.0 ps             601.6 ps             368.6 ps
========== ==================== ==================== ================

A reference register that stands early takes time from the output and gives it to the input, and
the sum of the two slacks stays between 4.0 and 12.2 ps. The 20 ps that the closure asks for on
``flush_ready`` cannot be had this way without losing it on ``flush_valid``; the pin margin's part
in these figures was not separated from the tree's.

The flow's run (top-cts-17, top-grt-11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's settings now hold the 80 um control region and the flush port's 20 um margin
(``FLOORPLAN_CONTROL_UM``, ``PINS_CONTROL_MARGIN_UM``), and the flow rebuilt the top from its
floorplan at its pinned twelve threads, on the signed-off tile's views. It gave top-grt-09's figures
to the tenth of a picosecond: 2,194 hold buffers, a mean clock arrival of 595.3 ps at SS and 393.5 ps
at FF, global route overflow 1,288 (603 on M2, 211 on M4, 9 on M6, 435 on M7, largest on any edge
2; 43 at x < 150 um against 1,155 in top-grt-07), 793,958 um of wire, and in sign-off's func
constraints with placement parasitics ``flush_valid`` -5.2 ps at SS, ``flush_ready`` +9.2 ps at
SS and hold -2.3 ps at FF (``flush_data[247]``). The supply pins for sign-off's IR check
(``signoff/oitc_top_bumps.toml``) were written again from this grid, 432 points a rail on the wider
die.

The west end of the placement before and after, drawn by ``scripts/layout_image.py`` from the
global-route databases with the tile's final layout inside each tile outline:
``doc/images/oitc_top_west_grt07.png`` (top-grt-07) and ``doc/images/oitc_top_west_grt11.png``
(top-grt-11). In both the control logic crowds towards the south edge, where the flush port and
the clock trunk are, and leaves the north third of the region nearly empty.

That session did not run the detailed route of top-grt-11, the ECO, its incremental route or the
top's sign-off, and did not measure the hold margin at the tiles' inputs on the views (+12.2 ps in
top-grt-07) again.

Detailed route of top-grt-11 (top-route-06)
-------------------------------------------

``make ... build/oitc_top/11_route.odb`` at the level's twelve threads, on the flow of commit
``0935b6f``, started with the 1,288 units of global-route overflow of top-grt-11, against the rule
of starting with none, on the evidence of top-route-04. A first start (top-route-06a) was killed
by the kernel's out-of-memory handler after two passes, at 26.7 GB, because a scratch route of the
tile ran beside it and grew to 22 GB; the second start ran alone but for probes under a memory limit.
It converged, unlike top-route-05:

============ ======== ======== ======== ======== ======== ======== ======== ========= =========
pass         1        2        3        4        5        6        12       13 to 39  40
============ ======== ======== ======== ======== ======== ======== ======== ========= =========
markers      22,071   4,441    3,245    732      514      355      83       22 to 73  19
============ ======== ======== ======== ======== ======== ======== ======== ========= =========

2 h 33 min, a peak of 26.8 GB, 709,634 um of wire and 543,638 vias. The 19 markers left (15 shorts,
4 spacing) all lie on five nets of the flush chain buses (``chain_east``) of groups 1, 2, 3, 4 and 6:
spacing to the tile's obstruction at its east edge on M2 and M4, and shorts on M6 to the VDD and VSS
straps, to the tile's obstruction and to a bank's read data between y = 37.2 and 40.4 um, where the
bus turns into the tile's second reserved band. The router kept moving the same few wires from pass
13 on.

The west end of the routed top, drawn by ``scripts/layout_image.py`` from top-route-06's database
with the tile's final layout: ``doc/images/oitc_top_west_route06.png`` (control region and groups 0
and 1; the top's cells in green, its M6 wires in blue and M7 in magenta).

ECO on top-route-06 (top-eco-05)
--------------------------------

The ECO ran with its shift session narrowed to the resets (commit ``824895c``) and its route
limited to the nets that the repair changed, for the first time at the top.

The functional session read top-route-06's extraction at SS and FF in sign-off's functional
constraints. Before repair: setup -71.3 ps (a scan input of a chain register, which repair_design's
slew repair cleared), hold -70.4 ps on 5,002 endpoints (TNS -183.0 ns), nearly all in the output
FIFO's slots. It then sized one clock leaf driver up and put two sink buffers beside 14 clock pins
over 58 ps, inserted 8 slew buffers, resized 36 cells (14 up, 22 to a faster threshold) with one pin
swap, which took setup to -9.6 ps, and then repaired hold to +8.0 ps with 2,072 hold buffers (the
hold buffers in the database went from 2,198 to 4,270; the resizer's summary line says 681
insertions), leaving setup at -9.6 ps (TNS -339.5 ps): ``group[7].u_tile/frag_valid`` and the
flush output register's data inputs. The shift session, reading sign-off's shift constraints on
the functional session's database, found removal and hold at -5.9 ps on four endpoints, left
``flush_ready``'s nets alone, and added two hold buffers (+13.9 ps). That is item 4 of the closure
work run once.

In shift mode sign-off holds ``scan_en`` and ``test_mode`` at 1 and ``mbist_en`` at 0, so every
scan flop loads its scan input. The endpoints that carry data there are the scan inputs (each
chain's shift path, timed at the shift clock's period) and the resets' removal at the synchronizers'
flops through the test bypass. The
functional constraints time neither the bypass nor removal, so the shift session repairs those.
Sign-off also times the flops' functional data inputs in shift mode, although no flop loads them
there. On top-eco-05's functional database 20 such endpoints stood at -1.7 to -5.9 ps of hold at FF
in shift mode (the flush FIFO's count and read pointer, ``flush_data`` and ``flush_pixel``; in the
functional session they met +8.0 ps). A probe of ``flush_ready`` to ``flush_data[9]`` on that
database at FF shows why: the port's budget counts from the register nearest the mean clock arrival,
and that register is not the same in the two modes. In the functional mode it is clocked at 426.9
ps; in shift mode the mean moves (probably because the test enable holds every clock gate open; not checked) and the reference is
``group[5].u_flush_group.op_group_out[2]`` at 409.3 ps, so the port's earliest data comes 17.6 ps
sooner against the same capture clock (525.5 ps): +12.9 ps in the functional mode, -4.7 ps in shift
mode. The
session leaves them, since in top-eco-04 a shift-mode buffer on these registers' cone cost the
functional setup from ``flush_ready``; sign-off's shift mode would report them. They must be
answered before sign-off, by the shift mode's constraints or by the functional session's margin;
neither has been changed yet.

Why hold failed after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold path, from group 0's chain output register to FIFO slot 9, had +10.4 ps on
top-grt-11's database with placement parasitics and -70.4 ps on the routed extraction, both at FF
(probes on ``10_grt.odb`` and ``11_route.odb``). The launch clock moved 11 ps; the capture clock
moved 91 ps, all of it in the control region's tap:

================================= ================ ================
stage of the capture clock (FF)   placement RC     routed, extracted
================================= ================ ================
port to the trunk root's output   44.5 ps          49.1 ps
four tap repeaters to the control 205.2 ps         257.1 ps
control feed                      62.5 ps          76.5 ps
FIFO slot gate (ICGx1)            48.2 ps          66.3 ps
slot tree to the register         67.0 ps          69.2 ps
arrival at the slot register      427.4 ps         518.2 ps
================================= ================ ================

The tap's four repeater nets, each about 120 um long, were routed on M4 (the first two), M6 (the
third) and across M4, M5 and M6 (the fourth), with no non-default rule, while the tree was built and
tuned on the M5 wire estimate (``set_wire_rc -clock -layer M5``). The tap is the longest run of the
trunk (the control region is at the die's west end, the root at its centre), so it is where the
estimate's error adds up; the control region's gated registers (the FIFO slots) then sit behind a
slower gate as well. Hold repair paid for it in buffers. The same error moved the flush port's
reference: on the functional session's database with the route's extraction, the late flush
registers are clocked 51 ps before the reference register at SS (669 against 720.5 ps), and a probe
gave ``flush_ready`` to ``flush_data[153]`` -31.1 ps (the session's own figure was -9.6 ps; the
difference was not resolved), with one of the new hold buffers (``hold11066``) on the enable's
tree below the port's own net.

The fix, for the next tree: route the trunk's nets with a wide, widely spaced rule, so that their
coupling and resistance fall on every branch alike, and tune the tree's branches on parasitics
closer to the routed ones than the placement estimate. The first is in the flow from the commit
that records this (below, top-cts-18); the second is not.

The ECO's route (item 8)
~~~~~~~~~~~~~~~~~~~~~~~~

The route session now routes again, on their guides, the nets that the repair changed (3,618 of
45,411), the nets whose guides come within ``ECO_ROUTE_HALO_UM`` (0.5 um) of a new, resized or moved
cell (11,198), and the nets around the route's own markers (``ECO_ROUTE_DRC``); every other net
(30,569) keeps its wires and loses its guide, so that the router leaves it alone. The halo was added
after a probe on the tile's routed database (tile-ecoroute-probe-01; runs table) that routed only
the changed nets: 326, 78 and then 70 markers stayed through the passes, and its stubborn-tile
passes grew to 22 GB. The reasoning was that the router cannot move a kept wire that a new pin or
outline meets. The second probe, with the halo, stopped at 61 markers just the same
(tile-ecoroute-probe-02). Both had legalized their edits without the flow's placement padding, so a
third probe legalized with it.

At the top it failed. Track assignment took 165,857 new wires, against about 700,000 in a full
route, but the first pass counted 224,209 markers at 20% and 575,735 at 50% after 20 minutes, where
the full route's first pass ended at 22,071; it was stopped. The cause was not found. One probe
bears on it: in top-route-06's database, 185 of 3,000 sampled nets have wire outside the area of
their own guides (411 of 31,870 segments), and 155 of 3,000 in the tile's, so a kept net whose wire
strays from its guide can escape the halo; that alone does not explain markers ten times those of a
full route. The top's ECO therefore routes every signal net again (``ECO_ROUTE_ALL = 1``), as in
top-eco-04, until the incremental route is shown to work there; item 8 of the closure work stays
open. The third tile probe (tile-ecoroute-probe-03), whose edit was legalized as the top's ECO does
(unchanged cells locked, the flow's padding), with the 0.5 um halo, gave 4,903, 461, 242, 85, 62
and 62 markers, again M1 and M2 spacing (24 and 36), so the padding was not their cause. Spacing on
M1, where nothing is routed, points at the cells' own shapes beside the changed cells rather than at
wires; that was not checked further.

No final database, GDS or sign-off of top-eco-05 exists.

The guides were the cause (tile-ecoroute-probe-04)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router's source was read on how it treats a database that is already routed. It reads
each net's wires as its initial routing; when any net has some, its first three passes rip up and
route only the nets that have none, and from the fourth pass it repairs markers as usual, which means
ripping up the nets near a marker, kept ones included, and routing them again on their guides. A kept
net without a guide cannot be routed again, so a marker that needs one of them to move stays. That is
what the three tile probes showed: 61 to 70 markers that no pass removed. The global router's
incremental session in the repair had also already taken the wires off every changed net (none of the
122 changed nets of probe-03's edit had a wire left), so the ECO route needs to destroy nothing more.

The fourth probe routed probe-03's edit with every guide kept and no other change: 211, 77, 71, 3, 3
and 0 markers in six passes, in 52 minutes at three threads. It spent 286 CPU minutes, against 655
for the tile's full route: the first passes still visit every part of the die, so a pass of the
incremental route costs about three quarters of a full pass, and the saving comes from the few
passes that follow. ``flow/oitc_top/eco_route.tcl`` now keeps every guide, routes again only the
changed nets (``ECO_ROUTE_ALL = 0``), and fails if a changed net has no guide; the halo and the
route's markers are no longer read. Its first run at the top is the ECO of the next route.

A wide rule on the trunk (top-cts-18, top-grt-12)
-------------------------------------------------

``flow/oitc_top/cts.tcl`` now puts the trunk's 31 nets (root, repeaters, branch points, taps and
feeds) on a rule of twice the default width and spacing (``CTS_TRUNK_NDR_SCALE = 2``), before the
tree is tuned. The flow ran from the placed database through the global route at its twelve
threads in a scratch folder, and its databases and stamps were then taken into the build folder as
the flow's own state, so that the next session starts with the route. The wire estimate does see the
rule: the mean clock arrival fell from 595.3 to 517.3 ps at SS and from 393.5 to 317.4 ps at FF, and
the tree was tuned on those figures.

=========== ============ ============== ============== ============= ========= ==================
run         overflow     setup SS       flush_ready    flush_valid   hold FF   hold buffers
                         (func)         (SS)           (SS)          (func)    (tree)
=========== ============ ============== ============== ============= ========= ==================
top-grt-11  1,288 (2)    -5.2 ps        +9.2 ps        -5.2 ps       -2.3 ps   2,194
top-grt-12  726 (6)      -11.0 ps       -5.1 ps        +13.4 ps      +7.0 ps   2,208
=========== ============ ============== ============== ============= ========= ==================

Placement parasitics, sign-off's functional constraints (probes ``flush_ports.tcl``,
``top_grt_timing.tcl``, ``top_grt_hold.tcl``, outside the repository); overflow with the largest on
one edge in brackets. The worst setup path of top-grt-12 is a scan input in group 1's chain
(``chain_data_in[11]``), which repair_design cleared in top-eco-05 at -71.3 ps. ``flush_ready`` and
``flush_valid`` again trade their slack against each other (sum +8.3 ps, against +4.0 in top-grt-11).
Whether the rule brings the routed trunk's delay to the estimate is known only after routing; the
route of top-grt-12 is the next long run.

Detailed route of top-grt-12 (top-route-07)
-------------------------------------------

The route of top-grt-12 ran at twelve threads with nothing else heavy beside it (a tile probe at
three threads for its first hour). It was stopped after thirteen passes and 3 h 14 min, since one
kind of marker had stopped falling:

============= ======== ======= ======= ======= ======= ======= ======= ======= =======
pass          1        2       3       4       5       7       9       11      13
============= ======== ======= ======= ======= ======= ======= ======= ======= =======
markers       26,263   5,290   4,185   1,180   731     533     459     282     209
Rect Only     1,444    542     572     288     219     174     180     168     159
============= ======== ======= ======= ======= ======= ======= ======= ======= =======

At the last pass 129 of the Rect Only markers were on M5 and 18 on M4. The technology LEF gives
every routing layer from M2 to M7 the ``LEF58_RECTONLY`` property, so each layer's shapes must be
rectangles. A trunk wire at twice the default width meets the default vias, whose metal is as wide
as a default wire, and the union of the two is not a rectangle where the via's enclosure passes the
wire's end. top-route-06, whose trunk had the default width and whose clock roots carried the tree
builder's own rules (twice the spacing, the default width), had no such marker. A scratch route of
the rule's nets alone, started to confirm this on the layout, was stopped with the route before its
first pass ended and gave no figure.

``flow/oitc_top/cts.tcl`` therefore now spaces the trunk at twice the default and keeps the default
width (commit ``6146098``). The coupling that made the control tap slow after routing (T13) is what
the spacing cuts; the resistance stays, and the wire estimate that the tree is tuned on no longer
sees the rule, so the tree's latency should return near top-cts-17's. Whether the routed trunk then comes
within a few ps of the estimate is known only after the next route.

The route of top-grt-13 (top-route-08, trunk spaced only) had no Rect Only marker in any of its first
fourteen passes: 23,761, 4,260, 3,207, 637, 403, 220, 154, 119, 112, 108, 92, 48, 34 and 34 markers
(top-route-06, with the default trunk rule, had 22,071, 4,441, 3,245, 732, 514 and 355 in its first six).
At the fourteenth pass 16 of the 34 were shorts on M6 and the rest spacing and shorts on M2 to M4.
From pass 15 to pass 40 it stood between 4 and 16, and it ended with 4 after 2 h 47 min (peak 26.6
GB; 713,576 um of wire, 543,398 vias): two shorts of ``group[2].u_flush_group.chain_east[209]`` with
VDD on M6, and two spacing markers on M2 and M4 between a ``chain_east`` net and a tile's outline in
groups 5 and 6, again chain bus nets at the tiles' edges as in top-route-06 (19 left there). Its
database is ``build/oitc_top/11_route.odb``; no ECO has run on it yet.

Clock gates held open in the shift sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff help closing`` warns that a clock gate whose ``ENA`` or ``SE`` is held at 1 passes no
rising edge in OpenSTA, so the flow leaves the registers behind it untimed, while sign-off times them.
The kit's ``ICGx*`` cells give their falling arc from ``CLK`` to ``GCLK`` the condition
``(ENA) + (!ENA * SE)`` (ten cells in each sequential library). In shift mode ``test_mode`` holds every
gate's ``SE`` at 1, the condition holds, and OpenSTA then disables the gate's unconditioned rising
arc. The top has 26 such gates, on the flush FIFO's slots and the groups' chain registers, so the
tree's and the ECO's shift sessions had every one of those registers without a clock: their removal
and hold went unchecked there, and they were left out of the mean arrival that the port budgets
count from. That is the likeliest cause of the shift mode's 17.6 ps earlier reference register for
``flush_ready`` in top-eco-05 (above): the FIFO slots' clock comes late, and without them the mean
falls.

A probe on top-grt-13's database (placement parasitics, sign-off's shift constraints) measured it.
With the kit's Liberty, OpenSTA clocks 1,099 registers on ``core_clk`` in shift mode, and the mean
arrival is 605.3 ps at SS and 396.9 ps at FF. With the corrected copies it clocks 7,755, and the mean
is 597.8 and 394.8 ps, the same as the functional mode's on that database (a second probe, with the
functional constraints). The worst shift-mode hold at FF on the flush registers' data inputs there is
+11.0 ps (``flush_data[247]``), and the tree's own shift report (its ten worst endpoints at FF) now
lists six FIFO slot inputs, where top-cts-18's listed none.

The ECO's repair sessions of the current flow were then run in a scratch folder on top-route-06's
routed database, whose tree is the same as top-cts-19's (eco-shift-probe-01; no route). The
functional session gave top-eco-05's figures (setup -9.6 ps at SS, hold +8.0 ps at FF, 2,111 new or
resized cells); with the tiles' clock pins at 43 ps of setup uncertainty its setup stood at -25.6 ps,
which sizing did not improve. In the shift session with the corrected Liberty, before any repair, the
twenty worst endpoints on ``core_clk`` at FF are scan inputs, and no flop data input is among them:
the flush registers' data inputs that top-eco-05 left at -1.7 to -5.9 ps no longer fail. The worst is
-1.4 ps at the scan input of a BIST address register (``group[0].bank[0].u_bank_mux.mbist_addr[5]``),
after the functional session had repaired hold to 8 ps in the functional mode (why the two modes
differ there was not traced), and the session narrowed to the resets (top-eco-05) would have left it. The session now repairs the scan
inputs, the scan outputs and the resets' removal, and leaves hold at the flops' data inputs, the
clock gates' enables, the banks' inputs and the tiles' functional inputs, and from the functional
input ports, to the functional session (``flow/oitc_top/eco_shift.tcl``). At its old margin of 12 ps
that took 420 hold buffers, lifting scan paths that the functional session had left at 8 ps; at the
functional session's 8 ps it took 6, and the worst shift-mode hold is +8.0 ps on the session's
estimate.

After both repair sessions, the database that the ECO route would read (scratch, with the shift
session at 8 ps) has 3,635 changed nets, every one without wires and with a guide, and every other
signal net (41,780) keeps its wires and guide, so the new ECO route there would route exactly the
changed nets. It was not run, since the route of top-grt-13 held the memory.

The setup margin at the tiles' inputs was read on the same scratch database after the functional
session (a probe with the extraction of top-route-06, sign-off's functional constraints). Without the
margin, two tiles' ``frag_valid`` miss setup at SS (group 7 at -9.6 ps, group 0 at -3.8 ps); with 43
ps at the tiles' clock pins four do (-25.6, -19.8, -13.3 and -9.9 ps), and every other tile input has
more than 60 ps. Each of these paths runs from the port through the input buffer and three hold
buffers of the tree's repair, 56 ps at SS, into the tile, whose clock pin is reached 338 ps before the
port budget's reference register (382.5 against 720.0 ps at SS on that database). Sizing alone, the ECO's only setup
move, did not recover them; whether they stand on top-route-08 is open.
The tile's views show why ``frag_valid`` alone: its setup constraint is +65.6 ps at SS where the
other fragment pins have -51 to -68 ps, and its hold constraint is 99.1 ps at FF where theirs
are 84 to 96 ps (the first values of each table in ``oitc_tile_slow.lib`` and ``oitc_tile_fast.lib``).
A probe on the signed-off tile's final database (its own constraints and extraction) traced both
ends. The longest path at SS runs from the pin through six cells to the skid registers' data inputs
(``u_frag_in.skid_rgba[20]``): the valid bit gates the load enable of every skid register, through an
AND2, an AND3, one BUFx6f for the fanout, the enable mux and a 37.4 ps hold buffer, 306 ps from the
pin. The shortest at FF runs through five cells to ``u_frag_in.ready_q``, 54 ps from the pin. So the
top must delay the valid bit for hold and hurry it for setup at once; the three hold buffers at the
top are the price of the first.
A fix belongs in the tile (the valid bit's first register at the pin) or in the top's tree (the
tiles' clock pins later against the reference register); neither is made.

Both shift sessions now read run-time copies of the sequential libraries without that one
condition (``$(B)/kit_open_gate``, made by a rule in ``flow/oitc_top/stages.mk`` that fails unless it
found and removed the condition; on a library without clock gates it stopped with "0 gate
conditions"). The project's flat timing script already mended its copies the same way. The functional
sessions are unaffected: there ``SE`` is held at 0 and ``ENA`` is free, so the condition is not
decided.
