Flat timing, reserved M6 bands and IR drop per tile instance
============================================================

Three of the project's own checks read what sign-off writes for both levels. ``make flat-timing`` times
``oitc_top`` with its eight tiles read as netlists, ``make check-m6-bands`` holds the routed tile to its
reserved M6 bands, and ``make ir-report`` adds the top's drop at each tile's supply pins to the tile's own
drop and draws maps of the top. By default they read ``build/signoff/oitc_top`` and
``build/signoff/oitc_tile``, which do not exist yet, so every run below is on the placed databases or on
scratch copies made for the purpose. No figure here is a sign-off figure.

Flat timing
-----------

``scripts/flat_timing.py`` runs ``scripts/flat_timing.tcl`` in OpenSTA, one session for each mode
(func, shift, mbist) and corner (SS and FF), two sessions at a time. A session reads the kit's Liberty of
its corner as the flow's ``kit.mk`` unzips it, the bank's Liberty, the top's and the tile's
``layout/final.v``, and links ``oitc_top`` with the tiles as hierarchical instances. It then reads the
top's ``parasitics/CORNER.spef`` and the tile's once for each instance with ``read_spef -path``, sources
``sdc/oitc_top_MODE.sdc`` with ``clock_tree_built`` set, propagates the clocks and reports setup and hold
WNS and TNS, the worst paths and the worst paths through the tiles' input and output pins. A session fails
on negative slack, on a file that is missing or cannot be read, on any leaf instance without a Liberty
cell, on fewer than eight tile netlist instances, and on any driver without parasitics or with loads
outside its parasitic network. Without parasitics or with ideal clocks it ends ``INCOMPLETE`` (exit
status 2), which make counts as a failure.

The kit's clock gates give their falling arc the condition ``(ENA) + (!ENA * SE)``. OpenSTA then
disables the default arc whenever ``scan_en`` is held at 1, and the gated registers go untimed in shift
mode. The run-time copy of each SEQ library drops that condition.

Run own-flat-placed used netlists written by ``scripts/write_netlist.tcl``, as ``make flat-netlists`` runs
it, from copies of ``build/oitc_top/8_place.odb`` and ``build/oitc_tile/8_place.odb`` taken while both flows
were still running, without parasitics and with ideal clocks::

  make flat-timing FLAT_TOP_NETLIST=build/flat/placed/oitc_top.v FLAT_TILE_NETLIST=build/flat/placed/oitc_tile.v \
    FLAT_TOP_PARASITICS=none FLAT_TILE_PARASITICS=none FLAT_CLOCKS=ideal FLAT_OUT=build/flat/placed

The design links with 172,592 leaf instances. Each session took about 45 s.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - worst hold into and out of the tiles (ps)
   * - func
     - SS
     - +108.6
     - +6.4
     - 0
     - +30.9, +67.8
   * - func
     - FF
     - +274.1
     - -3.3
     - -209.9
     - +10.5, +1.4
   * - shift
     - SS
     - +3654.4
     - -4.7
     - -9.4
     - +30.9, +67.8
   * - shift
     - FF
     - +3808.3
     - -9.7
     - -229.2
     - +10.5, +1.4
   * - mbist
     - SS
     - +108.6
     - +6.4
     - 0
     - +30.9, +67.8
   * - mbist
     - FF
     - +274.1
     - -3.3
     - -209.9
     - +10.5, +1.4

The hold misses at FF are at the bank address inputs (55 ps of hold with the typical-only derate), which
the banks' early clock will cover once the top's tree exists. The one at SS in shift mode is the removal
check of ``hresetn`` at the fabric reset synchronizer. Setup is far better than in the placed runs of
either level because wires count as zero here. The worst setup path across the boundary runs from a
group's reset synchronizer through the tile's ``rst_n`` and the gating of ``frag_ready`` to
``fragN_ready``, which the levels time only against budgets.

The same netlists with propagated clocks, before any clock tree, gave a setup WNS of -7577.8 ps in func at
SS and took 3 minutes 20 s. To test the readers, the tile's SPEF of the scratch tile below was read for
all eight instances. Every driver inside the tiles was annotated, and only the tile output buffers, whose
loads lie in the top, were partly annotated. A top SPEF could not be tried, because the top has no routed
database yet. Whether the reader joins the top's network of a boundary net to the tile's is therefore
open until the first real run.

Each bad input failed the run with exit status 1:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the top's netlist given as the tile's
     - ``FAIL load: 8 instances have no Liberty cell: group[0].u_tile (oitc_tile), ...``
   * - a tile netlist that does not exist
     - ``flat_timing: FAIL, build/flat/placed/missing.v does not exist``
   * - a parasitics folder without ``FF.spef``
     - ``FAIL load: build/flat/nothing/FF.spef does not exist``
   * - a top SPEF cut after its header
     - ``FAIL load: .../SS.spef: Error: 1670 ... line 15, syntax error``
   * - a top SPEF with one net, beside the tile's SPEF
     - ``FAIL load: 29919 drivers without parasitics and 9130 partly annotated``
   * - the placed netlists (hold before the tree)
     - ``FAIL func fast: negative slack`` in four of six sessions

Routed run (own-flat-routed-01)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the outputs of top-signoff-01 and tile-signoff-03 links 208,948 leaf
instances. Its first run failed in every session with 3,156 drivers without parasitics and 6,415
partly annotated. Two causes were found:

- The kept merge module's cells and nets reach the flat netlist as escaped names with a slash
  (``\group[2].u_flush_group.u_east_merge/_059_``). The netlist reader keeps the slash escaped and
  the SPEF reader, under the SPEF's own divider, does not, so none of the module's nets was
  annotated. ``scripts/flat_timing.py`` now reads run-time copies of the top's netlist and SPEF in
  which that slash is written ``__h__``. A copy that only escaped the slash in the SPEF changed
  nothing.
- 2,957 drivers have no load: the dummy loads of both levels' clock trees (2,934) and the 23 unread
  AHB inputs. A driver whose net has no load now counts as annotated, and every other unannotated
  driver still fails the session.

Each session then took about 4 minutes:

====== ====== =============== ================ ================ ===================== =====================
mode   corner setup WNS (ps)  setup TNS (ps)   hold WNS (ps)    hold TNS (ps)         into / from tiles,
                                                                                      hold (ps)
====== ====== =============== ================ ================ ===================== =====================
func   SS     -58.0           -9,955.9         -6.7             -14.7                 -3.0 / +49.8
func   FF     +120.5          0                -38.2            -19,159.6             -23.7 / -22.1
shift  SS     +3,141.3        0                -48.2            -130.5                -3.0 / +49.8
shift  FF     +3,476.5        0                -48.3            -19,321.6             -23.7 / -22.1
mbist  SS     -58.0           -9,955.9         -6.7             -14.7                 -3.0 / +49.8
mbist  FF     +120.5          0                -38.2            -19,159.6             -23.7 / -22.1
====== ====== =============== ================ ================ ===================== =====================

The worst hold paths at FF out of the tiles run from a tile's write-data register to its bank
(-22.1 ps), the case of design review R8, and those into the tiles from a fragment input port to the
tile's skid register (-23.7 ps). Flat hold TNS at FF is about twice sign-off's at the top (-9.1 ns),
which reads the tiles only through their views, and the setup WNS at SS is 5.7 ps worse than
sign-off's. With a copy of the top's SPEF that lacks one
net's parasitics (``*D_NET *1``), the session failed as it should::

  FAIL load: 1 loaded drivers without parasitics and 0 partly annotated

Routed runs after the second and third sign-off (own-flat-routed-02, own-flat-routed-03)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` ran again on the outputs of top-signoff-02 (top-route-04, no ECO; run
own-flat-routed-02, ``FLAT_OUT=build/flat/route04``) and of top-signoff-03 (top-eco-04; run
own-flat-routed-03), each with the tile's sign-off outputs of tile-signoff-05. Both failed on
negative slack, as they should while the top misses; every session annotated every loaded driver.

=================== ============================== ============================== ======================
run                 setup at SS, func and mbist    hold at FF, every mode         hold at FF into / from
                                                                                  the tiles
=================== ============================== ============================== ======================
own-flat-routed-01  -58.0 ps (TNS -9.96 ns)        -38.2 ps func, -48.3 ps shift  -23.7 / -22.1 ps
own-flat-routed-02  -25.3 ps (TNS -1.15 ns)        -28.8 ps (TNS -3.67 ns)        -23.8 / +11.9 ps
own-flat-routed-03  -45.3 ps (TNS -5.76 ns)        -12.2 ps (TNS -0.19 ns)        -4.7 / +11.1 ps
own-flat-routed-04  -56.2 ps (TNS -5.13 ns)        +2.1 ps                        +2.5 / +29.6 ps
own-flat-routed-05  -27.7 ps (TNS -3.18 ns)        +5.4 ps                        +7.2 / +28.7 ps
own-flat-routed-06  -27.7 ps (TNS -3.19 ns)        +5.2 ps                        +6.5 / +28.7 ps
=================== ============================== ============================== ======================

At SS, hold is +17.3 ps in own-flat-routed-03 (-12.0 ps in own-flat-routed-02) and into the tiles
setup is -7.7 ps. Flat setup at SS is 4.1 ps worse than sign-off's at the top (-41.2 ps), and flat
hold at FF equals it (-12.2 ps): after the ECO, no path into or out of a tile is worse flat than
the top's own worst. Hold into the tiles at FF is still 4.7 ps short, a miss that sign-off at the
top, which reads the tiles' views, does not show.

own-flat-routed-04 ran on the outputs of top-signoff-04 (top-final-09, the first top on the
signed-off tile; ``make flat-timing SIGNOFF_TOP_OUT=build/signoff/oitc_top_final09
FLAT_OUT=build/flat/signoff09``) with those of tile-signoff-06, in 21 minutes, and failed on setup
at SS only. Hold now passes flat in every mode at SS and FF, into the tiles too (+2.5 ps at FF): the
top's hold repair scales the tiles' hold checks by 1.14 (top-cts-14 on). Setup at SS is -56.2 ps:
the worst paths are ``flush_ready``'s class (-33.1 ps at sign-off, worse here by the derates), and
into the tiles -24.5 ps on three paths from ``frag2_valid``, ``frag6_valid`` and ``frag4_valid``
(-7.7 ps in own-flat-routed-03). The worst, into group 2's ``u_frag_in.skid_rgba[20]``, passes four
of the top's hold buffers and its input buffer (126 ps at SS) before the tile's pin. The ECO's setup
repair put 43 ps of setup uncertainty on the tiles' clock pins for the views' missing derates, but
took it off before hold repair, whose setup check then had no tile margin: the hold buffers that lift
hold into the tiles spend the margin that setup repair kept. The likely fix, not run, is to keep that
uncertainty while hold is repaired. Item 7 is open.

own-flat-routed-05 ran on the outputs of top-signoff-05 (top-final-10, after the ECO that keeps hold
repair off ``flush_ready``'s cone; ``FLAT_OUT=build/flat/signoff10``) with those of tile-signoff-06,
in 18 minutes, and again failed on setup at SS only. ``flush_ready``'s class now passes flat too;
every miss left is into a tile, from the fragment valid ports: the worst -27.7 ps into group 2's
``u_frag_in.skid_rgba[20]`` from ``frag2_valid``, then group 2's skid registers and group 6's, 10
endpoints in the ten worst of the functional mode. Hold passes in every mode at SS and FF (+5.4 ps,
+7.2 ps into the tiles). The fix named above was not run.

own-flat-routed-06 ran on the outputs of top-signoff-06 (top-final-11, after the ECO that routes
the tile crossings in the bands and splits the long clock leaf; ``make flat-timing
SIGNOFF_TOP_OUT=build/signoff/oitc_top_signoff06 FLAT_OUT=build/flat/signoff11``) with those of
tile-signoff-06, in 23 minutes, and gave the same result: setup -27.7 ps at SS into group 2's tile
from ``frag2_valid``, hold passing in every mode (+5.2 ps, +6.5 ps into the tiles at FF). The cause
is below.

The fragment valid ports' window (fragwin-probe-01, lead-probe-01)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on top-final-10 with sign-off's SPEF of top-signoff-05, the top's functional constraints and
the tiles' views, one corner a session, timed ``frag2_valid`` and ``frag7_valid`` into their tiles.
On the views both sides pass: hold at FF +23.1 ps (group 2) and +46.5 ps (group 7), setup at SS
+11.7 ps (group 2). Group 2's port passes four hold buffers and its input buffer on the top, 55.4 ps
at FF and 126.3 ps at SS::

    FF hold   reference register (u_flush.u_fifo.write_pointer[4]) clock     362.0 ps
              frag2_valid, hold10184, hold9780, hold7811, input252, hold7812 418.4 ps at the pin
              tile clock pin 288.3 ps, uncertainty 8.0, view's hold time 99.1 395.3 ps needed
    SS setup  reference register (u_flush.u_fifo.slot[0].value[24]) clock    623.1 ps
              input delay 410.0, the same five buffers                     1161.9 ps at the pin
              tile clock pin 1266.3 ps, uncertainty 27.0, view's setup 65.6 1173.6 ps required

Flat timing gives the same path -27.7 ps at SS (own-flat-routed-05), 39.4 ps worse than the views.
Two differences make it up:

- the reference register: flat timing counts the port budgets from the register nearest the mean
  arrival over every register, the tiles' too, which is later; its reference stands at 642.9 ps
  against 623.1 ps here, so the port's data start 19.8 ps later;
- the tile's 5% derates, which the views leave out: the tile's data path from its pin (306.6 ps with
  the late derate) and its register's clock, about 20 ps on this path, against the 16 ps that the
  ECO's setup repair keeps at the tiles' clock pins.

The hold buffers are there because the tiles' registers are clocked after the port's reference
register, and because the two lie on branches that share only the clock's root buffer, so the 5%
derates act on almost all of both latencies. Measured with the clock arrival at each tile's clock
pin (the mean of its early and late arrival) and the views' own latency (144.1 ps at FF, 245.4 ps
at SS), group 2's registers stand at 413.9 ps at FF and 628.7 ps at SS, 32.8 ps and 35.3 ps after
the reference without derates (381.1 ps and 593.4 ps). With the derates the capture clock comes
72.6 ps after the launch at FF, for hold, and 25.8 ps before it at SS, for setup. The hold buffers
that cover the first cost about 2.2 times as much at SS (BUFx2: 11 ps at FF, 25 ps at SS). With the
8 ps hold margin and the 14 ps that the top's hold repair adds for the views' missing derates (the
1.14 scale), no buffer count meets both corners flat on this path. Keeping the 43 ps of setup
uncertainty during hold repair would only leave the hold misses unrepaired, so it was not run.

The cause is thus in the tree, not in the repair: either the tiles' registers are brought to the
reference's arrival (a tile clock earlier by about 33 ps, which the paths out of the tiles, +28.7 ps
of hold flat, and the banks' lead must then absorb), or each tile takes its own
fragment inputs' hold on its short branches, with a minimum input delay that allows for the top's
early launch, so that the long branch of ``frag_valid`` to its skid enables carries no hold buffer.
Either needs a new tree or a new tile and a new top route. Neither was run. Which reference the
flat check should use (the top's registers, as sign-off and the top's hand-off views do, or every
register) is a question for the specification's port budgets; the flat script keeps every
register, the stricter reading.

The same probe gave the banks' lead after routing (lead-probe-01: each tile's clock pin plus the
view's latency, less the bank's clock pin, on sign-off's SPEF): 46.5 to 64.3 ps at FF and 97.3 to
117.2 ps at SS, against 62.1 to 71.5 and 109.0 to 127.6 ps after the tree on placement parasitics.
Six of the eight groups lie below the specification's 60 ps at FF (group 5 at 46.5 ps, group 0 at
47.0 ps); every lead stays under 136 ps. Hold at the banks' inputs passes at sign-off at FF
(top-signoff-05). The lead is open.

The fragment valid chains in SLVT (flatvt-probe-01, flatplan-probe-01)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of each ``frag<g>_valid`` chain (its input buffer and the hold buffers of the top's
repair) lies between hold at FF and setup at SS, both in flat timing. With the derates a buffer of
the chain counts early at FF and late at SS, so what decides whether a buffer count fits the window
is how much slower the buffer is at SS than at FF. The kit's views give, for a BUFx2 at 11 ps of
input slew and 0.7 fF::

    RVT   FF 13.8 ps   SS 25.6 ps   1.85
    LVT   FF 11.6 ps   SS 19.8 ps   1.70
    SLVT  FF 10.2 ps   SS 16.4 ps   1.61

With the derates (1.05 late, 0.95 early) group 2's window allowed at most 2.02: the five RVT
buffers of its chain took 55.4 ps at FF (hold +10.6 ps) and 126.3 ps at SS (setup -27.7 ps).
flatvt-probe-01 ran the flat session of top-signoff-07 and tile-signoff-06 in func, swapped each
chain's buffers for their SLVT twins in place (OpenSTA's ``replace_cell``), and then added one and
two SLVT BUFx2 in front of the tile (``make_instance``, no wire)::

    group   as built            SLVT chain          SLVT, one added
            setup SS  hold FF   setup SS  hold FF   setup SS  hold FF
    0       -13.4     +25.3     +5.1      +20.3     -9.8      +28.2
    1        -5.7     +15.6     +22.8     +7.9      +7.8      +15.8
    2       -27.7     +10.6     +18.6     -2.1      +3.7      +5.9
    3       -17.7     +27.5     +1.3      +22.3     -13.5     +30.2
    4       -17.4     +19.2     +20.1     +8.9      +5.2      +16.8
    5        -8.1     +22.6     +20.4     +14.8     +5.4      +22.7
    6       -20.3     +30.7     +5.0      +23.7     -10.0     +31.7
    7       (not printed) +34.5 -2.5      +30.9

(ps; group 7's slow line came from flatplan-probe-01, which repeated the SLVT chains with one buffer
added in group 2 only.) An SLVT BUFx2 on the chain is worth about 15 ps of setup at SS and 8 ps of
hold at FF. The ECO therefore makes every chain SLVT after its hold repair, adds one SLVT buffer in
group 2, whose tile clock pin comes about 30 ps after the others' (clkpath-probe-01: the west branch
of its trunk net is 24.6 ps slower at FF than the east one), and takes out one hold buffer in groups
0, 3 and 6 and two in group 7, where the SLVT chain kept 20 to 31 ps of hold and little setup
(``ECO_VALID_CHAIN_ADD``). Expected from these figures: every port at least +3.7 ps of setup and +5.9
ps of hold, group 2 the thinnest. The top used no SLVT cell before; the specification allows 28%.

flatplan-probe-01 also showed what the fragment ports had hidden: with every fragment valid port
near zero the worst flat setup path is ``flush_ready`` to the flush output register at -16.7 ps,
the path that sign-off passes at +3.1 ps. The flat check counts the port budgets from the register
nearest the mean of every register, the tiles' too, which stands about 20 ps later than the top's
own (see above), so each of the top's input paths loses those 20 ps in flat timing and each output
path gains them. The design review asks 20 ps on ``flush_ready`` (T3), which covers it; the ECO's
setup repair now keeps that margin on the registers behind ``flush_ready`` and may use SLVT there.

Flat timing of the top with those chains passed in every mode at SS and FF (own-flat-final-13, on
top-final-13's own netlist and extraction, and own-flat-routed-07 on top-signoff-09's outputs, with the
same figures): setup +0.8 ps at SS (``flush_ready`` to
``flush_data[138]``, one of the registers that the ECO's step 6 gave a hold buffer) and +1.6 ps into
the tiles (``frag2_valid`` into group 2's skid registers, the group whose tile clock comes late);
hold +3.2 ps at FF, +5.9 ps into the tiles, +43.2 ps out of them. The margins are thin: group 2's
window and the flush port's are what the late tile clock of group 2 and the flat check's later
reference register leave.

Why the tile's views are kinder than flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's timing views leave out its 5% derates. ``write_timing_model`` writes each input's setup
and hold constraint from the nominal delays, although the session that writes it has read the
tile's SDC with its derates. At the top, the derates then apply only to the top's own cells and
wires, and to the views' delay arcs, but not to the clock latency and input path inside a tile that
a constraint stands for. Flat timing derates both. Measured on the routed tile before its ECO (the
views of ``build/oitc_tile_pre``), with the tile's SDC and SPEF, from ``frag_depth[0]`` to
``head_depth[0]``::

    FF hold, falling data: capture clock 159.6 ps (late derate), hold 4.9 ps, input path 60.9 ps
                           (early derate): 103.6 ps needed; the fast view's hold_rising: 92.7 ps
    SS setup, falling data: input path 162.5 ps, capture clock 234.3 ps, setup 18.7 ps: -53.1 ps;
                           the slow view's setup_rising: -69.3 ps

With the derates set to 1.0 the same session gives 92.8 ps of hold, which is the view's figure. So a
path into a tile is about 11 ps kinder in hold at FF and 16 ps kinder in setup at SS when timed on
the views, 5% of the tile's clock latency and input path. That is the size and the direction of the
miss into the tiles in own-flat-routed-03 (hold -4.7 ps flat, met at the top's sign-off). The top's
repair needs that margin at the tiles' inputs: at least 11 ps of hold at FF and 16 ps of setup at
SS, or views that carry the derated constraints. Neither is in the flow yet.

In flat timing each constraint grows by 5% of the tile's clock latency plus its input path, so the
margin is additive. OpenSTA's ``set_timing_derate -cell_check`` on a tile instance scales the
view's constraint instead: a probe on the top's placed database (``group[0].u_tile/frag_depth[0]``,
SS views) moved hold slack from +160.3 to +134.0 ps with ``-early 1.2`` and setup slack from +277.9
to +292.1 ps with ``-late 1.2`` (to +263.8 ps with ``-late 0.8``). The early factor therefore acts on
hold and the late factor on setup, in proportion to each pin's constraint, whose sign differs from
pin to pin in setup. It can stand in for the hold margin only, and the top's hold repair now uses
it (top-cts-14). The setup margin into the tiles is still missing.

Reserved M6 bands
-----------------

``scripts/check_m6_bands.py`` reads the bands from ``GRID_RESERVED_M6`` in ``flow/oitc_tile/settings.mk``
and counts every M6 shape inside them: signal wires and the M6 parts of their vias, pins, and supply
straps. It fails on any such shape and on a database with no routed signal net, and prints the first ten
offenders. By default it reads the tile's database as sign-off exports it
(``build/signoff/oitc_tile/layout/final.odb``), and ``M6_DATABASE`` names another.

The scratch database is a copy of ``build/oitc_tile/8_place.odb`` routed by global routing and two
iterations of detailed routing on M2 to M6, without a clock tree or fill, which left 792 router
violations. It passed in 3.5 s::

  PASS m6_bands/routed: 18431 routed signal nets, 69 signal shapes on M6
  PASS m6_bands/signal: 0 shapes on M6 in the reserved bands

A copy of the tile flow's detailed-routed ``build/oitc_tile/11_route.odb`` (3 router violations, before
fill) also passed::

  make check-m6-bands M6_DATABASE=<copy of 11_route.odb>
  PASS m6_bands/routed: 22375 routed signal nets, 3267 signal shapes on M6
  PASS m6_bands/signal: 0 shapes on M6 in the reserved bands

With one M6 wire and one M5 to M6 via drawn into the bands on a copy of the scratch database, it failed
with exit status 1::

  FAIL m6_bands/signal: 2 shapes on M6 in the reserved bands
  offender wire of m6_band_probe at x 19.984 to 30.016, y 17.984 to 18.016 um
  offender via of m6_band_probe at x 39.977 to 40.023, y 42.984 to 43.016 um

It also failed on the placed database (``0 routed signal nets``), on a database that does not exist, and
with the top's settings, where ``GRID_RESERVED_M6`` is not a list of numbers.

IR report and maps
------------------

``scripts/ir_report.py`` reads ``VDD.voltage.csv`` and ``VSS.voltage.csv`` of the top's and the tile's ir
folders, one row for each instance's supply pin with its voltage. The drop is the distance from 0.7 V for
VDD and from 0 V for VSS. It takes each level's worst drop, the worst row of each tile instance at the
top, and their sum for each instance. A static drop is linear in the load current, so every drop is
multiplied by 1.25 and compared with 3% of 0.7 V (21 mV). The run fails when the top's or the tile's worst
drop or any instance's sum is over that limit, or when a file, a column, a rail or a tile's row is
missing. Each level's share (1.8% and 0.6% at the virus power) is shown beside it, and judged only by
sign-off. The maps of the top colour each square micron of the top's cells by its worst drop, and each
tile and bank by the drop at its supply pins, on a fixed scale up to the top's share (12.6 mV) so that the
maps of two runs compare. They go to ``build/ir_report/ir_NAME_RAIL.png``.

Two scratch inputs gave the format. Sign-off's ir check alone, on a scratch configuration that pointed at
the routed scratch tile, computed the virus power of the tile at 10.24 mW and found 5.20 mV (0.743%) on
VDD and 5.72 mV (0.817%) on VSS, against the tile's share of 0.6%. The worst cells are the clock gates of
the record and depth registers (``u_merge.u_record_gate.u_icg``, ``u_sort.u_depth_gate.u_icg``). That
database has no clock tree and no fill, so this is an early sign rather than a result. For the top, the
placed database was given made-up loads (1.6 W/mm2 over the cells, 4 mW a bank, 10.24 mW a tile, 155 mW
in all) and the bump points of ``signoff/oitc_top_bumps.toml`` in an OpenROAD ``analyze_power_grid`` run
of its own, only to have a top voltage file with tile rows. With those two the report passed, with the
largest sum on VDD at ``group[1].u_tile`` (6.62 plus 5.20 mV, 14.77 mV at 1.25 times) and 6.23 mV to
spare.

Each bad input failed with exit status 1:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the tile's ir folder given as the top's
     - ``FAIL, VDD.voltage.csv of the top has no row for group[0].u_tile, ...``
   * - a top ir folder without ``VSS.voltage.csv``
     - ``FAIL, .../VSS.voltage.csv does not exist``
   * - the tile's database given for the outlines
     - ``FAIL, .../tile_route.odb places no oitc_tile``
   * - ``group[3].u_tile`` set to 0.685 V in the top's VDD file
     - ``over the limit: VDD group[3].u_tile: 25.25 mV at 1.25 times the virus power``

Run on top-signoff-03
~~~~~~~~~~~~~~~~~~~~~

``make ir-report`` on the ir folders of top-signoff-03 and the tile's sign-off passed. At the virus
power the top's worst drop is 7.21 mV (1.03%) on VDD and 6.17 mV (0.88%) on VSS, inside its 12.6 mV
share, and the tile's 2.23 and 2.89 mV. Each tile instance, the top's drop at its pins plus the
tile's own, scaled by 1.25, is at most 9.60 mV (group 2, VSS) against 21 mV, a margin of at least
11.40 mV. Its two maps are now ``doc/images/oitc_top_ir_vdd.png`` and ``oitc_top_ir_vss.png``.

Not checked at the first writing of this record
-----------------------------------------------

- Every check on sign-off's outputs, which did not exist when this list was written. Only the M6 check has seen a routed tile of the
  flow, before fill.
- Flat timing with parasitics at the top, and so the joining of boundary nets across the two SPEF files.
- Which node of a tile's supply pins the solver reports as the instance's voltage. The report takes the
  one row that it gives for each instance and rail.
- The tile's own drop is that of the instance in the tile's bench (``dut.group[0].u_tile``) and is added
  to every instance.
