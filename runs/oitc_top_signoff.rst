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
