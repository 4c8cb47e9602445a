"""Insula-TRF reference model checks"""

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.insula_trf_model import (  # noqa: E402
    HALF_LANES, LANES, READ_LATENCY, SIZE, Inputs, InsulaTrfModel,
    element_location, int_to_lanes, lanes_to_int, slice_element, slice_mismatches)


def pattern(tag):
    return [(tag << 8) | lane for lane in range(LANES)]


def packet(rows=SIZE, columns=SIZE, zero=0):
    return rows | (columns << 8) | (zero << 16)


def assert_slice(expected, actual):
    mismatches = slice_mismatches(expected, actual)
    if mismatches:
        raise AssertionError(f"slice mismatch (lane, expected, actual): {mismatches[:4]}")


class Bench:
    """Drive the model one cycle at a time and keep the outputs of every cycle."""

    def __init__(self):
        self.model = InsulaTrfModel()
        self.model.reset()
        self.trace = {}

    @property
    def now(self):
        return self.model.cycle

    def cycle(self, **fields):
        cycle = self.now
        out = self.model.step(Inputs(**fields))
        self.trace[cycle] = out
        return out

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.cycle()

    def write(self, tile, column, index, lanes, **fields):
        out = self.cycle(n_wr_valid=1, n_wr_tile=tile, n_wr_column=column, n_wr_index=index,
                         n_wr_data=lanes_to_int(lanes), **fields)
        assert out.n_wr_ready, "write not accepted"
        return out

    def configure(self, tile, data, **fields):
        out = self.cycle(n_wr_valid=1, n_wr_config=1, n_wr_tile=tile, n_wr_data=data, **fields)
        assert out.n_wr_ready, "packet not accepted"
        return out

    def read_fields(self, tile, column, index):
        return dict(n_rd_valid=1, n_rd_tile=tile, n_rd_column=column, n_rd_index=index)

    def read(self, tile, column, index):
        """Issue a read now and return the cycle in which its data is valid."""
        out = self.cycle(**self.read_fields(tile, column, index))
        assert out.n_rd_ready, "read not accepted"
        return self.now - 1 + READ_LATENCY

    def data_at(self, cycle):
        while self.now <= cycle:
            self.cycle()
        out = self.trace[cycle]
        assert out.n_rd_data_valid, f"no read data in cycle {cycle}"
        return out.n_rd_data


class StorageMapping(unittest.TestCase):

    def test_bank_word_half(self):
        self.assertEqual(element_location(0, 0, 0), (0, 0, 0))
        self.assertEqual(element_location(3, 5, 30), (3, 50, 1))
        self.assertEqual(element_location(7, 31, 31), (30, 127, 1))

    def test_slices_touch_every_bank_once(self):
        for column in (0, 1):
            for index in (0, 13, 31):
                banks = {element_location(2, *slice_element(column, index, lane))[0]
                         for lane in range(LANES)}
                self.assertEqual(len(banks), LANES)

    def test_row_pair_shares_a_word(self):
        even = element_location(4, 10, 7)
        odd = element_location(4, 11, 6)
        self.assertEqual(even[:2], odd[:2])
        self.assertEqual((even[2], odd[2]), (0, 1))

    def test_write_lands_in_the_mapped_bank(self):
        bench = Bench()
        bench.write(1, 0, 4, pattern(9))
        for lane in range(LANES):
            bank, word, half = element_location(1, 4, lane)
            self.assertEqual(bench.model.banks[bank][word][half], (9 << 8) | lane)


class ReadTiming(unittest.TestCase):

    def test_latency_and_hold(self):
        bench = Bench()
        bench.write(0, 0, 3, pattern(1))
        start = bench.now
        ready = bench.read(0, 0, 3)
        self.assertEqual(ready, start + 7)
        bench.idle(12)
        valid = [cycle for cycle in range(start, bench.now) if bench.trace[cycle].n_rd_data_valid]
        self.assertEqual(valid, [ready])
        assert_slice(pattern(1), bench.trace[ready].n_rd_data)
        assert_slice(pattern(1), bench.trace[bench.now - 1].n_rd_data)

    def test_unwritten_element_is_unknown(self):
        bench = Bench()
        data = bench.data_at(bench.read(5, 1, 17))
        self.assertTrue(all(value is None for value in data))


class Ordering(unittest.TestCase):

    def test_read_and_write_in_one_cycle_returns_old(self):
        bench = Bench()
        bench.write(0, 0, 6, pattern(1))
        bench.write(0, 0, 6, pattern(2), **bench.read_fields(0, 0, 6))
        assert_slice(pattern(1), bench.data_at(bench.now - 1 + READ_LATENCY))

    def test_read_after_write_returns_new(self):
        for distance in range(1, 6):
            with self.subTest(distance=distance):
                bench = Bench()
                bench.write(0, 0, 6, pattern(1))
                bench.write(0, 0, 6, pattern(2))
                bench.idle(distance - 1)
                assert_slice(pattern(2), bench.data_at(bench.read(0, 0, 6)))

    def test_row_pair_is_not_disturbed(self):
        for distance in range(0, 5):
            with self.subTest(distance=distance):
                bench = Bench()
                bench.write(2, 0, 9, pattern(7))
                bench.idle(8)
                bench.write(2, 0, 8, pattern(3))
                bench.idle(distance)
                assert_slice(pattern(7), bench.data_at(bench.read(2, 0, 9)))

    def test_neighbour_column_is_not_disturbed(self):
        for distance in range(0, 5):
            with self.subTest(distance=distance):
                bench = Bench()
                bench.write(2, 1, 21, pattern(7))
                bench.idle(8)
                bench.write(2, 1, 20, pattern(3))
                bench.idle(distance)
                assert_slice(pattern(7), bench.data_at(bench.read(2, 1, 21)))

    def test_crossing_column_takes_the_shared_element(self):
        for distance in range(1, 5):
            with self.subTest(distance=distance):
                bench = Bench()
                bench.write(3, 1, 12, pattern(4))
                bench.idle(8)
                bench.write(3, 0, 5, pattern(6))
                bench.idle(distance - 1)
                expected = pattern(4)
                expected[5] = (6 << 8) | 12
                assert_slice(expected, bench.data_at(bench.read(3, 1, 12)))

    def test_later_of_two_writes_wins(self):
        bench = Bench()
        bench.write(0, 1, 0, pattern(1))
        bench.write(0, 1, 0, pattern(2))
        assert_slice(pattern(2), bench.data_at(bench.read(0, 1, 0)))

    def test_packet_acts_from_the_next_cycle(self):
        bench = Bench()
        bench.write(1, 0, 2, pattern(5))
        bench.configure(1, packet(rows=32, columns=4), **bench.read_fields(1, 0, 2))
        same_cycle = bench.now - 1 + READ_LATENCY
        next_cycle = bench.read(1, 0, 2)
        assert_slice(pattern(5), bench.data_at(same_cycle))
        assert_slice(pattern(5)[:4] + [0] * 28, bench.data_at(next_cycle))

    def test_move_in_is_ordered_by_its_grant(self):
        bench = Bench()
        half_data = lanes_to_int([0xA00 | lane for lane in range(HALF_LANES)])
        bench.write(0, 0, 1, pattern(1), s_in_valid=1, s_in_tile=0, s_in_column=0,
                    s_in_index=1, s_in_half=1, s_in_data=half_data)
        bench.write(0, 0, 1, pattern(2))
        bench.idle(12)
        expected = pattern(2)[:16] + [0xA00 | lane for lane in range(HALF_LANES)]
        assert_slice(expected, bench.data_at(bench.read(0, 0, 1)))


class Shapes(unittest.TestCase):

    def test_inactive_lanes_read_zero_and_keep_storage(self):
        bench = Bench()
        bench.write(6, 0, 3, pattern(1))
        bench.configure(6, packet(rows=40, columns=10))
        self.assertEqual(bench.model.shapes[6], (32, 10))
        bench.write(6, 0, 3, pattern(2))
        assert_slice(pattern(2)[:10] + [0] * 22, bench.data_at(bench.read(6, 0, 3)))
        bench.configure(6, packet())
        assert_slice(pattern(2)[:10] + pattern(1)[10:], bench.data_at(bench.read(6, 0, 3)))

    def test_inactive_row_reads_zero(self):
        bench = Bench()
        bench.write(6, 0, 20, pattern(1))
        bench.configure(6, packet(rows=20, columns=32))
        assert_slice([0] * 32, bench.data_at(bench.read(6, 0, 20)))


class Zeroing(unittest.TestCase):

    def test_ready_window_and_contents(self):
        bench = Bench()
        bench.write(4, 0, 7, pattern(1))
        bench.write(4, 1, 9, pattern(2))
        start = bench.now
        bench.configure(4, packet(zero=1), **bench.read_fields(4, 0, 7))
        old_read = start + READ_LATENCY
        while bench.now < start + 21:
            bench.cycle()
        for cycle in range(start + 1, start + 21):
            out = bench.trace[cycle]
            ready = (out.n_rd_ready, out.n_wr_ready, out.s_in_ready, out.s_out_cmd_ready)
            expected = (1, 1, 1, 1) if cycle == start + 20 else (0, 0, 0, 0)
            self.assertEqual(ready, expected, f"cycle C+{cycle - start}")
        self.assertEqual(bench.trace[old_read].n_rd_data_valid, 1)
        expected_old = pattern(1)
        expected_old[9] = (2 << 8) | 7
        assert_slice(expected_old, bench.trace[old_read].n_rd_data)
        assert_slice([0] * 32, bench.data_at(bench.read(4, 0, 7)))

    def test_move_out_waiting_for_the_queue_returns_zeros(self):
        bench = Bench()
        bench.write(2, 0, 0, pattern(3))
        for _ in range(4):
            out = bench.cycle(s_out_cmd_valid=1, s_out_cmd_tile=0, s_out_cmd_index=1)
            while not bench.cycle().s_out_cmd_ready:
                pass
        bench.cycle(s_out_cmd_valid=1, s_out_cmd_tile=2, s_out_cmd_index=0)
        bench.idle(3)
        bench.configure(2, packet(zero=1))
        taken = []
        for _ in range(60):
            out = bench.cycle(s_out_ready=1)
            if out.s_out_valid:
                taken.append(out.s_out_data)
        self.assertEqual(len(taken), 5)
        assert_slice([0] * 16, taken[-1])


class SouthPorts(unittest.TestCase):

    def test_move_in_is_granted_within_eight_eligible_cycles(self):
        bench = Bench()
        accepted = bench.now
        half_data = lanes_to_int([0xB00 | lane for lane in range(HALF_LANES)])
        bench.write(0, 0, 0, pattern(1), s_in_valid=1, s_in_tile=0, s_in_column=0,
                    s_in_index=30, s_in_half=0, s_in_data=half_data)
        write_low = []
        for _ in range(12):
            out = bench.cycle(n_wr_valid=1, n_wr_tile=1, n_wr_data=0)
            if not out.n_wr_ready:
                write_low.append(bench.now - 1)
            if out.s_in_ready:
                break
        self.assertEqual(len(write_low), 1)
        grant = write_low[0] + 1
        self.assertLessEqual(grant - accepted, 8)
        self.assertEqual(bench.now - 1, grant + 1)

    def test_move_out_data_and_queue_limit(self):
        bench = Bench()
        bench.write(5, 1, 2, pattern(8))
        granted = []
        for half in (1, 0, 1, 0, 1):
            while True:
                out = bench.cycle(s_out_cmd_valid=1, s_out_cmd_tile=5, s_out_cmd_column=1,
                                  s_out_cmd_index=2, s_out_cmd_half=half)
                if out.s_out_cmd_ready:
                    break
                if bench.now > 60:
                    break
            granted.append(bench.now)
        self.assertEqual(len(granted), 5)
        queue = bench.model.move_out_queue
        self.assertEqual(len(queue), 4)
        self.assertIsNotNone(bench.model.move_out)
        bench.idle(20)
        self.assertIsNotNone(bench.model.move_out, "granted without a queue entry")
        first = bench.trace[granted[0] + 6]
        self.assertEqual(first.s_out_valid, 1)
        self.assertEqual(bench.trace[granted[0] + 5].s_out_valid, 0)
        assert_slice(pattern(8)[16:], first.s_out_data)
        out = bench.cycle(s_out_ready=1)
        self.assertEqual(out.s_out_valid, 1)
        out = bench.cycle(s_out_ready=1)
        assert_slice(pattern(8)[:16], out.s_out_data)


class Reset(unittest.TestCase):

    def test_ready_timing(self):
        bench = Bench()
        bench.write(0, 0, 0, pattern(1))
        bench.idle(10)
        low_edge = bench.now
        for _ in range(4):
            bench.cycle(rst_n=0)
        release_edge = bench.now
        bench.idle(6)
        self.assertEqual(bench.trace[low_edge + 1].n_rd_ready, 1)
        for cycle in range(low_edge + 2, release_edge + 4):
            self.assertEqual(bench.trace[cycle].n_wr_ready, 0, f"cycle {cycle}")
        self.assertEqual(bench.trace[release_edge + 4].n_wr_ready, 1)
        assert_slice(pattern(1), bench.data_at(bench.read(0, 0, 0)))

    def test_read_in_flight_is_dropped_and_write_becomes_unknown(self):
        bench = Bench()
        bench.write(0, 0, 1, pattern(1))
        bench.idle(10)
        bench.write(0, 0, 1, pattern(2), **bench.read_fields(0, 0, 1))
        lost = bench.now - 1 + READ_LATENCY
        for _ in range(4):
            bench.cycle(rst_n=0)
        bench.idle(8)
        self.assertEqual(bench.trace[lost].n_rd_data_valid, 0)
        self.assertTrue(all(value is None for value in bench.model.expected_slice(0, 0, 1)))

    def test_short_reset_is_refused(self):
        bench = Bench()
        with self.assertRaises(ValueError):
            for rst_n in (0, 0, 0, 1):
                bench.cycle(rst_n=rst_n)


class CheckerSelfTest(unittest.TestCase):

    def test_wrong_expectation_is_reported(self):
        bench = Bench()
        bench.write(0, 0, 2, pattern(1))
        data = bench.data_at(bench.read(0, 0, 2))
        wrong = pattern(1)
        wrong[17] ^= 1
        with self.assertRaises(AssertionError):
            assert_slice(wrong, data)
        assert_slice(pattern(1), lanes_to_int(data))
        self.assertEqual(int_to_lanes(lanes_to_int(data)), list(data))


if __name__ == "__main__":
    unittest.main()
