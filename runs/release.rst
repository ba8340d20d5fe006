Releases
========

For each release, and for the builds that no release holds yet, this record says what ran, compares
its figures with those of the build before it, and lists what was not checked.

Builds of the repaired RTL
--------------------------

No release holds the repaired RTL of commit ``acc1617`` yet. Its one clean build, release-build-05, is
one ``make signoff`` from a clean checkout of commit ``1c79c7e`` in an empty build folder, the run that
the sign-off criterion asks for. It gives ``SIGNOFF PASS oitc_tile`` and ``SIGNOFF FAIL oitc_top`` (hold
at five register inputs at FF and one router marker), so the criterion is not met. Release-build-06
to -09 continue its build folder with the top's closing ECO and, from release-build-08, its threshold
pass. Release-build-09 gives ``SIGNOFF PASS`` at both levels, and every project check passes on it,
flat timing included; it is not a clean build. Release-build-10, a clean build of the same flow,
came out as another layout, on which the closing ECO stopped and then did not fit. The builds before release-build-05, release-build-03
and -04, were one ``make signoff`` resumed across two commits in one folder.

release-build-03
~~~~~~~~~~~~~~~~

``make signoff`` in a fresh clone of commit ``84e94dc`` beside the project, whose ``build`` was a link
to an empty folder, started at 19:22 UTC on 2026-12-26. ``make signoff`` now runs its steps through
``scripts/signoff_all.sh``: once the tile's flow has ended, the tile's sign-off and the own checks that
read the tile or the RTL run beside the top's flow.

- The tile's flow ran from synthesis to its views and GDS in 48 minutes at eight threads: 16,760 cells
  synthesized, a detailed route of 6,367, 1,090, 867, 52, 7, 6, 6 and 0 markers in 20 min, an ECO that
  resized 2 cells and routed all 19,611 nets again with no marker.
- Its sign-off (tile-signoff-08) failed only gatesim, 0 of 24: the bench's reset monitor of commit
  ``acc1617`` judged ``ahb_hresp`` from the first ``hclk`` edge of the power-up reset, where the
  gate-level runs start the top's registers at random values or all ones and the fabric reset
  synchronizer clears only at the first edge (``hresp 1`` at 3.087 ns). The tile's scan shift, the
  reset simulation and the reserved M6 check passed.
- The top's flow ran from synthesis to its global route (20:10 to 20:24) and into its detailed route,
  which was stopped at 20:31, seven minutes in, for the bench's fix.

release-build-04
~~~~~~~~~~~~~~~~

Commit ``2991c7d`` changes only the bench's monitor (and text): ``hreadyout`` judged at every edge of the
reset, ``hresp`` from the third. The clone was moved to it, and ``make signoff`` was started again in the
same folder at 20:31. The flow's stages are stamped with the content of their inputs (scripts,
constraints, settings and RTL, not the bench), so make kept the tile's flow to its views and GDS and the
top's to its global route, and ran the top's detailed route and every later stage.

- The top's detailed route (top-route-09) ran 40 passes in 1 h 34 min at twelve threads (peak 27.5 GB):
  25,735, 5,195, 4,052, 956, 617, 338 markers in the first six, 60 from pass 14 to 16, and 19 left
  after pass 40 (M6 shorts among them); 721,050 um of wire, 559,005 vias.
- The ECO (top-eco-14): the functional session retuned 14 bank clock drivers on the routed extraction
  (group 0's two banks, at 70.0 and 71.1 ps of lead at FF, were kept), gave ``clk_north_g0`` and
  ``clk_bank_g0_1`` the masters of ``ECO_BANK_MASTERS``, repaired setup to +10.3 ps and hold to +4.3 ps
  in its session, with 696 hold buffers (19 behind ``flush_ready``); the shift session added 3. Its
  route routed the 1,594 changed nets, 4,022 nets of their cells, 523 split kept nets and the 8 nets of
  the route's 19 markers again, and cleared its markers in nine passes (13,091, 1,022, 563, 16, 1, 1,
  1, 1, 0) in 47 min (peak 27.8 GB).
- Final and GDS (top-final-14): 35,363 cells with 77 SLVT (0.2%); the flow's own report on its
  constraints (``scan_en`` and ``test_mode`` free) gives -58.9 ps on ``scan_en``'s maximum delay to
  the flush FIFO, a bound that sign-off's modes, which hold ``scan_en``, do not time.
- The tile's sign-off (tile-signoff-09, with the bench of ``2991c7d``): ``SIGNOFF PASS oitc_tile``, 29
  checks passed (lock and record included), setup +8.0 ps at SS, hold +8.1 ps at FF, 13.79 mW, IR
  1.67 mV. The tile's scan shift, the reset simulation and the reserved M6 check passed again.
- The top's sign-off (top-signoff-11, -j 8, 28 min): ``SIGNOFF FAIL oitc_top``, 28 checks passed,
  failed slack and record. Hold at FF is -6.5 ps at two inputs of group 0's first bank
  (``engine_addr[2]`` to ``addr_in[2]``, ``engine_ce`` to ``ce_in``; 2 of 24,664 endpoints). Setup is
  +1.3 ps at SS (``scan_in[35]`` to group 1's chain register; ``flush_ready`` +5.3 ps, under the
  design review's 20 ps). The record check failed on the exceptions figures that the new maximum
  delay moved (9 exceptions against 8, 13.409 ns of maximum delays against 10.909, 508 excepted
  endpoints against 504) and on setup (+1.3 ps against +24.8 ps). Routing, DRC (no judged marker), LVS,
  gate-level simulation (24 of 24), clocks, crossings, equivalence, IR drop (1.35%, 9.47 mV) and power
  (234.3 mW) passed.
- The top's scan shift passed through all 37 chains (own-scan-top-release-02).
- Flat timing (own-flat-release-02) failed: setup -24.8 ps at SS in the functional and BIST modes
  (``scan_in[35]``; ``flush_ready`` -20.8 ps; -12.4 ps on paths into the tiles) and hold -6.5 ps at
  FF in every mode (the same bank inputs; +0.6 ps into the tiles). The IR report passed: every tile
  instance within 21 mV at 1.25 times the virus power, 7.43 mV of margin at worst (group 5, VDD;
  own-ir-release-02).
- ``make signoff`` ended at 23:42 with ``signoff: failed: signoff_top flat_timing``.

The west end of the final top, drawn by ``scripts/layout_image.py`` from the build's final databases
of both levels, is ``doc/images/oitc_top_west_build04.png``.

After the run, ``signoff run signoff/oitc_top.toml --only exceptions --record`` on the same final
database (record-top-01) wrote the three exceptions figures into ``runs/signoff.csv``. Before
release-build-05, ``--only timing --record`` on it (record-top-02, 31 min) wrote its setup and hold
figures (+1.3 and -6.5 ps) there in place of top-signoff-09's (+24.8 and +3.2 ps), so that the next
build is compared with the last layout of the repaired RTL.

Two probes on the final database (outside the repository, with the flow's session and its own
extraction): the banks lead their tile's registers by 48.5 to 65.6 ps at FF and 101.5 to 130.5 ps at
SS (lead-probe-06), under the specification's 60 ps at FF for group 0's banks (48.5 and 51.8 ps),
group 1's first (59.1 ps) and group 3's second (57.8 ps); before the ECO, on the routed extraction,
group 0's banks led by 70.0 and 71.1 ps. At FF, 2 of the 4,256 bank input pins have negative hold
slack, 26 under 8 ps, 56 under 16 ps and 120 under 32 ps, the worst of each group on its first bank
(bankhold-probe-01).

A third probe (g0clk-probe-01) found the cause of the hold miss: ``ECO_BANK_MASTERS``, a swap of
``clk_north_g0`` chosen on an earlier layout, sent its input net, a trunk net, through the ECO's route
again, and the north stage took 66.9 ps at FF on the final extraction against 39.7 ps in the ECO's
session. Commit ``1c79c7e`` changed the ECO accordingly (below).

release-build-05
~~~~~~~~~~~~~~~~

Commit ``1c79c7e`` changes the top's ECO (``flow/oitc_top/eco_func.tcl``, step 0 and step 4, and its
settings) and renews the record's setup and hold figures:

- ``ECO_BANK_MASTERS`` is empty;
- each bank's plan (its clock driver's master, with or without the delay buffer in front of it) is made
  in place and measured whole, and kept at once, so that the group's other bank is measured with it;
- a plan's figures count 5 ps less at both corners (``ECO_BANK_LEAD_ROUTE_PS``), the mean by which the
  14 retuned banks of release-build-04 came out under the session's reading once routed;
- hold is repaired with 8 ps more uncertainty at the 16 bank clock pins (``ECO_BANK_HOLD_EXTRA_PS``).

The ECO of that flow was first tried on a copy of release-build-04's routed database (ecoval-01): its
plans and session figures came out as expected, and its route was stopped in its third pass to leave
memory to the build below, so it was not judged after routing.

``make signoff`` ran in a fresh clone of commit ``1c79c7e`` beside the project (``/work``), whose
``build`` was a link to an empty folder, from 00:41 to 05:01 UTC on 2026-12-27, with no restart and no
change to the clone.

- The tile's flow took 65 min (its route 30 min, slowed by ecoval-01's route beside it until 01:21),
  with the same markers by pass as release-build-03's; its ECO resized 2 cells and routed all 19,611
  nets again with no marker (tile-route-12).
- The tile's sign-off (tile-signoff-10, 11 min): ``SIGNOFF PASS oitc_tile``, 29 checks passed (lock
  and record included), setup +8.0 ps at SS, hold +8.1 ps at FF, 13.79 mW: tile-signoff-09's figures,
  the same layout. The tile's scan shift (4 chains), the four-state reset simulation and the reserved
  M6 check passed (own-tile-release-03).
- The top's detailed route (top-route-10) ran 40 passes in 1 h 24 min (peak 27.1 GB) and left 15
  markers. Its first passes differ from release-build-04's (25,742 against 25,735 markers in the
  first), so the top's placement again did not repeat exactly.
- The ECO (top-eco-15): group 0's banks kept (69.8 and 70.9 ps of lead at FF), the other 14 retuned
  with plans expected at 63.2 to 68.4 ps at FF once routed, except group 3's (52.2 and 53.6 ps: no
  plan reached 60 ps there); setup +10.7 ps with the tiles' margins, hold +3.2 ps in its session, 720
  hold buffers and 3 in shift. Its route routed 6,343 nets again and kept 37,932; it came down to 3
  markers in its fifth pass and 2 in its seventh, and ended with them after 33 passes (50 min, peak 28.1 GB): one M6
  spacing and end-of-line violation of ``group[6].u_flush_group.chain_east[100]`` against its tile's
  west edge.
- Final and GDS (top-final-15): 35,392 cells with 81 SLVT (0.2%). The top's flow ended at 04:21.
- The top's sign-off (top-signoff-12, -j 8, 26 min): ``SIGNOFF FAIL oitc_top``, 28 checks passed,
  failed slack and routing. Hold at FF misses at 5 of 24,664 endpoints by 11.6 ps in all: two of
  ``u_flush.count`` to group 0 bank 1's ``engine_addr[3]`` and ``[4]`` (-4.4 and -3.8 ps),
  ``engine_ce`` to group 0's ``read_done[1]`` (-2.5 ps), ``count[3]`` to ``op_addr_out[3]`` (-0.7 ps)
  and group 0's ``threshold_out[8]`` to ``flush_data[12]`` (-0.2 ps). Routing fails on the ECO
  route's marker. Setup is +6.4 ps at SS. The record check passed against record-top-02's figures;
  DRC (no judged marker), LVS, gate-level simulation (24 of 24), clocks, equivalence, IR drop and
  power (234.26 mW) passed.
- The top's scan shift passed through all 37 chains (own-scan-top-release-03).
- Flat timing (own-flat-release-03) failed: setup -20.5 ps at SS in the functional and BIST modes
  (``flush_ready`` to the flush output registers; -14.2 ps on paths into the tiles) and hold -4.7 ps
  at FF in every mode (``frag7_valid`` into group 7's tile, whose chain loses two hold buffers by the
  fixed count of ``ECO_VALID_CHAIN_ADD``; then the top's own misses above). The IR report passed:
  every tile instance within 21 mV at 1.25 times the virus power, 7.43 mV of margin at worst (group 5,
  VDD; top 9.47 mV on VDD and 7.92 mV on VSS; own-ir-release-03).
- ``make signoff`` ended at 05:01 with ``signoff: failed: signoff_top flat_timing``, 4 h 20 min after it
  started.

Two probes on the final database: the banks lead by 57.5 to 70.8 ps at FF and 113.8 to 132.3 ps at SS,
under 60 ps only in group 3 (59.8 and 57.5 ps; lead-probe-07), and no bank input has under 8 ps of
hold at FF, 17 under 16 ps, the worst 12.5 ps (bankhold-probe-02; 26 under 8 ps and 2 negative in
release-build-04). The ECO's changes thus closed the banks' hold. The new misses lie elsewhere: four of
the five endpoints hang on ``clk_sink_60`` and ``clk_sink_61``, behind the leaf
``clknet_4_13__leaf_clk_tap_g0_out`` whose driver the ECO's clock-slew step sized up and split with
three sink buffers. That leaf reached ``clk_sink_60`` in 106.4 ps at FF before the ECO, 105.6 ps in its
session and 111.7 ps once routed again; the ECO's hold repair had left the worst path at +2.4 ps,
under its 8 ps margin (the repair ended with RSZ-0064, unable to reach the margin everywhere), and
the route's 6 ps took it to -4.4 ps (sink60-probe-01).

The west end of the final top is ``doc/images/oitc_top_west_build05.png``.

So the repaired RTL's top is not signed off and no release is tagged. The single clean ``make signoff``
now runs through in one session (4 h 20 min here); what it needs is a top that closes on its
first layout, which the misses above show the flow does not yet give: hold repair that reaches its
margin, the changed clock nets and the router's last marker settled after the ECO's route on the
routed extraction, and margins on the input ports' paths for flat timing.

release-build-06
~~~~~~~~~~~~~~~~

The misses of release-build-05 lie after the ECO's route, so commit ``036f808`` adds a stage there,
the closing ECO (``flow/oitc_top/close_fix.tcl``, ``make top-close``). It reads the ECO route's
database with its own extraction in sign-off's functional mode at SS and FF, and with every other cell
locked it takes out the ECO's margin hold buffers where flat timing needs the setup and hold allows,
repairs setup on the registers that ``flush_ready`` reaches with the margin that flat timing needs,
lengthens or shortens each fragment valid chain, buffers every register input under 5 ps of hold at
FF in front of that pin alone, and gives the nets of the ECO route's markers a guide in a reserved
band. The ECO route's script then routes the changed nets in a folder of its own, with every other
wire kept. Its flat-timing margins come from two probes of release-build-05's final top: the flow's
own session on its database (win-probe-01) and flat sessions on its sign-off outputs
(flatcal-probe-01). Flat timing's mean clock arrival is 30.4 ps later at SS and 7.6 ps later at FF
than sign-off's, and it reads each fragment valid port's paths into its tile 51.7 to 53.0 ps worse in
setup and 10.0 to 10.5 ps worse in hold than the flow's session, in all eight groups, and
``flush_ready``'s paths 32.4 ps worse in setup. The top's own register paths read the same in both.

The stage was tried in ``release13-build``, a copy of release-build-05's build folder under a clone
whose files were dated before the folder's, so that make judged every stage by its stamps:

- top-close-01 took out 10 of the ECO's 24 margin hold buffers and buffered the five hold misses
  (-4.4 ps to +7.5 ps), but the flush output registers without such a buffer stayed at 12.5 ps of
  setup against the 35 ps needed. Its route was stopped, and the stage got a setup repair there.
- top-close-02 repaired those registers (54 endpoints, 5 threshold swaps and 14 pin swaps). Its route
  came down to the same two markers of ``chain_east[100]`` at group 6's tile edge and kept them for
  three passes: the net's guide reaches the tile's west edge on M6 in a routing cell that ends 12 nm
  short of the outline. It was stopped, and the stage got the band guides.
- top-close-03 routed 582 nets (57 changed, 524 kept nets with a split end, the marker net) to no
  marker in 45 min, peak 27.7 GB. Final and GDS: top-final-16.

``signoff run --only timing --record`` on top-final-16 (record-top-03) passed slack in every mode and
corner, setup +19.7 ps and hold +4.6 ps, and renewed ``runs/signoff.csv`` (setup had moved 18.5 ps,
more than the record's 2% of the period). Commit ``fbde5fb`` holds it.

``make signoff`` of commit ``fbde5fb`` in the same folder (release-build-06, 08:22 to 09:21 UTC) found
every stage of both flows up to date, the closing ECO included:

- ``SIGNOFF PASS oitc_tile`` (tile-signoff-11, the layout of tile-signoff-10).
- ``SIGNOFF FAIL oitc_top`` (top-signoff-13), 28 checks passed. Slack and routing failed only because
  their rows in ``signoff/pending`` had nothing under them: setup +19.7 ps at SS, hold +4.6 ps at FF,
  no router marker. DRC, LVS, gate-level simulation (24 of 24), IR drop (9.47 mV), clocks and the
  record passed.
- Flat timing failed at SS in func and mbist (own-flat-release-04): -11.0 ps from ``scan_in[35]`` to
  group 1's ``chain_data_in[16]`` (a long scan input wire that no margin covered; sign-off +19.7 ps),
  -6.4 ps on ``flush_ready``'s paths (the repair's gain came out 9 ps short once its nets were routed
  again) and -3.1 ps from ``frag2_valid`` into group 2's tile. Hold passed at FF, +5.5 ps.
- Scan shift of both levels, the reset simulation, the reserved M6 check and the IR report (7.43 mV
  of margin) passed.

Flat probes on these outputs (flat13) showed every valid port's setup into its tile about 4 ps worse
than release-build-05's flat sessions read the same chains, unchanged ones included, and their hold
about 5 ps better, as if the tiles' clocks had moved. The likeliest cause is the route of the 524
split-end nets again; it was not traced net by net.

release-build-07
~~~~~~~~~~~~~~~~

Commit ``e98453b`` widens the closing ECO's margins from those figures: every register that an input
port reaches under ``CLOSE_PORT_SETUP_PS`` (now 45 ps) gets it in the setup repair, each valid port is
held to its own flat-timing figures with margins of 4 ps (setup) and 3 ps (hold), its plans may also
swap chain buffers to LVT, and the close route keeps the split-end nets' wires. The stale pending rows
were removed. ``make signoff`` of that commit in the same folder (release-build-07, 09:25 to 11:03 UTC)
reran the closing ECO, final and GDS:

- top-close-04: 15 margin hold buffers taken out, 104 registers repaired (16 cells resized, 5 of them
  larger, and 14 pin swaps), the valid chains of groups 1, 2, 4, 5, 6 and 7 changed (group 2 two hold
  buffers fewer and two in LVT), 8 hold buffers; four resized cells moved. Its route of 85 nets stopped
  once on DRT-1231 (a FIFO register's scan enable pin) and ran again with that register's nets
  unwired; it went 697, 419, 406 and then 278 markers for 37 passes (39 min). Sign-off's routing, DRC
  and LVS checks find none of those markers on the final database (0 violations, 0 shorts); why the
  router reports them was not found.
- ``SIGNOFF PASS oitc_tile`` (tile-signoff-12) and ``SIGNOFF PASS oitc_top`` (top-signoff-14, 30 checks
  passed, lock and record included): setup +28.5 ps at SS, hold +5.5 ps at FF, power 234.26 mW, IR drop
  9.47 mV.
- Flat timing fails at SS in func and mbist by 4.9 ps, on ``flush_ready``'s paths only (TNS -63.7 ps;
  own-flat-release-05); sign-off reads the worst of them, ``flush_data[78]``, at +28.5 ps. Into the
  tiles it passes with +4.3 ps of setup and +7.0 ps of hold, and hold at FF with +5.5 ps.
- Scan shift of both levels, the reset simulation, the reserved M6 check and the IR report (7.43 mV of
  margin) pass.

So both levels of the repaired RTL pass sign-off on this layout, and the design is still not signed
off: flat timing misses by 4.9 ps, and this build continued release-build-05's folder, so it is not
the single clean ``make signoff`` that the criterion asks for. The flow's session had read the
repaired ``flush_ready`` registers at 46.4 ps or more before their nets were routed again, 18 ps more
than sign-off found once they were: the repair's own reading, not only flat timing's offset, sets
what margin it needs. Two things are left for the next build: a setup repair on those registers that
keeps each cell's footprint (``repair_timing -match_cell_footprint``), so that no cell moves and the
route keeps every other wire, and a margin taken from the routed result rather than the session's
estimate. The closing ECO has run only on release-build-05's layout.

release-build-08
~~~~~~~~~~~~~~~~

Flat timing of release-build-07 read ``flush_ready``'s worst path 33.6 ps worse than the flow's own
session on its final database did (``flush_data[78]``: 28.7 ps in the session, 28.5 ps at sign-off,
-4.9 ps flat). The closing ECO's repair had read those registers 18 ps better than sign-off found
after their route, since it resizes cells whose wires then change. Commit ``52aa6bc`` adds a threshold
pass after the closing ECO's route (``flow/oitc_top/close_vt.tcl``): on the routed database and its
own extraction, every register that an input port reaches under 45 ps of setup gets it by threshold
swaps alone (``repair_timing -sequence vt_swap``), which keep each cell's footprint and pins, so no
wire changes after the figures are read. On release-build-07's database it made 32 swaps (17
``AO21x1`` from LVT to SLVT in front of the flush output registers, buffers and the credit logic) and
took ``flush_data[78]`` from 28.7 to 39.1 ps; flat timing of sign-off's netlist with those swaps, on
top-signoff-14's parasitics, then passed (vt-close-trial-01):

=============================== ========================== ==========================
flat timing at SS, func         release-build-07            with the 32 swaps
=============================== ========================== ==========================
``flush_ready`` to flush_data    -4.9 ps                     +5.4 ps
worst path into the tiles        +4.3 ps                     +4.3 ps
hold at FF                       +5.5 ps                     +5.5 ps
=============================== ========================== ==========================

``make signoff`` of that commit ran in release15-build, a copy of release-build-07's folder under a
clone whose files were dated before it, from 12:09 UTC (release-build-08). It made the same 32 swaps
(top-close-vt-01), and the top's sign-off (top-signoff-15) failed routing, LVS and parasitics on 98
open nets, exactly the nets on the swapped cells::

    fail opens: 98 of 44292 signal nets open: _00730_ (_23525_/A on M1 at 30.915 2.010 um does not reach _18156_/A), ...

The resizer tells the global router of each swap, and the router then drops the wires of every net
on the swapped cell. Commit ``36a7307`` keeps the session for the choice of swaps only: it writes them
to a list, and ``flow/oitc_top/close_vt_apply.py`` makes them on the routed database with the
database's own master swap, which keeps the wires, and stops on a net that loses its wire or a swap
that is not one of flavour alone (seen to stop on ``AO22x1`` LVT to ``AO22x2`` SLVT). The run was
stopped during the top's DRC step. Before it, a dry run (``make -n signoff``) had started the sign-off
steps of ``scripts/signoff_all.sh`` on release-build-07's outputs, since make runs a recipe that calls
make even then; it was stopped after half an hour.

release-build-09
~~~~~~~~~~~~~~~~

``make signoff`` of commit ``36a7307`` in the same folder, 12:53 to 13:54 UTC. Make kept every stage up
to the closing ECO's route and its extraction by their stamps, and ran the threshold pass, its swaps,
final and GDS:

- top-close-vt-02: the same 32 swaps; 98 nets on the swapped cells keep their wires.
- ``SIGNOFF PASS oitc_tile`` (tile-signoff-14, the layout of tile-signoff-10) and ``SIGNOFF PASS
  oitc_top`` (top-signoff-16, 30 checks passed, lock and record included): setup +33.7 ps at SS,
  ``flush_ready`` to ``flush_data[78]`` +38.8 ps, hold +5.5 ps at FF, no router marker, DRC and LVS
  clean, power 234.26 mW, IR drop 9.47 mV.
- Flat timing passes in every mode at SS and FF (own-flat-release-06): setup +4.3 ps at SS into group
  0's tile, +5.4 ps on ``flush_ready``'s paths, hold +5.5 ps at FF and +7.0 ps into the tiles.
- Scan shift of both levels (37 chains of the top, 4 of the tile), the reset simulation, the reserved
  M6 check and the IR report (7.43 mV of margin, group 5 on VDD) pass.

=============================== ========================== ==========================
figure                          release-build-07            release-build-09
=============================== ========================== ==========================
top setup at SS (sign-off)       +28.5 ps                    +33.7 ps
``flush_ready`` at SS, sign-off  +28.5 ps                    +38.8 ps
``flush_ready`` at SS, flat      -4.9 ps                     +5.4 ps
top hold at FF                   +5.5 ps                     +5.5 ps
SLVT cells in the top            85                          117
=============================== ========================== ==========================

So both levels of the repaired RTL pass sign-off and every project check on one layout. The build
continued release-build-05's folder, so it is not the single clean ``make signoff`` that the sign-off
criterion asks for, and the closing ECO and the threshold pass have run on that layout only. The
banks lead their tile's registers by 57.7 to 70.9 ps at FF, group 3's second bank under 60 ps, within
0.2 ps of release-build-05 (lead-probe-08); neither stage touches the banks' clocks.

release-build-10
~~~~~~~~~~~~~~~~

A clean build of the current flow: a fresh clone with an empty build folder, ``make top-eco`` on
commit ``658a423`` from 11:23 UTC, then ``make signoff`` on commit ``90c4f07`` in the same folder from
14:59, once every stamp had been checked unchanged (the commits between them add the threshold pass
and records only).

- The tile came out different from release-build-05's at the same inputs and eight threads: equal up
  to its straps, then a different global route and repair (worst setup +1.4 ps in the stage's report
  against +14.1 ps). ``SIGNOFF PASS oitc_tile`` (tile-signoff-15): setup +4.2 ps, hold +7.5 ps,
  19,369 cells, against +8.0 ps, +8.1 ps and 19,371 cells in tile-signoff-10.
- The tile's scan shift, the reset simulation and the reserved M6 check passed.
- The top's route left 7 markers and the ECO's route (845 hold buffers in its functional session)
  none. The closing ECO then stopped on two faults of its own, which release-build-05's layout had
  not reached. ``insert_buffer`` appends a number to the
  buffer name that it is given, so the hold step could not take a buffer out again (``invalid
  command name "NULL"``; fixed in commit ``626cb9d``). A removed buffer's loads were listed by the
  database's escaped names, which ``get_pins`` does not find, so a margin hold buffer that had to be
  put back was not (``RSZ-3015``; fixed in commit ``96de07f``).
- With both fixes (commit ``96de07f``) the closing ECO ran through: 7 margin hold buffers out and 2 put
  back, 22 registers repaired, 7 hold buffers, the worst hold at FF from -23.3 to +0.1 ps in its
  session. Its valid chain plans fall short of flat timing's window in groups 0 to 3 by its own
  estimate (-2.0, -5.0, -12.2 and -5.4 ps). Those tiles' ``frag_valid`` pins read -3.5 to +4.2 ps of
  hold at FF before the plans, where the window needs about 13 ps and release-build-05's layout read
  17.7 to 30.1 ps; the new tile's views are the likeliest cause, not traced.
- The closing ECO's route of 61 nets ended with no marker after four passes (15:26 to 16:05). The
  threshold pass made 6 swaps, and final gave the database whose own report, on the flow's
  constraints and the tile's views, reads hold -12.1 ps at FF at group 2's ``frag_valid`` and -6.2 ps
  at ``flush_data[237]``. Sign-off was not run on it. Flat timing of the flow's final netlist and
  extraction (without via resistance) against sign-off's tile, in the functional mode, fails at SS by
  4.4 ps (``frag2_valid`` into group 2's tile) and passes hold at FF with +3.2 ps (r14-flat-probe-01).
  The rest of ``make signoff`` (the top's GDS, sign-off, scan shift and flat timing on sign-off's
  parasitics) was not run, for lack of time in the session, so release-build-10 has no verdict of the
  top.

So the closing ECO, tuned on release-build-05's layout, does not yet fit another layout of the same
inputs, and the flow does not repeat its tile. The clean run that the sign-off criterion asks for
needs a chain plan that finds each layout's own window, and a start early enough in a session.

Release 1.0
-----------

Release 1.0 is the commit tagged ``v1.0``. Its build was one ``make signoff`` in a clean clone with an
empty build folder, begun on commit ``4d783a5`` and, after the top's detailed route was killed for
memory, resumed on commit ``d57b6e0`` in the same folder, where make kept the stages whose inputs the
two commits share. It is therefore not the single ``make signoff`` from a clean checkout of one commit
that the sign-off criterion asks for, and is listed as a miss of that criterion. Both levels were then
judged with ``signoff run --release``. This part says what ran, compares its figures with those of the
working build of the time, and lists what was not checked.

The tag ``v1.0`` is on the commit that adds this record. Between ``d57b6e0``, the commit that was
built, and the tagged commit, ``git diff --stat`` lists only the README, the text documents under
``doc/``, one picture under ``doc/images/`` and the run records under ``runs/``: no script, setting,
constraint, RTL, bench, sign-off configuration or committed view that a build or sign-off reads.

The build
~~~~~~~~~

``make signoff`` ran in a fresh clone of the repository, outside the working checkout, with its own
empty build folder (release-build-01, commit ``4d783a5``, started at 00:37 UTC on 2026-12-26). It built
the tile to its views and GDS and the top to its global route, and the top's detailed route was then
killed by the kernel for memory, beside an ECO route of the working build. The clone was moved to
commit ``d57b6e0``, whose changes since ``4d783a5`` are the ECO's script and settings and the records,
and ``make signoff`` was started again in the same folder (release-build-02, 05:41 UTC). Each stage of
the flow is stamped with the content of its inputs (scripts, constraints, settings), so make kept
the stages whose inputs the two commits share, the tile's and the top's up to its global route, and
ran the top's detailed route, its ECO and every later stage on ``d57b6e0``. The kept stages had the
same inputs on both commits; a clean build of ``d57b6e0`` alone was not run.

================================ ============================== ===================================
stage                            release-build-01 (``4d783a5``)  release-build-02 (``d57b6e0``)
================================ ============================== ===================================
tile, synthesis to views and GDS 00:37 to 02:25, beside other    kept (the same stamps)
                                 runs
top, synthesis to global route   02:26 to 02:46                  kept (the same stamps)
top, detailed route              killed at 03:23                 05:41 to 07:53 (12 threads, peak
                                                                 26.1 GB)
top, ECO (both sessions, route)                                  07:53 to 09:07; the route 1 h 07 min
top, final and GDS                                               09:07 to 09:10
tile sign-off, top sign-off                                      09:10 to 09:36, 09:36 to 10:51
own checks                                                       10:51 to 11:14
================================ ============================== ===================================

Against the working build
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile of the release build is the working build's: the same final netlist, extraction (but for
the date line), abstract, Liberty at the three corners and pin order, and a GDS that KLayout's layout
comparison finds identical. The top is not. Its placement stage, with the same stamp (the same
scripts, constraints and settings) and the same twelve threads as the working build's, gave a
detailed placement whose wire length differs by 0.2 um in 561,582 um, and every later stage
differs a little with it. The ECO adapts: its functional session inserted 405 hold buffers against
427 in top-eco-13, and 26 buffers behind ``flush_ready`` against 17; the shift session 3, as before.
The ECO's route routed 3,989 nets again and kept 39,745, and cleared its markers in seven passes
(9,174, 837, 522, 15, 6, 6, 0). So the release's top is a sibling of top-final-13, not a copy, and
its figures are compared below rather than assumed.

.. list-table::
   :header-rows: 1

   * - figure
     - working build (README's table)
     - release build
   * - top, setup at SS
     - +24.8 ps, ``flush_valid`` (top-signoff-09)
     - +23.7 ps, ``flush_valid``
   * - top, ``flush_ready`` setup at SS
     - +25.0 ps
     - +29.9 ps
   * - top, hold at FF
     - +3.2 ps (top-signoff-09)
     - +4.5 ps (``group[2]`` to ``group[3]`` bank stage threshold)
   * - port registers from the mean arrival, SS / TT / FF
     - 37.0 / 33.0 / 37.3 ps
     - 35.3 / 32.5 / 35.6 ps
   * - clock-pin slew at TT
     - 43.5 ps
     - 45.6 ps
   * - routing, LVS, DRC
     - no marker, no short, no judged DRC marker on 242 of 1,210 windows
     - the same; 262,309 markers in the 17 rules that are not judged
   * - IR drop at the virus power, VDD / VSS
     - 1.35% / 1.11%
     - 1.35% / 1.11%
   * - power at TT, virus window
     - 233.8 mW
     - 233.8 mW
   * - wire length
     - 713,443 um
     - 713,430 um, 546,120 vias
   * - cells in the final layout, SLVT
     - 34,840, 54 SLVT (top-final-13)
     - 34,826, 62 SLVT (0.2%)
   * - banks ahead of the tile registers, FF / SS
     - 60.4 to 65.3 ps / 113.9 to 131.6 ps (lead-probe-04)
     - 60.3 to 66.0 ps / 114.6 to 131.8 ps (lead-probe-05), group 6's first bank the least
   * - tile, setup / hold
     - +4.2 / +7.5 ps (tile-signoff-06)
     - the same
   * - flat timing across the hierarchy, every mode
     - setup +0.8 ps at SS (+1.6 ps into the tiles), hold +3.2 ps at FF (+5.9 ps into the tiles)
       (own-flat-routed-07)
     - setup +2.1 ps at SS (+2.1 ps into the tiles), hold +4.1 ps at FF (+4.7 ps into the tiles)
       (own-flat-release-01)
   * - IR drop per tile instance at 1.25 times the virus power
     - at most 13.55 mV (group 5, VDD), 7.45 mV inside 21 mV
     - the same sums to 0.01 mV, at most 13.55 mV (group 5, VDD), 7.45 mV inside 21 mV
       (own-ir-release-01)
   * - scan shift
     - 4 chains of the tile, 37 of the top (own-scan-top-13)
     - the same chains and lengths (own-scan-release-01)

Sign-off's record check held every recorded figure of both levels within its bounds (2% of the
period for a slack, 2% of the value otherwise) in the release runs below.

The release runs
~~~~~~~~~~~~~~~~

``signoff run --release`` was run at both levels on the release build, each with a folder of its
own. The clone of the release build lies outside the project's parent folder, where sign-off's
``lock`` check finds nothing to compare and reports N/A. The release runs were therefore made from a
second checkout of the same commit inside that parent folder, whose ``build`` is a link to the
release build's folder; its ``lock`` check compared both locked files.

- tile-release-01: ``signoff run signoff/oitc_tile.toml --release``, 3 jobs, 26 min:
  ``SIGNOFF PASS oitc_tile``, 29 passed (lock included), not applicable frozen, macros, antenna,
  levels, faults. An earlier run from the clone itself (tile-release-00) passed the same 28 checks and
  left the lock out.
- top-release-01: ``signoff run signoff/oitc_top.toml --release``, 8 jobs, 43 min, beside the build's
  own tile sign-off: ``SIGNOFF PASS oitc_top``, 30 passed (lock and record included), not applicable
  frozen, antenna, rebuilt, faults. Nothing is open: ``signoff/pending`` is empty.

The build's own checks
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ended with ``signoff: every level and every own check passed`` at 11:14 UTC, 5 h 33
min after its second start:

- tile-signoff-07 and top-signoff-10, its two sign-off runs: ``SIGNOFF PASS`` at both levels (28 and
  29 checks; ``lock`` not applicable there, as above). Every figure of top-signoff-10 equals
  top-release-01's.
- own-scan-release-01: ``SCAN PASS 4 chains of oitc_tile`` and ``SCAN PASS 37 chains of oitc_top``.
- own-reset-release-01: the four-state reset simulation passed with ``mbist_en`` at 0 and at 1.
- own-m6-release-01: no signal, pin or supply shape on M6 in the tile's three reserved bands.
- own-flat-release-01: flat timing passed in all six sessions (three modes, SS and FF), with the
  figures in the table above.
- own-ir-release-01: every tile instance within 21 mV per rail at 1.25 times the virus power, 7.45
  mV of margin at worst.

``make handoff`` then built the 26 hand-off files from the release build in 8 min
(handoff-release-01).

Not checked
-----------

- The release's top was not compared with the working build's cell by cell; the figures above are
  what was compared.
- ``runs/signoff.csv`` was not recorded again from the release build: its figures are
  top-signoff-09's, and the release runs' record check held the release build to them.
- The working build's top placement and the release build's differ with the same stamp and thread
  count. Why the placement stage does not repeat exactly was not found.
