==========================
Marapi-EC release notes
==========================

1 Status
========

Release 1.1 of ``marapi_ec`` is the final database of run r16, a single
``make signoff`` from a clean checkout of commit 233ed40 into an empty
build folder (runs/r16_signoff.rst). That run ended SIGNOFF PASS, with
every project check passing. The release run, ``make views`` and
``signoff run signoff/marapi_ec.toml --release`` on r16's database, ended
SIGNOFF PASS (30 passed; lock, frozen, antenna and levels not
applicable).

Release 1.0 was the final database of run r15, of commit df8b8da
(runs/r15_signoff.rst). OpenROAD crashed once in r15's ECO stage, and
``make signoff`` was run a second time in the same build folder at the
same commit. Release 1.1 differs from it in the ECO stage only: the stage
clears the timer before it reads the constraints on the edited tree
(runs/r16_signoff.rst, sections 2 and 3). The RTL, the base flow and its
databases are unchanged; the ECO stage's repair made the same cells at the
same places with 18 other buffer and net names, and its routing differs
from r15's.

2 What a release delivers
=========================

``make views`` builds the hand-off views from the final database and the
sign-off extraction, as described in the integration notes, section 7:
the GDS, an abstract LEF with pins on M4 and M5 and supply pins on M9, the
gate netlist with the scan chains stitched and a second one with physical
cells, SPEF at SS, TT and FF, the SDC of each mode, and Liberty timing
models at SS, TT and FF. The LEF and the three models under ``views/`` are
those of r16a's database, which r16 reproduced byte for byte; r16's
sign-off compared them with its own build.

3 Figures of run r16
====================

The figures of r16 are given in the README's targets table and in
runs/r16_signoff.rst. Setup at SS is +6.3 ps (the U2 adder of tap 1) and
hold at FF +5.3 ps, in both modes. clk_core insertion at SS is 340.6 ps
and skew 54.2 ps, clock pin slew at TT 51.9 ps. Function, equivalence,
crossings, signal slew, power (77.2 mW at TT on the workload), static drop
(0.80% on VDD), DRC and LVS pass. The SLVT share is 4.6% of 58,535 cells.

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
* The pending list is empty. The three mutants that survive are listed
  with their reasons in the specification, section 10.
* Setup at SS is +6.3 ps, short of the project's own aim of +10 ps (not a
  limit of the specification), on the U2 adder of tap 1, whose cells are
  all SLVT (runs/r16_signoff.rst, section 7).
* That the ECO stage no longer crashes rests on the cause found in a
  public copy of OpenSTA's source and on the runs since the change (r16a
  and r16); the crash had come once in five runs before it.
