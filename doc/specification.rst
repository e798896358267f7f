==========================
Bukhara-ATTN specification
==========================

Design
======

Bukhara-ATTN is one decode attention engine of the accelerator. It serves two query heads at a time over a sequence of latent tokens in the absorbed form. For each head it sends the unnormalized output vector and its softmax sum to the up-projection array, which normalizes after projection. The die carries 16 of these engines. The engine is built in ASAP7 at 900 MHz (1.111 ns) and is signed off at SS, 0.63 V, 100 C with 5% OCV, with hold also checked at FF.

A token of the latent cache holds 512 FP8 E4M3 values and a 64-value BF16 rotary key, which is 640 bytes or 80 words of 64 bits. The latent serves as the key (all 576 values) and as the value (the 512 FP8 values). A head has 576 absorbed BF16 query values. The producer of the queries folds the softmax scale and log2(e) into them, so a score is a base-2 logit. A tile is 16 tokens and arrives as 320 fill beats of 256 bits.

The sequence is split over four identical bank partitions (attn_bank), instantiated as u_bank_nw, u_bank_ne, u_bank_sw and u_bank_se. Each bank keeps a running softmax state per head. A central spine feeds the banks, merges their partial results and drives the result port. For one head and a tile with scores s_t, a bank updates its state as follows:

- ``m_new = max(m, ceil(max_t s_t))``, an integer
- ``p_t = 2^(s_t - m_new)``, so that ``0 < p_t <= 1``
- ``l = l x 2^(m - m_new) + sum_t p_t``
- ``o = o x 2^(m - m_new) + sum_t p_t x v_t``

Because m is an integer, every rescale is a subtraction from an FP32 exponent. The spine merges the four banks with the same rule. With M the largest m of the banks that took part, it forms ``O = sum_b o_b x 2^(m_b - M)`` and ``L = sum_b l_b x 2^(m_b - M)``, and it sends O, L and M. The normalized output would be O / L.

The ports, the descriptor, fill and result formats and the APB registers are given in the Bukhara-ATTN interface.

Arithmetic
==========

The reference model and the RTL agree on every bit. This section defines every rounding, truncation, clamp, flush and saturation.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Format
     - Fields
     - Value
   * - BF16
     - sign s (bit 15), exponent e (bits 14:7, bias 127), fraction f (bits 6:0)
     - ``(-1)^s x Mq x 2^(e - 134)`` with ``Mq = {1, f}`` (8 bits), zero when e = 0
   * - FP8 E4M3
     - sign s (bit 7), exponent E (bits 6:3, bias 7), fraction f (bits 2:0)
     - ``V x 2^-9`` with ``V = (-1)^s x (Mk << (max(E, 1) - 1))``
   * - FP32
     - IEEE single layout
     - zero when the biased exponent is 0
   * - Score s
     - Q15.16, 32-bit two's complement
     - weight 2^-16
   * - Running max m
     - 17-bit two's complement integer
     - -32768 to 32768
   * - Weight p
     - UQ1.15, 16 bits unsigned
     - 0 to 32768, weight 2^-15

The formats are read with these rules:

- A BF16 value with e = 0 is zero, whatever its sign and fraction. An exponent of 255 is an ordinary exponent, and no Inf or NaN handling exists.
- An FP8 significand is ``Mk = {1, f}`` when E > 0 and ``Mk = {0, f}`` when E = 0. There is no Inf, and the NaN code (E = 15, f = 7) is read as the ordinary value 480. The integer form V needs 18 bits, since ``|V| <= 15 x 2^14 = 245760``.
- An FP32 input with biased exponent 0 is zero, with either sign. A result with a biased exponent below 1 is flushed to +0 (0x00000000, sign dropped). A result that would overflow saturates to magnitude 0x7F7FFFFF with its sign, so an exponent of 255 never arises.

Score pass
----------

The score of token t for one head is ``s_t = SAT32(X_0 + ... + X_575)``. X_i is the fixed-point product (weight 2^-16) of query element q_i, a BF16 value with exponent eq and significand Mq, and key element k_i. For i < 512 the key is FP8 element i of the latent. For i >= 512 it is BF16 rotary element i - 512.

Every product is formed from the integer significands:

- For an FP8 key, ``P = Mq x Mk`` (12 bits) and ``n = eq + max(E, 1) - 1 - 127``.
- For a BF16 key with exponent ek, ``P = Mq x {1, fk}`` (16 bits) and ``n = eq + ek - 252``.
- X = 0 when eq = 0, when a BF16 key has ek = 0, or when an FP8 key has Mk = 0.
- Otherwise ``|X| = P << n`` for n >= 0 and ``|X| = P >> -n`` for n < 0, so the magnitude is truncated toward zero. The magnitude is then clamped to at most 2^31 - 1, and X is negative when the two signs differ.

The product value is ``P x 2^(n - 16)``. The 576 products are summed exactly in a 42-bit signed accumulator, in any order, and SAT32 clamps the sum to the range -2^31 to 2^31 - 1.

Softmax over one tile
---------------------

A head's softmax step takes the 16 scores of a tile, its valid count C (1 to 16), the restart flag R and the old state (m, l, empty). Tokens with t >= C are padding. The step runs in this order:

1. The tile maximum covers valid tokens only, ``smax = max over t < C of s_t``. Its ceiling is ``ceil_max = (smax + 0xFFFF) >>> 16``, an arithmetic shift computed in 33 bits, in the range -32768 to 32768.
2. When R or empty is set, ``m_new = ceil_max``. Otherwise ``m_new = max(m, ceil_max)`` and the shift of the old state is ``D = min(m_new - m, 255)``. Any D of 255 flushes the old terms.
3. For each t < C, ``d = s_t - (m_new << 16)`` is computed in 34 bits and is never positive. If d < -1048576 (that is, below -16.0), p_t = 0. Otherwise ``n = d >>> 16`` (-16 to 0), ``f = d[15:0]``, ``idx = f[15:11]`` and ``r = f[10:0]``. The weight is ``p_t = E2 >> -n`` with ``E2 = T[idx] + (((T[idx+1] - T[idx]) x r) >> 11)``.
4. For t >= C, p_t = 0.
5. The tile sum ``P = sum_t p_t`` is exact and unsigned (21 bits, at most 524288).
6. When R or empty is set, ``l_new = FP32(P x 2^-15)``. Otherwise ``l_new = FSUM(l x 2^-D, FP32(P x 2^-15))``. The conversion is exact, since P has at most 20 significant bits.
7. The empty flag is cleared.

Only d = 0 gives n = 0, and then E2 = 32768. A few values of d show the rounding:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - d (value)
     - d (Q.16)
     - p_t
   * - 0
     - 0
     - 32768
   * - -2^-16
     - -1
     - 32767
   * - -0.5
     - -32768
     - 23170
   * - -3.25
     - -212992
     - 3444
   * - -16.0
     - -1048576
     - 0

Exp2 table
----------

T has 33 entries, ``T[i] = round(2^(i/32) x 32768)`` with halves rounded up. The values below were computed with python3 as ``int(2 ** (i / 32) * 32768 + 0.5)`` and agree with a 60-digit decimal computation. No entry lies within 0.01 of a half. The model and the RTL type in these values.

.. list-table::
   :header-rows: 1

   * - i
     - T[i]
     - i
     - T[i]
     - i
     - T[i]
   * - 0
     - 32768
     - 11
     - 41584
     - 22
     - 52773
   * - 1
     - 33486
     - 12
     - 42495
     - 23
     - 53928
   * - 2
     - 34219
     - 13
     - 43425
     - 24
     - 55109
   * - 3
     - 34968
     - 14
     - 44376
     - 25
     - 56316
   * - 4
     - 35734
     - 15
     - 45348
     - 26
     - 57549
   * - 5
     - 36516
     - 16
     - 46341
     - 27
     - 58809
   * - 6
     - 37316
     - 17
     - 47356
     - 28
     - 60097
   * - 7
     - 38133
     - 18
     - 48393
     - 29
     - 61413
   * - 8
     - 38968
     - 19
     - 49452
     - 30
     - 62757
   * - 9
     - 39821
     - 20
     - 50535
     - 31
     - 64132
   * - 10
     - 40693
     - 21
     - 51642
     - 32
     - 65536

Accumulate pass
---------------

Output element 8r + j of a head sits in row r (0 to 63) and lane j (0 to 7). Its value element in token t is FP8 element 8r + j of the latent, with integer form V_t.

- ``C_j = sum over t = 0..15 of p_t x V_t`` is exact, a 40-bit signed value with weight 2^-24. Padding tokens add nothing, because their p_t is 0.
- ``c_j = FP32(C_j x 2^-24)``, rounded to nearest with ties to even. C_j = 0 gives +0. No flush can occur, since the smallest non-zero magnitude is 2^-24.
- When R or empty is set, ``o_new_j = c_j`` and the row is written without being read. Otherwise ``o_new_j = FSUM(o_old_j x 2^-D, c_j)``.

Fused sum
---------

FSUM adds up to four FP32 terms, each scaled by its own power of two, ``FSUM(a_0 x 2^-D_0, ..., a_k-1 x 2^-D_k-1)``. The bank uses it with two terms (the second with D = 0), and the merge with four. It rounds once:

1. A term whose biased exponent is 0 is zero. Otherwise ``e' = exp(a) - D``, and the term is zero when e' < 1. A remaining term has its sign, exponent e' and the 24-bit significand ``M = {1, frac}``.
2. If every term is zero, the result is +0.
3. ``E = max e'`` over the non-zero terms. Each is aligned as ``A = (M << 3) >> (E - e')``, and the bits shifted out are dropped. A shift of 27 or more gives 0. There are three guard bits and no sticky bit.
4. ``S`` is the signed sum of the aligned terms. Four terms need 30 bits, since every ``|A|`` is below 2^27.
5. If S = 0, the result is +0. Otherwise the result has the sign of S and the magnitude ``|S| x 2^(E - 153)``, rounded to 24 significant bits, to nearest with ties to even. All the bits below the kept ones are known exactly. A carry out of the rounding raises the exponent.
6. After rounding, a biased exponent below 1 gives +0, and one above 254 saturates to magnitude 0x7F7FFFFF with the sign of S.

Note that without a sticky bit the result can differ from an exactly rounded sum when a term is shifted by more than three places. The model follows the steps above and not the exact sum.

Merge
-----

The spine merges each head on its own. Bank b (0 nw, 1 ne, 2 sw, 3 se) takes part in a pair when the spine has seen at least one TILE with a valid count above 0 for it since the pair opened, and its reported empty flag is 0. Bset is the set of banks that take part.

- If Bset is empty, all 64 rows are zero words, L = +0, M = 0 and the result's empty flag is 1.
- Otherwise ``M = max over Bset of m_b`` and ``D_b = min(M - m_b, 255)``.
- ``L = FSUM over Bset of l_b x 2^-D_b``, and row r, lane j is ``O = FSUM over Bset of o_b,r,j x 2^-D_b``. Banks outside Bset give zero terms.
- The result carries M as the head's log2 scale of the unnormalized vector.

For example, with nw at m = 10, ne at m = 4 and both rows at o = 1.0, D_ne = 6 and the merged value is 1 + 2^-6 (0x3F820000).

Error bound
-----------

The reference model's check also computes each pair in real arithmetic, with exact scores and weights 2^s, from the same FP8 and BF16 codes. The rounding of inputs to FP8 and BF16 is therefore not part of the bound, which covers the engine's own arithmetic. For a pair of at most four tiles per bank (256 valid tokens) the model meets two bounds:

- L x 2^M differs from the exact sum of 2^s over the valid tokens by at most 2.194% of that sum.
- Each output element O / L differs from the exact weighted mean of its value element by at most 4.486% of the largest magnitude of that element over the valid tokens.

Most of the first bound comes from the 2^-15 resolution of p_t. Each of up to 256 weights is floored to that unit in its own tile frame, against an exact sum of 2^(s - M) of at least about 1/2, which gives 1.57%. Truncating each of the 576 products of a score to 2^-16 changes a weight by at most a factor of 2^(576 x 2^-16), another 0.61%, and the exp2 interpolation and the FP32 roundings add less than 0.02%. The output bound is about twice the first, because the same weight errors enter both O and L.

Memory layout
=============

Every memory is a single-port macro behind a wrapper that carries the test mux.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Instance
     - Wrapper
     - Macro
     - Contents
   * - u_latent0..4
     - sram_256x64
     - fakeram_256x64
     - tile buffer 0
   * - u_latent5..9
     - sram_256x64
     - fakeram_256x64
     - tile buffer 1
   * - u_query
     - sram_256x128
     - fakeram_256x128
     - queries of both heads, 72 words each
   * - u_acc0, u_acc1
     - sram_64x256
     - fakeram7_64x256
     - accumulator of head 0 and head 1
   * - u_stage0, u_stage1 (spine)
     - sram_64x256
     - fakeram7_64x256
     - staged result rows of head 0 and head 1

A read returns data after the clock edge that samples ce = 1 and we = 0. A read during a write returns the old data.

A macro is enabled (ce = 1) only for a read or a write that the design needs. While the engine is idle and no BIST run is in progress, ce is 0 at all 54 macros.

Latent words
------------

Latent word w (0 to 79) of token t is placed in macro ``w mod 5`` of its buffer, at address ``16t + (w div 5)``. Consecutive words therefore lie in different macros. A fill beat of four words writes four macros in one cycle, and the score pass can read the two rotary words it needs per cycle. The fill writes only the idle buffer and the lanes read only the active one, so the two never meet on a macro.

A word w below 64 holds FP8 elements 8w to 8w + 7, with element 8w + e in bits [8e+7:8e]. A word w of 64 or more holds BF16 rotary elements 4(w - 64) to 4(w - 64) + 3, with element 4(w - 64) + e in bits [16e+15:16e].

Queries and accumulators
------------------------

Query word j (0 to 143) belongs to head j div 72 and is placed in u_query at address j, so head 0 uses addresses 0 to 71 and head 1 uses 72 to 143. Word k of a head holds BF16 elements 8k to 8k + 7, with element 8k + e in bits [16e+15:16e]. The macro takes 128 bits per cycle, so each 256-bit query beat is written in two cycles.

Row r of head h is word r of u_acc<h>. It holds eight FP32 values, with lane j (element 8r + j) in bits [32j+31:32j]. The staging macros hold rows in the same layout and are used as queues.

Pipeline and cycle counts
=========================

LANES is a constant of the RTL (package attn_pkg) and may be 4 or 8. The built design uses LANES = 4, which mapped to ASAP7 gives 34,142 cells per bank against 41,157 at LANES = 8, the nearer of the two to the planned 26,000 (see the run records, first synthesis).

At LANES = 4 the score pass of one token takes 144 cycles. In cycle c below 128 it reads latent word c div 2 and takes its FP8 half c mod 2 (elements 8(c div 2) + 4(c mod 2) onwards), with query word c div 2 and its matching half. In cycles 128 to 143 it reads one rotary word (latent word 64 + (c - 128), four BF16 keys) and the matching half of the query word. At LANES = 8 the score pass of one token takes 72 cycles: in cycle c below 64 it reads latent word c and query word c, and in cycle c of 64 or more latent words 64 + 2(c - 64) and 65 + 2(c - 64) and query word c. Tokens are taken in order 0 to 15.

The accumulate pass loops over rows 0 to 63 outside. At LANES = 4 each row takes 32 cycles: values 0 to 3 over tokens 0 to 15, then values 4 to 7 over tokens 0 to 15. At LANES = 8 a row takes 16 cycles, one per token. The pass reads each accumulator row once, adds 16 products per lane in a fixed-point accumulator, converts, rescales the old row by D and writes the row back once. Every sum before the one rounding is exact, so the result does not depend on LANES or on the order. The only loop-carried adder in either pass is a fixed-point add that closes in one cycle at SS.

A tile runs its passes as score h0, score h1, accumulate h0 and accumulate h1. The softmax of head 0 runs under the score pass of head 1, and the softmax of head 1 under the accumulate pass of head 0, so the lanes never wait. In steady state there is no gap between passes or tiles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Figure
     - General
     - LANES = 8
     - LANES = 4
   * - Score pass, one head, one tile
     - 16 x 576 / LANES
     - 1,152
     - 2,304
   * - Accumulate pass, one head, one tile
     - 16 x 512 / LANES
     - 1,024
     - 2,048
   * - One head, one tile
     - 17,408 / LANES
     - 2,176
     - 4,352
   * - One tile, both heads
     - 34,816 / LANES
     - 4,352
     - 8,704

Both pass lengths must be whole cycles, so LANES must divide both 576 and 512. Between 4 and 8 only 4 and 8 do (6 divides 576 but not 512). With four banks fed in turn, the engine takes one tile every 2,176 cycles on average at LANES = 4 (1,088 at LANES = 8).

Bank partition
==============

The bank (attn_bank) is hardened once and placed four times. Its units are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - bank_ctrl
     - command intake, tile buffer state, pass sequencing for both heads
   * - bank_fill
     - writes fill beats into the idle latent buffer and into the query memory
   * - bank_lanes
     - LANES multipliers with a reduction tree for the score pass, and LANES product accumulators for the accumulate pass
   * - bank_softmax
     - tile maximum, running max, exp2, p_t buffer of 16 tokens per head, running sum
   * - bank_acc
     - read, rescale and write of the accumulator rows
   * - bank_drain
     - reads rows and head state out to the spine on command, one head at a time
   * - bank_bist
     - memory BIST engine for the 13 macros of the bank

Every bank input is registered at its pin before use, and every output comes straight from a flop. Every macro input is driven from a register through the test mux and nothing else. Latent and query read data are registered as they leave the macro, so that cycle carries only the 218 ps access (240 ps with the 10% derate of a typical-only view), the wire and the buffer select.

A bank keeps two tiles at most, one per buffer. The first tile of a pair for a bank arrives with the restart flag. Its softmax waits while a drain of an older pair is pending or running, because the softmax overwrites m, l and empty and the following accumulate passes overwrite the rows. With tiles sent in turn to the four banks this wait does not occur.

The bank's ports are listed in the Bukhara-ATTN interface, section Bank partition ports.

Spine
=====

The spine is the top level (bukhara_attn) outside the banks. Its units are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - spine_desc
     - descriptor intake and decode, with a small queue
   * - spine_fill
     - fill stream intake and a pipelined 256-bit broadcast down the spine to the four banks
   * - spine_seq
     - tile and buffer tracking per bank, participation flags, pass and drain commands
   * - spine_merge
     - lockstep drain of the four banks, rescale, four-term fused sum, staging
   * - spine_result
     - two-entry output stage at the south edge
   * - spine_apb
     - APB slave and register file in the APB clock domain, with every crossing to the main domain
   * - mbist_ctrl
     - start of the five BIST engines and the 54-bit fail map
   * - spine_bist
     - BIST engine for u_stage0 and u_stage1

The spine also holds the wrappers clk_gate, sync_2ff and clk_mux.

Descriptors and head pairs
==========================

Descriptors are taken in order, and fill beats are consumed strictly in descriptor order. A fill beat that no descriptor is waiting for is not accepted. The three commands work as follows:

- QUERY announces 72 beats with the queries of the next head pair. The spine accepts them only when every bank has finished the score passes of every tile announced before the QUERY, because u_query holds one pair. A QUERY inside an open pair replaces the queries for the tiles after it, and the running state goes on.
- TILE announces 320 beats for the named bank with valid count C. Its beats wait while that bank has no free buffer. The spine keeps at most two tiles outstanding per bank and regains a place at cmd_tile_done. A TILE with C = 0 is consumed and dropped at the spine, and its beats are accepted without waiting for the bank.
- FINISH closes the pair and drains and merges it, head 0 then head 1. The drain starts when every tile announced before the FINISH has finished both accumulate passes and the previous result has left the engine. Descriptors after a FINISH are processed, so the next pair overlaps the drain, but a second FINISH waits until the first drain has read all rows.

A pair opens at the first QUERY, or TILE with C above 0, after reset or after a FINISH. The spine keeps a participation flag per pair and bank, which a TILE with C above 0 sets. The first such TILE for a bank is sent with cmd_restart, so the bank restarts m, l and empty at that tile and writes its rows without reading them. The merge takes only the flagged banks. A bank that gets no tile in a pair is left out even though it still holds an older pair's state.

The spine drives cmd_drain_hold high, to every bank alike, from the cycle after it accepts a FINISH until the last head state read of that drain is back at the spine. Between two drains it stays low for at least one cycle. A bank samples cmd_drain_hold with every restart TILE command. A restart tile whose command arrives with the hold high is marked, and the mark clears in any cycle in which the bank sees the hold low. The softmax of a marked tile waits, so it cannot change m, l or the rows of a pair that is still being drained. A restart tile sent before its own pair's FINISH is never marked by that drain, which waits for the tile, so the two never wait for each other.

After reset or BIST the query memory holds no defined data, so the first pair must begin with a QUERY.

Drain and merge
===============

The drain reads one head at a time from all four banks in the same cycle, whether or not a bank takes part, over one 256-bit part_data bus per bank. For each head the spine works in this order:

1. It reads the head state (cmd_rd_row = 64), which carries l, m and the empty flag.
2. From the four head states it forms M, each D_b and the set of banks that take part. It holds the exponent differences and the flags for the rest of the head.
3. It reads rows 0 to 63. Each row is aligned by D_b, summed and rounded in eight merge lanes and passed to the output stage or staging.
4. After row 63 it reads the head state a second time and forms L from it with the same exponent differences in merge lane 0. It then sends the last beat with L, M, the empty flag and the head index. The state cannot change between the two reads, because cmd_drain_hold is high.

Two idle cycles separate the first state read from row 0. With the banks idle and res_ready high, the first beat of a result transfers at the 19th rising edge of clk after the edge that accepts the FINISH. The 65 beats of a head transfer at 65 consecutive edges, and the first beat of head 1 transfers 4 edges after the last beat of head 0.

Reading both heads at once would only queue the second head behind the first, because the result port takes one row per cycle.

The drain issues reads against a registered count of free places, so back-pressure stops the reads and never stalls the merge pipeline. The rows already in flight, at most about nine, go to the head's staging macro (u_stage0 or u_stage1). Once a row of a head is staged, every later row of that head goes through staging, and staging is read empty before the reads resume. A staging macro is never read and written in the same cycle, and rows leave in order.

The result leaves from a two-entry output stage at the south edge. res_data and res_valid come from flops through one 2:1 select. res_ready is captured in a flop at the pin and drives only a replicated read pointer and a few state bits, never the 256-bit entries or the merge state.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 35 30

   * - Clock
     - Port
     - Period
     - Use
   * - clk
     - clk
     - 1.111 ns (func, mbist), 10 ns (shift)
     - everything but the APB domain
   * - apb_clk
     - apb_clk
     - 10 ns
     - APB slave and register file

apb_clk is asynchronous to clk. The two domains meet only in spine_apb, through sync_2ff synchronizers and held data qualified by a synchronized handshake. In test mode the clock mux u_apb_clk_mux (clk_mux) clocks the APB domain from clk, so one shift clock serves every chain. The APB domain clock is ``test_mode ? clk : apb_clk``.

The macros are clocked ahead of the registers around them, from one level up the tree, for the hold reason given under Sizes and margins. Port budgets are counted from the mean clock arrival at the port registers, so the insertion delay of the tree cancels and only a port register's skew against the mean counts. The output flops of the result port and the replicated read pointer are kept within the port-register skew limit of the sign-off timing check.

Resets
======

rst_n resets the main domain and apb_rst_n the APB domain. Both are active low, and each passes a sync_2ff in its own domain. All flops use synchronous reset, because no ASAP7 scan flop has an asynchronous one. The banks get a reset registered in the spine. The minimum reset widths, which cover the synchronizers and the registered bank reset, are given in the Bukhara-ATTN interface, section Resets and modes at the ports.

A reset of one domain alone leaves the other running:

- A main reset clears the spine, the banks, the descriptor queue, the pair and the result in flight. Memory contents are not cleared. A BIST run is aborted, and MBIST_BUSY, MBIST_DONE, the fail map and DESC_ERROR read 0. The APB domain keeps working, and STATUS shows MAIN_ACTIVE = 0. MAIN_ACTIVE stays 0 for 32 cycles of clk after the synchronized reset ends, and the main-domain bits of STATUS and the fail map read 0 whenever the APB domain sees MAIN_ACTIVE = 0, because a reset of the minimum width is shorter than one APB clock period and could otherwise pass unseen. The main domain answers no START or clear request during those cycles, and the held START outcome and the BIST fail map are not reset, so neither changes while the APB side may still sample it. The APB domain drops a DESC_ERROR clear whenever it sees MAIN_ACTIVE = 0, so a clear written during a main reset has no effect and a main reset drops a clear that is still crossing.
- An APB reset clears the register file, MBIST_REFUSED and the APB side of the START handshake. Traffic goes on. A BIST run in progress completes, and its DONE and fail map are seen once the APB reset ends. An APB reset may drop a DESC_ERROR clear that is still crossing.

No port accepts a transfer while the logic behind it is in reset. fill_ready, desc_ready and res_valid are 0 while the synchronized main reset is asserted and in the first cycle after it ends, and the APB slave ignores every access while the APB domain is in reset. The edges at which the ports stop and resume are given in the Bukhara-ATTN interface, section Resets and modes at the ports.

The START request crosses from the APB domain to the main domain by a four-phase request and acknowledge, with the outcome (accepted or refused) held beside the acknowledge. Its cases are:

- A START while a request is still pending, from its write until its outcome has returned, is ignored.
- A START written after the outcome has returned but while the acknowledge is still high is held and sent when the acknowledge falls. The same holds for an acknowledge left high by an APB reset.
- A START while MAIN_ACTIVE = 0 is refused at once. MBIST_REFUSED is set and no request is raised.
- If the main domain enters reset while a request is pending, the request is dropped and MBIST_REFUSED is set. This holds from the write until the outcome has returned to the APB domain, so also when the main domain had already taken the request: the reset aborts the run that it started.
- If the APB domain is reset while a request is pending, the request is dropped on the APB side. The main domain may already have taken it, in which case the run goes on.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 24 28

   * - Mode
     - test_mode
     - scan_en
     - Macro inputs
     - clk
   * - func
     - 0
     - 0
     - functional
     - 1.111 ns
   * - shift
     - 1
     - 1
     - held
     - 10 ns
   * - mbist
     - 0
     - 0
     - BIST engines
     - 1.111 ns

In test mode the register file and the engine state are not functional. test_mode may change only while both resets are low, to avoid a glitch from clk_mux on the APB domain clock.

Test
====

Scan
----

Each bank has eight scan chains and the spine four, 36 in all. The chains of a level are each within 10% of that level's mean length. The RTL carries the scan ports with scan_out tied low, and the flow swaps and stitches the flops by its own script, since scan_replace fails on ASAP7. The ASAP7 scan flops have only a QN output, so each flop inverts the shifted data. A chain with an odd number of flops gives the inverted input pattern at its scan_out.

Every clock gate is a clk_gate (an ICG cell) with test_mode on its test enable. The enable of every gate also includes its domain's synchronized reset, so that the flops behind a closed gate still see the synchronous reset.

Memory BIST
-----------

BIST covers all 54 macros. Five engines (bank_bist in each bank and spine_bist) run March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) twice, first with a solid and then with a checkerboard background. Every engine and every macro runs in parallel. A fail bit per macro is sticky for the run. The fail map and its register bits are listed in the Bukhara-ATTN interface, section APB registers.

BIST destroys the memory contents. The main domain therefore accepts a start only when the engine is idle, which means all of the following hold:

- no pair is open, no descriptor is queued and no fill beat is pending
- no bank holds a tile
- no drain is in progress, and the merge pipeline, staging and output stage are empty
- the res_last beat of head 1 of the last result has been accepted

It then starts every engine, clears the fail map and MBIST_DONE, sets MBIST_BUSY and holds desc_ready and fill_ready low until BIST ends. A start that finds the engine busy, or BIST already running, is refused and sets MBIST_REFUSED.

The run register of mbist_ctrl (running) is the BIST select of the two staging macros. Each bank registers it at its bist_sel pin as the select of its 13 macros, and registers bist_start beside it, so the bank engines start one cycle after spine_bist. With a START accepted in cycle T, and edge T+k the rising edge of clk that begins cycle T+k:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - T+1
     - the run register is set, and the select of u_stage0 and u_stage1 changes
   * - T+2
     - the bank pin register is set, and the select of every bank macro changes
   * - T+4
     - the staging macros sample the first BIST operation
   * - T+5
     - the bank macros sample the first BIST operation

Every macro therefore sees no enable on either leg of its test mux at the two edges after its select changes. The same holds when a run ends, because the engines stop before the run register clears, and a functional access then needs a new descriptor, which takes more than two cycles to reach any macro. A main reset during a run is the one exception. A bank's engine is reset one edge after its select register, so the last operation of the cut run meets the falling select at the first edge. That run has already left the macros undefined, and after a reset no macro word is read before it is written. The timing constraints give the select paths three cycles on that ground, and a change of the start pipeline must keep this rule.

Floorplan
=========

The outline is a rectangle with the spine running north to south in its middle. The east banks are the west banks mirrored about the spine, so one bank abstract serves all four.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Orientation
     - Place
   * - u_bank_nw
     - R0
     - north-west
   * - u_bank_sw
     - MX
     - south-west
   * - u_bank_ne
     - MY
     - north-east
   * - u_bank_se
     - R180
     - south-east

Every bank pin is on the spine-facing edge. The plan puts the pins near the bank's south end, so after the north to south mirror the fill, drain and merge connections of all four banks meet near the middle of the die.

Within a bank, tile buffer 0 forms a row along the north edge and buffer 1 a row along the south edge. The macros are paired so that their pins face a shared channel of at least 14 um that opens toward the center, because a narrower channel holds rows too short for taps. The lanes sit in the center band between the rows. The outer end holds two macro columns, with the query macro on the outer edge and the two accumulators beside it. A gap between the accumulators lets the query macro's channel open inward. Macros stay in R0 and its mirrors, because their pins lie on one vertical edge in M4. A script places them from their LEF sizes, and the outline follows from it. The spine-facing edge is kept free of macros for about 570 pins and the port registers.

The spine is 64.8 um wide. The fill and descriptor intake and the APB block sit at its north edge, the merge unit and the two staging macros in the middle, and the output stage at the south edge. The plain channels between the north and south banks are at most 12 um wide.

Banks route on M1 to M5 and have their supply pins on M5. The top routes signals up to M7 and crosses the banks on M6 and M7. M8 and M9 carry the top's power mesh, which is fed at stated bump points rather than at every strap.

Sizes and margins
=================

Bank area
---------

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x64
     - 16.72 x 42.00
     - 10
     - 7,022.4
   * - fakeram_256x128
     - 16.72 x 84.00
     - 1
     - 1,404.5
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 2
     - 3,112.2
   * - Total
     -
     - 13
     - 11,539.1

A bank holds 11,539 um2 of macros and, as planned, about 4,000 um2 of cells after repair (about 26,000 cells). The first synthesis gave more, and the outline follows from the placed area (see the Bukhara-ATTN implementation flow). At 54% utilization that needs 15,539 / 0.54, about 29,000 um2. The first outline is about 210 um east to west by 140 um north to south (29,400 um2). The final outline is set at RTL freeze from the placed area after hold repair.

The die is about 470 um by 300 um. East to west it holds two banks and the spine (210 + 50 + 210 = 470 um). North to south it holds two banks and a channel (140 + 12 + 140 = 292 um), with the rest for the edge pins and the core margin.

The planned size is corrected with LANES at its minimum of 4. In run 28 the routed bank holds 39,737 standard cells and the spine 45,595, so the engine holds 204,543 against the first estimate of about 120,000 (26,000 per bank and 16,000 in the spine). The merge unit holds 31,583 of the spine's cells, 27,876 of them in its eight lanes. The tables count standard cells by instance in the synthesized netlist, the placed database and the routed database of each level. Macros, taps, end caps and fillers are left out, and a buffer that the flow puts inside a unit counts with that unit. ``make cell-tables RUN=<run>`` writes them again from a whole run.

.. include:: tables/cells_attn_bank.rst

.. include:: tables/cells_bukhara_attn.rst

Merge latency
-------------

The merge latency is counted from the accumulator read in the farthest bank to the merged row at the result port, without contention. It must not exceed 10 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - accumulator access, read data registered
     - 1
   * - bank output register
     - 1
   * - spine input register
     - 1
   * - align
     - 1
   * - add and round
     - 4
   * - output stage
     - 1
   * - Total
     - 9

The fused sum takes four stages after the align stage (add with carry-save compression, carry propagation, normalization, rounding), because normalization and rounding together missed 1.111 ns by about 150 ps on RVT cells. This leaves one cycle of margin. Each bank's exponent shift is subtracted from its terms' exponents ahead of the spine input register.

Result port
-----------

The result port has an output delay of 722 ps and res_ready an input delay of 722 ps, which leaves 1,111 - 722 = 389 ps. After the 33 ps setup uncertainty, 356 ps remain for the clock-to-output of the flop, the 2:1 select and the wire to the south edge, and on the input side for the wire and the setup of the capture flop. Because the budget counts from the mean clock arrival, the insertion delay of the south-edge flops does not reduce it.

Fill port load
--------------

In steady state every bank takes one tile of 320 beats per 8,704 cycles at LANES = 4, so the four banks need 1,280 beats per 8,704 cycles, a load of 15% (29% at LANES = 8). A head pair adds 72 query beats at half rate (144 cycles).

BIST time
---------

March C- makes 10 accesses per address. The deepest macros have 256 words, so one background takes 2,560 cycles and two take 5,120. The read pipeline of each element adds a few cycles, for about 5,200 cycles in all against the limit of 40,000.

IR drop
-------

The static drop limit of 2% per rail is shared as 0.5% within a bank and 1.5% at the top, because the drops of the two levels add. At the typical supply of 0.7 V that is 3.5 mV and 10.5 mV. Every macro is given 3 mW when accessed every cycle, so a bank's macros draw 39 mW. The top IR run loads each bank with its full power (13 macros at 3 mW plus its logic) over its M5 supply pins, and the bank and top drops are added and held to 2%.

Macro hold
----------

A bank has 1,406 timed macro inputs (ten latent macros at 74, the query macro at 138 and two accumulators at 264). Each must hold for 50 ps at every corner. Hold buffers would add about five cells per input, some 7,000 cells per bank. The macros are therefore clocked from one level up the tree, ahead of their registers, and hold repair covers what that lead leaves.

The lead was first set at about 50 ps. The routed bank of run 21 shows what the tree gives and what it costs:

- The macros are clocked 2.0 ps (``u_query``) to 65.6 ps (``u_latent9``) ahead of the registers' mean at SS.
- Hold at FF is met (+6.5 ps). Of the bank's 3,376 hold buffers, 356 lie within six cells upstream of a macro input, against the 7,000 that padding every input was estimated to take.
- The macro paths keep at least 289.1 ps of setup slack in func, far above the 60 ps that every macro path must keep with BIST and scan in place.

The lead is therefore what the tree gives, from 2 to 66 ps, and not a figure that the design must reach. The slacks rest on the typical-only macro view and are estimates.

Port budgets of the bank
========================

The bank's port budgets are derived in the Bukhara-ATTN implementation flow.
