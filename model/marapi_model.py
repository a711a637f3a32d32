# ============================================================================
# marapi_model.py: bit-exact transaction model of Marapi-EC
# ============================================================================

MAX_BINS = 1920
TAP_FRACTION = 13

# ---------------------------------------------------------------- registers
ID = 0x000
CONTROL = 0x001
STEP = 0x002
NBINS = 0x003
TAP_CLEAR = 0x004
TAP_INDEX = 0x005
TAP_DATA = 0x006
STATUS = 0x007
SYMBOLS = 0x008

RX_UNFRAMED = 1 << 0
RX_OVERLENGTH = 1 << 1
TX_UNFRAMED = 1 << 2
TX_OVERLENGTH = 1 << 3
TAP_TIMEOUT = 1 << 4
CORE_RESET = 1 << 5
CORE_STATUS = RX_UNFRAMED | RX_OVERLENGTH | TX_UNFRAMED | TX_OVERLENGTH | TAP_TIMEOUT

RESET_ENABLE = 0
RESET_FREEZE = 0
RESET_STEP = 12
RESET_NBINS = 1920
VERSION = 0x02


# ---------------------------------------------------------------- arithmetic
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(real, imag, bits, shift):
    mask = (1 << bits) - 1
    return (real & mask) | ((imag & mask) << shift)


def unpack(word, bits, shift):
    return to_signed(word, bits), to_signed(word >> shift, bits)


def cancel(received, taps, references):
    """y = sat16(floor((r * 2^13 - S + 2^12) / 2^13)) per component, S exact."""
    sum_i = sum(w[0] * x[0] - w[1] * x[1] for w, x in zip(taps, references))
    sum_q = sum(w[0] * x[1] + w[1] * x[0] for w, x in zip(taps, references))
    half = 1 << (TAP_FRACTION - 1)
    y_i = (received[0] * (1 << TAP_FRACTION) - sum_i + half) >> TAP_FRACTION
    y_q = (received[1] * (1 << TAP_FRACTION) - sum_q + half) >> TAP_FRACTION
    return saturate(y_i, 16), saturate(y_q, 16)


def adapt(tap, error, reference, step):
    """W' = sat14(W + floor((P + 2^(s-1)) / 2^s)) with P = y * conj(X)."""
    product_i = error[0] * reference[0] + error[1] * reference[1]
    product_q = error[1] * reference[0] - error[0] * reference[1]
    half = 1 << (step - 1)
    return (saturate(tap[0] + ((product_i + half) >> step), 14),
            saturate(tap[1] + ((product_q + half) >> step), 14))


# ---------------------------------------------------------------- block
class EchoCanceller:
    """The block as seen at its ports, one transfer or register access at a time.

    Register writes that change a symbol must be ordered against the stream
    starts by the caller, as the interface specification requires.
    """

    def __init__(self, taps=3):
        self.taps = taps
        self.status = 0
        self.reset_registers()
        self.reset_core()
        self.status = 0

    # ------------------------------------------------------------ resets
    def reset_registers(self):
        self.enable = RESET_ENABLE
        self.freeze = RESET_FREEZE
        self.step = RESET_STEP
        self.nbins = RESET_NBINS
        self.tap_index = 0
        self.status &= ~(CORE_RESET | CORE_STATUS)

    def reset_core(self):
        self.weights = [[(0, 0)] * self.taps for _ in range(MAX_BINS)]
        self.history = {}
        self.tx_symbol = None
        self.tx_next = 0
        self.rx_next = 0
        self.rx_framed = False
        self.rx_symbol = None
        self.rx_bin = 0
        self.symbols = 0
        self.pending_clear = False
        self.adapted = False
        self.cleared = False
        self.status = (self.status & ~CORE_STATUS) | CORE_RESET

        # FREEZE is a register, but it goes with the taps that it held
        self.freeze = 0

    # ------------------------------------------------------------ register port
    def write(self, address, data):
        if address == CONTROL:
            self.enable = data & 1
            self.freeze = (data >> 1) & 1
        elif address == STEP:
            self.step = min(23, max(8, data & 0x1F))
        elif address == NBINS:
            self.nbins = min(MAX_BINS, max(24, data & 0x7FF))
        elif address == TAP_CLEAR:
            self.pending_clear = True
        elif address == TAP_INDEX:
            self.tap_index = data & 0x307FF
        elif address == TAP_DATA:
            bin_index, tap = self.tap_index & 0x7FF, self.tap_index >> 16
            if bin_index < MAX_BINS and tap < self.taps:
                self.weights[bin_index][tap] = unpack(data, 14, 16)
        elif address == STATUS:
            self.status &= ~(data & 0x3F)

    def read(self, address):
        if address == ID:
            return 0x45430000 | (VERSION << 8) | self.taps
        if address == CONTROL:
            return self.enable | (self.freeze << 1)
        if address == STEP:
            return self.step
        if address == NBINS:
            return self.nbins
        if address == TAP_INDEX:
            return self.tap_index
        if address == TAP_DATA:
            bin_index, tap = self.tap_index & 0x7FF, self.tap_index >> 16
            if bin_index < MAX_BINS and tap < self.taps:
                return pack(*self.weights[bin_index][tap], 16, 16)
            return 0
        if address == STATUS:
            return self.status
        if address == SYMBOLS:
            return self.symbols & 0xFFFFFFFF
        return 0

    def tap_timeout(self):
        self.status |= TAP_TIMEOUT

    # ------------------------------------------------------------ transmit stream
    def transmit(self, data, start):
        if start:
            self.tx_symbol = self.tx_next
            self.tx_next += 1
            self.history[self.tx_symbol] = {"length": self.nbins, "bins": [], "valid": True}
        if self.tx_symbol is None:
            self.status |= TX_UNFRAMED
            return
        slot = self.history[self.tx_symbol]
        if len(slot["bins"]) < slot["length"]:
            slot["bins"].append(unpack(data, 10, 10))
        else:
            self.status |= TX_OVERLENGTH

    def reference(self, bin_index, symbol):
        slot = self.history.get(symbol)
        if symbol < 0 or slot is None or not slot["valid"] or bin_index >= len(slot["bins"]):
            return (0, 0)
        return slot["bins"][bin_index]

    # ------------------------------------------------------------ receive stream
    def receive(self, data, user):
        """One receive transfer; returns the output word.

        Afterwards adapted tells whether the bin updated its taps, and cleared whether its start beat
        took a tap clear.
        """
        self.adapted = False
        self.cleared = False
        if user & 1:
            self.rx_framed = True
            self.rx_bin = 0
            train = (user >> 1) & 1 and not self.freeze
            self.rx_snapshot = (self.enable, self.step, self.nbins, train)
            self.rx_symbol = None
            if self.tx_next > 0:
                self.rx_symbol = self.rx_next
                self.rx_next += 1
                self.symbols += 1
                if self.pending_clear:
                    self.clear(self.rx_symbol)
        else:
            self.rx_bin += 1

        if not self.rx_framed or self.rx_symbol is None:
            self.status |= RX_UNFRAMED
            return data
        enable, step, nbins, train = self.rx_snapshot
        if self.rx_bin >= nbins:
            self.status |= RX_OVERLENGTH
            return data
        if not enable:
            return data

        k, n = self.rx_bin, self.rx_symbol
        taps = self.weights[k]
        references = [self.reference(k, n - t) for t in range(self.taps)]
        error = cancel(unpack(data, 16, 16), taps, references)
        if train:
            self.weights[k] = [adapt(w, error, x, step) for w, x in zip(taps, references)]
            self.adapted = True
        return pack(*error, 16, 16)

    def clear(self, symbol):
        self.pending_clear = False
        self.cleared = True
        self.weights = [[(0, 0)] * self.taps for _ in range(MAX_BINS)]
        for number, slot in self.history.items():
            if number < symbol:
                slot["valid"] = False
