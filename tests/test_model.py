"""Tests of the reference model, its calendar builders and the case files."""

import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from rac_calendar import IDLE_ENTRY, line_entries, non_parity_entries, spread  # noqa: E402
from rac_model import (CHANNELS, LINE_BYTES, OWNER_IDLE, OWNER_OVERHEAD, SF_CYCLES,  # noqa: E402
                       STUFF_WORD, SUPERFRAME_NS, ZERO_WORD, ChannelConfig, Config,
                       LineCycle, LineModel, check_calendar, client_bytes, client_quarters,
                       client_slots, crc32, data_slot_mask, demap, expected_crcs,
                       pack_entry, payload_gbps)

C400 = 8678
N400 = 217


def four_channels(c=C400, n=N400, count=4):
    return ([ChannelConfig(True, c, n)] * count
            + [ChannelConfig()] * (CHANNELS - count))


def full_line(fec_block=32, fec_parity=2):
    return Config(fec_block, fec_parity, four_channels(),
                  spread([N400] * 4, fec_block, fec_parity))


def with_owners(base, entries):
    calendar = list(base)
    for entry, owners in entries.items():
        calendar[entry] = pack_entry(owners)
    return calendar


def empty_calendar():
    return [IDLE_ENTRY] * SF_CYCLES


def schedule_of(*runs):
    return [config for config, count in runs for _ in range(count)]


def reference_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


class StreamCheck:
    def assert_exact_prefix(self, stream, channel, length):
        """The demapped stream is the client's stream, no byte lost or repeated."""
        self.assertEqual(len(stream), length, f"channel {channel}: byte count")
        expected = client_bytes(channel, 0, length)
        if bytes(stream) != expected:
            first = next(i for i in range(length) if stream[i] != expected[i])
            self.fail(f"channel {channel}: first wrong byte at {first}")


class ThroughputTest(unittest.TestCase):
    def test_400g_client(self):
        self.assertAlmostEqual(float(SUPERFRAME_NS), 173.54, places=2)
        self.assertEqual(client_slots(400, 40), C400)
        self.assertEqual(client_quarters(C400, 40), N400)
        self.assertLessEqual(C400, N400 * 40)

    def test_four_clients_fill_1t6(self):
        self.assertEqual(4 * N400, 868)
        self.assertLessEqual(4 * N400, SF_CYCLES * 4)
        self.assertEqual(round(float(payload_gbps(4 * C400, 40)), 1), 1600.2)

    def test_other_slot_counts(self):
        for slots in (8, 10, 20, 40):
            c = client_slots(400, slots)
            self.assertEqual(client_quarters(c, slots), N400)
            self.assertGreaterEqual(payload_gbps(c, slots), 400)


class BasicsTest(unittest.TestCase):
    def test_crc(self):
        self.assertEqual(crc32(b"123456789"), 0xCBF43926)
        cycle = LineModel(40).run(full_line(), 1)[0].cycles[5]
        self.assertEqual(cycle.crc, reference_crc32(cycle.data + b"\x01"))

    def test_client_stream(self):
        self.assertEqual(client_bytes(0, 0, 4), bytes([0x67, 0x45, 0x23, 0x01]))
        value = (5 * 0x9E3779B1 + 3 * 0x7F4A7C15 + 0x01234567) % (1 << 32)
        self.assertEqual(client_bytes(3, 20, 4), value.to_bytes(4, "little"))
        whole = client_bytes(2, 0, 1000)
        self.assertEqual(client_bytes(2, 333, 101), whole[333:434])

    def test_register_words(self):
        channel = ChannelConfig(True, C400, N400)
        self.assertEqual(channel.word, 0x80000000 | C400 << 16 | N400)
        self.assertEqual(ChannelConfig.from_word(channel.word), channel)
        self.assertEqual(full_line().fec_word, 0x00020020)
        self.assertEqual(pack_entry([0, 1, OWNER_OVERHEAD, OWNER_IDLE]), 0xFFFE0100)

    def test_validate_refuses_bad_settings(self):
        full_line().validate(40)
        bad = [Config(24, 2, four_channels(), empty_calendar()),
               Config(32, 32, four_channels(), empty_calendar()),
               Config(32, 2, four_channels(c=N400 * 40 + 1), empty_calendar()),
               Config(32, 2, four_channels(n=241, c=0), empty_calendar())]
        for config in bad:
            with self.assertRaises(ValueError):
                config.validate(40)
        with self.assertRaises(ValueError):
            full_line().validate(16)


class SigmaDeltaTest(unittest.TestCase):
    def test_rule(self):
        for c, n, slots in [(C400, N400, 40), (1085, 38, 40), (1736, 217, 8), (7, 3, 10)]:
            mask = data_slot_mask(c, n, slots)
            self.assertEqual(mask.shape, (n, slots))
            self.assertEqual(int(mask.sum()), c)
            total = n * slots
            for j in (0, 1, total // 2, total - 1):
                data = (j + 1) * c // total - j * c // total == 1
                self.assertEqual(bool(mask.reshape(-1)[j]), data)

    def test_limits(self):
        self.assertFalse(data_slot_mask(0, 10, 40).any())
        self.assertTrue(data_slot_mask(400, 10, 40).all())
        self.assertEqual(int((~data_slot_mask(C400, N400, 40)).sum()), 2)

    def test_slot_width(self):
        config = Config(32, 2, four_channels(c=1736), spread([N400] * 4, 32, 2))
        cycles = LineModel(8).run(config, 1)[0].cycles
        first = cycles[0].data[:40]
        self.assertEqual(first, client_bytes(0, 0, 40))


class LineTest(unittest.TestCase, StreamCheck):
    def test_line_word_layout(self):
        config = full_line()
        result = LineModel(40).run(config, 1)[0]

        # Expected words straight from the slot rule
        expected = []
        total = N400 * 40
        for channel in range(CHANNELS):
            stream = client_bytes(channel, 0, C400)
            position = 0
            words = []
            for word in range(N400):
                data = bytearray()
                for slot in range(40):
                    j = word * 40 + slot
                    if (j + 1) * C400 // total - j * C400 // total:
                        data.append(stream[position])
                        position += 1
                    else:
                        data.append(0x55)
                words.append(bytes(data))
            expected.append(words)

        reads = [0] * CHANNELS
        for entry, cycle in enumerate(result.cycles):
            self.assertEqual(len(cycle.data), LINE_BYTES)
            if config.is_parity(entry):
                self.assertFalse(cycle.valid)
                self.assertEqual(cycle.data, bytes(LINE_BYTES))
                continue
            self.assertTrue(cycle.valid)
            for quarter, owner in enumerate(config.owners(entry)):
                word = cycle.data[40 * quarter:40 * quarter + 40]
                if owner == OWNER_OVERHEAD:
                    self.assertEqual(word, ZERO_WORD)
                else:
                    self.assertEqual(word, expected[owner][reads[owner]])
                    reads[owner] += 1
        self.assertEqual(reads, [N400] * 4)
        self.assertEqual(sum(c.valid for c in result.cycles), 240)

    def test_idle_entry_is_not_valid(self):
        calendar = with_owners(spread([N400] * 4, 32, 2),
                               {40: [OWNER_IDLE] * 4, 41: [OWNER_OVERHEAD] * 4})
        counts = check_calendar(Config(32, 2, four_channels(), calendar)).counts
        config = Config(32, 2, [ChannelConfig(True, min(counts[k] * 40, C400), counts[k])
                                for k in range(CHANNELS)], calendar)
        cycles = LineModel(40).run(config, 1)[0].cycles
        self.assertFalse(cycles[40].valid)
        self.assertTrue(cycles[41].valid)
        self.assertEqual(cycles[41].data, bytes(LINE_BYTES))

    def test_no_byte_lost_at_every_slot_count(self):
        for slots in (8, 10, 20, 40):
            c = client_slots(400, slots)
            config = Config(32, 2, four_channels(c=c), spread([N400] * 4, 32, 2))
            results = LineModel(slots).run(config, 3)
            cycles = [cycle for result in results for cycle in result.cycles]
            report = demap(cycles, [config] * 3, slots)
            self.assertFalse(report.bad_stuff or report.zero_words or report.underrun_words)
            for channel in range(CHANNELS):
                self.assert_exact_prefix(report.streams[channel], channel,
                                         3 * c * (40 // slots))

    def test_rate_change(self):
        first = full_line()
        second = Config(64, 4, [ChannelConfig(True, C400, N400),
                                ChannelConfig(True, 4339, 109),
                                ChannelConfig(), ChannelConfig()],
                        spread([N400, 109, 0, 0], 64, 4, spacing=2))
        self.assertTrue(check_calendar(second).ok)
        model = LineModel(40)
        results = model.run(first, 3) + model.run(second, 3)
        self.assertEqual(sum(sum(r.late) for r in results), 0)
        cycles = [cycle for result in results for cycle in result.cycles]
        report = demap(cycles, schedule_of((first, 3), (second, 3)))
        self.assert_exact_prefix(report.streams[0], 0, 6 * C400)
        self.assert_exact_prefix(report.streams[1], 1, 3 * C400 + 3 * 4339)
        self.assert_exact_prefix(report.streams[2], 2, 3 * C400)
        self.assert_exact_prefix(report.streams[3], 3, 3 * C400)

    def test_underrun(self):
        config = full_line()
        model = LineModel(40)
        results = model.run(config, 3, written={(1, 0): 100})
        self.assertEqual(results[1].underrun, [N400 - 100, 0, 0, 0])
        self.assertEqual(results[2].underrun, [0] * 4)

        cycles = [cycle for result in results for cycle in result.cycles]
        report = demap(cycles, [config] * 3)
        self.assertEqual(len(report.underrun_words), N400 - 100)
        self.assertFalse(report.bad_stuff or report.zero_words)
        mask = data_slot_mask(C400, N400, 40)
        sent = 2 * C400 + int(mask[:100].sum())
        self.assert_exact_prefix(report.streams[0], 0, sent)
        for channel in range(1, CHANNELS):
            self.assert_exact_prefix(report.streams[channel], channel, 3 * C400)

        # The next superframe carries on with the first byte held back
        entry, quarter = next((e, q) for e in range(SF_CYCLES) for q in range(4)
                              if config.owners(e)[q] == 0 and not config.is_parity(e))
        word = bytearray(results[2].cycles[entry].data[40 * quarter:40 * quarter + 40])
        first = C400 + int(mask[:100].sum())
        self.assertEqual(bytes(word[slot] for slot in range(40) if mask[0, slot]),
                         client_bytes(0, first, int(mask[0].sum())))

    def test_quarters_past_n_are_stuff(self):
        config = Config(32, 2, four_channels(),
                        spread([N400, N400 - 1, N400 + 1, N400], 32, 2))
        results = LineModel(40).run(config, 2)
        self.assertEqual(results[0].underrun, [0, 0, 1, 0])
        self.assertEqual(results[0].n_mismatch, [False, True, True, False])
        cycles = [cycle for result in results for cycle in result.cycles]
        report = demap(cycles, [config] * 2)
        self.assertFalse(report.bad_stuff)
        self.assertEqual(len(report.streams[2]), 2 * C400)


class CalendarRuleTest(unittest.TestCase):
    def setUp(self):
        self.base = full_line()

    def config(self, calendar, counts=None, fec_parity=2):
        counts = counts or check_calendar(Config(32, fec_parity, four_channels(),
                                                 calendar)).counts
        words = [min(count, 240) for count in counts]
        channels = [ChannelConfig(words[k] > 0, min(words[k] * 40, C400), words[k])
                    for k in range(CHANNELS)]
        return Config(32, fec_parity, channels, calendar)

    def test_legal_calendars(self):
        for config in [self.base, full_line(64, 4), full_line(256, 16)]:
            report = check_calendar(config)
            self.assertTrue(report.ok, report)

    def test_part_one_limit(self):
        # Channel 0 gets k + 3 quarters in k entries, then one more
        calendar = empty_calendar()
        calendar[10] = pack_entry([0, 0, 0, 0])
        calendar[11] = pack_entry([0, OWNER_IDLE, OWNER_IDLE, OWNER_IDLE])
        self.assertFalse(check_calendar(self.config(calendar)).rule_break)
        calendar[11] = pack_entry([0, 0, OWNER_IDLE, OWNER_IDLE])
        report = check_calendar(self.config(calendar))
        self.assertEqual(report.bursts, [(0, 10, 2, 6)])
        self.assertEqual(report.tails, [])

    def test_part_two_limit(self):
        calendar = empty_calendar()
        # Entries 254 and 255 are parity, so the last 3 entries take 3 quarters
        calendar[253] = pack_entry([1, 1, 1, OWNER_IDLE])
        self.assertFalse(check_calendar(self.config(calendar)).rule_break)
        calendar[253] = pack_entry([1, 1, 1, 1])
        report = check_calendar(self.config(calendar))
        self.assertTrue(report.rule_break)
        self.assertEqual(report.bursts, [])
        self.assertEqual(report.tails, [(1, 253, 3, 4)])

    def test_parity_entries_are_empty(self):
        calendar = empty_calendar()
        calendar[30] = pack_entry([0, 0, 0, 0])
        calendar[31] = pack_entry([0x77, 0, 0, 0])
        report = check_calendar(self.config(calendar))
        self.assertEqual(report.counts, [0] * 4)
        self.assertFalse(report.rule_break)

    def test_n_mismatch(self):
        config = Config(32, 2, four_channels(), self.base.calendar[:1] + (IDLE_ENTRY,)
                        + self.base.calendar[2:])
        report = check_calendar(config)
        self.assertFalse(report.ok)
        self.assertTrue(any(report.n_mismatch))
        self.assertFalse(report.rule_break)

    def test_unknown_codes(self):
        calendar = with_owners(self.base.calendar, {5: [0x04, 0xFD, 0x80, OWNER_IDLE]})
        report = check_calendar(self.config(calendar))
        self.assertEqual(report.unknown, [(5, 0, 0x04), (5, 1, 0xFD), (5, 2, 0x80)])
        self.assertTrue(report.rule_break)
        cycles = LineModel(40).run(self.config(calendar), 1)[0].cycles
        self.assertFalse(cycles[5].valid)

    def test_late_words_match_part_one(self):
        # From an empty backlog, a superframe has late words exactly when part 1 breaks
        rng = random.Random(7)
        codes = [0, 0, 0, 1, 2, OWNER_IDLE, OWNER_OVERHEAD]
        for _ in range(150):
            calendar = empty_calendar()
            for entry in rng.sample(range(SF_CYCLES), rng.randrange(20, 200)):
                calendar[entry] = pack_entry([rng.choice(codes) for _ in range(4)])
            config = self.config(calendar)
            report = check_calendar(config)
            late = LineModel(40).run(config, 1)[0].late
            for channel in range(CHANNELS):
                breaks = any(b[0] == channel for b in report.bursts)
                self.assertEqual(late[channel] > 0, breaks)

    def test_legal_calendars_follow_each_other(self):
        rng = random.Random(11)
        for _ in range(20):
            configs = []
            for _ in range(2):
                block, parity = rng.choice([(32, 2), (64, 4), (16, 1), (256, 16)])
                counts = [rng.randrange(0, 230) for _ in range(CHANNELS)]
                while sum(counts) > 4 * len(non_parity_entries(block, parity)) - 8:
                    counts[rng.randrange(CHANNELS)] //= 2
                channels = [ChannelConfig(True, counts[k] * 40 - 3, counts[k])
                            if counts[k] else ChannelConfig() for k in range(CHANNELS)]
                config = Config(block, parity, channels, spread(counts, block, parity))
                self.assertTrue(check_calendar(config).ok)
                configs.append(config)
            model = LineModel(40)
            results = model.run(configs[0], 2) + model.run(configs[1], 2)
            self.assertEqual([sum(r.late) for r in results], [0] * 4)

    def test_burst_and_slack(self):
        burst = gen_cases.case_runs(40, 32)[4][0].config
        self.assertEqual(LineModel(40).run(burst, 2)[1].late, [3, 0, 0, 0])
        self.assertEqual(LineModel(40, slack=4).run(burst, 1)[0].late, [2, 0, 0, 0])

    def test_swap_pair_needs_part_two(self):
        old, new = [case.config for case in gen_cases.case_runs(40, 32)[5]]
        self.assertTrue(check_calendar(old).tails)
        self.assertFalse(check_calendar(old).bursts)
        self.assertTrue(check_calendar(new).ok)
        model = LineModel(40)
        self.assertEqual(sum(sum(r.late) for r in model.run(old, 2)), 0)
        results = model.run(new, 2)
        self.assertEqual(results[0].late, [2, 0, 0, 0])
        self.assertEqual(results[1].late, [0] * 4)


class BuilderTest(unittest.TestCase):
    def test_single_client_on_400g_line(self):
        calendar = spread([N400, 0, 0, 0], 32, 2, spacing=4)
        config = Config(32, 2, four_channels(count=1), calendar)
        self.assertTrue(check_calendar(config).ok)
        used = line_entries(32, 2, spacing=4)
        self.assertEqual(len(used), 60)
        quarters = [config.owners(e).count(0) for e in used]
        self.assertEqual(sum(quarters), N400)
        self.assertGreaterEqual(min(quarters), 3)
        self.assertEqual(max(quarters), 4)
        for entry in set(range(SF_CYCLES)) - set(used):
            self.assertEqual(config.calendar[entry], IDLE_ENTRY)

    def test_exclusions_and_fixed_entries(self):
        calendar = spread([N400] * 4, 32, 1, fixed={0: [0] * 4},
                          exclude={0: [1, 2, 3, 252, 253, 254]})
        config = Config(32, 1, four_channels(), calendar)
        self.assertEqual(config.owners(0), [0, 0, 0, 0])
        for entry in (1, 2, 3, 252, 253, 254):
            self.assertNotIn(0, config.owners(entry))
        self.assertTrue(check_calendar(config).ok)

    def test_refuses_too_many_quarters(self):
        with self.assertRaises(ValueError):
            spread([N400, N400, 0, 0], 32, 2, spacing=4)
        with self.assertRaises(ValueError):
            spread([1, 0, 0, 0], 32, 2, fixed={3: [0, 0, 1, 1]})


class CaseFileTest(unittest.TestCase, StreamCheck):
    @classmethod
    def setUpClass(cls):
        cls.files = gen_cases.generate(gen_cases.package_slots(), 32)
        cls.case_dir = ROOT / "tests" / "cases"

    def test_files_match_model(self):
        for name, (text, results) in self.files.items():
            path = self.case_dir / f"{name}.mem"
            self.assertTrue(path.exists(), path)
            self.assertEqual(path.read_text(), text, f"{name} is out of date")
            words = gen_cases.read_case(path)
            config, crcs = gen_cases.parse_case(words)
            self.assertEqual(config, results[0].config)
            self.assertEqual(crcs, expected_crcs(results))
            self.assertEqual(len(crcs), words[262] * SF_CYCLES)

    def test_idle_cycles_are_zero(self):
        idle = LineCycle(False, bytes(LINE_BYTES)).crc
        self.assertEqual(idle, reference_crc32(bytes(161)))
        words = gen_cases.read_case(self.case_dir / "window_a.mem")
        self.assertEqual(words[263], idle)
        self.assertNotEqual(words[263 + 200], idle)

    def test_pairs_keep_every_byte(self):
        for first, second in [("change_a", "change_b"), ("window_a", "window_b")]:
            runs = [self.files[first][1], self.files[second][1]]
            schedule = [r.config for results in runs for r in results]
            cycles = [c for results in runs for r in results for c in r.cycles]
            report = demap(cycles, schedule)
            self.assertFalse(report.bad_stuff or report.zero_words or report.underrun_words)
            for channel in range(CHANNELS):
                length = sum(config.channels[channel].c for config in schedule
                             if config.channels[channel].enable)
                self.assert_exact_prefix(report.streams[channel], channel, length)

    def test_check_flags_a_changed_file(self):
        with tempfile.TemporaryDirectory() as folder:
            out = Path(folder)
            script = [sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(out)]
            subprocess.run(script, check=True, capture_output=True)
            self.assertEqual(subprocess.run(script + ["--check"], capture_output=True).returncode, 0)

            path = out / "single_400g.mem"
            lines = path.read_text().splitlines()
            lines[300] = f"{int(lines[300], 16) ^ 1:08x}"
            path.write_text("\n".join(lines) + "\n")
            run = subprocess.run(script + ["--check"], capture_output=True, text=True)
            self.assertEqual(run.returncode, 1)
            self.assertIn("single_400g.mem: differs", run.stderr)

            path.unlink()
            (out / "extra.mem").write_text("")
            run = subprocess.run(script + ["--check"], capture_output=True, text=True)
            self.assertEqual(run.returncode, 1)
            self.assertIn("single_400g.mem: missing", run.stderr)
            self.assertIn("extra.mem: not made", run.stderr)


class BadInputTest(unittest.TestCase, StreamCheck):
    """Each checker is seen to fail once on a bad input."""

    def line(self, superframes=2):
        config = full_line()
        results = LineModel(40).run(config, superframes)
        return config, [cycle for result in results for cycle in result.cycles]

    def corrupt_word(self, cycles, index, quarter, word):
        cycle = cycles[index]
        data = cycle.data[:40 * quarter] + word + cycle.data[40 * quarter + 40:]
        cycles[index] = LineCycle(cycle.valid, data)

    def test_prefix_check_catches_repeated_word(self):
        config, cycles = self.line()
        places = [(e, q) for e in range(SF_CYCLES) for q in range(4)
                  if config.owners(e)[q] == 1 and not config.is_parity(e)]
        (before, quarter_before), (entry, quarter) = places[10:12]
        copy = cycles[before].data[40 * quarter_before:40 * quarter_before + 40]
        self.corrupt_word(cycles, entry, quarter, copy)
        report = demap(cycles, [config] * 2)
        with self.assertRaises(AssertionError):
            self.assert_exact_prefix(report.streams[1], 1, 2 * C400)

    def test_prefix_check_catches_lost_word(self):
        config, cycles = self.line()
        stream = demap(cycles, [config] * 2).streams[2]
        del stream[400:440]
        with self.assertRaises(AssertionError):
            self.assert_exact_prefix(stream, 2, 2 * C400)

    def test_demap_reports_words_in_invalid_cycles(self):
        config, cycles = self.line(1)
        cycles[7] = LineCycle(False, cycles[7].data)
        report = demap(cycles, [config])
        self.assertEqual(len(report.invalid_words), 4)
        self.assertEqual(report.invalid_words[0][:2], (0, 7))

    def test_demap_reports_bad_stuff_and_zero_words(self):
        config, cycles = self.line(1)
        entry = next(e for e in range(SF_CYCLES) if 3 in config.owners(e))
        quarter = config.owners(entry).index(3)
        self.corrupt_word(cycles, entry, quarter, ZERO_WORD)
        mask = data_slot_mask(C400, N400, 40)
        word, slot = [(w, s) for w in range(N400) for s in range(40) if not mask[w, s]][0]
        entry, quarter = [(e, q) for e in range(SF_CYCLES) for q in range(4)
                          if config.owners(e)[q] == 1 and not config.is_parity(e)][word]
        data = bytearray(cycles[entry].data[40 * quarter:40 * quarter + 40])
        data[slot] = 0xAA
        self.corrupt_word(cycles, entry, quarter, bytes(data))
        report = demap(cycles, [config])
        self.assertEqual(len(report.zero_words), 1)
        self.assertEqual(report.bad_stuff, [(0, entry, quarter, 1)])

    def test_calendar_checker_flags_bad_cases(self):
        runs = gen_cases.case_runs(40, 32)
        bad = {"rule_burst": "bursts", "swap_a": "tails", "unknown_owner": "unknown"}
        for run in runs:
            for case in run:
                report = check_calendar(case.config)
                if case.name in bad:
                    self.assertTrue(getattr(report, bad[case.name]), case.name)
                elif case.name == "n_mismatch":
                    self.assertEqual(report.n_mismatch, [False, True, True, False])
                else:
                    self.assertTrue(report.ok, case.name)

    def test_case_reader_refuses_bad_files(self):
        good = (ROOT / "tests" / "cases" / "swap_b.mem").read_text().splitlines()
        bad = {
            "header": ["// written by hand"] + good[1:],
            "tag": good[:1] + ["52414332"] + good[2:],
            "length": good[:-1],
            "word": good[:10] + ["0x1234567"] + good[11:],
        }
        with tempfile.TemporaryDirectory() as folder:
            for name, lines in bad.items():
                path = Path(folder) / f"{name}.mem"
                path.write_text("\n".join(lines) + "\n")
                with self.assertRaises(ValueError, msg=name):
                    gen_cases.read_case(path)

    def test_generator_refuses_a_case_that_misses_its_purpose(self):
        original = gen_cases.case_runs

        def relabelled(slots, first_length):
            runs = original(slots, first_length)
            runs[4][0].rule_break = False
            return runs

        gen_cases.case_runs = relabelled
        try:
            with self.assertRaises(AssertionError):
                gen_cases.generate(40, 2)
        finally:
            gen_cases.case_runs = original

    def test_package_reader_needs_slots(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "pkg.sv"
            path.write_text("package rac_pkg;\nendpackage\n")
            with self.assertRaises(ValueError):
                gen_cases.package_slots(path)
        self.assertEqual(gen_cases.package_slots(), 40)

    def test_stuff_word_constant(self):
        self.assertEqual(STUFF_WORD, b"\x55" * 40)


if __name__ == "__main__":
    unittest.main()
