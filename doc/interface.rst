===================================
Marapi-EC interface specification
===================================

1 Streams
=========

The three streams are AXI4-Stream on clk_core. A transfer happens on a rising
edge of clk_core at which TVALID and TREADY are both high. A source must hold
TDATA and TUSER stable while TVALID is high and TREADY is low, and must not
lower TVALID before the transfer.

1.1 Receive bins (rx)
---------------------

Each transfer carries one receive bin, I in ``rx_tdata[15:0]`` and Q in
``rx_tdata[31:16]``, two's complement. ``rx_tuser[0]`` marks bin 0 of a
symbol. ``rx_tuser[1]`` on that beat marks the whole symbol as a train
symbol. Bins follow in increasing order k = 0, 1, 2 and so on up to the next
start of symbol. ``rx_tready`` is a register output. After ``out_tready`` is
sampled low at edge e, at most two receive transfers happen (at e and e + 1)
until ``out_tready`` is high again.

1.2 Transmit reference bins (tx)
--------------------------------

Each transfer carries one transmit bin, I in ``tx_tdata[9:0]`` and Q in
``tx_tdata[19:10]``, two's complement. ``tx_tuser`` marks bin 0 of a symbol.
Transmit symbol j must start before receive symbol j starts, and less than
one symbol period before it. For the latency of section 1.4, the whole of
transmit symbol j must be transferred before receive symbol j starts, and
have NBINS bins. A shorter transmit symbol counts as whole once the start
beat of symbol j + 1 has been transferred. After such a shorter transmit
symbol, the bins of receive symbol j can leave up to 16 cycles after their
transfer, because the writer closes symbol j only when it takes that start
beat. Receive symbols of one bin with transmit symbols of one beat, back to
back, reach 16. It is the largest latency measured at T = 2, 3 and 4 in
directed, random and searched chains of symbols of 1 to NBINS - 1 bins (run
record r24, section 5). The block writes transmit symbol j into its history
only after receive symbol j - 1 has started. When the start beat of symbol j
comes earlier, the block takes that beat, and at most one more beat, and
then holds ``tx_tready`` low until receive symbol j - 1 has started.
``tx_tready`` also follows the stall exactly as ``rx_tready`` does.

1.3 Cancelled bins (out)
------------------------

Each output transfer carries one cancelled bin in receive order, with the
format of ``rx_tdata``, and ``out_tuser`` equal to the bin's ``rx_tuser``.
``out_tready`` must rise without waiting for ``out_tvalid``. A receiver that
holds ``out_tready`` low until it sees ``out_tvalid`` deadlocks the block,
because the block freezes every stage two cycles after ``out_tready`` falls
and stops accepting receive bins, and so cannot fill its empty output
register. Bins are never lost or duplicated under any pattern of
``out_tready``.

1.4 Timing of the streams
-------------------------

Without stalls, a receive transfer at edge 0 gives its output transfer at
edge 6 or later, and at edge 8 at the latest when its transmit symbol had
NBINS bins and was transferred before its receive start of symbol (section
1.2). The transmit bins of the current symbol are read a 12-bin word at a
time, so a receive bin waits in the input buffer until the transmit word
that holds it has been written. A later transmit bin therefore delays the
receive bins of its 12-bin word. When a symbol follows the previous one
without a gap and NBINS mod 12 is 1 or 2, ``rx_tready`` can be low for up to
6 cycles before its start beat. The limit of edge 8 also holds after a
receive symbol that ends before NBINS bins, except where a bin waits for a
tap update. Adaptation is bit-exact, so a bin that reads a tap word which a
bin of an earlier train symbol is still adapting waits until that update has
left the updater. When the transmit symbols have NBINS bins, the waiting bin
then leaves at most 12 cycles after the output transfer of the adapting bin,
and the bins after it follow in order. It therefore exceeds edge 8 only when
it is transferred less than 4 cycles after that output. After a transmit
symbol shorter than NBINS, the delay of section 1.2 adds to the wait, and in
chains of such symbols waiting bins left up to 18 cycles after the output of
the adapting bin at T = 3, and 19 at T = 2. The following table gives the
largest latencies that the arrangements beyond edge 8 reach with
``out_tready`` high, in the testbench's framing run and in directed sweeps
of each arrangement at T = 2, 3 and 4, which give the same figures (run
record r24, section 5).

================================================ ===================
Arrangement                                      Largest latency
================================================ ===================
Train symbol cut at 2 bins after a full symbol,  16
next start beat at once
The same with d cycles (2 to 8) from the         17 - d
adapting bin's transfer to the waiting bin's
Train symbol cut at 1 bin whose start bin        18
flushed the queues, next start beat at once,
with a transmit symbol of one beat for the
next symbol
Train symbols of 2 bins and 1 bin, then a full   26
symbol, back to back, with transmit symbols of
one beat for the last two
================================================ ===================

Every other bin whose transmit symbol had NBINS bins leaves at edge 8 at
the latest. The wait and the delay after a shorter transmit symbol miss the
latency limit of the requirements, and stand as known limitations.

These figures hold for a bin only when the stages run at every edge from
its transfer to its output. The stages freeze from the second edge after
``out_tready`` is sampled low, and ``rx_tready`` falls one edge after it,
so a bin transferred in the edge after a single low sample meets one frozen
edge and can leave at edge 9. A stall between the output of an adapting
bin and the end of its update also holds the update, and the bins that
wait for it then leave up to 3 cycles later than the rules above, in the
worst case measured with cut train symbols and random ``out_tready`` at
T = 3 and 4 (run record r24, section 6).

2 Register port
===============

2.1 Protocol
------------

The register port runs on clk_cfg. The host raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until the
block raises ``cfg_ack`` for exactly one cycle. ``cfg_rdata`` is valid in
that cycle for reads and is zero for writes. The host lowers ``cfg_req`` in
the cycle after the acknowledge, or keeps it high with a new request; the
block does not sample ``cfg_req`` in the cycle of its own acknowledge. The
block never acknowledges while ``rst_cfg_n`` is low or within the reset's
synchroniser delay after it rises. After either reset, every access, local
registers included, waits until the register port has loaded the control
values into the core.

2.2 Registers
-------------

Addresses are word addresses. An address not listed reads zero and ignores
writes. Every access is acknowledged.

======= ============ ======= ==========================================================================
Address Name         Access  Fields
======= ============ ======= ==========================================================================
0x000   ID           RO      [31:16] 0x4543, [15:8] version 0x02, [7:0] T
0x001   CONTROL      RW      [0] ENABLE (reset 0), [1] FREEZE (reset 0, cleared by a core reset)
0x002   STEP         RW      [4:0] step s (reset 12); a field value below 8 stores 8, above 23 stores 23
0x003   NBINS        RW      [10:0] bins per symbol (reset 1920); a field value below 24 stores 24, above
                             1920 stores 1920
0x004   TAP_CLEAR    WO      Any write requests a tap clear at the next numbered receive start of
                             symbol; reads 0
0x005   TAP_INDEX    RW      [10:0] bin k, [17:16] tap t (reset 0)
0x006   TAP_DATA     RW      Write: host write of tap (k, t), I from [13:0], Q from [29:16].
                             Read: host read of tap (k, t), I in [15:0] and Q in [31:16], each
                             sign-extended
0x007   STATUS       RO, W1C Sticky bits, cleared by writing 1: [0] RX_UNFRAMED, [1] RX_OVERLENGTH,
                             [2] TX_UNFRAMED, [3] TX_OVERLENGTH, [4] TAP_TIMEOUT, [5] CORE_RESET
0x008   SYMBOLS      RO      Number of numbered receive symbols started since the core reset, modulo 2^32;
                             a write has no effect
======= ============ ======= ==========================================================================

Bits outside the fields read 0 and are ignored on write. A tap access with
k >= 1920 or t >= T is answered by the register port without reaching the
core, and reads zero. A write to CONTROL, STEP or NBINS
changes the stored value only when the core has taken it, so a write that
meets a core reset has no effect. CONTROL, STEP, NBINS and TAP_INDEX are stored on clk_cfg and
read back without a crossing. Writes to CONTROL, STEP, NBINS and TAP_CLEAR,
and every access to TAP_DATA, STATUS and SYMBOLS, are acknowledged only after
the core has taken them.

2.2.1 FREEZE (from release 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

FREEZE stops adaptation without stopping cancellation. It is a host control
like ENABLE. A symbol whose sampled FREEZE is 1 is cancelled exactly as
before with the taps that it finds, and no tap is written back for any of its
bins, whether its start beat marks it as a train symbol or not.
``out_tuser`` still carries each bin's ``rx_tuser``. A symbol whose FREEZE is
0 trains as in section 3.2 of the block specification.

FREEZE is stored on clk_cfg and travels to the core in every load of the
control values, that is with every write to CONTROL, STEP or NBINS and with
the reload after a reset. A write to STEP or NBINS carries the stored FREEZE
and leaves it as it is. The core samples FREEZE together with the enable, the
step and NBINS when the start-of-symbol bin enters S1. A FREEZE write in the
middle of a symbol therefore takes effect at the next start of symbol, and
the write-back of an earlier symbol that is still in the update stages
completes.

A core reset clears the stored FREEZE on the same event that sets CORE_RESET,
because the taps that it held are cleared as well. The reload after the core
reset carries 0, and CONTROL reads FREEZE as 0. A configuration reset clears
it with the rest of the register file. With FREEZE at 0 the block behaves
cycle for cycle as release 1.1, whose ID version is 0x01.

2.3 Status bits
---------------

The status bits are set by the events in the next table and stay set until
written with 1.

============= ===========================================================
Bit           Set when
============= ===========================================================
RX_UNFRAMED   A receive bin passed before any start of symbol, or in an
              unnumbered symbol
RX_OVERLENGTH A receive bin at k >= NBINS of a numbered symbol passed
TX_UNFRAMED   A transmit beat before the first start of symbol was dropped
TX_OVERLENGTH A transmit bin past the symbol's length was dropped
TAP_TIMEOUT   A host tap access was dropped after 4,096 clk_core cycles
CORE_RESET    The register port saw the core enter reset after it had seen
              it running; an access that was waiting on the core then
              completed without effect. Power-up, and a core reset that
              begins while the register port is itself in reset, do not set
              it. This bit lives on clk_cfg
============= ===========================================================

3 Requests that meet
====================

The outcome of every pair of requests that can meet on one address or
resource is given in the next table.

============================================= =====================================================
Requests                                      Outcome
============================================= =====================================================
Host tap write against a training update of   The host write lands before the filter's read of the
the same word                                 word in that symbol or after the symbol's write-back
                                              of it. Either order is allowed; nothing between
Host tap read against training                The read returns the value before or after the
                                              symbol's update of that word. Either is allowed
Host tap access against filter reads of other No effect on either; the host waits for a free cycle
words                                         of its macro
Host tap access while out_tready is held low  Macros are frozen, so the access waits and is
                                              dropped with TAP_TIMEOUT after 4,096 cycles. Behind
                                              an access that a configuration reset dropped, the
                                              count starts when that one ends
Host tap write against a tap clear            A write acknowledged before the clear takes effect is
                                              cleared with the rest. A write after it lands on a
                                              zeroed word and keeps its value
Transmit write against history reads          Reads have priority; the writer retries its word in
                                              the next cycle. Data never depends on the order
Control write during a symbol                 Taken at the next receive start of symbol that
                                              enters S1. A write acknowledged before the start
                                              beat is transferred applies to that symbol; a write
                                              acknowledged later applies to that symbol or the
                                              next, either being allowed
Two tap clears before one start of symbol     One clear
FREEZE write during a symbol (from release     Taken at the next receive start of symbol, as any
1.2)                                          control write. The symbol in flight trains or not
                                              as it was sampled
FREEZE set against a tap clear (from release  The clear takes effect as usual. Taps of a frozen
1.2)                                          symbol after the clear stay zero
FREEZE set against a host tap read or write   Host accesses behave as with FREEZE at 0. A host
(from release 1.2)                            write to a tap keeps its value over frozen symbols
Core reset while FREEZE is set (from release  FREEZE is cleared with the taps. CONTROL reads 0 in
1.2)                                          FREEZE, and the next train symbol trains
Configuration reset while FREEZE is set (from FREEZE returns to 0 with the register file, and the
release 1.2)                                  reload carries 0 to the core
FREEZE write while out_tready is held low     Acknowledged once the core has taken it; the
(from release 1.2)                            sampling waits for the next start of symbol to
                                              enter S1
============================================= =====================================================

4 Resets
========

4.1 Minimum lengths
-------------------

Each reset is asserted asynchronously and released synchronously. The
minimum lengths below cover the reset synchronisers of both domains and the
three-stage toggle synchronisers of the crossing.

=========== ============================ ====================================
Reset       Minimum low time             Reason
=========== ============================ ====================================
rst_core_n  32 ns (8 clk_cfg cycles)     seen by the clk_cfg end of every
                                         crossing before it is released
rst_cfg_n   32 ns (8 clk_cfg cycles)     the same for the clk_core end
=========== ============================ ====================================

Both clocks must run during a reset.

4.2 Core reset alone
--------------------

A core reset empties the pipeline, the skid and the input buffers, drops the
transmit history (every slot empty), sets every tap cleared (every tap reads
zero), resets the symbol numbering and clears the core status bits.
``rx_tready``, ``tx_tready`` and ``out_tvalid`` are low from the assertion
until the register port has loaded the control values into the core again.
The register port is not reset, but from release 1.2 the core reset clears
FREEZE on the event that sets CORE_RESET. An access waiting on the core when the core
reset is seen completes without effect, reads zero and sets CORE_RESET. The
next access waits until the control values are loaded. An access that
arrives while the register port waits to reload, and is met there by a
further core reset, is held and done in full after the reload that follows
the last core reset. Bins in flight at the reset are lost.

4.3 Configuration reset alone
-----------------------------

A configuration reset returns the register file to its reset values, drops a
request in progress without acknowledge, clears the clk_core end of the
crossing and the core status bits (events during the reset are lost). The
data path keeps running with the control values it has. A tap access that
the core has taken still completes or times out, without acknowledge. One
that it has not taken is lost. A tap clear that the core has taken still
takes effect at the next numbered receive start of symbol. After the reset
the reset values are loaded into the core and take effect at the next
receive start of symbol.

4.4 Both resets
---------------

Both resets together act as a core reset followed by loading the reset
values.
