==============================
Marapi-EC unit interfaces
==============================

1 Conventions
=============

This document fixes the modules of the RTL, their ports and the cycle on
which each signal acts. It complements the block specification, whose
section numbers it cites.

* One module per file, file name equal to the module name, in ``rtl/``.
* ``TAPS`` is the only parameter that changes the design. Every module that
  needs T takes ``parameter int TAPS = 3`` and derives the rest locally:
  ``TAP_BINS = 256 / (28 * TAPS)``, ``TAP_WORDS = (1920 + TAP_BINS - 1) /
  TAP_BINS``, ``TAP_DEPTH = (TAP_WORDS + TAPS - 1) / TAPS``, ``HIST_STRIDE =
  (160 + TAPS - 1) / TAPS``, ``SLOTS = TAPS + 1``.
* clk_core logic uses ``rst_n``, the output of the core reset synchroniser.
  Control registers take a synchronous reset from it. Only the registers that
  drive ``rx_tready``, ``tx_tready``, ``out_tvalid`` and ``cfg_ack``, and the
  synchronisers, are reset asynchronously, because the kit has no scan
  flip-flop with an asynchronous reset. Data registers have no reset.
* ``run`` is the registered stall enable of the specification, section 6.
  "At edge x with run" means at a rising edge of clk_core before which
  ``run`` was high. Registers frozen by ``run`` sit behind a
  ``marapi_clock_gate`` whose enable is the unit's own ``run`` replica.
* Word indices: tap word 10 bits, history word 8 bits, bin index 11 bits.
  A symbol tag is the parity of the symbol number.
* Assertions (SVA) are written in the RTL beside the logic they check.

2 Module list
=============

The modules and their owners in the floorplan are listed below.

===================== ===============================================================
Module                Job
===================== ===============================================================
marapi_ec             top: ports, instances, run replicas, macro generate loops
marapi_stall_ctrl     R0, run replicas, output register S5 and the two-entry skid
marapi_bin_sequencer  S0 input buffer, framing, symbol numbering, control snapshot,
                      S1 entry decision, word queue pops, flush
marapi_hist_writer    transmit input buffer, word packing, slot state, history writes
marapi_hist_reader    history prefetch, crossbar, history queue, X lane select and zeroing
marapi_tap_scheduler  tap prefetch, tap queue, W lane select, cleared flags,
                      write-back, host access, per-macro arbitration
marapi_echo_filter    S1 to S4 registers, 4T complex products, sum, round and saturate
marapi_tap_updater    D2 to D4 delay line, Y5, U1 to U4, word assembly
marapi_reg_port       clk_cfg register file, crossings both ways, core-side control
marapi_sync           two- or three-stage synchroniser (parameter STAGES)
marapi_reset_sync     reset synchroniser, asynchronous assertion
marapi_clock_gate     integrated clock gate (kit ICG cell), test enable on scan_en
marapi_sram           wrapper of fakeram7_256x256, ce forced low under scan_en
===================== ===============================================================

3 Signals between units
=======================

3.1 Stall control
-----------------

``marapi_stall_ctrl`` registers ``out_tready`` into R0 and R0 into the run
replicas ``run_seq``, ``run_writer``, ``run_hist``, ``run_tap``, ``run_filter``
and ``run_update``, each a separate flip-flop kept by a ``keep`` attribute.
It exports ``r0`` (for the tready predictions) and the replicas.

The output queue takes ``s5_push`` (high at an edge with ``run_filter``
where S4 holds a valid bin), ``s5_data[31:0]`` (rounded and saturated y) and
``s5_user[1:0]``. The head of the queue is the register that drives
``out_tvalid``, ``out_tdata`` and ``out_tuser``; two skid entries stand
behind it. A pop happens at an edge with ``out_tvalid`` and ``out_tready``.
The assertion ``skid occupancy <= 2`` and the assertion that no push arrives
later than two cycles after ``out_tready`` was sampled low are part of this
module.

3.2 Bin sequencer to S1
-----------------------

At each edge with ``run_seq`` the sequencer either loads a bin into S1 or a
bubble. It drives these S1-entry signals combinationally, to be registered by
the filter and the updater at that edge:

=================== ====== ==========================================================
Signal              Width  Meaning
=================== ====== ==========================================================
s1_load             1      a bin enters S1 at this edge (else a bubble, valid 0)
s1_rx               32     receive bin r
s1_user             2      rx_tuser of the bin
s1_pass             1      y = r and no update (W forced to 0 by the scheduler)
s1_clear            1      start bin of a symbol at which a tap clear takes effect
s1_train            1      the bin trains (train symbol, enabled, numbered, k < NBINS)
s1_step             5      step s of the bin's symbol
s1_bin              11     bin index k
s1_symbol           8      symbol number of the bin, modulo 60 (numbered bins only)
s1_tap_word         10     tap word w = floor(k / B)
s1_tap_lane         2      lane k mod B
s1_tap_last         1      last bin of its tap word in this symbol (lane B-1 or k = NBINS-1)
s1_hist_lane        4      lane k mod 12
s1_epoch            1      clear epoch of the bin (see 3.5)
=================== ====== ==========================================================

``s1_tap_pop`` and ``s1_hist_pop`` go to the scheduler and reader: the bin
entering S1 is the last bin of the head word (tap: lane B - 1 or k = NBINS -
1; history: lane 11 or k = NBINS - 1). They are high only together with
``s1_load`` of a numbered bin at k < NBINS, whatever the enable, because a
disabled symbol still consumes its words in step with the fetchers.
``s1_pass`` is high for bins before the first start of symbol, in unnumbered
symbols, at k >= NBINS, and in symbols taken while the enable was low.
``s1_pass``, ``s1_clear``, ``s1_bin``, ``s1_symbol``, ``s1_step`` and the
lane and word fields are decoded from the head of the S0 buffer and the
sequencer's registers, not from the admission decision, so they are
meaningful only together with ``s1_load``. This keeps the admission logic off
the lane select paths into S1.

3.3 Symbol events
-----------------

The sequencer broadcasts a one-cycle ``sym_start`` when a numbered
start-of-symbol bin enters S1, with ``sym_number[7:0]`` (symbol number modulo
60, a multiple of T and of T + 1 for every T from 2 to 4, so that residues
modulo T and T + 1 stay right across the wrap),
``sym_nbins[10:0]``, ``sym_clear`` (a tap clear takes effect here). Every symbol number in this document counts modulo 60. It
also drives ``rx_symbol[7:0]`` and ``rx_symbol_valid`` (the
latest symbol that has entered S1; invalid after reset) for the writer's
admission rule.

``s1_load``, the pops and ``sym_start`` are qualified by ``run_seq``, so
they act only at edges with run. ``fetch_restart`` is not qualified and acts
at any edge.

For a flush it drives ``fetch_restart`` with ``fetch_symbol[7:0]``. Both
fetchers register the request and act on it at the next edge, so the
sequencer's flush decision reaches no fetch or queue state directly. They then
drop their queue and the reads in flight, and restart at word 0 of that
symbol. In the cycle between, the sequencer still sees the old queue state and
can raise the same request again, so both fetchers ignore a request in the
cycle after one that they have taken. The first numbered symbol after reset is
started the same way, with symbol 0, in the cycle after ``tx_started`` (from
the writer) first rises.

3.4 Word queues
---------------

Both fetchers export the state of their queue head:

=================== ========== =====================================================
Signal              Width      Meaning
=================== ========== =====================================================
tap_head_valid      1          head entry holds data
tap_head_word       10         its word index
tap_head_tag        1          its symbol tag
tap_fetch_tag       1          symbol tag the tap fetcher is fetching now
hist_head_valid     1
hist_head_word      8
hist_head_tag       1
hist_fetch_tag      1
=================== ========== =====================================================

The sequencer admits a non-pass bin to S1 only when both heads are valid with
the bin's word and its symbol's tag. Lane selection is combinational from the
head entry: the scheduler drives ``w_sel[T*28-1:0]`` from ``s1_tap_lane``
(zero when ``s1_pass``), the reader drives ``x_sel[T*20-1:0]`` from
``s1_hist_lane``, with tap t zeroed where its slot is not valid or
``s1_bin`` is not below the slot length. Tap t of ``w_sel`` and ``x_sel``
occupies bits [28t + 27 : 28t] and [20t + 19 : 20t], I low and Q high.

The start-of-symbol bin of a symbol with ``sym_clear`` enters S1 in the same
cycle as the clear, so its selection must already show the clear. When
``s1_clear`` is high, the scheduler drives ``w_sel`` to zero and the reader
zeroes taps t >= 1 of ``x_sel``. Both register the clear before they act on
their queues, so both also zero these lanes in the cycle after the clear.

3.5 Write-back
--------------

The updater requests a write-back with ``wb_valid``, a register on the
ungated clock that is high for one cycle per request (set at the edge with
``run_update`` at which the word's last bin leaves U4), ``wb_word[9:0]``, ``wb_mask[B-1:0]`` (lanes present),
``wb_data[255:0]`` (tap word layout of the specification, 5.2) and
``wb_epoch``. The scheduler has a queue of at least two write-backs and never
refuses one. A full mask is a plain write. A partial mask is a
read-modify-write. A word also closes with the lanes it has when the next
bin in S1 to U3 is a bin 0, or when no trained bin is left in S1 to U3, so a
symbol cut short inside a word never leaves a write-back pending. A word interrupted by
an input gap of about eight cycles or more is therefore written back as two
partial requests. Lanes outside ``wb_mask`` carry stale data and are merged
by the mask. A write-back whose epoch differs from the scheduler's
current epoch is dropped; the epoch flips at each ``sym_start`` with
``sym_clear``. Write-backs already queued at the clear are dropped at the
next edge. A write that the scheduler loaded at the edge of the clear is
still performed, but the cleared flags, set at the next edge, void it.

For the hold rules of the specification (5.6 and 5.8) the updater exports
``inflight_valid[N-1:0]`` and ``inflight_word[N*10-1:0]``: the tap word of
every trained bin held in S1 (from the filter), D2 to D4, Y5, U1 to U4 and the
word under assembly.

3.6 History writer and reader
-----------------------------

The writer exports per slot ``slot_valid[SLOTS-1:0]``,
``slot_length[SLOTS*11-1:0]``, ``slot_words[SLOTS*8-1:0]`` (words written so
far) and ``slot_closed[SLOTS-1:0]``. The reader may fetch word w of symbol j
(slot j mod (T + 1)) when the slot is closed, or when w is below
``slot_words``, or when 12w is not below the slot length. The writer also
exports ``tx_started`` and ``hist_write_req`` with macro, address and data;
the reader owns the history macros and grants the write in a cycle in which it
does not read that macro (``hist_write_grant``). ``sym_start`` with
``sym_clear`` makes the writer clear the valid flags of symbols m - T + 1 to
m - 1.

The slot of symbol n can still hold symbol n - T - 1, so two further rules
apply. Every ``sym_start`` of symbol m empties the slot of m + 1 unless that
slot already holds m + 1, and the reader reads tap 0 of symbol n only once
its slot is valid; older taps never wait. A slot is closed once its symbol
has ended and its last word is in the macro. Lanes past a slot's length in
its last word hold old data in the macro and are zeroed by the length rule.

3.7 Register port to core
-------------------------

``marapi_reg_port`` drives in clk_core ``ctrl_enable``, ``ctrl_step[4:0]``,
``ctrl_nbins[10:0]``, a one-cycle ``ctrl_clear`` (the sequencer holds it as a
pending clear until the next ``sym_start``), ``ctrl_loaded`` (control values
loaded since the core reset; ``rx_tready`` and ``tx_tready`` stay low until
it is high), and the host tap command: a one-cycle ``tap_req`` with ``tap_write``,
``tap_bin[10:0]``, ``tap_index[1:0]`` and ``tap_wdata[27:0]``, which the
scheduler latches. The scheduler answers with a one-cycle ``tap_ack``,
``tap_rdata[27:0]`` and ``tap_done`` (0 when the access timed out), and
drives ``tap_busy`` from the command to its acknowledge. The register port
sends a command only while ``tap_busy`` is low, and ignores an acknowledge
whose request was dropped by a configuration reset. Status events arrive as one-cycle pulses
``event_rx_unframed``, ``event_rx_overlength``, ``event_tx_unframed``,
``event_tx_overlength`` and ``event_tap_timeout``, and the sequencer drives
``symbol_count[31:0]``.
