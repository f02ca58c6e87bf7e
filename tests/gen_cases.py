#!/usr/bin/env python3
# Serin-PPK testbench cases

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ppk_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"
MAGIC = 0x5050_4B42_454E_4348
IMAGE_WORDS = 1 << 16
BUFFER_BYTES = 8192
NO_BLOB = 0xFFFFFF
FILL_KEY = 0xFFFF
UNCHECKED = (1 << 64) - 1

# Image sections
SEGMENTS = 0
BLOBS = 1
PACK = 2
TX = 6
RX = 10
REQUESTS = 14
RESPONSES = 18
COUNTERS = 22
INFO = 23
SECTION_COUNT = 24
TABLE = 2

# Transfer and codeword flags
STRAY = 0x01
FIRST_AGAIN = 0x02
HOLD = 0x04
PAUSE = 0x08

# Request flag: wait until every earlier request of the lane and port is answered
PACED = 1 << 63

# Sector ends that step through the entry FIFO's hand-over, and cycles that requests are held
HANDOVER_STEPS = 32
HANDOVER_HOLD = 600

# Cycles from the start of the first read to the second read and the first request
CROSS_DELAY = 30

# First index of a read that takes a tag again, above every index of the read before it
REUSE_INDEX = 0x20

# Payload source shared with the testbench


def source_byte(key, index):
    value = (key * 0x9E3779B1 + (index >> 2) * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    value = (value * 0x297A2D39) & 0xFFFFFFFF
    value ^= value >> 15
    return (value >> (8 * (index & 3))) & 0xFF


def source_bytes(key, start, count):
    return bytes(source_byte(key, start + n) for n in range(count))


def fill_bytes(start, count):
    return bytes(source_byte(FILL_KEY, (start + n) & 0xFFFF) for n in range(count))


# Compressed byte strings


class Image:
    """One phase of a run as a $readmemh image of 64-bit words."""

    def __init__(self):
        self.segments = []
        self.blobs = []
        self.blob_index = {}
        self.sections = [[] for _ in range(SECTION_COUNT)]
        self.sources = {}
        self.grams = {}

    def source(self, key, length):
        """Make the payload source ``key`` known up to ``length`` bytes."""
        known = len(self.sources.get(key, b""))
        if length <= known:
            return self.sources[key]
        text = source_bytes(key, 0, length)
        self.sources[key] = text
        for position in range(known - known % 4, length - 7, 4):
            self.grams.setdefault(text[position:position + 8], (key, position))
        return text

    def blob(self, data):
        data = bytes(data)
        if len(data) > BUFFER_BYTES:
            raise ValueError("byte string longer than the bench buffer")
        found = self.blob_index.get(data)
        if found is not None:
            return found
        first = len(self.segments)
        self.segments.extend(self._compress(data))
        number = len(self.blobs)
        self.blobs.append(first << 40 | (len(self.segments) - first) << 20 | len(data))
        self.blob_index[data] = number
        return number

    def _compress(self, data):
        runs = []
        literal = bytearray()
        position = 0
        size = len(data)
        while position < size:
            hit = self.grams.get(data[position:position + 8]) if position + 8 <= size else None
            if hit is None:
                literal.append(data[position])
                position += 1
                continue
            key, start = hit
            text = self.sources[key]
            length = 0
            while position + length < size and start + length < len(text) and \
                    data[position + length] == text[start + length]:
                length += 1
            back = 0
            while back < len(literal) and start - back > 0 and \
                    literal[len(literal) - 1 - back] == text[start - back - 1]:
                back += 1
            if back:
                del literal[len(literal) - back:]
            runs.append(("literal", bytes(literal)))
            literal = bytearray()
            runs.append(("source", key, start - back, length + back))
            position += length
        runs.append(("literal", bytes(literal)))
        segments = []
        for run in runs:
            if run[0] == "source":
                _, key, start, length = run
                while length:
                    part = min(length, 4096)
                    segments.append(0 << 62 | part << 48 | key << 32 | start)
                    start += part
                    length -= part
            else:
                segments.extend(self._literal(run[1]))
        return segments

    def _literal(self, data):
        segments = []
        position = 0
        while position < len(data):
            zeros = 0
            while position + zeros < len(data) and data[position + zeros] == 0:
                zeros += 1
            if zeros >= 8:
                segments.append(2 << 62 | min(zeros, 4096) << 48)
                position += min(zeros, 4096)
                continue
            part = data[position:position + 6]
            segments.append(1 << 62 | len(part) << 48 | int.from_bytes(part, "little"))
            position += len(part)
        return segments

    def expand(self, number):
        """Bytes of a blob, as the bench rebuilds them."""
        entry = self.blobs[number]
        first, count, length = entry >> 40, (entry >> 20) & 0xFFFFF, entry & 0xFFFFF
        out = bytearray()
        for segment in self.segments[first:first + count]:
            kind, size = segment >> 62, (segment >> 48) & 0x1FFF
            if kind == 0:
                out += source_bytes((segment >> 32) & 0xFFFF, segment & 0xFFFF, size)
            elif kind == 1:
                out += (segment & ((1 << 48) - 1)).to_bytes(6, "little")[:size]
            else:
                out += bytes(size)
        assert len(out) == length
        return bytes(out)

    def write(self, path, title):
        words = [0] * TABLE + [0] * SECTION_COUNT
        contents = list(self.sections)
        contents[SEGMENTS] = self.segments
        contents[BLOBS] = self.blobs
        for number, section in enumerate(contents):
            words[TABLE + number] = len(words) << 32 | len(section)
            words.extend(section)
        words[0] = MAGIC
        words[1] = len(words)
        if len(words) > IMAGE_WORDS:
            raise ValueError(f"{path}: {len(words)} words, over the bench's {IMAGE_WORDS}")
        with open(path, "w") as out:
            out.write(f"// Generated by {COMMAND}, do not edit ({title})\n")
            for value in words:
                out.write(f"{value:016x}\n")
        return len(words)


# Phase of a run


class Phase:
    """Inputs and expected outputs between two points of a run."""

    def __init__(self, run, name, top):
        self.run = run
        self.name = name
        self.top = top
        self.image = Image()
        self.reads = [[] for _ in range(4)]
        self.requests = [[] for _ in range(4)]
        self.codeword_marks = [len(lane.pack.codewords) for lane in top.lanes]
        self.response_marks = [len(lane.unpack.responses) for lane in top.lanes]
        self.keys = 0x100 * (1 + len(run.phases))
        self.start_route = top.route
        self.info = {}
        self.request_gates = {}
        self.up_gates = {}
        self.unchecked = set()
        run.phases.append(self)

    # Pack side

    def new_key(self):
        self.keys += 1
        return self.keys

    def transfer(self, lane, lba=0, length=0, raw=False, flush=False, key=None, flags=0,
                 delay=0, desc=None, strays=1):
        """Drive one bf_pk transfer and feed the model the beats the bench will drive."""
        if desc is None:
            desc = model.descriptor(lba, length, raw, flush)
        _, length, raw, flush = model.decode_descriptor(desc)
        packer = self.top.lanes[lane].pack

        # Run of stray beats, whose data the lane discards
        if flags & STRAY:
            assert 1 <= strays <= 0xFFFF
            for _ in range(strays):
                packer.beat(False, desc, b"")
            self.image.sections[PACK + lane].extend([
                desc,
                (delay & 0xFFFF) << 48 | (flags & 0xFF) << 40 | strays << 24 | NO_BLOB])
            return

        beats = model.transfer_beat_count(length, flush)
        payload = b""
        blob = NO_BLOB
        if key is not None:
            size = min(length, beats * 16)
            payload = self.image.source(key, size)[:size]
            blob = self.image.blob(payload)
        body = payload + fill_bytes(len(payload), beats * 16 - len(payload))
        for beat in range(beats):
            first = beat == 0 or beat == 1 and bool(flags & FIRST_AGAIN)
            packer.beat(first, desc if beat == 0 else desc ^ UNCHECKED, body[16 * beat:16 * beat + 16])
        self.image.sections[PACK + lane].extend([
            desc,
            (delay & 0xFFFF) << 48 | (flags & 0xFF) << 40 | beats << 24 | blob])

    def sector(self, lane, lba, length, raw=False, **options):
        key = self.new_key()
        self.transfer(lane, lba, length, raw, key=key, **options)
        return key

    def flush(self, lane, **options):
        self.transfer(lane, flush=True, **options)

    def bytes_left(self, lane):
        return self.top.lanes[lane].pack.bytes_left

    def open_bytes(self, lane):
        return self.top.lanes[lane].pack.open_bytes

    def sectors(self, lane):
        return self.top.lanes[lane].pack.sectors

    def codewords(self, lane):
        return self.top.lanes[lane].pack.codewords

    # Unpack side

    def read(self, port, lane, tag, codewords, requests, first_index=0, indexes=None,
             sor=None, eor=None, delay=0, flags=0):
        """Queue one read on fs<port>_rx and its requests on bf<lane>_ur."""
        count = len(codewords)
        entries = []
        for number, data in enumerate(codewords):
            index = (first_index + number) & 0xFF if indexes is None else indexes[number]
            entries.append(model.ReadCodeword(bytes(data), port, tag, index,
                                              number == 0 if sor is None else sor[number],
                                              number == count - 1 if eor is None else eor[number]))
        for request in requests:
            request.port = port
            request.tag = tag
        self.reads[port].append((lane, entries, delay, flags))
        self.requests[lane].extend(requests)

    def stream_read(self, port, lane, tag, first, count, source=None, **options):
        """A read of lane codewords ``first`` to ``first + count - 1`` with a request for every whole sector."""
        source = source if source is not None else self.run.stored[lane]
        data = [c.data for c in source["codewords"][first:first + count]]
        requests = model.requests_for_read(source["sectors"], first, count, port, tag)
        if not requests:
            requests = [model.Request(self.run.rng.getrandbits(32), port, tag, 0, True)]
        self.read(port, lane, tag, data, requests, **options)
        return requests

    def check_only(self, lane, order_errors=False):
        """Read back only the counters of ``lane``, and RX_ORDER_ERRORS when asked, at the phase end."""
        self.unchecked |= {(node, address) for node in range(1, 5) if node != lane + 1 for address in range(16)}
        if not order_errors:
            self.unchecked.add((0, 0x02))

    # Output

    def finish(self):
        """Run the unpack model over the queued reads and build the image."""
        top = self.top
        image = self.image
        for lane in range(4):
            for request in self.requests[lane]:
                top.request(lane, request)

        # Feed reads of every port in turn, one whole read at a time
        queues = [list(reads) for reads in self.reads]
        while any(queues):
            for port in range(4):
                if queues[port]:
                    lane, entries, _, _ = queues[port].pop(0)
                    for entry in entries:
                        top.receive(port, lane, entry.tag, entry.index, entry.sor, entry.eor, entry.data)
        for lane in range(4):
            left = top.lanes[lane].unpack.events
            if left:
                raise ValueError(f"{self.run.name}/{self.name}: lane {lane} would wait for a request "
                                 f"that never comes ({left[0][0]})")

        # Pack expectations
        for lane in range(4):
            for codeword in top.lanes[lane].pack.codewords[self.codeword_marks[lane]:]:
                blob = image.blob(codeword.data)
                image.sections[TX + lane].append(codeword.port << 26 | codeword.page << 24 | blob)

        # Unpack inputs
        for port in range(4):
            for lane, entries, delay, flags in self.reads[port]:
                for number, entry in enumerate(entries):
                    blob = image.blob(entry.data)
                    image.sections[RX + port].append(
                        (delay if number == 0 else 0) << 48 | (flags if number == 0 else 0) << 40
                        | int(entry.eor) << 39 | int(entry.sor) << 38 | entry.index << 30
                        | entry.tag << 26 | lane << 24 | blob)
        for lane in range(4):
            for request in self.requests[lane]:
                image.sections[REQUESTS + lane].append(
                    (PACED if getattr(request, "paced", False) else 0)
                    | int(request.last) << 62 | request.index << 54 | request.tag << 50
                    | request.port << 48 | request.lba)

        # Unpack expectations
        for lane in range(4):
            for response in top.lanes[lane].unpack.responses[self.response_marks[lane]:]:
                blob = image.blob(response.data) if response.data else NO_BLOB
                image.sections[RESPONSES + lane].extend([
                    response.lba,
                    len(response.data) << 33 | response.status << 31 | int(response.raw) << 30
                    | response.tag << 26 | response.port << 24 | blob])

        # Counters at the end of the phase
        values = [UNCHECKED] * 80
        values[0x02] = top.rx_order_errors & 0xFFFF
        for lane in range(4):
            for address, name in model.LANE_REGISTERS.items():
                if name in model.LANE_COUNTERS:
                    values[(lane + 1) * 16 + address] = top.lanes[lane].counter(name)
        for node, address in self.unchecked:
            values[node * 16 + address] = UNCHECKED
        image.sections[COUNTERS] = values
        image.sections[INFO] = [self.start_route, self.info.get("flags", 0), self.info.get("held", 0),
                                self.info.get("route", top.route)]
        for gates in (self.request_gates, self.up_gates):
            for lane in range(4):
                closed, opened = gates.get(lane, (0, 0))
                image.sections[INFO].append(opened << 16 | closed)

        # Check the compression round trip
        for number in range(len(image.blobs)):
            data = image.expand(number)
            assert image.blob_index[data] == number
        return self

    def summary(self):
        sections = self.image.sections
        pack = sum(len(sections[PACK + lane]) // 2 for lane in range(4))
        tx = sum(len(sections[TX + lane]) for lane in range(4))
        rx = sum(len(sections[RX + port]) for port in range(4))
        requests = sum(len(sections[REQUESTS + lane]) for lane in range(4))
        responses = sum(len(sections[RESPONSES + lane]) // 2 for lane in range(4))
        return (f"{pack} transfers, {tx} codewords out, {rx} codewords in, "
                f"{requests} requests, {responses} responses")


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.top = model.Top()
        self.phases = []
        self.stored = {}

    def phase(self, name):
        return Phase(self, name, self.top)

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.hex"):
            stale.unlink()
        total = 0
        for phase in self.phases:
            path = folder / f"{phase.name}.hex"
            words = phase.image.write(path, f"{self.name}, phase {phase.name}")
            total += path.stat().st_size
            print(f"  {self.name}/{phase.name}: {words} words, {phase.summary()}")
        return total


# Building blocks


def random_lba(rng, high=False):
    value = rng.getrandbits(32)
    if high:
        value |= rng.randrange(1, 1 << 16) << 32
    return value


def mixed_length(rng, raw_share=0.35, aligned=True):
    if rng.random() < raw_share:
        return 4096, True
    length = rng.randrange(512, 4096)
    if aligned:
        length = max(512, length & ~15)
    return length, False


def fill_lane(phase, lane, codewords, rng, raw_share=0.35, aligned=True, flush=True, **options):
    """Pack mixed sectors into a lane until ``codewords`` more codewords are complete."""
    target = len(phase.codewords(lane)) + codewords
    keys = []
    while len(phase.codewords(lane)) < target:
        length, raw = mixed_length(rng, raw_share, aligned)
        keys.append(phase.sector(lane, random_lba(rng, rng.random() < 0.2), length, raw, **options))
    if flush:
        phase.flush(lane)
    return keys


def store(run, lane, phase):
    """Keep a lane's packed codewords and sector places for the reads of the run."""
    packer = phase.top.lanes[lane].pack
    run.stored[lane] = stream_of(packer)
    return run.stored[lane]


def stream_of(packer):
    return {"codewords": packer.codewords, "sectors": packer.sectors}


def ideal_pack_gbps(phase, lanes=range(4)):
    """Pack figure that the bench would see with the input as the only limit."""
    rates = []
    for lane in lanes:
        sectors = phase.sectors(lane)
        stream = sum(s.end - s.start for s in sectors)
        cycles = sum(max(1, -(-s.length // 16)) + 1 for s in sectors)
        rates.append(stream / cycles * model.CODEWORD_BYTES / model.STREAM_BYTES)
    return sum(min(rate, 16.0) for rate in rates) * 1.0667


def leave_bytes(phase, lane, left, rng, packer=None):
    """Add sectors until exactly ``left`` bytes stay open in the lane's codeword."""
    keys = []
    for _ in range(64):
        room = (packer.bytes_left if packer else phase.bytes_left(lane)) or model.STREAM_BYTES
        need = room - left - model.RECORD_OVERHEAD
        if left == 0 and need < 0:
            need += model.STREAM_BYTES
        if 512 <= need <= 4095:
            keys.append(add_sector(phase, lane, need, False, rng, packer))
            return keys
        keys.append(add_sector(phase, lane, rng.randrange(600, 2400), False, rng, packer))
    raise RuntimeError("cannot reach the wanted remainder")


def add_sector(phase, lane, length, raw, rng, packer=None):
    key = phase.new_key()
    lba = random_lba(rng, rng.random() < 0.2)
    if packer is None:
        phase.sector(lane, lba, length, raw)
    else:
        phase.image.source(key, length)
        packer.sector(lba, source_bytes(key, 0, length), raw)
    return key


def three_codeword_raw(phase, lane, rng, packer=None):
    """A raw sector whose record starts in the last bytes of a codeword and so spans three."""
    leave_bytes(phase, lane, rng.randrange(8, 14), rng, packer)
    add_sector(phase, lane, 4096, True, rng, packer)


def close_page(phase, lane, rng):
    """Pack sectors until the lane's page is complete, closing it with a flush."""
    for _ in range(200):
        done = len(phase.codewords(lane))
        left = phase.bytes_left(lane)
        if done % 4 == 3 and left >= 8:
            if left >= 540:
                add_sector(phase, lane, min(4096, left - 12 - rng.randrange(8, 400)), False, rng)
            phase.flush(lane)
            assert len(phase.codewords(lane)) % 4 == 0 and phase.open_bytes(lane) == 0
            return
        length, raw = mixed_length(rng)
        add_sector(phase, lane, length, raw, rng)
    raise RuntimeError("cannot close the page")


def spanning(stream):
    """Sectors whose record spans three codewords."""
    return [s for s in stream["sectors"] if s.last_codeword - s.codeword >= 2]


def damage_header(codewords, sector, how, rng):
    """Damage a sector's header in a list of codewords: crc, zero_length, long, raw_length."""
    number, address = sector.header_location()
    if how == "crc":
        byte = rng.randrange(0, 7)
        number, address = sector.header_location(byte)
        codewords[number] = model.flip_byte(codewords[number], address, 1 << rng.randrange(8))
        return number
    if address + model.HEADER_BYTES > model.CODEWORD_BYTES:
        raise ValueError("header crosses a codeword")
    if how == "zero_length":
        codewords[number] = model.reheader(codewords[number], address, length=0, raw=False)
    elif how == "long":
        codewords[number] = model.reheader(codewords[number], address, length=4097 + rng.randrange(3000))
    elif how == "raw_length":
        codewords[number] = model.reheader(codewords[number], address, length=2048, raw=True)
    return number


# Runs


def build_workload(run):
    rng = run.rng
    phase = run.phase("main")
    for lane in range(4):
        fill_lane(phase, lane, 12, rng, raw_share=0.45)
    for lane in range(4):
        stream = store(run, lane, phase)
        total = len(stream["codewords"])
        split = total // 2
        phase.stream_read(lane, lane, 1 + lane, 0, split)
        phase.stream_read(lane, lane, 5 + lane, split, total - split)
    print(f"  workload: pack figure with the input as the only limit {ideal_pack_gbps(phase):.2f}")
    phase.finish()


def build_core_reset(run):
    rng = run.rng
    top = run.top
    top.access(0, True, 0x01, 0x93)
    before = run.phase("before")
    for lane in range(4):
        fill_lane(before, lane, 4, rng)
    for port in range(4):
        lane = (port + 1) % 4
        stream = store(run, lane, before)
        before.stream_read(port, lane, 2, 0, 2)
        before.stream_read(port, lane, 3, 2, len(stream["codewords"]) - 2)
    before.finish()
    top.reset_core()

    after = run.phase("after")
    for lane in range(4):
        fill_lane(after, lane, 3, rng)
    for port in range(4):
        stream = store(run, port, after)
        after.stream_read(port, port, 7, 0, 2)
        after.stream_read(port, port, 8, 2, len(stream["codewords"]) - 2)
    after.finish()


def build_ring_reset(run):
    rng = run.rng
    run.top.access(0, True, 0x01, 0x4E)
    phase = run.phase("main")
    for lane in range(4):
        fill_lane(phase, lane, 8, rng)
    for port in range(4):
        lane = (port + 2) % 4
        stream = store(run, lane, phase)
        total = len(stream["codewords"])
        phase.stream_read(port, lane, 4, 0, 3)
        phase.stream_read(port, lane, 9, 3, total - 3)
    phase.finish()


def build_header_errors(run):
    rng = run.rng
    phase = run.phase("main")

    # Lane 0: damaged first header of a codeword, and the header of a sector over three codewords
    packer = model.LanePacker(0)
    for _ in range(3):
        add_sector(phase, 0, rng.randrange(700, 2000), False, rng, packer)
    three_codeword_raw(phase, 0, rng, packer)
    for _ in range(8):
        length, raw = mixed_length(rng)
        add_sector(phase, 0, length, raw, rng, packer)
    packer.flush()
    stream = stream_of(packer)
    long_sector = spanning(stream)[0]
    first = long_sector.codeword - 1
    data = [c.data for c in stream["codewords"]]
    damaged = list(data)
    victim = next(s for s in stream["sectors"] if s.codeword == first + 1 and
                  s.start - (first + 1) * model.STREAM_BYTES == model.offset_field(data[first + 1]) - 2)
    damage_header(damaged, victim, "crc", rng)
    read_requests = model.requests_for_read(stream["sectors"], 0, first + 2, 0, 1)
    phase.read(0, 0, 1, damaged[:first + 2], read_requests)
    damaged = list(data)
    damage_header(damaged, long_sector, "crc", rng)
    count = min(len(data) - first, 6)
    read_requests = model.requests_for_read(stream["sectors"], first, count, 0, 2)
    phase.read(0, 0, 2, damaged[first:first + count], read_requests)
    phase.read(0, 0, 3, data[first:first + count],
               model.requests_for_read(stream["sectors"], first, count, 0, 3))

    # Lane 1: headers after a pad with bad lengths, and the last codeword of a read
    packer = model.LanePacker(1)
    for _ in range(2):
        add_sector(phase, 1, rng.randrange(900, 3000), False, rng, packer)
    packer.flush()
    pad_codeword = len(packer.codewords) - 1
    for _ in range(10):
        add_sector(phase, 1, rng.randrange(512, 1500), False, rng, packer)
    packer.flush()
    stream = stream_of(packer)
    data = [c.data for c in stream["codewords"]]
    after_pad = next(s for s in stream["sectors"] if s.codeword == pad_codeword + 1)
    for tag, how in ((1, "zero_length"), (2, "long"), (3, "raw_length")):
        damaged = list(data)
        damage_header(damaged, after_pad, how, rng)
        phase.read(1, 1, tag, damaged, model.requests_for_read(stream["sectors"], 0, len(data), 1, tag))
    last = len(data) - 1
    in_last = [s for s in stream["sectors"] if s.codeword == last and s.last_codeword == last]
    damaged = list(data)
    damage_header(damaged, in_last[0], "crc", rng)
    phase.read(1, 1, 4, damaged, model.requests_for_read(stream["sectors"], 0, len(data), 1, 4))

    # Lane 2: offset fields that disagree with the chain
    packer = model.LanePacker(2)
    for _ in range(3):
        add_sector(phase, 2, rng.randrange(900, 2500), False, rng, packer)
    three_codeword_raw(phase, 2, rng, packer)
    for _ in range(6):
        add_sector(phase, 2, rng.randrange(900, 2500), False, rng, packer)
    packer.flush()
    stream = stream_of(packer)
    data = [c.data for c in stream["codewords"]]
    long_sector = spanning(stream)[0]
    middle = long_sector.codeword + 1
    entered = next(n for n in range(1, len(data)) if model.offset_field(data[n]) != model.NO_HEADER
                   and n != middle + 1)
    damaged = list(data)
    damaged[entered] = model.set_offset(damaged[entered], model.offset_field(data[entered]) + 16)
    phase.read(2, 2, 5, damaged, model.requests_for_read(stream["sectors"], 0, len(data), 2, 5))
    damaged = list(data)
    damaged[middle] = model.set_offset(damaged[middle], 0x0100)
    phase.read(2, 2, 6, damaged, model.requests_for_read(stream["sectors"], 0, len(data), 2, 6))
    damaged = list(data)
    damaged[middle + 1] = model.set_offset(damaged[middle + 1], 0xFFFF)
    phase.read(2, 2, 7, damaged, model.requests_for_read(stream["sectors"], 0, len(data), 2, 7))
    phase.read(2, 2, 8, data, model.requests_for_read(stream["sectors"], 0, len(data), 2, 8))

    # Lane 3: a rewritten LBA after a dropped chain, bad payload CRC and LBA mismatches
    packer = model.LanePacker(3)
    twice = random_lba(rng)
    add_sector(phase, 3, 1500, False, rng, packer)
    key = phase.new_key()
    phase.image.source(key, 700)
    packer.sector(twice, source_bytes(key, 0, 700))
    key = phase.new_key()
    phase.image.source(key, 900)
    packer.sector(twice, source_bytes(key, 0, 900))
    for _ in range(4):
        add_sector(phase, 3, rng.randrange(1500, 3500), False, rng, packer)
    key = phase.new_key()
    phase.image.source(key, 1200)
    packer.sector(twice, source_bytes(key, 0, 1200))
    for _ in range(3):
        add_sector(phase, 3, rng.randrange(600, 2000), False, rng, packer)
    packer.flush()
    stream = stream_of(packer)
    data = [c.data for c in stream["codewords"]]
    sectors = stream["sectors"]
    damaged = list(data)
    damage_header(damaged, sectors[0], "crc", rng)
    phase.read(3, 3, 1, damaged, model.requests_for_read(sectors, 0, len(data), 3, 1))
    damaged = list(data)
    damage_header(damaged, sectors[1], "crc", rng)
    phase.read(3, 3, 2, damaged, model.requests_for_read(sectors, 0, len(data), 3, 2))
    damaged = list(data)
    model.flip_stream_byte(damaged, sectors[4].start + 8 + 100, 0x10)
    read_requests = model.requests_for_read(sectors, 0, len(data), 3, 3)
    read_requests[2].lba ^= 0x0000_0000_0400
    read_requests[5].lba ^= 0x0001_0000_0000
    phase.read(3, 3, 3, damaged, read_requests)

    # Reads that end while requests are open
    read_requests = model.requests_for_read(sectors, 0, len(data), 3, 4)
    phase.read(3, 3, 4, data[:2], read_requests[:3])
    read_requests[2].last = True
    phase.read(3, 3, 5, data, model.requests_for_read(sectors, 0, len(data), 3, 5))

    # Every lane: a later sector with no request passes over the request marked last
    for lane in range(4):
        packer = model.LanePacker(lane)
        for _ in range(8):
            add_sector(phase, lane, rng.randrange(600, 2000), False, rng, packer)
        packer.flush()
        stream = stream_of(packer)
        data = [c.data for c in stream["codewords"]]
        read_requests = model.requests_for_read(stream["sectors"], 0, len(data), lane, 12)
        final = read_requests[-1].index
        kept = [r for r in read_requests if r.index < final]
        for request in kept:
            request.last = False
        kept.append(model.Request(random_lba(rng), lane, 12, final - 1, True))
        phase.read(lane, lane, 12, data, kept)
        phase.read(lane, lane, 13, data, model.requests_for_read(stream["sectors"], 0, len(data), lane, 13))
    phase.finish()

    # Every lane: the next read on the port takes the tag again after its request marked last was passed over
    reuse = run.phase("reuse")
    for lane in range(4):
        reused_tag(reuse, lane, rng)
    reuse.finish()


def reused_tag(phase, lane, rng):
    """Three reads of ``lane`` on its own port, the second and third with one tag."""
    packer = model.LanePacker(lane)
    while len(packer.codewords) < 3:
        add_sector(phase, lane, rng.randrange(500, 900), False, rng, packer)
    stream = stream_of(packer)
    data = [c.data for c in stream["codewords"][:3]]
    sectors = stream["sectors"]
    before = [s for s in sectors if s.codeword == 0 and s.last_codeword < 3]
    lost = [s for s in sectors if s.codeword == 1]
    after = [s for s in sectors if s.codeword == 2 and s.last_codeword < 3]
    assert len(before) >= 2 and len(lost) >= 2 and after
    assert model.offset_field(data[2]) != model.NO_HEADER
    port = lane
    first_tag = 3 + lane
    tag = 9 + lane

    # Clean read with another tag
    phase.read(port, lane, first_tag, data, model.requests_for_read(sectors, 0, 3, port, first_tag))

    # Damaged read whose requests stop at the second sector lost in codeword 1. The first sector
    # of codeword 2 answers both NOT_FOUND, and the sectors behind it have no request.
    damaged = list(data)
    damage_header(damaged, lost[0], "crc", rng)
    read_requests = model.requests_for_read(sectors, 0, 3, port, tag)[:len(before) + 2]
    for request in read_requests:
        request.last = False
    read_requests[-1].last = True
    phase.read(port, lane, tag, damaged, read_requests)

    # Same tag again. The first request waits until every earlier request of the port is
    # answered, and the indexes start above those of the damaged read, so that its trailing
    # sectors stay unrequested.
    read_requests = model.requests_for_read(sectors, 0, 3, port, tag)
    assert len(read_requests) >= 2
    for request in read_requests:
        request.index += REUSE_INDEX
    read_requests[0].paced = True
    phase.read(port, lane, tag, data, read_requests, first_index=REUSE_INDEX)


def build_two_ports(run):
    rng = run.rng
    phase = run.phase("main")
    streams = []
    for lane in range(3):
        packer = model.LanePacker(lane)
        for _ in range(12):
            length, raw = mixed_length(rng)
            add_sector(phase, lane, length, raw, rng, packer)
        packer.flush()
        streams.append(stream_of(packer))

    # Lane 0 from ports 0 and 1, lane 1 from ports 2 and 3, all offered together
    for lane, ports in ((0, (0, 1)), (1, (2, 3))):
        stream = streams[lane]
        total = len(stream["codewords"])
        for turn in range(2):
            for side, port in enumerate(ports):
                tag = 2 * turn + side + 1
                first = rng.randrange(0, total - 3)
                phase.stream_read(port, lane, tag, first, 3, source=stream, delay=300 if turn == 0 else 0)

    # Lane 2 with codewords out of order on port 3, then a clean read
    stream = streams[2]
    data = [c.data for c in stream["codewords"]]
    phase.read(3, 2, 9, data[0:4], model.requests_for_read(stream["sectors"], 0, 4, 3, 9),
               indexes=[0, 1, 3, 4])
    phase.read(3, 2, 10, data[4:7], model.requests_for_read(stream["sectors"], 4, 3, 3, 10),
               indexes=[2, 1, 2], sor=[True, False, False])
    phase.read(0, 2, 11, data[2:6], model.requests_for_read(stream["sectors"], 2, 4, 0, 11),
               first_index=0, sor=[False, False, False, False])
    phase.read(3, 2, 12, data, model.requests_for_read(stream["sectors"], 0, len(data), 3, 12))
    phase.finish()


def build_flush(run):
    rng = run.rng
    phase = run.phase("main")
    for lane in range(4):
        remainders = list(range(16))
        rng.shuffle(remainders)
        for number, left in enumerate(remainders):
            leave_bytes(phase, lane, left, rng)
            assert phase.bytes_left(lane) == left
            phase.flush(lane)
            if number == 1:
                phase.flush(lane)
            if number >= 4:
                continue

            # Bad transfers and stray beats between the flushes
            bad = [(0, False), (4097, False), (8191, False), (2048, True), (0, True), (4095, True)]
            length, raw = bad[(lane + number) % len(bad)]
            phase.transfer(lane, random_lba(rng), length, raw)
            if number % 2 == 0:
                phase.transfer(lane, flags=STRAY)
            add_sector(phase, lane, rng.randrange(512, 3000), False, rng)
            key = phase.new_key()
            phase.transfer(lane, random_lba(rng), rng.randrange(600, 2000), key=key, flags=FIRST_AGAIN)
        phase.flush(lane)
        phase.transfer(lane, flags=STRAY)
        phase.flush(lane, desc=model.descriptor(random_lba(rng), 300, False, True))
        phase.flush(lane)

        # A codeword with no header in it
        three_codeword_raw(phase, lane, rng)
        phase.flush(lane)
    phase.finish()

    # Stray beats up to the last counter value, then past the wrap
    wrap = run.phase("wrap")
    for lane in range(4):
        wrap.transfer(lane, flags=STRAY, strays=0xFFFF - wrap.top.lanes[lane].counter("PACK_DESC_ERRORS"))
    wrap.finish()
    wrapped = run.phase("wrapped")
    for lane in range(4):
        wrapped.transfer(lane, flags=STRAY, strays=lane + 1)
        wrapped.transfer(lane, random_lba(rng), 0)
        add_sector(wrapped, lane, rng.randrange(512, 2000), False, rng)
        wrapped.flush(lane)
    wrapped.finish()

    # A stray on every cycle, so that the bench's clear meets an increment
    collide = run.phase("collide")
    for lane in range(4):
        collide.transfer(lane, flags=STRAY, strays=4000)
        collide.unchecked.add((lane + 1, 0x03))
    collide.finish()


def build_reads(run):
    rng = run.rng
    phase = run.phase("main")
    streams = []
    for lane in range(4):
        packer = model.LanePacker(lane)
        for _ in range(3):
            add_sector(phase, lane, rng.randrange(600, 3000), False, rng, packer)
        three_codeword_raw(phase, lane, rng, packer)
        for _ in range(5):
            length, raw = mixed_length(rng)
            add_sector(phase, lane, length, raw, rng, packer)
        triple = len(packer.sectors)
        for _ in range(3):
            add_sector(phase, lane, 4096, True, rng, packer)
        for _ in range(3):
            add_sector(phase, lane, rng.randrange(512, 1024), False, rng, packer)
        packer.flush()
        streams.append(stream_of(packer))
        streams[-1]["tail"] = packer.sectors[triple + 1]
    tags = [0] * 4

    def next_tag(port):
        tags[port] = (tags[port] + 1) % 16
        return tags[port]

    for lane, stream in enumerate(streams):
        data = [c.data for c in stream["codewords"]]
        sectors = stream["sectors"]
        total = len(data)
        port = (lane + 1) % 4
        long_sector = spanning(stream)[0]
        middle = long_sector.codeword + 1

        # Mid-chain reads and single codewords
        for first, length in ((1, 3), (2, 2), (0, 1), (total - 1, 1), (3, total - 4)):
            tag = next_tag(port)
            read_requests = model.requests_for_read(sectors, first, length, port, tag)
            if not read_requests:
                read_requests = [model.Request(random_lba(rng), port, tag, 0, True)]
            phase.read(port, lane, tag, data[first:first + length], read_requests)

        # A read that starts in a codeword with no header
        tag = next_tag(port)
        phase.stream_read(port, lane, tag, middle, 3, source=stream)

        # Single codewords that hold no whole sector: no header, or only a dropped tail
        tail = stream["tail"]
        assert model.offset_field(data[tail.codeword]) == tail.address
        assert not any(s.codeword == tail.codeword and s is not tail for s in sectors)
        for first in (middle, tail.codeword):
            tag = next_tag(port)
            phase.read(port, lane, tag, data[first:first + 1],
                       [model.Request(random_lba(rng), port, tag, 0, True)])

        # A final clean read on another port
        other = (lane + 2) % 4
        phase.stream_read(other, lane, next_tag(other), 0, total, source=stream)

        # Short reads on the last two ports, so that every port reads every lane
        for other in ((lane + 3) % 4, lane):
            phase.stream_read(other, lane, next_tag(other), 1, 4, source=stream)
    phase.finish()

    # Sectors of any length, tiny ones included, in reads of one to five codewords on any port
    mixed = run.phase("mixed")
    for lane in range(4):
        packer = model.LanePacker(lane)
        for _ in range(60):
            pick = rng.random()
            if pick < 0.3:
                add_sector(mixed, lane, rng.randrange(1, 64), False, rng, packer)
            elif pick < 0.9:
                add_sector(mixed, lane, rng.randrange(1, 4097), False, rng, packer)
            else:
                add_sector(mixed, lane, 4096, True, rng, packer)
            if rng.random() < 0.05:
                packer.flush()
        packer.flush()
        stream = stream_of(packer)
        total = len(stream["codewords"])
        first = 0
        while first < total:
            size = min(total - first, rng.randrange(1, 6))
            port = rng.randrange(4)
            mixed.stream_read(port, lane, next_tag(port), first, size, source=stream)
            first += size
    mixed.finish()

    # Lane 0: each port in turn reads damaged chains with paced requests while its partner queues
    for port in (1, 3, 0, 2):
        paced_read(run, f"paced{port}", port, port ^ 1, next_tag(port), next_tag(port ^ 1))

    # Lane 0: small sectors with requests let through in bursts, then with bf_up_ready in bursts
    queue = run.phase("queue")
    stream = small_sectors(queue, 0, 150, rng)
    queue.stream_read(2, 0, next_tag(2), 0, len(stream["codewords"]), source=stream)
    queue.request_gates[0] = (150, 60)
    queue.finish()
    stall = run.phase("stall")
    stream = small_sectors(stall, 0, 70, rng)
    data = [c.data for c in stream["codewords"]]
    tag = next_tag(3)

    # Start the read at index 0x4D so that the indexes carry high bits, at the cost of one order error
    read_requests = model.requests_for_read(stream["sectors"], 0, len(data), 3, tag)
    for request in read_requests:
        request.index += 0x4D
    stall.read(3, 0, tag, data, read_requests, first_index=0x4D)
    stall.up_gates[0] = (200, 40)
    stall.finish()

    # Lane 0: records that end on a codeword boundary or leave a split header
    edge = run.phase("boundary")
    packer = model.LanePacker(0)
    ends = []
    for left in (0, 3, 0, 8, 0, 1, 7, 0, 12, 0):
        leave_bytes(edge, 0, left, rng, packer)
        ends.append((len(packer.codewords), left))
    add_sector(edge, 0, rng.randrange(512, 1500), False, rng, packer)
    packer.flush()
    stream = stream_of(packer)
    total = len(stream["codewords"])
    edge.stream_read(0, 0, next_tag(0), 0, total, source=stream)
    for number, (closed, left) in enumerate(ends[:6]):
        port = number % 4
        last = closed - 1 if left == 0 else closed
        first = max(0, last - 1)
        edge.stream_read(port, 0, next_tag(port), first, last - first + 1, source=stream)
        if left == 0 and last + 2 < total:
            edge.stream_read(port, 0, next_tag(port), last + 1, 2, source=stream)
    edge.check_only(0, order_errors=True)
    edge.finish()

    # Lane 0: a read of tiny sectors that fills the entry FIFO while requests are held back, then a
    # read of one sector per codeword, ending a word earlier every second codeword so that local and
    # bank slots both step. One of them leaves the entry FIFO in the cycle that the next codeword's
    # sector enters it, with a stale entry of the first read's tag behind the head.
    handover = run.phase("handover")
    packer = model.LanePacker(0)
    for _ in range(24):
        add_sector(handover, 0, rng.randrange(1, 9), False, rng, packer)
    packer.flush()
    for step in range(HANDOVER_STEPS):
        length = model.STREAM_BYTES - model.RECORD_OVERHEAD - 16 * (step // 2) - 12
        add_sector(handover, 0, length, False, rng, packer)
        packer.flush()
    stream = stream_of(packer)
    first_tag = next_tag(1)
    handover.stream_read(1, 0, first_tag, 0, 1, source=stream)
    tag = next_tag(1)
    handover.stream_read(1, 0, tag if tag != first_tag else next_tag(1), 1, HANDOVER_STEPS, source=stream,
                         delay=2 * HANDOVER_HOLD)
    handover.request_gates[0] = (HANDOVER_HOLD, 0xFFFF)
    handover.check_only(0)
    handover.finish()


def small_sectors(phase, lane, count, rng):
    """A stream of ``count`` sectors of 1 to 120 bytes, packed by the model alone."""
    packer = model.LanePacker(lane)
    for _ in range(count):
        add_sector(phase, lane, rng.randrange(1, 121), False, rng, packer)
    packer.flush()
    return stream_of(packer)


def paced_read(run, name, port, partner, tag, partner_tag):
    """A damaged read of lane 0 with one request open at a time, and the partner port's full queue."""
    rng = run.rng
    phase = run.phase(name)
    packer = model.LanePacker(0)
    for _ in range(40):
        add_sector(phase, 0, rng.randrange(150, 600), False, rng, packer)
    packer.flush()
    stream = stream_of(packer)
    data = [c.data for c in stream["codewords"]]
    sectors = stream["sectors"]
    count = len(data) - 1

    # Damage the first header of every other codeword, so that its requests end NOT_FOUND
    damaged = list(data)
    for number in range(0, count, 2):
        first = next((s for s in sectors if s.codeword == number
                      and s.address == model.offset_field(data[number])), None)
        if first is not None and first.address + model.HEADER_BYTES <= model.CODEWORD_BYTES:
            damage_header(damaged, first, "crc", rng)
    read_requests = model.requests_for_read(sectors, 0, count, port, tag)
    for request in read_requests:
        request.paced = True
    phase.read(port, 0, tag, damaged[:count], read_requests)
    phase.stream_read(partner, 0, partner_tag, 1, 2, source=stream, delay=40)
    phase.finish()


def build_raw_stream(run):
    rng = run.rng
    top = run.top

    # Lanes 0 and 1 share port 0, and lane 1 stops inside its first codeword
    top.access(0, True, 0x01, 0xE0)
    shared = run.phase("shared")
    close_page(shared, 0, rng)
    add_sector(shared, 1, 1800, False, rng)
    shared.sector(1, random_lba(rng), 1500, flags=HOLD)
    close_page(shared, 1, rng)
    shared.finish()

    # Raw sectors back to back on every lane
    top.access(0, True, 0x01, 0xE4)
    stream = run.phase("stream")
    for lane in range(4):
        for _ in range(10):
            stream.sector(lane, random_lba(rng), 4096, True)
        stream.flush(lane)
    stream.finish()

    # Lane 2 moves to port 0 while a page is open, and lane 0 keeps port 0 busy
    route = run.phase("route")
    fill_lane(route, 0, 6, rng, flush=False)
    add_sector(route, 2, rng.randrange(1500, 3000), False, rng)
    while len(route.codewords(2)) % 4 != 1 or len(route.codewords(2)) == route.codeword_marks[2]:
        add_sector(route, 2, rng.randrange(1500, 3000), False, rng)
    route.info["held"] = len(route.codewords(2)) - route.codeword_marks[2]
    top.access(0, True, 0x01, 0xC4)
    route.info["route"] = 0xC4
    route.sector(2, random_lba(rng), 2000, flags=HOLD)
    fill_lane(route, 2, 6, rng)
    fill_lane(route, 0, 2, rng)
    ports = [c.port for c in route.codewords(2)[route.codeword_marks[2]:]]
    assert ports[:route.info["held"] + 3] == [2] * (route.info["held"] + 3) and ports[-1] == 0
    print(f"  raw_stream/route: lane 2 codeword ports {ports}, ROUTE written after {route.info['held']}")
    route.finish()


def build_backpressure(run):
    rng = run.rng
    run.top.access(0, True, 0x01, 0xA5)
    phase = run.phase("main")
    for lane in range(4):
        fill_lane(phase, lane, 4, rng, aligned=False)
    for lane in range(4):
        store(run, lane, phase)
    plan = [(0, 1, 0, 3), (0, 3, 3, 2), (1, 0, 0, 2), (1, 2, 2, 3), (2, 2, 0, 4), (3, 3, 0, 3), (3, 1, 1, 3)]
    for number, (port, lane, first, count) in enumerate(plan):
        total = len(run.stored[lane]["codewords"])
        phase.stream_read(port, lane, number + 1, first, min(count, total - first))
    phase.finish()

    # Lane 0: one-beat sectors that bring more stream bytes a cycle than its port carries
    tiny = run.phase("tiny")
    key = tiny.new_key()
    for _ in range(600):
        tiny.transfer(0, random_lba(rng), rng.randrange(9, 17), key=key)
    tiny.flush(0)
    tiny.check_only(0)
    tiny.finish()


def build_registers(run):
    rng = run.rng
    phase = run.phase("main")
    for lane in range(4):
        for _ in range(3):
            length, raw = mixed_length(rng)
            phase.sector(lane, random_lba(rng), length, raw)
        phase.transfer(lane, random_lba(rng), 0)
        phase.transfer(lane, flags=STRAY)
        phase.flush(lane)
        stream = store(run, lane, phase)
        data = [c.data for c in stream["codewords"]]
        sectors = stream["sectors"]

        # One clean read, then every unpack outcome
        port = lane
        phase.stream_read(port, lane, 1, 0, len(data))
        damaged = list(data)
        model.flip_stream_byte(damaged, sectors[0].start + 8 + 5, 0x80)
        damage_header(damaged, sectors[2], "crc", rng)
        read_requests = model.requests_for_read(sectors, 0, len(data), port, 2)
        read_requests[1].lba ^= 0x20
        del read_requests[0]
        phase.read(port, lane, 2, damaged, read_requests)
        damaged = list(data)
        model.flip_stream_byte(damaged, sectors[0].start + 8 + 9, 0x01)
        phase.read(port, lane, 3, damaged, model.requests_for_read(sectors, 0, len(data), port, 3))
    stream = run.stored[0]
    indexes = [n + 1 for n in range(len(stream["codewords"]))]
    read_requests = model.requests_for_read(stream["sectors"], 0, len(indexes), 0, 4)
    for request in read_requests:
        request.index = indexes[request.index]
    phase.read(0, 0, 4, [c.data for c in stream["codewords"]], read_requests, indexes=indexes)
    phase.finish()

    # Clear the counters, as the bench does after this phase
    run.top.access(0, True, 0x02)
    for lane in range(4):
        for address in range(0x02, 0x0A):
            run.top.access(lane + 1, True, address)

    # Lane 0 stops inside a transfer, lane 1 fills its slots while its requests wait
    busy = run.phase("busy")
    busy.sector(0, random_lba(rng), 1000, flags=PAUSE)
    busy.flush(0)
    packer = model.LanePacker(1)
    for _ in range(8):
        add_sector(busy, 1, 4096, True, rng, packer)
    packer.flush()
    stream = stream_of(packer)
    assert len(stream["codewords"]) >= 6
    busy.stream_read(1, 1, 5, 0, len(stream["codewords"]), source=stream)
    busy.finish()

    # Complete codewords on every lane, held back at the ports
    stuck = run.phase("stuck")
    for lane in range(4):
        fill_lane(stuck, lane, 1, rng)
    stuck.finish()

    # Over 512 one-byte sectors, so that UNPACK_SECTORS sets bit 9
    count = run.phase("count")
    packer = model.LanePacker(1)
    key = count.new_key()
    payload = count.image.source(key, 1)
    base_lba = random_lba(rng)
    for number in range(520):
        packer.sector(base_lba + number, payload)
    packer.flush()
    stream = stream_of(packer)
    count.stream_read(1, 1, 6, 0, len(stream["codewords"]), source=stream)

    # Close bf1_up at times, so that the merge finds the next sector staged before it reads a shared word
    count.up_gates[1] = (48, 16)
    count.finish()


def build_cross_ports(run):
    rng = run.rng
    phase = run.phase("main")

    # Read Y: one codeword of ten whole sectors
    packer = model.LanePacker(0)
    for _ in range(10):
        add_sector(phase, 0, rng.randrange(300, 380), False, rng, packer)
    packer.flush()
    early = stream_of(packer)
    assert len(early["codewords"]) == 1

    # Read X: two codewords of seventeen whole sectors, one of them across the boundary
    packer = model.LanePacker(0)
    for _ in range(17):
        add_sector(phase, 0, rng.randrange(240, 330), False, rng, packer)
    packer.flush()
    late = stream_of(packer)
    assert len(late["codewords"]) == 2

    # Y starts on fs0_rx at once and X on fs1_rx 30 cycles later, when the requests open with X's first
    late_requests = phase.stream_read(1, 0, 0, 0, 2, source=late, delay=CROSS_DELAY)
    early_requests = phase.stream_read(0, 0, 0, 0, 1, source=early)
    assert len(late_requests) == 17 and len(early_requests) == 10
    phase.request_gates[0] = (CROSS_DELAY, 0xFFFF)
    phase.finish()
    responses = phase.top.lanes[0].unpack.responses[phase.response_marks[0]:]
    assert [r.port for r in responses] == [0] * 10 + [1] * 17
    assert all(r.status == model.OK for r in responses)


BUILDERS = {
    "workload": build_workload,
    "core_reset": build_core_reset,
    "ring_reset": build_ring_reset,
    "header_errors": build_header_errors,
    "two_ports": build_two_ports,
    "flush": build_flush,
    "reads": build_reads,
    "raw_stream": build_raw_stream,
    "backpressure": build_backpressure,
    "registers": build_registers,
    "cross_ports": build_cross_ports,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases/.")
    parser.add_argument("runs", nargs="*", help="runs to build (default: all)")
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()
    total = 0
    for number, name in enumerate(args.runs or BUILDERS):
        print(f"building {name}")
        run = Run(name, args.seed * 100 + list(BUILDERS).index(name))
        BUILDERS[name](run)
        total += run.write()
    print(f"{total / 1024:.0f} KiB of cases written")


if __name__ == "__main__":
    main()
