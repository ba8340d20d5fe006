==========================
troyes-oitc specification
==========================

The order-independent-transparency culler keeps up to four depth-sorted layers
for every pixel of a 64x64 screen tile and hands the records to the resolve
unit. It sits behind one raster engine of the GPU and accepts eight fragments a
cycle at 1.1 GHz. The block is built in ASAP7 as a logic tile, ``oitc_tile``,
hardened once and placed eight times, and a top level, ``oitc_top``, which holds
sixteen SRAM banks and the shared logic.

Tile ``t`` owns the 512 pixels of screen rows ``8t`` to ``8t+7``. Its pixel index
is ``row_in_tile * 64 + x`` (9 bits), and the block-wide pixel index is
``{t, pixel}`` (12 bits). Each tile accepts one fragment a cycle on its own
port. Its records live in two banks at the top, even pixels in bank 0 and odd
pixels in bank 1, at address ``pixel[8:1]``.

The ports and registers are listed in the interface document. The review
findings against this plan and the tests that cover them are in the design
review document.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - ``oitc_tile``
     - ``oitc_frag_in``
     - skid buffer on the fragment port
   * -
     - ``oitc_hazard``
     - in-flight pixel tags, bank arbitration, read issue, forwarding select
   * -
     - ``oitc_sort``
     - depth forwarding, four compares, insert position, depth shift (stage C)
   * -
     - ``oitc_merge``
     - colour forwarding, cull, tail merge, colour shift (stage M)
   * -
     - ``oitc_writeback``
     - write requests, write buffers, history of written records
   * - ``oitc_top``
     - ``oitc_sram``
     - wrapper of one ``fakeram7_256x256`` bank, sixteen instances
   * -
     - ``oitc_bank_sched``
     - owner mux of each bank: BIST, then the clear/flush engine, then the tile
   * -
     - ``oitc_flush``
     - CLEAR and FLUSH engine, flush collection chain, output FIFO
   * -
     - ``oitc_ahb``
     - AHB-Lite slave on the fabric clock
   * -
     - ``oitc_regs``
     - core register file, threshold, commands, status
   * -
     - ``oitc_mbist``
     - March C- engine and per-bank comparators

The SRAM, the clock gate (``ICGx1_ASAP7_75t_R`` with a test enable), the
two-flop synchronizer and the reset synchronizer stand behind the wrappers
``oitc_sram``, ``oitc_clock_gate``, ``oitc_sync`` and ``oitc_reset_sync``.

The sizing parameter is ``LAYERS``, planned at 4 and accepted from 3 to 4. The
bank word is fixed at 256 bits, so ``LAYERS`` changes only the logic; with
``LAYERS = 3`` layer 3 of every record is an empty layer. The design is built
and signed off at ``LAYERS = 4``.

Record
======

A record holds the layers of one pixel, nearest first. Layer ``i`` occupies bits
``[64i+63:64i]`` of the 256-bit bank word.

.. list-table::
   :header-rows: 1

   * - bits of layer ``i``
     - field
   * - ``[64i+31:64i]``
     - depth, IEEE 754 single precision
   * - ``[64i+39:64i+32]``
     - red
   * - ``[64i+47:64i+40]``
     - green
   * - ``[64i+55:64i+48]``
     - blue
   * - ``[64i+63:64i+56]``
     - alpha

Colours are premultiplied by alpha. The fragment port carries its colour in the
same byte order (``rgba[7:0]`` red to ``rgba[31:24]`` alpha).

An empty layer has depth +infinity (``0x7F800000``) and colour 0. A cleared
record is four empty layers, so no valid bits are stored. A record is full when
the depth of layer 3 is not +infinity.

Depth order
-----------

Depths are compared in the total order of FP32 values. The order key of a depth
``d`` is ``d[31] ? ~d : d ^ 0x80000000``, compared as an unsigned 32-bit number.
Negative zero therefore sorts just ahead of positive zero, and negative depths
and -infinity are ordinary values.

A fragment whose depth is +infinity or a NaN (exponent ``0xFF``) is accepted
at the port and discarded. Its record is unchanged.

Insertion and merge
-------------------

The insert position ``p`` of a fragment is the number of stored layers whose
key is less than or equal to the fragment's key, from 0 to 4. A fragment of
equal depth is therefore placed behind the stored layer.

Inserting the fragment at ``p`` gives five entries ``e0`` to ``e4``. Layers 0 to
2 of the new record are ``e0`` to ``e2``. Layer 3 takes the depth of ``e3`` and
the colour ``over(e3, e4)``. When ``e4`` is an empty layer the merge leaves
``e3`` unchanged, so a record that was not full only shifts.

The over operator is computed per channel ``c`` (red, green, blue and alpha)
with the near entry's alpha ``a_near``:

.. code-block:: text

   k     = 255 - a_near
   k2    = k + (k >> 7)                               range 0 to 256
   out_c = min(255, near_c + ((k2 * far_c + 128) >> 8))

The value ``k2`` makes the scale exact at both ends (``k = 255`` passes the
far colour unchanged and ``k = 0`` drops it) without a divide by 255. In
hardware each channel is one carry-save tree over ``near_c << 8``, the
partial products of ``k2 * far_c`` and the constant 128, followed by one
carry-propagate add. Saturation is taken from the carry-out of bit 15.

Cull
----

Accumulated opacity is measured in the log domain. Each alpha ``a`` maps to a
transmittance code

.. code-block:: text

   code(a) = floor(16 * log2(256 / (256 - a)) + 0.5)

so that ``code(0) = 0`` and ``code(255) = 128``. The table is generated into the
RTL by a committed script. The threshold register holds a 10-bit code.

A fragment is culled when all of these hold:

* its insert position is 4 (it lies behind layer 3, ties included),
* the record is full,
* ``code(a0) + code(a1) + code(a2) + code(a3)`` of the stored layers is at least
  the threshold code.

A culled fragment leaves the record unchanged. The threshold resets to
``0x3FF``, which no sum reaches (the largest is 512), so nothing is culled
until software writes the register.

Tile pipeline
=============

A fragment passes eight stages. Stages after I never stall.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - F
     -
     - skid buffer on the port; ``frag_ready`` comes from a register
   * - I
     - ``t``
     - hazard lookup, bank arbitration, read request registered at the tile edge
   * - A
     - ``t+1``
     - the bank captures the address
   * - D
     - ``t+2``
     - bank data (218 ps clock to output) registered at the tile edge
   * - C
     - ``t+3``
     - depth forwarding, four compares, insert position, depth shift
   * - M
     - ``t+4``
     - colour forwarding, cull, tail merge, colour shift
   * - W
     - ``t+5``
     - write request registered at the tile edge
   * - W+1
     - ``t+6``
     - the bank captures the write, or the bank's write buffer takes it

Bank slots
----------

Each bank serves one access per cycle. A read is captured at the end of A and
its write normally at the end of W+1, five cycles later. The latency is odd, so
with alternating banks each bank reads on one parity of cycles and writes on
the other. Each bank has a one-entry write buffer for the cycles in which a
bubble has shifted that parity. In each slot of a bank:

#. a read from I takes the bank, and a write arriving in the same slot enters
   the buffer;
#. with no read, a buffered write retires and a write arriving in the same slot
   enters the buffer;
#. otherwise an arriving write goes straight to the bank.

A read in I stalls whenever its bank's write buffer will be full in the read's
slot. Every write then lands within six cycles of its read slot, at the end of
cycle ``t+7`` at the latest. An alternating stream never reads one bank in two
consecutive cycles, so the stall costs it nothing.

Every fragment writes its record back, including one that is culled or
discarded, except when the fragment issued in the very next cycle has the same
pixel. That write is suppressed, because the successor takes the record by
forwarding and writes it itself. A stream that mixes repeated pixels with
alternating banks then needs no more bank slots than it has cycles.

Hazards and forwarding
----------------------

A fragment issued at cycle ``t`` reads stale data if an older fragment of the
same pixel writes at or after its read slot ``t+1``. Every write lands within
six cycles of its read slot, and because a read never goes ahead while its
bank's buffer is full, a fragment six issues behind finds the write already in
the bank. The hazard model shows a window of five issues. I keeps the pixels
of the fragments issued in the last six cycles (tracker depth 6), one more
than needed, and the model checks both sizes. On a hit the read is skipped and
the fragment takes the record of the youngest older fragment of the same pixel
from a source fixed at issue by the distance between the two issues.

.. list-table::
   :header-rows: 1

   * - distance
     - depths, selected in D
     - colours
   * - 1
     - C's result into the forward register (the depth loop)
     - M's result into the C output register (the colour loop)
   * - 2
     - C output register
     - M output register, selected in C
   * - 3
     - M output register
     - M output register, selected in D
   * - 4
     - W register
     - W register
   * - 5
     - history entry 1
     - history entry 1
   * - 6
     - history entry 2
     - history entry 2

The history holds the last two records that left the W register. A record
issued six cycles ahead leaves M at ``t-1``, is in W at ``t``, in history entry 1
at ``t+1`` and in entry 2 at ``t+2``, when D selects. Depths and colours from
distance 3 on are selected in the same stage, so one history serves both.

The write buffer of a bank is a flag, not a second copy of the record. While
the flag is set the buffered record stays in the W register, because a read of
that bank stalls and no new write can arrive behind it in that slot. The W
register and the history therefore hold written records only.

Each loop holds one forwarding select and one stage of logic. The depth loop
takes the four compares against the fragment's depth, the insert position and
the 128-bit depth shift. The colour loop takes the cull decision, the four
over operators and the 128-bit colour shift. The multiplier operand ``k2`` of
the tail merge is radix-4 Booth-recoded in C, ahead of the loop. In the loop
the cull compares the merged layer's alpha against the least alpha whose code
reaches the remaining threshold (a second generated table, computed in C), so
the loop holds no look-up.

The tile registers ``tile_threshold`` at its edge, one cycle of latency
behind the top's channel register.

Bank ownership
--------------

The tile releases its banks by a four-phase handshake with the top. The tile
registers ``tile_hold``. While the registered hold is high, ``frag_ready`` is
low and I issues nothing, and the skid buffer keeps what it holds.
``tile_idle`` rises only when the registered hold is high and stages I to W+1
and both write buffers are empty. It falls after ``tile_hold`` falls, before
issue resumes. ``tile_idle`` is low in reset, and the top holds ``tile_hold``
high in reset and through the automatic clear.

With the skid buffer empty, ``frag_ready`` rises in the cycle after
``tile_hold`` falls, one cycle before issue resumes. A tile that stopped with a
fragment waiting in I therefore takes one fragment, holds ``frag_ready`` low
for one cycle while the waiting fragment issues, and then takes one fragment a
cycle.

Throughput
----------

A tile accepts one fragment a cycle when fragments alternate banks, repeat a
pixel, or mix the two, each fragment either repeating the pixel of the one
before it or taking the other bank. Eight tiles accept eight fragments a
cycle. Fragments offered while CLEAR, FLUSH or BIST holds the banks wait with
``frag_ready`` low.

Top
===

Bank scheduler
--------------

Each bank has one owner at a time, chosen by fixed priority: BIST, then the
clear/flush engine, then the tile. A central state machine in
``oitc_bank_sched`` raises the hold of all eight tiles, waits until every
``tile_idle`` has risen, grants the banks to BIST or the engine, and after the
owner's last write has been captured lowers the hold and waits until every
``tile_idle`` has fallen. The hold reaches each group one cycle after the group
before it, so the tiles resume one cycle apart, group 0 first. The top holds
every tile in reset and from the release of ``rst_n`` until the automatic clear
or BIST has finished.

The owner mux of each bank (``oitc_bank_mux``) sits in the bank column beside
the bank. Its owner registers switch only while the tile is idle, and the mux
is one AND-OR level between the tile's output registers and the macro pins.

Distance
--------

Tile 7 lies about 1.1 mm from the control region, further than one core cycle
of repeated wire at SS. Every signal between the control region and a group
therefore passes one register stage per group channel (``oitc_bank_stage``,
``oitc_flush_group``, ``oitc_mbist_group``). Group ``g`` sees a command ``g+1``
cycles after the control region issues it, and the hold, grant and threshold
travel east while the idle summaries and the BIST fail mask travel west. Tile
``t`` sees a new threshold ``t+2`` cycles after the register is written.

CLEAR and FLUSH
---------------

CLEAR writes empty records into all 4096 pixels, all sixteen banks in
parallel, in 256 cycles. From the command to the end of STATUS bit 0 it takes
303 cycles, including the hold and release handshakes with the tiles (19
cycles each way with idle tiles).

FLUSH reads the records in pixel order, one a cycle, and writes an empty
record behind each read in the following cycle. The read data of each group
is collected by a chain with one 256-bit register stage in each channel,
running west to the output FIFO. A record from group ``g`` passes ``g+1``
chain stages and reaches ``flush_valid`` ``2g+4`` cycles after its read is
issued. A change of group therefore leaves a gap of two cycles and never a
collision. With ``flush_ready`` held high, 4096 records take 4110 cycles, and
the first ``flush_valid`` follows the command by 28 cycles.

The cycle counts of CLEAR and FLUSH start at the ``clk`` edge at which the
register file performs the COMMAND write, which lies between the write's
address phase and its response.

The east bank's read data joins the incoming chain in the east bank column,
and the west bank's read data joins that result in the west channel. One
256-bit bus therefore crosses each tile. Synthesis keeps the east merge
(``oitc_flush_merge``) as a module of its own, since a flat merge of all three
sources in one gate per bit takes both the chain and the east bank's data
across the tile, 512 wires against the 438 tracks of the reserved M6 bands.

Reads are issued against credits of the output FIFO. The FIFO holds 18
records and the output register one more, 19 credits in all, which equals the
round trip of group 7 (``2 * 7 + 5`` cycles) from issue to the return of its
credit. One record a cycle is then sustained from every group, and
``flush_ready`` may fall in any cycle without loss.

Memory BIST
-----------

When ``mbist_en`` is high at the release of ``rst_n``, BIST runs March C-
(up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all sixteen
banks in parallel at core speed, 2560 cycles, and then a CLEAR.
``mbist_done`` rises 2863 core cycles after the release of ``rst_n`` and stays
high until the next reset. Each bank has its own comparator in its bank
column, which reduces the read word to all-ones and any-one flags in two
registers and judges them a cycle later. A failing bank sets its sticky bit in
the fail mask, which travels west to the register file, and ``mbist_fail`` is
high with ``mbist_done`` when any bit is set.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty (hold, setup)
     - domain
   * - ``core_clk``
     - ``clk``
     - 0.909 ns
     - 8 ps, 27 ps
     - tiles, banks, bank scheduler, flush, register file, BIST
   * - ``fabric_clk``
     - ``hclk``
     - 2.5 ns
     - 8 ps, 75 ps
     - AHB slave

The two clocks are asynchronous. Data crosses only between the AHB slave and
the register file, as a request toggle and a response toggle, each through
``oitc_sync``. The address, write data and read data are held stable while
their toggle is in flight, so they form a qualified crossing.

The resets are ``rst_n`` (core) and ``hresetn`` (fabric), both active low,
asserted asynchronously and released through ``oitc_reset_sync``. In
``test_mode`` the reset synchronizer passes the port directly, so that scan
controls the reset. Every other flip-flop takes the synchronized reset as a
synchronous reset, because the kit's scan flops have none of their own, and
data path registers have no reset. The ports that accept or offer a transfer
(every ``fragN_ready`` and ``flush_valid``) are gated with the synchronized
reset, so they fall as soon as a reset is asserted.

Each reset is also brought into the other domain through ``oitc_sync`` and
used there as a synchronous clear of that domain's half of the handshake. An
asynchronous assertion therefore never reaches a live register of the other
domain. The toggles pass one more flop than that clear, so the clear always
arrives first.

Clock trees
-----------

The tile's clock pin drives two buffers beside it: the root of the 556
registers that no clock gate drives, and a feed for the eleven clock gates of
the wide registers. Each gate is placed at the centre of its registers and has
a tree of its own. The gates' trees are slower than the free registers' tree,
so delay buffers in front of each gate and at the free root bring every
branch to one mean arrival at SS, within about 17 ps at SS and 10 ps at FF.
The latency is about 293 ps at SS and 163 ps at FF (tile-cts-04), which the
tile's Liberty views carry into the top. The chains are ordered by clock gate,
so a shift path crosses between branches only where one gate's flops end.

The top's core clock enters at the centre of the south edge and drives a
balanced trunk of ``BUFx16f`` buffers along the rows under the macros, a
binary tree over the eight groups with one tap under each tile's clock pin and
a branch of its own for the control region. Below the taps the tree builder
makes the leaf trees and the trees behind the clock gates. The tiles' and the
banks' clock pins are kept off the tree builder's macro tree and have drivers
of their own: each tile pin beside its tap, each bank pin at the north end of
its bank column. Delay buffers then balance the regions at the slow corner.
The bank drivers are tuned at the fast corner instead, where hold at the macro
inputs binds, so that each bank's clock leads its tile's registers by 60 to
80 ps at FF (design review R8). The range is stated at FF only. The lead is
made of buffer delay, which is slower at SS, so the same tree leads by about
110 ps there. In top-cts-13 the banks lead by 62.1 to 71.5 ps at FF and by
109.0 to 127.6 ps at SS; on the routed top after its ECO, by 60.4 to 65.3 ps
at FF and 113.9 to 131.6 ps at SS (lead-probe-04). At SS the request and read-data paths must meet setup
with the lead as built, and their budgets are derived under Timing budgets.

Resets alone and together
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every ``fragN_ready`` and ``flush_valid`` falls and every ``tile_hold``
       rises at the assertion. All core state resets at the next ``clk``
       edge: the register file, the engine, the FIFO, the chain, the BIST
       result and pins, and core ready. An AHB access in flight ends with
       ERROR unless its response had already arrived, and no access issued
       before the release is performed after it. After the release the
       automatic CLEAR runs, or BIST when ``mbist_en`` is high.
   * - ``hresetn`` alone
     - The AHB slave returns to idle and clears its request toggle. Two to
       three core cycles later the core side clears its response toggle and
       performs nothing until two core cycles after the release. A write in
       flight is performed completely or not at all. The register file, a
       running command, BIST and the flush port are untouched.
   * - both
     - Both of the above. Accesses get ERROR until core ready.

The minimum lengths cover the synchronizers of the other domain as well as the
pipelines of their own. Both clocks must run while a reset is asserted,
because every register but the reset synchronizers resets synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it must cover
   * - ``rst_n``
     - 20 ``clk`` cycles and 5 ``hclk`` cycles
     - the tile pipelines and the top's per-group stages (up to 10 stages),
       and the fabric side's synchronizer of the core reset, so that a
       request started just before the assertion has left the core's
       synchronizer before the core leaves reset
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``clk`` cycles
     - the core side's synchronizer of the fabric reset, which clears the
       response toggle before the fabric side leaves reset

A shorter ``rst_n`` pulse is not supported. In a simulation with a 200 ps
pulse, some writes in flight were performed after the release, and the
handshake model finds an access performed after the release when ``rst_n``
lasts only 4 ``hclk`` cycles of a slow fabric clock.

The minimum lengths count only while both clocks run at their stated
frequencies. At power-up both resets must stay asserted until both clocks
run. Otherwise a synchronizer can leave reset holding a power-up value, and
the handshake model shows the slave then taking a response for which no
request was sent.

The fabric clock may be slower than 400 MHz, and its frequency may change only
while ``hresetn`` is asserted. The handshake model covers 2 to 12 core edges
per fabric edge (down to about 92 MHz). The testbench runs register traffic at
100 and 40 MHz, starts each clock late at power-up with both resets held, stops
either clock through both resets, and pulses ``rst_n`` around the release of
``hresetn`` with a 40 MHz fabric clock. 400 MHz is the fastest fabric clock:
it is the frequency that the constraints time.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``fabric_clk``
     - held by case analysis
   * - ``func``
     - 0.909 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``mbist_en`` 0
   * - ``mbist``
     - 0.909 ns
     - 2.5 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 1

The tile has the modes ``func`` and ``shift``.

Timing budgets
==============

The top's port budgets are the specification's own: 410 ps on the fragment
ports each way, 455 ps on the flush port each way and 1.0 ns on the AHB port
each way, counted from the mean clock arrival at the registers, with a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. In shift mode every port has
3 ns.

Tile port budgets
-----------------

The tile's budgets follow from the top's wiring and the bank. Each is a port
delay counted from the mean clock arrival at the tile's registers, so the tile
keeps the period less the uncertainty and the budget (909 - 27 - budget).

.. list-table::
   :header-rows: 1

   * - tile port
     - budget
     - the tile keeps
     - derivation
   * - ``frag_*`` inputs and ``frag_ready``
     - 470 ps
     - 412 ps
     - 410 ps at the top's pin, plus about 60 ps of wire and buffer over the
       6 um from the north edge to the tile
   * - ``bankN_rdata``
     - 300 ps
     - 582 ps
     - 218 ps clock to output, 10% derate on the typical-only macro view
       (240 ps) and about 20 ps of wire across the 4 um bank column, with the
       bank's lead left as margin
   * - ``bankN_ce``, ``we``, ``addr``, ``wdata``
     - 600 ps
     - 282 ps
     - one mux level at the top (about 40 ps), wire (20 ps), macro setup with
       derate (55 ps), the bank's lead as built at SS (up to 127.6 ps) with
       the derate on its clock branches (about 20 ps), and margin
   * - ``tile_hold``, ``tile_threshold``, ``tile_idle``
     - 600 ps
     - 282 ps
     - the group's channel register and about 60 um of wire (about 130 ps);
       the tile needs 110 to 150 ps from its pin to its edge register
   * - ``rst_n``
     - 150 ps
     - 732 ps
     - the reset also reaches ``frag_ready`` through one gate, across the tile
       from the south edge to the north
   * - ``scan_*``
     - 300 ps at the core clock, 3.5 ns in shift
     -
     - the top's 3 ns shift budget plus its wire; at the core clock a short
       budget keeps the scan enable tree fast

Because every tile input is registered on entry and every output comes from a
register, each budget is met by one wire and one cell at most.

The earliest arrival at every input is the mean clock arrival itself (0 ps),
except at the read data. The bank's read data changes no earlier than its clock
to output with the 10% early derate (196 ps) after the bank's clock, which leads
the tile's registers by at most 136 ps at any corner (see below), so the tile
takes 60 ps as the earliest arrival at ``bankN_rdata``. Without it, hold repair
put 1,828 buffers on the 512 read-data inputs, four in five of the tile's hold
buffers, along the two bank edges (tile-grt-08).

Hold at the macro inputs is 50 ps in the macro's typical-only view, 55 ps with
its 10% derate, and it binds at FF. The banks are therefore clocked 60 to 80 ps
ahead of their tile's registers at FF, which adds that margin to the hold of
the request path. Hold buffers in the bank column are the fallback. The range
holds at FF only, because the lead is made of buffer delay and grows at SS.
There it is taken from the setup of the request path and given to the
read-data path.

.. list-table::
   :header-rows: 1

   * - corner
     - lead after the tree, placement parasitics (top-cts-13)
     - lead on the routed top after its ECO (lead-probe-04, top-final-13)
   * - FF
     - 62.1 to 71.5 ps
     - 60.4 to 65.3 ps
   * - SS
     - 109.0 to 127.6 ps
     - 113.9 to 131.6 ps

The routed bank feeds came later than placement's estimate (46.5 to 64.4 ps
at FF before the ECO, lead-probe-02), so the top's ECO retunes each bank's
clock driver on the routed extraction (``flow/oitc_top/eco_func.tcl``).

On the top routed on this tree (top-route-04), flat timing gives the paths out
of the tiles +11.9 ps of hold at FF (own-flat-routed-02).

At SS both paths must meet setup with the lead as built. The budgets below
start from the period less the setup uncertainty (909 - 27 = 882 ps). The
request path takes the largest lead at SS and the read-data path the smallest.
Sign-off's 5% derate on the two clock branches below their common tap costs
about 25 ps more, since the tile's branch alone has 245.4 ps of latency at SS
in its routed views (top-cts-13). The macro's figures come from its Liberty
(``fakeram7_256x256``), which is a typical-only model, with the 10% derate, so
every budget here is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - request path, register to macro input
     - read-data path, macro clock to tile register
   * - period less setup uncertainty
     - 882 ps
     - 882 ps
   * - bank lead at SS
     - 127.6 ps less, since the macro captures early
     - 109.0 ps more, since the macro launches early
   * - derate on the clock branches
     - about 25 ps less
     - about 25 ps less
   * - macro
     - setup 50 ps, 55 ps with derate
     - clock to output 218 ps, 240 ps with derate
   * - wire across the bank column
     - counted in the top's share
     - about 20 ps
   * - left for the rest of the path
     - 674 ps from the launching register's clock pin to the macro pin
     - 706 ps from the tile's pin to its register
   * - the tile's budget
     - 282 ps from its register to its pin
     - 582 ps from its pin to its register
   * - margin
     - 392 ps for the mux and wire in the bank column, which need about 60 ps
     - about 125 ps

The condition at SS, for every bank with its own lead as built, is:

.. code-block:: text

   request path + macro setup + lead + clock derate  <=  909 - 27 ps
   macro clock to output + wire + tile path          <=  909 - 27 ps + lead - clock derate

The request path runs from the launching register's clock pin (a tile's edge
register, or the top's owner, engine or BIST register in the group) to the
macro pin, and the tile path from the tile's pin to its register, including
that register's setup. A larger lead helps only the read-data path, so the
request path bounds it. With the tile's 282 ps and about 60 ps in the bank
column, a tile's requests miss only above a lead of about 460 ps at SS. The
requests from the top's own registers are checked by timing analysis at SS on
the built tree. The lead also takes from the hold of the read data, which
reaches the tile 124.7 ps after its registers' mean clock at FF (218 ps less
10%, less 71.5 ps) and 68.6 ps after it at SS (less 127.6 ps). The tile's
earliest read-data arrival of 60 ps holds while every bank leads by less than
136 ps at every corner.

Floorplan
=========

The tile is a rectangle of 1.4:1 at 58% utilization, derived from the
synthesized cell area with scan flops. Its long edges face the banks. The bank
ports are pins on M4 in the order of the facing macro's pins, three M4 tracks
apart, with the gaps between the macro's pin groups shrunk until the span fits
the tile's edge less 1 um at each corner. The top places the tile level with
the centre of the banks' pin span, and each connection jogs by at most
3.5 um in the bank column. The fragment port is on the
north edge, and the clock, reset, scan and ``tile_*`` pins on the south edge.
The tile routes on M1 to M6.

The top is a row, west to east. A control region holds the AHB slave, the
register file, the BIST control and the clear/flush engine with its FIFO. Then
come eight groups. A group is a bank (mirrored, pins east), a bank column for
that bank's owner mux and comparator, the tile, a second bank column and a bank
(R0, pins west). The channels between groups are at most 12 um wide and hold
the flush chain stage, the per-group pipeline registers of the control signals,
the clock trunk and repeaters. Fragment ports sit above their tiles on the
north edge, the flush port on the south edge under the control region, the
AHB port on the west edge and the clock at the centre of the south edge. The
flush data pins are kept under the control region because, spread under
group 0 as well, they drew the output register east, and its inputs then
crowded tile 0's bands beside the group's chain bus.

Top signals use M7 vertically and the tiles' reserved M6 bands horizontally,
where the flush chain and the control buses cross the tiles. Over the banks the
same heights get dense M5 straps. M8 and M9 carry only supply.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - tile
     - 57.024 x 78.840 um
     - core area from the synthesized cell area with scan flops (2,407 um2)
       at 58%, an aspect of 1.4 with 1.08 um margins, the height rounded to
       rows and the width up to the 1.728 um grid of the top's macros;
       57.8% utilization with taps, 1.38:1, 4,496 um2
   * - reserved M6 bands of the tile
     - 13.936 to 23.280, 37.296 to 46.640 and 60.656 to 70.000 um from the
       tile's south edge
     - three bands of 146 tracks at the heights that the 84 um tile had,
       438 of the 1,232 M6 tracks (35.6%), at least a third
   * - bank column
     - 4.0 um
     - one owner mux and one comparator a bank, beside its pins
   * - channel between groups
     - 8.6 um
     - the chain stage, the per-group pipeline registers and repeaters, at
       most 12 um
   * - group pitch
     - 140.160 um
     - channel, two banks of 33.25 um, two bank columns and the tile, rounded
       so that every macro x lies on the 48 nm grid
   * - control region
     - 80 um
     - 2,482 um2 of control units with scan flops (the output FIFO alone has
       4,608 flops), which with the clock tree and repair fill about a third
       of 94 um of rows; at 42 um, global placement put some 2,000 of its
       cells in the strips beside group 0, and at 62 um still about 1,400,
       406 of them the FIFO's, over which the global route overflowed
       (top-grt-07); at 80 um 889 and 104 (top-place-pinB). The flush port
       ends 20 um west of group 0's west bank.
   * - die
     - 1203.390 x 96.120 um (115,671 um2, inside the outline goal of
       116,000 um2)
     - margins of 1.08 um, the control region and eight group pitches less
       one channel; height 348 rows of 0.27 um plus the margins
   * - macro row
     - banks at y = 6.144 um, tiles at y = 8.640 um
     - multiples of the M4 and M6 pitches, so that the tracks of banks and
       tiles are the top's; the tile centred on the banks' pin span

The top's grid has M1 and M2 rails, M5 straps at 2.16 um over the rows, bank
columns and banks, M6 straps at 5.4 um between the reserved bands, M7 straps
of 0.544 um at 10.8 um crossing the tiles' M6 pins, and M8 and M9 straps of
1.6 um at 6.4 and 8.0 um. The bumps are 16 um pads at a 50 um pitch in each
direction, VDD and VSS alternating. For sign-off each pad is a line of source
points 2 um apart on the M9 strap under it.

Power grid and IR drop
======================

Supply enters only from a 50 um bump array over the whole block, VDD and VSS
alternating. In sign-off each bump is a source on the M9 straps under it. M9
and M8 straps reach every tile's M6 supply pins through M7 landing pads, the
banks' M4 pins through M5 straps, and the top's cells through the M1 and M2
rails. M8 and M9 carry only supply.

The limit is 3% of the 0.7 V nominal (21 mV) per rail at 1.25 times the
power-virus power. The drops of the levels add, so the limit is shared out:

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.25 times the virus power
     - at the virus power, as sign-off computes it
   * - tile (every instance)
     - 0.75% (5.25 mV)
     - 0.6% (4.2 mV)
   * - top
     - 2.25% (15.75 mV)
     - 1.8% (12.6 mV)

Each bank counts 4 mW, as if accessed every cycle. The virus run of the
testbench gives the activity.

The tile's grid is M1 and M2 rails, M5 straps and M6 straps, whose M6 shapes
are the tile's supply pins. A third of the tile's M6 tracks is reserved for the
top's buses as three bands of about 9.3 um at the same heights in every tile,
with M6 straps in the bands between them, so every span of M5 is fed from both
ends. A single band a third of the tile high would leave its cells fed over
28 um of M5 alone, about 15 mV at the virus power against the tile's share of
about 5 mV.

Even 9.3 um bands carry most of the tile's drop, because the cells inside them
reach M6 over M5 alone. The grid stage lays M5 straps of 0.12 um at 5.4 um, and
after the clock tree a straps stage lays the grid again with M5 straps of
0.216 um at 2.7 um. The tile's own drop map at 1.25 times the power of the
virus window then peaks at 2.67 mV on VDD and 3.20 mV on VSS, against 8.09 and
9.01 mV with the grid stage's straps (tile-ir-after, tile-ir-before), inside
the tile's 5.25 mV.

Test
====

Scan flops replace every flop except the synchronizers and reset
synchronizers. They are swapped and stitched by location by an OpenDB script.
No chain mixes clocks or ends on a synchronizer's first stage. Clock gates take
``scan_en`` as their test enable. Each tile has four chains, and the top adds
four core chains and one fabric chain. The chain of scan port bit ``4t+c`` is
chain ``c`` of tile ``t``, bits 32 to 35 are the top's core chains and bit 36 is
the fabric chain. In the top's chains the flops of each clock gate follow each
other, so that a shift path rarely joins two branches of the tree. The kit's
scan flop has only an inverted output, so a chain may invert. A scan shift
simulation flushes a pattern through every chain.

Verification
============

The testbench drives the top at its ports and checks every flushed record,
register response and pin against a model of this specification. Sign-off
also runs it against mutants of the RTL. Two mutants of sign-off's default
draw at the top and one of the tile's draw change nothing that is seen at the
ports, so no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why the ports do not show it
   * - one group's reset synchronizer passes ``rst_n`` directly, as in
       test mode (27)
     - The synchronizer and the direct path both assert the reset
       asynchronously. At the release the group leaves reset two core cycles
       before the control region, but every signal that it takes from the
       control region and the other groups still holds its reset value (hold
       high, grants and bank operations off). The group therefore waits with
       its tile held and its banks idle, as in reset, until the control
       region leaves reset too. Only the timing of the release against the
       clock differs, and simulation does not model it.
   * - the write enable of one bank stuck at 1 at the macro (28)
     - The macro returns the stored word in a write cycle, so every read
       still returns the right word, and the word that a read writes is
       replaced before any read reaches it. A tile writes its record back
       within six cycles of the read slot and forwards it to any fragment of
       the same pixel in between. The engine writes an empty record behind
       each read in the next cycle, and a BIST read writes the background
       that it expects.
   * - the test enable of bank 1's write-data clock gate in a tile stuck at
       1 (tile draw, 15)
     - The bank's write-data register then loads in every cycle instead of
       only in a write slot. The macro takes its data pins only in a cycle in
       which ``ce`` and ``we`` are both high, and in that cycle the register
       holds the word that it loaded at the end of the write slot, as with a
       working gate. Every write therefore stores the same word. Only the
       data pins change between writes, which costs power but changes no
       read, record or flushed word.

Cell estimates
==============

The requirements estimate about 22,000 cells for the tile and 13,000 for the
top's own logic, and the plan re-derived the top from unit counts at about
18,000. The corrected estimate is about 29,300 cells after synthesis. The units
below come to 30,658 cells when each is kept as a module, and synthesis of the
whole top, flat as the flow builds it, gives 29,291. The requirements' 13,000
stays the planned size, from which the sign-off limit (1.5 times 26,000 cells)
is taken, and the corrected estimate is given beside it. ``LAYERS`` is at its
planned value of 4 and does not reach the top, whose units are sized by the
256-bit word, the sixteen banks and the FIFO depth. Nothing was added to or
removed from the design for either figure.

The counts come from the top's own synthesis stage (``flow/common/synth.tcl``
with ``flow/oitc_top/settings.mk``), run on the RTL at commit ``8d51460`` with
the synthesis settings of commit ``d8fd23a``. It maps to the ASAP7 SS LVT and
RVT libraries at 909 ps, before scan, placement, repair and the clock tree. For
the count by unit the same script was run with every unit below kept as a
module, and ``stat`` counted each module. The flat netlist is 1,367 cells
smaller (118 flip-flops, 596 buffers, 455 inverters, 186 other gates and 12 tie
cells), because flat synthesis merges equal registers and shares buffers and
inverters across the unit boundaries. The owner registers of each group's two
bank muxes, for example, are equal and become one. The tile enters the top's
synthesis only as a Liberty cell, so its view does not change the top's count.
A pins-only black box and a timing model of the synthesized tile gave identical
netlists, with the count recorded for the routed top (top-signoff-01).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - plan's count
     - main contents
   * - ``oitc_bank_sched``
     - 6,253
     - 181
     - 4,256
     - 16 owner muxes (5,872, of which 4,304 AND-OR gates and 1,440
       buffers), 8 channel stages (296), state machine (85)
   * - ``oitc_flush``
     - 20,283
     - 7,287
     - 4,200
     - output FIFO (8,423), 8 chain stages with their merges and request
       registers (9,936), engine and output register (1,924)
   * - ``oitc_mbist``
     - 3,532
     - 333
     - 2,720
     - 16 comparators (2,784), 8 group stages (616), March sequencer (132)
   * - ``oitc_ahb``, ``oitc_regs``, ``oitc_reset_sync``
     - 583
     - 124
     -
     - AHB slave (294), register file (212), 11 reset synchronizers (77)
   * - ``oitc_top`` itself
     - 7
     - 0
     - 960
     - buffers and tie cells (the port buffers come at placement)
   * - units kept as modules
     - 30,658
     - 7,925
     - about 18,000
     -
   * - flat, as the flow synthesizes it
     - 29,291
     - 7,807
     -
     -

The sixteen ``oitc_sram`` wrappers hold only their macros, which are not
counted. The plan counted about 12,100 cells in the owner muxes, the
comparators, the flush chain and the port buffers, and left about 5,900 for the
AHB slave, the registers, the engine, the FIFO, BIST control, the clock tree
and repeaters. The large differences are these:

* The output FIFO (8,423 cells) was in neither estimate. Its 18 records of 256
  bits take 4,608 flip-flops, and the one-hot read select with the pointers
  takes 3,190 gates, with 551 buffers on the selects and a clock gate for each
  entry. The depth is set by the credit loop of group 7 (see CLEAR and FLUSH),
  so the FIFO alone is larger than the plan's whole remainder.
* The chain stages come to 9,936 cells against 4,200. Each bit has two merge
  gates, not one, because the east merge is kept as a module of its own so that
  one bus crosses the tile. The stages also hold 2,383 inverters, nearly one a
  flip-flop, because synthesis maps only to flops that have a scan twin and
  these have only an inverted output.
* The owner muxes have the planned AND-OR gate for each of their 266 bits
  (4,304 gates). Each owner select drives 266 of them, which adds 1,440
  buffers.
* BIST is close to the plan. The comparators are 2,784 cells against 2,720, and
  the group stages (the operation stage, each group's own expected-data flops
  and the fail mask) and the sequencer add 748.
* The engine and output register (1,924 cells) hold the 269-bit output register
  with its data enable, about three gates and two inverters a bit.
* Scan does not change the count, because the scan stage replaces each flop by
  its scan twin one for one after synthesis. The port buffers, the clock tree,
  hold buffers and repair also come after synthesis, and the final layout holds
  33,845 of the top's cells without fill, taps and decap (top-eco-04, on the
  tile before its reshape).

The tile is smaller than its estimate, at 12,700 to 16,800 cells after
synthesis depending on the ABC script, of which 3,250 are scan flops. Its
floorplan is sized from the synthesized cell area, not from the estimate. The
measured counts of each run are in the run records.

RTL freeze
==========

The RTL of both levels was frozen at commit ``8d51460`` and changed once
since, at commit ``acc1617``, for two faults found at the ports:
``ahb_hreadyout`` is high while ``hresetn`` is asserted, and a tile built with
``LAYERS = 3`` writes layer 3 of its records as an empty layer (the failing
tests are bench-hreadyout-01 and tile-layers3-01 in the run records). A
later change needs a reason from a report, a review or a failing test, and
the run record that gives the reason names it. The RTL freeze fixes each level's outline as a
goal on its die area in the specification's limits: the tile at most 4,530
um2 (58% utilization of the frozen RTL's cells with scan flops, near 1.4:1),
the top at most 116,000 um2. The tile was then reshaped to 57.024 x 78.840 um
and the top built on it at 1203.390 x 96.120 um (Floorplan, above). The table
gives the figures of the layouts at the time of freeze, before that reshape.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - tile outline
     - 53.568 x 84.0 um (4,499.7 um2), 1.57:1
     - tile-signoff-03
   * - tile cell area
     - 2,875.6 um2 in 22,124 placed cells, 16,760 synthesized
     - tile-signoff-03
   * - tile utilization
     - 69.0% of the 4,205.7 um2 core
     - tile-signoff-03
   * - top die outline
     - 1157.760 x 96.120 um, the control region 62 um wide
     - top-place-05
