==========================
Marapi-EC release notes
==========================

1 Status
========

No release of ``marapi_ec`` has been made. Release 1.0 waits for a run
whose sign-off passes. The latest full run, r12 (``make signoff`` from a
clean checkout of commit 20a49bb, its ECO stage redone at 9d7c1bd), is not
signed off, and the release run of the sign-off command on its database
(``signoff run --release``) was made to show what stands between the block
and a release. It ended SIGNOFF FAIL with 29 checks passed and one failed
(slack), since a release run allows no pending item (runs/r12_signoff.rst,
section 4).

2 What a release delivers
=========================

``make views`` builds the hand-off views from the final database and the
sign-off extraction, as described in the integration notes, section 7:
the GDS, an abstract LEF with pins on M4 and M5 and supply pins on M9, the
gate netlist with the scan chains stitched and a second one with physical
cells, SPEF at SS, TT and FF, the SDC of each mode, and Liberty timing
models at SS, TT and FF. The LEF and the three models of r12 are committed
under ``views/``.

3 Figures of run r12
====================

The figures of r12 are given in the README's targets table and in
runs/r12_signoff.rst. Setup at SS misses by 54.7 ps on 15 endpoints, all
from one register into one adder of the tap updater, and clk_core
insertion at SS is 354.3 ps against 350 ps. Function, equivalence,
crossings, hold (+12.4 ps), clock pin slew (52.0 ps at TT), signal slew,
power (77.2 mW at TT on the workload), static drop (0.80%), DRC and LVS
pass.

4 Known limitations
===================

The following limitations are known.

* Figures that rest on the SRAM's typical-only timing view, with its 10%
  derate, are estimates: its paths, its power (5 mW counted for each
  macro) and its share of the drop.
* The 18 flip-flops with an asynchronous reset are outside the scan chains,
  because the kit has no scan flip-flop with an asynchronous reset.
* The receiver must drive ``out_tready`` without waiting for ``out_tvalid``
  (integration notes, section 3).
* The open items of section 3 stand in ``signoff/pending`` with their
  causes, and the three mutants that survive are listed with their reasons
  in the specification, section 10.
