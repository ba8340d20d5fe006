Tile IR drop under the virus load
=================================

The tile's own static drop is drawn by ``scripts/tile_ir_map.py`` (``make tile-ir-map``). It writes
the database's netlist, runs the bench's ``virus`` run on it at gate level with all eight tiles,
dumps the activity of ``group[0].u_tile`` over the run's window (315.9 to 3110.1 ns), and solves the
grid in OpenROAD's PSM with every M6 node, the tile's supply pins, as a source and each cell at 1.25
times its power in that window. Power is at the typical corner with placement parasitics, and the
simulation has no delays, so glitch power is not counted. The tile draws 13.64 mW in the window.
The tile's share of the drop is 0.6% of 0.7 V at the virus power, 5.25 mV at 1.25 times.

Sign-off averaged the tile's power over the whole virus run, warm-up and drain included (6.98 mW in
tile-signoff-03; 6.57 mW measured the same way on the placed tile), because the tile's sign-off
configuration named no window. It now names the run's window, as the top's does.

Hot spots
---------

On the tree database with the plain grid of the grid stage (M5 straps of 0.12 um at 5.4 um, M6
straps of 0.288 um at 2.7 um between the bands) the drop peaks in the reserved bands, where no M6
strap may run and the current reaches the cells along the M5 straps alone. The upper band is the
worst::

    region                              VDD mV  VSS mV  x spans over the share
    M6 straps, y 0 to 13.936              3.60    4.34  none
    reserved band, y 13.936 to 23.28      6.51    8.03  1 to 54
    M6 straps, y 23.28 to 37.296          3.50    5.43  9 to 11, 37 to 38, 40 to 42
    reserved band, y 37.296 to 46.64      5.65    5.82  19 to 22, 29 to 30, 31 to 32, 36 to 39
    M6 straps, y 46.64 to 60.656          4.62    4.88  none
    reserved band, y 60.656 to 70         8.09    9.01  2 to 49
    M6 straps, y 70 to 78.84              5.19    4.31  none

The five worst 5 x 5 um windows all lie in the upper band between x 9.5 and 41.5 um. Their power is
the forwarding unit (15 to 45% of each window), the write-back registers (9 to 22%), the root
tree's buffers (12 to 28%) and the leaf buffers of the history, write and record gates (6 to 15%).
The script assigns a cell without hierarchy in its name to the module of the registers it drives,
so the split by module is an inference. Excerpt for the worst window::

    1. x 15.0 to 20.0, y 62.0 to 67.0: worst VDD 8.07 mV, VSS 9.01 mV; 104 cells, 0.145 mW
       u_writeback                                              23   0.0326   22.4%
       clock buffers of clk port                                 5   0.0322   22.2%
       u_forward                                                34   0.0217   15.0%
       clock buffers of u_writeback.u_write_gate                 2   0.0129    8.9%
       clock buffers of u_writeback.u_history1_gate              2   0.0127    8.7%

Fix
---

Three steps, each drawn by the same script on databases of the same netlist:

- the clock buffers keep four sites clear on each side while the tree is legalized;
- a stage after the tree (``flow/oitc_tile/straps.tcl``) lays the grid again with the M5 straps at
  2.7 um, which doubles the M5 straps through the bands and the vias at their crossings with the M2
  rails and the M6 straps;
- the same stage widens the M5 straps to 0.216 um.

Width alone is not enough: M5 straps of 0.216 um at the grid stage's 5.4 um (tile-ir-width) leave
5.13 mV on VDD and 5.72 mV on VSS, over the share.

No M6 strap was added, since the bands must stay clear and between them the M6 straps already
stand at 2.7 um.

=============================================== ======== ======== ================
database                                        VDD mV   VSS mV   share of the gain
                                                                  (VDD / VSS)
=============================================== ======== ======== ================
first tree, plain grid (tile-ir-before-01)      8.34     9.05
buffers spread, plain grid (tile-ir-before)     8.09     9.01     4% / 1%
M5 at 2.7 um, 0.12 um wide (tile-ir-pitch)      4.45     4.99     64% / 69%
M5 at 2.7 um, 0.216 um wide (tile-ir-after)     2.67     3.20     31% / 31%
=============================================== ======== ======== ================

The drop is 0.38% on VDD and 0.46% on VSS at 1.25 times the virus power, against the tile's 0.75%.
The maps, at one colour scale up to 5.25 mV, are ``doc/images/oitc_tile_ir_before_vdd.png``,
``oitc_tile_ir_before_vss.png``, ``oitc_tile_ir_after_vdd.png`` and ``oitc_tile_ir_after_vss.png``.
The straps took M5 resources from 127,116 to 108,474 global-route edges, and the first global route
with the old layer adjustments overflowed on 85 edges, so the adjustments on M2 and M4 came down to
0.2 and 0.05.

Not checked here: the drop on the routed database with extracted parasitics (sign-off's ir check
judges that), and glitch power.

Maps on the routed flow's databases (tile-ir-before-02, tile-ir-after-02)
--------------------------------------------------------------------------

The tile was rebuilt from global placement once the read data had its earliest arrival (see the
clock tree record), with the same tree, straps and outline. Both maps were drawn again on the
databases of that run, which the routed tile follows: the before map on the tree stage's
``9_cts.odb`` with the grid stage's plain grid, and the after map on the straps stage's
``9_straps.odb``, with one netlist and one simulation. With 1,830 fewer hold buffers the tile draws
12.92 mW in the virus window (16.15 mW at 1.25 times)::

    rail       mV  % of supply  worst cell                                  x um    y um
    VDD      8.09        1.156  clkbuf_leaf_14_u_writeback.history2_clk    36.61   66.69   (before)
    VSS      9.01        1.287  clkbuf_3_5_0_clk_root_out                  18.74   63.18   (before)
    VDD      2.67        0.382  clkbuf_3_5_0_clk_root_out                  18.74   63.45   (after)
    VSS      3.19        0.456  clkbuf_3_5_0_clk_root_out                  18.74   63.18   (after)

The worst spots are the same as on tile-cts-04, in the upper reserved band, and their cells did not
change. The lower band fell from 6.51 and 8.03 mV to 5.82 and 7.66 mV before the straps, since the
read-data hold buffers had stood along the bank edges there. The committed maps in ``doc/images``
are these four.

