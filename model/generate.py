#!/usr/bin/env python3
# ============================================================================
# generate.py: writes the bench vectors into tests/cases
# ============================================================================

import argparse
import itertools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import marapi_model as model
from marapi_model import CONTROL, STEP, NBINS, TAP_CLEAR, TAP_INDEX, TAP_DATA, STATUS, SYMBOLS, ID
from marapi_model import TAP_TIMEOUT, CORE_RESET
from scenario import Scenario, GATE_RX, GATE_TX, GATE_OUT, GATE_DELAY, GATE_GAP, KIND_READ, KIND_WRITE
from scenario import FIGURE_WORKLOAD, FIGURE_STALL, FIGURE_SYMBOLS, FLAG_HOLD_READY

COMMAND = "python3 model/generate.py"

# out_tready patterns of the bench
READY_HIGH, READY_PULSES, READY_STALLS, READY_MIXED = range(4)

# clk_core cycles from the clk_cfg edge that samples a host write to the rise of out_tready. At 4093
# the write completes two cycles before the 4,096-cycle timeout, and at 4097 it is dropped. The three
# releases between them found a second answer, as a timeout, in the idle cycle after the access, which
# commit 3339f4a removed.
RELEASES = [4093, 4094, 4095, 4096, 4097]

# A bin that waits for a tap update leaves at most this many cycles after the adapting bin. The
# bench's WAIT_AFTER must have the same value.
WAIT_AFTER = 12

# T, seed and planned clk_core cycles of the queue case's random part
QUEUE_TAPS = 4
QUEUE_SEED = 1
QUEUE_CYCLES = 20000

# Host write sweep of the queue case: receive cycles of the cut symbol from its start beat, the next
# start beat, and the gap after the lead symbol
SWEEP_SEED = 1013
SWEEP_CUT = (0, 13, 14, 15, 16, 17, 18)
SWEEP_NEXT = 26
SWEEP_LEAD = 2
SWEEP_ISSUES = range(-1, 40)
SWEEP_ROUNDS = 3


# ---------------------------------------------------------------- signals
class Signals:
    """Transmit bins and receive bins that carry an echo of them."""

    def __init__(self, rng, taps=3, echo=2500, noise=300, amplitude=511):
        self.random = rng
        self.taps = taps
        self.noise = noise
        self.amplitude = amplitude
        self.echo = [[(rng.randint(-echo, echo), rng.randint(-echo, echo)) for _ in range(taps)]
                     for _ in range(model.MAX_BINS)]
        self.sent = []

    def transmit(self, count, amplitude=None):
        amplitude = self.amplitude if amplitude is None else amplitude
        bins = [(self.random.randint(-amplitude - 1, amplitude), self.random.randint(-amplitude - 1, amplitude))
                for _ in range(count)]
        self.sent.append(bins)
        return [model.pack(i, q, 10, 10) for i, q in bins]

    def receive(self, count, symbol=None):
        symbol = len(self.sent) - 1 if symbol is None else symbol
        words = []
        for k in range(count):
            real = self.random.randint(-self.noise, self.noise)
            imag = self.random.randint(-self.noise, self.noise)
            for t in range(self.taps):
                if 0 <= symbol - t < len(self.sent) and k < len(self.sent[symbol - t]):
                    xi, xq = self.sent[symbol - t][k]
                    hi, hq = self.echo[k][t]
                    real += (hi * xi - hq * xq) >> 13
                    imag += (hi * xq + hq * xi) >> 13
            words.append(model.pack(model.saturate(real, 16), model.saturate(imag, 16), 16, 16))
        return words

    def noise_only(self, count, amplitude):
        return [model.pack(self.random.randint(-amplitude - 1, amplitude),
                           self.random.randint(-amplitude - 1, amplitude), 16, 16) for _ in range(count)]


def setup(scenario, step, nbins, enable=1):
    scenario.write(STEP, step)
    scenario.write(NBINS, nbins)
    scenario.write(CONTROL, enable)


def check_status(scenario, mask=0x3F):
    scenario.read(STATUS, mask=mask)
    scenario.write(STATUS, 0x3F)


# ---------------------------------------------------------------- latency
def symbol_chain(scenario, signals, nbins, plan):
    """Receive symbols that each start once their transmit symbol is complete, then a full one.

    plan holds (length, train, prompt) for each receive symbol. With prompt, its last bin waits
    for all but one beat of the next transmit symbol, so the next start beat can follow that bin
    at once. The block takes the next transmit symbol only after this one has started.
    """
    current = scenario.tx_symbol(signals.transmit(nbins))
    for length, train, prompt in plan:
        words = signals.receive(length)
        if prompt and length > 1:
            scenario.rx_symbol(words[:-1], train=train, gates={GATE_TX: current + nbins})
            following = scenario.tx_symbol(signals.transmit(nbins))
            scenario.rx_symbol(words[-1:], start=False, gates={GATE_TX: following + nbins - 1})
        else:
            scenario.rx_symbol(words, train=train, gates={GATE_TX: current + nbins})
            following = scenario.tx_symbol(signals.transmit(nbins))
        current = following
    scenario.rx_symbol(signals.receive(nbins), train=1, gates={GATE_TX: current + nbins})


def cut_pair(scenario, signals, bins, second, start, nbins=48):
    """A train symbol cut short at a number of bins, then a full train symbol, on planned cycles.

    Cycles count from the first start beat, which waits until its transmit symbol is complete and
    every earlier bin has left the block. Bins 1 to bins - 1 follow one each cycle from cycle second,
    and the next start beat comes at cycle start. The full symbol and that wait keep one pair from
    reaching into the next. A tap clear is not used between pairs, because it would zero the words
    that the pair reads and drop the write-backs that it waits for.
    """
    first = scenario.tx_symbol(signals.transmit(nbins))
    words = signals.receive(bins)
    scenario.rx_symbol(words[:1], train=1, gates={GATE_TX: first + nbins, GATE_OUT: len(scenario.rx)})
    scenario.tx_symbol(signals.transmit(nbins))
    for position in range(1, bins):
        scenario.rx_symbol(words[position:position + 1], start=False,
                           gates={GATE_DELAY: second if position == 1 else 1})
    scenario.rx_symbol(signals.receive(nbins), train=1, gates={GATE_DELAY: start - (second + bins - 2)})


def cut_chain(scenario, signals, bins, gaps, nbins=48):
    """A train symbol cut short, a train symbol of one bin and a full train symbol, on planned cycles.

    The cut symbol is placed as in cut_pair, with gaps[0] idle cycles before the next start beat at
    cycle 49, and the full symbol starts gaps[1] idle cycles after the one-bin symbol. The transmit
    symbols of the last two are one beat long, each closed by the next start beat, so that both are
    complete in time. A transmit symbol of nbins beats could only be taken once the one-bin symbol
    has started.
    """
    first = scenario.tx_symbol(signals.transmit(nbins))
    words = signals.receive(bins)
    scenario.rx_symbol(words[:1], train=1, gates={GATE_TX: first + nbins, GATE_OUT: len(scenario.rx)})
    scenario.tx_symbol(signals.transmit(1))
    single = signals.receive(1)
    scenario.tx_symbol(signals.transmit(1))
    full = signals.receive(nbins)
    second = 49 - gaps[0] - bins + 1
    for position in range(1, bins):
        scenario.rx_symbol(words[position:position + 1], start=False,
                           gates={GATE_DELAY: second if position == 1 else 1})
    scenario.rx_symbol(single, train=1, gates={GATE_DELAY: gaps[0] + 1})
    scenario.rx_symbol(full, train=1, gates={GATE_DELAY: gaps[1] + 1})


# ---------------------------------------------------------------- workload
def workload():
    """Sustained traffic with training, transmit leading by 200 bins, then short symbols led by whole ones."""
    s = Scenario("workload", seed=11, figures=FIGURE_WORKLOAD)
    signals = Signals(random.Random(110))
    setup(s, 14, 1920)
    lengths = [1920, 1920, 1920, 1900]
    for number, length in enumerate(lengths):
        if number == 3:
            s.write(NBINS, length)
        first = s.tx_symbol(signals.transmit(length))
        gates = {GATE_TX: first + 200} if number == 0 else None
        s.rx_symbol(signals.receive(length), train=int(number != 2), gates=gates)
    s.read_taps([0, 1, 2, 957, 1898, 1899, 1900, 1919])
    s.read(SYMBOLS)
    check_status(s)

    # NBINS mod 12 of 1 puts a lone bin in the last history word
    s.write(NBINS, 37)
    symbol_chain(s, signals, 37, [(37, 1, False)] * 4)
    check_status(s)
    return s


# ---------------------------------------------------------------- stalls
def stalls(name, seed, ready_mode, nbins, step, symbols):
    """Training under random out_tready, taps read back; ends with a tap access that times out."""
    s = Scenario(name, seed=seed, rx_density=200, tx_density=220, ready_mode=ready_mode, figures=FIGURE_STALL)
    rng = random.Random(seed * 7)
    signals = Signals(rng)
    setup(s, step, nbins)
    for number in range(symbols):
        late = number in (2, 4)
        label = f"rx{number}"
        gates = {GATE_RX: (label, 1)} if late else None
        s.tx_symbol(signals.transmit(nbins), gates=gates)
        s.rx_symbol(signals.receive(nbins), train=int(number != 3), label=label)
    s.read_taps(sorted(rng.sample(range(nbins), 12)))
    s.read(SYMBOLS)
    check_status(s)

    # Held out_tready: the access waits and is dropped
    s.timeout_access(nbins + 5, 1, 1234, -1234)
    s.tap_read(nbins + 5, 1)
    s.read(STATUS)
    s.write(STATUS, TAP_TIMEOUT)
    s.read(STATUS)

    # Traffic after the held period
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1)
    s.read_taps([0, nbins - 1])

    # Latency without stall
    s.pace(255, 255, READY_HIGH)
    symbol_chain(s, signals, nbins, [(nbins, 1, False)])
    check_status(s)
    return s


# ---------------------------------------------------------------- arithmetic
def arithmetic():
    """Full-scale receive bins, saturation of the sum and of the update, steps 8 and 23."""
    s = Scenario("arith", seed=21, rx_density=230, tx_density=240, ready_mode=READY_MIXED)
    rng = random.Random(210)
    nbins = 24

    # Register clamps
    s.write(STEP, 3)
    s.read(STEP)
    s.write(STEP, 0x3F)
    s.read(STEP)
    s.write(NBINS, 5)
    s.read(NBINS)
    s.write(NBINS, 4000)
    s.read(NBINS)
    s.write(NBINS, nbins)
    s.write(STEP, 8)
    s.write(CONTROL, 1)

    # Taps written before any transmit symbol: bins 6 to 11 put S on a rounding point
    # (S = 4096 or -4096 in one component), bins 12 to 23 are extreme
    halves = [(-8, 0), (8, 0), (0, -8), (0, 8), (-8, 8), (8, -8)]
    for k in range(6, 12):
        s.tap_write(k, 0, *halves[k - 6])
    extremes = [(8191, 8191), (-8192, -8192), (8191, -8192), (-8192, 8191)]
    for k in range(12, 24):
        for t in range(s.taps):
            s.tap_write(k, t, *extremes[(k + t) % 4])
    s.read_taps([6, 12, 13])

    full = [(511, 511), (-512, -512), (511, -512), (-512, 511)]
    edges = [(32767, 32767), (-32768, -32768), (16384, -16384), (-16384, 16384), (32767, -32768), (16383, -16385)]

    def full_scale_tx(count, phase):
        return [model.pack(*full[(k + phase) % 4], 10, 10) for k in range(count)]

    # Symbol 0: zero taps meet full-scale r, S on rounding points, extreme taps saturate the sum
    tx = full_scale_tx(nbins, 0)
    tx[6:12] = [model.pack(-512, 0, 10, 10)] * 6
    s.tx_symbol(tx)
    rx = [model.pack(*edges[k % len(edges)], 16, 16) for k in range(nbins)]
    rx[6:12] = [model.pack(rng.randint(-20000, 20000), rng.randint(-20000, 20000), 16, 16) for _ in range(6)]
    s.rx_symbol(rx, train=0)

    # Symbol 1: step 8 on full-scale products saturates the update both ways
    s.tx_symbol(full_scale_tx(nbins, 1))
    s.rx_symbol([model.pack(*edges[(k + 3) % len(edges)], 16, 16) for k in range(nbins)], train=1)
    s.read_taps([0, 5, 12, 13, 14, 15])

    # Symbol 2: step 23 around the rounding point, on cleared taps and history
    s.write(STEP, 23)
    s.write(TAP_CLEAR, 1)
    rx, tx = [], []
    cases = [(-8192, -512), (8192, -512), (-8191, -512), (8191, -512), (-8193, -512), (8193, -512),
             (32767, 511), (-32768, -512), (-32768, 511), (4096, -512), (-4096, -512), (0, -512)]
    for k in range(nbins):
        error, reference = cases[k % len(cases)]
        rx.append(model.pack(error, rng.randint(-3, 3) if k >= 12 else 0, 16, 16))
        tx.append(model.pack(reference, rng.randint(-3, 3) if k >= 12 else 0, 10, 10))
    s.tx_symbol(tx)
    s.rx_symbol(rx, train=1)
    s.read_taps(range(0, nbins, 2))

    # Symbol 3: step 8 around the rounding point
    s.write(STEP, 8)
    s.write(TAP_CLEAR, 1)
    rx, tx = [], []
    cases = [(1, 128), (-1, 128), (1, 127), (-1, 127), (1, -128), (-1, -129), (3, 43), (-3, 43),
             (255, 1), (-255, 1), (-256, 1), (256, -1)]
    for k in range(nbins):
        error, reference = cases[k % len(cases)]
        rx.append(model.pack(error, -error if k >= 12 else 0, 16, 16))
        tx.append(model.pack(reference, reference if k >= 12 else 0, 10, 10))
    s.tx_symbol(tx)
    s.rx_symbol(rx, train=1)
    s.read_taps(range(1, nbins, 2))

    # Symbol 4 and 5: saturating sums on trained taps, then full-range random data
    s.write(STEP, 9)
    s.tx_symbol(full_scale_tx(nbins, 2))
    s.rx_symbol([model.pack(*edges[(k + 1) % len(edges)], 16, 16) for k in range(nbins)], train=1)
    signals = Signals(rng, echo=8000, noise=20000)
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.noise_only(nbins, 32767), train=1)
    s.read_taps([2, 17, 23])
    check_status(s)

    # Latency without stall
    s.pace(255, 255, READY_HIGH)
    symbol_chain(s, signals, nbins, [(nbins, 1, False)])
    check_status(s)
    return s


# ---------------------------------------------------------------- host access
def host_access():
    """Register map, tap index limits, and host tap accesses during training."""
    s = Scenario("host", seed=31, rx_density=220, tx_density=230, ready_mode=READY_PULSES)
    rng = random.Random(310)
    signals = Signals(rng)
    nbins = 72

    # Register map
    s.read(ID)
    s.read(0x009)
    s.write(0x3FF, 0xFFFFFFFF)
    s.read(0x3FF)
    s.read(TAP_CLEAR)
    s.write(TAP_INDEX, 0xFFFFFFFF)
    s.read(TAP_INDEX)
    s.write(STEP, 0)
    s.read(STEP)
    s.write(NBINS, 0x7FF)
    s.read(NBINS)
    s.write(CONTROL, 0xFFFFFFFE)
    s.read(CONTROL)
    s.read(SYMBOLS)
    check_status(s)

    # Tap index limits: bins past 1919 and a tap past T
    s.tap_write(1920, 0, 100, 100)
    s.tap_read(1920, 0)
    s.tap_write(2047, 2, 100, 100)
    s.tap_read(2047, 2)
    s.tap_write(5, 3, 100, 100)
    s.tap_read(5, 3)
    s.tap_read(5, 0)
    s.tap_write(6, 3, -200, 300)
    s.tap_read(6, 3)
    s.tap_read(7, 0)
    s.tap_read(6, 2)
    s.tap_write(1919, 2, -8192, 8191)
    s.tap_read(1919, 2)
    s.tap_write(0, 0, 4000, -4000)
    s.tap_write(1, 1, -1, 1)
    s.read_taps([0, 1])

    setup(s, 11, nbins)
    plan = {1: [("write", 20, 0, 3000, -2000), ("read", 44, 1)],
            2: [("write", 33, 1, -5000, 5000), ("read", 18, 0), ("write", 60, 2, 8191, -8192)],
            3: [("read", 34, 1), ("write", 45, 0, -100, 100)],
            4: [("write", 13, 2, 777, -777), ("read", 61, 2)],
            5: [("write", 70, 1, -4321, 1234)]}

    # Further symbols with writes aimed at bins that the filter reaches while the write crosses
    used = {access[1] for accesses in plan.values() for access in accesses} | {18, 34, 44, 61}
    for number in range(7, 16):
        accesses = []
        for _ in range(3):
            bin_index = rng.choice([k for k in range(14, 62) if k not in used])
            used.add(bin_index)
            accesses.append(("write", bin_index, rng.randrange(s.taps), rng.randint(-8192, 8191),
                             rng.randint(-8192, 8191)))
        plan[number] = accesses
    for number in range(16):
        s.tx_symbol(signals.transmit(nbins))
        s.rx_symbol(signals.receive(nbins), train=int(number != 3), inflight=plan.get(number, ()))
    s.read_taps(sorted(k for k in used if k >= 13))

    # Host writes against a tap clear: before it is cleared, after it is kept
    s.write(TAP_CLEAR, 1)
    s.tap_write(30, 0, 2222, -2222)
    s.tap_read(30, 0)
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=0)
    s.tap_read(30, 0)
    s.tap_write(31, 1, -3333, 3333)
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1)
    s.read_taps([30, 31])
    s.read(SYMBOLS)
    check_status(s)

    # Host writes arriving in each cycle around the start bin that takes a tap clear. The random
    # waits move clk_cfg against the stream, so that some write meets the clear inside the core.
    s.pace(255, 255, READY_HIGH)
    nbins = 100
    s.write(NBINS, nbins)
    for offset in range(-24, -8):
        s.hold_rx(s.wait(rng.randint(1, 9)))
        s.tx_symbol(signals.transmit(nbins))
        first = s.rx_symbol(signals.receive(nbins), train=1)
        meets = s.clear_and_write(30, 0, rng.randint(-8192, 8191), rng.randint(-8192, 8191),
                                  gates={GATE_RX: first + nbins + offset})
        s.tx_symbol(signals.transmit(nbins))
        s.rx_symbol(signals.receive(nbins), train=0, meets=meets)
        s.tap_read(30, 0)
    check_status(s)

    # Host writes on frozen macros, released just before and just after the timeout
    for number, release in enumerate(RELEASES):
        s.released_access(1200 + number, number % s.taps, 1500 + number, -1500 - number, release)
    s.read_taps(range(1200, 1200 + len(RELEASES)))

    # Host tap writes and reads over frozen train symbols
    s.pace(220, 230, READY_PULSES)
    s.write(CONTROL, 3)
    s.tap_write(50, 1, 1234, -4321)
    s.tap_write(77, 2, -8192, 8191)
    written = s.read_taps([50, 77])
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1, inflight=[("write", 64, 0, -2500, 2600), ("read", 50, 1)])
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1)
    kept = s.read_taps([50, 77])
    s.claim("same", written, kept)
    landed = s.tap_read(64, 0)
    s.read(CONTROL)
    s.write(CONTROL, 1)
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1)
    s.claim("changed", kept + [landed], s.read_taps([50, 77]) + [s.tap_read(64, 0)])
    check_status(s)

    # Host writes that hold the write-back queue where a symbol ends. At 25 bins tap words 7 and 8
    # leave the updater in successive cycles, and a host write that takes macro 1 just before them
    # keeps both in the queue. The next symbol, started a few cycles after the last bin, then asks
    # for word 4 on macro 1, and word 7 must go first because it is not alone. The writes go to word
    # 10, which no symbol trains. The gap and the offset from the first output are varied, because
    # the clk_cfg phase decides the cycle in which each write takes the macro.
    s.pace(255, 255, READY_HIGH)
    nbins = 25
    s.write(NBINS, nbins)
    for index, (gap, offset) in enumerate(itertools.product((4, 5, 6), (3, 5, 7))):
        first = s.tx_symbol(signals.transmit(nbins))
        start = s.rx_symbol(signals.receive(nbins), train=1, gates={GATE_TX: first + nbins})
        s.running_tap_write(30 + index % 3, index // 3, rng.randint(-8192, 8191), rng.randint(-8192, 8191),
                            gates={GATE_OUT: start + offset})
        following = s.tx_symbol(signals.transmit(nbins))
        s.rx_symbol(signals.receive(12), train=1, gates={GATE_TX: following + nbins, GATE_GAP: gap})
        s.settle()
    s.read_taps([30, 31, 32])
    check_status(s)
    return s


# ---------------------------------------------------------------- framing
def framing():
    """Unframed beats, transmit ahead and late, short and long symbols, partial last words, cut symbols."""
    s = Scenario("framing", seed=41, rx_density=210, tx_density=220, ready_mode=READY_PULSES,
                 figures=FIGURE_SYMBOLS)
    rng = random.Random(410)
    signals = Signals(rng)
    nbins = 100
    setup(s, 12, nbins)

    # Beats before any start of symbol, and a receive symbol before any transmit symbol
    s.tx_symbol([model.pack(5, 5, 10, 10)] * 3, start=False)
    s.rx_symbol(signals.noise_only(4, 2000), start=False)
    s.rx_symbol(signals.noise_only(30, 2000), train=1)
    check_status(s)

    # Three transmit symbols offered ahead of the first numbered receive symbol, which waits until
    # symbol 1 has been held back for a while
    starts = [s.tx_symbol(signals.transmit(nbins)) for _ in range(3)]
    s.hold_rx(s.wait(40, gates={GATE_TX: starts[1]}))
    s.rx_symbol(signals.receive(nbins, 0), train=1)
    s.rx_symbol(signals.receive(nbins, 1), train=1, other_train=0)
    s.rx_symbol(signals.receive(nbins, 2), train=0, other_train=1)

    # Transmit late, then just in time with a short receive symbol
    s.tx_symbol(signals.transmit(nbins), gates={GATE_RX: ("late", 1)})
    s.rx_symbol(signals.receive(nbins), train=1, label="late")
    s.tx_symbol(signals.transmit(nbins), gates={GATE_RX: ("just", 0)})
    s.rx_symbol(signals.receive(60), train=1, label="just")

    # Receive symbols cut to a few bins, so the next symbol reads words whose write-back is pending
    for length in (1, 2, 5, 4):
        s.tx_symbol(signals.transmit(nbins))
        s.rx_symbol(signals.receive(length), train=1)

    # Short transmit symbol, then a long receive symbol and a long transmit symbol
    s.tx_symbol(signals.transmit(70))
    s.rx_symbol(signals.receive(nbins), train=1)
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins + 10), train=1)
    s.tx_symbol(signals.transmit(nbins + 5))
    s.rx_symbol(signals.receive(nbins), train=1)
    s.read_taps([0, 59, 60, 69, 70, 98, 99])
    s.read(SYMBOLS)
    check_status(s)

    # Partial last words: 47 bins is 15 tap words and 2/3, 3 history words and 11/12
    s.write(NBINS, 47)
    for number in range(3):
        s.tx_symbol(signals.transmit(47))
        s.rx_symbol(signals.receive(47), train=1)
    s.read_taps([44, 45, 46, 47])
    s.read(SYMBOLS)
    check_status(s)

    # A receive symbol longer than the range of the bin counter
    s.tx_symbol(signals.transmit(47))
    s.rx_symbol(signals.receive(2100), train=1)
    s.tx_symbol(signals.transmit(47))
    s.rx_symbol(signals.receive(47), train=1)
    s.read_taps([0, 46])
    check_status(s)

    # Receive symbols cut short, each followed by a start beat whose transmit symbol is complete
    s.pace(255, 255, READY_HIGH)
    nbins = 26
    s.write(NBINS, nbins)
    s.write(STEP, 9)
    plan = [(19, 1, True), (19, 1, False), (1, 0, False), (5, 0, True), (12, 0, True), (19, 0, True),
            (19, 0, False), (1, 1, False), (5, 1, True), (12, 1, True), (12, 1, False), (2, 1, True)]
    symbol_chain(s, signals, nbins, plan)
    s.read_taps([0, 11, 18, 19, 25])
    s.read(SYMBOLS)
    check_status(s)

    # Train symbols cut short on exact cycles, at full input rate with out_tready high. Every pair or
    # chain starts once its transmit symbol is complete and every earlier bin has left the block.
    nbins = 48
    setup(s, 9, nbins)
    first = s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1, gates={GATE_TX: first + nbins})

    # Cut at 2 bins with bin 1 at cycle 39, at 12 bins from cycle 38 to 48, and at 38 bins from cycle 0
    cut_pair(s, signals, 2, 39, 49)
    cut_pair(s, signals, 12, 38, 49)
    cut_pair(s, signals, 38, 1, 49)

    # Boundary of the wait exception: bin 1 of the cut symbol leaves 6 cycles after its transfer, so
    # the next start bin must leave by 9 cycles after its own transfer, then by 8
    for margin in (9, 8):
        distance = WAIT_AFTER + 6 - margin
        start = max(49, distance + 1)
        cut_pair(s, signals, 2, start - distance, start)

    # Chains of three symbols. After a cut at 20 bins the start bin of the one-bin symbol flushes the
    # queues, and after a cut at 2 bins it waits itself. The full symbol then reads the taps that the
    # one-bin symbol adapts. Each of the two gaps takes 0 to 4 idle cycles.
    for bins in (20, 2):
        for gaps in itertools.product(range(5), repeat=2):
            cut_chain(s, signals, bins, gaps)

    # The last bin of the cut symbol ends gap idle cycles before the next start beat
    for bins in (2, 4, 6, 8, 9, 10, 12, 15, 16, 19, 38):
        for gap in range(14):
            start = max(49, bins + gap)
            cut_pair(s, signals, bins, start - gap - bins + 1, start)
    s.read_taps([0, 1, 2, 47])
    s.read(SYMBOLS)
    check_status(s)
    return s


# ---------------------------------------------------------------- control changes
def control_changes():
    """Step, enable and tap clear changed in mid-traffic, with transmit early and late."""
    s = Scenario("control", seed=51, rx_density=235, tx_density=235, ready_mode=READY_MIXED)
    rng = random.Random(510)
    signals = Signals(rng)
    nbins = 48
    setup(s, 12, nbins)
    plan = [(8, None, "early"), (23, None, "early"), (8, "clear", "early"), (23, None, "late"),
            (12, "clear", "late"), (8, "disable", "late"), (23, "enable", "late"), (9, "disable", "early"),
            (11, "enable", "early"),
            (10, "clear2", "early"), (16, None, "early")]
    for number, (step, change, timing) in enumerate(plan):
        label = f"rx{number}"
        gates = {GATE_RX: (label, 1)} if timing == "late" else None
        if timing == "early":
            s.tx_symbol(signals.transmit(nbins))
        s.write(STEP, step)
        if change in ("clear", "clear2"):
            s.write(TAP_CLEAR, 1)
        if change == "clear2":
            s.write(TAP_CLEAR, 1)
        if change == "disable":
            s.write(CONTROL, 0)
        if change == "enable":
            s.write(CONTROL, 1)
        if timing == "late":
            s.tx_symbol(signals.transmit(nbins), gates=gates)
        s.rx_symbol(signals.receive(nbins), train=1, label=label)
    s.read_taps([0, 1, 23, 46, 47])
    s.read(SYMBOLS)
    check_status(s)

    # Symbol numbers count modulo 60: short symbols carry the numbering past two wraps
    s.write(NBINS, 24)
    for number in range(112):
        late = number % 7 == 3
        label = f"wrap{number}"
        if not late:
            s.tx_symbol(signals.transmit(24))
        if number % 29 == 5:
            s.write(TAP_CLEAR, 1)
        if late:
            s.tx_symbol(signals.transmit(24), gates={GATE_RX: (label, 1)})
        s.rx_symbol(signals.receive(24), train=int(number % 5 != 2), label=label)
    s.read_taps([0, 11, 12, 23])
    s.read(SYMBOLS)
    check_status(s)

    freeze(s, signals)

    # Latency without stall
    s.pace(255, 255, READY_HIGH)
    symbol_chain(s, signals, 96, [(96, 1, False)])
    check_status(s)
    return s


def freeze(s, signals):
    """FREEZE over train symbols, written between and in the middle of symbols, against STEP, NBINS and a clear."""
    nbins = 96
    middle = 40
    probe = [0, 39, 40, 41, 95]
    s.write(NBINS, nbins)
    s.write(STEP, 10)

    def symbol(train=1, during=()):
        s.tx_symbol(signals.transmit(nbins))
        s.rx_symbol(signals.receive(nbins), train=train, during=during)

    # Frozen train symbols keep the taps and still cancel
    symbol()
    symbol()
    trained = s.read_taps(probe)
    s.write(CONTROL, 3)
    s.read(CONTROL)
    symbol()
    symbol(train=0)
    symbol()
    frozen = s.read_taps(probe)
    s.claim("same", trained, frozen)

    # STEP and NBINS writes carry the stored FREEZE
    s.write(STEP, 9)
    s.read(CONTROL)
    s.write(NBINS, nbins)
    s.read(CONTROL)
    symbol()
    kept = s.read_taps(probe)
    s.claim("same", frozen, kept)

    # Written in the middle of a symbol, FREEZE waits for the next start of symbol. The second
    # write is made with out_tready held low, so the symbol stands still around it.
    symbol(during=[(middle, 1, 0)])
    unfrozen = s.read_taps(probe)
    s.claim("same", kept, unfrozen)
    symbol(during=[(middle, 3, FLAG_HOLD_READY)])
    trained = s.read_taps(probe)
    s.claim("changed", unfrozen[3:], trained[3:])
    symbol()
    frozen = s.read_taps(probe)
    s.claim("same", trained, frozen)

    # A clear still zeroes the taps, and frozen symbols leave them at zero
    s.write(TAP_CLEAR, 1)
    symbol()
    symbol()
    cleared = s.read_taps(probe)
    s.claim("zero", cleared)
    s.write(CONTROL, 1)
    symbol()
    trained = s.read_taps(probe)
    s.claim("changed", cleared, trained)
    s.read(CONTROL)
    check_status(s)


# ---------------------------------------------------------------- resets in traffic
def reset_traffic():
    """Each reset alone in mid-traffic and both together, with an access right after each."""
    s = Scenario("reset_traffic", seed=61, rx_density=230, tx_density=230, ready_mode=READY_PULSES)
    rng = random.Random(610)
    signals = Signals(rng)
    nbins = 48
    setup(s, 10, nbins)

    def traffic(count, train=1):
        for _ in range(count):
            s.tx_symbol(signals.transmit(nbins))
            s.rx_symbol(signals.receive(nbins), train=train)

    # Core reset alone
    traffic(3)
    s.reset(True, False, gates={GATE_RX: len(s.rx) - 20}, core_ps=60000, core_delay=1300)
    signals.sent.clear()
    s.read(STATUS)
    s.read(STEP)
    s.read(NBINS)
    s.read(CONTROL)
    s.read(SYMBOLS)
    s.tap_read(20, 0)
    s.write(STATUS, CORE_RESET)
    s.read(STATUS)
    traffic(3)

    # Configuration reset alone: the data path keeps its values, then takes the reset values
    s.reset(False, True, gates={GATE_RX: len(s.rx) - 25}, config_ps=45000, config_delay=2700)
    s.read(CONTROL)
    s.read(STEP)
    s.read(NBINS)
    s.read(STATUS, mask=CORE_RESET)
    traffic(1)
    setup(s, 10, nbins)
    traffic(2)
    s.read_taps([0, 24, 47])

    # Both resets together
    s.reset(True, True, gates={GATE_RX: len(s.rx) - 30}, core_ps=40000, config_ps=40000, core_delay=900,
            config_delay=900)
    signals.sent.clear()
    s.read(STATUS, mask=0x1F)
    s.read(CONTROL)
    s.read(STEP)
    s.read(NBINS)
    s.tap_read(24, 1)
    s.write(STATUS, 0x3F)
    traffic(1, train=0)
    setup(s, 10, nbins)
    traffic(2)
    s.read_taps([5, 30])
    s.read(SYMBOLS)
    check_status(s)

    # Configuration reset while a host write waits for frozen macros
    s.reset_held_access(40, 1, 1111, -1111, outside=(5, 3))
    s.read(STATUS)
    s.write(STATUS, 0x3F)
    setup(s, 10, nbins)
    s.tap_read(40, 1)
    traffic(1)
    s.read_taps([40])
    check_status(s)

    # A core reset that begins just before and just after the register port, out of its own
    # reset, first samples the core running
    for delay, seen in ((45000, False), (49000, True)):
        s.reset_window(delay, seen)
        signals.sent.clear()
        s.read(STATUS, mask=CORE_RESET)
        s.write(STATUS, 0x3F)
        setup(s, 10, nbins)
        traffic(1)
    s.read_taps([0, 47])

    # Core reset while FREEZE is set: FREEZE goes with the taps, and training resumes without a write
    probe = [10, 30]
    traffic(2)
    s.write(CONTROL, 3)
    s.read(CONTROL)
    traffic(1)
    s.reset(True, False, gates={GATE_RX: len(s.rx) - 20}, core_ps=40000, core_delay=1100)
    signals.sent.clear()
    s.read(CONTROL)
    s.read(STATUS)
    s.write(STATUS, CORE_RESET)
    cleared = s.read_taps(probe)
    s.claim("zero", cleared)
    traffic(3)
    resumed = s.read_taps(probe)
    s.claim("changed", cleared, resumed)

    # Configuration reset while FREEZE is set
    s.write(CONTROL, 3)
    traffic(1)
    s.reset(False, True, gates={GATE_RX: len(s.rx) - 25}, config_ps=45000, config_delay=2700)
    s.read(CONTROL)
    frozen = s.read_taps(probe)
    s.claim("same", resumed, frozen)
    setup(s, 10, nbins)
    traffic(1)
    s.claim("changed", frozen, s.read_taps(probe))
    check_status(s)

    # Symbols with as little gap as a complete transmit symbol allows, NBINS mod 12 of 1
    s.pace(255, 255, READY_HIGH)
    s.write(NBINS, 25)
    symbol_chain(s, signals, 25, [(25, 1, True)] * 4)
    check_status(s)
    return s


# ---------------------------------------------------------------- minimum-length resets
def reset_minimum(name, seed, kinds):
    """Resets at their minimum length from a random state, at each cycle offset of a register transfer."""
    s = Scenario(name, seed=seed, rx_density=230, tx_density=230, ready_mode=READY_HIGH)
    rng = random.Random(seed * 13)
    signals = Signals(rng)
    nbins = 24
    setup(s, 10, nbins)
    transfers = [(KIND_READ, SYMBOLS), (KIND_WRITE, STEP), (KIND_WRITE, TAP_DATA), (KIND_READ, TAP_DATA),
                 (KIND_WRITE, TAP_CLEAR)]
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1)
    iteration = 0
    for offset in range(16):
        for kind in kinds:
            core = kind in ("core", "both", "staggered")
            config = kind in ("config", "both", "staggered")
            kind_of_access, address = transfers[iteration % len(transfers)]
            data = {STEP: 13, TAP_CLEAR: 1}.get(address, 0)
            if address == TAP_DATA:
                data = model.pack(rng.randint(-8192, 8191), rng.randint(-8192, 8191), 14, 16)
                spare = nbins + 16 + iteration
                s.write(TAP_INDEX, spare)
            iteration += 1

            # Traffic, and the transfer at a random bin of the receive symbol
            s.tx_symbol(signals.transmit(nbins))
            first = s.rx_symbol(signals.receive(nbins), train=1)
            delay = rng.randrange(4000)
            stagger = rng.randrange(-8000, 8000) if kind == "staggered" else 0
            s.reset(core, config, gates={GATE_RX: first + rng.randint(3, nbins - 1)},
                    access=(kind_of_access, address, data), offset=offset,
                    core_delay=delay, config_delay=max(0, delay + stagger), core_ps=32000, config_ps=32000)
            if core:
                signals.sent.clear()

            # The access in the first cycle after, then the values the core must have loaded
            s.read(CONTROL)
            s.read(STEP)
            if core and not config:
                s.read(STATUS)
                s.write(STATUS, CORE_RESET)
                if address == STEP:
                    s.write(STEP, 10)
            elif config and not core:
                s.read(STATUS, mask=CORE_RESET)
            else:
                s.read(STATUS, mask=0x1F)
                s.write(STATUS, CORE_RESET)
            if config:
                s.tx_symbol(signals.transmit(nbins))
                s.rx_symbol(signals.receive(nbins), train=1)
                setup(s, 10, nbins)
            if address == TAP_DATA:
                s.write(TAP_INDEX, spare)
                s.read(TAP_DATA)
    s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1)
    s.read_taps([0, 23])
    return s


# ---------------------------------------------------------------- stress
def stress():
    """Host accesses in dense training, fetch restarts at every symbol number, sparse irregular traffic."""
    s = Scenario("stress", seed=91, rx_density=255, tx_density=255, ready_mode=READY_HIGH)
    rng = random.Random(910)
    signals = Signals(rng)

    # Back-to-back 1920-bin train symbols for longer than the host timeout. Each host access must
    # land while the stream runs, because it waits only while its own word is in flight.
    setup(s, 13, 1920)
    first = s.tx_symbol(signals.transmit(1920))
    s.rx_symbol(signals.receive(1920), train=1, gates={GATE_TX: first + 200})
    plan = {1: [("write", 1000, 1, 1234, -2345)],
            2: [("read", 1500, 2), ("write", 1800, 2, 777, 4321)],
            3: [("write", 700, 0, -4000, 3000)]}
    for number in range(1, 5):
        s.tx_symbol(signals.transmit(1920))
        s.rx_symbol(signals.receive(1920), train=1, inflight=plan.get(number, ()), hold=False)
    s.read_taps([700, 1000, 1500, 1800])
    check_status(s)

    # Accesses outside the taps are answered by the register port, so they complete while the
    # macros are frozen and never time out
    s.held_access(5, 3, 100, -100)
    s.held_access(5, 3)
    s.held_access(1920, 0, -100, 100)
    s.held_access(2047, 1)
    s.tap_read(5, 2)
    s.tap_read(6, 0)
    check_status(s)

    # Every receive symbol cut short for more than a wrap of 60, so that each symbol number
    # restarts both fetchers
    s.pace(235, 235, READY_HIGH)
    s.write(NBINS, 24)
    for number in range(64):
        s.tx_symbol(signals.transmit(24))
        s.rx_symbol(signals.receive(rng.randint(12, 23)), train=int(number % 9 != 4))
    s.read_taps([0, 11, 12, 23])
    check_status(s)

    # Sparse receive stream with symbols of random length, first mostly full so that write-backs
    # meet prefetch reads on the same macro, then mostly short so that write-backs stay pending
    used = set()

    def irregular(prefix, count, full):
        nbins = 48
        s.write(NBINS, nbins)
        short_tx = False
        for number in range(count):
            if number % 20 == 10 and not short_tx:
                nbins = 25 if nbins == 48 else 48
                s.write(NBINS, nbins)
            if number % 23 == 7:
                s.write(TAP_CLEAR, 1)
            tx_length = nbins if number == count - 1 or rng.random() < 0.7 else rng.randint(1, nbins - 1)
            late = not short_tx and rng.random() < 0.2
            label = f"{prefix}{number}"
            s.tx_symbol(signals.transmit(tx_length), gates={GATE_RX: (label, 1)} if late else None)
            short_tx = tx_length < nbins

            # Full, short or overlong receive symbol, sometimes with a host write to a bin past the queue
            draw = rng.random()
            if draw < full:
                rx_length = nbins
            elif draw < 0.9:
                rx_length = rng.randint(3, 14)
            else:
                rx_length = nbins + rng.randint(1, 4)
            inflight = ()
            if rx_length > 12 and rng.random() < 0.15:
                bin_index = rng.randint(9, min(rx_length, nbins) - 1)
                if bin_index // 3 not in used:
                    used.add(bin_index // 3)
                    inflight = [("write", bin_index, rng.randrange(s.taps), rng.randint(-8192, 8191),
                                 rng.randint(-8192, 8191))]
            s.rx_symbol(signals.receive(rx_length), train=int(rng.random() < 0.85), label=label, inflight=inflight)
        s.read_taps([0, 5, 9, 24, 47])
        check_status(s)

    s.pace(60, 230, READY_HIGH)
    s.write(STEP, 10)
    irregular("dense", 60, 0.6)
    s.pace(60, 230, READY_MIXED)
    irregular("short", 60, 0.2)
    s.read(SYMBOLS)
    return s


# ---------------------------------------------------------------- write-back queue
def queue(taps=QUEUE_TAPS, seed=QUEUE_SEED, cycles=QUEUE_CYCLES, directed=True):
    """Train symbols cut short a few tap words in, whose write-backs meet those of the next symbol."""
    s = Scenario("queue", taps=taps, seed=seed)
    rng = random.Random(seed * 1009 + taps)
    signals = Signals(rng, taps=taps)
    nbins = 24
    word_bins = 256 // (28 * taps)
    setup(s, 9, nbins)
    if directed:
        queue_directed(s, signals, nbins)
    queue_traffic(s, signals, rng, nbins, word_bins, cycles)
    s.read_taps(range(4 * word_bins + 2))
    s.read(SYMBOLS)
    check_status(s)
    return s


def queue_directed(s, signals, nbins):
    """Cut symbols on exact cycles, counted from the start beat of the cut symbol."""
    host_write_sweep(s, nbins)

    first = s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=1, gates={GATE_TX: first + nbins})

    # Cut at 7 bins with bins 1 to 6 on cycles 12 to 17, next start beat on cycle 25. At T = 4 a
    # write-back can arrive while the write-back queue holds three others, and tap word 3 is lost.
    cut_pair(s, signals, 7, 12, 25, nbins)

    # Cut at 5 bins with bins 1 to 4 on cycles 11, 14, 15 and 16, next start beat on cycle 25. Bin 4
    # of the next symbol reads the partial tap word 2 and follows the adapting bin by 13 cycles, so
    # the latency limit of 8 holds for it.
    first = s.tx_symbol(signals.transmit(nbins))
    bins = signals.receive(5)
    s.rx_symbol(bins[:1], train=1, gates={GATE_TX: first + nbins, GATE_OUT: len(s.rx)})
    s.tx_symbol(signals.transmit(nbins))
    for position, delay in enumerate((11, 3, 1, 1), 1):
        s.rx_symbol(bins[position:position + 1], start=False, gates={GATE_DELAY: delay})
    s.rx_symbol(signals.receive(nbins), train=1, gates={GATE_DELAY: 9})
    s.read_taps(range(8))
    check_status(s)


def host_write_sweep(s, nbins):
    """A host write to bin 23 of the last tap, swept over its issue cycle across a train symbol cut at 7 bins.

    Each issue cycle is tried in three rounds, which move the stream against clk_cfg by one cycle each.
    Within a round the stream also moves back a cycle with each issue cycle, which keeps the clk_cfg edge
    that issues the write at the same distance from the issue cycle. The passes draw from a generator of
    their own, so that the parts after them keep their stimulus, and the tap clear after the last pass
    gives those parts the zero taps that they start from.
    """
    signals = Signals(random.Random(SWEEP_SEED), taps=s.taps)
    s.write(TAP_INDEX, 23 | ((s.taps - 1) << 16))
    for issue in SWEEP_ISSUES:
        for round_index in range(SWEEP_ROUNDS):
            cut_and_write(s, signals, nbins, issue, (round_index - issue) % 4)
    s.write(TAP_CLEAR, 1)


def paced_symbol(s, words, cycles, train, gates):
    """Receive bins on planned cycles, which the bench holds the block to."""
    start = s.rx_symbol(words[:1], train=train, gates=gates)
    for position in range(1, len(words)):
        s.rx_symbol(words[position:position + 1], start=False,
                    gates={GATE_DELAY: cycles[position] - cycles[position - 1]})
    return start


def cut_and_write(s, signals, nbins, issue, shift):
    """A lead symbol, a full train symbol, a train symbol cut at 7 bins and a host write, then a full train symbol.

    Cycles count from the start beat of the cut symbol, and the write is issued at the first clk_cfg edge
    from the issue cycle on. shift delays the stream after the lead symbol, whose start waits for a clk_cfg
    edge, by whole cycles, and so moves the issuing edge against the planned issue cycle.
    """

    # Lead symbol. It takes the tap clear, so that no outcome of a pass reaches the next one, and it is
    # the history that the last tap reads in the final symbol.
    s.write(TAP_CLEAR, 1)
    first = s.tx_symbol(signals.transmit(nbins))
    s.rx_symbol(signals.receive(nbins), train=0, gates={GATE_TX: first + nbins})

    # Full symbol, last bin on cycle -2
    first = s.tx_symbol(signals.transmit(nbins))
    gates = {GATE_TX: first + nbins, GATE_DELAY: SWEEP_LEAD + shift}
    full = paced_symbol(s, signals.receive(nbins), range(nbins), 1, gates)

    # Cut symbol
    first = s.tx_symbol(signals.transmit(nbins))
    paced_symbol(s, signals.receive(len(SWEEP_CUT)), SWEEP_CUT, 1, {GATE_TX: first + nbins, GATE_DELAY: 2})

    # The write waits for the last receive transfer planned by its issue cycle, then for the cycles
    # left. The bench counts those from the latest transfer, so a write whose clk_cfg edge comes after
    # the next transfer of a gap slips to the end of the final symbol. The final symbol's bins come as
    # the block takes them, which can also issue a write planned in it later than planned.
    planned = [k - nbins - 1 for k in range(nbins)] + list(SWEEP_CUT) + [SWEEP_NEXT + k for k in range(nbins)]
    reference = max(position for position, cycle in enumerate(planned) if cycle <= issue)
    gates = {GATE_RX: full + reference + 1}
    if issue > planned[reference]:
        gates[GATE_DELAY] = issue - planned[reference]
    around = s.swept_tap_write(signals.random.randint(-8192, 8191), signals.random.randint(-8192, 8191), gates)

    # Final symbol, which trains the written tap, and the tap read back
    first = s.tx_symbol(signals.transmit(nbins))
    gates = {GATE_TX: first + nbins, GATE_DELAY: SWEEP_NEXT - SWEEP_CUT[-1]}
    s.rx_symbol(signals.receive(nbins), train=1, gates=gates, around=around)
    s.read(TAP_DATA)


def queue_traffic(s, signals, rng, nbins, word_bins, cycles):
    """Random train symbols cut short with bin 1 held back, full symbols, FREEZE writes and resets.

    Every start beat waits for its transmit symbol, so every bin is held to the latency rules. Cut
    symbols end near the next start beat, while their write-backs are still queued. cycles counts
    planned clk_core cycles, about 10% more than the bench runs.
    """
    frozen = False
    resets = 0
    next_reset = rng.randint(cycles // 4, cycles // 2)
    planned = 0
    while planned < cycles:
        draw = rng.random()

        # FREEZE, set briefly so that most symbols still train
        if draw < (0.2 if frozen else 0.03):
            frozen = not frozen
            s.write(CONTROL, 3 if frozen else 1)
            planned += 60
            continue

        # A reset in a full symbol, every third one of both domains
        if planned >= next_reset:
            resets += 1
            both = resets % 3 == 0
            next_reset = planned + rng.randint(10000, 30000)
            s.tx_symbol(signals.transmit(nbins))
            s.rx_symbol(signals.receive(nbins), train=1)
            s.reset(True, both, gates={GATE_RX: len(s.rx) - rng.randint(2, nbins - 2)}, core_ps=40000,
                    config_ps=40000, core_delay=rng.randrange(2000), config_delay=900)
            signals.sent.clear()
            s.read(STATUS, mask=0x1F if both else 0x3F)
            s.write(STATUS, 0x3F)
            if both:
                setup(s, 9, nbins)
            frozen = False
            planned += 500
            continue

        if draw < 0.04:
            s.read_taps(sorted(rng.sample(range(4 * word_bins + 2), 2)))
            planned += 300
            continue

        # The start beat waits for its transmit symbol and, unless an action holds it, a short gap
        start = s.tx_symbol(signals.transmit(nbins))
        gates = {GATE_TX: start + nbins}
        if not s.pending_rx:
            gates[GATE_GAP] = rng.choice([1, 1, 2, 3, rng.randint(4, 12)])
        train = int(rng.random() < 0.9)

        # Cut within four tap words, bin 1 held back, then bins with short gaps
        if draw < 0.65:
            length = rng.choice([1, rng.randint(2, 4 * word_bins + 1), rng.randint(2, 4 * word_bins + 1)])
            hold = rng.randint(1, max(2, 22 - length))
            bins = signals.receive(length)
            s.rx_symbol(bins[:1], train=train, gates=gates)
            for position in range(1, length):
                gap = hold if position == 1 else rng.choice([1, 1, 1, 1, 2, 3])
                s.rx_symbol(bins[position:position + 1], start=False, gates={GATE_GAP: gap})
            planned += max(26, hold + 2 * length)
            continue

        # Full symbol, now and then with a FREEZE write in its middle
        during = ()
        if rng.random() < 0.05 and not s.hold_next:
            frozen = not frozen
            during = [(rng.randint(3, nbins - 1), 3 if frozen else 1, 0)]
        s.rx_symbol(signals.receive(nbins), train=train, gates=gates, during=during)
        planned += 30 + 60 * len(during)


SCENARIOS = {
    "workload": workload,
    "stall_pulse": lambda: stalls("stall_pulse", 71, READY_PULSES, 96, 10, 6),
    "stall_long": lambda: stalls("stall_long", 72, READY_STALLS, 60, 9, 6),
    "stall_mixed": lambda: stalls("stall_mixed", 73, READY_MIXED, 200, 16, 8),
    "arith": arithmetic,
    "host": host_access,
    "framing": framing,
    "control": control_changes,
    "reset_traffic": reset_traffic,
    "reset_min_alone": lambda: reset_minimum("reset_min_alone", 81, ("core", "config")),
    "reset_min_both": lambda: reset_minimum("reset_min_both", 82, ("both", "staggered")),
    "stress": stress,
    "queue": queue,
}


def write_case(scenario, folder, command=COMMAND):
    for section, (lines, digits) in scenario.hex_lines().items():
        path = folder / f"{scenario.name}.{section}.hex"
        with open(path, "w") as handle:
            handle.write(f"// generated by {command}; do not edit\n")
            for value in lines:
                handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--taps", type=int, default=QUEUE_TAPS, help="T of the queue case")
    parser.add_argument("--seed", type=int, default=QUEUE_SEED, help="seed of the queue case")
    parser.add_argument("--cycles", type=int, default=QUEUE_CYCLES, help="length of the queue case's random part")
    parser.add_argument("--random-only", action="store_true", help="queue case without its directed part")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    SCENARIOS["queue"] = lambda: queue(arguments.taps, arguments.seed, arguments.cycles, not arguments.random_only)
    options = {"--taps": (arguments.taps, QUEUE_TAPS), "--seed": (arguments.seed, QUEUE_SEED),
               "--cycles": (arguments.cycles, QUEUE_CYCLES)}
    flags = "".join(f" {key} {value}" for key, (value, default) in options.items() if value != default)
    flags += " --random-only" if arguments.random_only else ""
    queue_command = f"{COMMAND}{flags} queue" if flags else COMMAND
    for name in arguments.names:
        scenario = SCENARIOS[name]()
        write_case(scenario, folder, queue_command if name == "queue" else COMMAND)
        print(f"{name:16s} rx {len(scenario.rx):5d}  tx {len(scenario.tx):5d}  actions {len(scenario.actions) - 1:4d}"
              f"  groups {scenario.groups:3d}  cycles {scenario.cycles:6d}")


if __name__ == "__main__":
    main()
