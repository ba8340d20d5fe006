Top sign-off
============

``signoff run signoff/oitc_top.toml --out build/signoff/oitc_top -j 6 --record`` ran every check of
the top in its three modes on ``13_final.odb`` and ``oitc_top.gds`` of top-route-03, with the
routed tile's LEF, GDS and Liberty at slow, typical and fast. This first whole run (top-signoff-01)
took 33 minutes. The DRC deck, on 232 of the die's 1,160 windows, was the longest check and ran
alongside the others for nearly all of that time.

Its verdict is ``SIGNOFF FAIL oitc_top``: 15 checks passed. Ten more failed only because their
pending rows named no miss any longer (gatesim, equiv, rtl, antenna, power, ir, drc, corners,
parasitics, record), and those rows are now removed. Six checks are open, each with its row in
``signoff/pending``:

============ =========================================================================================
check        miss in top-signoff-01
============ =========================================================================================
structure    8 constant read-data bits and 23 unread AHB inputs not listed under ``[[allow]]``
slack        setup -52.3 ps at SS (257 endpoints), hold -38.2 ps at FF (1,243), removal -73.5 ps
             at SS in shift (rst_n to the group reset synchronizers)
clocks       clock-pin slew 162.8 ps at TT against 60 ps, 152 of 7,807 pins
electrical   35 pins over the 320 ps slew limit at SS, worst 464 ps
routing      33 router markers and 9 shorts, where chain bus wires meet a tile's M6 supply pins
lvs          one short joining VDD, VSS and two chain bus nets, from the same wires
============ =========================================================================================

The two structure items are the register map's own: above bit 15 only the ``ID`` register drives
read data, and no register is wider than 10 bits. Both are now listed under ``[[allow]]`` with
that reason, and ``signoff run --only structure`` on the same files then failed only on the
pending row, which is removed.

Timing
------

Of the 257 setup misses at SS, 256 run from ``flush_ready`` to the flush output register, the
FIFO's read pointer and its count (-40.8 ps on ``flush_data``), and the worst one from group 7's
east bank to its BIST comparator (-52.3 ps). Of the 1,243 hold misses at FF, 1,078 are the banks'
write data, address and enable inputs (up to -33.8 ps), where the banks lead their tile by only 31
to 44 ps at FF against the 60 to 80 ps of design review R8, and 108 are the tiles' fragment inputs.
No ECO repaired the routed top (see the routing record), so these are the route's own figures. Port
registers stand within the mean arrival at every corner (at most 38.7 ps of the 45.5 ps allowed at
SS).

Figures
-------

============================== ==========================================================
figure                         top-signoff-01
============================== ==========================================================
die                            1157.76 x 96.12 um (111,284 um2)
placed cells, cell area        31,940 cells, 5,231.5 um2 (macros 80,685.7 um2), 79.6%
synthesized cells              29,291
wire, vias                     676,865 um, 522,772
router markers                 33
DRC markers (judged)           0 on 232 windows; 242,052 in 16 rules that stock blocks
                               break too, which sign-off does not judge
power, virus workload          179.4 mW at TT (each tile 6.98 mW from its own run)
IR drop at the virus power     VDD 1.10% (7.71 mV), VSS 0.89% (6.22 mV), share 1.8%
coverage, mutants              98.9% of lines, 99.0% of branches; 90% and 100% in control
throughput                     8.0 fragments a cycle
============================== ==========================================================

IR drop
-------

``make ir-report`` scales each drop by 1.25 to the requirement's load and adds the tile's own worst
drop to the top's drop at each tile instance's supply pins. Every instance passes the 21 mV limit;
the least margin is 11.4 mV on VSS at group 2. Excerpt of ``build/ir_report/ir_virus.txt``::

  rail  instance            top mV tile mV  sum mV  x1.25 mV limit mV margin mV
  VDD   group[6].u_tile       5.13    2.23    7.35      9.19    21.00     11.81
  VDD   group[7].u_tile       5.17    2.23    7.40      9.25    21.00     11.75
  VSS   group[2].u_tile       4.78    2.89    7.67      9.59    21.00     11.41

The maps are ``doc/images/oitc_top_ir_vdd.png`` and ``doc/images/oitc_top_ir_vss.png``. The worst
nodes are clock buffers of the group taps (VDD at group 3, VSS at group 7), and the control region
shows the least drop.

Not checked
-----------

The DRC deck ran on the 232 windows that sign-off draws, not on all 1,160. The banks are black
boxes with no layout. The ASAP7 kit has no LVS deck, so LVS traced metal to the cells' pins and
extracted no device. Timing at the tiles uses their Liberty views, and flat timing is in its own
record.

Second whole run (top-signoff-02)
---------------------------------

``signoff run signoff/oitc_top.toml --out build/signoff/oitc_top -j 8 --record`` ran on
``13_final.odb`` and ``oitc_top.gds`` of top-route-04, the top's tree of top-cts-09 (see the clock
tree and routing records), with the routed tile of tile-rebuild-01. These results were read from
its console output while its DRC deck was still running; the session ended before that check and
the verdict line, so DRC on this layout is not judged here, and the figures were not recorded
into ``runs/signoff.csv``.

============ ================================================== ==========================================
check        top-signoff-02                                     top-signoff-01
============ ================================================== ==========================================
slack        setup -21.6 ps at SS (106 endpoints, TNS -0.71     setup -52.3 ps (257), hold -38.2 ps
             ns), worst ``flush_ready`` to ``flush_data[180]``; (1,243), removal -73.5 ps at SS
             hold -28.8 ps at FF (98), -12.0 at SS (2), -15.3
             at TT (10), worst BIST scan inputs; removal -16.6
             ps at FF and -10.3 ps at TT in shift, ``rst_n`` to
             group 4's reset synchronizer
clocks       clock-pin slew 67.1 ps at TT on 14 of 7,807 pins;  162.8 ps at TT on 152 pins
             two port registers 50.5 ps from the mean at SS
             (at most 45.5), group 6's reset synchronizer
electrical   5 pins over 320 ps at SS, worst 343.9 ps           35 pins, worst 464 ps
routing      passes: no router marker                           33 markers, 9 shorts
lvs          passes                                             one short
============ ================================================== ==========================================

These checks passed: lock, size, design, structure, placement, grid, crossings, equiv, macros, bench,
parasitics, corners, coverage, power, gatesim, ir, exceptions, constrained, sdc, rtl and mutants.
The rows of ``signoff/pending`` for routing and LVS are removed, and those for slack, clocks,
electrical and the bank lead carry the new figures. The hold report at FF in func lists its worst
paths only, which end at BIST, bank-mux and register-file scan inputs. The full list of 98 endpoints
was not read, so whether any bank input is among them is not known.

Not run on this layout: the end of the DRC deck, flat timing, the scan shift simulation of the top,
the IR report per tile instance and new IR maps. The IR maps in ``doc/images`` are still those of
top-signoff-01.

Third whole run, after the ECO (top-signoff-03)
-----------------------------------------------

``signoff run signoff/oitc_top.toml --out build/signoff/oitc_top -j 8 --record`` ran every check on
``13_final.odb`` and ``oitc_top.gds`` of top-eco-04 (flow of commit ``b0cce56``, see the routing
record), with the routed tile of tile-rebuild-01, and ended in 55 minutes with ``SIGNOFF FAIL
oitc_top``: 26 checks passed, slack and clocks are open, and electrical failed only because its
pending row had nothing left to cover. That row is now removed. The figures were written to
``runs/signoff.csv``.

============ ================================================== ==========================================
check        top-signoff-03 (after the ECO)                     top-signoff-02 (no ECO)
============ ================================================== ==========================================
slack        setup -41.2 ps at SS in func and mbist (261        setup -21.6 ps (106), hold -28.8 ps at FF
             endpoints, TNS -4.61 ns), worst ``flush_ready`` to (98), removal -16.6 ps at FF in shift
             ``flush_data[76]``, behind the shift session's
             hold buffer ``hold9089``; hold -12.2 ps at FF in
             func and shift on 1 endpoint, group 6's BIST
             comparator (``all_ones`` to ``any_one``'s scan
             input); removal passes
clocks       clock-pin slew passes; one port register 50.0 ps   67.1 ps at TT on 14 pins; two port
             from the mean at SS (at most 45.5), group 6's      registers 50.5 ps from the mean
             reset synchronizer
electrical   passes (no pin over a limit)                       5 pins over 320 ps at SS
drc          passes on 232 of the die's 1,160 windows; 241,507  not ended
             markers in 16 rules that stock blocks break too
             are not judged
routing, lvs pass                                               pass
============ ================================================== ==========================================

These checks passed as well: lock, size, design, placement, structure, grid, crossings, equiv,
coverage, bench, parasitics, corners, macros, power (180.1 mW at TT), gatesim, exceptions,
constrained, sdc, ir, rtl, mutants, levels and goals. Antenna does not apply (the kit has no
antenna rules). The ECO's shift session caused the setup loss (see the routing record), and its fix
has not run.

Fourth whole run, on the ECO's route of every net (top-signoff-04)
------------------------------------------------------------------

``signoff run signoff/oitc_top.toml --out build/signoff/oitc_top_final09 -j 4`` ran every check on
``13_final.odb`` and ``oitc_top.gds`` of top-final-09 (the route of every net, top-eco-09, on
top-route-08; see the routing record), the first whole run of a top on the signed-off tile
(tile-signoff-06's views). It took 94 minutes at four jobs, the DRC deck and the mutants the longest,
and ended ``SIGNOFF FAIL oitc_top``: 25 checks passed, slack is open, and routing, LVS, clocks and
record failed. The figures were not recorded (see record below).

============ ==========================================================================================
check        top-signoff-04
============ ==========================================================================================
slack        setup -33.1 ps at SS in func and mbist, 42 of 24,669 endpoints (TNS -0.61 ns), every one
             ``flush_ready`` to the output FIFO's read pointer and the flush output register, through
             ``hold10361`` (the ECO's hold buffer after the read enable's AO32); hold +2.1 ps at FF
             (group 4's BIST comparator into group 3's scan input), +17.0 ps at SS and +12.7 ps at TT;
             shift setup +3.0 ns
clocks       every item passes: the port registers stand within 36.7 ps of the mean arrival at SS
             (``flush_data[29]``, one of the late registers), 33.0 ps at TT and 36.4 ps at FF
             (group 6's reset synchronizer, early), against 45.5 ps; clock-pin slew 57.5 ps at TT
             against 60 ps. The check failed only on its pending row, which is now removed (item 5).
routing      8 router markers, on four ``chain_east`` nets where they meet a tile's outline: five
             around group 2's ``chain_east[209]`` at (463.2, 38.46) um on M4 to M6, three spacing
             markers on M2 and M4 in groups 0 and 5
lvs          one short, group 2's ``chain_east[209]`` to ``bank[1].u_sram.rdata[200]`` on M4 at
             (464.14, 38.46) um, the same place; no open
record       die and core area, wire length and power differ from ``runs/signoff.csv``, which holds
             top-signoff-03's figures on the earlier 1.57:1 tile
ir           VDD 1.35% (9.46 mV, at group 5's tile), VSS 1.10% (7.73 mV at a clock buffer), against
             1.8%, at 233.8 mW at TT (each tile at tile-signoff-06's 13.77 mW)
drc          passes: 258 rules, 0 markers judged (262,107 stock markers in rules that stock blocks
             break too are not judged)
============ ==========================================================================================

These checks passed as well: lock, size, placement, structure, design, grid, equiv, crossings,
parasitics, electrical, macros, corners, coverage (98.9% of lines, 99.0% of branches), power, bench,
exceptions, constrained, sdc, rtl, gatesim, mutants (28 of 30, 20 of 20 in control), levels and
goals. The geometry of the short: ``chain_east[209]`` runs from the merge cell in the 4 um channel
east of group 2's tile (``u_east_merge/_114_`` at x = 466.1 um) to a cell west of the tile (x =
404.5 um), over the tile in its M6 bands; at the tile's east edge it must come down through the
channel, where every M4 track at the bank's 0.144 um pitch carries a read data net from the bank's
pin (x = 468.24 um) to the tile's (x = 464.02 to 464.26 um), and the router ended with the wire's via
stack inside the tile's outline and an M4 stub on ``rdata[200]``'s track. Every route of the top on
this floorplan so far has ended with markers of this class.

Not run on this layout: the scan shift simulation of the top, the IR report per tile instance and
new IR maps. Flat timing was run on it (own-flat-routed-04, ``runs/own_checks_timing_ir.rst``).

Fifth whole run, after the ECO that keeps hold repair off ``flush_ready``'s cone (top-signoff-05)
----------------------------------------------------------------------------------------------------

``signoff run signoff/oitc_top.toml --out build/signoff/oitc_top -j 8`` ran every check on
``13_final.odb`` and ``oitc_top.gds`` of top-final-10 (top-eco-10, flow of commit ``e63355b``), with
tile-signoff-06's views, in 48 minutes, and ended ``SIGNOFF FAIL oitc_top``: 24 checks passed;
routing, DRC, LVS, clocks and record failed, and slack failed only because its pending row had
nothing left to cover.

============ ==========================================================================================
check        top-signoff-05
============ ==========================================================================================
slack        every item passes: setup +2.6 ps at SS in func and mbist (``flush_ready`` to
             ``flush_pixel[11]``; ``u_flush.u_fifo.count[0]`` and ``flush_data[153]`` within 0.4 ps of
             it), +111.7 ps at TT, +170.9 ps at FF, +3.0 ns in shift; hold +5.0 ps at FF
             (``flush_ready`` to ``u_flush.u_fifo.count[4]``, -10.9 ps under the flow's constraints
             in top-final-10), +14.4 ps at TT, +19.7 ps at SS; the pending row is removed
clocks       port registers within 35.1 ps of the mean at SS, 31.5 ps at TT and 37.1 ps at FF (45.5
             ps); clock-pin slew 61.2 ps at TT on two pins of ``u_flush.count`` (``count[2]`` the
             worst), against 60 ps (57.5 ps in top-signoff-04)
routing      16 markers in sign-off's count (12 in the router's report): shorts of group 2's
             ``chain_east[209]`` with VDD on M6 over the tile and with the tile's outline on M2 to M6
             at x = 463.2 um, spacing on M6; one spacing marker of group 5's ``chain_east[71]`` on M2
lvs          one short: VDD, group 2's ``bank[1].u_sram.rdata[209]``, ``chain_east[209]`` and the
             inside of group 2's tile
drc          rule M6.AUX.3 (M6 may not bend), 2 markers at (463.18, 37.57) and (463.18, 37.60) um on
             ``chain_east[209]``; the deck ran on 242 of the die's 1,210 windows; 261,919 markers in
             17 rules that stock blocks break too are not judged
record       die and core area, wire length, power and setup slack differ from ``runs/signoff.csv``
             (top-signoff-03's figures); renewed by a run with ``--record`` (below)
ir           VDD 1.35% (9.46 mV at group 5's tile), VSS 1.11% (7.74 mV), against 1.8%
============ ==========================================================================================

These checks passed as well: lock, size, placement, structure, design, grid, crossings, equiv,
bench, parasitics, electrical, corners, coverage, macros, power (233.8 mW at TT), exceptions,
constrained, sdc, gatesim, ir, rtl, mutants (28 of 30, 20 of 20), levels and goals.

``chain_east[209]``'s route was read in the final DEF and in a probe (route-one-probe-01). The net runs
from the merge cell in the channel east of group 2's tile to a cell in the channel west of it. Its
wire crosses the tile on M6 at y = 46.032 um, the lowest track of the middle band, in pieces, and
between them steps down on M7 to M6 runs at y = 40.272 and 35.024 um, outside the bands, over the
tile's own M6 supply pins; at the east edge its via stack stands inside the tile's outline. Its
global-route guide, kept through every ECO, runs on M4 from x = 404.1 to 466.3 um in one routing cell
row (y = 39.3 to 39.9 um), straight across the tile, whose abstract obstructs M1 to M6 but for the
bands. The global route accepts overflow (``-allow_congestion``; 525 at top-grt-13), so a net can be
given a guide through the tile, and the detailed router, which keeps near its guide, then leaves the
bands. Eleven of the twelve router markers and all of the short lie on this net. The likely fixes are
a guide in the bands for nets that cross a tile, or a global route without overflow over the tiles;
neither was run. A second probe on the same database (guides-probe-01) found 11 signal nets whose
guides pass more than 1 um inside a tile's outline on M2 to M5 or on M6 outside the bands, in groups
1, 2, 3, 4 and 6, all but one of them chain bus bits 193 to 212; the detailed router kept ten of them
in the bands and failed on one. A third probe (guide-fix-probe-01) gave the net a hand-laid guide in
the lowest band and routed it alone at eight threads: the router's first pass took 43 minutes over the
whole die and ended with 150 markers, and the probe was stopped half-way through the second pass, so
whether the net routes clean in the band is not known. ``doc/images/oitc_top_group2_final10.png`` draws group 2 of the final top, with
the net's M7 steps between the bands.

The clock slew was not traced to its wire. The ECO's route routes the changed cells' other nets again,
clock nets among them, after the repair session has judged the clock pins' slew on the earlier wires.

The figures were then renewed with ``signoff run signoff/oitc_top.toml --only
size,placement,slack,power,routing,parasitics --record --out build/signoff/record_top -j 8``, which
writes the figures of those checks to ``runs/signoff.csv``.

Sixth whole run, after the ECO that routes the tile crossings in the bands (top-signoff-06)
---------------------------------------------------------------------------------------------

``signoff run signoff/oitc_top.toml --out build/signoff/oitc_top -j 8`` ran every check on
top-final-11 (top-eco-11, flow of commit ``d4562ce``), with tile-signoff-06's views, in 40 minutes,
and ended ``SIGNOFF FAIL oitc_top``: 26 checks passed, and routing, DRC, LVS and clocks failed only
because their pending rows had nothing left to cover. Every check item passed.

============ ==========================================================================================
check        top-signoff-06
============ ==========================================================================================
slack        setup +3.1 ps at SS in func and mbist (``flush_ready`` to ``flush_pixel[11]``), +112.2 ps
             at TT, +171.8 ps at FF, +3.0 ns in shift; hold +5.0 ps at FF (``flush_ready`` to
             ``u_flush.u_fifo.count[4]``), +14.4 ps at TT, +19.8 ps at SS
clocks       clock-pin slew 42.9 ps at worst (61.2 ps in top-signoff-05); port registers within 35.2
             ps of the mean at SS, 31.6 ps at TT and 37.1 ps at FF (45.5 ps)
routing      no marker, no short
lvs          no short; the GDS's cells match the database
drc          no marker in the judged rules on 242 of the die's 1,210 windows; 261,833 markers in the
             17 rules that stock blocks break too are not judged
record       every figure within its tolerance of ``runs/signoff.csv``
ir           VDD 1.35% (9.46 mV at group 5's tile), VSS 1.11% (7.74 mV), against 1.8%
============ ==========================================================================================

These checks passed as well: lock, size, placement, structure, design, crossings, grid, equiv,
parasitics, electrical, corners, bench, coverage (98.9% of lines, 99.0% of branches), macros, power
(233.8 mW at TT), exceptions, constrained, sdc, gatesim, rtl, mutants (28 of 30, 20 of 20), levels
and goals.

The four pending rows were then removed, and the run repeated unchanged as top-signoff-07 (below).
``make ir-report SIGNOFF_TOP_OUT=build/signoff/oitc_top_signoff06`` passed on this run's ir folder
with the tile's: every tile instance at most 13.55 mV at 1.25 times the virus power (group 5, VDD),
7.45 mV inside 21 mV, as before. The top's scan shift passed through all 37 chains on top-final-11
(own-scan-top-11).

Seventh whole run: the top signed off (top-signoff-07)
--------------------------------------------------------

With the four rows gone from ``signoff/pending``, the same command on the same top-final-11 ran in 42
minutes and ended ``SIGNOFF PASS oitc_top``: 30 checks passed, and frozen, antenna, rebuilt and
faults had nothing to judge. Its figures equal top-signoff-06's in every check, so the record check
passed against ``runs/signoff.csv`` without a new ``--record``.

What stays open at the top lies outside sign-off's checks: flat timing misses setup at SS by 27.7 ps
into the tiles from the fragment valid ports (own-flat-routed-06), ``flush_ready`` has 3.1 ps of
setup margin against the 20 ps that the review asks, and six groups' banks lead their tile's
registers by less than 60 ps at FF on the routed top (lead-probe-02). Each has a row of its own in
``signoff/pending``, which sign-off reads as the project's own.

Eighth and ninth whole runs: the ECO's bank lead, SLVT chains and flush margin (top-signoff-08, -09)
----------------------------------------------------------------------------------------------------

``signoff run signoff/oitc_top.toml --out build/signoff/oitc_top -j 8`` on top-final-12 (top-eco-12,
flow of this session before its last two changes) ended ``SIGNOFF FAIL oitc_top``: 28 checks passed,
slack failed on one endpoint and record on the setup figure, which had moved from +2.6 ps to +25.3 ps.
Hold at FF was -1.9 ps on ``flush_ready`` to ``u_flush.u_fifo.count[4]`` in func, shift and mbist, the
register that setup repair with SLVT had made faster to reach. The ECO then gained step 6 and group
0's bank masters (the routing record), and top-eco-13 was signed off with ``--record -j 10`` on
top-final-13 (flow of commit ``0fc3c17``), which writes the figures to ``runs/signoff.csv``:

============ ================================== ==================================================
check        top-signoff-08 (top-final-12)      top-signoff-09 (top-final-13)
============ ================================== ==================================================
slack        setup +25.3 ps at SS; hold -1.9 ps setup +24.8 ps at SS (``u_flush.output_valid`` to
             at FF (``flush_ready`` to          ``flush_valid``; ``flush_ready`` to
             ``count[4]``)                      ``flush_data[138]`` +25.0 ps), +124.6 ps at TT,
                                                +171.6 ps at FF, +3.0 ns in shift; hold +3.2 ps at
                                                FF (group 0's ``chain_data_out[7]`` to
                                                ``flush_data[7]``), +14.4 ps at TT, +19.7 ps at SS
clocks       passed                             passed; mean arrival 577.0 ps at SS, 457.9 ps at
                                                TT, 389.5 ps at FF
routing      no marker, no short                no marker, no short
lvs          no short                           no short
drc          no marker in the judged rules on   no marker in the judged rules on 242 of 1,210
             242 of 1,210 windows               windows; 261,790 markers in the 17 rules that
                                                stock blocks break too are not judged
ir           VDD 1.35%, VSS 1.11%               VDD 1.35% (9.46 mV), VSS 1.11% (7.74 mV)
============ ================================== ==================================================

``make ir-report`` on top-signoff-09: every tile instance at most 13.55 mV (group 5, VDD) at 1.25
times the virus power, 7.45 mV inside 21 mV, as before.

top-signoff-09 ended ``SIGNOFF PASS oitc_top``: 29 checks passed, and record was not compared since
the run wrote its 17 figures to ``runs/signoff.csv`` (setup 0.024788 ns, hold 0.003227 ns, power
233.82 mW, cell area 5,482.4 um2, wire 713,440 um). Every other check of top-signoff-07 passed again,
mutants among them (28 of 30 and 20 of 20). ``signoff/pending`` now holds no row: flat timing passes
(own-flat-routed-07), ``flush_ready`` has +25.0 ps, and every bank leads by 60.4 to 65.3 ps at FF
(lead-probe-04).
