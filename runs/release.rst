Releases
========

For each release this record says what ran, compares its figures with those of the build before it,
and lists what was not checked.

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
