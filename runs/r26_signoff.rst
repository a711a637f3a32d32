====================================================================
Run r26: release 1.7, the host write's wait for the write-back queue
====================================================================

1 Runs
======

The runs of release 1.7 are listed in the following table.

========= ============================================================ ==============================
Run       What ran                                                     Verdict
========= ============================================================ ==============================
r26a      ``make signoff`` from a clean checkout of 6e23e23 into an    stopped in the ECO stage's
          empty build folder                                           route; routed base flow +10.3
                                                                       ps setup, -13.6 ps hold before
                                                                       the ECO stage, no DRC error
========= ============================================================ ==============================

Run r26a laid out the first form of the patch, with four write-back queue
entries at every T. CI measured that RTL's starting utilisation at 54.2%
(section 2), so r26a was stopped; its layout is not a release. Its ECO
stage had brought setup to +28.8 ps and hold to +14.0 ps on its placement
estimate before the route:

.. code-block:: text

   eco after repair: setup 28.8 ps (0.0 ps total), hold 14.0 ps, 0 slew and capacitance pins over their limits

2 The host write and the write-back queue
=========================================

At T = 4 a host TAP_DATA write whose read-modify-write started as a train
symbol cut short closed its last words lost a tap write-back. The host's
read holds the write-back queue's head for two cycles. It was granted on
an empty queue in the cycle in which the cut symbol's second partial
write-back of tap word 0 arrived, because the grant tested the queue
before that arrival. The start bin's read of word 0 then took macro 0
ahead of the head, and the cut symbol's words 1, 2 and 3 arrived at
cycles 26, 28 and 29, the last closed at once because the next bin was a
start bin. The fourth write-back found three queued and none leaving and
overwrote the head, so bin 6 of the next symbol left with a wrong value.
The comment that sized the queue at three entries counted a partial word
and a host read-modify-write, but not the read of word 0 or the early
close of the last word.

``eco/host_queue/rtl.patch``, applied after the queue patches, makes a
host write start only while at most one full write-back is queued
(``wb_backlog`` low, beside the earlier test of a partial head) and gives
the queue a fourth entry where a tap word holds two bins (T = 4). The
count behind the depth: from a host write's start its read holds the head
for two cycles, a partial word behind it holds the head for three more,
and the read of word 0 can defer the merged word to one further write
cycle. In that window a symbol cut short closes at most three more words
at two bins a word and two at three or more. This count is an argument
from the RTL, not a proof. The first form of the patch (commit 6e23e23)
gave every T four entries. At T = 3 that added 276 flip-flops (8,620 scan
flip-flops against 8,344), and CI's floorplan check on a clean clone of
a03d56d measured 54.2% starting utilisation against 52% +/- 2:

.. code-block:: text

   FAIL utilisation        54.2% of the frozen core from synthesis, target 52% +/- 2

Commit bb626cd keeps three entries at three or more bins a word, as the
count allows. Host reads, which do not hold the head, are unchanged, and
a host write on an idle block starts in the same cycle as before.

The queue case of ``tests/taps/run.sh`` gained a directed part (commit
3f71caa): 123 passes of a host write to bin 23 of the last tap, planned at
every cycle from -1 to 39 after the cut symbol's start beat, three times
each, with the symbols of the failure on exact cycles. The model accepts
the write before the last symbol or after it. On release 1.6 the case
stops in pass 30, whose write the scheduler took at cycle 21:

.. code-block:: text

   [7049000] %Error: marapi_tap_scheduler.sv:1118: Assertion failed in
     marapi_ec_tb.dut.u_tap_scheduler.a_write_back_no_overflow: 'assert' failed.
   TAPS FAIL: queue case at T = 4

With the mend it passes (51,007 cycles, 0 errors, 95 writes landed before
the last symbol and 28 after it). With the assertion made a print on
release 1.6, passes 30, 34 and 38 overflow, and each is followed by a wrong
bin 6 of the last symbol.

A probe outside the committed tests added host writes to untrained bins
(100 to 107) to the queue case's random traffic, on half of the cut
symbols, and counted the queued write-backs with a monitor in the tap
scheduler. The following table lists its runs, each of 1,000,000 planned
cycles a seed unless noted.

======= ========================= ===== ================================ ==============================
T       RTL                       Seeds Most write-backs queued          Result
======= ========================= ===== ================================ ==============================
4       release 1.6               5-12  3, then overflow                 ``a_write_back_no_overflow`` in
                                                                         seeds 6, 7 and 8
4       6e23e23 (same RTL at T=4  1-28  4 in seeds 6, 7, 8, 18, 19, 21,  no assertion, no wrong output
        as bb626cd)                     22 and 24, else 3                (seeds 1-4 of 300,000 cycles)
3       bb626cd                   1-8   3 in seeds 2-8, 2 in seed 1      no assertion, no wrong output
2       bb626cd                   1-8   3 in seeds 3 and 5, else 2       no assertion, no wrong output
======= ========================= ===== ================================ ==============================

Release 1.6 overflowed in the seeds and at the cycles where the mended
RTL held four write-backs. Every run of the probe, release 1.6's
included, also reported start bins 9 or 10 cycles after their transfer
against the limit of 8. In seeds 1 and 2 at T = 4 (300,000 cycles) both
RTLs gave the same late outputs at the same cycles. A second monitor, on
seed 1, showed the start bin's read of word 0 locked out of macro 0 by a
host write's read there (``lock[0]`` with ``host_rmw`` high and
``host_macro`` 0) before each of the 52 late start bins. That miss is
older than this mend and is listed in signoff/pending as
``latency_host``.

3 What failed or was not checked
================================

* The depth of the write-back queue rests on the count of section 2, an
  argument from the RTL. No proof bounds the queue's occupancy, and the
  probe's runs are simulations of chosen traffic.
* With four entries and without the host write's wait, the eight T = 4
  seeds that had reached four queued write-backs (6, 7, 8, 18, 19, 21, 22
  and 24) also stayed at four with no assertion. No run showed a case that
  the wait alone prevents; the wait is kept because the count needs it.
* With the wait and three entries at T = 4, the queue case's sweep still
  overflows at 7,049 ns, as on release 1.6, so the fourth entry is what
  the failure of the sweep needs.
* The probe's generator change and its monitors are not in the
  repository. They added ``running_tap_write`` calls to the random part
  of the queue case and two ``$display`` monitors to a copy of the patched
  tap scheduler.
* The late start bins of the probe (``latency_host``) are not mended.
