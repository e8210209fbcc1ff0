====================================
Tubeworm-RSM interface specification
====================================

1 Design
========

Tubeworm-RSM takes frames from two receive ports (branch A and branch B), pairs them by tag, and sends one merged,
corrected frame per tag on its output port, 317 cycles after the later branch's start beat. Each frame carries one
RS(255,239) codeword per lane (``LANES`` lanes, 2 to 4, read from CONFIG). An APB3 slave holds control, status and
counters, and an IEEE 1149.1 TAP starts the memory BIST and reads its result.

The block is built as the top module ``tubeworm4`` with its parameter ``LANES`` at 4, which is release 2.6, and its
ID register reads 0x54570206. Releases 1.0 and 1.1 were the three-lane block ``tubeworm``, and releases 2.0 to 2.5
the four-lane block before the repairs of releases 2.2 to 2.6 (Tubeworm-RSM specification and floorplan,
section 12). The
rules below hold at any lane count. The timing of the pins, with the clock insertion delay of each clock at each
corner and fill bound, is given in the Tubeworm-RSM integration notes.

In the tables, W is 8 x ``LANES`` (32 at four lanes) and C is 16 (scan chains). "Cycle n" of a signal is its value
sampled by rising edge n of its clock.

2 Ports
=======

The block has the following ports. No port has back-pressure.

=======================================================  ===  =======  =========  ===============================================
Port                                                     Dir  Width    Clock      Meaning
=======================================================  ===  =======  =========  ===============================================
``clk``                                                  in   1                   core clock, 160 MHz
``rst_n``                                                in   1                   core reset, active low, asynchronous assertion
``rxa_valid``                                            in   1        clk        branch A beat valid
``rxa_start``                                            in   1        clk        branch A start beat of a frame
``rxa_tag``                                              in   16       clk        frame tag, read on the start beat only
``rxa_data``                                             in   W (32)   clk        byte k is the lane k symbol
``rxb_valid``, ``rxb_start``, ``rxb_tag``, ``rxb_data``  in            clk        branch B, as branch A (``rxb_data`` W)
``tx_valid``                                             out  1        clk        merged beat valid
``tx_start``                                             out  1        clk        first beat of a frame
``tx_end``                                               out  1        clk        last beat of a frame (beat 254)
``tx_tag``                                               out  16       clk        frame tag, on every beat of the frame
``tx_data``                                              out  W (32)   clk        byte k is the corrected lane k symbol
``tx_status``                                            out  W (32)   clk        byte k is the lane k status, on ``tx_end`` only
``pclk``                                                 in   1                   APB clock, 50 MHz
``presetn``                                              in   1                   APB reset, active low, asynchronous assertion
``psel``, ``penable``, ``pwrite``                        in   1        pclk       APB3 control
``paddr``                                                in   12       pclk       byte address, bits 1:0 ignored
``pwdata``                                               in   32       pclk       write data
``prdata``                                               out  32       pclk       read data
``pready``                                               out  1        pclk       ready (0 only while in reset)
``pslverr``                                              out  1        pclk       unmapped address
``tck``                                                  in   1                   test clock, 20 MHz
``trst_n``                                               in   1                   TAP reset, active low
``tms``, ``tdi``                                         in   1        tck        TAP inputs, sampled on the rising edge
``tdo``                                                  out  1        tck        TAP output, changes on the falling edge
``tdo_en``                                               out  1        tck        high in Shift-DR and Shift-IR
``test_mode``                                            in   1                   resets from the ports, memories disabled
``scan_en``                                              in   1                   scan shift, clock gates forced open
``scan_in``                                              in   C                   scan chain inputs
``scan_out``                                             out  C                   scan chain outputs
=======================================================  ===  =======  =========  ===============================================

All ``tx_*`` outputs are 0 while ``tx_valid`` is 0, between frames and in reset. ``tx_status`` is 0 except on the
``tx_end`` beat.

3 Frames
========

3.1 Receive frames
------------------

A frame on a receive port is a start beat (``valid`` and ``start`` high, ``tag`` valid) and 254 further beats with
``valid`` high and ``start`` low on consecutive cycles. Symbol j of a lane (j = 0 to 254, beat j) is the
coefficient of x^(254-j). The code is that of ITU-T G.709 Annex A.

3.2 Output timing
-----------------

A frame that both branches deliver leaves with ``tx_start`` 317 cycles after the later branch's start beat at the
pins, and its 255 beats follow on consecutive cycles. A frame released without its partner leaves 317 cycles after
its release time (section 4). Consecutive output frames are at least 255 cycles apart.

3.3 Status byte
---------------

Byte k of ``tx_status`` on the ``tx_end`` beat gives lane k's result.

=====  ===========  ===========================================================
Bits   Field        Meaning
=====  ===========  ===========================================================
7      fail         the sent codeword did not decode
6:5    source       1 branch A, 2 branch B, 3 merged decoder
4:0    symbols      symbols that the chosen decoder changed, saturating at 31
=====  ===========  ===========================================================

4 Alignment
===========

4.1 Rules
---------

The aligner follows these rules. Tags compare in 16-bit serial arithmetic. Figures are in ``clk`` cycles.

1. A frame is a start beat and 254 further beats on consecutive cycles. A gap or a new start inside a frame aborts
   it, and the frame is dropped and counted (A_FRAMING, B_FRAMING). A valid beat outside a frame is ignored and
   counted once per run of such beats.
2. Frames with equal tags on the two branches pair.
3. Releases follow a timeline. The skew (B start minus A start) is measured when a pair leaves, and a pair is
   released at the later branch's start beat of that tag. A copy of the earlier branch whose partner has not come
   by its start plus the skew plus 2 is released alone then. A copy alone is released at its own start beat when it
   is on the later branch, when the skew is 0, and when the other branch is disabled or has started no frame since
   the last restart (section 4.2), because its partner is then not expected. This cycle is the frame's release
   time. A frame whose copies are all cut in the 3 cycles after it would be released (its release time, or for a
   frame held by the spacing the end of its wait) is not released. A partner that starts before the cut still pairs
   with such a copy [F1], and otherwise its copies are dropped as cut before release.
4. Releases are at least 255 cycles apart, and in tag order: a frame waits for every lower tag that is still
   waiting. A release whose copies were all cut [F1] sends nothing and does not count in this spacing from the
   cycle in which its last copy is cut. If the later branch's delay shrinks, the phase is held. A frame whose release time has come then waits
   in its slot until 255 cycles after the previous release, and the phase moves earlier only at an idle gap. If
   the delay grows beyond the tolerance, the later branch's frames arrive after their release and are dropped as
   late. After two such copies of one branch in a row the skew is measured again, as at start-up (section 4.2),
   and the phase moves later, which leaves a gap in the output and loses no frame.
5. The window is a skew of at most 1,000 cycles. A copy whose partner has waited 1,001 or 1,002 cycles is late.
   A partner that has waited 1,003 cycles or more is past the slot limit and pairs with nothing.
   A copy still waiting 1,003 cycles after its start beat is dropped as late [F2], so no copy leaves later than
   1,002 cycles (the window plus the tolerance) after its start. When a held phase keeps one branch's copies past
   this limit, that branch's copies are dropped and the other branch's frames leave alone, until an idle gap or the
   loss of the other branch lets the phase move. A larger skew is out of window: the later branch's copies find
   their partners waiting beyond the window or their frames left (rule 6) and are dropped as late, and the earlier
   branch runs alone. A copy of the later branch whose frame the earlier branch missed starts a new sequence more
   than 8 tags behind the last release. It waits behind the earlier branch's copies that continue the sequence
   (rule 6), so it never holds them.
6. A tag 0 to 8 frames behind the last released tag is late (dropped, A_LATE or B_LATE), and so is a copy whose
   release time has passed, and a copy that starts at most 4,082 cycles after the release time of its tag when that
   release went without its branch, because its frame has left. Beyond that record, a copy is late when its frame
   left without its branch. For each branch the aligner keeps the tags of the frames that left the record without
   it as up to four stretches of consecutive tags, oldest first. A record entry enters the stretches of each branch
   that its release went without when it expires, unless the release's copies were all cut [F1]. A tag one above
   the last stretch's last tag extends that stretch, up to 64 tags, any other tag opens a new stretch, and an entry
   that finds four stretches is not kept. A copy whose tag lies in a stretch is late unless it pairs with a waiting
   partner, and its drop removes the stretches before that one. When a copy of the branch leaves, the stretches
   before its place are removed. Its place is the first stretch that holds its tag or starts serially above it,
   or else the stretch after the first one that ends 1 to 8 tags below it. A released copy with no place follows
   every stretch: it removes them all, and the entries then in the record whose tags are not serially above its
   own enter no stretch of its branch. A BIST run, a ``clk`` reset, 4,096 cycles without a start beat on either
   branch and 255 releases without a start beat of the branch clear its stretches. Only the tag decides, so releases
   while a branch is silent, absent, lost or disabled, frames that the other branch missed, start beats without a
   frame and resent copies make no other copy late, and a copy of a frame that left is late however many tag restarts fall within the lag, as long as the
   frames beyond the record that the branch has not passed fit in four stretches. A copy of a new frame is late
   too when a tag repeats one of a stretch that its branch has not passed. A release whose copies were all cut [F1]
   makes no copy of its tag late that would be dropped (at its start beat or up to 2 cycles later, section 4.2) at
   most 1 cycle before the release's last copy is cut, and a copy of its tag continues the sequence. A tag 1 to 8
   ahead continues the sequence. Any other tag starts a new sequence, as does the first frame after both branches
   were lost or disabled. A tag restart keeps the measured skew, the timeline and the frames waiting in the slots.
   Only one of the two branches' oldest waiting copies may leave: the serially lower, unless it starts a new
   sequence and the other continues the sequence. The copy that continues then leaves at its own release time,
   and the other waits. With the skew measured, a copy leaves at once when the other branch's oldest copy has any
   serially higher tag. While the skew is measured, and for the first copy of a new sequence, a tag 1 to 8 ahead
   passes it (section 4.2). A farther tag neither passes nor drops the first copy of a new sequence, and while the
   skew is measured it releases a copy that continues the sequence at once, however long that copy has waited.
7. There are no stalls and no bypasses.

[F1] A frame aborted after its release has the rest of its beats marked not present. Its branch counts as failed
for that frame, and the merge uses only the other branch from there on. If neither branch has a complete copy, the
output frame is suppressed: no ``tx`` beat at all for it.

A branch is lost after ``LOSS_LIMIT`` (0 acts as 1) consecutive releases without its frame. Loss is counted at
releases only, so while neither branch delivers a frame neither becomes lost. A branch is no longer lost once a
frame of its is released. A disabled branch (``EN_A`` or ``EN_B``
0) delivers nothing, and its beats are not counted as framing errors.

Both sentences of rule 5 can apply when the skew grows past the window. If the earlier branch slips earlier while
the phase is held, as when A runs 900 cycles ahead of B and then slips 150 cycles earlier with no idle gap, A's
copies reach the slot limit before B's copies are late. A's copies are then dropped and B's frames leave alone at
their own start beats. After the next idle gap the skew is measured again, found out of window, and A runs alone.
No frame is lost that both branches deliver within the window.

4.2 Start-up and restarts
-------------------------

The skew is measured afresh after reset, after both branches were lost or disabled, after a BIST run and after
two late copies in a row. The first three are restarts, and the aligner then counts a branch as present only once
it has started a frame (a start beat at its port, whether or not the copy is kept). Until then the branch is absent,
as a disabled branch is, and a copy of the other branch is released alone at its own start beat. The restart after
both branches were lost or disabled acts in the cycle in which the first branch is enabled and not lost again, and
copies that wait meanwhile keep waiting, up to the slot limit. A BIST start restarts at once. A start beat in the
cycle in which the restart acts counts for its branch's presence after the restart. The new
measurement after two late copies is not a restart and keeps both branches present, because forgetting the later
branch there would release the earlier branch's next copy before the later branch's next start every time.
The return after both branches were down keeps the releases that make a copy late by rule 6, so a copy of a frame
that left before it is dropped, and a reset or a BIST run clears them.

While the skew is measured, a copy whose other branch is present waits up to 1,002 cycles for its partner, and so
does the first copy of a new sequence. A copy that continues the sequence leaves at once when the other branch's oldest copy is
more than 8 tags ahead (rule 6). A pair is released at the later branch's start beat and sets the skew. A copy
whose tag the other branch passes (its oldest copy is 1 to 8 tags ahead) leaves at once when that happens within 2
cycles of the copy becoming its own branch's oldest waiting copy, and its release time is its start beat. A copy
that has waited longer than that for its partner is dropped as late, because its release would hold every following
frame of unbroken traffic. This is the case of a later-branch copy whose partner was lost to a ``clk`` reset. A copy
that waited only behind earlier copies of its own branch is passed as soon as it becomes the oldest, so it leaves.
Any release other than a passed copy ends the wait, and the copies that follow are released at their own start beats
until two late copies in a row start a new measurement, from which the wait applies again.

With both branches sending back to back from a restart, let S be the later branch's first start beat minus the
earlier branch's. When S is 0 or 1 cycle the first frames pair. Otherwise the earlier branch's first copy finds the
other branch absent and leaves alone, the later branch's copy of that frame is late, and the earlier branch's
copies keep leaving alone at their own start beats. The later branch's second late copy starts a new measurement,
and from the next frame of the earlier branch on the frames pair at the later start beat. The number of first
frames that leave with one copy is 2 + floor((S - 1) / 255), as the following table gives.

======================  =====================  ======================================================
S (cycles)              Frames with one copy   Latency of each, from its own start beat
======================  =====================  ======================================================
0 to 1                  0                      317, paired
2 to 255                2                      317, the second 318 to 320 at S of 253 to 255
256 to 510              3                      317, the third 318 to 320 at S of 508 to 510
511 to 765              4                      317, the fourth 318 to 320 at S of 763 to 765
766 to 1,000            5                      317
======================  =====================  ======================================================

Every drop of a copy stops releases in the cycle of the drop and the 2 cycles after it, so a frame whose release
time comes 0, 1 or 2 cycles after a drop leaves 320, 319 or 318 cycles after its release time, and such a frame does
not count in HELD_FRAMES. A release stops releases in the 2 cycles after it in the same way, which a frame can meet
only after a release whose copies were all cut. A copy late by its tag is dropped at its start beat, or up to 2 cycles later when a
release or drop in the 2 cycles before delays it, or when an earlier copy of its own branch still waits, 3 cycles
after that copy leaves. A passed copy is dropped at the start beat of the copy that passes it, and a copy at the
slot limit 1,003 cycles after its start beat. The later branch's copies of the frames that leave alone count in
A_LATE or B_LATE.

A copy late by its tag and a copy late against the window count toward two late copies in a row of their branch,
and drops at the slot limit and of passed copies do not. A release that carries a copy of the branch ends its row,
and so do the new measurement, the restart after both branches were down and a ``clk`` reset.

While one branch stays silent after a restart, the other branch's frames leave 317 cycles after their start beats
for as long as the traffic runs. When the silent branch returns, let S be its start beat minus the running branch's
start beat of the same tag.

* S of 0 or less: its first copy waits on the running branch's timeline and pairs at that branch's start beat, so
  the timeline stays, and every frame that both deliver leaves paired.
* S above 0: the running branch's copies keep leaving alone, and the returning branch's copies are late until its
  second late copy starts a new measurement. The first 2 + floor((S - 1) / 255) frames that both deliver leave with
  one copy, with the latencies of the table, and every later frame pairs at the later start beat. The timeline
  moves later by S, which leaves a gap of S cycles in the output, and no frame is lost.

Release 1.0 (ID 0x54570100) counted every enabled branch as present, so after a restart with one branch silent the
first copy waited until the slot limit and every following frame left 1,319 cycles after its start beat until an
idle gap.

A copy whose other branch is present but neither pairs nor passes it leaves at 1,002 cycles. This happens when the
other branch starts a frame after the restart and then falls silent, also after two late copies in a row, when the
skew is beyond the window, when a tag jump meets a silent but present branch, and when the branches' first frames
after a restart carry tags more than 8 apart (a tag jump in flight). The skew then stays unmeasured until a pair
leaves, the frames after the copy are held by the difference (rule 4) until an idle gap, and they count in
HELD_FRAMES. A copy that starts a new sequence more than 8 tags behind the last release is the exception. While
the other branch's oldest copy continues the sequence it waits behind that copy (rule 6), so it leaves at 1,002
cycles only when no such copy waits then, and it is dropped at the slot limit otherwise.

Frames that arrive near a tag restart can leave with one copy, the other copy being counted as late. A frame that
both branches deliver in tag order still leaves.

A skew beyond the window at start-up leaves the branch whose frame started the sequence running alone, which can be
the later branch.

4.3 Alignment counters
----------------------

The aligner's counters count the following events. A late copy is counted once, whichever rule drops it.

============  =====================================================================================================
Counter       Event
============  =====================================================================================================
A_FRAMING     a copy of branch A aborted by a gap or a new start (rule 1), or a run of valid beats outside a frame.
              A copy late by its tag that is cut after the cycle in which it is dropped (section 4.2) counts here
              and in A_LATE, and toward two late copies in a row. One cut by then counts here only
A_LATE        a copy of branch A dropped as late: by its tag or a passed release time (rule 6), because its
              partner has waited beyond the window, at the slot limit (rule 5), or passed by the other branch
              more than 2 cycles after it became its branch's oldest waiting copy (section 4.2)
HELD_FRAMES   a frame that leaves later than its release time (rule 3) because the previous release was less than
              255 cycles before it, counted once at its release. A pair's release time is the later start beat, so
              a copy that was held alone and leaves at its partner's start beat is not counted, nor is a copy that
              leaves early because the other branch offers a higher tag. While the skew is measured (section 4.2)
              the release time of a copy alone whose other branch is present is its start plus 1,002, or its
              start beat once the other branch has passed its tag. A copy whose other branch is absent has its
              start beat as release time. A frame whose copy is dropped while it is held is judged again by its
              remaining copy's release time. A copy cut while its frame waits for the spacing is dropped, and the
              frame counts only if its other copy then still waits. A new measurement that moves a waiting
              frame's release time later judges it by that time, so it counts only if it still waits for the
              spacing after it. A drop of another frame's copy and a stop of releases change no count.
ALIGN_LOSSES  the first release of every sequence except the first after a ``clk`` reset (a tag restart, the
              return after both branches were lost or disabled, or the end of a BIST run), counted once at that
              release, and each new measurement of the skew after two late copies in a row (rule 4) that discards
              a skew measured by a pair
============  =====================================================================================================

B_FRAMING and B_LATE count the same events on branch B.

5 Selection and switchover
==========================

Each frame latches the active branch 3 cycles after its release time (``act``), so a switchover in that cycle or
earlier applies to it, and the other branch is its standby (``sby``). Per lane the selector sends:

* branch ``act``'s corrected codeword if its copy is complete and its decoder succeeded (source 1 for A, 2 for B,
  fail 0)
* else branch ``sby``'s if complete and decoded (fail 0)
* else the merged decoder's output (source 3), with fail set if the merged decode failed

The merge takes each symbol where both copies are present and agree. Where they disagree it takes ``act``'s symbol
and erases it, for the first 16 disagreements of the codeword. Later disagreements are not erased and count in
UNFLAGGED, and a codeword with more than 16 is marked failed for the merged decoder. A missing symbol is taken from
the other copy, and if both are missing it is 0 and erased. A frame is suppressed when neither copy is complete.

The live active branch is A after reset. It changes at the selection of a frame as follows, and each change counts
once in SWITCHOVERS. A suppressed frame is selected too, so the row of a disabled or lost branch can switch at it,
and SWITCHOVERS counts that change, unless the next release comes less than 255 cycles after it and cuts it short. A branch's loss or return decided at a release is seen by selections from 5
cycles after that release time.

==========================  =======================================================================================
``SEL_MODE``                Rule
==========================  =======================================================================================
0 auto (and 5 to 7)         switch to ``sby`` if some lane has ``act`` failed (its copy absent, incomplete or not
                            decoded) and ``sby`` decoded, and no lane has ``sby`` failed (complete) and ``act``
                            decoded
1, 2 prefer A, prefer B     as auto, and also switch to the preferred branch when it decoded in every lane; the
                            row of a disabled or lost branch below then applies
3, 4 lock A, lock B         the locked branch, always
any except lock             switch when the active branch is disabled or lost and the other is enabled and not lost
==========================  =======================================================================================

[F4] A switchover is applied to the live active branch and takes effect from the next release. Selection of frame n
comes 313 cycles after its release, so with frames back to back frame n+1 is already latched and the change takes
effect from frame n+2. A switchover never splits a frame.

6 Registers
===========

6.1 Access
----------

The register file is an APB3 slave on ``pclk`` with zero wait states. An unmapped address answers with
``pslverr`` (read data 0, write ignored). Writes to read-only registers are ignored without error. Counters are
16 bits wide in bits 15:0, saturate at 0xFFFF, and are read from held copies that change only at a snapshot.

6.2 Register list
-----------------

The register list uses the modes r (read), r_w (read and write) and r_wpulse (read, and a write gives a one-cycle
pulse). Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Mode
     - Field
     - Bits
     - Default
     - Meaning
   * - 0x000
     - ID
     - r
     - id
     - 31:0
     - 0x54570206
     - identification, release 2.6 (0x54570205 on release 2.5, 0x54570204 on release 2.4, 0x54570203 on
       release 2.3, 0x54570202 on release 2.2, 0x54570200 on 2.0 and 2.1, 0x54570101 on 1.1, 0x54570100 on 1.0)
   * - 0x004
     - CONFIG
     - r
     - lanes
     - 3:0
     - 4
     - number of lanes (``LANES``, 3 on releases 1.0 and 1.1)
   * -
     -
     -
     - latency
     - 24:16
     - 317
     - cycles from the later start beat to tx_start
   * - 0x008
     - CTRL
     - r_w
     - en_a
     - 0
     - 1
     - branch A enabled
   * -
     -
     -
     - en_b
     - 1
     - 1
     - branch B enabled
   * -
     -
     -
     - sel_mode
     - 6:4
     - 0
     - 0 auto, 1 prefer A, 2 prefer B, 3 lock A, 4 lock B, 5 to 7 auto
   * -
     -
     -
     - loss_limit
     - 11:8
     - 2
     - consecutive releases without a frame before a loss
   * - 0x00C
     - STATUS
     - r
     - active
     - 0
     - 0
     - live active branch (1 = B)
   * -
     -
     -
     - lost_a
     - 1
     - 0
     - branch A lost
   * -
     -
     -
     - lost_b
     - 2
     - 0
     - branch B lost
   * -
     -
     -
     - aligned
     - 3
     - 0
     - a sequence runs with a measured skew, and both branches are enabled and not lost
   * - 0x010
     - SNAPSHOT
     - r_wpulse
     - busy
     - 0
     - 0
     - a write starts a snapshot, busy until it is done
   * - 0x014
     - SKEW
     - r
     - skew
     - 15:0
     - 0
     - signed skew (B minus A) at the last snapshot
   * - 0x040
     - SWITCHOVERS
     - r
     - count
     - 15:0
     - 0
     - changes of the active branch
   * - 0x044
     - A_FRAMING
     - r
     - count
     - 15:0
     - 0
     - branch A frames aborted and runs of stray beats
   * - 0x048
     - B_FRAMING
     - r
     - count
     - 15:0
     - 0
     - as A_FRAMING, branch B
   * - 0x04C
     - A_LATE
     - r
     - count
     - 15:0
     - 0
     - branch A copies dropped as late
   * - 0x050
     - B_LATE
     - r
     - count
     - 15:0
     - 0
     - as A_LATE, branch B
   * - 0x054
     - ALIGN_LOSSES
     - r
     - count
     - 15:0
     - 0
     - sequence restarts and new skew measurements (section 4.3)
   * - 0x058
     - HELD_FRAMES
     - r
     - count
     - 15:0
     - 0
     - frames released after their release time by a held phase (section 4.3)

The lane array has ``LANES`` repetitions, repetition k at 0x100 + 0x40 x k, so lanes 0 to 3 start at 0x100, 0x140,
0x180 and 0x1C0. Offsets +0x24 to +0x3C of each repetition are unmapped. Every register is mode r with one field
``count`` in bits 15:0, default 0.

======  ===============  ===========================================================
Offset  Register         Counts, per lane and frame sent
======  ===============  ===========================================================
+0x00   A_SYMBOLS        symbols corrected by branch A's decoder when it succeeded
+0x04   A_CODEWORDS      codewords branch A's decoder corrected (success, count > 0)
+0x08   A_FAILED         branch A copies complete but not decoded
+0x0C   B_SYMBOLS        as A_SYMBOLS, branch B
+0x10   B_CODEWORDS      as A_CODEWORDS, branch B
+0x14   B_FAILED         as A_FAILED, branch B
+0x18   MERGED_USED      codewords sent from the merged decoder
+0x1C   MERGED_FAILED    codewords sent from the merged decoder with fail set
+0x20   UNFLAGGED        disagreements beyond the 16th, not erased
======  ===============  ===========================================================

Counters count released frames that are not suppressed.

6.3 Snapshot and control crossing
---------------------------------

A write to SNAPSHOT sets ``busy``. The request crosses to ``clk``, where at one edge every live counter is copied
to its held copy and restarts from that cycle's events, and the acknowledge returning clears ``busy``. Held copies
and SKEW are valid while ``busy`` is 0.

CTRL is copied to ``clk`` by a free-running handshake. The ``clk`` copy follows a write within 10 ``pclk`` cycles of
the write's access edge, and takes 0x203 within 8 ``pclk`` cycles of the end of ``presetn``. ``rst_n`` sets the
``clk`` copy to 0x203, and it takes CTRL again within 2 ``pclk`` cycles of the end of ``rst_n``. A write during
``rst_n``, or up to 2 ``pclk`` cycles before it, reaches the copy within 11 ``pclk`` cycles of the end of ``rst_n``,
and the copy can show the value before the write in between. The aligner takes ``en_a``, ``en_b`` and ``loss_limit`` at each release, and the selector takes ``sel_mode`` at each
selection. STATUS bits cross through two-stage synchronizers.

7 TAP and memory BIST
=====================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary register. Capture-IR loads 0001.

============  =======  ===================================================================================
Instruction   Code     Data register
============  =======  ===================================================================================
IDCODE        0001     32 bits, 0x15457001 (after reset)
BYPASS        1111     1 bit, also for every unused code
MBIST_CTRL    0010     1 bit. Update-DR with 1 starts a BIST run
MBIST_STATUS  0011     2 + 5 x ``LANES`` bits (22), LSB first: [0] busy, [1] done, [2+i] pass of macro
                       i = 5 x lane + m (m: 0 deskew A, 1 deskew B, 2 delay A, 3 merged, 4 delay B)
============  =======  ===================================================================================

[F5] The TAP controller and its registers reset straight from ``trst_n``, so the first ``tck`` rising edge after
``trst_n`` rises, with ``tms`` at 0, leaves Test-Logic-Reset. ``tms`` must be 1 while ``trst_n`` rises.

A BIST run applies March C- at 160 MHz to every macro, one engine per lane. ``done`` is set when all engines finish,
with a pass bit per macro. While BIST runs, traffic is stopped: both branches count as disabled, the frames in
flight are cut (``tx_valid`` drops), and the first frame after the run starts a new sequence.

8 Requests that meet
====================

The outcome where two requests meet on one address or resource is as follows.

==========================================  =======================================================================
Requests                                    Outcome
==========================================  =======================================================================
SNAPSHOT write while ``busy``               ignored, no second snapshot
Counter event in the snapshot's cycle       counted in the new live period, not in the held copy
Held-copy or SKEW read while ``busy``       value is either the old or the new copy, so software waits for busy 0
CTRL write while a frame is in flight       enables and loss limit apply from the next release, ``sel_mode``
                                            from the next selection
CTRL write and a switchover together        independent, and both take effect from the next release
Switchover and the next frame's release     the switchover applies to every frame released later than 4 cycles
                                            before it
Two releases against the decoders           a release whose copies were all cut is cut short by the next one
                                            (rule 4), other releases are at least 255 cycles apart
Two copies of one tag on one branch         the second is late, unless the first's release was suppressed [F1] (rule 6)
Partner arriving as a copy's timeline ends  the pair is released, since arrival is handled before the timeline
BIST start while traffic runs               traffic is cut at the start and resumes with a new sequence after done
MBIST_CTRL start while BIST ``busy``        ignored
APB access and a ``clk`` reset              answered normally, live state reads as reset
==========================================  =======================================================================

9 Resets
========

Each reset acts on its own domain alone. The held counters and SKEW belong to the APB domain, because ``pclk``
reads them, although they are loaded on ``clk``. Assertion is asynchronous and clears the domain at once. The ``clk``
and ``pclk`` resets are released through a two-stage synchronizer, so their domain leaves reset on the second edge
after the port rises. The minimum lengths below let that synchronizer and every 4-phase handshake with another
domain settle, which needs the domain's own clock to run. The ``rst_n`` figure covers the ``pclk`` side of the
snapshot and control handshakes, which needs up to three ``pclk`` edges (60 ns) to see an acknowledge fall before
the ``clk`` side may raise it again.

===========  ==================  =================================================================================
Reset        Minimum length      Effect on its own domain
===========  ==================  =================================================================================
``rst_n``    16 ``clk`` cycles   Frames in flight are cut, slots and sequence cleared, active branch A, live
                                 counters 0, BIST engines stopped with ``done`` 0, ``tx_*`` 0. Held copies, SKEW
                                 and the MBIST pass bits are kept. A snapshot request pending in ``pclk`` is
                                 completed after ``clk`` leaves reset.
``presetn``  4 ``pclk`` cycles   CTRL returns to 0x00000203 (then copied to ``clk``), held copies and SKEW 0,
                                 ``busy`` 0, ``pready`` 0 until the synchronized release. Live counters are kept.
``trst_n``   1 ``tck`` cycle,    TAP in Test-Logic-Reset with IDCODE selected. The MBIST start handshake returns
             ``tms`` 1 at rise   to idle without starting a run, and a BIST run in progress continues.
===========  ==================  =================================================================================

No port accepts a transfer while the logic behind it is in reset. Receive beats are ignored until ``clk`` leaves
reset, ``pready`` is 0 while ``pclk`` is in reset, and the TAP stays in Test-Logic-Reset while ``trst_n`` is low.

10 Modes
========

In ``func`` (``test_mode`` 0, ``scan_en`` 0) the block runs traffic and memory BIST at speed. In ``shift``
(``test_mode`` 1, ``scan_en`` 1) every clock runs at 20 MHz, the internal resets follow the reset ports directly,
the macros' memory enables are held low and the clock gates are forced open.
