# ============================================================================
# test_model.py: arithmetic, framing and freeze cases of the reference model
# ============================================================================

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import marapi_model as model
from marapi_model import CONTROL, STEP, NBINS, TAP_CLEAR, TAP_INDEX, TAP_DATA, STATUS, SYMBOLS
from scenario import Scenario


def rx(real, imag):
    return model.pack(real, imag, 16, 16)


def tx(real, imag):
    return model.pack(real, imag, 10, 10)


class Arithmetic(unittest.TestCase):

    def test_full_scale_with_zero_taps(self):
        zero = [(0, 0)] * 3
        for value in (16384, -16384, 32767, -32768, 16383):
            self.assertEqual(model.cancel((value, -value if value > -32768 else 0), zero, zero),
                             (value, -value if value > -32768 else 0))

    def test_round_half_up(self):
        self.assertEqual(model.cancel((100, 0), [(-8, 0)], [(-512, 0)]), (100, 0))
        self.assertEqual(model.cancel((100, 0), [(8, 0)], [(-512, 0)]), (101, 0))
        self.assertEqual(model.cancel((0, 100), [(0, 8)], [(-512, 0)]), (0, 101))

    def test_sum_saturates_both_ways(self):
        taps = [(-8192, 0)] * 3
        self.assertEqual(model.cancel((32767, 0), taps, [(511, 0)] * 3), (32767, 0))
        self.assertEqual(model.cancel((-32768, 0), taps, [(-512, 0)] * 3), (-32768, 0))

    def test_step_applies_per_symbol(self):
        # P = 2^20: step 8 adds 4,096, step 23 adds nothing
        self.assertEqual(model.adapt((0, 0), (4096, 0), (256, 0), 8), (4096, 0))
        self.assertEqual(model.adapt((0, 0), (4096, 0), (256, 0), 23), (0, 0))

    def test_update_rounding_and_saturation(self):
        self.assertEqual(model.adapt((0, 0), (-8192, 0), (-512, 0), 23), (1, 0))
        self.assertEqual(model.adapt((0, 0), (8192, 0), (-512, 0), 23), (0, 0))
        self.assertEqual(model.adapt((8000, -8000), (32767, -32768), (511, 0), 8), (8191, -8192))


class Framing(unittest.TestCase):

    def block(self, nbins=24, step=12):
        block = model.EchoCanceller(3)
        block.write(NBINS, nbins)
        block.write(STEP, step)
        block.write(CONTROL, 1)
        return block

    def test_unnumbered_symbol_passes(self):
        block = self.block()
        self.assertEqual(block.receive(rx(7, 8), 3), rx(7, 8))
        self.assertTrue(block.read(STATUS) & model.RX_UNFRAMED)
        self.assertEqual(block.read(SYMBOLS), 0)

    def test_train_flag_of_the_start_beat(self):
        block = self.block()
        block.write(TAP_INDEX, 1)
        for k in range(24):
            block.transmit(tx(100, 0), k == 0)
        block.receive(rx(1000, 0), 3)
        block.receive(rx(1000, 0), 0)
        self.assertNotEqual(block.read(TAP_DATA), 0)

    def test_clear_keeps_the_current_symbol(self):
        block = self.block()
        for symbol in range(3):
            if symbol == 2:
                block.write(TAP_CLEAR, 1)
            for k in range(24):
                block.transmit(tx(50 + symbol, 0), k == 0)
            output = [block.receive(rx(900, 0), 3 if k == 0 else 0) for k in range(24)]
        self.assertEqual(output, [rx(900, 0)] * 24)
        taps = []
        for tap in range(3):
            block.write(TAP_INDEX, 5 | (tap << 16))
            taps.append(block.read(TAP_DATA))
        self.assertNotEqual(taps[0], 0)
        self.assertEqual(taps[1:], [0, 0])

    def test_short_transmit_symbol_reads_zero_past_its_length(self):
        block = self.block()
        for k in range(10):
            block.transmit(tx(100, 0), k == 0)
        block.transmit(tx(1, 1), True)
        self.assertEqual(block.reference(9, 0), (100, 0))
        self.assertEqual(block.reference(10, 0), (0, 0))

    def test_configuration_reset_clears_core_status(self):
        block = self.block()
        block.transmit(tx(1, 1), False)
        block.tap_timeout()
        block.reset_registers()
        self.assertEqual(block.read(STATUS), 0)
        self.assertEqual(block.read(NBINS), 1920)

    def test_register_clamps(self):
        block = self.block()
        block.write(STEP, 3)
        block.write(NBINS, 4000)
        self.assertEqual((block.read(STEP), block.read(NBINS)), (8, 1920))

    def test_bins_that_adapt(self):
        block = self.block()
        block.receive(rx(5, 5), 3)
        self.assertFalse(block.adapted)
        for k in range(24):
            block.transmit(tx(100, 0), k == 0)
        flags = []
        for k in range(26):
            block.receive(rx(900, 0), 3 if k == 0 else 0)
            flags.append(block.adapted)
        self.assertEqual(flags, [True] * 24 + [False] * 2)
        block.receive(rx(900, 0), 1)
        self.assertFalse(block.adapted)
        for control in (0, 3):
            block.write(CONTROL, control)
            block.receive(rx(900, 0), 3)
            self.assertFalse(block.adapted)

    def test_clear_drops_the_symbol_before(self):
        s = Scenario("flags")
        s.write(NBINS, 24)
        s.write(CONTROL, 1)
        lengths = (5, 24, 24)
        for number, length in enumerate(lengths):
            if number == 2:
                s.write(TAP_CLEAR, 1)
            s.tx_symbol([tx(100, 0)] * 24)
            s.rx_symbol([rx(900, 0)] * length, train=1)
        s.resolve()
        flags = [record["adapt"] for record in s.rx]
        self.assertEqual(flags, [1] * 5 + [0] * 24 + [1] * 24)

    def test_write_around_a_symbol(self):
        s = Scenario("around")
        s.write(NBINS, 24)
        s.write(CONTROL, 1)
        s.write(TAP_INDEX, 23 | (1 << 16))
        reference = [tx(100 + k, -50) for k in range(24)]
        for _ in range(2):
            s.tx_symbol(reference)
            s.rx_symbol([rx(900 + k, 0) for k in range(24)], train=1)
        s.tx_symbol(reference)
        around = s.swept_tap_write(1000, -1000, {})
        first = s.rx_symbol([rx(900 + k, 0) for k in range(24)], train=1, around=around)
        read = s.read(TAP_DATA)
        s.resolve()

        # Only the bin that trains the written tap, and the read after it, see which side the write took
        self.assertEqual([k for k in range(24) if s.rx[first + k]["group"]], [23])
        self.assertNotEqual(s.rx[first + 23]["expect"], s.rx[first + 23]["alt"])
        self.assertEqual(s.actions[read]["alt"], model.pack(1000, -1000, 16, 16))
        self.assertNotEqual(s.actions[read]["data"], s.actions[read]["alt"])


class Freeze(unittest.TestCase):

    def block(self, control=3):
        block = model.EchoCanceller(3)
        block.write(NBINS, 24)
        block.write(STEP, 10)
        block.write(CONTROL, control)
        return block

    @staticmethod
    def symbol(block, train=1, echo=900):
        for k in range(24):
            block.transmit(tx(100 + k, -50), k == 0)
        return [block.receive(rx(echo + k, -echo), 1 | (train << 1) if k == 0 else 0) for k in range(24)]

    @staticmethod
    def taps(block, bins=(0, 11, 23)):
        values = []
        for bin_index in bins:
            for tap in range(3):
                block.write(TAP_INDEX, bin_index | (tap << 16))
                values.append(block.read(TAP_DATA))
        return values

    def test_frozen_train_symbol_cancels_and_keeps_taps(self):
        frozen, free = self.block(3), self.block(1)
        for block in (frozen, free):
            block.write(TAP_INDEX, 5)
            block.write(TAP_DATA, model.pack(-700, 300, 14, 16))
        before = self.taps(frozen, (5,))
        self.assertEqual(self.symbol(frozen), self.symbol(free))
        self.assertEqual(self.taps(frozen, (5,)), before)
        self.assertNotEqual(self.taps(free, (5,)), before)

    def test_control_reads_freeze(self):
        block = self.block(3)
        self.assertEqual(block.read(CONTROL), 3)
        block.write(CONTROL, 0xFFFFFFFE)
        self.assertEqual(block.read(CONTROL), 2)

    def test_step_and_nbins_writes_keep_freeze(self):
        block = self.block(3)
        block.write(STEP, 9)
        block.write(NBINS, 24)
        self.assertEqual(block.read(CONTROL), 3)
        self.symbol(block)
        self.assertEqual(self.taps(block), [0] * 9)

    def test_write_in_symbol_waits_for_next_start(self):
        block = self.block(1)
        for k in range(24):
            block.transmit(tx(100, 0), k == 0)
        block.receive(rx(900, 0), 3)
        block.write(CONTROL, 3)
        for k in range(1, 24):
            block.receive(rx(900, 0), 0)
        self.assertNotIn(0, self.taps(block)[::3])

    def test_core_reset_clears_freeze(self):
        block = self.block(3)
        block.reset_core()
        self.assertEqual(block.read(CONTROL), 1)
        self.symbol(block)
        self.assertNotEqual(self.taps(block)[::3], [0] * 3)

    def test_configuration_reset_clears_freeze(self):
        block = self.block(3)
        block.reset_registers()
        self.assertEqual(block.read(CONTROL), 0)

    def test_clear_and_host_write_under_freeze(self):
        block = self.block(3)
        self.symbol(block)
        block.write(TAP_INDEX, 11 | (1 << 16))
        block.write(TAP_DATA, model.pack(1234, -4321, 14, 16))
        block.write(TAP_CLEAR, 1)
        self.symbol(block)
        self.assertEqual(self.taps(block), [0] * 9)
        block.write(TAP_INDEX, 11 | (1 << 16))
        block.write(TAP_DATA, model.pack(1234, -4321, 14, 16))
        self.symbol(block)
        self.assertEqual(block.read(TAP_DATA), model.pack(1234, -4321, 16, 16))

    def test_version(self):
        self.assertEqual(model.EchoCanceller(3).read(model.ID), 0x45430203)


if __name__ == "__main__":
    unittest.main()
