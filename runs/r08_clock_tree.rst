=====================================================
Run r08: balanced clock tree and full sign-off
=====================================================

1 Run
=====

The clock tree stage of commit 8d8c8b3 (SRAM clock pins hung on the
register tree, wide leaf nets split, clock gates and leaf drivers balanced;
``flow/clock_tree.tcl``) was run on the placed database of run r07, whose
RTL, synthesis, floorplan and placement inputs are unchanged, and the design
was routed to GDS with ``make final`` at twelve threads. The stage ran from
the working tree before the header comment of ``flow/clock_tree.tcl`` was
reworded for the commit; no command differs. ``make signoff`` then ran the
whole sign-off command and the project's checks, and
``signoff run --record`` renewed ``runs/signoff.csv`` from the same database.

.. image:: r08_final.png
   :width: 480

.. image:: r08_clocks.png
   :width: 480

The pictures are the flow's own routed view (``final_all``) and clock view
(``final_clocks``), scaled down.

2 Clock tree
============

The stage's own report, with placement parasitics, read the spread of the
sink arrivals at 60.0 ps as built, 65.1 ps after the clock gates were
balanced and 57.2 ps after the leaf drivers were. Hold repair after the
tree inserted 7,862 buffers (9,640 in r07) and 801 after global route.
Detailed route converged to zero violations in its sixth pass (19,003 after
the first).

The project's clock report on the routed database, with the sign-off
command's extraction:

.. code-block:: text

   corner  mode        parasitics          sinks  insertion_ps  skew_ps  clock_slew_ps  result
   SS      func        extracted SS.spef    8222         317.6     78.8           67.6  PASS
   SS      scan_shift  extracted SS.spef    8222         317.6     78.8           67.6  PASS
   TT      func        extracted TT.spef    8222         259.3     70.2           64.6  PASS
   TT      scan_shift  extracted TT.spef    8222         259.3     70.2           64.6  PASS
   FF      func        extracted FF.spef    8222         230.4     66.6           64.2  PASS
   FF      scan_shift  extracted FF.spef    8222         230.4     66.6           64.2  PASS

Against r07 (344.1 ps and 115.7 ps at SS, the same report read again) the
insertion delay fell by 27 ps and the skew by 37 ps. Skew at SS passes with
1.2 ps to spare.

3 Sign-off result
=================

The command's verdict was SIGNOFF FAIL in the ``make signoff`` run, for the
record check alone (eight figures not yet in ``runs/signoff.csv``), and
SIGNOFF OPEN in the recording run: 27 checks passed, the clock check is open
on its pending rows, and five had nothing to judge here. Figures:

.. code-block:: text

   synth_cells=52754 die_area_um2=47665 core_area_um2=45781 cell_area_um2=8438.5
   wire_length_um=5.6513e+05 power_mw=71.83 period_ns=0.97656
   setup_slack_ns=0.000375 hold_slack_ns=0.007867

Setup at SS passes with 0.4 ps to spare. The one open item is the clock pin
slew at TT: 64.6 ps on 14 pins, all on one leaf net of the tap scheduler's
write-back queue 1 branch. That net's ten sinks span 68 um by 9 um, with
its driver at one end: the split pass divided the original leaf along its
longer side once, and the half it kept still spanned 76 um. Repeating the
split until no leaf exceeds the limit (and not counting the tree builder's
dummy loads as branches) is the fix found; it has not been through a run.

The project's other checks on r08: scan shift through all nine chains
passes (1,154 edges), SLVT share 1.1% of 61,061 cells.

4 Not checked
=============

The DRC deck ran on 100 of the die's 500 windows (the command's default
sampling); 49,270 markers in 17 rules that stock blocks also break were not
judged by the command.
