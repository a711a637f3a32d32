==========================================================================
Run r24: release 1.5, the write-back queue at T = 4 mended, laid out again
==========================================================================

1 Runs
======

The runs of release 1.5 are listed in the following table.

========= ============================================================ ==============================
Run       What ran                                                     Verdict
========= ============================================================ ==============================
r22       ``make signoff`` from a clean checkout of 96fa54d (the held  stopped, no sign-off
          write alone), stopped in its tree stage
r23       ``make signoff`` from a clean checkout of e6459e7, placement ended in the ECO stage's
          density 0.40                                                 routing for want of memory
r24       ``make signoff`` from a clean checkout of d1490f7 into an    SIGNOFF FAIL (27 passed;
          empty build folder, placement density 0.50                   failed: clocks, rebuilt,
                                                                       record); clock report and
                                                                       hand-off timing fail
r24r      the recording run of the sign-off command on r24's final     SIGNOFF FAIL (28 passed;
          database, from a checkout at 6ca557c holding r24's views     failed: clocks)
========= ============================================================ ==============================

r23 and r22 used the bench of their commits, which still passed the block's
parameter from the bench, so their sign-off would also have failed design,
mutants and gate simulation (fixed in 7e1a283, before r24).

.. image:: r24_layout.png
   :width: 480

.. image:: r24_clocks.png
   :width: 480

The first picture is ``make layout-image`` of r24's final database
(macros, placed cells, pins by edge); the second is the flow's clock view
of r24's ECO variant, scaled.

2 The lost write-back at T = 4
==============================

At T = 4 a tap word holds two bins. After a train symbol cut at 7 bins,
with bins 1 to 6 on cycles 12 to 17 and the next start beat on cycle 25,
the updater requests write-backs of word 0 at cycles 12 and 23 (the gap
closes the word early, so each half is a read-modify-write), of words 1
and 2 at 25 and 27, and of word 3 at 28. At cycle 26 the flush's read of
word 0 for the next start bin took macro 0 from the read-modify-write of
word 0, which had already read, and that write-back started again with a
second read. At cycle 28 the three-entry queue still held words 0, 1 and
2, none left it, and word 3 overwrote the entry at its head. The queue
case of the bench at T = 4 (``tests/taps/run.sh``) shows it on release
1.4's RTL:

.. code-block:: text

   [258000] %Error: marapi_tap_scheduler.sv:1101: Assertion failed in
   marapi_ec_tb.dut.u_tap_scheduler.a_write_back_no_overflow: 'assert' failed.
   TAPS FAIL: queue case at T = 4

With the assertion switched off (``+verilator+noassert``) bin 6 of the next
symbol leaves as ``00bdfff0`` against the model's ``00b9ffd8``, and the tap
reads after it differ.

The patch ``eco/queue/rtl.patch`` (commit 96fa54d) keeps the read of a
read-modify-write that yields macro 0. Its merged word waits in the write
data register and is written like a full word as soon as the macro is
free, ahead of every other write-back, so the head of the queue waits for
one read instead of two. With this patch alone the queue case no longer
overflows, and bin 6 and every tap read are bit-exact.

3 A late bin at T = 4 after a cut at 5 bins
===========================================

The queue case also places a train symbol cut at 5 bins, bins 1 to 4 on
cycles 11, 14, 15 and 16 and the next start beat on cycle 25. Bin 4 is the
only bin of word 2, whose partial write-back is requested when the next
start bin enters S1. A read-modify-write went ahead of the prefetcher and
locked macro 2 for three cycles, just as the prefetch of word 2 for the
next symbol was due, so its bins 4 and 5 entered S1 three cycles late and
left at edge 9. Release 1.4 gives the same 9 in this arrangement with a
full symbol before the cut, and in random runs of the same traffic.

.. code-block:: text

   LATE output 64 symbol 4 bin 4 latency 9 limit 8, outside the wait exception
   FIGURE latency_cycles 9
   BENCH FAIL 1 errors

Commit e6459e7 lets a write-back that is alone in its queue give way to a
filter read of its macro, as a full one already did. With more than one
entry waiting the write-back goes first, so the queue still drains. The
filter read takes the write-back's lanes from the queue copy (specification,
section 5.2). The queue case then passes:

.. code-block:: text

   FIGURE latency_cycles 8
   FIGURE wait_latency_cycles 12
   queue: 6479 outputs, 13152 transmit beats, 281 actions, 21503 core cycles, 0 errors
   BENCH PASS
   TAPS PASS: queue case at T = 4

The twelve runs of the block's bench at T = 3 pass with both commits, with
the same figures as release 1.4 (8 without a wait, 26 with one).

4 Longer random runs
====================

The random part of the queue case was generated afresh for each seed at
1,100,000 planned cycles (``tests/taps/run.sh --taps T --cycles 1100000
--seeds ...``), with ``out_tready`` high, FREEZE writes and resets. The
runs are not part of CI. Their results on the RTL of commit e6459e7 are
given in the following table.

=== ===== ================ ======================================================
T   Seeds Cycles each      Result
=== ===== ================ ======================================================
4   1-6   982,298-991,327  pass: no assertion, no wrong output or tap, no late bin
3   1, 2  949,273-951,171  pass
2   1, 2  908,683-910,396  pass
=== ===== ================ ======================================================

Release 1.4's RTL stopped on ``a_write_back_no_overflow`` in each of seeds
1 to 5 at T = 4, at about cycles 71,420, 257,602, 150,606, 453,603 and
13,324. The RTL of commit 96fa54d passed the same seeds without an overflow
but failed the latency rule on 50 to 86 bins per run, each bin 4 or 5 at 9
cycles, the arrangement of section 3.

Two more runs at T = 4 (seeds 11 and 12, 1.88 million cycles each) drew
``out_tready`` at random instead. They had no assertion and no wrong output
or tap, and failed only on latency, which section 6 explains.

5 Latency sweeps
================

The latency after a transmit symbol shorter than NBINS, and the wait for a
tap update, were measured on the RTL of commit e6459e7 with a copy of the
bench that prints each output's latency, built at T = 2, 3 and 4. In all,
the sweeps ran 3,000 random chains of receive symbols of 1 to NBINS - 1
bins (1,000 per T, NBINS 24 to 100, with gaps, early and late transmit
beats, input bubbles, with and without training), 42 climbs of 1,500 steps
that searched for longer latencies, 10,200 directed runs of the
arrangements of the interface specification's table, and the framing run
at each T. The largest figures are given in the following table.

================================================= ========= ========= =========
Figure                                            T = 2     T = 3     T = 4
================================================= ========= ========= =========
Short transmit symbols, each whole before its     16        16        16
receive start
The same when an earlier symbol was not whole     17        16        16
Own beats in, next transmit start beat not yet    18        18        18
Waiting bin after its adapting bin's output,      19        18        18
short transmit symbols
Waiting bin after its adapting bin's output,      12        12        12
transmit symbols of NBINS bins
Cut at 2 bins, next start beat at once            16        16        16
Cut at 2 bins, d = 2 to 8 cycles later            17 - d    17 - d    17 - d
Cut at 1 bin after a flush, one-beat transmit     18        18        18
symbol next
2-bin and 1-bin train symbols, then a full one    26        26        26
================================================= ========= ========= =========

Over about 2.16 million bins of these runs, no bin that waited for no
update and whose transmit symbol had NBINS bins left later than 8 cycles,
and no waiting bin with such transmit symbols left more than 12 cycles
after its adapting bin's output. Compared with the RTL of 96fa54d, 13 of
the 3,000 random runs changed, each with two bins one cycle faster
at T = 2 and 3 and three cycles faster at T = 4 (from 9 to 6). No bin got
slower. The climbs are searches, so 16 is the largest latency measured,
not a proven bound. The history path that sets it (writer, reader and
sequencer) gives 16 along its uninterrupted course, and a history read
that goes ahead of the pending write can add a cycle, which the 17 at
T = 2 shows.

6 Random out_tready with cut symbols
====================================

With ``out_tready`` drawn at random, the random part of the queue case
gave late bins on release 1.4's RTL and on the present one alike (89 and
79 at T = 3 on seed 11, about 300 per run at T = 4). Each had
``out_tready`` low one or three edges before its receive transfer, and
none was late with ``out_tready`` high throughout. The stages freeze two
edges after ``out_tready`` falls, and ``rx_tready`` falls one edge after
it, so a bin can be transferred just before a frozen edge that it then
meets. The testbench counts such a bin as unstalled, because ``out_tready``
was high from its transfer to its output. The following table gives the
classes that a probe of these runs found.

===== ========================================================== ==========
Class Bin                                                        Latency
===== ========================================================== ==========
A     start bin after a symbol cut short, transferred one edge   9
      after a single low edge of ``out_tready``
B     bin 1 or 2 queued behind such a start bin                  9
C     bin that waits for a tap update which the stall froze in   10 to 14
      the updater after the adapting bin's output
===== ========================================================== ==========

Classes A and B leave 8 edges at which the stages run after their
transfer, as without a stall. Class C counts its wait from the adapting
bin's output, which the stall does not hold, while the update is held.
The sign-off bench's stall runs use full symbols, whose start bins leave
at 6, so one frozen edge gives 7 and passes. The item is listed as a
weakness of the testbench's latency figure and of the wait's statement
under stalls (release notes, section 8.3).

7 Layout
========

Run r22, a clean ``make signoff`` of the held write alone (96fa54d), was
stopped in its tree stage when the change of section 3 landed. Run r23, a
clean ``make signoff`` of e6459e7, reached the ECO stage. Its global
placement converged at an overflow of 0.1, where run r20's had diverged at
0.195 and gone back to its snapshot, and so spread the cells over the core
at the target density of 0.40, just above the minimum of 0.37. After
detailed placement its wire length was 581,781 um against r20's 519,911 um,
and its worst setup slack -240.8 ps against -35.0 ps. The routed base flow
was at -25.7 ps. The clock, built on that spread, reached the registers of
the write-back queue entries and the updater's word register, behind
clones of their clock gates, late. The ECO stage's skew step measured
them after routing:

.. code-block:: text

   eco_skew: late sinks, round 3: 32 above 346 ps
   eco_skew: sinks arrive from 281.9 to 408.7 ps; edits keep them within 274.0 to 346.0 ps
   eco_skew: u_tap_updater/wb_data[18]$_DFFE_PP_/CLK at 408.5 ps has no delay buffer on its path

One leaf net of the queue's entry 1 spread 71 um, with a sink slew of
133.6 ps at SS on the ECO stage's extraction. The limit of insertion is
350 ps, so r23 could not pass. Its ECO routing was ended by the kernel
(``Killed``, error 137) when r24's routing ran beside it and memory ran
out, so it has no final database.

Run r24 places at a target density of 0.50 (flow/config.mk), with every
other input as r23's. The following table compares the stages.

================================== ================= ================ ================
Figure                             r20 (release 1.4) r23              r24
================================== ================= ================ ================
Placement density                  0.40              0.40             0.50
Wire length after placement (um)   519,911           581,781          471,025
Setup after placement (ps)         -35.0             -240.8           -4.7
Setup after global route (ps)      +12.5             +11.8            +12.3
Setup, routed base flow (ps)       -9.4              -25.7            -20.8
Sink arrivals in the ECO stage, SS 270.6 to 337.2    281.9 to 408.7   316.4 to 361.7
(ps)
Setup, final, sign-off (ps)        +25.9             -                +12.9
Hold, final, sign-off (ps)         +8.0              -                +2.3
Insertion and skew at SS (ps)      not recorded      -                371.4 and 67.5
Clock pin slew at TT (ps)          64.8              -                65.8
================================== ================= ================ ================

r20's figures are those of its own ``make signoff``; release 1.4 is r21,
which redid r20's ECO stage and reached 336.1 ps of insertion and 56.5 ps
of slew. In r24 the clock of every register of the ungated tree passes a
chain of seven BUFx16f delay buffers, which the tree builder put before the
register tree's root to balance it against the clock gates' tree:

.. code-block:: text

   delaybuf_32_clk_core .. delaybuf_38_clk_core   7 x 15.8 ps
   clkbuf_regs_0_clk_core/Y                        1147.2 (clock edge at 976.6)
   u_bin_sequencer/bin_index[0]$_SDFFE_PN0P_/CLK  1271.5

The tree builder's latency balancing (``Balancing latency for clock
clk_core``) inserted 39 delay buffers in r24, 42 in r23 and 28 in r20. The
own clock report and the sign-off command then measured, on r24's final
database and extraction:

.. code-block:: text

   SS func extracted SS.spef 8246 371.4 67.5 73.2 FAIL insertion over 350.0 ps
   fail slew/func/TT: 65.845 ps (at most 60), u_tap_scheduler/pend_zero[0]$_DFF_P_/CLK; 1 of 8362 pins over
   FAIL 30 port groups differ from sign-off by more than 1.0 ps or have no timed path

The hand-off timing check compares the hand-off SDC's port slacks with
sign-off's. Its clk_core reference register now arrives 1.61 ps from
sign-off's mean arrival, against 0.62 ps in r21. Setup, hold, DRC, LVS,
drop, power, equivalence, gate simulation, mutants and every other check
passed on r24. The three misses stand in signoff/pending. A fix of the
tree (fewer delay buffers before the register tree, or a placement that
keeps the registers nearer the clock pin at the southwest) and a single
clean ``make signoff`` remain to be done.

8 What failed or was not checked
================================

* The proof of ``a_write_back_no_overflow`` on the whole block at T = 4
  (SymbiYosys, PDR, with the proof model of ``tests/invariants``) did not
  finish in 90 minutes on the present RTL and is undecided. The queue's
  safety rests on the queue case, the random runs of section 4 and the
  assertion, which stays in the RTL.
* The random runs of section 4 are not in CI; only the committed queue
  case runs at T = 4 in ``make test``. They build the block from a copy of
  the RTL with its top default set to T, and use the project's own SRAM and
  clock gate models.
* The sweeps of section 5 and the probe of section 6 ran on a scratch copy
  of the bench that prints each output's latency; that copy is not
  committed.
* 16 cycles after a short transmit symbol is the largest latency measured,
  not a proven bound.
* r24's clocks, clock report and hand-off timing fail (section 7). No
  single ``make signoff`` of a release 1.5 commit has ended SIGNOFF PASS,
  and r24's own sign-off run also failed rebuilt and record, because its
  commit held release 1.4's views and figures.
