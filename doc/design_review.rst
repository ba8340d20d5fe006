=============
Design review
=============

The plan was reviewed before design work by reviewers given only the
requirements and the plan, who worked concrete cases through it. A second
reading of the plan found three more cases (S1 to S3). Every row below held
for the plan and was fixed in the specification. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An alternating stream with ``frag_valid`` low in cycles 10 and 14 locks
       at two fragments in three cycles when a write wins over a read and I
       stalls the read.
     - high
     - One-entry write buffer per bank. A read wins and the write retires in
       the bank's next free slot. A later read of the same pixel takes the
       record from the W register or the history.
     - bench run ``bubbles``; hazard model
   * - R2
     - After an odd number of accesses both toggles are 1. ``rst_n`` alone
       clears the response toggle and the last access repeats after release.
       ``hresetn`` alone clears the request toggle and the next access
       completes unperformed.
     - high
     - Each reset reaches both halves of the handshake through the other
       domain's synchronizer. A core-ready flag gates new requests, which get
       ERROR until it is set. Each reset's minimum length covers the other
       domain's synchronizer.
     - bench runs ``resets`` (core, fabric, both); handshake model
   * - R3
     - The registered hold takes effect a cycle after the idle flag still
       shows an empty pipeline. A fragment issued in that cycle reads an
       engine-owned bank and its write is blocked, so it is lost.
     - high
     - Four-phase handshake. ``tile_idle`` rises only after the registered
       hold has stopped issue and the pipeline and write buffers are empty.
       The owner changes on the rising ``tile_idle`` and returns after the
       engine's last write and the falling ``tile_idle``.
     - bench run ``flush_stream``; hazard model (drain)
   * - R4
     - March C- ends with every word zero (four layers at +0.0), and gate
       simulation starts the memories at all ones. Both read as full records,
       so the first fragments merge into garbage.
     - medium
     - Release of ``rst_n`` starts an automatic CLEAR with fragments and
       commands waiting. BIST ends with a CLEAR.
     - bench runs ``resets`` (a fragment in the first cycle after reset) and
       ``bist``
   * - R5
     - A CLEAR written during BIST meets the ownership condition, takes the
       banks in mid-March and corrupts the result.
     - medium
     - Fixed owner priority (BIST, engine, tile). A command written while a
       command, the automatic clear or BIST runs is refused with ERROR.
     - bench run ``bist``
   * - R6
     - A same-pixel fragment in M needs a forwarding select, an 8x8 multiply,
       a divide by 255, an add, saturation and a shift in 909 ps, about 1,100
       to 1,200 ps at SS.
     - high
     - The merge is one carry-save tree and one carry-propagate add with
       ``k2 = k + (k >> 7)`` and a shift by 8. Transmittance codes travel as a
       sideband. The distance-1 bypass sits in front of the stage register.
     - stage synthesis of C and M alone; placed timing of the tile
   * - R7
     - A single reserved M6 band a third of the tile high leaves its cells fed
       over 28 um of M5, about 15 mV against a tile share of 5.25 mV.
     - high
     - Three reserved bands of about 9.3 um at the same heights in every tile,
       with M6 straps between them.
     - IR drop of the tile with the virus activity; the floorplan check of
       the reserved bands
   * - R8
     - Tile register to mux to macro pin is about 54 ps at FF against 58 ps of
       macro hold and uncertainty, on all 4,256 macro inputs.
     - medium
     - Clock the banks 60 to 80 ps ahead of the tile registers. Hold buffers
       in the bank column are the fallback.
     - flat timing of the top at the fast corner in every mode
   * - R8a
     - The lead is buffer delay. Tuned to 62.0 to 65.7 ps at FF, the banks
       lead their tile's registers by 109.6 to 113.8 ps at SS (top-cts-09),
       outside the 60 to 80 ps of R8, and at SS the lead comes out of the
       setup of the request path.
     - medium
     - The range is stated at FF only, where hold binds. At SS the request
       path must fit in 882 ps less the lead, the macro setup and the clock
       derate (about 693 ps at 113.8 ps) and the read-data path in 882 ps
       plus the lead less the derate (about 972 ps from the macro clock),
       with the lead as built.
     - rebuilt top clock tree (pending)
   * - R9
     - Bank muxes, comparators, flush chain and port buffers already come to
       about 12,100 cells, against a top estimate of 13,000.
     - medium
     - The estimate is re-derived from unit counts (about 18,000) and the bank
       columns and control region are sized from it.
     - first synthesis of the top
   * - R9a
     - The specification's unit table summed 21,726 cells for the top, while
       synthesis of the frozen RTL, with the tile read as its Liberty, gives
       the top 29,291 cells of its own, against the requirements' 13,000 and
       the plan's 18,000. The 18-record output FIFO (8,423 cells) was in
       neither estimate.
     - low
     - The estimate is corrected to about 29,300 cells after synthesis from a
       count by unit, with the requirements' 13,000 kept beside it. The design
       is neither padded nor cut.
     - synthesis of the top at RTL freeze, flat and with each unit kept as a
       module (specification, Cell estimates)
   * - S1
     - Different even pixels back to back. A buffered write can then wait
       while the following reads win five slots, landing 11 cycles after its
       read, so a six-cycle tracker drops it and a later read of the same
       pixel loses that update.
     - high
     - A read stalls whenever its bank's write buffer will be full in its
       slot. Every write lands within six cycles of its read.
     - bench run ``same_bank``; hazard model
   * - S2
     - ``hresetn`` alone falls while a THRESHOLD write reaches the core half.
       The reset's asynchronous assertion clears the handshake flops that
       drive the register file's write enable at any point in a core cycle,
       so the write can half happen.
     - high
     - Each reset enters the other domain through ``oitc_sync`` as a
       synchronous clear. The toggles pass one more flop than the clear, so
       the clear arrives first. A write happens completely or not at all.
     - bench run ``resets``; handshake model
   * - S3
     - Even pixel ``a`` six times, odd ``b``, even ``c``, odd ``d``, repeated with
       new pixels. The writes of the repeats fill the buffer and stall the next
       even read twice, so nine fragments take 11 cycles (0.82 a cycle).
     - medium
     - A fragment's write is suppressed when the fragment issued in the next
       cycle has the same pixel. The last of a run always writes.
     - bench run ``mixed`` (prints the throughput); hazard model

A review of the first full pass, on its run records, found the following
cases. The T rows give the state at the runs that they name.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The tile's gated branches arrived 20 to 25 ps after the free registers
       at FF, chains crossed between them, and hold repair took 3,316 buffers.
       On the colour and depth loops the launch was clocked about 40 ps after
       the capture.
     - high
     - The tile builds its own tree: gates at their registers' centre, a root
       and a gate feed at the clock pin, and gates tuned to the free mean.
       Chains are ordered by clock gate. Branch means within 17.2 ps at SS and
       9.9 ps at FF. With the read data's earliest arrival (T12), 381 hold
       buffers remain at global route: 224 behind input ports (167 of them
       on the fragment port), 104 behind registers, most on scan paths, and
       53 behind logic.
     - tile-cts-04, tile-grt-09, runs/oitc_tile_clock_tree.rst
   * - T2
     - The tile was 1.57:1 with its height held to the bank's, and the
       floorplan check accepted any aspect from 1.2 to 1.8.
     - medium
     - The outline follows from the cell area at 58% and 1.4:1 (57.024 x
       78.840 um). Bank pins keep the facing macro's order. The check holds
       1.35 to 1.45 and 56 to 60% and was seen to fail on a 1.56:1 outline and
       on two swapped bank pins.
     - tile-place-11, ``make tile-floorplan-check``
   * - T3
     - ``flush_ready`` to the flush output register closed at +2.6 ps before
       the ECO, and one hold buffer made it -41.2 ps.
     - high
     - The output register is clocked 35 ps after the control mean, and hold
       repair leaves ``flush_ready``'s nets alone. A hand-built enable tree was
       slower than placement's and was not kept. On the new tile's views,
       every late register now hangs on the late buffer (-1.1 ps before
       routing); the FIFO's read side anchored at the pin drew hold buffers
       onto the port's cone and was not kept. At global route the port
       trades its input slack against ``flush_valid``'s output slack through
       the reference register's clock arrival (sum 4.0 to 12.2 ps in
       top-grt-07, top-grt-09 and top-grt-10). After routing, the late
       registers were clocked 51 ps before the reference at SS (T13), and
       the ECO left the flush output register's inputs at -9.6 ps. On the
       signed-off tile the ECO's hold repair put a 74.9 ps buffer after the
       read enable's AO32 (-33.1 ps at sign-off, top-signoff-04); the ECO
       now keeps hold repair off the port's whole fanout cone except the
       nets into single registers, and sign-off's setup is +2.6 ps at SS on
       ``flush_ready`` (top-signoff-05), short of the 20 ps asked. The ECO's
       setup repair now keeps 20 ps more on the 299 registers behind the
       port and may swap cells to SLVT; the hold that this took from the
       FIFO's count (-1.9 ps, top-signoff-08) comes back by a buffer in
       front of each such register with little hold and much setup. At
       sign-off of top-final-13 the port's worst path has +25.0 ps at SS;
       the margin comes from the ECO, not from the placement before it, as
       the review asked.
     - closed at sign-off: top-cts-10, top-cts-11, top-grt-09, top-grt-10,
       top-eco-05, top-signoff-04, top-signoff-05, top-eco-13
   * - T4
     - The ECO's shift session repaired hold on paths that carry no data in
       shift, among them ``flush_ready``.
     - high
     - The shift session repairs only the resets' removal and hold. Run once
       at the top (top-eco-05): two hold buffers, ``flush_ready``'s nets left
       alone. Twenty data inputs of the flush registers stay at -1.7 to -5.9
       ps in shift mode; the one traced starts at ``flush_ready``, whose
       budget's reference register is clocked 17.6 ps earlier in shift mode
       than in the functional mode. The likely cause: with ``test_mode``
       holding the clock gates' ``SE`` at 1, OpenSTA passed no rising edge
       through the kit's gates, so the shift sessions left the 26 gated
       branches (the FIFO slots among them) unclocked and out of the mean
       arrival, which sign-off counts. Both shift sessions now read Liberty
       copies without the gates' falling-arc condition (commits
       ``b434bae``, ``6146098``). On top-grt-13's database the shift mode
       then clocks 7,755 core registers against 1,099 and its mean arrival
       is the functional mode's; on top-route-06's no flop data input is
       among its twenty worst hold endpoints. The shift session repairs the
       scan inputs as
       well as the resets, since a BIST register's scan input stood at -1.4
       ps in shift mode after the functional repair (eco-shift-probe-01).
     - open: not yet signed off; runs/oitc_top_routing.rst
   * - T5
     - Group 6's reset synchronizer stood 50.0 ps from the mean arrival,
       behind a far-sink buffer.
     - medium
     - Each group's synchronizer hangs on a buffer of its own, tuned to the
       group's mean. Within 7 ps of it on a scratch tree. On the routed top
       every port register is within 36.7 ps of the mean at SS, 33.0 ps at
       TT and 36.4 ps at FF, against 45.5 ps.
     - top-signoff-04, top-signoff-05
   * - T6
     - The banks' 60 to 80 ps lead held at FF only and was 110 ps at SS.
     - medium
     - The range is stated at FF, and the SS budgets take the lead as built
       (R8a). The tile's read data now also needs a lead under 136 ps at every
       corner, so the lead is tuned to 67 ps at FF within 5 ps, with each
       tuning round measured after legalization: 62.1 to 71.5 ps at FF and
       109.0 to 127.6 ps at SS after the tree. On the routed top the lead
       is 46.5 to 64.3 ps at FF and 97.3 to 117.2 ps at SS, below 60 ps at
       FF in six groups; hold at the bank inputs still passes at sign-off.
       The tree was tuned on placement parasitics, and the routed bank
       feeds come later. The ECO now retunes each bank's driver and delay
       buffer on the routed extraction (top-eco-12: 57.2 to 65.3 ps at FF,
       group 0 still short), and takes group 0's north buffer and east
       driver as measured in place on that routed top (top-eco-13): 60.4 to
       65.3 ps at FF and 113.9 to 131.6 ps at SS.
     - closed: top-cts-13, lead-probe-01, lead-probe-03, lead-probe-04
   * - T7
     - Flat timing into the tiles was worse than the top's sign-off on the
       tile's views (hold -4.7 ps, setup -7.7 ps).
     - medium
     - Cause found: the tile's views are written without its 5% derates,
       so a path into a tile is about 11 ps kinder in hold at FF and 16 ps
       in setup at SS than flat. The top's hold repair scales the tiles'
       hold constraints by 1.14 (+12.2 ps at the tiles' inputs on the views);
       flat hold now passes in every mode (+2.5 ps into the tiles at FF,
       own-flat-routed-04). The ECO's setup repair keeps 43 ps at the tiles'
       clock pins, but its hold repair does not, and the hold buffers on the
       fragment valid ports leave setup into the tiles at -27.7 ps flat
       (own-flat-routed-05). A probe found why no repair can close it: the
       tiles' registers are clocked about 34 ps after the ports' reference
       register, on branches that share only the root buffer, so with the
       derates the hold window at FF needs buffers that cost 2.2 times as
       much at SS. The flat check also counts the budgets from a later
       reference register (every register's mean, 19.8 ps later at SS).
       The window depends on how much slower the chain's buffers are at SS
       than at FF: 2.3 times with the derates for LVT and RVT, 1.8 for
       SLVT. The ECO now swaps each fragment valid chain to SLVT after its
       hold repair, adds one SLVT buffer in group 2 and takes out hold
       buffers where the chain kept more hold than setup (flatvt-probe-01,
       flatplan-probe-01). Flat timing passes in every mode at SS and FF
       (top-final-13: +1.6 ps of setup into the tiles, +5.9 ps of hold).
     - closed (thin): top-grt-07, own-flat-routed-05, fragwin-probe-01,
       own-flat-routed-07, runs/own_checks_timing_ir.rst
   * - T8
     - Each top ECO round routed every net again, 2.5 h.
     - medium
     - The ECO routes again the nets whose pins or cells changed, pin swaps
       counted; every other net keeps its wires and its guide, and the
       router's first three passes route only the unwired nets. Earlier
       versions took the kept nets' guides off, which left markers that no
       pass could clear (tile probes 01 to 03 at 61 to 70 markers, and
       575,735 half-way through the first pass at the top, top-eco-05).
       With every guide kept, a tile edit of 61 cells routed clean in six
       passes at 44% of a full route's CPU time (tile-ecoroute-probe-04).
       At the top two more faults showed. The repair session extracted the
       routed database and then wrote it, and the extractor re-encodes each
       wire without the router's patches, so every kept net had changed
       shapes (1.6 million markers in top-eco-06's first pass; likely also
       the cause in top-eco-05): the extraction is now a session that writes
       only the SPEF. Then the route stopped in its third pass on a kept
       net's pin without an access point (DRT-1231, top-eco-07), and again
       with the other nets of every cell on a changed net routed too
       (top-eco-08). Both stops were on kept segments that end on a
       global-routing cell boundary a few nm short of the pin's access
       point, the likely cause; those nets are now routed again too. With
       them, and with the nets that the route stage's own markers name, the
       incremental route of 2,984 nets ran its forty passes without a stop
       in 1 h 58 min, against 2 h 54 min for every net (top-eco-10), and
       with the tile crossings in the bands it ended clean after nine passes
       in 1 h 06 min (top-eco-11). Repairs still time the changed nets
       without wires (T15).
     - tile-ecoroute-probe-04, top-eco-10, top-eco-11;
       runs/oitc_top_routing.rst
   * - T9
     - The top's cell count was not reconciled with synthesis.
     - low
     - R9a.
     - specification, Cell estimates
   * - T10
     - Three mutants survived with reasoning only (21, 27, 28).
     - low
     - Mutant 21 is caught by the BIST run's cycle count. 27 and 28 leave every
       pin trace unchanged, and the specification says why.
     - mutants 28 of 30, specification, Verification
   * - T11
     - The tile's sign-off took its power over the whole virus run (6.98 mW)
       instead of its window (13.64 mW), and under that load its own drop
       reached 9.05 mV in the reserved bands against 5.25 mV.
     - high
     - The window is named in the tile's configuration. M5 straps at twice
       the density and width, and spread clock buffers: 3.20 mV.
     - tile-ir-after, runs/oitc_tile_ir.rst
   * - T12
     - The read-data inputs took the mean clock arrival as their earliest
       arrival, so hold repair put 1,828 buffers on them along the bank
       edges. The 1.4:1 tile then stood at 68% at global route, and its
       detailed route stopped at 6,171 markers in the south-west corner.
     - high
     - The read data arrives no earlier than 60 ps, from the bank's clock to
       output with its early derate and a lead under 136 ps, which the top
       keeps. 381 hold buffers remain, and the first global route has no
       overflow at 64%.
     - tile-grt-09, runs/oitc_tile_routing.rst
   * - T13
     - The top's tree is built and tuned on the M5 wire estimate. After
       routing, the tap to the control region was 52 ps slower at FF and the
       FIFO slots' clock 91 ps later than on that estimate, so hold was
       -70.4 ps on 5,002 endpoints and the ECO added 2,072 hold buffers; the
       late flush registers came 51 ps before the reference register at SS.
     - high
     - The trunk's nets are on a rule of twice the default spacing. At twice
       the width as well (top-cts-18), the wires met the default vias in
       shapes that are not rectangles on layers that must hold only
       rectangles, and the route kept about 160 such markers (top-route-07,
       stopped). Spaced only, the trunk gave no such marker (top-route-08,
       4 markers left after forty passes, on chain bus nets).
       Routed parasitics for the tree's tuning are not yet in the flow.
     - open: top-route-06, top-eco-05, top-route-07 (stopped), top-route-08;
       runs/oitc_top_routing.rst
   * - T14
     - Every route of the top on this floorplan ended with markers on chain
       bus nets at the tiles' outlines; on top-final-10, group 2's
       ``chain_east[209]`` was shorted to VDD, to a bank's read data net and
       into the tile, which failed sign-off's routing and LVS checks.
     - high
     - The net's global-route guide ran on M4 straight across the tile,
       which its abstract obstructs, so the detailed router was led off the
       reserved M6 bands. The global route accepts overflow
       (``-allow_congestion``, 525 at top-grt-13); eleven nets had such
       guides (guides-probe-01). The ECO's route now gives each net whose
       guide crosses a tile's obstruction, and each net that it routes again
       whose guide enters a tile's outline with a whole tile between its
       channel pins, a column at each pin and M6 in the nearest band: 13
       nets. The route ended with no marker after nine passes, and sign-off
       finds no short and no marker.
     - top-eco-11, top-signoff-06; runs/oitc_top_routing.rst
   * - T15
     - After the incremental ECO route two clock pins of the output FIFO's
       counter stood at 61.2 ps of slew at TT, against 60 ps.
     - medium
     - The ECO judged the changed leaf on its old wire (53.1 ps at SS), and
       its route gave the net a new wire (63.8 ps). The slew on such a long
       leaf is set by the wire, so SS reads only 1.04 times TT. The limit at
       SS is now 50 ps, which splits that leaf once more; the worst clock
       pin reads 42.9 ps at sign-off. The repair still times changed nets
       without wires (EST-0027); estimating them from the global route
       stopped the repair with EST-0104 (eco-parasitics-probe-01).
     - top-eco-11, top-signoff-06, clock-slew-probe-01
