#!/usr/bin/env python3
# PKTZ reference model tests

import glob
import json
import os
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pktz_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def say(text):
    print(text, flush=True)


def parse_packet(octets):
    """Split packet octets into header fields and payload, without the model's builder."""
    fields = {
        "version": octets[0],
        "marker": bool(octets[1] >> 7),
        "pt": octets[1] & 0x7F,
        "seq": (int.from_bytes(octets[12:14], "big") << 16) | int.from_bytes(octets[2:4], "big"),
        "timestamp": int.from_bytes(octets[4:8], "big"),
        "ssrc": int.from_bytes(octets[8:12], "big"),
    }
    rows = []
    position = 14
    while True:
        length = int.from_bytes(octets[position:position + 2], "big")
        row = int.from_bytes(octets[position + 2:position + 4], "big") & 0x7FFF
        word = int.from_bytes(octets[position + 4:position + 6], "big")
        rows.append((length, row, word & 0x7FFF))
        position += 6
        if not word >> 15:
            break
    fields["rows"] = rows
    fields["payload"] = octets[position:]
    return fields


def check_case(case):
    """Compare a case file's expected values with the model and return the differences."""
    stream = model.run_case(case)
    expect = case["expect"]
    problems = []

    # packet count and counters
    if len(stream.packets) != expect["packets"]:
        problems.append(f"packets {len(stream.packets)}, expected {expect['packets']}")
    for name, value in expect.get("counters", {}).items():
        if stream.counters[name] != value:
            problems.append(f"{name} {stream.counters[name]}, expected {value}")

    # fields of single packets
    for check in expect.get("checks", []):
        index = check["packet"]
        if index >= len(stream.packets):
            problems.append(f"packet {index} missing")
            continue
        packet = stream.packets[index]
        found = {
            "rows": [list(row) for row in packet.rows],
            "marker": packet.marker,
            "octets": len(packet.octets),
            "beats": len(packet.beats()),
            "last_keep": hex(packet.last_keep),
            "seq": packet.seq,
            "timestamp": packet.timestamp,
        }
        for key, value in found.items():
            if key in check and check[key] != value:
                problems.append(f"packet {index} {key} {value}, expected {check[key]}")
        if "header_hex" in check:
            wanted = bytes.fromhex(check["header_hex"].replace(" ", ""))
            if packet.octets[:len(wanted)] != wanted:
                problems.append(f"packet {index} header {packet.octets[:len(wanted)].hex()}, "
                                f"expected {wanted.hex()}")
        for beat, text in check.get("beat_hex", {}).items():
            wanted = bytes.fromhex(text.replace(" ", ""))
            data = packet.beats()[int(beat)][0]
            if data[:len(wanted)] != wanted:
                problems.append(f"packet {index} beat {beat} {data.hex()}, expected {wanted.hex()}")

    # registers at named points of the run
    for name, values in expect.get("snapshots", {}).items():
        if name not in stream.snapshots:
            problems.append(f"snapshot {name} missing")
            continue
        for register, value in values.items():
            seen = stream.snapshots[name][register]
            if seen != value:
                problems.append(f"{name}: {register} {seen}, expected {value}")

    # accumulator and sequence number after the last frame
    if "final_timestamp" in expect and stream.timestamp != expect["final_timestamp"]:
        problems.append(f"timestamp {stream.timestamp}, expected {expect['final_timestamp']}")
    if "final_seq" in expect and stream.seq != expect["final_seq"]:
        problems.append(f"SEQ {stream.seq}, expected {expect['final_seq']}")
    return problems


def registers_of(stream):
    values = model.registers(stream)
    return values["PACKETS"], values["FRAME_CUTS"], values["SEQ"], values["TIMESTAMP"]


def residue_lines():
    """Yield (format, line pixels, payload pixel groups) for every residue a format allows."""
    for format_number, (pg_octets, pg_pixels) in model.FORMATS.items():
        first = -(-600 // pg_octets)
        for residue in range(32):
            for groups in range(first, first + 32):
                if groups * pg_octets % 32 == residue:
                    yield format_number, residue, groups * pg_pixels, max(1, groups * 45 // 100)
                    break


class HandWorkedCases(unittest.TestCase):

    def test_cases(self):
        paths = sorted(glob.glob(os.path.join(CASES, "*.json")))
        self.assertTrue(paths, "no case files found")
        for path in paths:
            with open(path) as handle:
                case = json.load(handle)
            with self.subTest(case=os.path.basename(path)):
                problems = check_case(case)
                state = "ok" if not problems else "FAILED"
                say(f"case {os.path.basename(path)}: {case['name']}: {state}")
                for problem in problems:
                    say(f"  {problem}")
                self.assertEqual(problems, [])

    def test_bad_cases_fail(self):
        paths = sorted(glob.glob(os.path.join(CASES, "bad", "*.json")))
        self.assertTrue(paths, "no bad case files found")
        for path in paths:
            with open(path) as handle:
                case = json.load(handle)
            with self.subTest(case=os.path.basename(path)):
                problems = check_case(case)
                say(f"bad case {os.path.basename(path)}: {len(problems)} differences, as it must")
                for problem in problems:
                    say(f"  {problem}")
                self.assertNotEqual(problems, [])


class LineResidues(unittest.TestCase):

    def test_every_residue(self):
        seen = {}
        for format_number, residue, pixels, pgroups in residue_lines():
            settings = model.StreamSettings(format_number, pixels, 3, pgroups,
                                            pt=96, ssrc=9, seq=5, timestamp=77, ts_step=8)
            with self.subTest(format=format_number, residue=residue):
                self.check_stream(settings)
            seen.setdefault(format_number, []).append(residue)
        for format_number, residues in sorted(seen.items()):
            say(f"format {format_number}: line residues modulo 32 checked: {len(residues)}")
        self.assertEqual(len(seen[1]), 16)
        for format_number in (0, 2, 3):
            self.assertEqual(len(seen[format_number]), 32)

    def check_stream(self, settings):
        line = settings.line_octets
        stream = model.packets_of_frames(settings, 1)
        frame = b"".join(model.raster_line(row, line) for row in range(settings.frame_lines))
        count = -(-settings.frame_octets // settings.payload_octets)
        self.assertEqual(len(stream.packets), count)

        # rebuild the frame from the parsed headers
        rebuilt = bytearray()
        for number, packet in enumerate(stream.packets):
            fields = parse_packet(packet.octets)
            self.assertEqual(fields["version"], 0x80)
            self.assertEqual(fields["seq"], 5 + number)
            self.assertEqual(fields["timestamp"], 77)
            self.assertEqual(fields["marker"], number == count - 1)
            self.assertLessEqual(len(fields["rows"]), 2)
            self.assertEqual(sum(length for length, _, _ in fields["rows"]), len(fields["payload"]))
            position = 0
            for length, row, offset in fields["rows"]:
                start = offset // settings.pg_pixels * settings.pg_octets
                self.assertEqual(row * line + start, len(rebuilt))
                rebuilt += fields["payload"][position:position + length]
                position += length

            # beats and keep of the last beat
            beats = packet.beats()
            total = len(packet.octets)
            self.assertEqual(len(beats), -(-total // 32))
            self.assertEqual(beats[-1][1], (1 << (total % 32 or 32)) - 1)
            self.assertEqual([beat[2] for beat in beats], [True] + [False] * (len(beats) - 1))
            self.assertEqual([beat[3] for beat in beats], [False] * (len(beats) - 1) + [True])
        self.assertEqual(bytes(rebuilt), frame)

        # read windows skip the padding and stay within five words
        banks = model.BankModel([settings], ring_rows=256)
        bank_stream = banks.streams[0]
        line_words = -(-line // 8)
        for number in range(count):
            start = number * settings.payload_octets
            end = min(start + settings.payload_octets, settings.frame_octets)
            wanted = set()
            for octet in range(start, end):
                row, column = divmod(octet, line)
                wanted.add((row * settings.line_beats * 4 + column // 8))
            read = []
            for window in banks.packet_windows(bank_stream, number):
                self.assertLessEqual(len(window), 5)
                read += [position * 4 + word for position, word in window]
            self.assertEqual(len(read), len(set(read)))
            self.assertEqual(set(read), wanted)
            for word in read:
                self.assertLess(word % (settings.line_beats * 4), line_words)


class Timestamps(unittest.TestCase):

    def test_5994_frames(self):
        settings = model.StreamSettings(0, 2, 1, 1, timestamp=0xFFFFF000, ts_step=6006)
        stream = model.packets_of_frames(settings, 1000)
        for frame, packet in enumerate(stream.packets):
            self.assertEqual(packet.timestamp, (0xFFFFF000 + frame * 6006 // 4) % (1 << 32))
        self.assertEqual(stream.timestamp, (0xFFFFF000 + 1501500) % (1 << 32))
        say("59.94 timestamps: 1,000 frames across the 32-bit wrap match")


class HeldCuts(unittest.TestCase):

    def held_cut(self):
        """Return a stream with one packet picked and a cut waiting behind the held output."""
        settings = model.StreamSettings(0, 480, 4, 240, seq=1280, timestamp=28672, ts_step=6006)
        stream = model.StreamModel(settings)
        stream.line(model.raster_line(0, settings.line_octets), frame_start=True)
        stream.hold_output(True)
        stream.line(model.raster_line(0, settings.line_octets, frame=1), frame_start=True)
        self.assertEqual(len(stream.packets), 1)
        self.assertEqual(stream.counters["FRAME_CUTS"], 0)
        self.assertEqual(stream.timestamp, 28672)
        return stream

    def test_cut_taken_when_output_frees(self):
        stream = self.held_cut()
        stream.hold_output(False)
        self.assertEqual(stream.counters["FRAME_CUTS"], 1)
        self.assertEqual(stream.timestamp, 30173)
        self.assertEqual([packet.timestamp for packet in stream.packets], [28672, 30173])
        self.assertEqual(stream.packets[1].rows, [(1200, 0, 0)])
        say("held cut: taken when the output frees, new frame's first packet follows")

    def test_cut_never_taken_after_disable(self):
        stream = self.held_cut()
        stream.disable()
        stream.hold_output(False)
        stream.enable()
        self.assertEqual(registers_of(stream), (1, 0, 1281, 28672))
        say("held cut: a disable leaves PACKETS, FRAME_CUTS, SEQ and TIMESTAMP as they were")

    def test_second_frame_start_waits(self):
        stream = self.held_cut()
        line = model.raster_line(0, stream.settings.line_octets, frame=2)
        with self.assertRaises(ValueError):
            stream.line(line, frame_start=True)
        say("held cut: a second frame start is refused while the first cut waits")


class BankScheduling(unittest.TestCase):

    def test_short_workload(self):
        streams = model.workload_streams([2] * 8, 720)
        banks = model.BankModel(streams, wq_depth=4, gap=1, dma="beats")
        report = banks.run(cycles=9000)
        say(f"bank model, 2,700-octet lines: rate {report.beat_rate_pct:.2f}% over "
            f"{report.window_cycles} cycles, worst queue {max(report.worst_queue)}")
        self.assertGreaterEqual(report.window_cycles, 2000)
        self.assertGreaterEqual(report.beat_rate_pct, 87.5)
        self.assertLessEqual(report.packet_cycles, 46)
        self.assertEqual(report.queue_full_cycles, 0)

    def test_interleaved_beats(self):
        streams = model.workload_streams([0, 1, 2, 3] * 2, 1920)
        for num_banks in (16, 20):
            for dma in ("beats", "random"):
                with self.subTest(banks=num_banks, dma=dma):
                    banks = model.BankModel(streams, num_banks=num_banks, wq_depth=4, dma=dma)
                    report = banks.run(cycles=9000)
                    say(f"bank model, {num_banks} banks, DMA {dma}: rate {report.beat_rate_pct:.2f}%, "
                        f"worst queue {max(report.worst_queue)}, "
                        f"{report.group_busy_cycles} cycles waiting on a pushed group")
                    self.assertGreaterEqual(report.window_cycles, 2000)
                    self.assertGreaterEqual(report.beat_rate_pct, 87.5)
                    self.assertLessEqual(report.packet_cycles, 46)
                    self.assertLessEqual(max(report.worst_queue), 4)

    def test_group_wait(self):
        # A beat that waits whenever its group is being pushed halves the input under
        # beats in turn, since every stream then writes the same group.
        streams = model.workload_streams([0, 1, 2, 3] * 2, 1920)
        banks = model.BankModel(streams, wq_depth=4, dma="beats", rule="wait")
        report = banks.run(cycles=14000)
        say(f"bank model, group wait, DMA beats: rate {report.beat_rate_pct:.2f}%")
        self.assertGreaterEqual(report.window_cycles, 2000)
        self.assertLess(report.beat_rate_pct, 87.5)
        self.assertGreater(report.beat_rate_pct, 50.0)
        self.assertLess(report.beat_rate_pct, 60.0)

    def test_unknown_rule(self):
        streams = model.workload_streams([0] * 8, 1920)
        with self.assertRaises(ValueError):
            model.BankModel(streams, rule="none")


if __name__ == "__main__":
    unittest.main(verbosity=2)
