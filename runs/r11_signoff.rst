=====================================================
Run r11: make signoff from a clean checkout
=====================================================

1 Run
=====

Run r11 is ``make signoff`` from a clean checkout of commit 143c319 into an
empty build folder, at the Makefile's twelve threads. It synthesised,
placed, built the tree (clock gates cloned by region, chains re-stitched by
leaf), routed and wrote the GDS, then ran the sign-off command's
extraction, built the views from it, ran the whole command and the
project's checks. The placed database was identical, byte for byte, to the
one of r10 from the same inputs, so synthesis, floorplan and placement
repeat exactly at this thread count.

.. image:: r11_layout.png
   :width: 480

.. image:: r11_clocks.png
   :width: 480

The first picture is ``make layout-image`` of the final database (macros,
placed cells, pins by edge); the second is the flow's clock view, scaled.

Wall times, from the run's log: synthesis 2 min, floorplan 1 min,
placement 12 min, tree stage 21 min, global route 10 min, detailed route
33 min in five passes (21,601 violations after the first, 0 after the
last), finishing and GDS 10 min, sign-off extraction and views 5 min, the
sign-off command 10 min and the project's checks 8 min.

2 Result
========

The ``make signoff`` run's verdict was SIGNOFF FAIL: the committed views
and ``runs/signoff.csv`` were still those of r08. Once the views of r11
were committed and the pending rows written, ``signoff run --record`` on
the same database gave:

.. code-block:: text

   SIGNOFF OPEN marapi_ec (not signed off): 27 passed; open: slack, clocks, electrical
   setup/func/SS  -0.071424 ns, u_tap_scheduler/wbq_head[0]/QN to u_tap_scheduler/wdata[115]/D; 27 of 18319 endpoints miss
   slew/func/TT   87.707 ps (at most 60), u_bin_sequencer/symbol_count[8]/CLK; 8 of 8337 pins over
   slew/func/SS   146 pins over; worst u_tap_scheduler/_22627_/A1 0.3786 ns (at most 0.32)

Against r08 the table reads as follows.

============================== ============ ============
Figure                         r08          r11
============================== ============ ============
Setup slack, SS                +0.4 ps      -71.4 ps
Hold slack, FF                 +7.9 ps      +7.5 ps
Hold buffers (tree, route)     7,862, 801   3,051, 228
clk_core insertion at SS       317.6 ps     350.2 ps
clk_core skew at SS            78.8 ps      71.4 ps
Clock pin slew at TT           64.6 ps      87.7 ps
Signal slew misses at SS       0            146
Wire length                    565,130 um   763,020 um
Power at TT (workload)         71.8 mW      77.1 mW
Mutants caught                 26/30, 18/20 28/30, 19/20
============================== ============ ============

The project's checks on r11: SLVT share 3.9%, scan shift through nine
chains, the reset check on the final netlist and the floorplan check pass
(the last after its scan_en trace was deepened, section 3); the clock
report fails on insertion at SS by 0.2 ps.

3 Diagnosis
===========

Setup. On r07's placement the worst paths met with 0.4 ps to spare. The
tap scheduler fix changed the netlist, and the new placement left two
path classes short: the tap updater's U2 carry-propagate add (24 SLVT
stages, 937 ps of data path, meeting only with launch and capture within
8 ps) and the write-back queue head into the scheduler's write data. The
tree stage's repair stopped at -55 ps and global route's at -56 ps. The
trials of runs/r10_tree_trials.rst (gate cloning, leaf splits, useful
skew, a setup guard on balancing delays) moved the figure between -40 and
-70 ps without closing it. The cause lies in logic depth against
placement; moving the last carry-save level into U1 was ruled out because
U1 has 14 ps to spare.

Signal slew. Wire length rose by a third. The chains, re-stitched leaf by
leaf, join flip-flops whose QN nets also drive logic, and the longer links
load those nets; global route's repair did not catch them all.

Clock slew. Eight registers hang on an upper register-tree net that spans
146 um, which the leaf split (now only above 70 um) and the balancing left
in place.

Two of these readings were later measured and found wrong
(runs/r12_signoff.rst, section 3). The re-stitched chains are no longer
than placement's: the distance between linked flip-flops sums to
34,578 um against 34,218 um before re-stitching, so they do not explain
the wire length. The slew misses are long nets driven by small cells that
global route left within 3 ps of the limit. And clknet_3_3_0_clk_core_regs
carries one register, not eight; its other ten loads are tree buffers and
a dummy load, and the other pins over the limit lie on other nets.

Intermediate databases. After the recording run, a later ``make`` call in
the same build folder began to rebuild the tree and route stages because
its stamps named other paths; it was stopped. The final database, GDS,
netlist and extraction of r11 were not touched (dated before it).

4 Not checked
=============

The ECO stage asked for the last violations was not written: the misses
above are too many and too large for a metal or sizing ECO on the routed
database. The DRC deck ran on the command's default sample of windows.
