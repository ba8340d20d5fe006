Top floorplan and placement at the slow corner
==============================================

The top was taken through the flow to a legal placement at full size: sixteen fakeram7_256x256 banks,
eight ``oitc_tile`` blocks read as the tile flow's placed abstract and slow-corner Liberty (ideal
clock; 51.84 um by 84 um up to top-place-02, 53.568 um by 84 um in top-place-03), scan flops in the top's five chains, SS Liberty, 5% derates on cells and nets,
10% on the banks, and ideal clocks. Timing was read in the sign-off modes func, shift and mbist with
``make top-timing``. The target was a worst slack no worse than -45 ps. The first placements used a
development abstract of an assumed 60 um tile, kept in the build folder, until the tile's own views
existed.

Floorplan
---------

In top-place-03 the die is 1137.780 um by 96.120 um. Its height is 348 rows of 0.27 um between two margins of
1.08 um. Its width is the margin, the control region, eight group pitches less one channel, and the
margin again, rounded up to a site. A group pitch is one channel (8.6 um), two banks (33.25 um each),
two bank columns (4.0 um each) and the tile (53.568 um), 136.668 um, rounded to 136.704 um so that every
macro x is a multiple of 48 nm. Channels between groups are 8.654 um and bank columns 3.984 to
3.998 um after that rounding. Banks and tiles stand at y = 6.144 um, a multiple of both the M4 and
the M6 pitch, so all 522 signal pins of each bank meet the facing tile pin on one M4 track, which the
floorplan script verifies for all sixteen banks.

The plan's control region of 25 um did not hold the control units. The first synthesis gives
30,397 cells, of which the output FIFO alone has 4,608 flops. Attributing each gate to the flops it
connects to put 2,482 um2 with scan flops in the control units and 303 um2 in each group. At 60% of
94 um of rows, less the open south strip under group 0, that needs 42 um. With 25 um the placer spread
the FIFO along the strips of groups 0 to 3 and left 945 um2 in the region itself.

Placement blockages
-------------------

============================== ======================================================================
blockages in the strips         result
============================== ======================================================================
soft                            ``GPL-0305`` (diverged) in two of three runs, HPWL jumping thirtyfold
partial, 30%                    global placement converged, then ``DPL-0036``: 202 cells not legal
none                            legal placement
============================== ======================================================================

The 202 cells were the collection-chain flops and their OA222 merges of groups 1 and 3, which the
placer puts between a group's two bank columns, under the tile. The strips are therefore left open.

Reset synchronizers
-------------------

In the first legal placement (top-place-02) every failing path starts at
``group[0].u_reset.stage2``. Synthesis had merged the core reset synchronizer and the eight group
synchronizers, which are equal logic, into one pair of flops that drives all eight tiles' ``rst_n``.
The tile's ``rst_n`` reaches ``frag_ready`` through one gate (212 ps in its view), so the far tiles
missed the fragment port budget::

  group[0].u_reset.stage2$_DFF_PN0_/QN  ... 8 buffers ... group[0].u_tile/frag_ready  681.9
  frag0_ready (out)  707.1   required 472.0   slack -235.1

A ``(* keep *)`` on the ``always_ff`` of ``oitc_reset_sync`` kept all ten synchronizers apart, in a copy
of the RTL in the build folder. Placed freely, the timing-driven placer then pulled them and their
test-mode bypass gates towards the reset and test-mode pins at the centre of the south edge. The
floorplan now places each group's synchronizer flops and the gates up to its tile, found from the
reset port by connectivity, in the row under the tile's ``rst_n`` pin and holds them firm.

=========================================== ============ =========== ============ ================
run (func mode)                             setup WNS    setup TNS   hold WNS     worst endpoint
=========================================== ============ =========== ============ ================
top-place-02, one merged synchronizer       -235.1 ps    -1149.4 ps  +20.2 ps     frag0_ready
kept apart, placed freely                   -392.4 ps    -1236.7 ps  +12.9 ps     frag0_ready
kept apart, flops placed by the tile        -246.0 ps    -347.7 ps   +16.9 ps     frag7_ready
kept apart, flops and gates by the tile     +24.5 ps     0.0 ps      +16.3 ps     u_flush.u_fifo.count[3]
top-place-03, committed RTL, tile 53.568 um +23.5 ps     0.0 ps      +17.2 ps     u_flush.u_fifo.count[3]
=========================================== ============ =========== ============ ================

The committed RTL now keeps the synchronizers apart with that attribute. In top-place-03 the shift
mode has +3258.5 ps of setup and +6.2 ps of hold slack, and the mbist mode equals func. The figures
below are of the run before it, on the same floorplan with the narrower tile. The nearest func paths are the FIFO's count and credit logic from ``flush_ready``
(+24.5 to +39.8 ps). Bank write data through the owner mux has +82.4 ps of setup and +89.6 ps of
hold against the bank's derated 55 ps and the 8 ps uncertainty, and the bank read data's worst path,
into a BIST comparator, +105.2 ps; all three will move once the banks are clocked ahead of the tiles.
The placed top has 32,769 cells, 5,598 um2 of cell area and no SLVT cell (top-place-03: 32,891
cells, 5,608 um2), and ``check_flow.tcl`` passes on both. The floorplan stops when a tile has no reset
synchronizer of its own.

Power grid
----------

=========== ================= ======================= ==========================================
layer       width             pitch of each net       reaches
=========== ================= ======================= ==========================================
M1, M2      0.018 um          0.54 um (rails)         the top's cells
M5          0.12 um           2.16 um                 rails, every bank column, the banks' M4 pins
M6          0.288 um, pairs   5.4 um, between bands   M5 and M7, outside the tiles
M7          0.544 um          10.8 um                 the tiles' M6 pins and the top's M6
M8          1.6 um            6.4 um                  M7 and M9
M9          1.6 um            6.25 um                 the bumps
=========== ================= ======================= ==========================================

VDD and VSS straps alternate at half the pitch. Vias between M6 and M7 use a cut pitch of 0.078 um,
between M8 and M9 0.114 um. No strap lies in the three reserved M6 bands, which run the whole die at
the tiles' heights (20.08 to 29.42 um, 43.44 to 52.78 um, 66.80 to 76.14 um), and none on M1 to M5
over a tile. The bump array has 23 columns by 2 rows at a 50 um pitch, VDD and VSS alternating. M9
has eight straps to a bump pitch, offset from the array so that exactly two straps of the pad's net
lie under every 16 um pad. With the first pitch of 8 um, one or two straps fell under a pad depending
on the die's width (360 source points for each net in top-place-03 instead of 414). The M9 straps
under each pad are pins of its net, and sign-off's sources are points 2 um apart along them (414 for
each net).

An estimate with OpenROAD's analyzer on top-place-03, at SS and 0.63 V, with each bank at 4 mW, each
tile at an assumed 10 mW and the top's cells at an activity of 0.2 (166 mW in all), gave a worst drop
of 10.2 mV on VDD and 8.55 mV on VSS (1.61% and 1.36%), against the top's share of 1.8%. The worst VDD
node is at the output FIFO's clock gates in the control region (x 33 to 36 um, y 54.8 um). The tile's
power and the virus activity are not known yet, so this is no sign-off figure.

Early sign-off
--------------

``signoff run signoff/oitc_top.toml --early build/oitc_top/8_place.odb`` on top-place-03, with the
tile's slow, typical and fast views, passed lock, placement, exceptions, constrained (26 items) and sdc
(30 items): SIGNOFF PARTIAL. Before the tile had its typical and fast views, the same run with its slow
view given for all three corners failed sdc on the tiles alone, derated 5% while they had a typical
view only. ``signoff run --only crossings,macros,grid`` on the same database passed all three.

``scripts/check_floorplan.py`` with ``flow/oitc_top/targets.toml`` passed all 16 items on top-place-02
(settings, height, layers, pin edges and layers, macro orientations). With the west banks' target set
to R0 it failed ``macros/group*bank?[[]0?]?u_sram?u_macro`` on the eight mirrored banks.

Not checked: the clock tree, routing and its use of the reserved M6 bands, sign-off IR drop, hold at the fast
corner, and the scan chains of the tiles at the top. Slack uses placement parasitics, ideal clocks and
a tile abstract from placement, not routing.

Floorplan on the routed tile (top-place-04 and -05)
---------------------------------------------------

The top was placed again on the RTL of commit 8d51460 and the routed tile's views. The routed tile's
abstract obstructs M1 to M6 over the whole tile except the three reserved M6 bands, which the placed
tile's earlier abstract did not on M4, so the global route now finds about half the M4 capacity
that top-grt-01 saw (978,699 against 1,948,053 gcell tracks).

Three changes went into these runs:

- Every flush pin is under the control region. In top-grt-01 the flush data pins stood under
  group 0 as well, and the output register spread along the south strip to x = 260 um.
- The top's chains take the flops of one clock gate after another (``SCAN_ORDER = clock_gate``).
  On top-place-03's global placement, chained by location, 5,320 of the 7,748 shift paths joined
  two branches of the tree, and chained by gate 67 do. The scan wire grows from 36 to 67 mm there,
  most of it in the control region.
- The control region is 62 um wide instead of 42 (top-place-05). At 42 um (top-place-04) its rows
  held cells at 45% to 56% of their area, and global placement put about 2,000 cells in the strips
  above and below group 0, among them 882 synthesized gates and 439 cells of ``u_flush``.
  Their wires overflowed the global route over tile 0 on 7,304 edges (top-grt-02). At 62 um the
  region is filled to 30% to 43%, and the strips beside tile 0 hold 17 to 50 cells in each 10 um.

=============== ============= ================ ==================== ============================
run             control       placed setup     cells in the strips  global route overflow
                region        (ideal clock)    beside group 0
=============== ============= ================ ==================== ============================
top-place-04    42 um                          about 2,000          7,304 edges (top-grt-02)
top-place-05    62 um         +0.3 ps          17 to 50 per 10 um   448 edges (top-grt-03)
=============== ============= ================ ==================== ============================

The die of top-place-05 is 1157.760 um by 96.120 um. The bump array keeps 23 columns, and the bump
file was written again from the new grid (414 source points for each net). The scan shift
simulation passes all 37 chains of top-place-05 with the routed tile's netlist. The figure of
top-place-04's placed setup was not kept.
