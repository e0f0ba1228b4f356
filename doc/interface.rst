abg_tile interface
==================

abg_tile has four valid/ready streams on the core clock ``clk``, a request/acknowledge register
port on ``reg_clk``, and the scan ports. The load port (west) brings Q, K and the bias, the
matrix-engine ports (north) take dP and return dS, and the drain (east) returns the bias gradient
dB. The function behind the ports is given in the specification (abg_tile specification).

Ports
-----

Each output comes from a flop. ``reg_ack`` passes through one AND gate with its domain's
synchronized reset after its flop, and ``ld_ready`` and ``dp_ready`` through one AND gate with the
synchronized reset and the flop of their abort guard, ``ld_ready`` also with the flop that closes
the load port after a reset of one domain alone (Resets). Each input is registered at the pin,
except ``dp_valid``, ``ds_ready`` and ``db_ready``, which also decide the transfer of their own
cycle through a few gates (abg_tile specification, Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 14 8 7 10 61

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.000 ns (1 GHz). Release 1.4: 1.111 ns (900 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - load beat valid
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - load beat accepted
   * - ``ld_kind``
     - in
     - 2
     - ``clk``
     - beat kind (0 Q, 1 K, 2 bias, 3 illegal)
   * - ``ld_data``
     - in
     - 128
     - ``clk``
     - eight BF16 elements, element e in bits [16e+15:16e]
   * - ``dp_valid``
     - in
     - 1
     - ``clk``
     - dP beat valid
   * - ``dp_ready``
     - out
     - 1
     - ``clk``
     - dP beat accepted
   * - ``dp_data``
     - in
     - 64
     - ``clk``
     - two FP32 dP values, the lower key in bits [31:0]
   * - ``ds_valid``
     - out
     - 1
     - ``clk``
     - dS beat valid
   * - ``ds_ready``
     - in
     - 1
     - ``clk``
     - dS beat taken
   * - ``ds_data``
     - out
     - 64
     - ``clk``
     - four BF16 dS values, key 4j + i in bits [16i+15:16i]
   * - ``db_valid``
     - out
     - 1
     - ``clk``
     - drain beat valid
   * - ``db_ready``
     - in
     - 1
     - ``clk``
     - drain beat taken
   * - ``db_data``
     - out
     - 128
     - ``clk``
     - four FP32 dB values, key 4j + i in bits [32i+31:32i]
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 5 ns (200 MHz), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request valid
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - request done, one cycle
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - 32-bit word index
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid in the ``reg_ack`` cycle
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs, tied low before scan insertion

Handshakes
----------

On the four streams a beat moves at a rising ``clk`` edge at which valid and ready are both high.
A sender asserts valid without waiting for ready, and once valid is asserted it holds valid and
the data unchanged until the beat moves. The block follows the same rule on ``ds_`` and ``db_`` and
requires it on ``ld_`` and ``dp_``. Ready may rise and fall without a beat moving.

On the register port ``reg_req`` is the valid and ``reg_ack`` the ready. The host holds
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` unchanged until the cycle in which
``reg_ack`` is high, which lasts one cycle. In that cycle ``reg_rdata`` carries the read data (0
for a write). The host drops ``reg_req`` in the cycle after ``reg_ack``, and the port ignores
``reg_req`` in that cycle, so the next request starts two cycles after the acknowledge at the
earliest. For an access that does not wait, ``reg_ack`` is high at most 4 ``reg_clk`` cycles after
the first cycle in which ``reg_req`` is high. The only access that waits is a write of ``PASSES``
or ``SCALE`` during a start handshake, which is acknowledged within 16 ``reg_clk`` cycles.

Load port
---------

A load beat carries eight BF16 values. The beat's kind selects its target and its count within the
kind selects the words it writes.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 52

   * - ``ld_kind``
     - beats
     - element e of beat b
     - words written
   * - 2, bias
     - 256 a run
     - bias of position n = 8b + e, that is q = b/8 and k = 8(b mod 8) + e
     - ``ld_data[63:0]`` to address b of bias macro 0 and ``ld_data[127:64]`` to address b of bias
       macro 1
   * - 0, Q
     - 256 a pass
     - Q[q][8t + e] with q = b/8 and t = b mod 8
     - ``ld_data[63:0]`` to word 4q + t/2 of Q macro 2(t mod 2) and ``ld_data[127:64]`` to the same
       word of Q macro 2(t mod 2) + 1, in the Q half of the beat's pass
   * - 1, K
     - 512 a pass
     - K[k][8t + e] with k = b/8 and t = b mod 8
     - as for Q, in the K half of the beat's pass
   * - 3
     -
     -
     - none. The beat is accepted and dropped, and ERROR.load_error is set

The port is in order and the legal order is the sender's obligation:

#. All 256 bias beats of a run come before any Q or K beat of that run.
#. All Q and K beats of pass p come before any beat of pass p + 1 of the same run. The Q and K
   beats of one pass may interleave in any order.
#. The bias of a run comes after the last Q or K beat of the previous run.
#. The sender sends ``PASSES`` passes of Q and K for a run (256 Q and 512 K beats each).

Valid may have gaps anywhere. The loader counts beats by kind, so the 257th bias beat of a run is
the first bias beat of the next run, and a Q or K beat beyond the 256th (512th) of a pass belongs
to the next pass.

A beat is written as soon as its target is free, and ``ld_ready`` stays high while targets are
free, so the port takes one beat a cycle. A beat whose target is not free waits inside the port and
holds off the beats behind it. Because ``ld_ready`` is a flop, one more beat can be taken after
the waiting beat, so up to two beats wait inside the port. The targets are free as follows:

* Q and K beats of pass p + 1 are written while pass p runs, into the other half.
* Q and K beats of pass p + 2 wait until pass p has issued its last read of that half.
* The bias of the next run waits until the last pass of the current run has read its last bias word.

With the legal order and a sender that keeps offering beats, the port does not deadlock.

Pass p of a run starts when the run has been started and the Q, K and LSE/D halves p mod 2 are
full, and for pass 0 when the run's bias is loaded. The start write, the LSE/D writes and the load
beats may come in any order relative to each other, except in the first run after a reset of one
domain alone, whose load beats are taken only once the start has been accepted (Resets).

dP and dS
---------

Positions of a pass are processed with q = 0 to 31 major and k = 0 to 63 minor. A group is the four
positions (q, 4j) to (q, 4j + 3), j = 0 to 15, and a pass has 512 groups in order of q, then j.

dP comes as two beats a group, in group order across the passes of a run. Beat 0 carries
{dP(q, 4j+1), dP(q, 4j)} and beat 1 carries {dP(q, 4j+3), dP(q, 4j+2)}, the lower key in bits
[31:0]. A pass takes 1,024 dP beats.

The first beat of a group is accepted only when all of the following hold:

* the group's four P values have been computed,
* at least 4 cycles have passed since the first beat of the previous group was accepted, and at
  least 3 since its second beat,
* a dS output slot is free,
* in the last pass of a run, a drain slot is free.

After the first beat ``dp_ready`` stays high until the second beat of the group is taken. The dS
output holds 4 groups, including the ``ds_`` output register.

dS leaves as one beat a group, in group order, 512 beats a pass. ``ds_data[16i+15:16i]`` is the BF16
dS of position (q, 4j + i).

With the two dP beats of a group offered back to back and ``ds_ready`` high, ``ds_valid`` for the
group rises 8 cycles after the edge that accepted the first dP beat, that is 7 cycles after the
edge that accepted the second. With a gap of g cycles between the two beats it rises 8 + g cycles
after the first beat, still 7 after the second. The requirement is at most 10 cycles from the edge
that accepts the second beat to the rise of ``ds_valid``, with ``ds_ready`` high since the first
beat. When ``ds_ready`` is low the dS beats wait in the block, and dP acceptance stops when the dS
output slots are used up.

Drain
-----

In the last pass of a run each group's four final FP32 sums leave as one beat on ``db_``, in group
order, 512 beats a run. ``db_data[32i+31:32i]`` is dB(q, 4j + i). In a run of one pass the drain
carries the FP32 dS of that pass. The relative order of dS beats and drain beats is free, and each
stream keeps its group order.

Register port
-------------

``reg_addr`` is a word index. Reads of an address not listed return 0, and writes to it are
acknowledged and ignored. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 6 16 8 12 38

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - description
   * - 0x00
     - CONTROL
     - 0
     - ``start``
     - W
     - 0
     - writing 1 requests a start. Reads 0
   * -
     -
     - 2:1
     - ``lsed_full``
     - W
     - 0
     - writing 1 to bit 1 + h marks LSE/D half h loaded. Reads 0
   * - 0x01
     - PASSES
     - 15:0
     - ``passes``
     - R/W
     - 0x0001
     - number of passes of the next run, 1 to 65,535
   * - 0x02
     - SCALE
     - 31:0
     - ``scale``
     - R/W
     - 0x3E000000
     - FP32 score scale of the next run (0.125 at reset)
   * - 0x03
     - STATUS
     - 0
     - ``busy``
     - R
     - 0
     - a start handshake is in progress or a run is active
   * -
     -
     - 1
     - ``done``
     - R
     - 0
     - the last run has ended. Cleared when the next start is accepted
   * -
     -
     - 3:2
     - ``lsed_writable``
     - R
     - 0
     - bit 2 + h is 1 when a write to LSE/D half h will be performed
   * -
     -
     - 4
     - ``core_ready``
     - R
     - 0
     - the core is out of reset and abort, and a start may be written
   * - 0x04
     - ERROR
     - 0
     - ``start_ignored``
     - R/W1C
     - 0
     - a start was ignored
   * -
     -
     - 1
     - ``lsed_overwrite``
     - R/W1C
     - 0
     - an LSE/D write or an ``lsed_full`` bit was ignored
   * -
     -
     - 2
     - ``load_error``
     - R/W1C
     - 0
     - a load beat of kind 3 was accepted
   * -
     -
     - 3
     - ``aborted``
     - R/W1C
     - 0
     - a run was aborted by a reset of either domain, or a start accepted by the port was
       lost to ``rst_n`` before the core took it
   * - 0x80 to 0xFF
     - LSED
     - 31:0
     - LSE or D
     - W
     -
     - LSE/D window. Address 0x80 + 2(32h + q) + s takes LSE (s = 0) or D (s = 1) of row q in half
       h, as FP32. Reads 0

STATUS shows ``done`` 1 and ``busy`` 0 within 4 ``reg_clk`` cycles after a run ends, ``core_ready``
within 12 ``reg_clk`` cycles after the later reset release, and ``lsed_writable[h]`` within 8
``reg_clk`` cycles after the last read of half h, which comes before the first dP beat of the pass's
last group is accepted. ERROR.load_error is set within 4 ``reg_clk`` cycles after its kind-3 beat is
accepted.

``PASSES`` and ``SCALE`` hold the configuration of the next run. The core copies both when it
accepts a start, so a write during a run changes only later runs.

Writing LSE (s = 0) stores the value in a staging register. Writing D (s = 1) writes
{D, staged LSE} into entry 32h + q of the LSE/D register file. A row is loaded by writing its LSE
and then its D, and the rows of a half may be written in any order.

``lsed_writable[h]`` is 1 when half h is not full, its consumed level is low and ``core_ready`` is
1. A write to the window of half h, or a 1 in ``lsed_full`` bit h, while ``lsed_writable[h]`` is 0
is acknowledged at once, changes nothing and sets ``lsed_overwrite``. When ``done`` reads 1, each
LSE/D half that the run consumed is writable.

An ERROR bit is cleared by writing 1 to it. When an event sets a bit in the cycle of a write that
clears it, the bit stays set.

Runs
----

A run is started as follows:

#. The host writes ``PASSES`` and ``SCALE`` if they change.
#. The host loads LSE/D half 0 (and half 1 if the run has more than one pass) and writes
   ``lsed_full`` for each loaded half.
#. The host writes ``start``. The write is acknowledged, and ``busy`` reads 1 and ``done`` reads 0
   from the acknowledge on.
#. The sender sends the run's bias and then the Q and K of each pass, and the engine sends dP.
#. For each pass p >= 2 the host waits for ``lsed_writable[p mod 2]``, loads that half with the
   values of pass p and writes its ``lsed_full`` bit.
#. The run ends when the 512th drain beat of the last pass has left and ``ds_valid`` is low, so a
   run whose last dS beat is held by ``ds_ready`` ends only when that beat is taken. ``done`` then
   reads 1 and ``busy`` reads 0.

Pass p uses LSE/D half p mod 2, starting with half 0 in each run. A half is handed over by two
levels. The register side raises full[h] on ``lsed_full``, the core raises consumed[h] when it
issues the last read of the half, the register side then drops full[h], and the core drops
consumed[h] when it sees full[h] low. The half is writable again when both levels are low. The
LSE/D values of a half are kept when it is consumed, so a half is reused for another pass by
writing only ``lsed_full``.

A start is accepted when ``busy`` is 0, ``core_ready`` is 1 and ``PASSES`` is not 0. Any other start
is acknowledged, ignored and sets ``start_ignored``. An accepted start runs a four-phase handshake
with the core, which copies ``PASSES`` and ``SCALE`` and raises busy. ``busy`` and ``done`` come
through separate synchronizers, so a read at the end of a run can show both bits set or both clear
for one cycle. The host tests ``done``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - case
     - outcome
   * - start while ``busy`` is 1 (a run, or another start handshake)
     - acknowledged, ignored, sets ``start_ignored``
   * - start with ``PASSES`` = 0, or while ``core_ready`` is 0
     - acknowledged, ignored, sets ``start_ignored``
   * - write of ``PASSES`` or ``SCALE`` during a run
     - acknowledged at once, used by the next accepted start
   * - write of ``PASSES`` or ``SCALE`` during a start handshake
     - waits until the handshake ends, then performed. The run being started uses the old value
   * - read of any register during a start handshake
     - answered at once
   * - CONTROL write with ``start`` and ``lsed_full`` bits together
     - each bit has the outcome it would have alone
   * - LSE/D window write or ``lsed_full`` bit h while ``lsed_writable[h]`` is 0 (half full, its
       consumed level high, or the core not ready)
     - acknowledged, nothing changes, sets ``lsed_overwrite``
   * - writes to half 0 and half 1 in any interleaving, while the core reads the other half
     - independent. The order between the halves is free
   * - LSE of row a, LSE of row b, then D of row a
     - entry a gets {D(a), LSE(b)}. The staging register holds the last LSE written, whatever its
       row
   * - an event and a write-1-to-clear meet on one ERROR bit
     - the bit stays set
   * - load beat whose target is not free
     - waits inside the port and holds off the beats behind it. The other ports are not affected
   * - Q or K beat of pass p + 1 while pass p runs
     - written at full rate into the other half
   * - next run's bias while the last pass of the current run runs
     - waits until the current run has read its last bias word
   * - dP beat offered before the group's P values are ready, or within 4 cycles of the previous
       group's first beat
     - waits (``dp_ready`` low)
   * - ``ds_ready`` low
     - dS beats wait in the block. dP acceptance stops when the dS output slots are used up.
       Accepted groups still reach the reducer and the drain
   * - ``db_ready`` low in the last pass
     - drain beats wait in the block. dP acceptance stops when the drain slots are used up. dS of
       accepted groups still leaves
   * - ``ds_ready`` and ``db_ready`` both low
     - both limits apply. No beat is lost, and each stream keeps its order

Resets
------

A reset of either domain aborts the run. The core empties its pipelines, and each beat that has
not left the block is lost, as is each load beat accepted before the reset reached the logic. The
Q, K and bias buffers and the LSE/D halves are marked empty, while their contents are kept. After
``core_ready`` reads 1 the host starts a new run, the sender starts again with the bias of the new
run, and the engine starts again with the first dP group. The sender and the engine learn of the
abort from the host, which must tell them before it writes start. They then withdraw a beat that
they still offer.

A load or dP beat that is offered when a reset reaches the logic is never taken. An abort guard
on each port keeps ``ld_ready`` low from the first ``clk`` edge in abort until ``ld_valid`` has
been low at a later ``clk`` edge, and ``dp_ready`` likewise with ``dp_valid``.

After a reset of one domain alone, no load or dP beat that the sender or the engine offers before
it learns of the abort is taken. ``ld_ready`` stays low from the first ``clk`` edge in abort until
the core has accepted the host's next start, and ``dp_ready`` stays low until the new run's first
group can be accepted, which also follows the start.

A reset of both domains, with the two resets asserted together for a while as at power-up, resets
the whole tile. ``ld_ready`` then rises at the end of the abort without a start, so load beats may
again come before the start. A load beat that the sender first offers after the abort guard has
cleared is taken as a beat of the next run, and the dP port takes the engine's beats once the next
run has started. The sender and the engine must therefore be reset with the tile, or be held off
until the host has told them, when both domains are reset. When the second reset falls after the
first has been released but before the core has left abort, ``ld_ready`` may follow either rule.

A short reset is not lost. Each domain reports its reset to the other as a level held until
acknowledged, and the core stays in abort, ignoring start and the full levels, until the register
domain has acknowledged its report. A start request pending when ``rst_n`` falls is cleared by the
register side and is not accepted.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - core domain
     - reset, then abort until the reset report has been acknowledged
     - abort from the report's arrival until the report has been acknowledged and dropped
   * - register domain
     - clears the start request, both full levels and the busy and done views, and holds start
       and LSE/D writes until ``core_ready``. Sets ``aborted`` if ``busy`` was 1. ``PASSES`` and
       ``SCALE`` keep their values
     - reset. ``PASSES``, ``SCALE``, ERROR and the full levels return to their reset values. Start
       and LSE/D writes are held until ``core_ready``. ``aborted`` is set by the time
       ``core_ready`` reads 1 if the core had accepted a run that was still active
   * - ``ld_ready``
     - low as soon as ``rst_n`` falls, because the reset synchronizer asserts its output without
       waiting for an edge, and until the core has accepted the next start and ``ld_valid`` has
       been low at a later edge
     - low from the first ``clk`` edge in abort until the core has accepted the next start and
       ``ld_valid`` has been low at a later edge
   * - load beats accepted earlier
     - lost, including beats inside the port and half-loaded halves
     - lost, as for ``rst_n``
   * - ``dp_ready``, accepted dP beats
     - as ``ld_ready``. dP beats whose dS has not left are lost
     - as ``ld_ready``. dP beats whose dS has not left are lost
   * - ``ds_valid``, ``db_valid``
     - low after the first ``clk`` edge with ``rst_n`` low. A beat taken at that edge is
       delivered, and any other beat not yet taken is lost
     - low after the first ``clk`` edge in abort. A beat taken at that edge is delivered, and any
       other beat not yet taken is lost
   * - ``reg_ack``
     - not affected. A write of ``PASSES`` or ``SCALE`` waiting on the start handshake is performed
       and acknowledged when the register side sees the report
     - low as soon as ``reg_rst_n`` falls. A request not acknowledged before the reset is handled
       after the release if the host still holds it
   * - ``reg_rdata``
     - not affected
     - not reset
   * - LSE/D register file
     - contents kept, both halves not full
     - contents kept, both halves not full
   * - ``scan_out``
     - 0 before scan insertion
     - 0 before scan insertion

An access in the first cycle after a reset ends has the following outcome. After a reset of one
domain alone, a load beat waits until the core has accepted the next start, and a dP beat until
the new run's first group can be accepted. After resets of both domains, a load beat waits until
the core leaves abort. After ``reg_rst_n``, a register access is handled as a new request. A
request held through ``reg_rst_n``, or raised in the first cycle after it, is acknowledged within 4
``reg_clk`` cycles of the release.
A read returns the reset values, with STATUS 0 until the core is ready, a write of ``PASSES`` or
``SCALE`` is performed, and a start, LSE/D write or ``lsed_full`` write is ignored with its error
bit while ``core_ready`` is 0.

A kind-3 beat accepted less than 4 ``reg_clk`` cycles before a reset, or during one, may leave
``load_error`` clear. After resets of both domains that overlap, ERROR.aborted may read 0 or 1.

Reset values of the outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - output
     - value during reset and until the first transfer
   * - ``ld_ready``, ``dp_ready``
     - 0, until the core has left abort and the port's valid has been low at a ``clk`` edge, and
       for ``ld_ready`` after a reset of one domain alone until the core has accepted the next
       start. Then ``ld_ready`` rises when a target is free and ``dp_ready`` when a group can be
       accepted
   * - ``ds_valid``, ``db_valid``
     - 0
   * - ``ds_data``, ``db_data``
     - not reset. Defined only while the matching valid is high
   * - ``reg_ack``
     - 0
   * - ``reg_rdata``
     - not reset. Defined only in the ``reg_ack`` cycle of a read
   * - ``scan_out``
     - 0
