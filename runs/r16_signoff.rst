===========================================================================
Runs r16a and r16: the ECO stage reads its constraints into a cleared timer
===========================================================================

1 Runs
======

========= ============================================================ ==============================
Run       What ran                                                     Verdict
========= ============================================================ ==============================
r16a      The ECO stage of 96a3307 on r15's base database in a         SIGNOFF PASS (29 passed,
          scratch folder, with the commands of the Makefile's rules,   recording run)
          then ``make views`` and the recording run of the sign-off
          command from a checkout at 96a3307 holding those views
r16       ``make signoff`` from a clean checkout of 233ed40 into an    SIGNOFF PASS (30 passed), every
          empty build folder, once                                     project check passing
========= ============================================================ ==============================

.. image:: r16_layout.png
   :width: 480

.. image:: r16_clocks.png
   :width: 480

The first picture is ``make layout-image`` of r16's final database
(macros, placed cells, pins by edge); the second is the flow's clock view
of r16's ECO variant, scaled.

2 The crash and its cause
=========================

In run r15 OpenROAD crashed once in the ECO stage (runs/r15_signoff.rst,
section 5), with signal 11 in the timer's arrival search:

.. code-block:: text

   Signal 11 received
    2# sta::dbNetwork::vertexId(sta::Pin const*) const in /usr/local/bin/openroad.bin
    3# sta::Graph::pinVertices(sta::Pin const*, sta::Vertex*&, sta::Vertex*&) const in /usr/local/bin/openroad.bin
    4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*) in /usr/local/bin/openroad.bin

The stage loads the base flow's routed database with the base flow's
constraints, in which every port budget is an input delay set against a
reference register (the register nearest the mean clock arrival when the
tree was built: u_tap_updater/u1_rows[470] for clk_core and
u_reg_port/cfg_rdata[9] for clk_cfg). After its clock edits the stage
reads the project SDC again, and on the edited tree the SDC picks other
reference registers (u_bin_sequencer/current_nbins[6] and
u_reg_port/nbins[4]). OpenSTA matches an input delay by port, clock edge
and reference pin, so each of the 384 port budgets became a new input
delay, and the old one was deleted. A public copy of OpenSTA's source shows that
deleting an input delay takes it out of the delay list and the index by
port, but not out of the index by reference pin; when the arrival search
later reaches the old reference register's clock pin, it follows that
index to the deleted delays. Whether that crashes depends on what reused
their memory, which is why the stage had run through four times out of
five on the same database. The sign-off command's SDC helper, which the
project SDC sources, refuses such a replacement, but only for delays that
it set itself in the same session; the base flow's constraints are a
written SDC that does not source it.

3 What changed
==============

The stage now clears the timer (``sta::clear_sta``) before it reads the
SDC on the edited tree, and the SDC is read into an empty constraint set,
so that no input delay is replaced. Clearing the timer also drops its
parasitics, so they are estimated and read again first, as before the
read, and the SDC measures the clock arrivals on the same parasitics
(commit 96a3307). The same source clears the index by reference
pin with the rest of the constraints.

On r15's base database (scratch variant ecoA) the stage printed the same
lines as in r15, from ``eco before repair`` to ``eco after repair`` (setup
+0.4 ps and hold 14.0 ps on its own timing, 463 cells to SLVT). Its
repaired database had the same cells at the same places, the same
connections and the same wire lengths as r15's, by a name-free dump of
both (instances by master and placement, nets by the pins they join); 18
buffer and net names differed, because the timer's graph was built anew
and the slew repair visited the drivers in another order (its progress
table differs from r15's, with the same totals). The guides written for
the router differed only in those names, and the router still routed
differently from there: 21,934 violations after its first pass against
r15's 22,010, 0 after five passes in 50.5 minutes (peak 28.9 GB).

4 Run r16a
==========

The hold touch-up made the same three swaps as in r15:

.. code-block:: text

   eco_hold before: setup 191.1 ps, hold -0.5 ps
   eco_hold: u_hist_writer/entry_data[0][31]$_DFFE_PP_/D at -0.5 ps: u_hist_writer/_3785_ OA21x2_ASAP7_75t_L -> OA21x2_ASAP7_75t_R
   eco_hold: u_hist_writer/entry_data[0][11]$_DFFE_PP_/D at 1.3 ps: u_hist_writer/_3739_ AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_R
   eco_hold round 1, 2 swaps: setup 191.1 ps, hold 4.9 ps
   eco_hold: u_hist_writer/entry_data[0][31]$_DFFE_PP_/D at 4.9 ps: input141 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   eco_hold round 2, 1 swaps: setup 191.1 ps, hold 5.3 ps
   eco_hold before: setup 6.3 ps, hold 11.2 ps
   eco_hold: 3 swaps kept, 0 taken back for setup
   eco_hold after: setup 6.3 ps, hold 22.6 ps

The database was finished to GDS and given to the sign-off command from a
checkout at 96a3307: first its extraction, then ``make views`` on that
extraction, whose LEF and models were copied into the checkout's
``views/``, then the recording run, which ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        48 of 48 items passed, 141 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marapi_ec: 29 passed; not applicable: lock, frozen, antenna, levels, record

The models and runs/signoff.csv were committed from it (233ed40); the LEF
was unchanged. Setup at SS was +6.3 ps (r15: +7.4) on the same U2 adder
path, and hold at FF +5.3 ps (r15: +6.7) on the same scan link.

5 Run r16
=========

Run r16 is ``make signoff`` from a clean checkout of 233ed40 into an
empty build folder, at the Makefile's twelve threads, started at 19:09
and run once. It ended with exit status 0 at 21:54.

Its base flow gave r15's databases byte for byte (3_place.odb, 4_cts.odb,
5_route.odb, 6_final.odb and 6_final.v have r15's checksums; the
synthesis netlist differs only in the checkout's folder name in its
source attributes). Its ECO stage printed r16a's lines, and its repaired
database (5_4_eco_repair.odb), its guides, its routed database, the
database after the hold touch-up, the final database and the final
netlist have r16a's checksums; the GDS differs from r16a's only in the
dates of its structures. The sign-off command ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        48 of 48 items passed, 190 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS marapi_ec: 30 passed; not applicable: lock, frozen, antenna, levels

Its slack items, worst path of each:

.. code-block:: text

   setup/func/SS | 0.006266 ns (at least 0), u_tap_updater/u1_rows[171]$_DFF_P_/QN to u_tap_updater/tap[1].component[0].shifted[19]$_DFF_P_/D
   setup/func/TT | 0.13892 ns (at least 0), tx_tvalid to u_hist_writer/entry_data[0][25]$_DFFE_PP_/D
   setup/func/FF | 0.19112 ns (at least 0), tx_tvalid to u_hist_writer/entry_data[0][25]$_DFFE_PP_/D
   hold/func/SS | 0.022628 ns (at least 0), u_reg_port/core_state[0]$_DFF_P_/QN to u_hist_reader/gen_entry[0].data[545]$_DFF_P_/SI
   hold/func/FF | 0.005294 ns (at least 0), u_tap_updater/w_line[124]$_DFF_P_/QN to u_hist_reader/fetch_bin[7]$_SDFFE_PP0P_/SI
   setup/scan_shift/SS | 0.51449 ns (at least 0), u_reg_port/msg_kind[1]$_SDFFCE_PN0P_/QN to u_reg_port/core_kind[1]$_DFFE_PP_/D
   hold/scan_shift/FF | 0.005294 ns (at least 0), u_tap_updater/w_line[124]$_DFF_P_/QN to u_hist_reader/fetch_bin[7]$_SDFFE_PP0P_/SI

The project's checks all passed on r16's final database: the clock report
(insertion 340.6, 267.0 and 235.6 ps and skew 54.2, 41.9 and 41.7 ps at
SS, TT and FF in both modes; clock pin slew 60.7 ps at SS, on
clknet_dly_1098 with two loads over 45.1 um, and 51.9 ps at TT), the SLVT
share (4.6% of 58,535 cells), scan shift through nine chains, the reset
check on the final netlist (568 samples, none unknown) and the floorplan
check (52.0% from synthesis, 55.3% in the final database).

Wall times, from the logs: synthesis 2 min, floorplan 1.5 min, placement
8 min, tree stage 7 min, global route 7 min, detailed route 46 min,
finishing and GDS 4.5 min, the ECO repair 4.5 min, the ECO routing 52 min
(five passes to 0 violations, peak 29.2 GB), the hold touch-up 2 min,
finishing and GDS 4 min, the sign-off extraction and views 4.5 min, the
sign-off command 17 min and the project's checks 5.5 min: 2 h 45 min in
all. Hold repair inserted 3,150 buffers in the tree stage, 192 after
global route and 61 in the ECO stage, as in r15.

The recording and release runs were first started by a script whose wait
for the end of ``make signoff`` matched the echo of the make rule's own
``exit`` line. They ran beside r16's sign-off command (which took 17
minutes, against 13 in r15) and began before r16's views were built:
their ``rebuilt`` checks stopped on the missing LEF (``SIGNOFF FAIL``, 28
and 29 passed), and the recording run left runs/signoff.csv unchanged.
Both were run again from the same checkout once ``make signoff`` had
ended, in parallel at six threads each. The recording run left
runs/signoff.csv unchanged and ended ``SIGNOFF PASS marapi_ec: 29 passed;
not applicable: lock, frozen, antenna, levels, record``, and the release
run (``signoff run --release``) ended:

.. code-block:: text

   SIGNOFF PASS marapi_ec: 30 passed; not applicable: lock, frozen, antenna, levels

Release 1.1 is r16's final database, of commit 233ed40.

6 Figures
=========

============================== ============ ============
Figure                         r15          r16
============================== ============ ============
Setup at SS, worst             +7.4 ps      +6.3 ps
Setup at SS, total             0            0
Hold at FF, worst              +6.7 ps      +5.3 ps
Hold at SS, worst              +22.1 ps     +22.6 ps
clk_core insertion at SS       338.9 ps     340.6 ps
clk_core skew at SS            54.1 ps      54.2 ps
Clock pin slew at TT           52.7 ps      51.9 ps
Clock pin slew at SS           60.1 ps      60.7 ps
SLVT share                     4.6%         4.6%
Cells (final netlist)          58,535       58,535
Power at TT, workload          77.23 mW     77.24 mW
Static IR drop, VDD            0.80%        0.80%
Wire length                    764,298 um   764,307 um
ECO routing                    53 min       52 min
make signoff runs              2            1
============================== ============ ============

7 Margins
=========

The project's own aims are +10 ps of setup at SS in func and at most
72 ps of skew at SS. Skew at SS is 54.2 ps. Setup at SS is +6.3 ps, short
of the aim by 3.7 ps, on the same U2 adder path as in r15 (u1_rows[171]
to shifted[19] of tap 1, component 0), for the reasons given in
runs/r15_signoff.rst, section 7: every cell of the path is SLVT, and the
clock edits found no room for a second delay step at its capturing
registers. The loss of 1.1 ps against r15 comes from the routing alone:
the repaired netlists are the same but for names. These are the project's
margins; no limit of the specification is short.

8 Weaknesses and what was not checked
=====================================

* The fix rests on a public copy of OpenSTA's source, read for the deletion of an
  input delay and for the clearing of the constraints; the installed
  OpenROAD's own source was not read. That the stage no longer crashes is
  seen in the runs since the change (r16a, r16), not proven: the crash
  came once in five runs before it.
* ``sta::clear_sta`` also drops the timer's graph, and the repair then
  visits drivers in another order than before; the stage's printed figures
  were unchanged on r15's base database, but the names of 18 buffers and
  nets, and from there the routing, changed.
* Hold at FF is +5.3 ps, on the same scan link as in r15, and the hold
  touch-up's target is 5 ps: the routing of another run may leave less.
* The determinism of the ECO stage at twelve threads rests on r16a and
  r16, which gave the same databases; it is seen, not proven.
