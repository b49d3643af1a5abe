#!/usr/bin/env python3
# PKTZ reference model

import argparse
import json
import random
import sys
from collections import deque
from dataclasses import dataclass, field

BEAT_OCTETS = 32
WORD_OCTETS = 8
HEADER_OCTETS = 20
SRD_OCTETS = 6

# format: (octets a pixel group, pixels a pixel group)
FORMATS = {
    0: (5, 2),
    1: (6, 2),
    2: (15, 4),
    3: (9, 2),
}


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


@dataclass
class StreamSettings:
    format: int
    line_pixels: int
    frame_lines: int
    payload_pgroups: int
    pt: int = 96
    ssrc: int = 0
    seq: int = 0
    timestamp: int = 0
    ts_step: int = 0

    @property
    def pg_octets(self):
        return FORMATS[self.format][0]

    @property
    def pg_pixels(self):
        return FORMATS[self.format][1]

    @property
    def line_octets(self):
        return self.line_pixels // self.pg_pixels * self.pg_octets

    @property
    def line_beats(self):
        return ceil_div(self.line_octets, BEAT_OCTETS)

    @property
    def payload_octets(self):
        return self.payload_pgroups * self.pg_octets

    @property
    def frame_octets(self):
        return self.frame_lines * self.line_octets

    def check(self):
        if self.format not in FORMATS:
            raise ValueError(f"format {self.format} is not defined")
        if self.line_pixels == 0 or self.line_pixels % self.pg_pixels:
            raise ValueError("line is not a whole number of pixel groups")
        if self.frame_lines == 0 or self.payload_pgroups == 0:
            raise ValueError("frame lines and payload must be nonzero")
        if self.payload_octets > self.line_octets:
            raise ValueError("payload is longer than a line")

    @classmethod
    def from_dict(cls, values):
        return cls(**values)


@dataclass
class Packet:
    stream: int
    seq: int
    timestamp: int
    marker: bool
    rows: list
    payload: bytes
    header: bytes

    @property
    def octets(self):
        return self.header + self.payload

    def beats(self):
        """Return the packet as (data, keep, first, last) beats."""
        data = self.octets
        count = ceil_div(len(data), BEAT_OCTETS)
        result = []
        for index in range(count):
            chunk = data[index * BEAT_OCTETS:(index + 1) * BEAT_OCTETS]
            keep = (1 << len(chunk)) - 1
            chunk = chunk + bytes(BEAT_OCTETS - len(chunk))
            result.append((chunk, keep, index == 0, index == count - 1))
        return result

    @property
    def last_keep(self):
        return self.beats()[-1][1]


def build_header(settings, seq, timestamp, marker, rows):
    """Build the RTP header, extended sequence number and SRD headers."""
    header = bytearray()
    header.append(0x80)
    header.append((0x80 if marker else 0) | (settings.pt & 0x7F))
    header += (seq & 0xFFFF).to_bytes(2, "big")
    header += (timestamp & 0xFFFFFFFF).to_bytes(4, "big")
    header += (settings.ssrc & 0xFFFFFFFF).to_bytes(4, "big")
    header += ((seq >> 16) & 0xFFFF).to_bytes(2, "big")
    for index, (length, row, offset) in enumerate(rows):
        continuation = 1 if index + 1 < len(rows) else 0
        header += length.to_bytes(2, "big")
        header += (row & 0x7FFF).to_bytes(2, "big")
        header += ((continuation << 15) | (offset & 0x7FFF)).to_bytes(2, "big")
    return bytes(header)


def packet_rows(settings, start, end):
    """Return the SRD entries (length, row, offset) of frame octets start..end-1."""
    line = settings.line_octets
    row = start // line
    offset_octets = start % line
    first_length = min(end, (row + 1) * line) - start
    offset_pixels = offset_octets // settings.pg_octets * settings.pg_pixels
    rows = [(first_length, row, offset_pixels)]
    if end > (row + 1) * line:
        rows.append((end - (row + 1) * line, row + 1, 0))
    return rows


class StreamModel:
    """One stream from raster beats to packets, at the level of the ports."""

    def __init__(self, settings, stream=0):
        settings.check()
        self.settings = settings
        self.stream = stream
        self.seq = settings.seq & 0xFFFFFFFF
        self.accumulator = (settings.timestamp & 0xFFFFFFFF) << 2
        self.enabled = True
        self.output_held = False
        self.cut_pending = False
        self.synced = False
        self.started = False
        self.frame = bytearray()
        self.rows_done = 0
        self.beat_in_line = 0
        self.line_data = bytearray()
        self.next_packet = 0
        self.packets = []
        self.counters = {"PACKETS": 0, "DROPPED": 0, "LINE_ERRORS": 0, "FRAME_CUTS": 0}
        self.snapshots = {}

    @property
    def timestamp(self):
        return (self.accumulator >> 2) & 0xFFFFFFFF

    def step_timestamp(self):
        self.accumulator = (self.accumulator + self.settings.ts_step) % (1 << 34)

    def frame_complete(self):
        return self.rows_done >= self.settings.frame_lines

    def available_octets(self):
        line = self.settings.line_octets
        partial = min(self.beat_in_line * BEAT_OCTETS, line)
        return self.rows_done * line + partial

    def drop(self, line_error=False):
        self.counters["DROPPED"] += 1
        if line_error:
            self.counters["LINE_ERRORS"] += 1
            self.synced = False

    def clear_frame(self):
        self.frame = bytearray()
        self.rows_done = 0
        self.beat_in_line = 0
        self.line_data = bytearray()
        self.next_packet = 0

    def start_frame(self):
        if self.started and not self.frame_complete():
            self.cut_pending = True
        self.started = True
        self.synced = True
        self.clear_frame()
        self.take_cut()

    def take_cut(self):
        """Count a pending cut once the stream's packets can reach it."""
        if self.cut_pending and self.enabled and not self.output_held:
            self.counters["FRAME_CUTS"] += 1
            self.step_timestamp()
            self.cut_pending = False

    def disable(self):
        """Clear ENABLE. No packet is picked and no cut is taken until the next enable."""
        self.enabled = False

    def enable(self):
        """Set ENABLE again, which empties the ring and drops SYNCED and a pending cut."""
        self.enabled = True
        self.synced = False
        self.started = False
        self.cut_pending = False
        self.clear_frame()

    def hold_output(self, held):
        """Hold or free the packet output.

        Held stands for m_packet_tready low with more than nine beats of the
        old frame's last packet still to send, so the stream's packets cannot
        reach a cut. Packets are still picked in the model while it is held.
        """
        self.output_held = held
        if not held:
            self.take_cut()
            self.gather()

    def beat(self, data, line_start, frame_start, last):
        """Judge one raster beat accepted on the port, as the raster input rules state."""
        settings = self.settings
        if not self.enabled:
            self.drop()
            return
        if frame_start and line_start:
            # The port holds a frame start behind a cut that is not yet taken.
            if self.cut_pending:
                raise ValueError("frame start waits at the port behind a pending cut")
            self.start_frame()
        elif not self.synced:
            self.drop()
            return
        elif self.frame_complete():
            self.drop(line_error=True)
            return
        final = self.beat_in_line == settings.line_beats - 1
        first = self.beat_in_line == 0
        if line_start != first or last != final:
            self.drop(line_error=True)
            return
        self.line_data += bytes(data[:BEAT_OCTETS]).ljust(BEAT_OCTETS, b"\0")
        self.beat_in_line += 1
        if final:
            self.frame += self.line_data[:settings.line_octets]
            self.line_data = bytearray()
            self.rows_done += 1
            self.beat_in_line = 0
        self.gather()

    def line(self, data, frame_start=False):
        """Send one well-formed raster line."""
        settings = self.settings
        if len(data) != settings.line_octets:
            raise ValueError("line data does not match the line length")
        for index in range(settings.line_beats):
            chunk = data[index * BEAT_OCTETS:(index + 1) * BEAT_OCTETS]
            self.beat(chunk, index == 0, frame_start and index == 0,
                      index == settings.line_beats - 1)

    def frame_octet(self, position):
        line = self.settings.line_octets
        row = position // line
        if row < self.rows_done:
            return self.frame[position]
        return self.line_data[position % line]

    def gather(self):
        """Pick every packet whose data is complete."""
        settings = self.settings
        if not self.enabled or self.cut_pending:
            return
        while True:
            start = self.next_packet * settings.payload_octets
            end = min(start + settings.payload_octets, settings.frame_octets)
            if start >= settings.frame_octets or end > self.available_octets():
                return
            marker = end == settings.frame_octets
            rows = packet_rows(settings, start, end)
            payload = bytes(self.frame_octet(position) for position in range(start, end))
            header = build_header(settings, self.seq, self.timestamp, marker, rows)
            self.packets.append(Packet(self.stream, self.seq, self.timestamp, marker,
                                       rows, payload, header))
            self.counters["PACKETS"] += 1
            self.seq = (self.seq + 1) & 0xFFFFFFFF
            self.next_packet += 1
            if marker:
                self.step_timestamp()


def raster_line(row, length, pattern="counting", frame=0):
    """Make line data. Octet i of row r is (i + 37 r + 101 f) mod 256."""
    if pattern != "counting":
        raise ValueError(f"pattern {pattern} is not defined")
    return bytes((index + 37 * row + 101 * frame) & 0xFF for index in range(length))


def packets_of_frames(settings, frames, stream=0):
    model = StreamModel(settings, stream)
    send_frames(model, frames)
    return model


def send_frames(model, frames, first_frame=0):
    settings = model.settings
    for frame in range(first_frame, first_frame + frames):
        for row in range(settings.frame_lines):
            data = raster_line(row, settings.line_octets, frame=frame)
            model.line(data, frame_start=row == 0)


def send_line_event(model, event):
    """Send one line, possibly cut short, with the flags that the event gives."""
    settings = model.settings
    data = raster_line(event["line"], settings.line_octets, frame=event["frame"])
    count = event.get("beats", settings.line_beats)
    early = event.get("early_tlast")
    if early is not None:
        count = early + 1
    for index in range(count):
        chunk = data[index * BEAT_OCTETS:(index + 1) * BEAT_OCTETS]
        line_start = index == 0 and not event.get("no_line_start", False)
        frame_start = index == 0 and event.get("frame_start", False)
        last = index == settings.line_beats - 1 or index == early
        model.beat(chunk, line_start, frame_start, last)


def registers(model):
    """Return the counters, SEQ and TIMESTAMP as the register map names them."""
    values = dict(model.counters)
    values["SEQ"] = model.seq
    values["TIMESTAMP"] = model.timestamp
    return values


def run_case(case):
    """Run the events of a case file and return the stream model."""
    model = StreamModel(StreamSettings.from_dict(case["settings"]))
    for event in case.get("events", [{"frames": case.get("frames", 1)}]):
        if "frames" in event:
            send_frames(model, event["frames"], event.get("first_frame", 0))
        elif "enable" in event:
            if event["enable"]:
                model.enable()
            else:
                model.disable()
        elif "output_held" in event:
            model.hold_output(event["output_held"])
        elif "snapshot" in event:
            model.snapshots[event["snapshot"]] = registers(model)
        else:
            send_line_event(model, event)
    return model


# bank scheduling, cycle by cycle

@dataclass
class BankStream:
    settings: StreamSettings
    ring_base: int
    ring_beats: int
    wpos: int = 0
    cpos: int = 0
    rel_pos: int = 0
    line: int = 0
    beat_in_line: int = 0
    frame_base: int = 0
    gather_frame_base: int = 0
    next_packet: int = 0


@dataclass
class BankReport:
    cycles: int
    window_cycles: int
    beats_out: int
    packets: int
    packet_cycles: int
    raster_octets: int
    payload_octets: int
    worst_queue: list
    queue_full_cycles: int
    group_busy_cycles: int
    tag_full_cycles: int
    ring_full_cycles: int
    notes: list = field(default_factory=list)

    @property
    def beat_rate_pct(self):
        return 100.0 * self.beats_out / max(1, self.window_cycles)


# A group pushed in this cycle takes the next beat when each of its queues has two
# entries free ("room_two"), or never ("wait").
GROUP_RULES = ["room_two", "wait"]


class BankModel:
    """Cycle model of the raster writes and gather reads on the banks."""

    def __init__(self, streams, num_banks=16, ring_rows=32, wq_depth=None, gap=1,
                 tags=32, dma="lines", seed=1, rule="room_two"):
        if rule not in GROUP_RULES:
            raise ValueError(f"group rule {rule} is not defined")
        self.rule = rule
        self.num_banks = num_banks
        self.group = num_banks // 4
        self.wq_depth = wq_depth
        self.gap = gap
        self.tags = tags
        self.dma = dma
        self.random = random.Random(seed)
        self.streams = []
        for index, settings in enumerate(streams):
            settings.check()
            ring_beats = ring_rows * self.group
            minimum = ceil_div(settings.payload_octets + 62, BEAT_OCTETS)
            if ring_beats < minimum:
                raise ValueError(f"ring of stream {index} is below {minimum} beats")
            self.streams.append(BankStream(settings, index * ring_rows, ring_beats))
        self.queues = [deque() for _ in range(num_banks)]
        self.uncommitted = deque()
        self.dma_stream = 0

    def bank_of(self, stream, position, word):
        """Return (bank, row) of word 0..3 of beat position in a stream's ring."""
        phys = position % stream.ring_beats
        bank = (phys % self.group) * 4 + word
        row = stream.ring_base + phys // self.group
        return bank, row

    def packet_windows(self, stream, index):
        """Return the read windows of one packet as lists of (position, word)."""
        settings = stream.settings
        line = settings.line_octets
        start = index * settings.payload_octets
        end = min(start + settings.payload_octets, settings.frame_octets)
        header = HEADER_OCTETS + SRD_OCTETS * (len(packet_rows(settings, start, end)) - 1)
        total = header + end - start
        windows = []
        kept = None
        for beat in range(ceil_div(total, BEAT_OCTETS)):
            low = max(start, start + beat * BEAT_OCTETS - header)
            high = min(end, start + (beat + 1) * BEAT_OCTETS - header)
            words = []
            for row in range(low // line, (high - 1) // line + 1 if high > low else low // line):
                first = max(low, row * line) - row * line
                last = min(high, (row + 1) * line) - row * line - 1
                base = (stream.gather_frame_base + row * settings.line_beats) * 4
                for word in range(first // WORD_OCTETS, last // WORD_OCTETS + 1):
                    words.append(base + word)
            if words and words[0] == kept:
                words = words[1:]
            if len(words) > 5:
                raise AssertionError("read window over five words")
            if words:
                kept = words[-1]
            windows.append([(word // 4, word % 4) for word in words])
        return windows

    def packet_span(self, stream, index):
        """Return the first and last beat positions that a packet reads."""
        settings = stream.settings
        line = settings.line_octets
        start = index * settings.payload_octets
        end = min(start + settings.payload_octets, settings.frame_octets)

        def position(octet):
            row = octet // line
            return stream.gather_frame_base + row * settings.line_beats + (octet % line) // BEAT_OCTETS

        return position(start), position(end - 1)

    def dma_offer(self):
        """Return the stream and flags of the beat that the DMA offers."""
        stream = self.streams[self.dma_stream]
        return self.dma_stream, stream

    def dma_advance(self, stream):
        """Move the DMA on after an accepted beat.

        The DMA sends whole lines stream by stream ("lines"), one beat of each
        stream in turn ("beats"), or each beat of a stream picked at random
        ("random"). Beat interleaving gives the worst queue occupancy.
        """
        settings = stream.settings
        stream.beat_in_line += 1
        line_done = stream.beat_in_line == settings.line_beats
        if line_done:
            stream.beat_in_line = 0
            stream.line += 1
            if stream.line == settings.frame_lines:
                stream.line = 0
        if self.dma == "random":
            self.dma_stream = self.random.randrange(len(self.streams))
        elif self.dma == "beats" or line_done:
            self.dma_stream = (self.dma_stream + 1) % len(self.streams)

    def run(self, cycles=40000, warm_octets=131072, window=None):
        num_banks = self.num_banks
        read_request = [None] * num_banks
        worst = [0] * num_banks
        current = None
        gap_left = 0
        rr = 0
        pending_release = []
        beats_out = 0
        payload_sent = 0
        raster_octets = 0
        window_start = None
        window_payload = 0
        window_raster = 0
        queue_full = group_busy = tag_full = ring_full = 0
        window_packets = 0
        packet_cycles = 0
        push_beat = None
        push_banks = []
        for cycle in range(cycles):
            depth = self.wq_depth
            counts = [len(queue) for queue in self.queues]
            room = [depth is None or count < depth for count in counts]
            room_two = [depth is None or count < depth - 1 for count in counts]
            pushing = [False] * num_banks
            for bank, _ in push_banks:
                pushing[bank] = True
            committed = [stream.cpos for stream in self.streams]
            released = [stream.rel_pos for stream in self.streams]

            # G1 bank access, reads first
            for bank in range(num_banks):
                if read_request[bank] is not None:
                    continue
                if self.queues[bank]:
                    beat, _ = self.queues[bank].popleft()
                    beat[0] -= 1

            # commit in order, one beat a cycle
            if self.uncommitted and self.uncommitted[0][0] == 0:
                _, stream = self.uncommitted.popleft()
                stream.cpos += 1

            # release after the last read
            for stream, position in pending_release:
                stream.rel_pos = position
            pending_release = []

            # push the beat accepted in the cycle before
            for bank, row in push_banks:
                if depth is not None and counts[bank] >= depth:
                    raise AssertionError(f"push into the full queue of bank {bank} in cycle {cycle}")
                self.queues[bank].append((push_beat, row))
            push_beat = None
            push_banks = []

            # accept a raster beat
            # Room and room_two are registered, so neither counts the push above.
            index, stream = self.dma_offer()
            position = stream.wpos
            banks = [self.bank_of(stream, position, word) for word in range(4)]
            room_ring = position - released[index] < stream.ring_beats
            room_queue = all(room[bank] for bank, _ in banks)
            group_pushed = any(pushing[bank] for bank, _ in banks)
            if self.rule == "wait":
                group_free = not group_pushed
            else:
                group_free = not group_pushed or all(room_two[bank] for bank, _ in banks)
            room_tag = len(self.uncommitted) < self.tags
            if room_ring and room_queue and group_free and room_tag:
                push_beat = [4, stream]
                push_banks = banks
                self.uncommitted.append(push_beat)
                stream.wpos += 1
                raster_octets += BEAT_OCTETS
                if window_start is not None:
                    window_raster += BEAT_OCTETS
                self.dma_advance(stream)
            elif not room_ring:
                ring_full += 1
            elif not room_queue:
                queue_full += 1
            elif not group_free:
                group_busy += 1
            else:
                tag_full += 1
            for bank in range(num_banks):
                worst[bank] = max(worst[bank], len(self.queues[bank]))

            # G0 gather request
            read_request = [None] * num_banks
            if current is None and gap_left == 0:
                for offset in range(len(self.streams)):
                    candidate = (rr + offset) % len(self.streams)
                    stream = self.streams[candidate]
                    _, last = self.packet_span(stream, stream.next_packet)
                    if last < committed[candidate]:
                        windows = self.packet_windows(stream, stream.next_packet)
                        current = [candidate, windows, 0, cycle]
                        rr = (candidate + 1) % len(self.streams)
                        break
            elif gap_left:
                gap_left -= 1
            if current is not None:
                candidate, windows, beat, first_cycle = current
                stream = self.streams[candidate]
                for position, word in windows[beat]:
                    bank, row = self.bank_of(stream, position, word)
                    if read_request[bank] is not None:
                        raise AssertionError("two words of one window in one bank")
                    read_request[bank] = row
                beats_out += 1 if window_start is not None else 0
                current[2] += 1
                if current[2] == len(windows):
                    settings = stream.settings
                    start = stream.next_packet * settings.payload_octets
                    end = min(start + settings.payload_octets, settings.frame_octets)
                    payload_sent += end - start
                    if window_start is not None:
                        window_payload += end - start
                        window_packets += 1
                        packet_cycles = max(packet_cycles, cycle - first_cycle + 1)
                    stream.next_packet += 1
                    if end == settings.frame_octets:
                        stream.next_packet = 0
                        stream.gather_frame_base += settings.frame_lines * settings.line_beats
                    next_first, _ = self.packet_span(stream, stream.next_packet)
                    pending_release.append((stream, next_first))
                    current = None
                    gap_left = self.gap

            # measurement window
            if window_start is None and payload_sent >= warm_octets:
                window_start = cycle + 1
            if window is not None and window_start is not None and cycle + 1 - window_start >= window:
                break

        window_cycles = 0 if window_start is None else cycle + 1 - window_start
        report = BankReport(cycle + 1, window_cycles, beats_out, window_packets, packet_cycles,
                            window_raster, window_payload, worst, queue_full, group_busy,
                            tag_full, ring_full)
        if window_start is None:
            report.notes.append("the warm-up never ended")
        return report


def workload_streams(formats, line_pixels=1920, frame_lines=1080):
    streams = []
    for format_number in formats:
        pg_octets, _ = FORMATS[format_number]
        pgroups = 1200 // pg_octets
        streams.append(StreamSettings(format_number, line_pixels, frame_lines, pgroups))
    return streams


DMA_ORDERS = ["lines", "beats", "random"]

SIZING_RUNS = [
    ("4:2:2 10-bit, 1,920 pixels", [0] * 8, 1920),
    ("four formats, 1,920 pixels", [0, 1, 2, 3] * 2, 1920),
    ("4:4:4 10-bit, 720 pixels (2,700 octets)", [2] * 8, 720),
    ("4:2:2 12-bit, 1,280 pixels", [1] * 8, 1280),
]


def size_write_queues(cycles, depths, gap, bank_counts=(16,), rule="room_two", seeds=(1,),
                      out=print):
    """Run each sizing workload and DMA order without a depth limit, then at each depth."""
    rows = []
    for num_banks in bank_counts:
        for name, formats, pixels in SIZING_RUNS:
            for dma in DMA_ORDERS:
                for seed in seeds if dma == "random" else seeds[:1]:
                    for depth in [None] + list(depths):
                        model = BankModel(workload_streams(formats, pixels), num_banks=num_banks,
                                          wq_depth=depth, gap=gap, dma=dma, seed=seed, rule=rule)
                        report = model.run(cycles=cycles)
                        rows.append((num_banks, name, dma, depth, report))
                        label = "none" if depth is None else str(depth)
                        order = f"{dma} {seed}" if dma == "random" else dma
                        out(f"{num_banks:2} banks  {name:42} {order:9} depth {label:4} "
                            f"rate {report.beat_rate_pct:6.2f}%  packet {report.packet_cycles} cycles  "
                            f"worst {max(report.worst_queue)}  "
                            f"stalls: full queue {report.queue_full_cycles:5}  "
                            f"group pushed {report.group_busy_cycles:5}  "
                            f"raster {report.raster_octets} / payload {report.payload_octets} octets")
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="PKTZ reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    banks = commands.add_parser("banks", help="size the write queues on the sustained workload")
    banks.add_argument("--cycles", type=int, default=30000)
    banks.add_argument("--gap", type=int, default=1)
    banks.add_argument("--depths", type=int, nargs="*", default=[3, 4])
    banks.add_argument("--banks", type=int, nargs="*", default=[16, 20])
    banks.add_argument("--rule", choices=GROUP_RULES, default="room_two")
    banks.add_argument("--seeds", type=int, nargs="*", default=[1, 2, 3])
    packets = commands.add_parser("packets", help="print the packets of a case file")
    packets.add_argument("case")
    arguments = parser.parse_args(argv)

    if arguments.command == "banks":
        rows = size_write_queues(arguments.cycles, arguments.depths, arguments.gap,
                                 arguments.banks, arguments.rule, arguments.seeds)
        for num_banks in arguments.banks:
            unlimited = [report for banks_run, _, _, depth, report in rows
                         if banks_run == num_banks and depth is None]
            worst = max(max(report.worst_queue) for report in unlimited)
            print(f"{num_banks} banks: worst occupancy without a limit: {worst} words")
            for depth in arguments.depths:
                reports = [report for banks_run, _, _, limit, report in rows
                           if banks_run == num_banks and limit == depth]
                stalls = sum(report.queue_full_cycles + report.group_busy_cycles
                             for report in reports)
                rate = min(report.beat_rate_pct for report in reports)
                print(f"{num_banks} banks: depth {depth}: {stalls} queue stalls, "
                      f"lowest beat rate {rate:.2f}%")
        return 0

    with open(arguments.case) as handle:
        case = json.load(handle)
    model = run_case(case)
    for number, packet in enumerate(model.packets):
        print(f"packet {number}: seq {packet.seq:#010x} ts {packet.timestamp:#010x} "
              f"marker {int(packet.marker)} octets {len(packet.octets)} "
              f"beats {len(packet.beats())} keep {packet.last_keep:#x} rows {packet.rows}")
    print(" ".join(f"{name} {value}" for name, value in model.counters.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
