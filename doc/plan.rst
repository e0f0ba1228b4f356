abg_tile specification
======================

abg_tile is the attention-bias gradient tile. It works on one position tile of 32 queries by 64 keys
and runs one pass over the tile for each batch and head. In each pass it recomputes the scores
from BF16 Q and K, rebuilds the probability from the learned bias and the row logsumexp, and forms
the score gradient dS = P(dP - D) against the dP stream of the neighbouring matrix engine. dS goes
back to the engine as BF16, and the FP32 dS of all passes is summed per position into the bias
gradient dB, which the last pass of a run streams out. The block is one flat level in ASAP7 with
signals on M2 to M7.

The ports, the register map and the rest of what is seen from outside are given in the interface
specification (abg_tile interface). This document gives the function, the units, the arithmetic
and the physical plan.

Function and data flow
----------------------

A run is started from the register port and contains ``PASSES`` passes (1 to 65,535). A pass
visits the 2,048 positions of the tile in order, query q = 0 to 31 major and key k = 0 to 63 minor.
The bias tile is loaded once per run and is shared by its passes. Q, K and the row values LSE and D
are loaded anew for each pass into double buffers, and pass p + 1 is loaded while pass p runs.
Pass p of a run uses half p mod 2 of the Q, K and LSE/D buffers, starting with half 0.

For each position (q, k) the block computes, in FP32:

#. the score S, the dot product of Q row q and K row k over 64 dimensions,
#. the probability P = exp(S x scale + bias(q, k) - LSE(q)),
#. the gradient dS = P x (dP(q, k) - D(q)), sent to the engine as BF16,
#. the sum of dS over the passes of the run, kept in the accumulator banks and sent out as dB in the
   last pass.

Positions are handled in groups of four keys (q, 4j to 4j + 3), j = 0 to 15, which gives 512 groups
a pass. The dP stream, the dS stream, the accumulator update and the drain all move one group at a
time.

The data flow follows the floorplan from west to east. The loader writes operands into the lane
clusters (Q, K) and the probability unit (bias). The sequencer reads one chunk of 16 dimensions of
Q and K per cycle from the active halves. The four lane clusters multiply and add their part of the
chunk, the dot tree adds the cluster sums into S, and the probability unit forms P and holds it in
the P queue. The gradient unit takes dP from the north edge, forms dS, returns it to the north edge
and passes the FP32 values east to the reducer, which updates the banks or drains the sums through
the east edge.

Throughput is one position every 64/``LANES`` cycles. With ``LANES`` = 16, the value built, that is
one position every 4 cycles and 8,192 cycles a pass. Passes follow each other without a gap when
the halves of the next pass are full, since loading a pass (768 beats) takes about a tenth of a
pass. ``LANES`` = 8 is allowed by the requirements but is not built, because it would halve the
throughput for about 14% fewer cells (see Derived sizes).

Units
-----

Each unit is one module in a file of the same name. The SRAM macros, clock gates, synchronizers
and reset synchronizers sit behind wrapper modules. Shared constants and pipeline latencies are held in the
package ``abg_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - function
   * - loader
     - ``abg_loader``
     - takes load beats in order and writes them into the bias buffer or the Q or K half of their
       pass
   * - lane clusters
     - ``abg_lane_group`` x 4
     - cluster g holds Q and K macro g of both halves, LANES/4 BF16 multipliers and an FP32 subtree
   * - dot tree
     - ``abg_dot_tree``
     - adds the four cluster sums and the four chunks of a position into S
   * - probability
     - ``abg_prob``
     - bias buffer, scale, bias add, LSE subtract, exponent unit and P queue
   * - gradient
     - ``abg_grad``
     - dP input, dS = P(dP - D), BF16 rounding, dS output, FP32 dS to the reducer
   * - reducer
     - ``abg_reducer``
     - four accumulator bank pipelines and the drain output
   * - sequencer
     - ``abg_sequencer``
     - pass, query, key and chunk counters, half states, issue of reads
   * - register port
     - ``abg_regs``
     - configuration, start, LSE/D window, status and error bits, on ``reg_clk``
   * - top
     - ``abg_tile``
     - instances, LSE/D register file, clock gates, reset synchronizers, crossings, scan ports

Loader
~~~~~~

The load port feeds an input register at the pins and then a one-beat holding register. A beat in
the holding register is written when its target is free and waits there otherwise, holding off the
beats behind it. ``ld_ready`` is a flop. When the targets are free the loader takes one beat a
cycle. The pin register and the ``ld_ready`` flop run on the free-running ``clk`` and the rest of
the loader on its gated clock, because the gate opens only once a beat is in the pin register.

The loader counts beats by kind. A bias beat writes one 64-bit word into each of the two bias
macros at the address given by the beat count, and the 256th bias beat marks the bias buffer FULL.
A Q or K beat writes one word into each of two macros of the loader's current Q or K half, and the
256th Q beat (512th K beat) marks that half FULL and moves the loader to the other half. The beat
maps are given in the interface specification (Load port).

The bias buffer and each Q and K half have the states EMPTY, LOADING and FULL. A bias beat may be
written only while the bias buffer is EMPTY or LOADING, and a Q or K beat only while the loader's
current half of that kind is EMPTY or LOADING. The first bias beat of a run sets the loader's Q and
K half pointers to 0. The sequencer returns a Q or K half to EMPTY when it issues the last read of
that half in its pass, and returns the bias buffer to EMPTY after the last bias read of the last
pass of the run. A beat of kind 3 is taken and dropped, and raises the load error event.

The loader does not write a macro that the sequencer is reading, because a half is written only
while it is not FULL and is read only while it is FULL.

Lane clusters
~~~~~~~~~~~~~

Cluster g (g = 0 to 3) contains Q macro g and K macro g of each half, the output registers of the
four macros, the half select, LANES/4 BF16 multipliers and an FP32 adder subtree. The sequencer's
address flops drive both halves. The word of the active half is selected after the macro output
register.

Lane l (l = 0 to 3) takes bits [16l+15:16l] of the Q word and of the K word. In chunk c these are
Q[q][d] and K[k][d] for d = 16c + 4g + l. The four products are added as (p0 + p1) + (p2 + p3), and
only the FP32 group sum leaves the cluster. From the sequencer's address flop to the group sum the
latency is ``LAT_MACRO`` + ``LAT_GROUP`` cycles (``LAT_MACRO`` = 2).

Dot tree
~~~~~~~~

The dot tree adds the four group sums of a chunk into a chunk sum C(c) = (G0 + G1) + (G2 + G3). The
sequencer issues the four chunks of a position on consecutive cycles. The tree adds C(0) + C(1)
once C(1) is formed, adds C(2) + C(3) once C(3) is formed, and then forms
S = (C0 + C1) + (C2 + C3). The latency from the chunk-3 group sums to S is ``LAT_DOT``.

Probability recompute
~~~~~~~~~~~~~~~~~~~~~

The probability unit contains the two bias macros and their output register. The sequencer reads
the bias word of a group so that it reaches the bias register with the group's first S, and the
word is held for the four positions of the group. For position (q, k) the unit forms, in order:

#. t1 = S x scale (FP32 multiply),
#. t2 = t1 + bias(q, k), with the BF16 bias taken from lane k mod 4 of the bias register,
#. x = t2 - LSE(q),
#. P = exp(x) in the exponent unit.

Scale is the run's copy taken at start and is constant during a run. LSE(q) and D(q) come from the
LSE/D register file, read by the sequencer and timed to arrive with S. P is written into the P
queue ``LAT_PROB_IN`` cycles after S, together with D(q) and the position tag.

The P queue holds 16 positions, that is four groups. A group is offered to the gradient unit when
its four P values are written. When the gradient unit takes the head group, the unit frees its four
entries and pulses ``pq_release``. The sequencer keeps a credit count of free entries (16 after
reset or abort, one less per issued position, four more per release) and issues a position only
against a free entry. The loop from issue to release is about 45 cycles, which covers 11 positions
at one position every 4 cycles, so 16 entries keep issue at full rate when dP is offered as soon
as it can be taken.

Gradient unit
~~~~~~~~~~~~~

The gradient unit receives dP, two FP32 values a beat and two beats a group, and holds two FP32
subtracters and two FP32 multipliers, one of each for each dP word of a beat. It computes
u = dP - D(q) and dS = P x u for the four keys of a group, rounds each dS to BF16, packs the four
BF16 values into one dS beat and sends the four FP32 dS values with the group's tag (q, j, first
pass, last pass) to the reducer.

The first dP beat of a group is accepted only when all of the following hold:

* the group's four P values are in the P queue,
* at least 4 cycles have passed since the previous group's first beat was accepted, and at least
  3 since its second beat,
* the dS output queue has a free slot (it holds 4 groups, including the ``ds_`` output register),
* in the last pass of a run, the drain queue has a free slot.

The second beat of a group is accepted whenever it is offered. ``dp_ready`` is low for the two
edges after a second beat. Since a group reaches the reducer a fixed time after its second beat,
this keeps the reducer input at no more than one group every 4 cycles even when a second beat
comes late, which the first-beat spacing alone would not. The credit counts of the dS output queue
and of the drain queue (``DRAIN_DEPTH`` = 4 entries, counted for last-pass groups only) make sure
that a dS or drain stall does not drop a value and that no group waits ahead of the reducer.

The cycle table below starts at the edge that accepts the first dP beat of a group, with the two
beats back to back, ``ds_ready`` high and the dS output queue empty.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - first beat (keys 4j and 4j + 1)
     - second beat (keys 4j + 2 and 4j + 3)
   * - 0
     - accepted into the input register
     -
   * - 1
     - dP register, with P and D of the group
     - accepted into the input register
   * - 2
     - subtract, stage 1
     - dP register
   * - 3
     - subtract, stage 2
     - subtract, stage 1
   * - 4
     - multiply, stage 1
     - subtract, stage 2
   * - 5
     - multiply, stage 2
     - multiply, stage 1
   * - 6
     - round to BF16, held
     - multiply, stage 2
   * - 7
     - held
     - round to BF16, pack four values
   * - 8
     - dS output register, ``ds_valid`` high
     -

The dS beat is therefore valid 8 cycles after the first dP beat and 7 cycles after the second.
A gap of g cycles between the two beats delays everything after the second beat by g, so the dS
beat stays 7 cycles behind the second beat. The requirement is at most 10 cycles from the dP beat
that completes the group.

Bias reducer
~~~~~~~~~~~~

The reducer holds the four accumulator banks, one per key k mod 4, each a 256 x 64 macro with its
pipeline. One group updates one word in each bank, all at the same address 16(q mod 16) + j.
The two 32-bit halves of a word belong to query q (low half, q < 16) and query q + 16 (high half).
The macros have no write mask, and a write carries both halves.

The banks run on a fixed 4-cycle schedule kept by a free-running slot counter. A group that arrives
from the gradient unit waits in the reducer input register for the next slot 0, at most 3 cycles.
Since groups arrive at least 4 cycles apart, the input register is always free when the next group
arrives. The banks read only in slot 0 and write only in slot 1, and a single-port bank thus sees
no read and write in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - cycle
     - slot
     - step
   * - r
     - 0
     - the bank reads the word (no read for rows 0 to 15 in the first pass)
   * - r + 1
     - 1
     - read word in the macro output register
   * - r + 2
     - 2
     - FP32 add, stage 1 (stored sum as left operand, dS as right operand)
   * - r + 3
     - 3
     - FP32 add, stage 2
   * - r + 4
     - 0
     - write word assembled from the new half and the other half as read
   * - r + 5
     - 1
     - the bank writes the word (or the sum goes to the drain queue in the last pass)

Read to write-back takes 5 cycles, within the requirement of 6. The same word is next read by the
group of query q + 16, 1,024 positions later, and no read meets a pending write to the same word.

The update depends on the group's pass flags and on its query (row) q.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - pass
     - rows 0 to 15
     - rows 16 to 31
   * - first, not last
     - write {0, dS} without a read
     - read, write {dS, low half as read}
   * - neither first nor last
     - read, write {high half as read, sum}
     - read, write {sum, low half as read}
   * - last, not first
     - read, sum to the drain queue, no write
     - read, sum to the drain queue, no write
   * - first and last (one pass)
     - dS to the drain queue, no read or write
     - dS to the drain queue, no read or write

The drain queue holds ``DRAIN_DEPTH`` = 4 groups including the ``db_`` output register. Each drain
beat that leaves returns one credit to the gradient unit.

Sequencer
~~~~~~~~~

The sequencer runs the passes of a run over q = 0 to 31, k = 0 to 63 and chunk c = 0 to 3. It owns
the states of the Q, K and bias buffers and the consumed levels of the LSE/D halves. Pass p starts
when a run is active, Q half and K half p mod 2 are FULL, the full level of LSE/D half p mod 2 is
seen high with its consumed level low, and for pass 0 also when the bias buffer is FULL.

During a pass it issues one chunk read a cycle, the four chunks of a position on consecutive
cycles, as long as the P queue has a free entry for the position at chunk 0. The Q address is
4q + c and the K address 4k + c. The bias word of each group and the LSE and D of each position
are read at the times that bring them to the probability unit together with S (from the latencies
in ``abg_pkg``). A tag with q, k, the first-pass and last-pass flags and the chunk index travels
with each read.

When the last chunk read of pass p is issued and the Q, K and LSE/D halves of pass p + 1 are
already full, the first read of pass p + 1 is issued in the next cycle, so the passes follow
without a gap. Otherwise issue stops until the pass start condition holds.

Halves are released as soon as their last read is issued. The Q and K halves of pass p return to
EMPTY when the last chunk read of the pass is issued. Consumed level h is raised when the last
LSE/D read of half h is issued, and the bias buffer returns to EMPTY after the last bias read of
the last pass. The run ends (done) when the 512th drain beat of the last pass has left and
``ds_valid`` is low, so that no dS beat is left behind the gradient unit's clock gate, which closes
at the end of the run.

Register port
~~~~~~~~~~~~~

The register port runs on ``reg_clk``. It holds ``PASSES`` and ``SCALE``, the start request, the
LSE staging register, the full levels of the two LSE/D halves and the ERROR bits, and it writes the
LSE/D register file. The write path to the register file is a ``reg_clk`` write of one 64-bit
entry, {D, staged LSE}, with all mask bits set. The register map and the access rules are in the
interface specification (Register port).

Arithmetic
----------

Results are bit-exact, and the reference model implements the same rules. Values are IEEE
binary32 (FP32) or bfloat16 (BF16) encodings. Each operation rounds once, and no operation is
fused.

FP32 operations
~~~~~~~~~~~~~~~

* A subnormal input is replaced by zero of the same sign before the operation.
* Addition forms the exact sum of the inputs. An exact zero sum is +0, except that (-0) + (-0) is
  -0. Any other sum is rounded to nearest even at 24 significant bits with an unbounded exponent.
  A rounded magnitude of 2^128 or more gives infinity of the sum's sign, and a rounded magnitude
  below 2^-126 gives zero of the sum's sign.
* Subtraction a - b is a + (-b), with the sign of b inverted (zeros included).
* Multiplication rounds in the same way. The sign is the exclusive or of the input signs. Zero times
  a finite value is a zero with that sign, infinity times a nonzero value is infinity, and infinity
  times zero is NaN.
* Any NaN input, inf - inf and 0 x inf give the canonical NaN 0x7FC00000. Infinity plus a finite
  value is that infinity.

BF16 conversion and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A BF16 value becomes FP32 by appending 16 zero bits, after which the FP32 input rule applies, so a
BF16 subnormal is zero. A BF16 product is the FP32 product of the two converted values. It is exact
when the result is a normal number and follows the FP32 rounding and flush rules otherwise.

dS is rounded from FP32 to BF16 as follows. A NaN gives 0x7FC0. Any other value ``bits`` gives
``(bits + 0x7FFF + ((bits >> 16) & 1)) >> 16``, which is round to nearest even on bit 16 and carries
into infinity on overflow. dS is an FP32 result and is never subnormal.

Dot product order
~~~~~~~~~~~~~~~~~

With p(c, g, l) = Q[q][d] x K[k][d] for d = 16c + 4g + l (chunk c, cluster g and lane l, each 0 to
3), the score is

::

    G(c,g) = (p(c,g,0) + p(c,g,1)) + (p(c,g,2) + p(c,g,3))
    C(c)   = (G(c,0) + G(c,1)) + (G(c,2) + G(c,3))
    S      = (C(0) + C(1)) + (C(2) + C(3))

With ``LANES`` = 8 each chunk would be read in two halves with two lanes per cluster, as
G'(c,g,h) = p(c,g,2h) + p(c,g,2h+1) and G(c,g) = G'(c,g,0) + G'(c,g,1). That order gives the same
result bit for bit as ``LANES`` = 16.

Probability, gradient and sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    t1 = S x scale
    t2 = t1 + bias(q,k)
    x  = t2 - LSE(q)
    P  = exp(x)
    u  = dP(q,k) - D(q)
    dS = P x u

Each line is one FP32 operation and the bias is converted from BF16. ``ds_data`` carries BF16(dS).
The sum of position (q, k) starts as dS in the first pass, with no addition (-0 stays -0), and
becomes acc + dS in each later pass, with the stored sum as the left operand. In the last pass the
sum goes to the drain instead of the bank.

Exponent unit
~~~~~~~~~~~~~

The exponent unit computes exp(x) for an FP32 x (after the subnormal flush) in integer arithmetic:

#. A NaN gives 0x7FC00000, -inf gives 0x00000000 and +inf gives 0x7F800000.
#. If the exponent field of x is 134 or more (``|x| >= 128``), a negative x gives 0x00000000 and a
   positive x gives 0x7F800000.
#. ``Xabs = floor(|x| x 2^22)``, an integer below 2^29. ``X = -Xabs`` for a negative x and
   ``X = Xabs`` otherwise (X = 0 for either zero).
#. ``Y = floor(X x L / 2^24)`` with ``L = 24204406 = round(log2(e) x 2^24)``. The shift is
   arithmetic, so the floor is toward minus infinity. Y has 22 fraction bits.
#. ``n = Y >> 22`` (arithmetic) and ``f = Y mod 2^22``, so that 0 <= f < 2^22.
#. ``i = f >> 16`` (0 to 63) and ``d = f mod 2^16``.
#. T[i] is taken from a 64-entry table of 24-bit values, ``T[i] = round(2^(i/64) x 2^23)`` with
   ties rounded up. T[0] = 8388608, T[32] = 11863283 and T[63] = 16596492.
#. ``R = (d x 45426) >> 8``, with 45426 = round(ln 2 x 2^16). R is r = d ln 2 / 2^22 at a scale of
   2^30.
#. ``Rs = R >> 10`` and ``Qd = (Rs x Rs) >> 11``, which is r^2/2 at a scale of 2^30.
#. ``E = 2^30 + R + Qd``.
#. ``M = (T[i] x E) >> 30``. If M >= 2^24, then M = M >> 1 and n = n + 1.
#. If n < -126 the result is 0x00000000, and if n > 127 it is 0x7F800000. Otherwise the result is
   ``((n + 127) << 23) | (M mod 2^23)``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - x
     - exp(x)
   * - NaN
     - 0x7FC00000
   * - -inf, or x <= -128
     - +0
   * - +inf, or x >= 128
     - +inf (0x7F800000)
   * - +0, -0 or a subnormal
     - 1.0 (0x3F800000)
   * - n < -126 at step 12 (below about -87.336)
     - +0
   * - n > 127 at step 12 (from x = 0x42B17219, 88.7228394)
     - +inf

The relative error against exp(x) is at most 2^-16 wherever exp(x) lies in [2^-126, 2^128), that
is for about -87.336 <= x < 88.722. No bound is stated outside that range. Note that the one
input 0x42B17218 (88.7228394) lies just above 128 ln 2 but still gives the finite 0x7F7FFFEB,
within 2^-19 of exp(x), because step 4 truncates. The reference model
checks the bound on a dense sweep of that range.

Memories and address maps
-------------------------

The block holds 23 macros. Each sits behind a wrapper whose enables are held off while ``scan_en``
is high to keep scan shift from writing a buffer, and each macro output is registered before any
logic. The 256 x 64 and 128 x 64 macros are single-port and read before write. Their contents power
up unknown, and no legal sequence reads a word that has not been written.

.. list-table::
   :header-rows: 1
   :widths: 12 20 7 61

   * - buffer
     - macro
     - count
     - map
   * - Q
     - fakeram7_128x64
     - 8
     - half h is macros 4h to 4h + 3. Word 4q + c of macro m (m = 0 to 3 within the half) holds dims
       16c + 4m to 16c + 4m + 3 of query q, lowest dim in bits 15:0
   * - K
     - fakeram_256x64
     - 8
     - half h is macros 4h to 4h + 3. Word 4k + c of macro m holds dims 16c + 4m to 16c + 4m + 3 of
       key k
   * - bias
     - fakeram_256x64
     - 2
     - position n = 64q + k lies in word w = n/4, lane n mod 4 (bits 16(n mod 4)+15 to 16(n mod 4)).
       Word w is in macro w mod 2 at address w/2
   * - LSE/D
     - fakeregfile_64x64
     - 1
     - written on ``reg_clk``, read on ``clk``. Entry 32h + q holds LSE(q) in bits 31:0 and D(q) in
       bits 63:32 for LSE/D half h
   * - accumulator
     - fakeram_256x64
     - 4
     - bank b = k mod 4, address 16(q mod 16) + k/4, bits 31:0 for q < 16 and bits 63:32 for q >= 16

The macro area is 12,955 um2 (8 x 16.72 x 21.6 um for Q, 14 x 16.72 x 42.0 um for K, bias and the
banks, and 8.36 x 28.0 um for LSE/D).

The project's behavioural models of the three macros carry the pins of the kit's LEF views. In
the 256 x 64 and 128 x 64 models, a rising ``clk`` edge with ``ce_in`` writes the whole word when
``we_in`` is set and loads ``rd_out`` with the old word, and ``rd_out`` holds without ``ce_in``. In
the register file model, a rising ``wclk`` edge with ``wen_in`` writes the bits selected by
``wmask_in``, and a rising ``rclk`` edge with ``ren_in`` loads ``rdata_out``, which holds otherwise.

Clocks, resets and crossings
----------------------------

The core domain runs on ``clk`` (1.000 ns, 1 GHz, and 1.111 ns, 900 MHz, in release 1.4) and the
register domain on ``reg_clk`` (5 ns, 200 MHz). The two clocks are asynchronous. ``rst_n`` belongs
to ``clk`` and ``reg_rst_n`` to ``reg_clk``. Both are active low and asynchronous at the pins, and the constraints bound each with a
maximum delay and no input delay.

Each reset enters a two-stage reset synchronizer (``abg_reset_sync``) whose flops have an
asynchronous clear and release on the clock. Every other flop resets synchronously from the
synchronized reset, because no ASAP7 scan flop has an asynchronous reset. The clocks must run
while a reset is held. A clock gate opens while its domain's synchronized reset is asserted or the
core is in abort, so that the synchronous clear reaches the flops behind a closed gate. Each ready
and ``reg_ack`` is a flop followed by one AND gate with its domain's synchronized reset, so that no
port accepts a transfer while the logic behind it is in reset. The AND gates of ``ld_ready`` and
``dp_ready`` also take an abort guard, a flop that is set at the first ``clk`` edge in abort and
cleared at an edge at which the port's valid is low. A beat held through a reset by a sender that
follows the handshake rule is therefore never counted into the next run.

The AND gate of ``ld_ready`` also takes a closing flop in the core control. The core records
whether its abort began with its own reset and whether it has seen the register domain's report
during the abort. When the abort ends after one of the two alone, the flop is set and closes the
load port until the core accepts the next start, because the sender learns of the abort only from
the host, and the host tells it before it writes start. When the abort ends after both, as at
power-up, the flop stays clear and load beats may come before the start. At a reset of both
domains the register domain's report is held until the core acknowledges it after its own
release, so the core always sees it. ``dp_ready`` needs no closing flop, since it stays low until
the first group of a started run can be accepted.

Each domain reports its reset to the other as a level. The level is set while the domain's
synchronized reset is asserted and is held after the release until the other domain's acknowledge
level is seen high. The other domain raises its acknowledge on seeing the report and drops it when
the report drops. A reset shorter than a ``reg_clk`` period is therefore not missed.

The core enters the abort state after its own reset and whenever it sees the register domain's
report. In abort it ignores start and the full levels, issues nothing, empties its pipelines and the
P queue, returns the Q, K and bias halves to EMPTY, clears the loader counters, drops consumed,
done, busy and the start acknowledge, and holds ``ld_ready`` and ``dp_ready`` low. When a run was
active as the register domain's report arrived, the core raises the aborted-run level and holds it
until the next accepted start. The core leaves abort when its own report (if raised) has been
acknowledged and dropped, the register domain's report is low and both acknowledge levels are
low. The register domain, after its own reset or on seeing the core's report, clears the start
request and both full levels and holds start and LSE/D writes until it sees the core out of abort.
It sets ERROR.aborted itself when it sees the core's report while a start that it accepted has not
ended, which covers a run in progress and a start that the core had not yet taken when ``rst_n``
fell. The outcome at each port is given in the interface specification (Resets).

No multi-bit value crosses through a synchronizer. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - signal
     - direction
     - crossing
   * - start request, start acknowledge
     - both
     - four-phase handshake, each level through a two-stage synchronizer
   * - ``PASSES``, ``SCALE``
     - to ``clk``
     - register data, captured by the core when it accepts the start. Qualified by the start
       handshake, during which configuration writes wait, so the values are stable
   * - full[1:0], consumed[1:0]
     - both
     - four-phase handshake per LSE/D half, two-stage synchronizers
   * - LSE/D entries
     - to ``clk``
     - the register file (written on ``reg_clk``, read on ``clk``). Half h is read only while full[h]
       is seen high and written only while full[h] and consumed[h] are both low and the core is
       ready (STATUS.lsed_writable)
   * - reset reports and their acknowledges
     - both
     - levels, two-stage synchronizers
   * - busy, done, core ready
     - to ``reg_clk``
     - levels, two-stage synchronizers
   * - load error event
     - to ``reg_clk``
     - four-phase handshake. The core holds the event level until it sees the acknowledge, and an
       event during the handshake is kept and sent after it
   * - aborted-run level
     - to ``reg_clk``
     - level, two-stage synchronizer. The register side reads it when it sees the core become
       ready, and the level is stable from abort until the next accepted start

The synchronizers (``abg_sync2``) are two flops without reset, named ``stage1_q`` and ``stage2_q``.

Design for test
---------------

The design has full scan with eight chains, inserted after synthesis by the project's OpenDB
script (each flop is swapped for its SDFH scan equivalent and chains are stitched by placement).
Chains 0 to 6 are on ``clk`` and balanced in length. Chain 7 is on ``reg_clk``. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. No chain crosses a domain or ends on the first stage of a
synchronizer. The reset synchronizer flops have an asynchronous clear and are not scanned.
Before insertion ``scan_out`` is tied low.

Shift mode runs both clocks at 10 ns with ``scan_en`` high and both resets released. While
``scan_en`` is high the macro enables are held off and the clock gates are open through their test
enable. During shift every port and register carries chain data, and both domains are reset before
functional operation. The macros keep their contents. The shift mode's constraints leave
``scan_en`` free, so that its fall before a capture edge and its rise after it are timed to every
scan flop, clock gate and macro enable at the 10 ns period, with 5 ns of input delay (from ``clk``,
and from ``reg_clk`` for chain 7).

There are eight clock gates (``abg_icg``, an ICGx2 cell) in the ``clk`` domain, one for each lane
cluster and one each for the dot tree with the probability unit, the gradient unit, the reducer and
the loader. The gates of the lane clusters, the score path (dot tree and probability unit) and the
gradient unit are open for a whole run, from the accepted start to done, and close between runs.
Between runs a cluster's gate also opens for the loader's writes into its macros, and the score
path's gate for bias writes. The reducer's gate is open while a group or a drain beat is inside the
reducer, and the loader's while a beat is in the port or being written. Every gate is also open
while the core domain is in reset or abort, and while ``scan_en`` is high. The sequencer, the
crossings and the ``reg_clk`` domain are not gated.

Floorplan and clocking
----------------------

The die is a 1.4:1 rectangle of 294.2 x 209.5 um, and the core is inset by 2.16 um on every side
(see Derived sizes). Coordinates are from the southwest corner of the core. The regions are bounded
by the placed macros, so their bounds below move with the outline until RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - region
     - place (um)
     - contents
   * - A, operand clusters
     - x 0 to 114.9, y 77.9 to 205.2
     - two stacks of two clusters. A cluster has a west column (K half 0 over Q half 0, mirrored,
       pins east), a 24 um channel with its lanes and subtree, and an east column (K half 1 over Q
       half 1, pins west). Macros in a column abut, and the inner columns of the two stacks abut
       back to back. Only FP32 group sums leave a cluster
   * - C, score path
     - x 114.9 to 232.4, y 77.9 to 205.2
     - dot tree on the west side, probability and gradient units below the north edge, the two bias
       macros stacked with pins east
   * - E, reducer
     - x 232.4 to 289.9, y 77.9 to 161.9
     - banks 0 and 1 mirrored with pins east, banks 2 and 3 flush with the east edge with pins west,
       the reducer between them
   * - L, loader
     - x 0 to 57.4, y 0 to 77.9
     - loader, ``ld_`` pins on the west edge, ``clk`` pin at the corner
   * - S, control
     - x 57.4 to 232.4, y 0 to 77.9
     - sequencer, register port, crossings, the LSE/D register file at the north-east corner next
       to C. ``reg_``, ``rst_n`` and scan pins on the south edge

``dp_`` and ``ds_`` pins are on the north edge above region C, and ``db_`` pins on the east edge
below the banks. Pins on the north and south edges are on M5, and pins on the west and east edges
on M4. Loader write data reaches the clusters on M6 over the macros and on M5 up the channels.
Macros are flush with the core edge where they meet it, because a short row beside a macro gets no
tap cells. Any space beside a macro is either zero or at least 15 um wide.

``clk`` enters at the southwest corner. A two-stage trunk at the minimum width takes it to the root
of an H-tree of SLVT buffers, one for each branch, whose nodes stand at the mean of their parts'
leaves. Each unit clock gate is copied once for every cluster of its registers, so that
the gates stand at the leaves of the tree, and the macro clock pins are driven by leaves of the same
tree. ``reg_clk`` enters on the south edge beside the register port and has a small tree of its own.

Derived sizes
-------------

Outline
~~~~~~~

The starting utilization is 48%, counted as standard-cell area plus macro area over the core area.
The first estimate was about 54,000 cells and 7,000 um2 of standard cells at ``LANES`` = 16. The
first synthesis (run synth_r1) gave 133,682 cells and 15,607 um2. Over half of the cells are in
the 25 FP32 adders, about 3,000 cells each, because ABC maps the two-path adder for delay.
``LANES`` = 8 would remove 8 BF16 multipliers and 4 adders, about 14% of the cells, and halve the
throughput, so 16 lanes are kept.

With 12,955 um2 of macros the core area is (15,607 + 12,955) / 0.48 = 59,504 um2. The floorplan
stage rounds the core height to a multiple of 2.16 um and the width to a multiple of 0.432 um
(Physical design, Outline), which gives a core of 289.9 x 205.2 um at 48.0% and, with the 2.16 um
margin, a die of 294.2 x 209.5 um (1.404:1). The outline is provisional. It follows the cell area
of each synthesis and is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3139f16 with ``LANES`` = 16. Its synthesis (run synth_r2) has 133,653
cells and 15,609 um2 of standard cells, and the outline is fixed at a die of 294.192 x 209.520 um
(1.404:1, 61,639 um2) with a core of 289.872 x 205.200 um at 48.0% starting utilization. From this
commit on, an RTL change needs a reason from a report, a review finding or a failing test, given
in its commit.

The regions fit this outline. A cluster is 16.72 + 24 + 16.72 = 57.44 um wide and a column of two
clusters 2 x (42.0 + 21.6) = 127.2 um high, plus 0.048 um between stacked macros, so region A is
114.9 x 127.3 um in the north-west corner and leaves 77.9 um below it for regions L and S. Region E
is two bank columns and the 24 um reducer channel, 57.4 um wide, and 2 x 42.0 = 84.0 um high.
Region C keeps the 117.5 um between A and E.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` budget at SS is 350 ps of insertion delay and 80 ps of skew. On the plan's 241 x 172 um
outline the trunk from the corner to the centre was estimated at about 120 ps, which left about
230 ps for the tree from the centre to the farthest sink, such as the cluster macros in the
northwest corner. On the frozen 294 x 210 um outline the four-stage trunk took 188 ps, and that
tree reached 467 ps with 57 ps of skew on the final SPEF of the routed design (run route_r3). The
H-tree to copied gates reaches 421 ps with 51 ps of skew at placement (run cts_r17), and about
480 um of wire from the pin to the farthest tap keeps it above the target (Physical design,
Clock tree). The setup uncertainty of
33 ps and the hold uncertainty of 8 ps are applied in addition to the propagated skew.

Port budgets
~~~~~~~~~~~~

Each output comes from a flop (for ``ld_ready``, ``dp_ready`` and ``reg_ack``, a flop and one AND
gate). Each input is registered at the pin, except that ``dp_valid``, ``ds_ready`` and ``db_ready``
also decide the transfer of their own cycle, because a valid/ready handshake must know at the edge
whether a beat moved. They pass through a few gates (the transfer AND, the output register enable
and the queue count) before their flops, and the 445 ps and 500 ps budgets leave the windows below
for that logic. The port budgets count from the mean clock arrival at the port registers, so the
internal path of a port has the margin period - setup uncertainty - budget - (flop setup or
clock-to-Q).

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - ports
     - clock period
     - budget
     - internal window before flop setup or clock-to-Q
   * - ``ld_``
     - 1,000 ps
     - 555 ps
     - 1,000 - 33 - 555 = 412 ps
   * - ``dp_``, ``ds_``
     - 1,000 ps
     - 445 ps
     - 1,000 - 33 - 445 = 522 ps
   * - ``db_``
     - 1,000 ps
     - 500 ps
     - 1,000 - 33 - 500 = 467 ps
   * - ``reg_``
     - 5,000 ps
     - 2,000 ps
     - 5,000 - 33 - 2,000 = 2,967 ps

The same paths are timed with the 5% OCV derate at SS. A ready that depended on the same cycle's
input would need 555 + 555 + 33 ps on the load port, more than the period, which is why the readies
are flops.

SRAM derate
~~~~~~~~~~~

The macros have a typical view only, with 218 ps from clock to output. The kit's SRAM-flavour cells
are about 1.5 times slower at SS than at TT, so the constraints derate the macro arcs late by 50%
(about 327 ps from clock to output). Macro outputs are registered before logic, which leaves
about 1,000 - 33 - 327 = 640 ps for the wire and the register setup. Timing figures on macro paths
rest on this derate and are estimates.

Power grid
~~~~~~~~~~

The grid has M1 follow-pin rails, M7 vertical straps with via stacks down to each rail they cross,
and M6 horizontal straps that tie the M7 straps together. The M4 supply pins of the macros join
the M6 straps through M4-to-M6 via stacks. The grid takes at most 40% of the M6 and M7 tracks, with
the M6 via pads of the stacks counted as taken. Static IR drop is at most 3% per rail, 18.9 mV at
0.63 V. The grid was first sized for about 100 mA a rail (48 mW of macros and 13 to 20 mW of
standard cells at SS); sign-off's analysis, which takes the macros' power from their Liberty at the
workload, draws 233 mA a rail (101.5 mW of macros and 45.5 mW of cells, run signoff_r1). The sources are the package bumps on a 40 um checkerboard at
(20 + 40i, 20 + 40j) um, VDD where i + j is even and VSS where it is odd, and each bump feeds the M7
strap points inside its 15 um landing square. The strap widths and pitches are derived in the
physical design chapter.
