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
