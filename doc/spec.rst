.. ==========================================================================
.. spec.rst  Winterset-BSD block specification
.. ==========================================================================

=====================================
Winterset-BSD burst detector, block
=====================================

1. Description
==============

Winterset-BSD finds and demodulates AIS GMSK bursts in channelized sample
segments. It is one flat IHP SG13G2 hard macro clocked by ``core_clk`` at
125 MHz, or at 133 MHz in the faster grade of releases 2.0 to 2.2, with a register
port on the asynchronous ``host_clk`` at 50 MHz.
Samples enter at one per cycle, a differential correlator searches them for
the training sequence and start flag over 32 Doppler hypotheses, and a pool
of contexts rotates the detected bursts through ``LANES`` detector lanes one
symbol at a time. Every detected burst that runs to its last symbol leaves
one record on the result stream. Results are bit-exact to the reference
model in ``model/``.

The block contains 11 single-port SRAMs: eight 512x64 sample buffers, one
256x64 candidate queue and two 512x32 result buffers.

The sizing parameter ``LANES`` sets the number of lanes (planned 2, range
1 to 3). The block has ``NCTX = 10 * LANES`` context entries and
``LANES + 1`` read and write ports on the context register file.

The plan's estimate of about 115,000 cells is corrected to what synthesis
gives. The counts at the slow corner are listed below, from run synth-01,
the frozen RTL (run signoff-01) and the release run (release-1.0), whose
synthesis names array registers as bits. ``LANES = 2`` comes nearest the
plan and is the only value that carries 32 bursts a segment.

=======  ======================  ==================  ====================
LANES    Cells, first synthesis  Cells, frozen RTL   Cells, release run
=======  ======================  ==================  ====================
1        72,476                  not synthesized     not synthesized
2        127,071                 128,808             128,660
3        200,039                 not synthesized     not synthesized
=======  ======================  ==================  ====================

2. Ports
========

The ports are specified in the interface document (``doc/interface.rst``),
section 1.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are summarized below.

==========  ========  =========  ==================  ========================
Clock       ``func``  ``shift``  Uncertainty (h, s)  Domain
==========  ========  =========  ==================  ========================
core_clk    8.0 ns    40.0 ns    0.05 ns, 0.24 ns    every unit but host_regs
host_clk    20.0 ns   40.0 ns    0.6 ns, 0.6 ns      host_regs
==========  ========  =========  ==================  ========================

The 133 MHz grade runs ``core_clk`` at 7.5 ns in ``func`` and changes no
other clock, uncertainty or mode. The two clocks are asynchronous. Every
crossing goes through a ``sync_cell`` wrapper (two flip-flops) and is
bounded in the constraints by ``set_max_delay -ignore_clock_latency`` of
one ``core_clk`` period of the grade (8.0 ns or 7.5 ns).

3.2 Resets
----------

The resets are specified in the interface document, section 6.

3.3 Modes
---------

In ``func`` mode ``test_mode`` and ``scan_en`` are low. In ``shift`` mode
both are high, both clocks run at 25 MHz, and the resets are held off
(interface document, section 6.1). Full scan uses 16 chains. Chains 0 to 14
are on ``core_clk`` and chain 15 is on ``host_clk``. The scan ports are
declared in the RTL with ``scan_out`` tied low. The flow replaces the
flip-flops with scan flip-flops and stitches the chains after the first
global placement.

Every clock gate is a ``clock_gate`` wrapper on ``sg13g2_slgcp_1`` whose
test enable is driven by ``scan_en``.

4. Data flow
============

4.1 Segments
------------

A segment is 4,096 samples of one channel, with sample index ``n`` from 0.
A new segment begins with the first sample after reset, after 4,096 samples,
or with a sample whose ``smp_tag`` differs from the previous sample's. The
last case ends the previous segment early and is counted. The upstream sends
overlapping segments of a channel as separate segments, each advancing 3,072
samples on the last, so the block itself stores no overlap.

4.2 Segment writer and sample buffers
-------------------------------------

Four consecutive samples form one 64-bit word, sample ``p`` of the word in
bits ``[16p+15:16p]``. A segment has 1,024 words. The block holds four
segment slots. Word ``w`` of slot ``z`` is stored in bank ``w mod 8`` at row
``z * 128 + w / 8``.

The writer publishes for each slot the number of words written (0 to 1,024),
an ``ended`` flag, the segment's tag and the busy slots whose segments
started earlier. That order is recorded as each segment starts, since slots
are released out of order and any number of segments can pass while an old
slot waits. When a segment ends early, its last partial word is written
padded with zero samples, the slot is marked ended and the correlator is
given the segment's end, as soon as the sample with the new tag arrives,
even when that sample has to wait in the skid register. A slot is also
marked ended after its 1,024th word.

A slot is busy from its first sample until it is released. A slot is released
when the correlator has finished its segment and no candidate of that slot
is queued or open. It is free for a new segment at most 24 cycles after the
transfer of its segment's last sample, or of the sample with the new tag,
and at most 2 cycles after ``pk_close`` of its last candidate, whichever is
later. The writer takes the free slot with the lowest index.
A sample that starts a new segment by a tag change while no slot is free is
held in a one-sample skid register. ``smp_ready`` follows the interface
document, section 2.

4.3 Sync correlator
-------------------

The correlator sees every accepted sample. Its history is zero at the start
of each segment. With ``x[n] = I[n] + jQ[n]`` and ``x[n] = 0`` for ``n < 0``:

Every shift written ``>>>`` below is an arithmetic shift, which rounds toward
minus infinity, and every constant is rounded half away from zero. The steps
of one sample run in this order: emission of the pending peak that is 64
samples old, differential product, correlation, projection, peak test,
thinning, floor update.

* Differential product, 10-bit signed parts:
  ``d[n] = (x[n] * conj(x[n-4])) >>> 7``.
* Correlation over the 31 reference increments of the training sequence and
  start flag, with ``a_k`` the NRZI level of symbol ``k`` (table below):
  ``M[n] = sum(k=1..31) (-j a_k) d[n - 4 (31 - k)]``, so
  ``M_re = sum a_k d_im`` and ``M_im = -sum a_k d_re``.
* Projection on hypothesis ``m`` (0 to 31), with 8-bit constants
  ``C_m = round(127 cos(2 pi m / 32))`` and ``S_m = round(127 sin(2 pi m / 32))``:
  ``P_m[n] = (M_re C_m + M_im S_m) >>> 7`` for m = 0 to 15, and
  ``P_(m+16) = -P_m``, negated after the shift.
* Best hypothesis ``m*`` and metric ``B[n] = P_m*[n]``, ties to the lowest m.
* Flag projection ``F[n]``, the same projection of the partial sum over
  ``k = 24..31``. ``F`` and the quadrature value of the candidate record are
  computed with the constants of ``m* mod 16`` and negated when ``m* >= 16``.
* Noise floor ``A``, a 22-bit accumulator loaded with ``floor_init * 64`` at
  segment start, and ``A <- A - (A >> 6) + max(B, 0)`` at every sample
  after the peak test. The floor is ``A >> 6``.
* A sample is a qualified peak when ``B * 8 > (A >> 6) * thresh`` and
  ``F * 64 >= B * flag_share``, with the floor before this sample's update. The flag test comes first, so a sidelobe that
  is misaligned with the start flag neither becomes a candidate nor
  suppresses one.

The training sequence is 24 bits of 0101 (first bit 0), followed by the start
flag 01111110. Both are NRZI coded (a 0 changes the level) from a level of -1
before symbol 0. The levels are shown below, ``+`` for +1; as a constant, bit
``k`` of ``32'h7f333333`` is set where ``a_k = +1``.

=========  ==========================================
Symbols    Levels
=========  ==========================================
0 to 23    ``+ + - -`` repeated six times
24 to 31   ``+ + + + + + + -``
=========  ==========================================

Qualified peaks are thinned by class ``c = m* mod 16``. Classes ``c - 1``,
``c`` and ``c + 1`` (mod 16) are related. The correlator holds one pending
peak for each class. A new qualified peak is dropped when a pending peak of
a related class within 64 samples has a metric that is larger or equal.
Otherwise it becomes the pending peak of its class, and every pending peak
of a related class within 64 samples with a smaller metric is cancelled. A
pending peak is emitted as a candidate 64 samples after its own sample, and
all pending peaks are emitted, oldest first, at the end of a segment. A
peak found at sample ``n`` has position ``s = n - 128``, the first sample of
training symbol 0. A candidate is queued only if ``64 <= s < 3136``, so a
burst in the one-slot overlap of two segments is found in exactly one of
them. A peak outside that range is discarded and not counted.

At most 64 candidates are queued per segment; further ones are counted and
dropped. When the last pending peak of a segment has been emitted, the
correlator reports the segment finished.

Sidelobes of a burst's training sequence can pass both tests and leave
records; the block sets no false-alarm rate. A burst that starts one AIS
slot (1,024 samples) after a louder one can be missed, and the block sets
no dynamic range between bursts.

The candidate record is 64 bits.

=======  ======  ====================================================
Bits     Name    Content
=======  ======  ====================================================
11:0     pos     ``s``
16:12    hyp     ``m*``
32:17    metric  ``B``, 16-bit signed
48:33    quad    ``(M_im C - M_re S) >>> 7``, 16-bit signed
63:49    floor   ``A >> 6``, saturated to 15 bits
=======  ======  ====================================================

4.4 Candidate queue
-------------------

The 256x64 SRAM holds 64 entries for each slot, slot ``z`` at rows
``z * 64`` to ``z * 64 + 63``. Candidates of a slot are opened in queue
order, and slots in segment order.

4.5 Burst scheduler
-------------------

The scheduler opens a context for each queued candidate when a context entry
and a record slot are free, rotates the open contexts through the lanes, and
closes them.

Open. The entry's window is filled with words ``w0 - 1`` to ``w0 + 2``, with
``w0 = (s - 2) >> 2`` and ``r = s - 4 w0`` (2 to 5). The initial context is
then written through the last write port in cycle ``W``, and the context may
be issued in cycle ``W + 1``.

Issue. In every cycle the ``LANES`` eligible contexts that were issued
longest ago are issued, ties to the lowest entry, and the lane that takes
the oldest of them turns every cycle. A newly opened context counts as
issued longest ago. A context is eligible when it is open, not in a lane,
its done flag is clear and its window holds the words of its next symbol. A
context written back in cycle ``W`` is eligible for a read in cycle
``W + 1``. Contexts therefore move freely between lanes, and every lane
reads in ``W + 1`` from every write port.

Loop. A context read in cycle ``R`` is written back in cycle ``R + 8``, so the
loop from read to write-back takes 9 cycles. It is written back through the
write port of the lane that read it.

Prefetch. After each issue the window of the context advances by one word.
The scheduler reads word ``w0 + k + 3`` for the next symbol ``k + 1`` from
its bank. The request is raised in cycle R, its grant is registered in
R + 1 and decoded to the bank's own request registers, the word returns in
R + 4 and is written into the window in R + 5 from the scheduler's
registers, so the context can be selected again from R + 5. Bank ``b`` returns through window write port
``b mod (LANES + 1)``, and each such group of banks grants one request a
cycle: the bank that the writer uses is excluded, then prefetches of issued
contexts go by age, then the fill words of contexts being opened. Zero words
take the same latency, so the words of one context arrive in order. A prefetch of a word at or beyond the
slot's written count is held while the slot has not ended. Words beyond the
written count of an ended slot, and words before word 0, read as zero. A
context whose window is not ready when it would be issued is skipped, and
the bubble is counted. The bubble count of a cycle is the smaller of the
idle lanes and the contexts that are open, not in a lane, not done and
waiting for their window.

Close. A lane sets the done flag with a status (table 4.6). The scheduler
then reads the context through the last read port, hands the header and
status to the packer, and frees the entry once no prefetch of it is in
flight. The close read comes at least two cycles after the done write-back,
and ``pk_close`` two cycles after the close read. A done context is never issued again, because the scheduler sees the
done flag in the cycle of its write-back.

4.6 Detector lane
-----------------

A lane processes one symbol of one context a cycle, in a 9-stage pipeline.
Issue ``i`` (0 to 227) of a context processes symbol ``i`` and gives the
decision of symbol ``j = i - 4`` for ``i >= 4``. The arithmetic of one
issue is fixed bit by bit by the reference model (``model/``, function
``lane_issue``); its steps are:

1. Window align. The sampling point is ``c = r + (delta >>> 8)`` and the
   filter phase ``f = delta[7:5]``. Tap ``t`` (-3 to 4) takes window sample
   ``4 + c + t``.
2. Derotation. Tap ``t`` is turned by ``-(phi + t (omega >>> 2))`` with a
   64-entry 8-bit cosine and sine table, and rounded to 9 bits.
3. Matched filter. The principal Laurent pulse, sampled in 8 polyphase
   phases of 8 taps with 8-bit coefficients, gives ``y``, saturated to 10
   bits.
4. Branch metrics. ``bm[q] = Re(y e^(-j pi q / 2))`` for the four phase
   states.
5. Add-compare-select on the four-state trellis (state ``q`` is reached from
   ``q - 1`` and ``q + 1``), with 14-bit path metrics compared modulo 2^14
   and 4-bit register-exchange survivors. Even and odd states never meet in
   the add-compare-select, so their metrics drift apart. When the best even
   and the best odd metric differ by more than 2,048, the lagging pair is
   raised to that distance, which keeps the modulo compare of the best state
   valid.
6. Decision. The hard bit is 1 when the direction of rotation of symbol
   ``j`` equals that of symbol ``j - 1`` (NRZI). The 2-bit reliability is
   the best state's metric margin over the opposite state, shifted.
7. Loops. The phase error ``e = Im(y e^(-j pi best / 2))`` drives a
   second-order loop, ``omega' = omega + ((64 e) >>> ki)`` and
   ``phi' = phi + omega' + ((64 e) >>> kp)`` plus the phase step of a
   change of sampling word, with ``kp_acq`` and ``ki_acq`` for the first 24
   issues. A Mueller and Mueller error drives the timing offset,
   ``delta' = clamp(delta + sat8(err >>> kt), -512, 512)``. The lock metric
   follows the in-phase amplitude, ``lock' = lock - (lock >> 3) +
   (max(e_re, 0) >> 1)``, saturated to 11 bits.
8. Completion. The done flag is set with status 1 after issue 227, with
   status 2 at issue 35 if the decided start flag has more than
   ``flag_max_err`` bit errors, and with status 3 when the lock metric is
   below ``lock_min`` at an issue from ``lock_start`` to 219. Where two apply
   at one issue, status 2 comes before 3, and 3 before 1.

The context entry is 160 bits.

=========  ======  ==============================================
Bits       Name    Content
=========  ======  ==============================================
15:0       phi     carrier phase, 2^-16 turn
31:16      omega   Doppler, 2^-16 turn per symbol
43:32      delta   timing offset, 2^-8 sample, signed
99:44      pm      path metrics of states 0 to 3, 14 bits each
115:100    path    survivors of states 0 to 3, 4 bits each
122:116    yp_re   previous filter output, real, 7 bits
129:123    yp_im   previous filter output, imaginary, 7 bits
131:130    qp      previous best state
132        dirp    direction of the last decided symbol
140:133    issue   issue index ``i``
151:141    lock    lock metric, 11 bits
155:152    ferr    start-flag bit errors
158:156    r       sample offset in the first word
159        done    completion flag
=========  ======  ==============================================

At open, ``omega = hyp << 11``, ``delta = 0``,
``r`` is set as in 4.5, and every other field is zero.

The completion status values are listed below.

======  ==================  ====================================
Status  Cause               Record
======  ==================  ====================================
1       last symbol         sent
2       start flag          discarded, freed without output
3       loss of lock        discarded, freed without output
======  ==================  ====================================

4.7 Context register file
-------------------------

The register file holds ``NCTX`` entries of 160 bits in flip-flops, with
``LANES + 1`` read and ``LANES + 1`` write ports. Read port ``p`` and write
port ``p`` belong to lane ``p``; the last ports belong to the scheduler. A
write presented in cycle ``W`` is held in a staging register and reaches the
array at the end of cycle ``W + 1``. A read in cycle ``W + 1`` compares its
entry with every staged write and takes the staged data on a match. Two
writes to one entry in one cycle never occur; the scheduler never opens an
entry that is in a lane.

4.8 Result packer
-----------------

The record format is given in the interface document, section 3.2.

The ring in the two 512x32 SRAMs holds 32 record slots of 32 words; slot
``v`` is in SRAM ``v[0]`` at rows ``(v >> 1) * 32`` to ``(v >> 1) * 32 +
31``. A slot is reserved at open, in opening order, and no context is opened
while all slots are reserved. A slot is drained once its record is
complete, in the order of reservation, and the slot of a discarded record is
freed without output when the drain reaches it. Ring writes take priority
over the drain read.

5. Throughput
=============

One context carries a burst for 228 issues at one issue every 10 cycles,
about 2,300 cycles with open and close. ``NCTX = 20`` entries therefore
carry ``20 * 4096 / 2300 = 35.6`` bursts per 4,096 cycles, 11% over the 32
required. Sample bank demand is one write every four cycles and one read per
issue, 2.25 accesses a cycle against 8 banks.

In the sustained run at one sample a cycle, late prefetches cost fewer issue
bubbles than there are queued candidates. The sustained run uses
``CORR_CFG`` 0x01000E0F, ``LANE_CFG`` 0x01751483 and ``LOCK_CFG``
0x00280000. One sample a cycle is sustained for segments of 8 samples or
more.

The bench's sustained run prints ``FIGURE segment_cycles N``, the mean number
of cycles between the first accepted samples of consecutive segments, and
``FIGURE bursts_per_segment N``, the mean number per segment of distinct
injected bursts whose record matches the model.

Note that a differential detector cannot separate 32 equal-power GMSK bursts
that overlap in one segment, because about nine overlap at any sample. The
sustained run therefore measures throughput with 33 bursts a segment, 95
samples apart, whose training symbols 9 to 31 are 18 dB above the body of
the bursts that overlap them. Symbols 0 to 8 are sent at the body level,
because a full-power training sequence 95 samples later would cover the
start flag of the burst before it. Isolated bursts at full amplitude are
used for the detection tests.

Hypothesis 16 (plus or minus 4,800 Hz) is ambiguous, so Doppler is supported
to about plus or minus 4,500 Hz.

6. Configuration
================

Configuration is specified in the interface document, section 5.2.

7. Registers
============

The registers are specified in the interface document, section 5. The
counter clear of its section 5.4 loads every counter of section 5.3 with
the increment of the clear cycle. Releases 1.2 to 2.2 (``ID``
0x57530002) have it. The counters of release 1.0 and 1.1 (``ID``
0x57530001) are cleared by the core reset alone.

8. Unit interfaces
==================

Every unit is clocked by ``clk`` (``core_clk``) and reset by ``rst_n``, the
synchronized core reset, unless noted. Single-cycle signals are pulses.
Cycle numbers refer to the issue of a context read in cycle ``R``.

8.1 Issue pipeline timing
-------------------------

The timing of one issue is shown below.

=========  =============================================================
Cycle      Event
=========  =============================================================
R - 1      scheduler selects the entry of each lane (registered)
R          ``iss_valid``/``iss_entry`` of lane ``l``; register file read
           port ``l`` and window read port ``l`` are addressed
R + 1      read data (context 160 bits, window 256 bits) is valid from
           registers; lane stage 2
R + 1..7   lane computation
R + 8      write-back ``W``: ``wb_*`` and ``dec_*`` lane outputs, from
           registers
R + 9      ``W + 1``: the entry may be read again through any read port
=========  =============================================================

8.2 Unit ports
--------------

The ports between units are listed below. ``P = LANES + 1``. Arrays of ports
are flattened into packed vectors, element ``e`` of width ``w`` at
``[e*w +: w]``.

``seg_writer``: ``smp_valid``, ``smp_ready``, ``smp_data[15:0]``,
``smp_tag[11:0]``, ``run``; bank write request ``bw_valid``,
``bw_bank[2:0]``, ``bw_row[8:0]``, ``bw_data[63:0]`` (always granted, the
scheduler's arbiter puts it first); correlator stream ``cs_valid``,
``cs_data[15:0]``, ``cs_first``, ``cs_slot[1:0]``, ``cs_end``,
``cs_end_slot[1:0]`` (``cs_end`` comes with the 4,096th sample or, after a tag
change, with the next segment's first sample, or alone when that sample
goes to the skid register; the correlator ends the old segment before it
starts the new one);
slot status ``slot_busy[3:0]``, ``slot_ended[3:0]``, ``slot_words[43:0]``
(11 bits a slot), ``slot_tag[47:0]``, ``slot_older[15:0]`` (bit ``y`` of
slot ``z`` at ``[4z + y]``, set when slot ``y`` was busy as slot ``z``
started); ``slot_release[3:0]`` in; events ``ev_segment``,
``ev_early_end``.

``sync_corr``: ``cs_*`` in; config ``thresh[7:0]``, ``flag_share[5:0]``,
``floor_init[15:0]``; candidate out ``cand_valid``, ``cand_slot[1:0]``,
``cand_data[63:0]``; ``seg_done``, ``seg_done_slot[1:0]``; events
``ev_cand_queued``, ``ev_cand_drop``.

``cand_queue``: push ``cand_valid``, ``cand_slot``, ``cand_data``;
``clear[3:0]`` resets a slot's pointers at its segment start; pop request
``pop_req``, ``pop_slot[1:0]``, ``pop_ack`` (accepted), then
``pop_valid``/``pop_data[63:0]`` two cycles after the acknowledge;
``count[27:0]`` (7 bits a slot, queued and not yet popped). A push and a pop
in one cycle: the push goes first and the pop is not acknowledged.

``sample_bank`` (one per bank): ``req``, ``we``, ``row[8:0]``,
``wdata[63:0]``, ``tag_in[7:0]``; ``rvalid``, ``rdata[63:0]``,
``tag_out[7:0]`` three cycles after a read request.

``burst_sched``: all of the above that it arbitrates or consumes, with the
candidate queue's ``cq_clear`` and ``cq_count`` and eight copies of the
writer's data on the bank write ports; per lane
``iss_valid[LANES-1:0]``, ``iss_entry[5*LANES-1:0]``; register file port
``P-1`` (``open_we``, ``open_entry``, ``open_data[159:0]``, ``close_re``,
``close_entry``, ``close_rdata[159:0]``); window control (``win_we[P-1:0]``,
``win_entry``, ``win_word``, fill and shift as in 4.5); lane write-back
events ``wb_valid``, ``wb_entry``, ``wb_done``, ``wb_status[1:0]`` of every
lane; packer ``rec_free``, ``pk_open``, ``pk_open_entry[4:0]``,
``pk_close``, ``pk_close_entry[4:0]``, ``pk_close_status[1:0]``,
``pk_close_header[31:0]``; ``slot_release[3:0]``; event ``ev_bubble``
(count of bubbles in the cycle).

``sample_window``: ``NCTX`` windows of 4 words, with ``scan_en`` for its
clock gates. ``LANES + 1`` write ports carry ``wr_en``, ``wr_entry`` and
``wr_word[63:0]``; a write shifts the window down one word and puts
the new word in the top position (word 3). Read port ``l`` takes
``iss_entry`` of lane ``l`` in cycle R and gives ``rdata[255:0]`` (word 0 in
bits 63:0) from a register in R + 1.

``ctx_regfile``: read ports ``rd_en``, ``rd_entry``, ``rd_data`` (from a
register, the cycle after), write ports ``wr_en``, ``wr_entry``,
``wr_data``; events ``byp_hit[LANES*P-1:0]``, bit ``l*P+p`` for a read by
lane ``l`` that took a staged write of port ``p``.

``det_lane``: ``iss_valid``, ``iss_entry[4:0]`` (cycle R), ``ctx[159:0]``,
``win[255:0]`` (cycle R + 1); config ``kp``, ``ki``, ``kt``, ``kp_acq``,
``ki_acq`` (4 bits each), ``rel_shift[3:0]``, ``flag_max_err[3:0]``,
``lock_min[10:0]``, ``lock_start[7:0]``; write-back ``wb_valid``,
``wb_entry``, ``wb_data[159:0]``, ``wb_done``, ``wb_status[1:0]``;
decision ``dec_valid``, ``dec_entry[4:0]``, ``dec_j[7:0]``, ``dec_bit``,
``dec_rel[1:0]``.

``result_packer``: ``dec_*`` of every lane; ``pk_*`` and ``rec_free``
(a register; the scheduler opens at most one context between two looks at
it);
``res_valid``, ``res_ready``, ``res_data[31:0]``; events ``ev_rec_sent``,
``ev_rec_flag``, ``ev_rec_lock``.

``host_regs``: both clocks and both synchronized resets; the register port;
core-domain outputs ``run`` and every configuration field (interface
document, section 5.2);
core-domain event inputs of the units; ``reg_irq``.

9. Verification and sign-off
============================

The block is one flat level, so its sign-off timing is the flat timing of
the whole design, and no timing across a hierarchy needs a script of its
own. The checks that the project adds to the sign-off command are listed
below.

==============================  =================================================
Check                           Script
==============================  =================================================
Four-state reset simulation     ``tests/xcheck/``, no unknown control output
Scan shift through every chain  ``tests/scan/``, on the final netlist
Insertion delay, skew, slew     ``scripts/clock_report.tcl``, every mode and corner
Floorplan and scan targets      ``scripts/check_layout.tcl``, on the placed design
Router markers and slack        ``scripts/layout_gate.py``, against the pending list
==============================  =================================================
