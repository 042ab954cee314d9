.. ==========================================================================
.. interface.rst  What is seen at the ports and registers
.. ==========================================================================

=========================
Winterset-BSD interfaces
=========================

This document describes release 2.2, whose ``ID`` reads 0x57530002 as in
releases 1.2 to 2.1, because the register map is release 1.2's. Release
2.2 keeps release 2.0's two grades, ``core_clk`` at 8.0 ns (125 MHz) and at
7.5 ns (133 MHz), with the same ports, modes and port budgets in ns. Release
1.2 added the counter clear (``CTRL.clear`` and ``CTRL.clear_pending``,
section 5.4) and changed no port, clock, mode, timing budget or other
register. ``ID`` 0x57530001 (releases 1.0 and 1.1) has no counter clear: its
``CTRL`` bits 1 and 2 read 0 and a write to bit 1 is ignored, and its
counters are cleared only by the core reset.

1. Ports
========

The block has two clock domains. The sample stream and the result stream
run on ``core_clk``, and the register port runs on ``host_clk``, which is
asynchronous to it (block specification, section 3.1). Every functional
output is driven from a register. Inputs are sampled and outputs change at
the rising edge of their clock. Cycle ``k`` of a clock begins at its rising
edge ``k``. A transfer that edge ``k`` samples takes place in cycle
``k - 1``, and a registered output that changes at edge ``k`` has its new
value in cycle ``k``. The ports are listed below, with the value
of each output while its domain is in reset.

==============  ===  =====  ==============  ======  ========  ===============================
Port            Dir  Width  Clock           Edge    In reset  Function
==============  ===  =====  ==============  ======  ========  ===============================
core_clk        in   1                                        core clock
core_rst_n      in   1                      async             core reset, active low
smp_valid       in   1      core_clk        rising            sample valid
smp_ready       out  1      core_clk        rising  0         sample ready
smp_data        in   16     core_clk        rising            sample
smp_tag         in   12     core_clk        rising            stream tag of the sample
res_valid       out  1      core_clk        rising  0         result word valid
res_ready       in   1      core_clk        rising            result word ready
res_data        out  32     core_clk        rising  0         result word
host_clk        in   1                                        host clock
host_rst_n      in   1                      async             host reset, active low
reg_req         in   1      host_clk        rising            register request
reg_ack         out  1      host_clk        rising  0         register acknowledge
reg_write       in   1      host_clk        rising            1 for a write, 0 for a read
reg_addr        in   8      host_clk        rising            register word address
reg_wdata       in   32     host_clk        rising            write data
reg_rdata       out  32     host_clk        rising  0         read data
reg_irq         out  1      host_clk        rising  0         interrupt, active high level
test_mode       in   1      static                            scan test mode
scan_en         in   1      both            rising            scan shift enable
scan_in         in   16     both            rising            scan chain inputs
scan_out        out  16     both            rising            scan chain outputs
==============  ===  =====  ==============  ======  ========  ===============================

The modes and the scan chains are described in the block specification,
section 3.3. In the netlist, where the chains are stitched, each bit of
``scan_out`` follows the last flip-flop of its chain and carries no meaning
in functional use.

2. Sample stream
================

A sample moves at each rising edge of ``core_clk`` at which ``smp_valid``
and ``smp_ready`` are both high. ``smp_data[15:8]`` is the in-phase part
and ``smp_data[7:0]`` the quadrature part, both 8-bit two's complement, and
``smp_tag`` names the channel of the sample. The sender must not wait for
``smp_ready`` before it raises ``smp_valid``, and must hold ``smp_data`` and
``smp_tag`` while ``smp_valid`` is high and ``smp_ready`` low. The block
raises ``smp_ready`` without waiting for ``smp_valid``.

Samples are gathered into segments of one tag (block specification, sections
4.1 and 4.2). ``smp_valid`` may pause for any number of cycles. A burst whose
samples have not arrived yet waits for them, and its record is the same as
without the pause.

``smp_ready`` is high unless one of the conditions below holds.

==================================================  ====================================================
Condition                                           ``smp_ready``
==================================================  ====================================================
Core in reset                                       low
``CTRL.enable`` clear in the core copy              low from the second cycle after the core loads
(``STATUS[1]`` reads 0)                             the set, and high again from the second cycle
                                                    after a load that sets ``enable``, unless another
                                                    condition holds
All four segment slots busy and the current         low until a slot is released
segment holds 4,096 samples
A sample with a new tag taken while no slot is      low from the next cycle while the sample waits in the
free                                                skid register, until a slot is released and the
                                                    sample starts its segment
==================================================  ====================================================

3. Result stream
================

3.1 Transfer
------------

A result word moves at each rising edge of ``core_clk`` at which
``res_valid`` and ``res_ready`` are both high. ``res_valid`` never waits for
``res_ready``, and ``res_data`` is held while ``res_valid`` is high and
``res_ready`` is low. ``res_ready`` may be held low for any time, and no
record is lost.

A record is 22 words. It is sent only when complete, that is when its burst
has closed with status 1 (block specification, section 4.6), and records of
bursts discarded with status 2 or 3 are never sent. Records are never
interleaved, and they are sent in the order in which their contexts were
opened, which is segment order and, within a segment, the order in which
the correlator queued the candidates. ``res_valid`` can be low between any
two words of one record, and the stream has no framing signal, so the
receiver counts words. The first word after the core reset and every 22nd
word after it is a header.

3.2 Record format
-----------------

The words of a record are listed below in the order in which they are sent.

=======  ==========================================================
Word     Content
=======  ==========================================================
0        header
1 to 7   hard decisions: decision ``j`` is bit ``j mod 32`` of word
         ``1 + j / 32``
8 to 21  reliabilities: reliability ``j`` is bits
         ``[2 (j mod 16) + 1 : 2 (j mod 16)]`` of word ``8 + j / 16``
=======  ==========================================================

Decisions and reliabilities are numbered ``j = 0`` to 223 from training
symbol 0 of the burst. The hard decision is the NRZI-decoded bit, and the
reliability a 2-bit unsigned value, as the block specification, section
4.6, defines them. The header fields are shown below.

=======  ======  ==============================================================
Bits     Name    Content
=======  ======  ==============================================================
11:0     pos     candidate position ``s``, the sample index in the segment of
                 the first sample of training symbol 0 (64 to 3,135)
23:12    tag     ``smp_tag`` of the segment
31:24    dopp    final Doppler, ``omega[15:8]`` of the context, in 2^-8 turn
                 per symbol modulo one turn
=======  ======  ==============================================================

4. Register port
================

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds all four until it samples ``reg_ack`` high. The
block raises ``reg_ack`` for exactly one ``host_clk`` cycle for each access.
The access completes at the rising edge at which ``reg_req`` and
``reg_ack`` are both high, and for a read ``reg_rdata`` is valid in that
cycle. In the acknowledge of a write ``reg_rdata`` carries no meaning.

In the cycle after the acknowledge the host either presents its next access
with ``reg_req`` still high, or lowers ``reg_req``. A request that is still
high in that cycle is a new access. For a register that the host domain
holds, and for an address that is not listed, ``reg_ack`` is high in the
cycle after the one in which the request is presented, so accesses can
follow each other every second cycle. A write takes effect at the edge at
which the block raises ``reg_ack``. A status or counter register is read
through a snapshot taken in the core domain, and ``reg_ack`` rises at most
five ``host_clk`` cycles and six ``core_clk`` cycles after the start of
the cycle in which the request is presented. Here and below, each crossing
takes three cycles of the receiving clock at most: two synchronizer stages,
and one more edge where the signal changes close to an edge.

``reg_irq`` is high while any bit of ``IRQ_STAT`` is set whose bit in
``IRQ_EN`` is set. It follows them one ``host_clk`` cycle later.

5. Registers
============

5.1 Register map
----------------

``reg_addr`` is a word address. The registers are listed below. Reads of
addresses that are not listed return zero, and writes to them are
acknowledged and ignored.

====  ===========  ======  ==========  ===================================================
Addr  Name         Access  Reset       Side effects
====  ===========  ======  ==========  ===================================================
0x00  ID           RO      0x57530002  none
0x01  CTRL         RW      0x00000000  a write starts a configuration transfer, and bit 1 asks for a counter clear
0x02  CORR_CFG     RW      0x01000C18  a write starts a configuration transfer
0x03  LANE_CFG     RW      0x00762483  a write starts a configuration transfer
0x04  LOCK_CFG     RW      0x002800A0  a write starts a configuration transfer
0x05  IRQ_EN       RW      0x00000000  none
0x06  IRQ_STAT     W1C     0x00000000  writing 1 clears a bit
0x08  SEGMENTS     RO      0x00000000  a read takes a snapshot in the core domain
0x09  EARLY_ENDS   RO      0x00000000  a read takes a snapshot in the core domain
0x0A  CAND_QUEUED  RO      0x00000000  a read takes a snapshot in the core domain
0x0B  CAND_DROP    RO      0x00000000  a read takes a snapshot in the core domain
0x0C  REC_SENT     RO      0x00000000  a read takes a snapshot in the core domain
0x0D  REC_FLAG     RO      0x00000000  a read takes a snapshot in the core domain
0x0E  REC_LOCK     RO      0x00000000  a read takes a snapshot in the core domain
0x0F  BUBBLES      RO      0x00000000  a read takes a snapshot in the core domain
0x10  BYPASS_L0P0  RO      0x00000000  a read takes a snapshot in the core domain
0x11  BYPASS_L0P1  RO      0x00000000  a read takes a snapshot in the core domain
0x12  BYPASS_L0P2  RO      0x00000000  a read takes a snapshot in the core domain
0x13  BYPASS_L1P0  RO      0x00000000  a read takes a snapshot in the core domain
0x14  BYPASS_L1P1  RO      0x00000000  a read takes a snapshot in the core domain
0x15  BYPASS_L1P2  RO      0x00000000  a read takes a snapshot in the core domain
0x16  STATUS       RO      0x00000000  a read takes a snapshot in the core domain
====  ===========  ======  ==========  ===================================================

Registers 0x00 to 0x06 are held in the host domain and cleared by the host
reset. Registers 0x08 to 0x16 are held in the core domain and cleared by the
core reset. Writes to RO registers are acknowledged and ignored.

5.2 Configuration and interrupt fields
--------------------------------------

The fields of the host-domain registers are listed below. Bits that are not
listed read zero and ignore writes.

===========  =====  =============  ======  ==========  ==============================================
Register     Bits   Field          Access  Reset       Meaning
===========  =====  =============  ======  ==========  ==============================================
ID           31:0   id             RO      0x57530002  block identifier, releases 1.2 to 2.2
CTRL         0      enable         RW      0           the core accepts samples
CTRL         1      clear          WO      0           1 asks for a clear of every counter; reads 0
CTRL         2      clear_pending  RO      0           a clear request is held and not yet acknowledged
CORR_CFG     7:0    thresh         RW      0x18        peak threshold over the floor, 1/8 steps
CORR_CFG     13:8   flag_share     RW      0x0C        start-flag share of the peak, 1/64 steps
CORR_CFG     31:16  floor_init     RW      0x0100      noise floor at each segment start
LANE_CFG     3:0    kp             RW      0x3         phase loop, proportional shift
LANE_CFG     7:4    ki             RW      0x8         phase loop, integral shift
LANE_CFG     11:8   kt             RW      0x4         timing loop shift
LANE_CFG     15:12  kp_acq         RW      0x2         proportional shift for the first 24 issues
LANE_CFG     19:16  ki_acq         RW      0x6         integral shift for the first 24 issues
LANE_CFG     23:20  rel_shift      RW      0x7         reliability shift
LANE_CFG     27:24  flag_max_err   RW      0x0         start-flag bit errors allowed
LOCK_CFG     10:0   lock_min       RW      0x0A0       lock metric below which a burst is dropped
LOCK_CFG     23:16  lock_start     RW      0x28        first issue of the lock test
IRQ_EN       2:0    enable         RW      0x0         interrupt enables, bits as in IRQ_STAT
IRQ_STAT     0      overflow       W1C     0           a candidate was dropped by overflow
IRQ_STAT     1      early_end      W1C     0           a segment ended early on a tag change
IRQ_STAT     2      discard        W1C     0           a record was discarded (status 2 or 3)
===========  =====  =============  ======  ==========  ==============================================

The use of each configuration field is defined in the block specification,
sections 4.3 and 4.6. ``CTRL``, ``CORR_CFG``, ``LANE_CFG`` and ``LOCK_CFG``
form one set, which the host domain holds. A write to any of them, whatever
its value, starts a transfer of the whole set to the core, which loads every
field in one ``core_clk`` cycle. The new values apply from that cycle, to
segments and bursts in progress as well. The load cycle begins at most one
``host_clk`` cycle and three ``core_clk`` cycles after the acknowledge of
the write, while the core end of the crossing is out of reset.

An event sets its ``IRQ_STAT`` bit whatever ``IRQ_EN`` holds. The events
reach the host domain through a handshake. The bit is set at most three
``core_clk`` cycles and four ``host_clk`` cycles after the cycle in which
the event is counted, or eight ``core_clk`` cycles and eight ``host_clk``
cycles when it waits for a handshake in flight. Events that occur while a handshake is in flight are collected
and set with the next one, so none is lost while both domains are out of
reset.

5.3 Counters and status
-----------------------

The core-domain registers are listed below. Every counter is 32 bits wide,
wraps, and is cleared by the core reset and by a counter clear (section
5.4). Each event is counted in one ``core_clk`` cycle, the cycle of its
increment. A record counts in ``REC_SENT`` in the cycle after the transfer
of its last word. ``SEGMENTS`` counts a segment in the cycle after its first
sample is taken or leaves the skid register, and ``EARLY_ENDS`` in the cycle
after the transfer of the sample with the new tag.

===========  ==============================================================
Register     Content
===========  ==============================================================
SEGMENTS     segments started
EARLY_ENDS   segments ended early by a tag change
CAND_QUEUED  candidates queued
CAND_DROP    candidates dropped because 64 were queued in the segment
REC_SENT     records sent, counted at the transfer of their last word
REC_FLAG     records discarded on the start flag (status 2)
REC_LOCK     records discarded on loss of lock (status 3)
BUBBLES      issues lost to a late prefetch, up to ``LANES`` a cycle
BYPASS_LlPp  reads by lane ``l`` that took a staged write of port ``p``
             in the cycle after it (block specification, section 4.7)
STATUS       [1] ``enable`` as held by the core, [5:2] busy segment slots
             with bit ``2 + z`` for slot ``z``, other bits zero
===========  ==============================================================

Register file ports 0 to ``LANES - 1`` belong to the lanes and port
``LANES`` to the scheduler. Bypass counters exist for lanes 0 and 1 and
ports 0 to 2 where those are built. With ``LANES = 1`` the lane 1 counters
and ``BYPASS_L0P2`` read zero, and with ``LANES = 3`` reads by lane 2 and
writes of port 3 are not counted.

5.4 Counter clear
-----------------

A write to ``CTRL`` with bit 1 set asks for a clear of the counters. Like
every write to the set, it starts a configuration transfer (section 5.2),
and the request rides on that transfer as one more held bit of the set. The
host domain holds the request from the write until the host has received
the acknowledge of a transfer that carried it, and ``CTRL.clear_pending``
reads 1 for that time and 0 after. It falls at most one ``core_clk`` cycle
and four ``host_clk`` cycles after the load cycle. ``CTRL.clear`` always reads 0, so a
read-modify-write of ``CTRL`` does not ask for a second clear. A write to
``CTRL`` with bit 1 clear neither asks for a clear nor withdraws one that
is held, and writes that ask while one is held merge with it into one
clear.

The core loads the set in one ``core_clk`` cycle, the load cycle ``L``
(section 5.2). It registers a request that the set carries in that cycle,
and in the next one, the clear cycle ``L + 1``, it loads every counter of
section 5.3 (``SEGMENTS`` to ``BUBBLES`` and the six ``BYPASS_LlPp``) with
that cycle's increment instead of its sum. An event whose increment falls
in cycle ``L`` or before is counted before the clear, and one in cycle
``L + 1`` or after is counted after it, so no event is lost or counted
twice. A write that also clears ``CTRL.enable`` shows the load cycle at the
ports: ``smp_ready`` is low from cycle ``L + 2`` (section 2). ``STATUS``,
``IRQ_STAT``, interrupt events not yet in ``IRQ_STAT``, the configuration
and the records in flight are not changed by a clear. A transfer that
carries no request, the one after each reset included, leaves the counters
alone.

Work that is still open at the clear, records in the ring and contexts that
are still running, is counted after it. The firmware reads the counts of
one capture with the sequence below.

1. Hold the samples that follow the capture (the upstream keeps
   ``smp_valid`` low, or ``CTRL.enable`` is cleared).
2. Read ``CAND_QUEUED``, ``REC_SENT``, ``REC_FLAG`` and ``REC_LOCK`` until
   ``CAND_QUEUED`` equals ``REC_SENT + REC_FLAG + REC_LOCK``: every queued
   candidate has then closed and its record has been sent or discarded.
3. Read the counters.
4. Write ``CTRL`` with bit 1 set and the wanted ``enable``, and read
   ``CTRL`` until ``clear_pending`` is 0.
5. Release the samples of the next capture.

The request is cleared by the host reset alone. During a core reset the
host end of the transfer is held in reset, so a write to ``CTRL`` is
acknowledged at once (section 7), and a request that is held at a core
reset or written during one rides on the transfer of the whole set that
follows the release, several such writes merging into one clear. A host
reset drops a request whose set the core had not loaded. The core's
register of the request is cleared by the core reset alone, and every
counter follows that one register, so a host reset in any cycle of a
transfer clears every counter or none.

6. Resets
=========

6.1 Assertion and release
-------------------------

``core_rst_n`` and ``host_rst_n`` are asynchronous and active low. Each
reset is asserted at once, asynchronously, in its own clock domain, and
released there through a two-stage synchronizer. In the other domain it
reaches the ends of the crossings through three stages whose first alone
the pin clears, so it is asserted and released there at an edge of that
domain's clock, and no register that the reset leaves running sees its
assertion except through a register of its own clock. The timing of each
reset is given below.

==============  ===========  ==================================  ==================================
Reset           Min. length  Assertion                           Release
==============  ===========  ==================================  ==================================
``core_rst_n``  80 ns        core logic at once, the host end    core logic on the second
                             of the crossings on the second      ``core_clk`` edge after the pin
                             ``host_clk`` edge after the pin     rises, the host end of the
                             falls                               crossings on the third
                                                                 ``host_clk`` edge
``host_rst_n``  80 ns        host logic at once, the core end    host logic on the second
                             of the crossings on the second      ``host_clk`` edge after the pin
                             ``core_clk`` edge after the pin     rises, the core end of the
                             falls                               crossings on the third
                                                                 ``core_clk`` edge
==============  ===========  ==================================  ==================================

Each edge count can be one more where the pin changes close to an edge.

A value that crosses to a register that a reset leaves running is first
taken into a stage, and passed on two ``core_clk`` edges later only if the
edge between them has not seen the reset. These values are the
configuration set, which the host reset clears, and a snapshot or a set of
interrupt causes, which the core reset clears. The first ``core_clk`` edge
after the pin falls sees the reset. A load of the set, a snapshot or a set
of causes is therefore passed on at that edge at the latest, and always
holds values from before the pin fell.

The minimum length is four ``host_clk`` periods. The clocks need not run
while a reset is low, but both must run for a release to complete. A
clock that starts only after the release still clears its end of the
crossings on its second edge, before that end is released. While
``test_mode`` is high, neither reset pin has any effect and both domains run
as if no reset were asserted. The resets may be asserted together, as at
power-up, and may be released in either order.

6.2 Each reset alone
--------------------

The effect of each reset asserted alone is listed below.

======================================  =====================================  =====================================
Item                                    ``core_rst_n`` alone                   ``host_rst_n`` alone
======================================  =====================================  =====================================
Core registers, counters and STATUS     cleared                                kept, and the core keeps running
Core copy of the configuration          reset values, ``enable`` clear         kept until the default set arrives
SRAM contents                           kept, never read before written again  kept
``smp_ready``, ``res_valid``,           0                                      unaffected
``res_data``
Samples of open segments, records       lost, and a record cut short on the    unaffected, records keep draining
in the ring                             stream is not completed
Host registers 0x00 to 0x06             kept                                   reset values
Held clear request                      kept, and it rides on the transfer     cleared; a request whose set the
(``CTRL.clear_pending``)                that follows the release               core had not loaded is dropped
Core register of the clear request      cleared                                kept, so a clear that the core has
                                                                               registered still takes place
``reg_ack``, ``reg_rdata``,             unaffected                             0
``reg_irq``
Configuration handshake                 cleared at both ends                   cleared at both ends
Snapshot and interrupt handshakes       kept, so a sent set of events          cleared at both ends
                                        completes; a read is answered as
                                        section 7 states
Interrupt events not yet in             lost, unless the core sent them by     lost
``IRQ_STAT``                            the first ``core_clk`` edge after
                                        the pin fell
After the release                       the host domain sends the whole        the host domain sends the default
                                        set, and the core starts when it       set, which clears ``enable`` in the
                                        has arrived                            core, so ``smp_ready`` falls
======================================  =====================================  =====================================

A receiver of the result stream drops a record that a core reset cut short
and counts the next word as a header.

7. Requests that meet
=====================

The outcomes where requests can meet on one register or resource are
listed below. Where the table says that the order is free, every order
gives the same results.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - A write to a configuration register while a transfer of the set to
       the core is running
     - The write is acknowledged when the running transfer has finished,
       and a transfer of the whole new set follows. Reads of these
       registers do not wait.
   * - A counter clear in the cycle of an event on a counter
     - An event whose increment falls in the load cycle or before is
       counted before the clear, and one in the clear cycle or after is
       counted after it (section 5.4). No event is lost or counted twice.
   * - A snapshot taken in the clear cycle
     - It returns the count before the clear, with every event up to the
       load cycle.
   * - A read-modify-write of ``CTRL`` while the transfer that carries a
       clear is running
     - The read returns ``clear`` as 0 and ``clear_pending`` as 1, so the
       write asks for no clear. It waits until the running transfer has
       finished and starts a transfer of its own, which carries no request.
       The counters are cleared once.
   * - A write to ``CORR_CFG``, ``LANE_CFG`` or ``LOCK_CFG`` while a clear
       is pending
     - The write waits for a running transfer as usual. The request stays
       held, and the transfer that carries it clears once. If the request
       has not been carried yet (during a core reset), the new set and the
       request ride on one transfer.
   * - A write to ``CTRL`` with bit 1 set before a core reset, while its
       transfer runs into the reset, during the reset, or in the first
       cycle after it ends
     - The request stays held through the reset and rides on the transfer
       of the whole set that follows the release, and ``clear_pending``
       reads 1 until that transfer is acknowledged. Several requests
       merge into one clear. A clear that the core has already registered
       still takes place unless the core reset clears its register, which
       clears the counters itself. A write in the first cycle after the
       reset ends is held until the host end has left reset, then
       acknowledged and carried as usual.
   * - A host reset in any cycle of a transfer that carries a clear
     - Every counter is cleared or none is. The clear takes place if the
       core loads the set by the first ``core_clk`` edge after
       ``host_rst_n`` falls (section 6.1), and is dropped otherwise. The
       transfer of the default set that follows the release carries no
       request.
   * - A write of 1 to an ``IRQ_STAT`` bit in the ``host_clk`` cycle in
       which its event arrives
     - The event wins, and the bit stays set.
   * - An event whose ``IRQ_STAT`` bit is already set
     - The bit stays set. Its counter counts every event.
   * - A read of a counter while it counts
     - The value held in the ``core_clk`` cycle in which the snapshot is
       taken, which lies between the request and the acknowledge. Each read
       is a snapshot of its own, so no two registers are read at one
       instant.
   * - An access to a status or counter register while the core is in
       reset
     - A read acknowledged by the ``host_clk`` edge at which the host end
       of the crossings enters the reset (section 6.1) holds the value
       before the reset. Every other read is not acknowledged until that
       end has left reset, and is then answered from a snapshot taken
       after the release, which holds what was counted since the release.
   * - An access to a host-domain register while the core is in reset
     - Acknowledged. A configuration written during the reset is sent to
       the core after its release.
   * - Any access while the host is in reset
     - Not acknowledged. An access that was not acknowledged before
       ``host_rst_n`` fell is dropped, and the host must present it again.
   * - A request presented in the first cycle after a reset ends
     - Held until its logic has left reset (section 6.1), then
       acknowledged as usual.
   * - ``smp_valid`` low while ``res_ready`` is low
     - The order is free. The two streams are independent until the ring is
       full. No new context opens then, the slots of segments with waiting
       candidates stay busy, and ``smp_ready`` falls once all four slots are
       busy. No sample or word is lost or repeated.
   * - ``CTRL.enable`` cleared while samples flow
     - ``smp_ready`` falls as section 2 states. The open segment stays open.
       Contexts whose samples have arrived run to their end and their
       records are sent, and a context that needs later samples waits for
       them. When ``enable`` is set again, the next sample continues that
       segment unless its tag differs or the segment is full.
   * - A sample with a new tag that is also the first after 4,096 samples
     - One new segment starts, and it is not counted as an early end.
   * - A sample with a new tag before the segment holds 4,096 samples,
       while no slot is free
     - The old segment is ended and counted as an early end at once, and
       the sample waits in the skid register (section 2).
   * - Requests inside the block on one sample bank, the candidate SRAM,
       the result ring or a context entry
     - Ordered as the block specification, sections 4.5, 4.7, 4.8 and 8.2,
       states. The order changes no record.
