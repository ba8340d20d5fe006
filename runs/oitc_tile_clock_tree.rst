Tile clock tree and global route
================================

Tree through the clock gates (tile-cts-02 to tile-cts-04)
---------------------------------------------------------

The first tree (below) was one stock ``clock_tree_synthesis`` call on the 1.57:1 tile. Its gated
branches came 20 to 25 ps after the free registers at FF, scan chains crossed between them, and hold
repair took 3,316 buffers. On the colour and depth loops the launching register was clocked about
40 ps after the capturing one, which left setup at +2.6 ps after the ECO.

The tile now has a tree script of its own (``flow/oitc_tile/cts.tcl``), on the 1.4:1 outline of
57.024 x 78.840 um. Each of the eleven clock gates is placed at the centre of the registers that it
drives. The clock pin drives two buffers beside it, the root of the 556 free registers and a feed for
the gates, and the tree builder builds the root, the feed and each gate's own tree separately. Delay
buffers (BUFx2, about 17 ps at SS) then tune each gate until its registers meet the free registers'
mean arrival at SS, and the free root is delayed when a gate is late with none. The tree is then
held in place, and the chains are ordered by clock gate as at the top. Setup, hold and setup again
are repaired after that.

The first run of this script (tile-cts-02) left the feed as one unbuffered wire from the clock pin to gates across
the tile. Its delay on the global route came out up to 40 ps above placement's estimate (54.7 ps
through the first delay buffer of bank 0's read gate), so the registers of that gate were 58 ps
late at FF and hold on ``bank0_rdata`` missed by 28.0 ps after global routing (tile-grt-03). The
feed is now built by the tree builder too (tile-cts-03). Its repaired global route then overflowed
by 1 or 2 tracks on 104 horizontal edges at the west edge, where the bank port's 522 pins enter a
tile 6% shorter than before (tile-grt-04), and with the adjustments on M2 and M4 down from 0.35 and
0.15 to 0.3 and 0.1 it routed (tile-grt-05). The last run (tile-cts-04) keeps four sites clear
beside each clock buffer, for the IR drop (see the IR record), and the straps stage follows it.

Mean register arrival of each branch at SS and FF in tile-cts-03, with placement parasitics
(``build/oitc_tile/reports/cts_tree.txt``)::

    branch                                  registers  as built SS/FF    tuned SS/FF
    free                                          556   185.8  104.6    292.9  164.1
    u_forward.u_forward_gate                      256   270.8  150.1    286.1  158.2
    u_merge.u_record_gate                         256   274.5  152.2    289.3  160.2
    u_sort.u_colour_gate                          262   269.1  149.5    284.0  157.7
    u_sort.u_depth_gate                           128   260.0  144.8    297.9  165.3
    u_writeback.u_bank0.u_read_gate               256   258.6  143.8    294.2  163.1
    u_writeback.u_bank0.u_write_gate              256   264.6  147.7    299.6  166.8
    u_writeback.u_bank1.u_read_gate               256   257.5  143.8    290.0  161.5
    u_writeback.u_bank1.u_write_gate              256   272.3  151.7    287.3  159.7
    u_writeback.u_history1_gate                   256   275.8  152.8    289.6  160.3
    u_writeback.u_history2_gate                   256   275.2  152.6    290.3  160.7
    u_writeback.u_write_gate                      256   273.7  151.9    287.8  159.5
    spread of the branch means                          90.0   48.2     15.6    9.1

The gates' own trees are slower than the free registers' (about 270 against 186 ps at SS as built),
so the tuning delays the free root by six steps, and the mean arrival rises from 255.3 to 290.5 ps
at SS and from 142.3 to 161.4 ps at FF (293.0 and 162.6 ps in tile-cts-04, whose branch means
spread 17.2 ps at SS and 9.9 ps at FF). The loops now capture no earlier than they launch, within
the tuning step:

=========== ======================= =======================
loop        launch after capture    launch after capture
            first tree              this tree (SS / FF)
=========== ======================= =======================
colour      about 40 ps             -6.6 / -3.1 ps (tile-cts-04)
depth       about 40 ps             +8.3 / +6.1 ps (tile-cts-04)
=========== ======================= =======================

Hold buffers by class on the global-routed database of tile-grt-05, from the source of each buffer
chain to the pin it ends on:

=================================== ========= =========
class                               buffers   chains
=================================== ========= =========
input port to logic                 1,470     600
input port buffer to register D     562       562
logic to logic                      108       108
register to scan input              106       106
register to logic                   19        19
logic to scan input                 4         4
all                                 2,233
=================================== ========= =========

Nine in ten sit on the tile's input ports. Every input has a minimum budget of 0 ps from the mean
arrival (the specification's port budgets), and with 5% derates on a 160 ps tree and 8 ps of
uncertainty each port's first register needs about 25 ps more at FF. Between registers, 110 scan
paths and 127 logic paths still take a buffer where they cross branches that the tuning left up to
15.6 ps apart. The first tree took 3,316 hold buffers, nearly all on scan inputs.

=================== ========== ========= ============ ======== ============== =======
run                 setup SS   TNS       hold FF      cells    utilization    hold
                    (ps)       (ps)      (ps)                  (routed cells) buffers
=================== ========== ========= ============ ======== ============== =======
tile-cts-01         -14.1      -63.7     +5.7         21,977   69%            3,316
tile-grt-02         +5.0       0.0       +6.1         22,122   69%            3,316
tile-cts-03         -7.0       -38.7     +9.5                  67%            2,155
tile-grt-05         -4.3       -4.3      +9.9                  68%            2,233
tile-cts-04         -11.1      -89.7     +9.6                  67%            2,166
tile-grt-08         +14.9      0.0       +10.0                 68%            2,211
=================== ========== ========= ============ ======== ============== =======

The floorplan's utilization with scan flops is 57.8% (``5_scan.odb``), and the routed cells stand
at 68%: the 2,233 hold buffers, the 1,142 port buffers, the tree and the repairs. In tile-grt-05 the only
setup miss at global route was ``bank0_wdata[11]`` to its output port (-4.3 ps against its 600 ps
budget). On the straps stage's database (tile-grt-08, the run that was routed) the classes are
1,449 and 575 buffers on the ports, 124 between logic, 103 on scan paths and 11 others, 2,211 in
all.

Not checked here: timing on extracted parasitics (see the routing record) and shift mode.

Earliest arrival of the read data (tile-cts-05, tile-grt-09)
------------------------------------------------------------

Of the 2,211 hold buffers of tile-grt-08, 1,828 stood behind the read-data inputs (1,008 on bank
0's, 820 on bank 1's), found by walking back from each hold buffer through buffers to its source.
Those inputs took the mean clock arrival as their earliest arrival, though the bank's read data
cannot change before the bank's clock to output (218 ps, 196 ps with the early derate of its
typical-only view) less the bank's lead over the tile (65.7 ps at FF and 113.8 ps at SS in
top-cts-09). The read data now has an earliest arrival of 60 ps (``sdc/oitc_tile.sdc`` and the
tile's sign-off configuration), and the specification (Tile port budgets) gives the top the bound
that goes with it: each bank leads its tile by less than 136 ps at every corner. The tree is
unchanged, so the branch figures are those of tile-cts-04::

    spread of the branch means at slow: 17.2 ps
    spread of the branch means at fast: 9.9 ps
    [INFO RSZ-0032] Inserted 338 hold buffers.          (tree stage)
    [INFO RSZ-0032] Inserted 43 hold buffers.           (global route stage)

Hold buffers of tile-grt-09 by source, walked back as above:

=========================================== =========
source                                      buffers
=========================================== =========
fragment port                               167
``tile_threshold``, ``tile_hold``           41
``scan_in``                                 15
read data                                   1
registers (97 of them on scan inputs)       104
logic                                       53
all                                         381
=========================================== =========

The fragment port and the ``tile_*`` inputs keep an earliest arrival of 0 ps, since the top's
registers that drive them may be clocked up to 30 ps before the mean. The cells added over the
floorplan's 57.8% are the tree (864 cells, 3.2 points, dummy loads included), the port buffers
(1,133 cells, 2.0 points), the hold buffers (0.7 points), repairs and upsizing (0.7 points)::

    Design area 2706 um^2 64% utilization.

=================== ========== ========= ============ ============== ======= =========
run                 setup SS   TNS       hold FF      utilization    hold    overflow
                    (ps)       (ps)      (ps)         (routed cells) buffers (first route)
=================== ========== ========= ============ ============== ======= =========
tile-grt-08         +14.9      0.0       +10.0        68%            2,211   85 (0.3/0.1)
tile-cts-05         +2.5       0.0       +9.6                        338
tile-grt-09         +1.4       0.0       +10.0        64%            381     0
=================== ========== ========= ============ ============== ======= =========

Global route at the adjustments of tile-grt-08 (M2 0.2, M3 0.15, M4 0.05, M5 and M6 0.1) ended its
first route with no overflow after four extra iterations. Repair at global route took setup from
-52.6 ps to +20.0 ps with 84 buffers and 593 resized cells, of which 524 Vt swaps; legalizing them
and routing again left +1.4 ps. The run used eight threads, pinned in the tile's settings.

The first tree (tile-cts-01, tile-grt-02)
-----------------------------------------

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
