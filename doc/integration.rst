===============================
troyes-oitc integration notes
===============================

``oitc_top`` is delivered to chip integration as a hardened block in ASAP7. It
holds eight instances of the hardened tile ``oitc_tile``, sixteen
``fakeram7_256x256`` banks and the shared logic, and runs its core clock at
1.1 GHz. The chip sees only the top's ports, its supply bumps and its views.
The tile's views are delivered too, because the top is timed, routed and
checked against them, and any change at the top reads them again.

The ports and registers are described in the interface document, and the
function, clocking and floorplan in the specification.

Figures below come from the run records, and each names the run that
recorded it. Unless a run says otherwise, they are of the tile on its outline
at RTL freeze (57.024 x 78.840 um) and of the top built on that tile
(top-final-13), both of the RTL before its repair at commit ``acc1617``. The
repaired RTL's top is not yet signed off (Hand-off views, below).

Hand-off views
==============

``make handoff`` builds both levels to their final databases through the
flow's own stages and collects every view in ``build/handoff``, with a
``SHA256SUMS`` list of the files. The tile's abstract, Liberty and pin order
come from its views stage (``make tile-views``). The same stage writes the
top's (``make top-views``), with the banks' and tiles' Liberty at every
corner. Nothing in that folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``oitc_top.gds``, ``oitc_tile.gds``
     - Layout of the final database. The top's GDS holds the tile's layout.
       The kit ships no layout of the banks, which are empty cells named
       ``fakeram7_256x256``.
   * - ``oitc_top.lef``
     - Abstract of the top. M1 to M9 are blocked over the whole die, and only
       the bump pins of ``VDD`` and ``VSS`` on M9 are open.
   * - ``oitc_tile.lef``
     - Abstract of the tile. M1 to M5 are blocked over the whole tile, and M6
       outside the reserved bands and the tile's M6 supply pins.
   * - ``oitc_top_{slow,typical,fast}.lib``, ``oitc_tile_{slow,typical,fast}.lib``
     - Timing models written by OpenSTA's ``write_timing_model``, one session
       a corner, on that corner's extracted parasitics with the clock tree
       propagated. Each level is read with its flow constraints, which use
       the functional clock periods and leave the test controls free, so the
       models hold the arcs of the scan and test paths as well as the
       functional ones. The clock ports have no driver in these sessions,
       because ``write_timing_model`` would add the driver's delay to every
       arc.
   * - ``oitc_top.v``, ``oitc_tile.v``
     - Final netlists, without taps, fill and decap.
   * - ``oitc_top_{slow,typical,fast}.spef``, ``oitc_tile_{slow,typical,fast}.spef``
     - Parasitics extracted from the final database. The kit has one set of
       extraction rules, so the three files are one extraction, named for the
       corner that they go with.
   * - ``oitc_top_{func,shift,mbist}.sdc``, ``oitc_tile_{func,shift}.sdc``
     - The constraints of each mode as OpenSTA reads them on the final
       database with both corners loaded. Each port budget is written against
       the named register nearest the mean clock arrival.
   * - ``oitc_tile_pin_order.csv``, ``oitc_top_pin_order.csv``
     - Every signal pin with its edge, layer and centre (see Tile pin order).

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - banks
     - tile inside the top
   * - slow
     - SS, 0.63 V, 100 C
     - TT view, 10% derate
     - ``oitc_tile_slow.lib``
   * - typical
     - TT, 0.7 V, 25 C
     - TT view, 10% derate
     - ``oitc_tile_typical.lib``
   * - fast
     - FF, 0.77 V, 0 C
     - TT view, 10% derate
     - ``oitc_tile_fast.lib``

Release 1.0's views come from its own build (release-build-02, a ``make
signoff`` in a clean clone begun on commit ``4d783a5`` and resumed on the
released flow's commit ``d57b6e0`` in the same folder, then ``make
handoff``). The tile in it
is the same layout as the tile whose figures this document gives. The top is
a sibling of top-final-13: its placement came out 0.2 um of wire different
at the same inputs, and its ECO and route followed. Where its figures differ
from those below, the release's are: ``core_clk`` at the top's registers
576.6, 457.4 and 388.9 ps at SS, TT and FF; ``fabric_clk`` 60.6, 43.8 and
34.3 ps; the banks 60.3 to 66.0 ps ahead of their tile's registers at FF and
114.6 to 131.8 ps at SS (lead-probe-05); setup +23.7 ps at SS and hold +4.5
ps at FF (top-release-01); every tile instance at most 13.55 mV at 1.25
times the virus power (own-ir-release-01), as below. The run record Releases
(section Release 1.0) compares every figure.

Release 1.0 holds the two faults that commit ``acc1617`` repairs
(``ahb_hreadyout`` low while ``hresetn`` is asserted, and layer 3 of a
``LAYERS = 3`` record written as zeros; the first is seen at the ports). The
repaired RTL's last build is release-build-09 (``make signoff`` of commit
``36a7307`` in a copy of the build folder of release-build-05, the clean build
of commit ``1c79c7e``, with the top's closing ECO and its threshold pass
added), which gives ``SIGNOFF PASS oitc_tile`` (tile-signoff-14) and ``SIGNOFF
PASS oitc_top`` (top-signoff-16: setup +33.7 ps at SS, hold +5.5 ps at FF),
and flat timing passes in every mode at SS and FF (setup +4.3 ps, hold +5.5
ps, own-flat-release-06). The build is not a clean one, no release holds it,
and ``make handoff`` was not run on it. A clean build of the same flow,
release-build-10, gave another layout, on which the closing ECO did not fit. The banks lead by 57.7 to 70.9 ps at
FF, under 60 ps at group 3's second bank (lead-probe-08, release-build-09).
The run record Releases says what ran.

Sign-off times every mode at all three corners with 5% derates on cells and
nets. Setup binds at the slow corner and hold at the fast one. The banks' one
view gets 10% on its delays and on its setup and hold checks (see
Estimates).

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port and edge
     - period
     - uncertainty (hold, setup)
     - shift mode
   * - ``core_clk``
     - ``clk``, centre of the south edge
     - 0.909 ns
     - 8 ps, 27 ps
     - 10 ns
   * - ``fabric_clk``
     - ``hclk``, west edge
     - 2.5 ns
     - 8 ps, 75 ps
     - 10 ns

The two clocks are asynchronous. The fabric clock runs at 400 MHz at most,
the frequency that the constraints time; it may run slower, and its frequency
may change only while ``hresetn`` is asserted. The core clock drives a balanced trunk from the south
edge to a tap under each tile, and the block's Liberty carries the latency of
its own tree, so the chip's clock tree ends at the block's clock pins.

The banks are clocked ahead of their tile's registers, so that hold at the
bank inputs is met at the fast corner (design review R8). The lead is tuned at
FF, where it must lie between 60 and 80 ps. It comes out of the bank request
budget at SS. At every corner it must stay under 136 ps, since the tile takes
the bank's read data as arriving no earlier than 60 ps after its registers'
mean clock.

*Latest recorded* clock figures:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean arrival at the top's registers (sign-off's clocks
       check)
     - 577.0 ps (top-signoff-09)
     - 457.9 ps (top-signoff-09)
     - 389.5 ps (top-signoff-09)
   * - ``core_clk``, tile registers behind the tile's clock pin (tile's
       routed views)
     - 218.0 ps, 195.4 to 240.6 ps (top-cts-04)
     - not recorded
     - 130.8 ps (top-cts-04)
   * - ``core_clk``, mean arrival at the tile's registers, tile alone, with
       the clock's driver
     - 286.4 ps (tile-signoff-06)
     - 205.2 ps (tile-signoff-06)
     - 159.3 ps (tile-signoff-06)
   * - ``fabric_clk``, mean arrival at the top's port registers
     - 60.6 ps (top-signoff-09)
     - 43.8 ps (top-signoff-09)
     - 34.3 ps (top-signoff-09)
   * - banks ahead of their tile's registers
     - 113.9 to 131.6 ps (lead-probe-04)
     - not recorded
     - 60.4 to 65.3 ps (lead-probe-04)

The bank lead was tuned after the clock tree on placement parasitics, to 62.1
to 71.5 ps at FF and 109.0 to 127.6 ps at SS (top-cts-13). Routed, six of the
eight groups then led by less than 60 ps at FF (46.5 ps at worst,
lead-probe-02), so the top's ECO retunes each bank's clock driver on the
routed extraction. On the final top (top-final-13, its own extraction, which
gives sign-off's parasitics) every bank leads by 60.4 to 65.3 ps at FF and at
most 131.6 ps at SS, and hold at the bank inputs passes at sign-off.

Resets
======

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in their own domain. Each is also brought into the other
domain, so that either reset alone leaves the register handshake in step.
Both clocks must run while a reset is asserted, because every register but
the reset synchronizers resets synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after the release
   * - ``rst_n``
     - 20 ``clk`` cycles and 5 ``hclk`` cycles
     - The automatic clear of all banks runs (about 300 core cycles), or BIST
       when ``mbist_en`` is high. Every ``fragN_ready`` stays low until it
       ends. AHB accesses get ERROR until the automatic clear ends, or until
       BIST's March test starts; during BIST commands are refused with ERROR
       and other accesses are served.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``clk`` cycles
     - ``ahb_hreadyout`` is high while ``hresetn`` is asserted, low for up to
       two ``hclk`` cycles after the release, and the first transfer is then
       served.

At power-up both resets must stay asserted until both clocks run, and then for
their minimum lengths. No order is required between the two releases, and
either reset may later be asserted alone. The effect of each alone is given in
the specification (section Resets alone and together).

In function and BIST the reset ports are bounded by one core period to every
register, and ``hresetn`` by one fabric period less the port's 1.0 ns budget
to ``ahb_hreadyout``, with no hold check. In shift mode ``test_mode`` bypasses the reset
synchronizers, and the tester drives both resets with the 3 ns shift budget.

Port budgets
============

Each budget is a port delay counted from the mean clock arrival at the
block's registers. An input may arrive at its pin up to its budget after that
clock edge, and an output leaves its budget of the period to the chip beyond
its pin. The block was closed with every input driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, so the chip's
drivers and loads must be no weaker and no larger.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func and mbist
     - shift
   * - ``fragN_*``, each way
     - ``core_clk``
     - 410 ps
     - 3 ns
   * - ``flush_*``, each way
     - ``core_clk``
     - 455 ps
     - 3 ns
   * - ``mbist_done``, ``mbist_fail``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - ``core_clk``
     - 455 ps
     - 3 ns
   * - ``ahb_*``, each way, ``scan_in[36]``, ``scan_out[36]``
     - ``fabric_clk``
     - 1.0 ns
     - 3 ns
   * - ``rst_n``, ``hresetn``
     - their own clock
     - one core period to every register; ``hresetn`` to ``ahb_hreadyout``
       one fabric period less that port's 1.0 ns
     - 3 ns
   * - ``scan_en``, ``test_mode``, ``mbist_en``
     -
     - static, held by case analysis
     - static, held by case analysis

In function the setup paths to ``scan_out`` are false, because a chain carries
data only while it shifts. Sign-off also holds every register on a port path
to within 5% of the period (45.5 ps at SS) of the mean arrival. In
top-signoff-09 every port register of the functional mode stood within
37.0 ps of it at SS, 33.0 ps at TT and 37.3 ps at FF (the last group 6's
reset synchronizer); in the shift mode, whose bound is 500 ps, within 54.3 ps.

The tile's own budgets, which the top meets at each tile instance, are derived
in the specification (section Tile port budgets).

Supply, bumps and reserved tracks
=================================

Supply enters only from a bump array of 16 um pads at a 50 um pitch in both
directions, centred on the die, with ``VDD`` and ``VSS`` alternating along
rows and columns. Under each pad the block's M9 straps of the pad's net are
the supply pins of its abstract, two straps to a pad. The array is 24
columns by 2 rows, 24 pads of each net, on the die of 1203.390 x 96.120 um
(sign-off's IR check in top-signoff-09 reads 432 source points a net, nine
along each strap). The die's width, and so the number of columns, follows the
tile's width.

The top's grid carries the supply down to every load:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - reach
   * - M9, M8
     - 1.6 um, on M9 eight of each net to a bump pitch, on M8 at 6.4 um
     - from the bump pins down to M7
   * - M7
     - 0.544 um at 10.8 um, crossing the tiles
     - each tile's M6 supply pins and the top's M6 straps
   * - M6
     - 0.288 um at 5.4 um, outside the reserved bands
     - the top's M5 straps
   * - M5
     - 0.12 um at 2.16 um
     - the rows, the bank columns and the banks' M4 supply pins
   * - M1, M2
     - rails
     - the top's cells

The tile's own grid is M1 and M2 rails, M5 straps and M6 straps between its
reserved bands, whose M6 shapes are the tile's supply pins.

Each layer over the block has one owner:

.. list-table::
   :header-rows: 1

   * - layers and region
     - owner
     - use
   * - M1 to M5 over a tile
     - tile
     - the tile's cells, wires and grid
   * - M6 over a tile, outside the reserved bands
     - tile
     - the tile's wires and its M6 supply pins
   * - M6 in the three reserved bands, at the same heights in every tile
     - top
     - the flush collection chain and the control buses that cross the
       tiles, with no wire or strap of the tile
   * - M7 to M9 over a tile, and every layer outside the tiles
     - top
     - the top's cells, its buses on M6 and M7, and its grid, with only
       supply on M8 and M9

The chip owns no track over the block, because the top's abstract blocks M1
to M9 over the whole die. The bands' heights above the tile's south edge are
``GRID_RESERVED_M6`` in the tile's settings and are listed in the
specification (section Sizes). They hold a third of the tile's M6 tracks.

The limit of static IR drop is 3% of 0.7 V (21 mV) per rail at 1.25 times the
power-virus power. It is shared out as 0.75% to the tile and 2.25% to the
top, which at the virus power that sign-off computes are 0.6% and 1.8%. The
drop counts from the M9 straps under the pads, so the drop in the bumps, the
package and the chip's own grid is not in it.

*Latest recorded* power of the virus workload and static drop at that
power:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - VDD
     - VSS
     - run
   * - top, power of the virus workload at TT
     - 233.8 mW in all, each tile at 13.77 mW
     -
     - top-signoff-09
   * - tile alone, power of the virus workload at TT
     - 13.77 mW in the virus window
     -
     - tile-signoff-06
   * - top, worst drop
     - 9.46 mV (1.35%)
     - 7.74 mV (1.11%)
     - top-signoff-09
   * - tile alone, worst drop
     - 1.38 mV (0.20%)
     - 1.67 mV (0.24%)
     - tile-signoff-06

Each tile instance adds the top's drop at its supply pins to the tile's own
worst drop, and the sum at 1.25 times the virus power must stay within 21 mV
(``make ir-report``). *Latest recorded* sums, in mV at 1.25 times the virus
power:

.. list-table::
   :header-rows: 1

   * - instance
     - VDD
     - VSS
   * - ``group[0].u_tile``
     - 13.48
     - 10.91
   * - ``group[1].u_tile``
     - 13.27
     - 10.85
   * - ``group[2].u_tile``
     - 11.81
     - 9.39
   * - ``group[3].u_tile``
     - 11.73
     - 7.11
   * - ``group[4].u_tile``
     - 12.49
     - 8.04
   * - ``group[5].u_tile``
     - 13.55 (the worst of all instances)
     - 9.54
   * - ``group[6].u_tile``
     - 13.35
     - 9.66
   * - ``group[7].u_tile``
     - 11.71
     - 9.70

All eight from top-signoff-09 with tile-signoff-06 (``make ir-report``); the
smallest margin to 21 mV is 7.45 mV.

Tile pin order
==============

The tile's bank ports are M4 pins on its west and east edges, in the pin
order of the bank that faces each edge, at least three M4 tracks apart. The
tile is shorter than its banks, so the top places it level with the centre of
the banks' pin span, and each bank pin meets its tile pin by a short jog in
the bank column. The fragment port is on the north edge, and the clock,
reset, scan and ``tile_*`` pins on the south edge, all on M5.

The table is written by ``flow/common/pin_order.py`` from the tile's abstract
when the views are built (``build/oitc_tile/oitc_tile_pins.csv``).
``make tile-pin-order`` copies the routed tile's table to
``doc/oitc_tile_pin_order.csv``, which is committed, and sign-off's rebuilt
check holds that copy equal to the one just built. Its first line names the
generator and its input.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``pin``
     - tile port
   * - ``edge``, ``layer``
     - edge of the tile and layer of the pin
   * - ``x_um``, ``y_um``
     - centre of the pin from the tile's south-west corner
   * - ``bank``
     - facing bank, ``bank0`` (west, mirrored) or ``bank1`` (east), for a bank
       port only
   * - ``bank_pin``
     - pin of the facing bank that the port meets
   * - ``bank_pin_y_um``
     - centre of that pin above the bank's south edge, as the bank is placed

Rows run along each edge in the order north, east, south and west, west to
east on the horizontal edges and south to north on the vertical ones.

Test
====

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``mbist_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 0
     - 0.909 ns and 2.5 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 10 ns and 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 0.909 ns and 2.5 ns

``test_mode`` may change only with the clocks stopped. ``mbist_en`` is read
while ``rst_n`` is asserted and must be steady before its release.

Scan
----

Every flip-flop but the synchronizers and reset synchronizers is a scan flop,
and the clock gates take ``scan_en`` as their test enable. The kit's scan flop
has only an inverted output, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - clock
     - flops
   * - ``4t + c`` (0 to 31)
     - chain ``c`` of tile ``t``, pins under that tile
     - ``core_clk``
     - 813, 813, 813 and 811 for ``c`` = 0 to 3 (own-scan-top-13)
   * - 32 to 35
     - the top's core chains, pins under the control region
     - ``core_clk``
     - 1,933, 1,933, 1,933 and 1,932 (own-scan-top-13)
   * - 36
     - the top's fabric chain
     - ``fabric_clk``
     - 44 (own-scan-top-13)

``make scan-shift`` shifts a pattern through every chain of a database and
takes each chain's length and inversion from its netlist.

Memory BIST
-----------

#. Hold both resets asserted with both clocks running, ``test_mode`` and
   ``scan_en`` low, and set ``mbist_en`` high.
#. Release ``hresetn`` and ``rst_n`` after their minimum lengths.
#. BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
   up r0) on all sixteen banks in parallel at core speed, and then clears
   every bank. Fragments wait with ready low, and commands are refused with
   ERROR.
#. ``mbist_done`` rises 2,863 core cycles after the release of ``rst_n`` and
   stays high until the next reset. ``mbist_fail`` is high with it when any
   bank failed.
#. ``BIST_FAIL`` (offset 0x010) gives the failing banks, bit ``2t + k`` for
   bank ``k`` of tile ``t``. The block then runs as in function.

Estimates
=========

These figures rest on the banks' typical-only model or on an abstract, and
are estimates:

- Every path to and from a bank at SS and FF, and so the bank read data and
  request budgets, hold at the bank inputs and the bank lead. The banks' only
  view is at TT, used at every corner with the 10% derate.
- The top's Liberty at the slow and fast corners wherever a bank is on the
  path.
- The banks' power, counted at 4 mW each as if accessed every cycle, and
  their share of the top's IR drop.
- The top's timing in sign-off, which reads the tiles as their Liberty views.
  Flat timing across the hierarchy (``make flat-timing``) covers the paths
  inside the tiles.
- Each tile instance's own IR drop, which is the tile's worst drop in its own
  run (``dut.group[0].u_tile`` of the virus workload), added to every
  instance.

Not checked
===========

- The top is signed off (top-signoff-09), and flat timing passes in every
  mode at SS and FF (own-flat-routed-07), with thin margins: +1.6 ps of setup
  into group 2's tile from ``frag2_valid`` and +3.2 ps of hold. Release 1.0's
  ``make signoff``, resumed across two commits in one build folder and so
  not the single clean run that the sign-off criterion asks for, passed at
  both levels with every project check (release-build-02), flat timing among them (setup
  +2.1 ps at SS, hold +4.1 ps at FF, own-flat-release-01).
- The views that ``make handoff`` adds for the top (its Liberty at three
  corners and its abstract) and the mode constraints have not been read back
  by a timer, a router or a chip-level check. The top's Liberty was not
  compared with flat timing.
- DRC of the top ran on the 242 of its 1,210 windows that sign-off draws. The
  kit has no LVS deck, so LVS traced metal to the cells' pins and extracted no
  device. The banks have no layout, so DRC and LVS see only their abstract.
- No test patterns were generated. The scan shift simulation has no delays,
  and capture at speed is not timed as a mode of its own.
- The kit has no electromigration or antenna rules, and the grid is signed off
  on static IR drop alone. Dynamic drop was not analysed.
- The tile registers' latency behind the tile's clock pin at TT, and the
  bank lead at TT, were not recorded.
