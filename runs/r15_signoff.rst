==================================================================
Runs r14a, r14b and r15: path swaps and a hold touch-up in the ECO
==================================================================

1 Runs
======

========= ============================================================ ==============================
Run       What ran                                                     Verdict
========= ============================================================ ==============================
r14a      ``make signoff`` in r13's build folder with the checkout     SIGNOFF FAIL: slack (hold at
          fast-forwarded to c8e3e39; by the checksums only the ECO     FF -0.8 ps), rebuilt, record
          stage and what follows were redone, on r13's base database
r14b      r14a's routed ECO database, given by hand the hold touch-up  SIGNOFF FAIL: rebuilt, record
          of 54c263a (the same two sessions as the Makefile's rule),   (r13's models and figures);
          finished to GDS in a scratch folder and given to the         recording run SIGNOFF PASS
          sign-off command
r14       ``make signoff`` from a clean checkout of 455e207, stopped   stopped
          in the tree stage once r14a showed the hold miss
r15       ``make signoff`` from a clean checkout of df8b8da into an    SIGNOFF PASS (30 passed), every
          empty build folder, run a second time at the same commit     project check passing
          after OpenROAD crashed in its ECO stage
========= ============================================================ ==============================

.. image:: r15_layout.png
   :width: 480

.. image:: r15_clocks.png
   :width: 480

The first picture is ``make layout-image`` of r15's final database
(macros, placed cells, pins by edge); the second is the flow's clock view
of r15's ECO variant, scaled.

2 What changed
==============

r13's sign-off (runs/r13_signoff.rst) missed setup at SS by 28.3 ps on
three groups of paths and hold at FF by 0.3 ps on one port path. Two
changes to the ECO stage, both before its routing (commit c8e3e39):

* ``flow/eco_swap.tcl``. After the clock edits and the slew repair, every
  cell on a setup path below 25 ps on the stage's timing, from the
  launching flip-flop to the last gate before the endpoint, goes to its
  SLVT twin where it has one. The twin has the cell's footprint, so no
  cell moves. The sizing repair never swaps flip-flops, and the U2
  adder's launching flip-flop was LVT while every gate after it was SLVT.
* The constraints are read again once the clock is edited, so that the
  port budgets follow the edited tree, and the stage repairs setup and
  hold with a setup margin of its own, 25 ps, with a last sizing round
  after the hold repair.

The stage's own figures on r13's base database (a scratch run up to its
guides, then r14a, which gave the same lines):

.. code-block:: text

   eco after the clock edits: setup -23.6 ps (-175.5 ps total), hold 1.4 ps, 0 slew and capacitance pins over their limits
   eco port budgets on the edited tree: setup -23.6 ps (-175.5 ps total), hold 2.9 ps, 0 slew and capacitance pins over their limits
   eco_swap: round 1: 461 cells to SLVT, worst setup -6.1 ps, worst hold -1.7 ps
   eco_swap: 463 cells to SLVT in all, on paths below 25 ps
   eco repair margins: setup 25 ps, hold 14 ps
   eco after repair: setup 0.4 ps (0.0 ps total), hold 14.0 ps, 0 slew and capacitance pins over their limits
   eco after repair:   setup 0.4 ps at u_tap_updater/tap[1].component[0].shifted[19]$_DFF_P_/D from u_tap_updater/u1_rows[198]$_DFF_P_/QN

With the flow's 12 ps margin in place of the stage's 25 ps, the first
scratch run had ended at -5.2 ps on the same endpoint: the hold repair had
taken it from +0.6 ps.

3 Sign-off of r14a
==================

The ECO routing took 54.5 minutes (peak 28.6 GB, five passes to 0
violations). The sign-off command read setup +7.4 ps at SS, every other
check passing but three:

.. code-block:: text

   fail hold/func/FF: -0.000832 ns (at least 0), tx_tdata[11] to u_hist_writer/entry_data[0][31]$_DFFE_PP_/D; 1 of 18315 endpoints miss, by 0.000832 ns in all
   fail hold/scan_shift/FF: -0.000728 ns (at least 0), tx_tdata[11] to u_hist_writer/entry_data[0][31]$_DFFE_PP_/D; 1 of 18309 endpoints miss, by 0.000728 ns in all
   SIGNOFF FAIL marapi_ec (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: lock, frozen, antenna, levels

``rebuilt`` and ``record`` compared r13's committed models and figures.
The setup misses of r13 were gone: the tap scheduler's write data
(-28.3 ps) and ``ctrl_address[2]`` (-2.9 ps) were no longer among the
worst, and the U2 adder of tap 1 read +7.4 ps (-8.4 in r13). Reading the
constraints again had not cured the hold miss. Its path in the FF report:
the port's input delay takes as reference the clock pin of
u_hist_reader/gen_entry[0].data[186], early at 183.2 ps, while the
capturing register sits on clknet_leaf_11_clk_core_regs, late at
223.9 ps, below delay buffer clkdly_1189, whose output net the clock edits
had loaded with a moved launching register (host_word[4]). The stage timed
that net on a placement estimate and read the path at or above its 14 ps
hold margin; the sign-off command, one corner at a time, picks its
reference register at FF alone.

4 Hold touch-up (``flow/eco_hold.tcl``) and r14b
================================================

A step of its own after the ECO routing, in two sessions with one corner
loaded each, as the sign-off command times the block. At FF it extracts
the routed database as the sign-off command does, reads the constraints on
the tree as built and, while a hold path is below 5 ps, swaps the cell of
its data path nearest the endpoint for its slower twin (SLVT to LVT, LVT
to RVT). At SS it applies the swaps and takes back any that leaves a setup
path through the cell below 25 ps. No cell moves and no wire changes. On
r14a's routed database:

.. code-block:: text

   eco_hold before: setup 191.3 ps, hold -0.8 ps
   eco_hold: u_hist_writer/entry_data[0][31]$_DFFE_PP_/D at -0.8 ps: u_hist_writer/_3785_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_R
   eco_hold: u_hist_writer/entry_data[0][11]$_DFFE_PP_/D at 1.0 ps: u_hist_writer/_3739_ AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_R
   eco_hold round 1, 2 swaps: setup 191.3 ps, hold 4.5 ps
   eco_hold: u_hist_writer/entry_data[0][31]$_DFFE_PP_/D at 4.5 ps: input141 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   eco_hold round 2, 1 swaps: setup 191.3 ps, hold 6.7 ps
   eco_hold before: setup 7.4 ps, hold 9.9 ps
   eco_hold: 3 swaps kept, 0 taken back for setup
   eco_hold after: setup 7.4 ps, hold 22.1 ps

The first five lines are the FF session (its setup figure is setup at
FF), the last three the SS session (its hold figure is hold at SS). Both
sessions read the sign-off command's figures of r14a exactly (-0.8 ps of
hold at FF, +7.4 ps of setup at SS).

Run r14b is that step run by hand on r14a's routed database in a scratch
folder, with the commands of the Makefile's rule, then the flow's
finishing and GDS and the sign-off command. It passed every check of the
sign-off command but ``rebuilt`` and ``record``, which compared r13's
committed models and figures; the threshold voltage swaps made after
routing in r13 had broken DRC, routing and the GDS wire check, and these
did not: DRC, LVS and routing passed. The models were then built from
r14b's database by ``make views`` and committed (54c263a), the pending
list was emptied (84d3633), and the recording run, ``signoff run --record``
on r14b's database from a checkout at 84d3633, renewed runs/signoff.csv
(df8b8da) and ended:

.. code-block:: text

   SIGNOFF PASS marapi_ec: 29 passed; not applicable: lock, frozen, antenna, levels, record

Run r14, a clean ``make signoff`` of 455e207 started once r14a's models
were committed, was stopped in its tree stage when r14a's sign-off showed
the hold miss, so that the clean run would carry the hold step.

5 Run r15
=========

Run r15 is ``make signoff`` from a clean checkout of df8b8da into an
empty build folder, at the Makefile's twelve threads, started at 13:53.
Its base flow gave r13's routed and final databases byte for byte
(5_route.odb and 6_final.odb have r13's checksums; the global route's
database differed in 16 bytes, with the same guides and the same cells at
the same places).

Its ECO stage stopped three minutes in, when OpenROAD crashed with signal
11 in the timer, just after the stage had read the constraints again on
the edited tree:

.. code-block:: text

   eco after the clock edits: setup -23.6 ps (-175.5 ps total), hold 1.4 ps, 0 slew and capacitance pins over their limits
   Signal 11 received
    2# sta::dbNetwork::vertexId(sta::Pin const*) const in /usr/local/bin/openroad.bin
    4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*) in /usr/local/bin/openroad.bin

Reading the SDC again replaces the port input delays that the base flow's
constraints had set against a reference register with new ones against
another; the helper of the sign-off command that the SDC sources warns
that OpenSTA crashes some time after such an input delay is deleted. The
same stage had run through on the same database three times before (two
scratch runs and r14a). ``make signoff`` was run a second time in the same
build folder at the same commit; by the checksums it redid only the ECO
stage and what follows, which then ran through. The crash is a weakness
of the ECO stage as it stands (section 8).

From there r15 repeated r14a and r14b exactly: the ECO stage printed the
same figures, its routed database (5_5_eco_route.odb) has r14a's
checksum, the hold touch-up made the same three swaps, and the database
after it (5_route.odb) has r14b's checksum. The sign-off command ended:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS marapi_ec: 30 passed; not applicable: lock, frozen, antenna, levels

Its slack items, worst path of each:

.. code-block:: text

   setup/func/SS | 0.007418 ns (at least 0), u_tap_updater/u1_rows[171]$_DFF_P_/QN to u_tap_updater/tap[1].component[0].shifted[19]$_DFF_P_/D
   setup/func/TT | 0.13896 ns (at least 0), tx_tvalid to u_hist_writer/entry_data[0][25]$_DFFE_PP_/D
   setup/func/FF | 0.19132 ns (at least 0), tx_tvalid to u_hist_writer/entry_data[0][25]$_DFFE_PP_/D
   hold/func/SS | 0.02213 ns (at least 0), u_reg_port/core_state[0]$_DFF_P_/QN to u_hist_reader/gen_entry[0].data[545]$_DFF_P_/SI
   hold/func/FF | 0.006712 ns (at least 0), u_tap_updater/w_line[124]$_DFF_P_/QN to u_hist_reader/fetch_bin[7]$_SDFFE_PP0P_/SI
   setup/scan_shift/SS | 0.51334 ns (at least 0), u_reg_port/msg_kind[1]$_SDFFCE_PN0P_/QN to u_reg_port/core_kind[1]$_DFFE_PP_/D
   hold/scan_shift/FF | 0.006712 ns (at least 0), u_tap_updater/w_line[124]$_DFF_P_/QN to u_hist_reader/fetch_bin[7]$_SDFFE_PP0P_/SI

The project's checks all passed on r15's final database: the clock report
(insertion 338.9, 265.6 and 234.2 ps and skew 54.1, 41.9 and 41.6 ps at
SS, TT and FF in both modes; clock pin slew 60.1 ps at SS, on
clknet_dly_1098 with two loads over 45.1 um, and 52.7 ps at TT), the SLVT
share (4.6% of 58,535 cells), scan shift through nine chains, the reset
check on the final netlist (568 samples, none unknown) and the floorplan
check (52.0% from synthesis, 55.3% in the final database). make signoff
ended with exit status 0.

Wall times, from the logs: synthesis 2 min, floorplan 1.5 min, placement
9.5 min, tree stage 8 min, global route 7.5 min, detailed route 52 min,
finishing and GDS 5 min; then, in the second make signoff, the ECO
repair 5 min, the ECO routing 53 min (peak 29.4 GB), the hold touch-up
2 min, finishing and GDS 4 min, the sign-off extraction and views 4 min,
the sign-off command 13 min and the project's checks 7 min. Hold repair
inserted 3,150 buffers in the tree stage, 192 after global route and 61 in
the ECO stage.

The views of ``make signoff`` (built from its own extraction) were the
release's; then, from the same checkout and in parallel at six threads
each, the recording run (``signoff run --record``) left runs/signoff.csv
unchanged and ended ``SIGNOFF PASS marapi_ec: 29 passed; not applicable:
lock, frozen, antenna, levels, record``, and the release run (``signoff
run --release``) ended:

.. code-block:: text

   SIGNOFF PASS marapi_ec: 30 passed; not applicable: lock, frozen, antenna, levels

Release 1.0 is r15's final database, of commit df8b8da.

6 Figures
=========

============================== ============ ============
Figure                         r13          r15
============================== ============ ============
Setup at SS, worst             -28.3 ps     +7.4 ps
Setup at SS, total             -114.5 ps    0
Setup endpoints missing        11           0
Hold at FF, worst              -0.3 ps      +6.7 ps
clk_core insertion at SS       339.4 ps     338.9 ps
clk_core skew at SS            53.7 ps      54.1 ps
Clock pin slew at TT           52.7 ps      52.7 ps
SLVT share                     3.9%         4.6%
Cells (final netlist)          58,532       58,535
Power at TT, workload          77.2 mW      77.2 mW
Static IR drop, VDD            0.80%        0.80%
ECO routing                    47 min       53 min
============================== ============ ============

7 Margins
=========

The project's own aims are +10 ps of setup at SS in func and at most
72 ps of skew at SS. Skew at SS is 54.1 ps. Setup at SS is +7.4 ps, short
of the aim by 2.6 ps, on the U2 adder of tap 1, component 0 (u1_rows[171]
to shifted[19]). Every gate on the path and its launching flip-flop are
SLVT now. Its capturing registers took one delay buffer in the clock
edits, and their own outgoing paths (36.2 ps of room) left none for a
second step of 34 ps; u1_rows[171] was moved up its tree by the clock
edits, and u1_rows[198], which launches the next paths to the same
registers, could not be within its incoming slack (15.2 ps). These are the
project's margins; no limit of the specification is short.

8 Weaknesses and what was not checked
=====================================

* The ECO stage reads the SDC again after its clock edits, which replaces
  the port input delays that the base flow's constraints set against a
  reference register. OpenSTA can crash some time after such a delay is
  deleted, and did once in r15 (section 5); the stage then has to be run
  again. It ran through four times out of five on the same database. A
  stage that loads the database with the base flow's constraints stripped
  of those delays would avoid the replacement; it was not written or run
  in this session, because it would change the stage's result.
* The determinism of the ECO stage's routing at twelve threads rests on
  r14a and r15, which gave the same routed database.
* The hold step's two sessions were seen to reproduce the sign-off
  command's figures on one database (r14a's). Its setup guard is the
  setup slack through each swapped cell at SS, nothing more.
* In r14b the hold step ran from the commit's scripts in a scratch folder,
  not through make; in r15 it ran through make.
