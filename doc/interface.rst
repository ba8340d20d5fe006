=====================
troyes-oitc interface
=====================

This document gives what is seen at the ports and registers of ``oitc_top``
and ``oitc_tile``. The record format, the arithmetic and the pipeline are in
the specification.

Top ports
=========

All ports are synchronous to ``clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock (``core_clk``), 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock (``fabric_clk``), 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous assertion; it is the AHB-Lite
       HRESETn, so the master and interconnect must be in reset while it is
       asserted
   * - ``fragN_valid``
     - in
     - 1
     - fragment of tile ``N`` (0 to 7) offered
   * - ``fragN_ready``
     - out
     - 1
     - tile ``N`` accepts; a fragment moves when valid and ready are both high
   * - ``fragN_pixel``
     - in
     - 9
     - pixel index within tile ``N``
   * - ``fragN_depth``
     - in
     - 32
     - FP32 depth
   * - ``fragN_rgba``
     - in
     - 32
     - premultiplied colour, red in bits 7:0, alpha in bits 31:24
   * - ``flush_valid``
     - out
     - 1
     - a flushed record is offered
   * - ``flush_ready``
     - in
     - 1
     - the resolve unit accepts; may fall in any cycle
   * - ``flush_data``
     - out
     - 256
     - the record
   * - ``flush_pixel``
     - out
     - 12
     - block-wide pixel index ``{tile, pixel}``
   * - ``flush_last``
     - out
     - 1
     - high with pixel 4095, the last record of a FLUSH
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs, synchronous to ``hclk``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs, synchronous to ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - scan chains (bit ``4t+c`` is chain ``c`` of tile ``t``; 32 to 35 the top's
       core chains; 36 the fabric chain)
   * - ``test_mode``
     - in
     - 1
     - scan test; the reset synchronizers pass the reset ports directly
   * - ``mbist_en``
     - in
     - 1
     - static; when high at the release of ``rst_n``, BIST runs instead of the
       automatic clear
   * - ``mbist_done``
     - out
     - 1
     - high from the end of BIST until the next reset
   * - ``mbist_fail``
     - out
     - 1
     - high with ``mbist_done`` when any bank failed

Fragment port
-------------

A fragment moves on a rising ``clk`` edge at which ``fragN_valid`` and
``fragN_ready`` are both high. The port follows the usual valid/ready rules:
``fragN_valid`` must stay high and the fragment unchanged until it moves, and
``fragN_ready`` may rise or fall in any cycle. Every moved fragment is
processed exactly once, in order of arrival per port.

Fragments of one tile that name the same pixel are applied to its record in
arrival order, each seeing the result of all earlier ones. The outcome of
fragments of different pixels does not depend on their order. The records
follow the specification's rules for insertion, merge, cull and discarded
depths.

``fragN_ready`` is low while ``rst_n`` is asserted, during the automatic clear
after reset, while BIST, CLEAR or FLUSH holds the banks, and whenever the
tile's skid buffer is full. With ready low the fragment waits at the port.
When a CLEAR or FLUSH releases the banks while fragments stream to every port,
each ``fragN_ready`` rises one cycle after that of port N-1, and the port
takes one fragment, holds ready low for one cycle and then takes one fragment
a cycle (the specification, Bank ownership).

Flush port
----------

A record moves on a rising ``clk`` edge at which ``flush_valid`` and
``flush_ready`` are both high. FLUSH offers all 4096 records in pixel order,
tile 0 pixel 0 first, with ``flush_last`` high on pixel 4095. Behind each read
the engine writes an empty record, so after a FLUSH every record is empty.
``flush_valid`` stays high, and ``flush_data``, ``flush_pixel`` and
``flush_last`` unchanged, until the record moves; only ``rst_n`` takes it
away. A FLUSH ends, and STATUS bit 1 falls, when its last record has moved on
the flush port. The tiles take fragments again as soon as the engine's last
write is captured, which can be well before that. ``flush_valid`` is low while ``rst_n`` is asserted, and the output FIFO
is emptied by ``rst_n``.

AHB timing
----------

.. list-table::
   :header-rows: 1

   * - transfer
     - response
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - zero-wait OKAY, no effect
   * - register read
     - OKAY after 5 wait states
   * - register write
     - OKAY after 6 wait states
   * - an error found in the fabric domain (offset, alignment, size,
       read-only register, core not ready)
     - ERROR after 1 wait state
   * - a refused command
     - ERROR after 7 wait states

The wait-state counts are those of the RTL simulation at 1.1 GHz and 400 MHz
over 60 clock phases. A master must rely only on ``ahb_hreadyout``.

Registers
=========

The register file is reached over the AHB-Lite slave. Every access is a 32-bit
word at a word-aligned offset in ``ahb_haddr[11:0]``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x4F495443
     - constant
   * - 0x004
     - ``COMMAND``
     - write (reads 0)
     - 0
     - bit 0 CLEAR, bit 1 FLUSH; bits 31:2 are ignored
   * - 0x008
     - ``STATUS``
     - read
     - see fields
     - bit 0 clear running (a CLEAR, and the clear that ends BIST), bit 1
       flush running, bit 2 BIST running, bit 3 BIST done, bit 4 BIST failed;
       bits 31:5 read 0
   * - 0x00C
     - ``THRESHOLD``
     - read, write
     - 0x3FF
     - bits 9:0 threshold code; bits 31:10 read 0
   * - 0x010
     - ``BIST_FAIL``
     - read
     - 0
     - bit ``b`` set when bank ``b = 2t + bank`` failed

Writing 1 to a COMMAND bit starts that command. A write with both bits set is
refused. A write of 0 does nothing and is answered OKAY.

Responses
---------

IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer crosses to
the core register file, with ``ahb_hreadyout`` low until the response.
``ahb_hrdata`` is 0 in the OKAY response of a write. The slave answers with
the two-cycle ERROR response, and the access has no effect, in each of these
cases:

* the offset is not in the table, or the address is not word-aligned,
* ``ahb_hsize`` is not a word,
* a write to a read-only register,
* a COMMAND write with both bits set,
* a COMMAND write while CLEAR, FLUSH, the automatic clear or BIST runs,
* any access while the core side is not ready.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two fragments of one tile with the same pixel
     - applied in arrival order; the second sees the first's result
   * - fragments of different pixels, in any order
     - the order is free; the records do not depend on it
   * - a read of a bank against a buffered write of the same bank
     - the read is served first; a read of the same pixel as that write takes
       its record by forwarding, so it never sees the old record
   * - a fragment against the automatic clear, BIST, CLEAR or FLUSH
     - the fragment waits with ready low
   * - a CLEAR written while fragments stream
     - at most the last two fragments accepted on a port before its
       ``fragN_ready`` fell are applied after the CLEAR and are in the banks
       afterwards; every earlier one is applied before it; no fragment is lost
       or applied twice
   * - a FLUSH written while fragments stream
     - at most the last two fragments accepted on a port before its
       ``fragN_ready`` fell are applied after the FLUSH and are in the banks
       afterwards; every earlier one is applied before it and is in the flushed
       records; no fragment is lost or applied twice
   * - a command against a running command, the automatic clear or BIST
     - refused with ERROR, no effect on the running one
   * - a THRESHOLD write against fragments in flight
     - every fragment accepted after the write's response uses the new value;
       one accepted before may use either value
   * - an AHB access during ``rst_n``
     - see Resets
   * - an AHB access during ``hresetn``
     - see Resets

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - what is seen at the ports
   * - ``rst_n``
     - Every ``fragN_ready`` and ``flush_valid`` falls at once, and
       ``mbist_done`` and ``mbist_fail`` fall at the next ``clk`` edge. An AHB
       access in flight ends with ERROR unless its response had already
       arrived. No access issued before the release is performed after it.
       After the release the automatic clear runs (about 300 cycles) with
       every ready low, and accesses get ERROR until it ends. With
       ``mbist_en`` high BIST runs instead: accesses get ERROR until its
       March test starts, and then commands are refused with ERROR and other
       accesses are served. A fragment
       offered in the first cycle after the release is accepted after the
       clear.
   * - ``hresetn``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low (OKAY) while the
       reset is asserted, as AHB-Lite asks of a slave in reset. After the
       release ``ahb_hreadyout`` is low for up to two ``hclk`` cycles, so that
       no transfer is taken while the slave leaves reset. An address phase
       presented in the first cycle after the release is held by those wait
       states and then served. A write in flight is performed completely or
       not at all. The records, the registers, a running command and the
       flush port are unaffected.

Note that ``ahb_hreadyout`` follows the ``hresetn`` port through one gate while
the reset is asserted, and comes from the slave's registers at all other times.

At power-up both resets must stay asserted until both clocks run, and then
for their minimum lengths, which are given in the specification. The fabric
clock's frequency may change only while ``hresetn`` is asserted.

Tile ports
==========

The tile is placed eight times in the top. Its ports connect only to the top.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronized core reset, used as a synchronous reset
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - four scan chains
   * - ``frag_valid``, ``frag_pixel[8:0]``, ``frag_depth[31:0]``, ``frag_rgba[31:0]``
     - in
     -
     - north
     - fragment port
   * - ``frag_ready``
     - out
     - 1
     - north
     - from a register, low in reset
   * - ``bank0_ce``, ``bank0_we``, ``bank0_addr[7:0]``, ``bank0_wdata[255:0]``
     - out
     -
     - west
     - requests to bank 0 (even pixels), registered, in the facing macro's pin
       order
   * - ``bank0_rdata[255:0]``
     - in
     - 256
     - west
     - read data of bank 0, registered on entry
   * - ``bank1_*``
     -
     -
     - east
     - the same for bank 1 (odd pixels)
   * - ``tile_hold``
     - in
     - 1
     - south
     - the top asks for the banks
   * - ``tile_idle``
     - out
     - 1
     - south
     - the tile has stopped and drained, registered
   * - ``tile_threshold``
     - in
     - 10
     - south
     - threshold code from the register file; a fragment accepted after
       ``tile_threshold`` changes uses the new value, and one accepted before
       may use either

A bank request is a read when ``ce`` is high and ``we`` low, and a write when
both are high. The read data is valid in the cycle after the bank captures the
read.
