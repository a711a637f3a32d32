=====================================================================
Run r17: the adaptation freeze as an ECO on release 1.1's database
=====================================================================

1 Estimate
==========

The estimate below was written after the first trial of the edit stage,
which printed the edit's 38 cells and 76 changed nets, and before the ECO
was first routed. The rest is an allowance for repair and routing.

========================== =========== ==================================================
Figure                     Estimate    Basis
========================== =========== ==================================================
Cells added                38 to 48    2 flip-flops and 36 gates of the edit; up to 10
                                       hold or repair buffers
Start cells resized        0 to 20     same-footprint threshold voltage swaps, only if
                                       a path through the edit is short
Start cells moved          0           start cells are locked while the new cells are
                                       legalised into sites freed from fillers
Nets rerouted              76 to 150   76 nets whose pins the edit changes; the rest for
                                       neighbours that the router must move
========================== =========== ==================================================

The start bin's train path, which gains one NAND2, has +493 ps of setup
slack at SS in run r16 through the input that the gate takes, and the worst
path through s1_train has +150 ps. The register port's new logic is on
clk_cfg at 4 ns. Neither is expected to need repair.
