==========================================================
Run r18: release 1.3, laid out again from the patched RTL
==========================================================

1 Runs
======

========= ============================================================ ==============================
Run       What ran                                                     Verdict
========= ============================================================ ==============================
r18a      ``make cts`` of commit 4e9ad10 on the RTL of release 1.2, in trial, no sign-off
          a scratch folder, with the scan enable constraints being
          written in the working tree (the tree stage's repair read
          those of 2ef14a2)
r18b      ``make place`` of the working tree of f915a5e (the latency   trial, no sign-off
          patch with older comments), in the same scratch folder
r18       ``make signoff`` from a clean checkout of f915a5e into an    SIGNOFF FAIL (19 passed),
          empty build folder, once                                     section 5
r18r      the recording run of the sign-off command on r18's final     SIGNOFF FAIL (25 passed;
          database, from a checkout at 2906e3d holding r18's views     failed: rtl; open: bench,
                                                                       coverage, mutants, gatesim)
========= ============================================================ ==============================

.. image:: r18_layout.png
   :width: 480

.. image:: r18_clocks.png
   :width: 480

The first picture is ``make layout-image`` of r18's final database
(macros, placed cells, pins by edge); the second is the flow's clock view
of r18's ECO variant, scaled.

2 The scan enable
=================

The scan shift SDC held ``scan_en`` at 1, so its 2.0 ns budget timed
nothing, and the flow false-pathed the enable's setup. Repair had then
built the enable's tree without a target: run r11's floorplan check met a
35-deep buffer chain on it, and the SS model of release 1.1 gave
``scan_en`` 2,688.5 ps of setup to clk_core, so an edge that used its
2.0 ns missed the next shift edge by about 33 ps.

The scan shift SDC now leaves the enable free and gives its budget against
clk_core. Its paths into the clk_cfg registers are bounded to 4,880 ps
(the shift period less clk_cfg's uncertainty), in place of the crossings'
one-period bound. The flow times the enable at the functional periods with
the late input delay that leaves its tree the same time as in scan shift.
A first version gave the budget against both clocks and cut the pairs
across the clocks with false paths. CI's early run at b53c173 failed on it:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at constraints/marapi_ec_scan_shift.sdc:87, ...
   FAIL  constrained  18 of 19 items passed
           fail crossings/scan_shift: clk_core to clk_cfg: no bound on the paths to u_reg_port/cfg_rdata[0]$_SDFFE_PN0P_/SE ... and 112 more

The sign-off run inside r18's ``make signoff`` read that version and
failed the same way; the recording run read the fixed one (d4bc45a). With
the enable free, the crossings check also traced the raw resets in scan
shift, so their two reset entries now name both modes.

The enable in scan shift, measured in OpenSTA on r18's final netlist and
the sign-off extraction, is given in the following table.

============================== ================================ ======================
Figure                         Release 1.1 (model of run r16)   Run r18
============================== ================================ ======================
Tree after tree stage (r18a)   -                                about 450 ps at SS
Setup, into clk_core registers -33.3 ps at SS, from the         +1,965.8 ps at SS,
                               model's 2,688.5 ps of setup      +2,323.5 ps at FF
Into clk_cfg registers         -                                +2,097.5 ps at SS
                                                                against the bound
Hold                           not timed                        +66.7 ps at SS,
                                                                +19.0 ps at FF
============================== ================================ ======================

3 The latency mend
==================

With the bench holding the limit in every run (commit 0b175c8), four runs
failed on the RTL of release 1.2. A start bin after a receive symbol cut
short found both word queues on the old symbol; the sequencer raised a
restart, the fetchers registered it, flushed at the next edge and read
word 0 again, while the start bin waited in S0. The patch of f915a5e lets
each fetcher flush and read word 0 in the cycle the start bin reaches the
head of S0, lets the start bin take lane 0 from the captured read data,
and forwards a cut train symbol's later write-backs into the queued tap
word. The largest latency of the bins held to the limit, by run, is given
in the following table (the sign-off command's bench check at commits
0b175c8 and f915a5e).

================ ============== ============
Run              Release 1.2    Release 1.3
================ ============== ============
workload         7              6
stall_pulse      7              7
stall_long       6              6
stall_mixed      7              7
arith            7              7
host             7              7
framing          22, fails      16, fails
control          7              7
reset_traffic    7              7
reset_min_alone  11, fails      8
reset_min_both   11, fails      8
stress           11, fails      8
================ ============== ============

What remains in the framing run is a dependency of the function: after a
train symbol cut at 2 bins whose last bin is followed at once by the next
start beat, bins 0 and 1 of the next symbol left after 16 cycles, and
after a cut at 5 bins, bins 3 and 4 after 13. The cut symbol's last bin
enters S1 just before them, and its updated tap leaves U4 eight cycles
later; a bin of the next symbol that reads that tap cannot enter S1 before
it without changing the adaptation. A scratch sweep at T = 3 measured 16
at cuts of 2 and 3 bins, 13 at 4 and 5, 11 at 6 and 10 at 7 and 8, and
at most 8 for every other cut and for cuts with a gap.

4 Flow
======

The flow's figures by stage are given in the following table (SS,
placement parasitics up to global route, the ECO stage's extraction after
it).

================================ ========== ======== ======== ==========
Stage                            WNS (ps)   TNS (ns) Hold     Cell area
================================ ========== ======== ======== ==========
Detailed placement (r18b, r18)   -23.4      -0.102   -        8,042 um2
Tree stage, after repair         +12.7      0        +14.0    8,354 um2
Global route, after repair       +12.2      0        +14.0    8,591 um2
Detailed route (base)            -37.3      -0.090   +4.2     -
ECO stage, after its repair      +27.0      0        +14.0    -
ECO stage, routed, SS and FF     +24.0      0        +12.8    8,515 um2
================================ ========== ======== ======== ==========

Synthesis gave 7,339 um2 of cells, against 7,023 um2 for release 1.1, so
the starting utilisation of the frozen core is 52.6%. Global route had no
overflow. The base route ended with 0 violations after 48 minutes (21,305
in its first pass, peak 28.0 GB), and the ECO stage's route of the whole
block from guides with 0 after 50 minutes (peak 28.2 GB). The base
route's worst paths ran from tap macro T1's read data to the host read
register ``tap_rdata``, which the ECO stage mended with SLVT swaps and
sizing. Wall times, from the logs: synthesis 3 min, floorplan 1 min,
placement 12 min, tree 8 min, global route 8 min, detailed route 50 min,
finishing 6 min, ECO repair 5 min, ECO route 52 min, hold touch-up and
finishing 10 min, extraction and views 5 min, the sign-off command 23 min
and the project's checks 5 min: 3 h 8 min in all.

5 Sign-off
==========

The sign-off run inside r18's ``make signoff`` ended SIGNOFF FAIL with 19
checks passing; its failures were:

* ``rebuilt`` and ``record``: the committed views and figures were
  release 1.1's. The views of r18 were then committed (2906e3d).
* ``crossings``, ``exceptions`` and ``constrained``: the scan enable
  (section 2).
* ``goals``: the pending row for the latency goal covered nothing, since
  the goal reads the passing runs only (8); the row went.
* ``rtl``: the next states of 808 registers of the history reader, and
  19 SRAM address and write-enable inputs, differ from the RTL's, while
  ``equiv`` proves the final netlist equal to the synthesised one and all
  twelve bench runs give the same outputs on the RTL and both netlists.
  All the registers named lie downstream of the history reader's
  ``fetch_bin``.

Synthesis merged ``fetch_bin[1]`` into ``fetch_bin[0]``. That is right
from reset, because ``fetch_bin`` only takes 0, 12 and sums with 12, so
both bits stay 0, but from a start state where the two RTL bits differ the
netlist's next state differs: with ``fetch_bin`` at 1 against a length of
2 the netlist advances the symbol and the RTL does not, and everything
that ``fetch_bin`` feeds follows. With ``fetch_bin[1]`` tied to
``fetch_bin[0]``, a Yosys SAT proof of the history reader's next states,
outputs and SRAM inputs (RTL read with ``read_slang`` against the module
of the synthesised netlist) found no difference, and a second proof found
``fetch_bin[1:0]`` at 0 in every state reachable from reset. Those proofs
were run outside the repository. Dropping the two constant bits from the
RTL would remove the merge, at the cost of a new layout. With this cause
as a row of signoff/pending, ``signoff run --only rtl`` on r18's database
ended SIGNOFF PARTIAL with ``rtl`` open.

Open under signoff/pending were ``bench`` (the framing run), and
``coverage``, ``mutants`` and ``gatesim``, which fail or are not measured
while that run fails. ``make views`` stopped on the project's timing-model
check: the flow drives ``tx_tready`` from a BUFx16f wire buffer, whose
Liberty tables, and so the model's table for that port, start at 11.52 fF,
above the specification's 5 fF load. The project's other checks passed:

.. code-block:: text

   CLOCK TREE PASS: insertion at most 350.0 ps and skew at most 80.0 ps at every corner and mode
   SS      func        extracted SS.spef                    8234         341.6     54.1           44.6  PASS
   PASS SLVT share 2.4% of 59409 cells, limit 25%
   SCAN SHIFT PASS
   XCHECK PASS
   PASS utilisation        52.6% of the frozen core from synthesis, target 52% +/- 2

The recording run r18r read the scan shift SDC of d4bc45a, the crossing
entries for both modes and r18's committed views, and ended as follows:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 668 s
           fail registers: 808 of 8685 registers' next states differ from the RTL: u_hist_reader.ctrl_read, ...
   SIGNOFF FAIL marapi_ec (not signed off): 25 passed; failed: rtl; open: bench, coverage, mutants, gatesim;
   not applicable: frozen, antenna, levels, record

Setup is +24.0 ps at SS (``u_tap_scheduler/tap_rdata[5]``) and hold
+12.8 ps at FF, in both modes; ``crossings``, ``exceptions``,
``constrained`` and ``rebuilt`` pass.

6 Not checked
=============

* The hand-off port timing (``make handoff-timing``) did not run inside
  r18's ``make signoff``, because ``make views`` stopped first. ``make handoff-timing`` was then run on r18's final
  netlist and extraction from commit 2906e3d: every port group lay within
  1.0 ps of sign-off (integration notes, section 7.2).
* The scan enable's figures come from an OpenSTA session of the project,
  not from the sign-off command, which reports each mode's worst path only.
* ``make signoff`` at the recording commit was not run: its scan shift
  SDC and configuration differ from f915a5e's, and the synthesis stage
  lists every SDC among its inputs, so it would rebuild the block.
* One mutant of the latency patch survived a draw made before the framing
  cases were added; a simulation with a check on the flag showed that it
  only changes forwarded-lane flags of a free queue entry, cleared before
  the entry is used again. It was not proved.
