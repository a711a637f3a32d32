# ============================================================================
# scenario.py: ordered stimulus and expected results for one bench run
# ============================================================================

import random

import marapi_model as model
from marapi_model import CONTROL, STEP, NBINS, TAP_CLEAR, TAP_INDEX, TAP_DATA, STATUS, SYMBOLS
from marapi_model import TAP_TIMEOUT

# ---------------------------------------------------------------- record codes
GATE_NONE, GATE_RX, GATE_TX, GATE_OUT, GATE_ACT, GATE_DELAY, GATE_GAP = range(7)
KIND_WRITE, KIND_READ, KIND_WAIT, KIND_RESET, KIND_PACE = 1, 2, 3, 4, 5
RESET_CORE, RESET_CONFIG = 1, 2
FLAG_HOLD_READY, FLAG_NO_CHECK, FLAG_PROMPT, FLAG_RELEASE = 1, 2, 4, 8
FIGURE_WORKLOAD, FIGURE_STALL, FIGURE_SYMBOLS = 1, 2, 4

CORE_CONTROLS = (CONTROL, STEP, NBINS, TAP_CLEAR)
CORE_ACCESSES = (TAP_DATA, STATUS, SYMBOLS)
FULL_MASK = 0xFFFFFFFF

# Tap words 0 to 2 of the next symbol sit in the tap queue between symbols,
# and a host write waits while its word is queued, so host writes made while
# the receive stream waits for them keep to bins past the first three words.
QUEUED_BINS = 3 * 3

# A host read does not wait for a pending write-back, so reads that must see
# the last update wait this long after the last output.
SETTLE_CYCLES = 48

# An access that the register port answers itself crosses the handshake once
# each way, which takes about ten clk_cfg cycles.
PROMPT_CYCLES = 64


def pack_fields(fields, width=16):
    value = 0
    for index, field in enumerate(fields):
        value |= (field & ((1 << width) - 1)) << (width * index)
    return value


class Scenario:
    def __init__(self, name, taps=3, seed=1, rx_density=255, tx_density=255, ready_mode=0, figures=0):
        self.name = name
        self.taps = taps
        self.random = random.Random(seed)
        self.rx_density = rx_density
        self.tx_density = tx_density
        self.ready_mode = ready_mode
        self.figures = figures
        self.program = []
        self.rx = []
        self.tx = []
        self.actions = [None]
        self.groups = 0
        self.hold_next = False
        self.labels = {}
        self.claims = []
        self.cycles = 2000
        self.new_phase()

        # CORE_RESET after power-on depends on which reset ends first, so every run clears it
        self.write(STATUS, 0x3F)

    # ------------------------------------------------------------ bookkeeping
    def new_phase(self):
        self.last_rx_start = None
        self.last_tx_start = None
        self.pending_rx = {}
        self.pending_tx = {}
        self.first_tx_start = None
        self.unnumbered_rx_starts = []
        self.numbered_rx = 0
        self.tx_symbols = 0
        self.dirty = False

    def new_group(self):
        self.groups += 1
        assert self.groups < 256
        return self.groups

    @staticmethod
    def merge(gates, kind, threshold):
        gates[kind] = max(gates.get(kind, 0), threshold) if isinstance(threshold, int) else threshold

    def hold_rx(self, action):
        self.merge(self.pending_rx, GATE_ACT, action + 1)

    def hold_tx(self, action):
        self.merge(self.pending_tx, GATE_ACT, action + 1)

    # ------------------------------------------------------------ register port
    def action(self, kind, address=0, data=0, mask=FULL_MASK, gates=None, flags=0, wait=0, reset=None, limit=0):
        record = {"kind": kind, "address": address, "data": data, "mask": mask, "gates": dict(gates or {}),
                  "flags": flags, "wait": wait, "reset": reset, "group": 0, "alt": 0, "limit": limit}
        self.actions.append(record)
        index = len(self.actions) - 1
        if self.hold_next and kind != KIND_WAIT:
            self.hold_rx(index)
            self.hold_next = False
        return index

    def settle(self):
        """Wait for the traffic so far to leave the block and for its write-backs."""
        if self.dirty:
            index = self.action(KIND_WAIT, gates={GATE_OUT: len(self.rx)}, wait=SETTLE_CYCLES)
            self.hold_rx(index)
            self.dirty = False
            self.cycles += SETTLE_CYCLES

    def control_gates(self, address):
        gates = {}
        if self.last_rx_start is not None:
            gates[GATE_OUT] = self.last_rx_start + 1
        if address == NBINS and self.last_tx_start is not None:
            assert self.tx_symbols == self.numbered_rx, "NBINS changes where the streams are level"
            gates[GATE_TX] = self.last_tx_start + 3
        return gates

    def write(self, address, data, gates=None, flags=0, condition=None):
        if address in CORE_CONTROLS:
            all_gates = self.control_gates(address)
            all_gates.update(gates or {})
        else:
            if address in (TAP_DATA, STATUS):
                self.settle()
            all_gates = dict(gates or {})
        index = self.action(KIND_WRITE, address, data, gates=all_gates, flags=flags)
        entry = ("write", index, address, data)
        self.program.append(("if", *condition, entry) if condition else entry)
        if address in CORE_CONTROLS or address in (TAP_DATA, STATUS):
            self.hold_rx(index)
        if address == NBINS:
            self.hold_tx(index)
        self.cycles += 120
        return index

    def read(self, address, mask=FULL_MASK, gates=None, flags=0):
        if address in CORE_ACCESSES:
            self.settle()
        index = self.action(KIND_READ, address, mask=mask, gates=gates, flags=flags)
        self.program.append(("read", index, address))
        if address in CORE_ACCESSES:
            self.hold_rx(index)
        self.cycles += 120
        return index

    def tap_write(self, bin_index, tap, real, imag, **options):
        assert self.tx_symbols == 0 or bin_index >= QUEUED_BINS
        self.write(TAP_INDEX, bin_index | (tap << 16))
        return self.write(TAP_DATA, model.pack(real, imag, 14, 16), **options)

    def running_tap_write(self, bin_index, tap, real, imag, gates):
        """A host tap write made while the streams run, to a word that no symbol trains until it lands."""
        self.write(TAP_INDEX, bin_index | (tap << 16), gates=gates)
        data = model.pack(real, imag, 14, 16)
        index = self.action(KIND_WRITE, TAP_DATA, data, gates=gates)
        self.program.append(("write", index, TAP_DATA, data))
        self.cycles += 120
        return index

    def tap_read(self, bin_index, tap):
        self.write(TAP_INDEX, bin_index | (tap << 16))
        return self.read(TAP_DATA)

    def read_taps(self, bins):
        return [self.tap_read(bin_index, tap) for bin_index in bins for tap in range(self.taps)]

    def claim(self, relation, first, second=None):
        """A relation that the model must give between reads, or the run would not test what it says.

        relation is "same" (equal lists), "changed" (every read differs from its partner) or "zero".
        """
        self.claims.append((relation, list(first), list(second or first)))

    def wait(self, cycles, gates=None, flags=0):
        self.cycles += cycles
        return self.action(KIND_WAIT, gates=gates, wait=cycles, flags=flags)

    def timeout_access(self, bin_index, tap, real, imag):
        """A host tap write while out_tready is held low: dropped after 4,096 cycles."""
        self.settle()
        self.write(TAP_INDEX, bin_index | (tap << 16))
        index = self.action(KIND_WRITE, TAP_DATA, model.pack(real, imag, 14, 16), flags=FLAG_HOLD_READY)
        self.program.append(("timeout", index))
        self.hold_rx(index)
        self.cycles += 4600
        return index

    def held_access(self, bin_index, tap, real=None, imag=None):
        """A host tap access outside the taps while out_tready is held low: answered without the core."""
        assert bin_index >= model.MAX_BINS or tap >= self.taps
        self.settle()
        self.write(TAP_INDEX, bin_index | (tap << 16))
        if real is None:
            index = self.action(KIND_READ, TAP_DATA, flags=FLAG_HOLD_READY)
            self.program.append(("read", index, TAP_DATA))
        else:
            data = model.pack(real, imag, 14, 16)
            index = self.action(KIND_WRITE, TAP_DATA, data, flags=FLAG_HOLD_READY)
            self.program.append(("write", index, TAP_DATA, data))
        self.hold_rx(index)
        self.cycles += 200
        return index

    def released_access(self, bin_index, tap, real, imag, release):
        """A host tap write while out_tready is held low, released a given number of clk_core cycles after
        the block samples the request.

        Near the timeout the write either lands or is dropped with TAP_TIMEOUT, and the status read after
        it and the tap read back later must agree on which.
        """
        self.settle()
        self.write(TAP_INDEX, bin_index | (tap << 16))
        data = model.pack(real, imag, 14, 16)
        index = self.action(KIND_WRITE, TAP_DATA, data, flags=FLAG_RELEASE, limit=release)
        group = self.new_group()
        self.program += [("if", group, 0, ("timeout", index)), ("if", group, 1, ("write", index, TAP_DATA, data))]
        self.hold_rx(index)
        self.cycles += 4600
        self.read(STATUS, mask=TAP_TIMEOUT)
        self.write(STATUS, TAP_TIMEOUT)
        return index

    def pace(self, rx_density, tx_density, ready_mode):
        """Input densities and out_tready pattern of the traffic that follows."""
        self.settle()
        index = self.action(KIND_PACE, data=rx_density | (tx_density << 8) | (ready_mode << 16))
        self.hold_rx(index)
        self.hold_tx(index)
        return index

    def clear_and_write(self, bin_index, tap, real, imag, gates):
        """A tap clear for the next receive symbol, then a host write that can arrive on either side of it.

        Returns the meets argument of that receive symbol.
        """
        clear = self.action(KIND_WRITE, TAP_CLEAR, 1, gates=self.control_gates(TAP_CLEAR))
        self.program.append(("write", clear, TAP_CLEAR, 1))
        self.write(TAP_INDEX, bin_index | (tap << 16))
        data = model.pack(real, imag, 14, 16)
        index = self.action(KIND_WRITE, TAP_DATA, data, gates=gates)
        self.cycles += 240
        return [(self.new_group(), ("write", index, TAP_DATA, data))]

    def swept_tap_write(self, real, imag, gates):
        """A host write to the tap that TAP_INDEX names, on its own gates while the streams run.

        Returns the around argument of the receive symbol that trains the tap next.
        """
        data = model.pack(real, imag, 14, 16)
        index = self.action(KIND_WRITE, TAP_DATA, data, gates=gates)
        self.cycles += 120
        return [(self.new_group(), ("write", index, TAP_DATA, data))]

    # ------------------------------------------------------------ resets
    def reset(self, core, config, gates=None, core_ps=32000, config_ps=32000, core_delay=0, config_delay=0,
              access=None, offset=0):
        """A reset, alone or hitting an access (kind, address, data) offset cycles of clk_cfg after its request."""
        which = (RESET_CORE if core else 0) | (RESET_CONFIG if config else 0)
        parameters = {"which": which, "core_ps": core_ps if core else 0, "config_ps": config_ps if config else 0,
                      "core_delay": core_delay, "config_delay": config_delay, "offset": offset,
                      "next_rx": len(self.rx), "next_tx": len(self.tx)}
        before, after = [], []
        if access is None:
            index = self.action(KIND_RESET, gates=gates, reset=parameters)
        else:
            kind, address, data = access
            index = self.action(kind, address, data, gates=gates, reset=parameters)
            before, after = self.access_outcome(index, kind, address, data, core, config)
        self.program += before
        self.program.append(("reset", core, config))
        self.program += after
        if core:
            self.new_phase()
        self.hold_rx(index)
        self.hold_tx(index)
        self.hold_next = not core
        self.cycles += 400
        return index

    def reset_held_access(self, bin_index, tap, real, imag, offset=40, outside=None):
        """A configuration reset while a host tap write waits for frozen macros, then a second access.

        out_tready stays low until the second access ends, so the write times out without writing
        and the second access waits behind it and times out too. outside names a bin and tap out of
        range, read in between, which the register port answers at once although the dropped write
        still holds the scheduler.
        """
        self.settle()
        tap_index = bin_index | (tap << 16)
        self.write(TAP_INDEX, tap_index)
        parameters = {"which": RESET_CONFIG, "core_ps": 0, "config_ps": 32000, "core_delay": 0, "config_delay": 0,
                      "offset": offset, "next_rx": len(self.rx), "next_tx": len(self.tx)}
        first = self.action(KIND_WRITE, TAP_DATA, model.pack(real, imag, 14, 16), flags=FLAG_HOLD_READY,
                            reset=parameters)
        self.program += [("reset", False, True), ("timeout", first)]

        if outside is not None:
            outside_index = outside[0] | (outside[1] << 16)
            select = self.action(KIND_WRITE, TAP_INDEX, outside_index, flags=FLAG_HOLD_READY)
            self.program.append(("write", select, TAP_INDEX, outside_index))
            read = self.action(KIND_READ, TAP_DATA, flags=FLAG_HOLD_READY | FLAG_PROMPT, limit=PROMPT_CYCLES)
            self.program.append(("read", read, TAP_DATA))

        # TAP_INDEX is back at its reset value
        select = self.action(KIND_WRITE, TAP_INDEX, tap_index, flags=FLAG_HOLD_READY)
        self.program.append(("write", select, TAP_INDEX, tap_index))
        second = self.action(KIND_READ, TAP_DATA, flags=FLAG_HOLD_READY)
        self.program.append(("timeout", second))
        self.hold_rx(second)
        self.hold_tx(second)
        self.cycles += 9000
        return second

    def reset_window(self, core_delay, seen, config_ps=36000, core_ps=32000):
        """A configuration reset, then a core reset that begins core_delay ps after the configuration reset.

        seen says whether the register port has left its reset and sampled the core running before the
        core reset begins, which decides CORE_RESET.
        """
        self.settle()
        parameters = {"which": RESET_CORE | RESET_CONFIG, "core_ps": core_ps, "config_ps": config_ps,
                      "core_delay": core_delay, "config_delay": 0, "offset": 0,
                      "next_rx": len(self.rx), "next_tx": len(self.tx)}
        index = self.action(KIND_RESET, reset=parameters)
        if seen:
            self.program += [("reset", False, True), ("reset", True, False)]
        else:
            self.program.append(("reset", True, True))
        self.new_phase()
        self.hold_rx(index)
        self.hold_tx(index)
        self.cycles += 400
        return index

    def access_outcome(self, index, kind, address, data, core, config):
        """Program entries before and after the reset for each allowed outcome of the access."""
        write = ("write", index, address, data)
        if kind == KIND_READ and (core or address in (TAP_DATA, STATUS, SYMBOLS)):
            # Completed before the reset, or without effect and reading zero; the value after
            # a core reset is zero too for these registers.
            assert address in (TAP_DATA, SYMBOLS)
            group = self.new_group()
            return [("if", group, 0, ("read", index, address)), ("if", group, 1, ("constant", index, 0))], []
        if config:
            # Dropped unless acknowledged before the reset, and a started tap write completes.
            if kind == KIND_READ:
                return [("read", index, address)], []
            if not core and address in (TAP_DATA, TAP_CLEAR):
                return [("if", self.new_group(), 1, write)], []
            return [write], []
        group = self.new_group()
        if address in (CONTROL, STEP, NBINS):
            return [("if", group, 1, write)], []
        if address == TAP_DATA:
            return [], [("if", group, 1, write)]
        return [], [write]

    # ------------------------------------------------------------ streams
    def tx_symbol(self, bins, gates=None, start=True, label=None):
        first = len(self.tx)
        for position, word in enumerate(bins):
            sos = start and position == 0
            record = {"data": word, "user": int(sos), "gates": {}}
            if position == 0:
                record["gates"].update(self.pending_tx)
                self.pending_tx = {}
                record["gates"].update(gates or {})
                if sos and self.first_tx_start is None:
                    self.first_tx_start = first
                    if self.unnumbered_rx_starts:
                        self.merge(record["gates"], GATE_RX, max(self.unnumbered_rx_starts) + 1)
            self.tx.append(record)
            self.program.append(("tx", len(self.tx) - 1, word, int(sos)))
        if start:
            self.last_tx_start = first
            self.tx_symbols += 1
        if label:
            self.labels[label] = first
        self.cycles += len(bins) + 20
        return first

    def rx_symbol(self, bins, train=False, other_train=0, gates=None, start=True, label=None, inflight=(),
                  hold=True, meets=(), during=(), around=()):
        """One receive symbol; inflight lists host accesses, ("write", k, t, I, Q) or ("read", k, t), made during it.

        Without hold the next symbol follows at once, so an access must land within this symbol or
        before the next one reaches its word. meets lists (group, entry) pairs of accesses that act
        either before the start bin or right after it. around lists (group, entry) pairs of host writes that
        land either before the start bin or after the last bin. during lists CONTROL writes (position, data,
        flags), each made once that many bins have been transferred, and acknowledged before the next bin.
        """
        first = len(self.rx)
        accesses = []
        for access in inflight:
            assert access[1] >= QUEUED_BINS and access[1] < len(bins)
            group = self.new_group()
            gate = {GATE_OUT: first + 1}
            tap_index = access[1] | (access[2] << 16)
            select = ("write", self.action(KIND_WRITE, TAP_INDEX, tap_index, gates=gate), TAP_INDEX, tap_index)
            if access[0] == "write":
                data = model.pack(access[3], access[4], 14, 16)
                index = self.action(KIND_WRITE, TAP_DATA, data, gates=gate)
                accesses.append((group, [select, ("write", index, TAP_DATA, data)]))
            else:
                index = self.action(KIND_READ, TAP_DATA, gates=gate)
                accesses.append((group, [select, ("read", index, TAP_DATA)]))
            self.cycles += 240

        for group, entry in [*meets, *around]:
            self.program.append(("if", group, 0, entry))

        # The start bin has entered S1 once three bins are in, because S0 holds two
        controls = {}
        for position, data, flags in during:
            assert 3 <= position < len(bins) and start and not self.hold_next
            index = self.action(KIND_WRITE, CONTROL, data, gates={GATE_RX: first + position}, flags=flags)
            controls[position] = ("write", index, CONTROL, data)
            self.cycles += 120

        numbered = self.first_tx_start is not None
        for position, word in enumerate(bins):
            sos = start and position == 0
            user = int(sos) | ((train if sos else other_train) << 1)
            record = {"data": word, "user": user, "gates": {}}
            if position == 0:
                record["gates"].update(self.pending_rx)
                self.pending_rx = {}
                record["gates"].update(gates or {})
                if sos and numbered and self.numbered_rx == 0:
                    self.merge(record["gates"], GATE_TX, self.first_tx_start + 1)
            if position in controls:
                record["gates"][GATE_ACT] = controls[position][1] + 1
                self.program.append(controls[position])
            self.rx.append(record)
            self.program.append(("rx", len(self.rx) - 1, word, user))

            # The accesses start after the first output, so after a tap clear that this symbol takes
            if position == 0:
                for group, entry in accesses:
                    self.program.append(("if", group, 0, entry))
                for group, entry in meets:
                    self.program.append(("if", group, 1, entry))
        if start:
            self.last_rx_start = first
            if numbered:
                self.numbered_rx += 1
            else:
                self.unnumbered_rx_starts.append(first)
        if label:
            self.labels[label] = first
        for group, entry in accesses:
            self.program.append(("if", group, 1, entry))
            if hold:
                self.hold_rx(entry[-1][1])
        for group, entry in around:
            self.program.append(("if", group, 1, entry))
        for group, entry in [*meets, *around]:
            self.hold_rx(entry[1])
        self.dirty = True
        self.cycles += len(bins) + 20
        return first

    # ------------------------------------------------------------ evaluation
    def evaluate(self, variant):
        block = model.EchoCanceller(self.taps)
        outputs, reads, adapts = {}, {}, {}
        adapting = {}

        def run(entry):
            kind = entry[0]
            if kind == "if":
                if variant.get(entry[1], 0) == entry[2]:
                    for inner in entry[3] if isinstance(entry[3], list) else [entry[3]]:
                        run(inner)
            elif kind == "rx":
                outputs[entry[1]] = block.receive(entry[2], entry[3])

                # A tap clear drops the write-backs of the symbol before the one that takes it
                if block.cleared:
                    for index in adapting.pop(block.rx_symbol - 1, ()):
                        adapts[index] = False
                adapts[entry[1]] = block.adapted
                if block.adapted:
                    adapting.setdefault(block.rx_symbol, []).append(entry[1])
            elif kind == "tx":
                block.transmit(entry[2], entry[3])
            elif kind == "write":
                block.write(entry[2], entry[3])
            elif kind == "read":
                reads[entry[1]] = block.read(entry[2])
            elif kind == "constant":
                reads[entry[1]] = entry[2]
            elif kind == "timeout":
                block.tap_timeout()
            elif kind == "reset":
                if entry[1]:
                    block.reset_core()
                    adapting.clear()
                if entry[2]:
                    block.reset_registers()
            else:
                raise ValueError(entry)

        for entry in self.program:
            run(entry)
        return outputs, reads, block, adapts

    def resolve(self):
        base_out, base_reads, self.final, adapts = self.evaluate({})
        alternatives = {}
        for group in range(1, self.groups + 1):
            outputs, reads, _, other_adapts = self.evaluate({group: 1})

            # A bin adapts when it does in any outcome, because a set flag can only widen the wait exception
            for index, adapted in other_adapts.items():
                adapts[index] = adapts.get(index, False) or adapted
            for key, table, base in (("rx", outputs, base_out), ("act", reads, base_reads)):
                for index, value in table.items():
                    if value != base.get(index):
                        assert (key, index) not in alternatives, f"{self.name}: {key} {index} depends on two groups"
                        alternatives[(key, index)] = (group, value)
        for index, record in enumerate(self.rx):
            record["expect"] = base_out[index]
            record["adapt"] = int(adapts[index])
            record["group"], record["alt"] = alternatives.get(("rx", index), (0, base_out[index]))
        for index, record in enumerate(self.actions[1:], 1):
            if record["kind"] == KIND_READ:
                if index not in base_reads:
                    record["flags"] |= FLAG_NO_CHECK
                    continue
                record["data"] = base_reads[index]
                record["group"], record["alt"] = alternatives.get(("act", index), (0, base_reads[index]))
        for relation, first, second in self.claims:
            pairs = [(base_reads[one], base_reads[other]) for one, other in zip(first, second)]
            holds = {"same": all(one == other for one, other in pairs),
                     "changed": all(one != other for one, other in pairs),
                     "zero": all(one == 0 for one, _ in pairs)}[relation]
            assert holds, f"{self.name}: reads {first} not {relation} against {second}: {pairs}"

    def gate_fields(self, gates):
        resolved = []
        for kind, threshold in gates.items():
            if isinstance(threshold, tuple):
                threshold = self.labels[threshold[0]] + threshold[1]
            if kind != GATE_NONE:
                resolved.append((kind, threshold))
        assert len(resolved) <= 2, gates
        resolved += [(GATE_NONE, 0)] * (2 - len(resolved))
        return [resolved[0][0] | (resolved[1][0] << 4), resolved[0][1], resolved[1][1]]

    @staticmethod
    def upper(gate):
        """Upper halves of the two thresholds, which follow the original fields of a record."""
        return [gate[1] >> 16, gate[2] >> 16]

    # ------------------------------------------------------------ files
    def hex_lines(self):
        self.resolve()
        header = [len(self.rx), len(self.tx), len(self.actions), self.taps, self.figures,
                  self.rx_density, self.tx_density, self.ready_mode,
                  self.cycles & 0xFFFF, self.cycles >> 16,
                  len(self.rx) >> 16, len(self.tx) >> 16, len(self.actions) >> 16]
        actions = [pack_fields(header, 16)]
        for record in self.actions[1:]:
            reset = record["reset"] or {}
            gate = self.gate_fields(record["gates"])
            fields = [record["data"] & 0xFFFF, record["data"] >> 16, record["alt"] & 0xFFFF, record["alt"] >> 16,
                      record["mask"] & 0xFFFF, record["mask"] >> 16,
                      record["address"] | (record["kind"] << 12),
                      record["group"] | (reset.get("which", 0) << 8) | (record["flags"] << 12),
                      reset.get("offset", 0), reset.get("core_ps", 0), reset.get("config_ps", 0),
                      reset.get("core_delay", 0), reset.get("config_delay", 0),
                      reset.get("next_rx", 0), reset.get("next_tx", 0),
                      *gate, record["wait"], record["limit"],
                      reset.get("next_rx", 0) >> 16, reset.get("next_tx", 0) >> 16, *self.upper(gate)]
            actions.append(pack_fields(fields))
        rx = []
        for record in self.rx:
            gate = self.gate_fields(record["gates"])
            fields = [record["data"] & 0xFFFF, record["data"] >> 16, record["expect"] & 0xFFFF, record["expect"] >> 16,
                      record["alt"] & 0xFFFF, record["alt"] >> 16,
                      record["user"] | (record["adapt"] << 2) | (record["group"] << 8),
                      *gate, *self.upper(gate)]
            rx.append(pack_fields(fields))
        tx = []
        for record in self.tx:
            gate = self.gate_fields(record["gates"])
            fields = [record["data"] & 0xFFFF, (record["data"] >> 16) | (record["user"] << 4), *gate, *self.upper(gate)]
            tx.append(pack_fields(fields))
        return {"act": (actions, 80), "rx": (rx, 40), "tx": (tx, 20)}
