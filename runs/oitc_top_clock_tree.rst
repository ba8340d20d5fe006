Top clock tree at the slow and fast corners
===========================================

The top's tree is built by ``flow/oitc_top/cts.tcl`` on the placed database of the RTL with the kept
east merge (``make -f flow/common/stages.mk -f flow/oitc_top/stages.mk LEVEL=oitc_top cts``). The
tile is read as its placed views with an ideal clock, so the tile latency taken from them is zero
and every figure that involves the tile's registers is an estimate until the routed views are read.

Structure
---------

The core clock enters at the centre of the south edge. A trunk of ``BUFx16f`` buffers runs along the
rows under the macros as a binary tree over the eight groups (root at the groups' centre, one branch
per half, one per pair, one per group), with a repeater on every branch longer than 150 um, so that
each group tap stands under its tile's clock pin behind the same wire and the same five buffers. The
control region has a branch of its own from the root. Beside each tap a feed buffer drives the
region's clock gates and the bank clock drivers. The tree builder then builds the leaf trees under the
taps and the 27 clock gates only (``-clk_nets``), and the fabric clock's own tree.

The tiles' and banks' clock pins are kept off the tree builder's macro tree. Each tile pin has a
driver on the trunk beside the tap, each bank pin a driver at the north end of its bank column,
reached from the feed through one buffer above the tile. The script then tunes in rounds with
``BUFx2`` delay buffers: every tap to the latest gated mean, each clock gate to its tap's mean, each
tile pin to its group's mean less the tile latency, and each bank 70 ps ahead of its tile's
registers.

Runs
----

The first tree hung the clock gates on the taps. The 6,939 registers behind the gates (the FIFO's 18
entries, the output register and the eight chain stages) then came about 250 ps after the ungated
ones, and the mean arrival, which the port budgets count from, sat among the gated registers::

  flush_ready (in)  ...  flush_pixel[0]$_SDFFE_PN1P_/D   -272.7   slack (VIOLATED)
  clock network delay 685.3 at the launch reference, 418.2 at the capture register

The same run showed the reset and static control inputs failing by up to 771 ps: their bound is a
``set_max_delay -ignore_clock_latency``, but their input delay counted from the mean register, which
adds the whole latency to the path. Those inputs now count from the clock's edge outside shift
mode (``sdc/oitc_top.sdc``).

Moving a late gate or macro driver up the trunk hung hundreds of micrometres of wire on a trunk net
and slowed every group (the FIFO gates went from 570 to 1,530 ps in ten rounds), so late elements now
only lose delay buffers. A long shared feed net moved tile pins by up to 90 ps whenever a gate was
retuned, which the tap-side tile drivers and the north bank buffers cured.

=============================================== ============ ============ ============ ============
tree and repair                                 setup WNS    setup TNS    hold WNS     hold buffers
=============================================== ============ ============ ============ ============
gates on the taps, no repair                    -272.7 ps                 -264.7 ps
tuned, repaired together (top-cts-01)           DPL-0036 (a)                           6,330
tuned, together, HB delay cells, no margin      -516.7 ps                 0.0 ps       5,513
tuned at the mean of both corners               RSZ-0060 (b)                           9,592
tuned at the slow corner, setup, hold, setup    -107.4 ps    -169.7 ps    -91.4 ps     3,431
=============================================== ============ ============ ============ ============

a. Legalization stopped on 292 cells in the control region.
b. Hold repair reached its buffer limit.

The last row is top-cts-03, whose database the routing stages read. Figures are at placement
parasitics with both corners loaded, slow for setup and the worse of the two for hold.

Built tree (top-cts-03)
-----------------------

Every region's registers, gated and ungated, arrive between 694 and 766 ps at the slow corner; the
mean is 737.5 ps slow and 494.1 ps fast. The trunk costs about 340 ps, and 564 delay buffers balance
the regions. The banks lead their tile's registers by 61.9 to 71.6 ps at the slow corner, within the
60 to 80 ps of the plan, and by 38.6 to 44.6 ps at the fast corner, where the delay buffers shrink and
the wire does not. The tree is tuned at the slow corner because balancing on the mean of both
corners needed nearly three times the hold buffers. The placed design has 43,496 cells, none SLVT.

Before the repair the stage gives every tied pin a tie cell of its own. Synthesis leaves one tie cell
a constant, and the reset synchronizers' tied pins across the die then shared one net with a slew
of 3.6 ns (33 tie-high and 520 tie-low cells were added). The slack figures above did not change.

What remains
------------

- The tile drivers' output slew is 484 to 491 ps against the limit of 320 ps. The placed view gives
  the tile's clock pin 279.6 fF, the clock pins of all its registers, and a routed view gives only
  its tree's first buffer.

- ``u_flush.u_output_gate.u_icg/ENA`` misses its gating check: ``flush_ready`` has the 455 ps port
  budget and then feeds the clock gate of the output register, whose clock leaves the gate about
  235 ps before the registers it clocks. Neither a later gate (the flush outputs would miss their
  budget and the port skew) nor an earlier one closes it. The enable needs a register in the RTL.
- Synthesis merged the per-group BIST comparison register ``expect_late`` into one in group 3 that
  drives the write data of all sixteen banks, up to 840 ps of wire and buffers to group 5.
- The residual hold misses (-91.4 ps) are scan shift paths between regions at the fast corner, where
  the delay buffers no longer match the trunk wire.
- Not checked here: routed timing, the routed tile's latency, and the clock slew at sign-off.

Tree on the routed tile's views (top-cts-04 and -05)
----------------------------------------------------

The routed tile's views give its registers a latency of 218.0 ps at SS (195.4 to 240.6 ps) and
130.8 ps at FF behind the tile's clock pin, which the tuning now subtracts from each tile pin's
target. Two changes of the placement record went into these runs: the top's chains ordered by
clock gate, and in top-cts-05 the 62 um control region.

============== ============ ============ ============ ============ ============= ==============
run            setup WNS    setup TNS    hold WNS     hold         hold buffers  mean arrival
                                                      endpoints                  SS / FF
============== ============ ============ ============ ============ ============= ==============
top-cts-03     -107.4 ps    -169.7 ps    -91.4 ps     8,708        3,431         737.5 / 494.1
top-cts-04     -92.7 ps     -19.2 ns     -4.8 ps      312          449           625.8 / 403.5
top-cts-05     -16.2 ps     -1.5 ns      -1.9 ps      1,370        347           570.4 / 382.2
============== ============ ============ ============ ============ ============= ==============

Hold endpoints are counted before the repair, and the slack figures are after it. The hold misses
that top-cts-03 could not repair were shift paths between branches, and with the chains ordered by
gate they are gone. The delay buffers fell from 564 to 285 and 125, and the trunk with its taps now
costs about 570 ps at SS.

In top-cts-04 the worst setup paths ran from ``flush_ready`` to the flush output register, whose
clock came 91 ps before the reference register that the port budgets count from. In top-cts-05 the
same path is the worst one left::

  flush_ready (in) ... 7 cells ... flush_data[150]$_DFFE_PP_/D   1410.5
  clock network delay 609.8 at the reference, 528.1 at the capture register   slack -16.2

With both corners loaded, the reference register is the one nearest the mean at both, 609.8 ps
at SS. The SS mean alone is 570.4 ps, so the flush output register stands 42 ps before it, which
sign-off's clock check on port registers judges at each corner. The registers under one tap still
spread: the group means lie between 553.8 and 598.3 ps, and group 1's tile registers come 40 ps
after its other registers. The banks lead their tile's registers by 50.9 to 76.4 ps at SS and by
30.9 to 44.2 ps at FF, so the lead at FF stays short of design review R8.

Bank lead tuned at FF (top-cts-06)
----------------------------------

Sign-off of the routed top (top-signoff-01) found 1,078 of its 1,243 hold misses at FF at the banks'
inputs, up to -33.8 ps, which is the case of design review R8 with too short a lead. The tuning of
each bank driver now measures the lead at the corner named by ``CTS_BANK_CORNER`` (``fast``) and
steps by ``CTS_BANK_STEP_PS`` (10 ps, a delay buffer at FF). On the placed database of top-place-05,
in a scratch build folder:

============ ======================== ======================== ============ ==============
run          bank lead at SS          bank lead at FF          hold buffers setup / hold
============ ======================== ======================== ============ ==============
top-cts-05   50.9 to 76.4 ps          30.9 to 44.2 ps          347          -16.2 / -1.9 ps
top-cts-06   109.6 to 113.8 ps        62.0 to 65.7 ps          309          -16.2 / -1.9 ps
============ ======================== ======================== ============ ==============

The lead at SS comes out of the bank inputs' setup, which had at least 132 ps of slack at SS in
top-signoff-01, so about 95 ps should remain. The worst setup path is still ``flush_ready`` to the
flush output register. This tree was not routed, so hold at the bank inputs after routing and the
bank inputs' setup are not checked yet; the routed databases of this session predate the change.

Every sign-off mode at the tree (top-cts-07 to top-cts-09)
----------------------------------------------------------

The first whole sign-off of the top (top-signoff-01) left four classes of miss that the tree stage
can reach: ``flush_ready`` to the flush output register, clock-pin slew at TT on registers far from
their leaf buffer, removal at the reset synchronizers in shift mode, and hold after routing. The
top's tree stage (``flow/oitc_top/cts.tcl`` with the settings in ``flow/oitc_top/settings.mk``) now
does the following, in this order:

- **Late flush registers.** The registers named by ``CTS_LATE_REGISTERS`` hang on a buffer of their
  own beside the control region's feed: the flush output register, ``flush_pixel``, ``flush_last``,
  the output valid flag, and the FIFO's read pointer and count. The buffer is tuned to come
  ``CTS_LATE_PS`` (25 ps) after the mean under the control tap. ``flush_ready``'s budget counts from
  the mean arrival, and with the 5% derate the launch is taken late and the capture early, so under
  the plain tap that port's paths missed setup by 40.8 ps at SS. Sign-off allows a port register up
  to 45.5 ps from the mean.
- **Far sinks.** A register clock pin more than ``CTS_SINK_DISTANCE_UM`` (30 um) from its leaf
  buffer moves to the nearest leaf buffer of any tap. Only where no leaf lies that near does it get
  a ``BUFx4`` of its own beside it. Leaf clusters are now at most 12 registers within 24 um.
- **Repair margins.** ``repair_design`` runs with a 30% slew and capacitance margin, and hold is
  repaired with a 10 ps margin.
- **Shift mode.** A second session (``flow/oitc_top/cts_shift.tcl``, the shared stage's new
  ``CTS_POST_SCRIPT`` hook) reads the shift mode's own constraints and repairs hold and removal
  there with no margin. The flow's constraints leave ``scan_en`` and ``test_mode`` free and put no
  hold check on the resets.

Its wires are estimated before the constraints are read, since the reference register that the
port budgets count from is chosen when the constraints are read. A probe that read the constraints
first chose a register 24 ps off the mean at FF, and reported hold misses at the tiles' fragment
inputs that the stage itself did not have.

============ ================================================== =========== ========== ======
run          tree                                               setup (SS)  hold (FF)  notes
============ ================================================== =========== ========== ======
top-cts-07   scratch, placed tile's views; late registers, far  +0.4 ps     +5.7 ps    a
             sinks buffered, both repairs
top-cts-08   routed tile's views; as top-cts-07                 +2.5 ps     +4.4 ps    b
top-cts-09   routed tile's views; far sinks moved to the        +3.2 ps     +4.4 ps    c
             nearest tap leaf first
============ ================================================== =========== ========== ======

a. Timed in each sign-off mode at both corners on placement parasitics in separate sessions, with
   the constraints read after the wires were estimated. Every mode met setup and hold: the worst
   setup was +0.4 ps, on ``flush_ready`` to the FIFO count. The worst clock-pin slew at SS was
   56 ps; it had been 165 ps before the far-sink buffers. With the tree's 10 ps hold margin in the
   shift session too, that session put 38 ps of hold buffer on ``flush_ready``, whose shift-mode hold
   stood at +9.6 ps. That cost func setup 27 ps, so the shift session repairs misses only.
b. The flow's own report after the tree, in which ``scan_en`` and ``test_mode`` are free. On the
   global route (top-grt-04), 129 far-sink buffers left registers up to 160 ps behind their
   neighbours at FF, and hold missed by 50.5 ps between a group's threshold registers.
c. Of the far sinks, 76 moved to a nearer tap leaf and 108 got a buffer. The shift session found
   removal at -28.7 ps and left +2.2 ps with 4 buffers. The banks lead their tile's registers by
   109.6 to 113.8 ps at SS and 62.0 to 65.7 ps at FF, with the tile's latency of 218.0 ps at SS
   and 130.8 ps at FF taken from its routed views. The mean arrival is 579.1 ps at SS and 379.9 ps
   at FF. The late registers' mean is 615.0 ps, 24.1 ps after the control tap's 590.9 ps.

On the global route of top-cts-09 (top-grt-05), hold at FF is -42.1 ps on one path, from a
group's ``idle_all_in`` register to its BIST comparator, and -17.8 ps or better on the others. Every
setup miss on the global route is a bound that only the flow has: ``test_mode`` or ``rst_n`` to a
register within one period, ignoring clock latency. Sign-off holds both of those constant. The
flush paths have +2.9 ps at SS. The global route overflows on 708 edges, against 520 for
top-cts-08, and the detailed router is left to clear them.

Changes by the ECO (top-eco-04)
-------------------------------

The ECO's functional session changed the tree in two places only, for clock-pin slew (see the
routing record): the leaf drivers of group 0's and group 2's tap leaves went from BUFx12f to
BUFx16f, and 33 sinks that stayed over 58 ps at SS got five BUFx6f beside them. Sign-off then read
no clock pin over the TT slew limit (top-signoff-03). The banks' lead and the far-sink buffers were
not changed, and the lead was not measured again. The far-sink buffer ``clk_sink_96`` is fed from a
leaf driver 59 um away and takes 50 ps at SS, so group 6's reset synchronizer, behind it, arrives
50.0 ps after the mean of the port registers.

Scratch tree on the reshaped tile (top-scratch-01)
--------------------------------------------------

The top was built through its clock tree in a scratch folder on the placed views of tile-place-11,
whose Liberty has an ideal clock, so the tile's latency is zero there and no figure of a path into a
tile counts. It checked the parts of this flow that do not depend on the tile's latency:

- the floorplan places each 78.840 um tile at y 8.640 um, level with the centre of its banks' pin
  span, with every tile pin on an M4 track in the bank's pin order and jogs of at most 3.456 um;
  the die is 1185.408 x 96.120 um (113,941 um2 against 116,000);
- each group's reset synchronizer hangs on a buffer of its own, tuned with the clock gates; all
  eight ended within 7 ps of their group's mean (``clk_sync_g0`` 600.0 against 607.3 ps,
  ``clk_sync_g4`` 624.8 against 619.2 ps);
- hold repair left ``flush_ready`` and the net after its input buffer alone::

      hold repair leaves 2 nets alone: flush_ready net30

A buffer tree for the late enable behind ``flush_ready`` was also tried on that database: the
buffers of placement's repair taken out and the 282 loads given one leaf buffer for each cluster of
12 to 16, with a root at their centre or beside the enable's driver. The root's long wires to the
leaves made it slower than placement's tree (-34.0 and -71.5 ps against -20.0 ps at SS on the same
database), so it was not kept. The enable still needs a tree with intermediate levels, or its
registers placed at the flush pins.

Not checked: any path into or out of a tile, and the banks' lead, which need the routed tile's views.

Trees on the routed 1.4:1 tile's views (top-cts-10, top-cts-11)
----------------------------------------------------------------

The top was built through its clock tree on the views of the routed tile before its ECO
(``build/oitc_tile_pre``, written from tile-route-05; the ECO then resized 15 cells inside the tile
and changed no port). The tile's latency from those views is 245.2 ps at SS (225.9 to 264.6 ps)
and 144.4 ps at FF. Each run was timed in the func mode of sign-off's constraints at SS with
placement parasitics and propagated clocks, in a session of its own.

top-cts-10 found two faults of the tree script:

- 21 of the late flush registers had been placed past the control region's east edge and hung on
  group 0's tap, 126 ps before the reference register, so ``flush_ready`` missed setup by 35.9 ps
  at ``flush_data[16]``. Every register named by ``CTS_LATE_REGISTERS`` now hangs on the late
  buffer wherever it stands; the worst flush path then had -1.1 ps, with no hold buffer on it.
- The taps at both ends of the trunk were tuned to the mean (618.4 ps for group 7), but the tree
  report after the last legalization gives 672.1 ps under group 7's tap (and 672.1 ps under group
  0's in top-cts-11). That legalization moved cells by up to 29.1 um. Each tuning round now
  legalizes before it measures.

The banks led their tile's registers by 65.2 to 76.3 ps at FF and 118.7 to 137.8 ps at SS. Above
136 ps the tile's earliest read-data arrival (60 ps) no longer holds, which is about 75 ps at FF, so
the lead's target is now 67 ps at FF with a tolerance of 5 ps.

top-cts-11 anchored the flush FIFO's read side (valid flag, count and read pointer, 25 registers)
at ``flush_ready`` before global placement, to shorten the port's path, which ran 66 um up the
control region to those registers and back. It made the port worse: with the registers beside the
pin, hold repair put four buffers on the port's cone below the two nets that it must keep (about
140 ps at SS), and ``flush_pixel[11]`` missed setup by 37.1 ps::

    flush_ready (in) -> input30 -> _23294_ (INV) -> hold9380 -> hold9378 -> _23295_ (AO32)
      -> hold9379 -> _23433_ (OR3) -> hold7952 -> _23435_ (OR3) -> _34736_ -> _34737_ -> D

The anchors were taken out again. The port's setup and hold windows share one cone, and the
capture on the late buffer (35 ps after the mean) that setup needs costs the same in hold, so
item 3 of the closure work remains open at about 0 ps of setup before routing.

============ ================================== ============= ============== ===============
run          tree                               flush setup   hold, func SS  banks ahead, FF
============ ================================== ============= ============== ===============
top-cts-10   late registers in the control only -35.9 ps      +15.2 ps       65.2 to 76.3 ps
(fixed)      every late register on its buffer  -1.1 ps       +15.2 ps
top-cts-11   read side anchored at the pin      -37.1 ps      +12.5 ps       54.7 to 71.9 ps
============ ================================== ============= ============== ===============

Not checked: these trees were not routed, and the tile's views were those before its ECO.

Tree on the signed-off tile's views (top-cts-13, top-grt-06)
-------------------------------------------------------------

The top was then built from synthesis on the views of the signed-off tile (tile-signoff-06), whose
latency is 245.4 ps at SS and 144.1 ps at FF, with every late register on the late buffer, each
tuning round legalized before it is measured, and the banks tuned to 67 ps at FF within 5 ps.

The first of these trees (top-cts-12) did not finish its tuning. With legal places measured each
round, a few of the FIFO slot gates swung by one delay buffer (about 18 ps) from round to round, so
the gate phase never ended and the banks were never tuned in 16 rounds. A phase now ends after six
rounds even if something still changes. In top-cts-13 the taps, the gate phase and the bank phase
took 3, 6 and 3 rounds::

    CTS region late outside the control region: 19 registers on its tap
    CTS far sinks: 84 moved to a nearer tap leaf, 101 buffers
    CTS delay buffers: 252
    mean clock arrival 615.1413495880212 ps slow, 403.46621706951225 ps fast
    [INFO RSZ-0032] Inserted 1122 hold buffers.

The means under the nine taps lie between 606.6 and 621.7 ps at SS, the late flush registers at
647.0 ps (29.4 ps after the control tap), and each group's synchronizer buffer within 13 ps of its
group's tap. The banks lead their tile's registers by 62.1 to 71.5 ps at FF and by 109.0 to
127.6 ps at SS, inside 60 to 80 ps at FF and under 136 ps at every corner.

Timed in the func mode of sign-off's constraints on the global-routed database with placement
parasitics (SS for setup, FF for hold, a session each), the worst setup is -4.8 ps at
``flush_last`` from ``flush_ready`` (TNS -5.3 ps, two endpoints) and the worst hold -0.7 ps at
``u_flush.output_valid``, on the port's own net that hold repair leaves alone. Paths into the tiles
have +6.3 ps of hold on the views, which is about 5 ps short of flat timing by the views' optimism
(see the flat timing record). Global route ends with 1,500 units of overflow (373 on M2, 294 on M4,
384 on M6 and 372 on M7), most of it one or two tracks over along the chain buses in the bank
columns.

The flush path shows why 20 ps is hard to find there. The register that stands at the mean and
carries ``flush_ready``'s budget is in group 0's chain (668.1 ps, late derate), and the capturing
register is on the late buffer (600.4 ps, early derate): the two clock paths part at the trunk's
root, so the 5% derates on about 585 and 526 ps of separate tree cost about 55 ps, more than the 29
ps by which the late registers follow the mean. The port's own path is 341 ps, from the pin through
the valid flag's logic (``_23294_``, ``_23295_``) and the enable's buffers to ``flush_last``.

=========== ============= ============= =================== ================== =========
run         flush setup   hold, func FF banks ahead, FF     banks ahead, SS    overflow
=========== ============= ============= =================== ================== =========
top-cts-10  -1.1 ps       +15.2 ps      65.2 to 76.3 ps     118.7 to 137.8 ps
top-grt-06  -4.8 ps       -0.7 ps       62.1 to 71.5 ps     109.0 to 127.6 ps  1,500
=========== ============= ============= =================== ================== =========

Hold margin at the tiles' inputs (top-cts-14, top-grt-07)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair in the tree stage, and in the ECO's sessions, now scales the tiles' hold constraints
by 1.14 while it runs (``CTS_TILE_HOLD_DERATE``), which adds at least the 11 ps by which flat
timing's derates exceed the views at FF (see the flat timing record). Nothing else changed, and
the flush paths kept their figures::

    hold repair scales the hold checks of 8 tiles by 1.14
    [INFO RSZ-0032] Inserted 1625 hold buffers.
    worst hold at a tile input: 12.172985 ps at group[2].u_tile/frag_valid    (FF, on the views)

=========== ============= ============= ================= ============ =========
run         flush setup   hold, func FF tile inputs, hold hold buffers overflow
=========== ============= ============= ================= ============ =========
top-grt-06  -4.8 ps       -0.7 ps       +6.3 ps           1,122        1,500
top-grt-07  -4.8 ps       -0.7 ps       +12.2 ps          1,625        1,576
=========== ============= ============= ================= ============ =========

Not done: the detailed route, since global route did not end without overflow and the flush port
lacks its margin; the ECO; the top's sign-off; flat timing on this tree.


The banks' lead retuned on the routed tree (top-eco-12, top-eco-13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Routed, the banks led their tile's registers by 46.5 to 64.4 ps at FF, under 60 ps in six groups
(lead-probe-02), though the tree had tuned them to 62.1 to 71.5 ps on placement's estimates. Each bank
pin is reached from its group's feed through the north buffer (``clk_north_g<g>``, BUFx8, shared by
the group's two banks), one BUFx2 delay buffer (none in group 7) and the bank's BUFx8 driver
(``clk_bank_g<g>_<b>``) at the north end of the bank column (clkpath-probe-01). The ECO's functional
session (``flow/oitc_top/eco_func.tcl``, step 0) now measures every bank's lead at both corners on
the routed extraction, with the tile's latency from its views, and retunes each bank with less than
4 ps inside the specification's window (60 to 80 ps at FF, under 136 ps at every corner): among the
driver masters of ``ECO_BANK_DRIVERS``, each swapped in place and measured, with and without the delay
buffer, whose removal adds its stage as measured, it takes the plan with the widest margin. The
stages scale differently between the corners (leadopt-probe-01), which is what lets a plan move the
lead at FF without pushing SS over 136 ps::

    knob (group 0, bank 0)      at FF     at SS
    remove the delay buffer     +13.4     +24.8
    driver BUFx8 RVT            -3.3      -10.7
    driver BUFx8 SLVT           +2.0      +6.3
    driver BUFx6f               +2.1      +1.6
    driver BUFx12f              +3.8      +7.5
    driver BUFx4f               -2.4      -8.7

In top-eco-12 it retuned 14 banks and removed 12 delay buffers; group 3 kept its own (margins of 4.3
and 5.0 ps), and group 7, which has no delay buffer, took BUFx12f drivers. The routed result
(lead-probe-03, top-final-12 with its own extraction, which equals sign-off's) fell short of the
plans by 1.5 to 8.5 ps at FF: the larger drivers load the north buffer (2.2 ps later in group 0) and,
with the delay buffer gone, take the north wire's slower edge, so the stages do not add up:

======= ================== ================== ================== ==================
group   before, FF         planned, FF        routed, FF         routed, SS
======= ================== ================== ================== ==================
0       47.0, 47.7         64.6, 63.9         59.2, 57.2         124.3, 116.1
1       56.0, 56.4         66.4, 66.7         64.8, 65.3         119.5, 120.0
2       53.9, 53.7         67.4, 67.3         63.6, 63.8         124.3, 124.5
3       63.7, 64.4         kept               63.5, 64.3         113.8, 114.8
4       61.6, 62.5         71.0, 71.7         63.2, 63.2         114.9, 114.9
5       46.5, 46.8         64.0, 64.8         61.6, 61.2         125.9, 125.6
6       49.8, 49.2         65.4, 64.8         60.5, 61.7         119.4, 120.7
7       54.1, 54.6         63.1, 63.1         62.7, 64.9         127.9, 130.6
======= ================== ================== ================== ==================

(ps, bank 0 and bank 1; "before" is lead-probe-02 on top-final-11 with sign-off's SPEF, "planned" the
session's own figures on the extraction of top-route-08.) Group 0 stayed under 60 ps. Swapped in place
on top-final-12's routed database (northopt-probe-01), group 0's north buffer as BUFx10 and its east
driver as BUFx12f gave 62.0 and 62.9 ps at FF and 129.7 and 130.6 ps at SS; an SLVT or BUFx12f north
buffer reached 63 to 69 ps at FF but 135 to 148 ps at SS. The ECO now takes those two masters after
the plans (``ECO_BANK_MASTERS``), which top-eco-13 ran; its figures are in the routing record.
