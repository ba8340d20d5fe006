Tile ECO on the routed database
===============================

``flow/common/eco.tcl`` (``make tile-eco``, between ``11_route.odb`` and ``13_final.odb``) takes the
last timing misses and the router's markers off the routed tile without running the flow again. It
extracts the routed database with the platform's rules, reads that SPEF at the slow and the fast
corner, removes the fill, repairs setup and hold with 5 ps margins, legalizes only the new and resized
cells (every other cell is locked meanwhile), routes again, fills every row and writes ``12_eco.odb``.
The nets named in the router's marker report are routed again as well.

Cause and fix
-------------

The routed tile (tile-route-02) missed setup by 1.9 ps at SS on one endpoint of the colour loop and
kept three router markers at the west edge. The repair resized 33 cells to a faster flavour, added one
buffer to split a load and one hold buffer.

The first trial kept every wire and removed only those of the nets on changed cells. The detailed
router then stopped on a wire that the repair had left broken and crashed::

  Error: checkConnectivity break, net frag_depth[20]
  Segmentation fault

So the tile's ECO routes every signal net again on the guides that the database keeps
(``ECO_REROUTE_ALL = 1``). That took 15.7 minutes with four threads and ended with no marker.

================================ ============ ============ ======= ====== ======= ========
run                              setup SS     hold FF      markers cells  SLVT    wire (um)
================================ ============ ============ ======= ====== ======= ========
tile-route-02                    -1.9 ps      +4.8 ps      3       22122  1.4%    139070
tile-eco-01 (trial, kept wires)  crashed
tile-eco-02                      +2.6 ps      +3.6 ps      0       22124  1.6%    139082
================================ ============ ============ ======= ====== ======= ========

Slack is the final stage's own report on the extracted parasitics, both corners in one session.

Two things happened to the build folder during this work and are recorded so that the figures can be
traced. The shared global route script was edited twice by additions that change nothing for the tile
(an empty argument list and a default repair list equal to the old command), and each edit made make
write ``10_grt.odb`` again, with the same size. An interrupted views target also left one detailed
route running, which wrote ``11_route.odb`` again at 04:10 with the same size and the same three
markers. The later databases were not rebuilt on these copies: their files were touched so that make
takes them as current. A clean ``make tile-views`` from this checkout will route the tile again and
should reproduce these figures, but that was not run then.

A later session found the build folder empty and ran ``make tile-views tile-gds`` from nothing on the
flow of commit ``9fea67a`` (tile-rebuild-01). The router's 12 passes ended with 3 markers again, and
the ECO's route with none. The final report gave +2.6 ps of setup at SS and +3.6 ps of hold at FF.
The whole sign-off run on it (tile-signoff-05) wrote the same 16 figures to ``runs/signoff.csv`` as
tile-signoff-04, so that file did not change.

Not checked: the new hold buffer against flat timing at the top, and whether rerouting every net is
needed when only a few cells change (the kept-wire mode crashed once, on one net).

ECO on the 1.4:1 tile (tile-eco-03, tile-eco-04)
-------------------------------------------------

The routed tile of tile-route-05 missed setup at SS by 11.3 ps on 60 endpoints of the depth loop on
its own extraction, with hold at +7.0 ps at FF. The ECO was first run with the incremental route that
the script had been given for this (``ECO_REROUTE_ALL = 0``), and failed twice before it routed:

- Rebuffering stopped on a net of placement's repair buffers, whose global route, as stored in the
  routed database, no longer reached its pins::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3086/Y' and net
      'net3086' at grid (32205, 5985): found route to 1 pins, expected 27

  With ``-skip_buffering`` the same error came from the next move. The tile's ECO now only resizes
  cells, swaps their Vt and swaps pins (``-skip_buffering -skip_buffer_removal
  -skip_gate_cloning``), which was enough: 15 cells resized (13 Vt swaps) and 3 pin swaps took the
  estimate to +5.5 ps with no hold miss.
- The incremental route then removed the wires of the 7 nets that had changed, but the router took
  the stored guides of every net and laid new wires over the kept ones. Its track assignment covered
  81,848 vertical wires, and the first pass reached 558,138 markers at 80%, when it was stopped.

A probe on the routed database (outside the flow) removed the wires of 10 nets and cleared the
guides of every other routed net. Track assignment then took 97 wires only, so the router does leave
a routed net alone when it has no guide, but its first pass still visits the whole tile: 13 min 47 s
at four threads, ending with 94 markers, and its second pass had reached 80% with 66 markers after
about 8 minutes when it was stopped. Full routing's first pass took 9 min 35 s at eight threads.
The tile's ECO therefore routes every signal net again on the guides it has (``ECO_REROUTE_ALL =
1``), as in tile-eco-02.

The full route on the guides (tile-eco-04) took 43 minutes at eight threads beside the top's placement
and ended with no marker::

    eco: 13 new or resized cells, 0 nets with router markers, 19575 nets routed again
    [INFO DRT-0199]   Number of violations = 6569.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (seventh pass)

================================ ============ ============ ======= =======
run                              setup SS     hold FF      markers wire
                                 (ps)         (ps)                 (um)
================================ ============ ============ ======= =======
tile-route-05, extracted         -11.3        +7.0         0       117,920
tile-eco-04, flow's final report +4.2         +7.3         0
tile-signoff-06                  +4.2         +7.5         0       117,881
================================ ============ ============ ======= =======

