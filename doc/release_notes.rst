==========================
Marapi-EC release notes
==========================

1 Status
========

No release of ``marapi_ec`` has been made. Release 1.0 waits for a run
whose sign-off passes. The latest full run, r13 (``make signoff`` from a
clean checkout, with its ECO stage redone twice in the same build folder,
runs/r13_signoff.rst), is not signed off: setup at SS misses by 28.3 ps on
11 endpoints and hold at FF by 0.3 ps on one port path. No release run was
made on it. The release run of r12 ended SIGNOFF FAIL on slack
(runs/r12_signoff.rst, section 4).

2 What a release delivers
=========================

``make views`` builds the hand-off views from the final database and the
sign-off extraction, as described in the integration notes, section 7:
the GDS, an abstract LEF with pins on M4 and M5 and supply pins on M9, the
gate netlist with the scan chains stitched and a second one with physical
cells, SPEF at SS, TT and FF, the SDC of each mode, and Liberty timing
models at SS, TT and FF. The LEF and the three models of r13 are committed
under ``views/``.

3 Figures of run r13
====================

The figures of r13 are given in the README's targets table and in
runs/r13_signoff.rst. Setup at SS misses by 28.3 ps on 11 endpoints
(-114.5 ps in all), in three paths of the tap scheduler and the U2 adder
of tap 1; hold at FF misses by 0.3 ps on tx_tdata[11]. clk_core insertion
at SS is 339.4 ps and skew 53.7 ps, within the specification. Function,
equivalence, crossings, clock pin slew (52.7 ps at TT), signal slew,
power, static drop, DRC and LVS pass.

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
