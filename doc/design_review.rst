===============================
Marapi-EC design review record
===============================

1 Scope
=======

The architecture plan was reviewed twice against the requirements by
reviewers who had no part in it. Each finding below is a concrete failing
case worked through the plan. The table gives the fix that the block
specification carries and the bench run, assertion or flow check that fails
if the fault returns. Bench runs are named by their ``+test`` argument.

2 First review
==============

The findings of the first review are listed below.

==== ======== ====================================================== ======================================================= ===========================================
Id   Severity Failing case                                           Fix                                                     Covered by
==== ======== ====================================================== ======================================================= ===========================================
R1   serious  A 28-bit S4 sum wraps for r = 16,384 with zero taps,    The value before the shift is kept in 30 signed bits    ``arith``: full-scale r with zero taps and
              giving y = -16,384                                      through S4, rounding and saturation                     sums that saturate both ways
R2   serious  The updater read y from S5, which advances on           The updater loads y into its own register at the S4 to  ``stall_pulse``, ``stall_long``: training
              out_tready, so a one-cycle stall paired one bin's y     S5 step, enabled by run, beside the W and X delay line  under random out_tready, taps read back
              with another bin's X                                                                                            and compared with the model
R3   serious  A host write between the filter read and the            A host write waits while its word is queued, in the     ``host``: host writes aimed at words in
              write-back of its word was undone by the write-back     pipeline of a train symbol or waiting for write-back    flight, checked against the two allowed
                                                                                                                              orders
R4   serious  The start-of-symbol bin entered S1 before its           No bin enters S1 before its X and W words are queued;   ``framing``: transmit just in time and
              transmit words were written, using stale X              S0 holds the start bin and one more                     late, short symbols, first symbol after
                                                                                                                              reset
R5   serious  A reset of one domain alone left the other end of the   Either reset clears both ends of each crossing; the     ``reset_traffic``, ``reset_min_alone``,
              handshake in its old state, replaying a request or      control values are loaded again before the next         ``reset_min_both``
              faking an acknowledge                                   transfer
R6   serious  Control values switched at the receive start while      Step, NBINS and the enable travel with each bin; a      ``control``: step change and clear in
              bins of the previous symbol were still in the updater,  clear at symbol m empties m - T + 1 to m - 1 only       mid-traffic with transmit early and late
              and a clear depended on how far transmit ran ahead
R7   serious  Macros turned by 90 degrees cannot be connected on M4   Every macro stands upright with its pin edge vertical   the floorplan check of CI (orientation and
                                                                                                                              pin edges) and the grid check
R8   medium   A per-bin train flag trained only bin 0 when the        The flag of the start beat applies to the whole symbol  ``framing``: flag on the start beat only
              receiver marked the start beat alone
R9   medium   Before the first receive symbol the writer accepted     The writer accepts symbol j only while j <= n + 1       ``framing``: several transmit symbols
              four transmit symbols, so receive symbol 0 read them                                                            before the first receive symbol
R10  medium   An exclusive cycle count gave 1000 with one bubble      The count is inclusive                                  ``workload``: FIGURE bins_per_kcycle
R11  medium   A 14 um column gap needed a core 182 um high            Columns flush with the corners; the gap is what         the floorplan check of CI
                                                                      remains, at least 4 um for each edge's pins
==== ======== ====================================================== ======================================================= ===========================================

3 Second review
===============

The second review found the cases below. Each is entered with the state of
the design at the time of writing.

==== ======== ====================================================== ======================================================= ===========================================
Id   Severity Failing case                                           Fix                                                     Covered by
==== ======== ====================================================== ======================================================= ===========================================
S1   serious  After a core reset in mid-traffic, receive symbol p     A receive symbol that starts before any transmit start  ``reset_traffic``, with true symbol
              was paired with transmit symbol p + 1 for ever,         since reset passes with y = r and is not numbered;      numbers kept by the bench across the reset
              because both streams were numbered from the reset       the transmit lead is specified below one symbol
S2   serious  The writer could not tell where a transmit symbol       NBINS is taken at the transmit start and kept with the  ``control``, ``framing``: NBINS of 1,900,
              ended, so a partial last word hung the receive stream   slot; the partial word is written at that count; bins   NBINS changes, short transmit symbols
                                                                      beyond a slot's length read zero
S3   medium   A receiver that waits for out_tvalid before raising     Stated as a port rule in the interface specification    not testable at the block; documented
              out_tready deadlocks the block                          (1.3) and the integration notes
S4   serious  An asynchronous reset of one domain changed signals     Each reset is synchronised into the other domain and    ``reset_min_alone``, ``reset_min_both``
              feeding running logic in the other                      used there as a synchronous clear, one stage ahead of   (reset in each cycle of a transfer)
                                                                      a three-stage toggle; a started read-modify-write
                                                                      completes
S5   medium   A host tap access could wait for ever and block the     An access is dropped after 4,096 clk_core cycles and    ``stall_pulse``, ``stall_long``: an
              register port                                           answered with TAP_TIMEOUT                               access held over a stall is dropped with
                                                                                                                              TAP_TIMEOUT; ``stress``: host writes in
                                                                                                                              training traffic longer than the timeout
                                                                                                                              land
S6   serious  The start bin's word fetch began only when the bin      Word 0 of the next symbol is prefetched; a clear sets   ``workload``: FIGURE latency_cycles;
              arrived, giving 8 or more cycles, and a clear's         per-word cleared flags in one cycle instead of          ``control``: latency across a clear
              214-cycle sweep gave about 220                          sweeping the memory
==== ======== ====================================================== ======================================================= ===========================================

4 Review of release 1.2
=======================

The adaptation freeze (CONTROL bit 1), made as an ECO on release 1.1's
routed database, was reviewed by one reviewer who had no part in the plan,
against the requirements, the plan and the released design. The findings
are listed below. Bench runs are those of the patched testbench.

==== ======== ====================================================== ======================================================= ===========================================
Id   Severity Failing case                                           Fix                                                     Covered by
==== ======== ====================================================== ======================================================= ===========================================
E1   serious  A new clk_core flip-flop on chain 1, 2, 3, 5, 6 or 7   The new clk_core flip-flop joins chain 0 or 4 (1,025    the floorplan and scan check and the scan
              makes 1,027 against 1,025 and fails the chain balance   each), the new clk_cfg flip-flop chain 8                shift check on the ECO database (run r17)
E2   serious  The edit had no named place: gating the enable also     The start bin's train bit is gated by ctrl_freeze on    equivalence on the unrouted edit and on the
              gates the pass decision, and gating current_train at    its way into the train logic only (the start term of    final netlist (run r17); ``control``: a
              its input stops training inside a symbol in flight      s1_train and the load of current_train), by a netlist   FREEZE write after 40 bins of a symbol
                                                                      edit proved equivalent to the patched synthesis         takes effect at the next start of symbol
E3   serious  Rerouting only the changed nets had failed before       Only the changed nets are rerouted; on DRT-1231 the     the ECO's goals (cells added, none moved,
              (run r12), while rerouting every net moved setup on     wires of the stopped pin's instance are removed and     nets rerouted) and slack in both modes at
              cells the ECO does not own                              the route is run again; the whole block last            SS and FF (run r17)
E4   serious  A core reset clears the taps but left FREEZE set, so    A core reset clears the stored FREEZE on the event      ``reset_traffic``: a core reset in a frozen
              every later symbol stayed frozen at zero taps           that sets CORE_RESET; the reload carries 0              symbol, CONTROL then reads 0 in FREEZE and
                                                                                                                              three train symbols change every probed tap
==== ======== ====================================================== ======================================================= ===========================================

5 Checks seen to fail
=====================

Most bench checks named above were seen to fail once on a faulty behaviour,
planted in a behavioural stand-in of the block kept outside the repository:
a 28-bit sum (R1), early admission (R4), a double acknowledge and a wrong
CORE_RESET bit (R5), the next symbol's step and a clear that keeps symbol m
(R6), a per-bin train flag (R8) and numbering from the reset (S1). The host
run failed on an earlier tap scheduler that let a training write-back undo
a host write (R3). The floorplan check of CI failed on a macro turned R90
(R7) and on the run r05 database with flipped macros off the M4 tracks. No
planted fault was recorded for R2, whose runs compare trained taps under
random stalls.

Nine faults of the release 1.2 configuration break the patched RTL, and
each was seen to fail a bench run of the patched testbench: the freeze
gate dropped (E2, ``control``), FREEZE taken per bin (E2, ``control``), a
STEP or an NBINS write that clears FREEZE (``control``), a core reset that
keeps it (E4, ``reset_traffic``), a configuration reset that keeps it
(``reset_traffic``), the ID version left at 0x01 (``host``), and FREEZE
blocking a host tap write (``host``) or a tap clear (``control``).
