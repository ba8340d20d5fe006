Tile routing, final database and views
======================================

The tile is routed on M2 to M6 by ``flow/common/detail_route.tcl`` from the global route of the clock
tree record, and ``flow/common/final.tcl`` writes the final database, DEF, netlist and the SPEF of
each corner from the platform's extraction rules (``make tile-gds``, ``make tile-views``). Every row
is filled before detailed routing, decap first and then filler cells of the three flavours, so that no
cell is added next to a routed wire. The reserved M6 bands are routing obstructions in the database,
and the project's floorplan check on ``13_final.odb`` finds no signal wire and no supply shape in them::

  PASS keepout/M6/wires: 0 signal wire shapes in the bands
  PASS keepout/M6/blockages: 3 of 3 bands under a full-width M6 blockage

Detailed routing
----------------

The first detailed route (tile-route-01) came down to one marker after eleven iterations and then
stayed at one for thirty more, each slower than the last (the 41st had run for over ten minutes). It was
stopped. The router now ends after twelve iterations (tile-route-02), which took 22 minutes with four
threads and left three markers, all within 7 um of the west edge where the bank port's M4 wires pass
the supply via stacks::

  violation type: Short          srcs: net:bank0_rdata[18] net:VDD   on Layer M4 at (6.92, 19.16)
  violation type: Metal Spacing  srcs: net:_00993_ net:VSS           on Layer M3 at (6.80, 14.01)
  violation type: Lef58EolKeepOut srcs: net:_00993_ net:VSS          on Layer M3 at (6.82, 14.01)

The ECO stage routes the tile again after its timing repair and clears all three (see the ECO record).

Wire on M2 to M6 is 139,070 um (M3 53,971, M4 37,014, M2 23,196, M5 19,149, M6 5,740), with 219,468
vias and nothing on M7.

Results
-------

============================= ============ ========= ============ ====== ======= =======
run                           setup SS     TNS (ps)  hold FF      cells  util.   markers
============================= ============ ========= ============ ====== ======= =======
tile-grt-02, global route     +5.0 ps      0.0       +6.1 ps      22122  69%
tile-route-02, extracted      -1.9 ps      -1.9      +4.8 ps      22122  69%     3
============================= ============ ========= ============ ====== ======= =======

The one failing endpoint is in the colour loop, ``u_merge.u_tail.g_over[1].u_over.booth_two[2]`` to
``sort_colour[111]``, whose capturing register is clocked about 30 ps before the launching one. The mean
clock arrival at the registers is 254.6 ps at SS and 142.9 ps at FF on the extracted parasitics. SLVT
cells are 314 of 22,122 (1.4%).

Views
-----

``make tile-views`` writes ``oitc_tile.lef``, ``oitc_tile_slow.lib``, ``oitc_tile_typical.lib``,
``oitc_tile_fast.lib`` and ``oitc_tile_pins.csv`` from ``13_final.odb``. They were first written at
03:45 from tile-route-02 and again at 04:20 from tile-eco-02, which the final database now follows. Each Liberty
in a session of its own with that corner's SPEF and propagated clocks, from the SDC without the
clock's driving cell. The abstract blocks M1 to M5 over the whole tile and M6 outside the reserved bands
and the M6 supply pins. ``make tile-views-placed`` writes the same views of the placed database, with an
ideal clock, as ``oitc_tile_placed*``.

Not checked: hold at the top against these views, the views against flat timing, and DRC of the GDS
before the whole sign-off run (see the sign-off record).

Reshaped tile, first detailed route (tile-route-04, stopped)
-------------------------------------------------------------

The 1.4:1 tile with the straps stage (tile-grt-08) did not converge in detailed routing. Four passes
at four threads took about 20 minutes each and left 14,343, 7,793, 8,026 and 6,171 markers, and the
route was stopped with the session's time in view. A probe of the first two passes at twelve threads
on the same database gave the same counts and wrote the markers of the second::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0    561     63    545     13    459     23    120      6     20
    eolKeepOut           0    612      0    556      0   1017      0    358      0     54
    (fourth pass)

The markers are not spread over the tile. Of the 7,793 after the second pass, about 5,800 lie in
the south-west corner, x 5 to 15 um and y 0 to 20 um, and another 1,000 in the strip beside it; the
three reserved bands hold 38% of them, about their share of the height. That corner holds the low
bits of bank 0's read port on the west edge, the south edge's control pins, bank 0's read gate (placed
at the centre of its registers, x 3.5 um, y 19.3 um) with its delay buffers and leaf tree, each clock
buffer with four clear sites on either side, and 235 hold buffers of the read port's inputs. Its
cells fill 72% of the area against 60 to 64% elsewhere::

    box 5-15 x 0-20: util(no fill) 72% {'logic': 549, 'input/output': 74, 'flop': 183, 'clock': 40, 'hold': 235}
    box 40-50 x 0-20: util(no fill) 64% {'logic': 936, 'input/output': 98, 'flop': 14, 'clock': 10, 'hold': 268}

The global route saw no overflow there, since its layer adjustments had been lowered to 0.2 on M2
and 0.05 on M4 to let the strapped tile route at all (tile-grt-06, tile-grt-07), and the M5 straps
at 2.7 um doubled the via stacks from M5 to the M2 rails that cross M3 and M4. The 84 um tile, with
0.35 and 0.15 and half the via stacks, routed to three markers in twelve passes.

A first look at the global route's side (probes on the straps stage's database, the first route
with no congestion iterations and the adjustments of 0.3 on M2 and 0.1 on M4) found 597 overflowing
edges, and 567 with the clock buffers' padding taken back to one site (a scratch tree), so the
padding is not the main cause. That route's overflow lies mostly at the west edge between y 40 and
60 um (4,548 of 5,303 units of overflow), not in the corner where the detailed router left its
markers, so the two do not yet point at one cause.

The same raw route with the 84 um tile's adjustments (0.35 on M2, 0.15 on M4) overflows on 269
edges on the plain grid and on 746 with M5 straps of 0.216 um at 5.4 um, so the reshaped tile is
tighter than the 84 um one before any strap is added.

Next, in this order: keep the read gates' trees and their padding out of the corner, or pad the
corner's cells at placement, so that its density comes down to the rest of the tile's; then raise
the adjustments again until the global route shows the corner's real demand; and only then judge
whether the straps need the full 2.7 um pitch down to M2 in the corner, since the drop there was
under 5 mV even before the straps. A minimum input budget for the read port derived from the banks'
clock-to-output would take most of the 2,024 port hold buffers out of the tile.

Not done: the tile's ECO (and so the first run of its incremental route), final database, GDS, views
and sign-off on this flow.

Detailed route with the read data's earliest arrival (tile-route-05)
---------------------------------------------------------------------

With the 1,828 read-data hold buffers gone (see the clock tree record, tile-grt-09), the same
outline, grid, straps and adjustments routed in seven passes and 45 minutes at eight threads, with
no marker left::

    [INFO DRT-0199]   Number of violations = 6548.     (pass 0; 14,343 in tile-route-04)
    [INFO DRT-0199]   Number of violations = 1174.     (pass 1; 7,793)
    [INFO DRT-0199]   Number of violations = 1038.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 117920 um.

On the routed database's own extraction, setup was -11.3 ps at SS on 60 endpoints (TNS -141.3 ps),
all in the depth loop (``stage_c_forward_depth``), and hold +7.0 ps at FF. The straps stage's M5
pairs at 2.7 um were kept, so the cause of tile-route-04 was the cell density along the bank edges
and in the south-west corner, not the straps' via stacks.

