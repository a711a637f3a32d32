=======================================================
Run r13: make signoff with clock edits in the ECO stage
=======================================================

1 Run
=====

Run r13 is ``make signoff`` from a clean checkout into an empty build
folder, at the Makefile's twelve threads, started at commit 04cdaae. Its
stages up to the base flow's final database are byte-identical to r12's
(the routed database 5_route.odb and 6_final.odb have the same checksums),
as the stamps and the thread count intend. Before its ECO stage began the
checkout was fast-forwarded to 409ca57, whose changes are all in the ECO
stage's own files (``flow/eco.tcl``, ``flow/eco_skew.tcl`` and the ECO
section of ``flow/config.mk``), so make redid nothing before that stage.
The ECO stage's routing then ran 47 minutes and stopped with one net
unrouted (section 3). Commit a413a59 fixes that, the checkout was
fast-forwarded to it, and ``make signoff`` was run again in the same
build folder: by the checksums only the ECO stage and what follows it
were redone. The run was therefore not one ``make signoff`` from a clean
checkout of a single commit; every file that a stage before the ECO reads
is the same in 04cdaae and a413a59.

.. image:: r13_layout.png
   :width: 480

.. image:: r13_clocks.png
   :width: 480

The first picture is ``make layout-image`` of the final (ECO) database
(macros, placed cells, pins by edge); the second is the flow's clock view
of the ECO variant, scaled.

Wall times of the base flow, from the run's log: synthesis 2 min,
floorplan 2 min, placement 13 min, tree stage 9 min, global route 8 min,
detailed route 50 min, finishing and GDS 5 min.

2 What changed, and the trial that led to it
=============================================

Diagnosis on r12's database. An analysis session that read the sign-off
command's copy of r12's layout, its SS SPEF, its libraries and the func
constraints gave sign-off's figures exactly (-54.67 ps, -413.92 ps in
all) and showed three groups of misses, not one (r12's record, section 6):
the U2 adder of tap 1, component 0 (-54.7 ps), the tap scheduler's
``ctrl_address[2]`` registers from host_word[8] (-22.4 ps) and its
``wdata[201]`` from wbq_mask[2][2] (-17.9 ps). On the worst path, r12's
ECO stage had timed the nets that its repair split with no wire at all,
which is how it read +4.8 ps. Per clock gate branch, the registers that
capture the U2 adder's misses had 257 to 315 ps of slack on their own
outgoing paths, and the one register that launched the worst miss had
228 ps on its incoming paths: the misses could be moved by clock edits
within the specification's insertion delay (350 ps) and skew (80 ps). Two
write-back queue registers (354.3 and 351.4 ps, r12's only sinks over
333 ps) sat behind one BUFx2 delay buffer that drove a 10.8 fF wire.

Clock edits (``flow/eco_skew.tcl``, commit a4adbec). On the extraction,
before the repairs:

* a sink later than the insertion bound gets the slowest delay buffer of
  its clock path swapped for a BUFx6f;
* the capturing flip-flops of each leaf net with setup paths short of
  +20 ps get delay buffers, as far as their own outgoing slack and the
  insertion bound allow;
* launching flip-flops still short move up their clock tree, net by net,
  as far as their incoming slack and the skew bound allow, never past a
  clock gate.

Trial r13a. The ECO stage of a4adbec was run on r12's base database in a
scratch folder and routed to GDS. An extraction of its final database by
the same method as the ECO stage's (which on r12's final database gives
-54.67 ps, -413.92 ps in all, 354.3 ps of insertion and 64.3 ps of skew,
as sign-off did) read at SS:

============================== ============ ============
Figure                         r12          r13a
============================== ============ ============
Setup at SS, worst             -54.7 ps     -31.3 ps
Setup at SS, total             -414 ps      -110 ps
U2 adder of tap 1, worst       -54.7 ps     +6.5 ps
Hold at SS, worst              +21.5 ps     +17.4 ps
clk_core insertion at SS       354.3 ps     361.7 ps
clk_core skew at SS            64.3 ps      78.2 ps
============================== ============ ============

Hold at FF and the other modes were not measured on r13a. Three things
were learnt from it:

* The stage had started a fresh global route of the whole block, and
  routing from those guides changed the wires of nets it had not touched:
  pend_host[2] to wdata[84] and out_tready to skid_data[0][25], +18.8 and
  +28.2 ps in r12 with the same cells at the same places, read -31.3 and
  -26.0 ps (the net from _725_ to skid_data[0][25] grew from 21.5 to
  26.3 fF, its wire delay from 35.8 to 64.3 ps).
* Two BUFx2 delay buffers on one leaf added 34.4 and 34.3 ps with their
  wires, where the stage, timing their new nets with no wire, had counted
  about 16 ps each; fetch_address[1] reached 361.7 ps.
* With buffering allowed, the setup repair took the stage's own worst
  slack from -19.2 to -39.0 ps, as each net that it buffered went from its
  extraction to an estimate.

Commit 409ca57 therefore starts the incremental global route from the
routed block, so that the guides of untouched nets follow their wires,
estimates changed nets from their placement, counts each delay buffer as
34 ps against an insertion bound of 346 ps and a skew aim of 72 ps, and
repairs setup by sizing and threshold voltage only. On r12's database the
stage then reads -52.6 ps before, -23.6 ps after the clock edits and
-21.4 ps after repair, with hold at +14.0 ps; these are the stage's own
figures, not a routed result.

3 The ECO routing failure
=========================

At 409ca57 the incremental global route started after the clock edits.
The delay buffer net eco_skew_net_116775 was then never given a guide,
and the detailed router, after 47 minutes and with no violation left,
stopped with that net unrouted (``eco: nets left unrouted``). Commit
a413a59 starts the incremental route before the edits and makes the stage
fail at once if any net of two or more pins has no guide; on r13's
repaired database of 409ca57 that check finds the one net.

4 Sign-off of the ECO database (commit a413a59)
================================================

With the ECO stage of a413a59 the block routed clean (five passes, 0
violations, 47 minutes) and the sign-off command read:

.. code-block:: text

   fail hold/func/FF: -0.000311 ns (at least 0), tx_tdata[11] to u_hist_writer/entry_data[0][31]$_DFFE_PP_/D; 1 of 18315 endpoints miss
   fail hold/scan_shift/FF: -0.000203 ns (at least 0), tx_tdata[11] to u_hist_writer/entry_data[0][31]$_DFFE_PP_/D; 1 of 18309 endpoints miss
   fail setup/func/SS: -0.028252 ns (at least 0), u_tap_scheduler/wbq_mask[2][2]$_DFFE_PP_/QN to u_tap_scheduler/wdata[201]$_DFF_P_/D; 11 of 18319 endpoints miss, by 0.1145 ns in all
   SIGNOFF FAIL marapi_ec (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: lock, frozen, antenna, levels

``rebuilt`` failed because the committed models were r12's, and
``record`` because runs/signoff.csv holds r12's figures. The project's
clock report passed at every corner and mode: insertion 339.4 ps at SS
(r12: 354.3 ps), 266.4 ps at TT, skew 53.7 ps at SS (r12: 64.3 ps) and
41.9 ps at TT, clock pin slew 57.8 ps at SS and 52.7 ps at TT. The SLVT
share was 3.9% of 58,532 cells.

Against r12 the worst setup miss went from -54.7 to -28.3 ps and the
total from -414 to -114.5 ps. The U2 adder of tap 1 read -8.4 ps (from
-54.7), ``ctrl_address[2]`` -2.9 ps (from -22.4), and ``wdata[201]``
-28.3 ps (from -17.9): its path is r12's, with the same cells in the same
places, and its AO221x1 at RVT driving 18.1 fF with a 287 ps slew; the
stage's sizing repair, which saw the path on its estimate, did not take
it. The hold miss is a port budget: the budgets follow the mean clock
arrival at the registers, which the clock edits moved, while the ECO
stage had repaired hold on the constraints as the tree stage wrote them.

5 Threshold voltage stage
=========================

Every remaining miss was on cells that have a faster twin of the same
footprint, except the U2 adder's path, whose cells were all SLVT already,
and the hold path. ``flow/eco_vt.tcl`` (commits 705348f, 7997eaa and
b4a5dff) is a stage of its own on the finished ECO database that swaps
cells for their twins, so that no cell moves and no wire changes. On r13's
ECO database, in the stage's own session:

.. code-block:: text

   eco_vt before: setup -28.3 ps (-114.5 ps total), hold 1.2 ps, latest clk_core sink 339.4 ps
   eco_vt after 69 data path swaps: setup -8.4 ps (-8.4 ps total), hold 1.2 ps, latest clk_core sink 339.4 ps
   eco_vt: eco_skew_delay_116776 -> BUFx2_ASAP7_75t_L: u_tap_updater/tap[1].component[0].shifted[19]$_DFF_P_/D at -3.2 ps, latest sink 341.1 ps
   eco_vt: eco_skew_delay_116776 -> BUFx2_ASAP7_75t_R: u_tap_updater/tap[1].component[0].shifted[19]$_DFF_P_/D at 5.4 ps, latest sink 349.6 ps
   eco_vt: hold at u_hist_writer/entry_data[0][31]$_DFFE_PP_/D: u_hist_writer/_3785_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_R, 1.2 -> 6.6 ps

The delay buffer at RVT leaves the latest clk_core sink 0.4 ps inside the
specification's 350 ps on the stage's timing; that margin is thin, and is
listed as such.

The first attempt to run it in r13's build folder set the ECO stage's
settings section of ``flow/config.mk`` to include the new stage's
settings, which changed the ECO stage's checksum; make removed the ECO
stage's routed database (5_route.odb) before it was stopped. The settings
moved into the new stage's script (b4a5dff), ``flow/config.mk`` is again
as it was at a413a59, and the removed 5_route.odb and 5_route.sdc were
restored from the finishing stage's 6_1_fill.odb and 6_1_fill.sdc, which
that stage writes as byte copies of them (the platform has no density
fill). ``make signoff`` was then run once more in the same checkout and
build folder at b4a5dff: by the checksums it redid the ECO variant's
finishing, then the new stage, its finishing and everything after it.

6 Result of the threshold voltage stage, and its removal
=========================================================

The sign-off command on the eco_vt database of b4a5dff failed three checks
that the ECO database it was made from had passed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 180.696 9.135 um, ...
   FAIL  drc          2 of 7 items passed
           fail rule/M2.S.6: 333 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 1796 ...; rule/V1.M2.EN.2: 18656 ...; rule/V1.S.3: 9 ...
   FAIL  routing      4 of 17 items passed
           fail rules/Min_Area/M2: 21886 ..., rules/Corner_Spacing/M3: 4840 ..., and others

The markers are spread over the whole block, far more than the 71 cells
that the stage swapped, so the cause is not the swaps' pins alone; the
stage also read a finished database (6_final.odb) and wrote it back as a
routed one for the finishing stage to run again, which the other stages
never do. The cause was not found in this session. Commit 00eda8d takes
the stage out, and the ECO database is again the block's final one; the
sign-off of that database (section 4) is r13's result. ``make signoff``
was run a last time at 00eda8d in the same build folder, which redid only
the sign-off extraction, the views, the sign-off command and the project's
checks on the ECO database. It read the same slack as section 4 and ended:

.. code-block:: text

   SIGNOFF FAIL marapi_ec (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: lock, frozen, antenna, levels

``rebuilt`` and ``record`` compared the checkout's r12 models and figures;
the models of this run were then committed (6b82553) and the recording
run below was made on the same database.

7 Figures
=========

============================== ============ ============
Figure                         r12          r13
============================== ============ ============
Setup at SS, worst             -54.7 ps     -28.3 ps
Setup at SS, total             -414 ps      -114.5 ps
Setup endpoints missing        15           11
Hold at FF, worst              +12.4 ps     -0.3 ps
clk_core insertion at SS       354.3 ps     339.4 ps
clk_core skew at SS            64.3 ps      53.7 ps
Clock pin slew at TT           52.0 ps      52.7 ps
SLVT share                     3.9%         3.9%
ECO routing                    58 min       47 min
============================== ============ ============

The recording run, ``signoff run --record`` on the same database from the
checkout at 64f2d1c, renewed runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF OPEN marapi_ec (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, levels, record

The project's checks on the final database all passed: the clock report
(insertion 339.4, 266.4 and 235.0 ps and skew 53.7, 41.9 and 41.7 ps at SS,
TT and FF), the SLVT share (3.9% of 58,532 cells), scan shift through nine
chains, the reset check on the final netlist and the floorplan check. No
release run was made.

8 Not checked
=============

Hold at FF was not read on the ECO stage's own timing before routing, and
the stage's two-corner session reads hold within about 2 ps of sign-off,
not exactly. The threshold voltage stage's breakage was not diagnosed.
The insertion bound of 346 ps and the 34 ps delay step rest on one routed
trial (r13a) each.
