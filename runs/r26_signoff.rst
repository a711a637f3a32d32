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
r26b      ``make signoff`` from a clean checkout of bb626cd into an    stopped after its views and
          empty build folder (3 h 23 min to its views)                 hand-off timing check, which
                                                                       passed; its own sign-off would
                                                                       compare release 1.6's views
r26br     the recording run of the sign-off command on r26b's final    SIGNOFF PASS (29 passed;
          database, from a checkout at 29a398f holding r26b's views    lock, frozen, antenna, levels
                                                                       and record not applicable)
========= ============================================================ ==============================

Run r26a laid out the first form of the patch, with four write-back queue
entries at every T. CI measured that RTL's starting utilisation at 54.2%
(section 2), so r26a was stopped; its layout is not a release. Its ECO
stage had brought setup to +28.8 ps and hold to +14.0 ps on its placement
estimate before the route:

.. code-block:: text

   eco after repair: setup 28.8 ps (0.0 ps total), hold 14.0 ps, 0 slew and capacitance pins over their limits

Run r26b ran every stage of bb626cd at twelve threads. Its sign-off
started with ``rebuilt`` failing on release 1.6's timing models, as it
had to, and was stopped there. Commit 29a398f holds r26b's views, and the
recording run r26br at that commit ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   SIGNOFF PASS marapi_ec: 29 passed; not applicable: lock, frozen, antenna, levels, record

Its figures are committed at b5df8e5. The project's own checks ran on
r26b's database through ``make own-checks``, with the extraction of
r26b's first sign-off run (section 4).

.. image:: r26b_layout.png
   :width: 480

.. image:: r26b_clocks.png
   :width: 480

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

3 Layout
========

The following table compares r26b's stages with those of run r25a
(release 1.6).

================================== ================ ================
Figure                             r25a             r26b
================================== ================ ================
Setup after detailed placement     -4.7             -2.5
(ps)
Sinks after the tree stage's       280.9 to 310.2   266.6 to 299.0
balancing, placement parasitics,
SS (ps)
Hold buffers of the tree stage     3,100            3,277
Setup after global route (ps)      +12.3            +12.7
Setup, routed base flow (ps)       +5.3             -27.1
Sink arrivals in the ECO stage,    286.5 to 326.1   271.9 to 306.0
SS (ps)
Setup, final, sign-off (ps)        +21.4            +27.9
Hold, final, sign-off (ps)         +10.0            +8.9
Insertion and skew at SS (ps)      325.5 and 45.9   307.4 and 34.9
Clock pin slew at TT (ps)          38.7             32.9
Placed cells                       61,793           62,292
Power at TT, workload (mW)         73.48            73.45
Static drop, worst rail            0.77% (VDD)      0.87% (VSS)
================================== ================ ================

The routed base flow missed setup on the host's read data path, from tap
macro 1's read data to ``tap_rdata``, by 27.1 ps. The ECO stage swapped
197 cells of paths short of 25 ps to SLVT and repaired the rest by sizing,
and the final sign-off finds +27.9 ps at SS on the same path. The ECO
stage moved no launching register: one would have stood 75.2 um from the
upper net's driver, and the other would have arrived before the earliest
sink that the stage keeps.

.. code-block:: text

   eco before repair: setup -27.1 ps (-66.9 ps total), hold 4.2 ps, 0 slew and capacitance pins over their limits
   eco_skew: launch u_tap_scheduler/pend_zero[2]$_DFF_P_ short by 11.4 ps: not moved (on clknet_3_7_0_clk_core_regs the register would stand 75.2 um from the driver, the net span 130.3 um)
   eco after repair: setup 26.5 ps (0.0 ps total), hold 14.0 ps, 0 slew and capacitance pins over their limits

4 Project checks
================

The project's checks ran through ``make own-checks`` on r26b's final
database and netlist, with the extraction in ``signoff-extraction``,
which ``make signoff`` writes before the views. The clock report:

.. code-block:: text

   SS      func        extracted SS.spef                    8246         307.4     34.9           37.8  PASS
   TT      func        extracted TT.spef                    8246         244.4     33.7           32.9  PASS
   FF      func        extracted FF.spef                    8246         213.9     35.8           31.5  PASS
   CLOCK TREE PASS: insertion at most 350.0 ps and skew at most 80.0 ps at every corner and mode

The SLVT share (2.7% of 62,292), scan shift (9 chains, 8,344 flip-flops),
final floorplan check (53.4% from synthesis) and models check passed.
``make handoff-timing`` in r26b's ``make signoff`` passed: the hand-off
SDC names ``u_tap_updater/tap[2].component[0].shifted[11]`` for clk_core,
at most 0.64 ps from sign-off's registers at SS and FF, and every port
group lies within 0.65 ps of sign-off.

The four-state reset check of the final netlist failed:

.. code-block:: text

   ERROR unknown control output at 183000: rx_tready x tx_tready 1 out_tvalid 0 cfg_ack 0
   ERROR unknown control output at 186000: rx_tready x tx_tready 1 out_tvalid x cfg_ack 0
   19074 samples, 18715 unknown, 0 outputs, scan_out unknown in 19074
   XCHECK FAIL

The resets are released at 36.4 ns, and the first unknown comes at 183 ns,
after the register port's three writes (NBINS, STEP and CONTROL with
ENABLE). The same check passes on the RTL in ``make test``, and the sign-off
command's gate-level runs of the same final netlist, from three random
starts and from all ones, passed in r26br. The synthesised netlist of
r26b (``1_2_yosys.v``) and the netlist of its routed base flow, before the
ECO stage, fail the check in the same way. A dump of the
final netlist's simulation to 190 ns, traced back through the netlist
from the first unknown states, leads to the tap scheduler's
``fetch_word[7]``, whose output is unknown from the start and stays so
through reset. Its D input under reset is:

.. code-block:: text

   _03590_ = OA21x2(A1 = q, A2 = 0, B = _11704_)     q: fetch_word[7]'s buffered QN, x
   _11704_ = OAI21x1(A1 = 1, A2 = 1, B = q)          = NOT q

that is q AND NOT q, which is 0 for either value of the flop, so the flop
resets in a two-state simulation but stays X in a four-state one, and the
unknown spreads from it once the block is enabled. The check was not changed and the netlist was not mended, so
the item stands in signoff/pending as ``reset_xcheck_netlist``.

5 What failed or was not checked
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
* The four-state reset check of r26b's final netlist fails (section 4).
* No ``make signoff`` from a clean checkout of the release commit ran; r26b
  stopped at its own sign-off, and r26br is a recording run on its
  database.
* r26b's project checks read the extraction of its first sign-off run,
  not that of a full sign-off run in the same folder, as ``make signoff``
  would.
