=========================================================================
Run r20: release 1.4, the waits after a cut symbol mended, laid out again
=========================================================================

1 Runs
======

========= ============================================================ ==============================
Run       What ran                                                     Verdict
========= ============================================================ ==============================
r19       ``make signoff`` from a clean checkout of 0cae376, stopped   stopped, no sign-off
          in its global route stage to take the ECO stage's port
          driver fix; its placed database served the ``rtl`` check
          below
r20       ``make signoff`` from a clean checkout of 99d552d into an    SIGNOFF FAIL (26 passed;
          empty build folder, once                                     failed: clocks, rtl, rebuilt,
                                                                       record), section 7
r21       ``make signoff`` at 5c7c8c2 in r20's build folder, which     SIGNOFF FAIL (28 passed;
          redid only the ECO stage and what follows, with the leaf     failed: rebuilt, record)
          buffer step of section 5
r21r      the recording run of the sign-off command on r21's final     SIGNOFF PASS (29 passed)
          database, from a checkout at 56a2ea5 holding r21's views
r21rel    the release run (``--release``) on the same database, from   SIGNOFF PASS (30 passed)
          a checkout at b86451f
========= ============================================================ ==============================

.. image:: r21_layout.png
   :width: 480

.. image:: r21_clocks.png
   :width: 480

The first picture is ``make layout-image`` of r21's final database
(macros, placed cells, pins by edge); the second is the flow's clock view
of r21's ECO variant, scaled.

2 The waits after a cut symbol
==============================

Release 1.3's mend left three causes of waits that no tap update needed.
The tap fetcher held a read of a word while a write-back of that word had
left the updater and was not yet done, and the flush emptied the tap queue,
so a write-back that left the updater in the flush cycle found no entry to
be forwarded into and the start bin waited for its read-modify-write. A
lone read-modify-write that had already read gave way to no filter read,
so the read of word 0 at a flush waited for the lock of another word's
write-back on macro 0. The updater closed a cut symbol's last partial word
only when the next start bin reached U3, so a bin of the next symbol in
that word waited on its own symbol's start bin.

The patch eco/wait/rtl.patch (commit 0cae376) issues every filter read at
once and copies the write-backs of its word that wait in the write-back
queue, or are accepted at the issue edge, into the new entry in the next
cycle. The read of word 0 that a waiting start bin needs goes ahead of
every write-back on macro 0, and a read-modify-write that has read drops
its data and starts again. The updater closes a word as soon as the next
bin in S1 to U3 is a bin 0.

The bench now holds each bin that reads a tap word which an earlier train
symbol adapted to leave at most 12 cycles after that adapting bin's output
(eco/wait/tb.patch), and every other bin to 8. The framing run places the
cut-symbol cases on exact cycles. The largest latency of the next symbol's
bins, with bins 1 to c - 1 of a train symbol cut at c bins one each cycle
and ending g idle cycles before the next start beat, is given in the
following table (framing run; release 1.3's RTL on the left of each cell,
release 1.4's on the right, an asterisk where a bin of release 1.4 leaves
later than 8 cycles because it waits for an update).

===== ====== ====== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== === ===
c \ g 0      1      2      3      4      5      6      7    8    9    10   11   12  13
===== ====== ====== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== === ===
2     16/16* 15/15* 14/14* 13/13* 12/12* 11/11* 10/10* 9/9* 9/8  12/8 11/8 10/8 9/8 8/8
4     15/15* 14/14* 13/13* 12/12* 11/11* 10/10* 9/9*   9/8  12/8 11/8 10/8 9/8  8/8 8/8
6     13/13* 12/12* 11/11* 10/10* 9/9*   9/8    12/8   11/8 10/8 9/8  8/8  8/8  8/8 8/8
8     11/11* 10/10* 10/9*  10/8   12/8   11/8   10/8   9/8  8/8  8/8  8/8  8/8  8/8 8/8
9     10/10* 9/9*   9/8    12/8   11/8   10/8   9/8    8/8  8/8  8/8  8/8  8/8  8/8 8/8
10    9/9*   9/8    12/8   11/8   10/8   9/8    8/8    8/8  8/8  8/8  8/8  10/8 9/8 8/8
12    12/8   11/8   10/8   9/8    8/8    8/8    8/8    8/8  8/8  8/8  8/8  8/8  8/8 8/8
15    9/8    8/8    8/8    8/8    8/8    8/8    8/8    8/8  8/8  8/8  8/8  8/8  8/8 8/8
16    8/8    8/8    8/8    8/8    8/8    8/8    8/8    8/8  8/8  8/8  8/8  8/8  8/8 8/8
19    8/8    8/8    8/8    8/8    8/8    8/8    8/8    8/8  8/8  8/8  8/8  10/8 9/8 8/8
38    8/8    8/8    8/8    8/8    8/8    8/8    8/8    8/8  8/8  8/8  8/8  10/8 9/8 8/8
===== ====== ====== ====== ====== ====== ====== ====== ==== ==== ==== ==== ==== === ===


Cases A, B and C of the specification (cut at 2, 12 and 38 bins with the
update done) leave at 12, 12 and 10 on release 1.3's RTL and at 8 on
release 1.4's. The bench with release 1.3's RTL fails the framing run on
95 bins, and with the bound one cycle tighter (11) on 78 bins of release
1.4's RTL. The largest latency of a waiting bin is 26 cycles, the full
symbol after a 2-bin and a 1-bin train symbol back to back, against its
bound of 27.

3 Equivalence and the port driver
=================================

Release 1.3's ``rtl`` failure came from synthesis merging ``fetch_bin[1]``
into ``fetch_bin[0]`` in the history reader, two bits that are 0 in every
state reachable from reset. The same patch keeps only ``fetch_bin[10:2]``
in a register. Before the layout was finished, the ``rtl`` check was run
on r19's placed database with the pending row left out, and passed; r20
passed it as well, so its row left signoff/pending.

The timing models gave ``tx_tready`` the tables of its driver. On r18
global placement had hung the port on a BUFx16f wire buffer, whose tables
start at 11.52 fF, above the specification's 5 fF load. The ECO stage now
resizes such a driver, after its last repair, to the strongest buffer of
its threshold voltage whose tables start at or below the port load, and
the hold touch-up stops if one is left. A trial of the ECO repair on r18's
base database turned wire8949 into a BUFx6f (2.88 fF), with setup at the
port going from 155.9 to 161.8 ps. In r20 no output had such a driver
("eco: 0 output port drivers resized"), and the models check passed:

.. code-block:: text

   MODELS PASS: setup and hold at every input, clock-to-output at every output
   PASS every port group within 1.0 ps of sign-off

4 Utilisation
=============

The mend adds about 270 um2 of cells at synthesis (58,163 cells against
55,930 for release 1.3). CI's floorplan check of r20's placement failed:

.. code-block:: text

   FAIL utilisation        54.6% of the frozen core at the floorplan, target 52% +/- 2

It took the starting utilisation from the floorplan database, after the
floorplan stage's timing repair had sized the cells, where the final
check of ``make signoff`` and the outline rule of the specification
(section 8) take it from synthesis. The repair adds 1.4 points on both
r18 and r20 (54.0% against 52.6%, 54.6% against 53.2%). Since commit
7567ec9 both checks read synthesis, with the window of 52% +/- 2
unchanged. The block is 53.2% from synthesis and 56.2% once routed.

5 The clock pin slew
====================

The sign-off run inside r20's ``make signoff`` failed ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 402 s
           fail slew/func/TT: 64.797 ps (at most 60), u_tap_scheduler/gen_entry[2].gen_lane[0].data[64]$_DFF_P_/CLK; 5 of 8361 pins over

The slew was nearly the same at every corner (66.4 ps at SS, 64.8 ps at
TT, 65.4 ps at FF in the project's clock report), so a wire set it, not a
cell. At TT the leaf buffer of that register drove its output at 9.1 ps,
and the register's clock pin read 59.8 ps on the rising edge after 17.7 ps
of wire. The buffer stood at (129.6, 88.8) um and its 12 registers at
x = 154 to 172 um, 34.7 um from their centre; the same held for the
matching buffer of entry 0 (34.4 um). On r18 the farthest leaf buffer had
stood 26.7 um from its registers, with 41.3 ps at TT.

After its clock edits the ECO stage now moves each clock buffer that
drives only flip-flop clock pins, and stands more than 25 um
(``MARAPI_ECO_LEAF_OFFSET``) from their centre, to that centre, and
legalisation places it with the other new, resized and moved cells. Run
r21 redid the ECO stage on r20's base database with this step:

.. code-block:: text

   eco: leaf buffer clkbuf_1_1__f_u_tap_scheduler\/gen_entry\[2\].gen_lane\[0\].lane_clk_clone_1 moved 34.7 um to the centre of its 12 registers
   eco: leaf buffer clkbuf_1_1__f_u_tap_scheduler\/gen_entry\[0\].gen_lane\[0\].lane_clk_clone_1 moved 34.4 um to the centre of its 12 registers
   eco: leaf buffer clkbuf_1_0__f_u_echo_filter\/clk_s1_clone_3 moved 28.0 um to the centre of its 14 registers

After the step, the sign-off command's clock check passed in r21, and the
project's clock report gave the following slowest leaf nets at TT:

.. code-block:: text

    slew_ps  span_um  fanout  net
       56.5     70.2       8  clknet_2_2__leaf_u_tap_scheduler/wdata_clk
       42.7     69.4       3  clknet_split_clk_core_2_4
       42.7     57.9       4  clknet_split_clk_core_1_8

The worst pin, 56.5 ps against 60, is now on the tap scheduler's write
data register, whose eight leaf loads lie 70 um apart; its buffer stands
among them, so the step does not touch it, and its margin is 3.5 ps.

6 Flow
======

The flow's figures by stage are given in the following table (SS,
placement parasitics up to global route, the ECO stage's extraction after
it).

================================ ========== ======== ======== ==========
Stage                            WNS (ps)   TNS (ns) Hold     Cell area
================================ ========== ======== ======== ==========
Detailed placement (r20)         -35.0      -0.485   -        8,328 um2
Tree stage, after repair (r20)   +12.8      0        +14.0    8,670 um2
Global route, after repair (r20) +12.5      0        +14.0    8,948 um2
Detailed route, base (r20)       -9.4       -0.013   +5.1     -
ECO stage, after repair (r20)    +25.4      0        +14.0    -
ECO stage, routed (r20)          +25.9      0        +8.0     8,864 um2
ECO stage, after repair (r21)    +33.6      0        +14.0    -
ECO stage, routed (r21)          +30.1      0        +9.4     8,864 um2
================================ ========== ======== ======== ==========

Global route had no overflow. The base route ended with 0 violations after
52 minutes (peak 30.3 GB), and the ECO stage's route of the whole block
from guides with 0 after 49 minutes (peak 29.3 GB). r20 took 2 h 52 min in
all; r21, from its ECO stage on, took 1 h 47 min, beside CI's run of
5c7c8c2 on the same machine.

7 Sign-off
==========

The sign-off run inside r20's ``make signoff`` ended SIGNOFF FAIL with 26
checks passing. It failed ``clocks`` (section 5), ``rtl`` only because the
pending row then covered nothing, ``rebuilt`` and ``record`` because the
committed views and figures were release 1.3's. ``bench``, ``coverage``,
``mutants`` and ``gatesim`` passed with the bench of 99d552d: 28 of 30
mutants caught over all modules and 17 of 20 in control logic, lines
99.3% and branches 99.2%.

The sign-off run inside r21's ``make signoff`` passed ``clocks`` and
``rtl`` and failed only ``rebuilt`` and ``record``, on the views and
figures of release 1.3 that its checkout still held. With r21's views
committed (56a2ea5), the recording run r21r on r21's database ended as
follows:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  rtl          6 of 6 items passed, 602 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marapi_ec: 29 passed; not applicable: lock, frozen, antenna, levels, record

The release run r21rel at b86451f, with r21r's figures in
runs/signoff.csv, ended ``SIGNOFF PASS marapi_ec: 30 passed; not
applicable: lock, frozen, antenna, levels``, its ``record`` check passing
19 of 19 items.

Setup is +30.1 ps at SS and hold +9.4 ps at FF, in both modes; clk_core
insertion is 336.1 ps and skew 65.4 ps at SS, clock pin slew at TT 56.5
ps; power is 74.38 mW at TT on the workload and the static drop 0.87% on
VDD. The project's checks passed on r21: the clock report, the SLVT share
(2.4% of 62,213 cells), the scan shift of all nine chains (8,343
flip-flops), the four-state reset check of the final netlist, the
floorplan check on the final database (53.2% from synthesis), the models
check and the hand-off port timing (every group within 0.62 ps). The
latency of bins that wait for a tap update stays a listed miss
(``latency_wait`` in signoff/pending): the sign-off command's goal reads
the bench's latency figure, which counts only the bins that wait for no
update.

8 Not checked
=============

* The largest wait latency (26 cycles) is that of the cases that the
  framing run places. It is bounded, for every arrangement, by the rule
  that the bench holds, 12 cycles after the adapting bin's output, and not
  by a figure of its own.
* The chains of cut symbols in the framing run use transmit symbols of one
  beat, so tap 0's X is zero for most of their bins.
* Mutants 20, 23, 90, 101 and 104 survive and are proved equivalent by the
  project's invariant proofs (specification, section 10.2), which assume
  ``scan_en`` low and treat each clock gate as an enable.
* The port driver step did not act in r20 or r21, because no output had
  such a driver; it was seen to act only in the trial on r18's database.
* r21 is not a ``make signoff`` from a clean checkout: it redid the ECO
  stage and what follows in r20's build folder, whose earlier stages are
  those of 99d552d, identical in content at 5c7c8c2 by their checksums.
