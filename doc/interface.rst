======================
Bukhara-ATTN interface
======================

Bukhara-ATTN takes latent tiles and queries on a 256-bit fill stream, steered by a 64-bit descriptor stream, and returns the merged output of each head pair on a 256-bit result port. APB carries status and memory BIST control. This note gives what is seen at the ports and registers of the top level (bukhara_attn) and of the bank partition (attn_bank). The arithmetic behind every result bit is defined in the Bukhara-ATTN specification, section Arithmetic.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - main clock
   * - rst_n
     - in
     - 1
     - asynchronous
     - main domain reset, active low, synchronized inside
   * - apb_clk
     - in
     - 1
     -
     - APB clock, asynchronous to clk, unused in test mode
   * - apb_rst_n
     - in
     - 1
     - asynchronous
     - APB domain reset, active low, synchronized inside
   * - fill_valid
     - in
     - 1
     - clk
     - fill beat valid
   * - fill_ready
     - out
     - 1
     - clk
     - fill beat accepted when valid is also 1
   * - fill_data
     - in
     - 256
     - clk
     - latent or query beat
   * - desc_valid
     - in
     - 1
     - clk
     - descriptor valid
   * - desc_ready
     - out
     - 1
     - clk
     - descriptor accepted when valid is also 1
   * - desc_data
     - in
     - 64
     - clk
     - descriptor
   * - apb_psel
     - in
     - 1
     - APB
     - select
   * - apb_penable
     - in
     - 1
     - APB
     - access phase
   * - apb_pwrite
     - in
     - 1
     - APB
     - 1 write, 0 read
   * - apb_paddr
     - in
     - 12
     - APB
     - byte address
   * - apb_pwdata
     - in
     - 32
     - APB
     - write data
   * - apb_prdata
     - out
     - 32
     - APB
     - read data, 0 outside a read access phase
   * - apb_pready
     - out
     - 1
     - APB
     - always 1 (no wait states)
   * - apb_pslverr
     - out
     - 1
     - APB
     - error in the access phase
   * - test_mode
     - in
     - 1
     - static
     - test mode, opens the clock gates and clocks the APB domain from clk
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable for every chain
   * - scan_in
     - in
     - 36
     - clk
     - scan chain inputs
   * - scan_out
     - out
     - 36
     - clk
     - scan chain outputs, 0 in the RTL
   * - res_valid
     - out
     - 1
     - clk
     - result beat valid
   * - res_ready
     - in
     - 1
     - clk
     - result beat taken when valid is also 1
   * - res_last
     - out
     - 1
     - clk
     - last beat of a head
   * - res_data
     - out
     - 256
     - clk
     - result beat

APB in the clock column means the APB domain clock, which is apb_clk in func and mbist modes and clk in test mode.

Streams
-------

The fill, descriptor and result ports are valid and ready streams on clk. A beat transfers at every rising edge of clk at which valid and ready are both 1. fill_ready and desc_ready come from flops and never depend on valid in the same cycle. Once res_valid is 1 it stays 1, and res_data and res_last stay unchanged, until the beat transfers. res_data and res_last carry no meaning while res_valid is 0.

APB follows the APB3 protocol without wait states. An access has a setup phase (apb_psel = 1, apb_penable = 0) and one access phase (both 1), in which apb_prdata and apb_pslverr are valid. A write takes effect at the end of the access phase.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - fill_valid, fill_data, fill_ready
     - clk
     - 0.5
     - 0.5
   * - desc_valid, desc_data, desc_ready
     - clk
     - 0.444
     - 0.444
   * - res_ready, res_valid, res_last, res_data
     - clk
     - 0.722
     - 0.722
   * - apb ports
     - APB
     - 5.0
     - 5.0
   * - test_mode, scan_en, scan_in, scan_out (shift mode)
     - clk
     - 5.0
     - 5.0

The figures are the largest delays, the smallest being 0. Every port is driven by a BUFx4 cell and loaded with 10 fF. The budgets count from the mean clock arrival at the port registers. Outside shift, test_mode, scan_en and scan_out take 0.555 ns each way, and scan_in is only bounded, with an input delay of 0 from the ideal clock edge, to 1.111 ns without clock latency or a hold check, like an asynchronous input, because every scan enable is then held low and no flop selects its scan input.

Descriptor
==========

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - desc_data
     - Field
   * - [63:60]
     - opcode, 1 QUERY, 2 TILE, 3 FINISH
   * - [17:16]
     - TILE bank, 0 nw (u_bank_nw), 1 ne, 2 sw, 3 se
   * - [4:0]
     - TILE valid count C, with values above 16 read as 16
   * - other bits
     - ignored

A QUERY announces 72 query beats for the next head pair. A TILE announces 320 latent beats for the named bank, of which tokens C to 15 are padding. A FINISH closes the pair and asks for its result. The rules of pairs and the waiting of beats are given in the Bukhara-ATTN specification, section Descriptors and head pairs.

Fill beats
==========

Fill beats are consumed in descriptor order. The first pair after reset or BIST must begin with a QUERY.

Latent beat
-----------

Beat b (0 to 319) of a tile holds latent words 4(b mod 20) to 4(b mod 20) + 3 of token b div 20. Every token is sent, padding included, with any data.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - fill_data
     - Content
   * - [64j+63:64j]
     - latent word w = 4(b mod 20) + j, for j = 0 to 3
   * - word w < 64, bits [8e+7:8e]
     - FP8 E4M3 element 8w + e, for e = 0 to 7
   * - word w >= 64, bits [16e+15:16e]
     - BF16 rotary element 4(w - 64) + e, for e = 0 to 3

Elements 0 to 511 are both key and value, and the rotary elements are key elements 512 to 575.

Query beat
----------

Beat b (0 to 71) holds query words 2b and 2b + 1, so beats 0 to 35 carry head 0 and beats 36 to 71 head 1. Query word j belongs to head j div 72, and word k = j mod 72 holds query elements 8k to 8k + 7 of that head. Query beats are accepted at most once every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - fill_data
     - Content
   * - [127:0]
     - query word 2b
   * - [255:128]
     - query word 2b + 1
   * - word bits [16e+15:16e]
     - BF16 query element 8k + e, for e = 0 to 7

Result
======

Every FINISH gives one result of 130 beats, head 0 then head 1, with 65 beats per head. Beats 0 to 63 carry rows 0 to 63 and beat 64 carries the head's sum and scale.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Beat
     - res_data
     - Content
   * - 0 to 63 (row r)
     - [32j+31:32j]
     - FP32 output element 8r + j, for lane j = 0 to 7
   * - 64
     - [31:0]
     - L, FP32
   * - 64
     - [48:32]
     - M, 17-bit signed
   * - 64
     - [64]
     - empty, 1 when no bank took part
   * - 64
     - [65]
     - head index
   * - 64
     - other bits
     - 0

res_last is 1 on beat 64 and 0 on beats 0 to 63. When no bank took part, the rows are zero words, L is +0 and M is 0.

APB registers
=============

Registers are 32 bits wide at byte addresses on apb_paddr[11:0].

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - INFO
     - RO
     - reads 0x00360404
   * - 0x004
     - STATUS
     - RO
     - status bits
   * - 0x008
     - MBIST_CTRL
     - WO
     - BIST start
   * - 0x00C
     - STATUS_CLEAR
     - WO
     - clears status bits
   * - 0x010
     - MBIST_FAIL0
     - RO
     - fail map bits 31:0
   * - 0x014
     - MBIST_FAIL1
     - RO
     - fail map bits 53:32 in [21:0]

An access to any other address (an unaligned one included), a write to a RO register or a read of a WO register ends with apb_pslverr = 1 in the access phase. Such a read returns 0 and such a write changes nothing. Bits not listed below read 0 and are ignored on write.

INFO
----

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - [7:0]
     - lanes
     - 4 (the value of LANES)
   * - [15:8]
     - banks
     - 4
   * - [23:16]
     - macros
     - 54

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - MAIN_ACTIVE
     - the main domain is out of reset
   * - 1
     - ENGINE_BUSY
     - the engine is not idle, as defined for a BIST start
   * - 2
     - MBIST_BUSY
     - a BIST run is in progress
   * - 3
     - MBIST_DONE
     - a BIST run has ended, cleared by the next accepted start
   * - 4
     - MBIST_REFUSED
     - a START was refused or dropped, cleared through STATUS_CLEAR
   * - 5
     - MBIST_FAIL
     - some bit of the fail map is 1
   * - 6
     - DESC_ERROR
     - a descriptor with an unknown opcode was dropped, cleared through STATUS_CLEAR

The engine is idle when no pair is open, no descriptor is queued, no fill beat is pending, no bank holds a tile, no drain is in progress, the merge pipeline, staging and output stage are empty and the last res_last beat of head 1 has been accepted. ENGINE_BUSY stays 0 during a BIST run. Bits 1, 2, 3, 5 and 6 live in the main domain and read 0 while it is in reset. MBIST_REFUSED lives in the APB domain.

In the main domain, ENGINE_BUSY rises and DESC_ERROR is set within two cycles of clk after the descriptor that changes them is taken. ENGINE_BUSY falls within two cycles of clk after the last transfer of the work, which is the res_last beat of head 1 or, with no pair open, the last fill beat of a dropped tile or a dropped descriptor. A change in the main domain is seen in STATUS within four cycles of the APB domain clock. MAIN_ACTIVE rises 32 cycles of clk after the main domain leaves reset. A testbench must poll STATUS rather than expect a bit at a fixed cycle. A clear of DESC_ERROR crosses to the main domain and back, and DESC_ERROR reads 0 from the write until the clear has completed.

MBIST_CTRL and STATUS_CLEAR
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bit
     - Write 1
   * - MBIST_CTRL
     - 0
     - START, requests a BIST run
   * - STATUS_CLEAR
     - 4
     - clears MBIST_REFUSED
   * - STATUS_CLEAR
     - 6
     - clears DESC_ERROR

Writing 0 to a bit has no effect. Both registers read as an error.

A START is answered by the main domain. It is accepted only when the engine is idle and no BIST run is in progress. An accepted start clears the fail map and MBIST_DONE and sets MBIST_BUSY. desc_ready and fill_ready stay 0 until the run ends, when MBIST_BUSY falls and MBIST_DONE rises. A refused start sets MBIST_REFUSED and leaves the engine as it was. The length of a run is derived in the Bukhara-ATTN specification, section BIST time.

The outcome of a START shows in STATUS within six cycles of the APB domain clock after the write. Until then STATUS still shows the previous run's MBIST_DONE, and the read in which MBIST_BUSY first shows may still show it too. Software must therefore wait for MBIST_BUSY or MBIST_REFUSED after writing START, and poll MBIST_DONE from the next read on.

Fail map
--------

The fail map has one bit per macro, set when that macro failed in the last run. It is held from MBIST_DONE until the next accepted start, and MBIST_FAIL0 and MBIST_FAIL1 read 0 while MBIST_DONE is 0. Bit 13k + j belongs to macro j of bank k (nw 0, ne 1, sw 2, se 3), and bits 52 and 53 to the staging macros. Each cell below gives the map bit and, in parentheses, the register bit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Macro
     - u_bank_nw
     - u_bank_ne
     - u_bank_sw
     - u_bank_se
   * - u_latent0
     - 0 (FAIL0[0])
     - 13 (FAIL0[13])
     - 26 (FAIL0[26])
     - 39 (FAIL1[7])
   * - u_latent1
     - 1 (FAIL0[1])
     - 14 (FAIL0[14])
     - 27 (FAIL0[27])
     - 40 (FAIL1[8])
   * - u_latent2
     - 2 (FAIL0[2])
     - 15 (FAIL0[15])
     - 28 (FAIL0[28])
     - 41 (FAIL1[9])
   * - u_latent3
     - 3 (FAIL0[3])
     - 16 (FAIL0[16])
     - 29 (FAIL0[29])
     - 42 (FAIL1[10])
   * - u_latent4
     - 4 (FAIL0[4])
     - 17 (FAIL0[17])
     - 30 (FAIL0[30])
     - 43 (FAIL1[11])
   * - u_latent5
     - 5 (FAIL0[5])
     - 18 (FAIL0[18])
     - 31 (FAIL0[31])
     - 44 (FAIL1[12])
   * - u_latent6
     - 6 (FAIL0[6])
     - 19 (FAIL0[19])
     - 32 (FAIL1[0])
     - 45 (FAIL1[13])
   * - u_latent7
     - 7 (FAIL0[7])
     - 20 (FAIL0[20])
     - 33 (FAIL1[1])
     - 46 (FAIL1[14])
   * - u_latent8
     - 8 (FAIL0[8])
     - 21 (FAIL0[21])
     - 34 (FAIL1[2])
     - 47 (FAIL1[15])
   * - u_latent9
     - 9 (FAIL0[9])
     - 22 (FAIL0[22])
     - 35 (FAIL1[3])
     - 48 (FAIL1[16])
   * - u_query
     - 10 (FAIL0[10])
     - 23 (FAIL0[23])
     - 36 (FAIL1[4])
     - 49 (FAIL1[17])
   * - u_acc0
     - 11 (FAIL0[11])
     - 24 (FAIL0[24])
     - 37 (FAIL1[5])
     - 50 (FAIL1[18])
   * - u_acc1
     - 12 (FAIL0[12])
     - 25 (FAIL0[25])
     - 38 (FAIL1[6])
     - 51 (FAIL1[19])

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Spine macro
     - Bit
   * - u_stage0
     - 52 (FAIL1[20])
   * - u_stage1
     - 53 (FAIL1[21])

Resets and modes at the ports
=============================

Each clock must run while its reset is low. apb_clk may stop between APB accesses, since the main domain does not depend on it. rst_n must stay low for at least 8 cycles of clk and apb_rst_n for at least 4 cycles of the APB domain clock. A reset of one domain leaves the other running. What each reset clears is given in the Bukhara-ATTN specification, section Resets.

Counting the rising edges of clk that sample rst_n high from 1, fill_ready, desc_ready and res_valid are 0 at edges 1 to 3, and desc_ready is 1 at edge 4, the first edge at which a transfer can take place. Transfers at the first two edges that sample rst_n low can still take place and are lost with the rest of the main state. A result cut by a reset is not finished.

Counting the rising edges of the APB domain clock that sample apb_rst_n high from 1, an access whose access phase ends at edge 2 or earlier is ignored (apb_prdata = 0, apb_pslverr = 0, no effect). An access whose setup phase is sampled at edge 3 or later is served. For an access with its setup phase at edge 2 and its access phase at edge 3 the outcome is free. Its write is either done or ignored, and its read returns either 0 or the register value. Counting the edges that sample apb_rst_n low from 1, an access whose access phase ends at edge 3 or earlier may still be served, and every later one is ignored.

In func and mbist modes test_mode and scan_en are 0. In shift mode test_mode and scan_en are 1 and clk runs at 10 ns. test_mode changes only while both resets are low.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Top pins
     - Level
     - Chains
   * - scan_in[7:0], scan_out[7:0]
     - u_bank_nw
     - 0 to 7
   * - scan_in[15:8], scan_out[15:8]
     - u_bank_ne
     - 0 to 7
   * - scan_in[23:16], scan_out[23:16]
     - u_bank_sw
     - 0 to 7
   * - scan_in[31:24], scan_out[31:24]
     - u_bank_se
     - 0 to 7
   * - scan_in[35:32], scan_out[35:32]
     - spine
     - 0 to 3

Pin 8k + i drives chain i of bank k through the bank's scan_in[i] and scan_out[i]. The chains exist only in the netlist after scan insertion. Every scan flop inverts, so a chain with an odd number of flops returns the inverted input pattern.

Where requests meet
===================

The outcome is fixed wherever two requests meet on one resource, unless the table says the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - QUERY while banks still run score passes of tiles announced before it
     - The QUERY is accepted and its beats wait (fill_ready 0) until every bank has ended those score passes. Later beats wait behind them.
   * - QUERY inside an open pair
     - It replaces the queries for the tiles after it. The tiles before it use the old queries, and the running state goes on.
   * - TILE for a bank that has no free buffer
     - Its beats wait, and so do all later beats, whatever their bank.
   * - TILE with C = 0
     - Its 320 beats are accepted without waiting for the bank and dropped. It opens no pair and changes no state.
   * - TILE with C above 16
     - C is read as 16.
   * - Unknown opcode (0 or 4 to 15)
     - The descriptor is accepted and dropped, and DESC_ERROR is set. It announces no beats, and later descriptors go on normally.
   * - Fill beat with no descriptor waiting for it
     - Not accepted.
   * - FINISH while tiles announced before it are still arriving or running
     - The drain waits until all of them have ended both accumulate passes, and they are merged. Tiles announced after the FINISH belong to the next pair.
   * - FINISH while the previous result is still leaving
     - The drain waits until the previous result has left the engine.
   * - FINISH while the drain of the previous FINISH is still reading rows
     - The second FINISH waits at the head of the descriptor queue, and so do the descriptors behind it.
   * - FINISH with no tile (no TILE with C above 0 since the pair opened, or no pair open)
     - A normal result of 130 beats, with both heads empty (zero rows, L = +0, M = 0, empty = 1).
   * - Drain under back-pressure (res_ready 0 for any pattern of cycles)
     - Beats leave in order, none lost or repeated. The drain pauses its reads, and the next pair's first tile in a bank waits until the drain has read that bank.
   * - START while the engine is busy (traffic, a tile in a bank, rows in flight, a result not fully accepted)
     - Refused, MBIST_REFUSED is set, traffic is not affected.
   * - Descriptors or fill beats during a BIST run
     - Not accepted (desc_ready and fill_ready 0) until the run ends. res_valid stays 0.
   * - START while a BIST run is in progress
     - Refused, MBIST_REFUSED is set, the run goes on.
   * - START while an earlier START is still pending (written, outcome not yet returned)
     - Ignored, with no change of status.
   * - START after the outcome of the previous one has returned but before its handshake has completed, or right after an APB reset that cut a handshake
     - Held and sent when the handshake completes.
   * - START while MAIN_ACTIVE = 0
     - Refused at once, MBIST_REFUSED is set.
   * - Main reset while a START is pending
     - The request is dropped and MBIST_REFUSED is set.
   * - Main reset during a BIST run
     - The run is aborted. MBIST_BUSY, MBIST_DONE and the fail map read 0.
   * - APB reset during a BIST run
     - The run completes. MBIST_DONE and the fail map are seen after the APB reset ends.
   * - APB reset while a START is pending
     - The order is free. The main domain either took the request, and then MBIST_BUSY or MBIST_DONE shows the run, or it never saw it.
   * - APB access while the APB domain is in reset
     - Ignored (apb_prdata = 0, apb_pslverr = 0, no effect).
   * - APB access while the main domain is in reset
     - Served by the APB domain. STATUS reads MAIN_ACTIVE = 0 with the main-domain bits 0, and the fail map reads 0.
   * - DESC_ERROR clear written while the main domain is in reset or STATUS reads MAIN_ACTIVE = 0, or still crossing when the main domain enters reset
     - No effect. The clear is dropped and does not act after the reset.
   * - STATUS_CLEAR of MBIST_REFUSED in the same cycle as a new refusal
     - The bit is set.
   * - STATUS_CLEAR of DESC_ERROR near a new descriptor error
     - An error taken less than two cycles of the APB domain clock after the write of the clear, with no earlier clear still crossing, is either kept or cleared. A later one is kept. In the main domain an error in the same cycle as the arriving clear is kept.
   * - Read of STATUS in the cycle a bit changes
     - The order is free. The read returns the old or the new value.

Bank partition ports
====================

The bank (attn_bank) is placed four times, and every port is on clk. Every input is registered at the pin before use, and every output comes straight from a flop, except scan_out in the RTL. The bank has 571 signal pins, all on its spine-facing edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - main clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, registered in the spine
   * - test_mode
     - in
     - 1
     - test mode, opens the clock gates
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 8
     - chain inputs, unused in the RTL
   * - scan_out
     - out
     - 8
     - chain outputs, 0 in the RTL
   * - fill_valid
     - in
     - 1
     - fill beat for this bank
   * - fill_query
     - in
     - 1
     - 1 for a query beat (sent to all banks at once), 0 for a latent beat
   * - fill_data
     - in
     - 256
     - beat data
   * - cmd_valid
     - in
     - 1
     - command strobe
   * - cmd_op
     - in
     - 1
     - 0 QUERY (restart the query write pointer), 1 TILE
   * - cmd_count
     - in
     - 5
     - TILE valid count C, 1 to 16
   * - cmd_restart
     - in
     - 1
     - the TILE is the bank's first of a new pair, so the head state restarts at it
   * - cmd_drain_hold
     - in
     - 1
     - level, 1 from FINISH until the drain's last head state read; a restart TILE that arrives with it high waits, before its softmax, until the bank sees it low
   * - cmd_rd_valid
     - in
     - 1
     - drain read strobe
   * - cmd_rd_head
     - in
     - 1
     - drain read head
   * - cmd_rd_row
     - in
     - 7
     - drain read row 0 to 63, or 64 for the head state
   * - cmd_score_done
     - out
     - 1
     - one-cycle pulse when a tile's score passes have ended (no more query reads for it)
   * - cmd_tile_done
     - out
     - 1
     - one-cycle pulse when a tile's accumulate passes have ended and its buffer is free
   * - part_valid
     - out
     - 1
     - drain data valid
   * - part_data
     - out
     - 256
     - a row of eight FP32 (lane j in [32j+31:32j]), or the head state with l in [31:0], m in [48:32] and empty in [64]
   * - bist_sel
     - in
     - 1
     - 1 while the BIST engine drives every macro
   * - bist_start
     - in
     - 1
     - one-cycle pulse that starts the bank's BIST engine
   * - bist_done
     - out
     - 1
     - level, the last run has finished, cleared by bist_start
   * - bist_fail
     - out
     - 13
     - per macro, sticky for the run, bits 0 to 9 latent0 to latent9, 10 query, 11 acc0, 12 acc1

The spine drives the bank by these rules:

- It sends a TILE command before the tile's first latent beat and one QUERY command before the query beats.
- The latent beats of a tile are consecutive in the bank's own beat count. Beats of other banks may come between them.
- Query beats come no faster than one every two cycles.
- At most two tiles are outstanding per bank, counted from the command to cmd_tile_done.
- cmd_rd_row takes only the values 0 to 64. The head state (64) can be read more than once per head.

A drain read at the bank's input pins in cycle k gives part_valid and part_data at its output pins in cycle k + 4, with no exception. The cycles are the input register (k + 1), the macro address register through the test mux (k + 2), the macro read data (k + 3) and the output register (k + 4). The spine relies on this latency.

The budgets of the bank's ports are derived in the Bukhara-ATTN implementation flow.
