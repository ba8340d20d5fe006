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
