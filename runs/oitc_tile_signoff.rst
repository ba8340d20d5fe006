Tile sign-off
=============

``signoff run signoff/oitc_tile.toml --out build/signoff/oitc_tile -j 4`` runs every check of the tile
in both modes on ``13_final.odb`` and ``oitc_tile.gds``, which [files] now names. A whole run takes
about 12.5 minutes.

The first run (tile-signoff-01) was made on the final database of tile-route-02. Apart from the rows of
``signoff/pending`` that no longer failed, it missed four checks, all from two faults: one setup
endpoint at SS and one wire of the bank port that the router had left bent against a VDD via stack::

  fail setup/func/SS: -0.001942 ns, u_merge.u_tail.g_over[1].u_over.booth_two[2]$_DFF_P_/QN to sort_colour[111]$_DFF_P_/D
  fail shorts: 1 shorts: VDD to bank0_rdata[18] on M4 at 6.972 19.167 um
  fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (6.92, 19.18) in oitc_tile, (7.02, 19.18) in oitc_tile

The ECO stage removed both (see the ECO record). The second run (tile-signoff-02, on tile-eco-02, with
``--record``) passed every check, and failed only on the pending rows of the checks that now pass and
on ``record``, whose figures it wrote to ``runs/signoff.csv``. Those rows were then removed, and a
third whole run on the same files (tile-signoff-03) ended with ``SIGNOFF PASS oitc_tile: 27 passed``.

======================== ===================== =====================
figure                   tile-signoff-01       tile-signoff-02
======================== ===================== =====================
setup slack, SS func     -1.9 ps               +2.6 ps
setup slack, TT / FF     +96.4 / +149.0 ps     +112.8 / +157.2 ps
hold slack, FF / SS      +4.8 / +12.8 ps       +3.6 / +12.5 ps
setup slack, SS shift    +6.28 ns              +6.28 ns
clock latency, skew      254.6 ps, 34.7 ps     254.6 ps, 35.6 ps
port skew, clock slew    17.2 ps, 19.8 ps      17.5 ps, 19.4 ps
placed cells             22,122                22,124
utilization              69.0%                 69.0%
router markers           3                     0
DRC markers (judged)     2                     0
power, virus workload    6.97 mW               6.98 mW
IR drop                  0.41% (2.87 mV)       0.41% (2.89 mV)
======================== ===================== =====================

The limit of IR drop is the tile's share, 0.6% at the virus power. The DRC deck also finds 14,547
markers in 12 rules that stock blocks break too, which sign-off does not judge.

Not checked: the deck ran on 36 of the 54 windows of the die, the two mutants that survive were not
reviewed, and hold at the top against the tile's views is for the top's own runs.

Rebuilt from an empty build folder (tile-signoff-05)
----------------------------------------------------

``signoff run signoff/oitc_tile.toml --out build/signoff/oitc_tile -j 4 --record`` on the tile of
tile-rebuild-01 (see the ECO record), which make built from an empty build folder, gave
``SIGNOFF PASS oitc_tile``: 26 checks passed and 8 were not applicable. It took 20 minutes beside the
top's own stages. Every figure it recorded equals tile-signoff-04's: setup +2.6 ps, hold +3.6 ps,
6.98 mW, 2,875.6 um2 of cells. ``make check-m6-bands`` and ``make scan-shift`` on its final database
passed: no shape in the reserved bands, and all 4 chains shifted.

The 1.4:1 tile (tile-signoff-06)
--------------------------------

``signoff run signoff/oitc_tile.toml --out build/signoff/oitc_tile -j 4 --record`` on the final
database of tile-eco-04 and its GDS gave ``SIGNOFF PASS oitc_tile: 28 passed``, with frozen, macros,
antenna, levels, faults and record not applicable. It took 20 minutes beside the top's own stages.
The tile's configuration now holds the read data's earliest arrival (60 ps) and a ``[[rebuilt]]``
entry, which held the committed pin order (``doc/oitc_tile_pin_order.csv``) equal to the one that
the views stage had just written.

======================== ===================== =====================
figure                   tile-signoff-05       tile-signoff-06
======================== ===================== =====================
outline                  53.568 x 84.000 um    57.024 x 78.840 um
setup slack, SS func     +2.6 ps               +4.2 ps
setup slack, TT / FF     +112.8 / +157.2 ps    +123.3 / +155.4 ps
hold slack, FF / SS      +3.6 / +12.5 ps       +7.5 / +17.1 ps
setup slack, SS shift    +6.28 ns              +6.26 ns
clock latency, skew      254.6 ps, 35.6 ps     286.4 ps, 26.0 ps
port skew, clock slew    17.5 ps, 19.4 ps      14.2 ps, 23.4 ps
placed cells             22,124                19,369
utilization              69.0%                 64.3%
wire                     139,085 um            117,881 um
power, virus             6.98 mW (whole run)   13.77 mW (window)
IR drop                  0.41% (2.89 mV)       0.24% (1.67 mV)
======================== ===================== =====================

Sign-off's drop takes the tile's M6 pin shapes as ideal sources and is under the 0.6% share; the
project's own map under the same activity (tile-ir-after-02) reads 3.19 mV on VSS on the straps
stage's database with placement parasitics. ``make check-m6-bands`` on sign-off's final database
found no shape on M6 in the reserved bands (19,617 routed signal nets, 705 signal shapes on M6), and
``make scan-shift`` flushed all four chains (813, 813, 813 and 811 flops).

The mutants check passed with two survivors, which still have no test that catches them:

- survivor 15: the test enable of bank 0's read gate stuck at 1 at the write gate of bank 1;
- survivor 107 (control): ``~tile_idle`` stuck at 1 in the hazard unit's issue enable.

The bench's ``flush_stream`` run now ends with a FLUSH written while every port streams, and checks
that each tile resumes with one fragment, a one-cycle pause and then one fragment a cycle, one cycle
after the tile before it, and that every fragment lands in exactly one of the two flushes. Mutant
107 takes its second fragment a cycle early on all eight tiles and fails it. ``signoff run
signoff/oitc_tile.toml --only mutants`` on that bench (tile-mutants-01, outside the flow's build
folder) caught 29 of 30 and 20 of 20 in control. Survivor 15 changes only bank 1's write-data pins
between writes, which no port shows, and the specification's Verification section says why. The
whole tile sign-off was not run again on that bench.

Not checked: the deck ran on 36 of the 48 windows of the die, and the tile's hold at the top against
these views, which the top's own runs judge.

