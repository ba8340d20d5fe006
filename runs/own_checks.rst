Scan shift and four-state reset simulations
===========================================

Two of the project's own checks run outside the sign-off command. ``make scan-shift`` shifts a pattern
through every scan chain of a gate-level netlist, and ``make reset-four-state`` checks in a four-state RTL
simulation of ``oitc_top`` that no control output is unknown once the resets have acted. CI runs both, the
scan shift on the tile's stitched database.

Scan shift
----------

``scripts/scan_shift.py`` takes a database, which it turns into a netlist with OpenROAD's
``write_verilog``, or a netlist. It traces each chain from ``scan_in[n]`` through buffers and inverters
along the SI pins to ``scan_out[n]``, so the length and the expected inversion come from the netlist.
The kit's scan flop has only QN, so a chain of odd length inverts. At the top a chain that enters a tile
is followed through the tile's own netlist when one is given (``SCAN_TILE``), and is not simulated when
the tiles are their RTL. The cell models are written at run time by Yosys from the kit's SS Liberty of
all three flavours, with a hand-written model of the ICG cells, which Liberty describes by a statetable.
Icarus then shifts a 128-bit random pattern into every chain at once with ``scan_en`` and ``test_mode``
high, the resets inactive and every functional input unknown. A chain passes when ``scan_out`` stays
unknown for exactly its length and then returns the pattern, inverted where expected.

.. list-table::
   :header-rows: 1

   * - database
     - tile instances
     - chains and flops
     - result
     - run time
   * - ``build/oitc_tile/7_stitch.odb`` (``make scan-shift``)
     - none
     - 0 to 2: 813, 3: 811, all inverting
     - pass
     - 14.0 s (simulation 3.7 s)
   * - ``build/oitc_tile/9_cts.odb``, with the clock tree
     - none
     - the same
     - pass
     - 15.3 s
   * - ``build/oitc_top/7_stitch.odb``
     - RTL
     - 32 to 34: 1,928, 35: 1,925, 36: 44; only 35 inverts
     - pass, chains 0 to 31 not simulated
     - 36.9 s
   * - ``build/oitc_top/7_stitch.odb``
     - ``oitc_tile/7_stitch.odb``
     - 0 to 31 as in the tile, 32 to 36 as above
     - pass, 37 chains
     - 151.7 s (simulation 114.9 s)
   * - ``build/oitc_top/8_place.odb``
     - ``oitc_tile/8_place.odb``
     - the same
     - pass, 37 chains
     - 153.8 s

   * - ``build/oitc_top/8_place.odb`` of top-place-05
     - ``oitc_tile/13_final.odb``
     - 32 to 35: 1,933, 1,933, 1,933, 1,932, 36: 44
     - pass, 37 chains
     - 194.0 s
   * - ``build/oitc_top/13_final.odb`` of top-route-03
     - ``oitc_tile/13_final.odb``
     - the same
     - pass, 37 chains
     - 219.4 s
   * - ``build/oitc_top/13_final.odb`` of top-eco-04
     - ``oitc_tile/13_final.odb`` of tile-rebuild-01
     - the same
     - pass, 37 chains
     - 329.4 s (simulation 271.5 s)

All but the first were checked from copies taken while the flow was running, so each is the database
that stood in the flow's folder at that moment, except the last two, which are the databases of the
runs named. The routed top and the routed tile share the database name ``13_final``, so the first run
on them wrote both netlists to one file and Icarus stopped on two ``oitc_tile`` modules. Each netlist
written from a database now carries the role (``design_`` or ``tile_``) in its name. The top's run with the tile netlists takes two and a half
minutes, so CI runs only the tile. Most of the tile's run time goes to reading the kit's Liberty and
writing the cell models.

The script was seen to fail on three bad inputs, each with exit status 1:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the tile netlist with the SE pin of ``threshold[6]``, the first flop of chain 1, tied to 0
     - ``SCAN chain 1: 813 flops, inverting, first wrong bit 0 of 128, pattern not seen`` and
       ``SCAN FAIL 1 of 4 chains``
   * - the tile netlist with the SI pin of that flop left open
     - ``SCAN FAIL chain 1: after scan_in[1] the chain reaches nothing``
   * - a database that does not exist
     - ``SCAN FAIL no such database or netlist``

Four-state reset
----------------

``scripts/reset_four_state.sh`` compiles the RTL of ``oitc_top`` with the testbench
``tests/cases/reset_four_state_tb.sv``, the bench's bank model and the ICG model in Icarus. Every input
but the clocks, the resets and the static test controls starts unknown, and both resets are asserted from
time zero with both clocks running. Both are released after 20 ``clk`` and 7 ``hclk`` cycles, the
minimum length of ``rst_n`` and more than that of ``hresetn``, less than a core cycle apart. The run with
``mbist_en`` low releases ``hresetn`` first and the other run ``rst_n`` first. The port controls go idle just
before the release, and the fragment, address and write data inputs stay unknown. ``flush_ready``
toggles at random. From the minimum reset length on, every ``fragN_ready``, ``flush_valid``,
``flush_last``, ``ahb_hreadyout``, ``ahb_hresp``, ``mbist_done``, ``mbist_fail`` and ``scan_out`` bit is
sampled before each edge of either clock. ``test_mode`` and ``scan_en`` are held low. The run also fails
unless every ``fragN_ready`` is high at the end, and with ``mbist_en`` high unless BIST has passed.

.. list-table::
   :header-rows: 1

   * - ``mbist_en``
     - cycles after the release
     - result
     - run time
   * - 0
     - 600
     - pass; every ``fragN_ready`` high 284 cycles after the release
     - 1 s
   * - 1
     - 4,000
     - pass; ``mbist_done`` rose after 2,863 cycles with ``mbist_fail`` low
     - 3 s

The whole script takes 4 to 7 s on the RTL of commit ``364c3a7``, most of it in reading the kit's
Liberty for the ICG model. ``flush_data`` (256 bits) and
``ahb_hrdata`` (32 bits) are still unknown at the end of both runs. They are data outputs, qualified by
``flush_valid`` and by a read's data phase, and are not judged.

With the reset of ``mbist_fail`` removed from a copy of ``oitc_mbist.sv``, both runs failed (819 and
3,905 unknown samples, exit status 1)::

  UNKNOWN mbist_fail = x at 18200 ps (clk edge 20, in reset)
  RESET FAIL mbist_en 0 in 1 s, see build/own_checks/reset_bad/mbist_en_0.log

The reset of ``error_q`` removed from a copy of ``oitc_ahb.sv`` was not caught. That register is
rewritten from the state machine at every edge, and at the first ``hclk`` edge the reset synchronizer's
output is still unknown, so ``if (!rst_n)`` takes the other branch and loads a known value. A lost reset
on a register of this kind is therefore invisible to an RTL simulation. Only a gate-level simulation from
random starts would show it.

Not checked
-----------

- The routed databases of both levels, which do not exist yet. ``make scan-shift SCAN_DB=... SCAN_TILE=...``
  takes them when they do.
- Shift timing. The simulation has no delays, and hold in shift mode is left to static timing.
- ``scan_out`` in functional mode at gate level, where it is the last flop of a chain and has no reset.
  In the RTL it is tied low and known.
- A random rather than unknown start state, and any AHB transfer or fragment after the release.
