Tile clock tree and global route
================================

The tile's clock tree is built by ``flow/common/cts.tcl`` on the placed database of tile-place-10
(``make tile-cts``). It reaches the 3,221 scan flops directly and through the eleven clock gates of the
wide registers, with LVT buffers (BUFx4 to BUFx12) and wire estimated on M5. After the tree the
constraints are read again with the tree marked as built, so that every port budget counts from the
mean arrival of the registers, and setup and hold are repaired at the slow and fast corners in one
session. Global routing on M2 to M6 (``flow/common/global_route.tcl``) repairs again on its own
parasitics. Every figure below is at SS for setup and FF for hold, with 5% derates and the
specification's uncertainties.

Hold at the fast corner
-----------------------

With the tree in place, 2,140 endpoints missed hold at the fast corner by up to 37.1 ps, nearly all of
them scan inputs fed straight from the neighbouring flop of the chain. The flop's clock to output at FF
is about 34 ps, and the gated branches of the tree arrive about 20 to 25 ps later than the free ones,
so a chain that crosses from a free register to a gated one leaves nothing against the 8 ps of
uncertainty and the 10 ps margin::

    137.9  clock network delay (propagated)      bank1_wdata[28]$_DFF_P_/CLK
     34.6  bank1_wdata[28]$_DFF_P_/QN
    163.0  clock network delay (propagated)      u_forward.write_colour[8]$_DFF_P_/CLK
      6.1  slack (MET)

The repair took 3,316 hold buffers (9.1% of the cell area), which moved the tile from 60% to 69%
utilization. A trial with a 5 ps margin (build/oitc_tile_trial3) took 2,516. The 10 ps margin was
kept, because flat timing at the top is a few picoseconds worse than the tile alone.

Setup after legalization
------------------------

Placing the hold buffers moved cells by up to 39 um and took setup from 0.0 to -14.1 ps. Global routing
then measured -55.4 ps before its repair, on the colour loop (``multiplicand`` to ``multiplicand`` and
``merge_colour`` in the tail merge) and on the depth loop (``stage_c_select_read1`` to
``stage_c_forward_depth``). In both the launching register is clocked about 40 ps later than the
capturing one. Repair to zero slack at global route ended at -18.8 ps once the repaired cells had been
legalized and routed again (build/oitc_tile_trial1), so the global route stage now repairs to 20 ps
above zero and ends at +5.0 ps.

Layer adjustments
-----------------

The first adjustments (0.5 on M2, 0.3 on M3, 0.25 above) overflowed by 198 at the tile's west edge,
where the bank port's M4 wires meet the hold buffers. Adjustments of 0.35, 0.2 and 0.15 routed with no
overflow, as did 0.25 and 0.1 (build/oitc_tile_trial2). The first set with no overflow was kept.

======================== ============ ========== ============= ====== ======== =========
run                      setup (ps)   TNS (ps)   hold FF (ps)  cells  util.    overflow
======================== ============ ========== ============= ====== ======== =========
tile-place-10            +2.0         0.0        (ideal)       17827  60%      
tile-cts-01, before      -33.5                   -37.1                         
tile-cts-01              -14.1        -63.7      +5.7          21977  69%      
tile-grt-01 (trial1)     -18.8        -455.9     +4.5                          0
tile-grt-02              +5.0         0.0        +6.1          22122  69%      0
======================== ============ ========== ============= ====== ======== =========

The reserved M6 bands are routing obstructions in the database from the grid stage on, and the global
route stage stops if any band has lost its obstruction. The mean clock arrival at the registers is
255.3 ps at SS and 142.3 ps at FF with placement parasitics.

Not checked here: timing on extracted parasitics (see the routing record), the shift mode's own
constraints, and the tree's skew across the gated branches, which was not balanced by hand.
