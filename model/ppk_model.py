# Serin-PPK reference model

"""Byte-level reference of one ``ppk_lane`` and of ``serin_ppk``.

The model follows ``doc/interface.rst`` and knows nothing of cycles. It gives
the bytes, sidebands, order of responses within a port and counter values that
the ports and registers must show.

Readings of the interface where it leaves a choice:

Pack

* Bit 63 of a descriptor without the flush flag is ignored and does not make
  the descriptor bad.
* A beat with ``first`` high inside an open transfer is a payload beat, and its
  descriptor is ignored. This also holds inside a bad transfer.
* A codeword is open from its first stream byte until it is full. A codeword
  that holds only the tail of a split pad is open, so a flush there writes a
  further pad.
* The port of a page is the lane's ``ROUTE`` field when the first stream byte of
  the page's first codeword is written.

Unpack

* A read starts with a codeword that has ``sor``, or with any codeword that
  arrives while no read is open. It ends after the codeword with ``eor``. A
  ``sor`` codeword inside an open read ends that read at the codeword before
  it, and a record that runs into the ``sor`` codeword is a tail of the old
  read.
* ``RX_ORDER_ERRORS`` counts a codeword inside an open read whose ``index`` is
  not the previous one plus 1 (mod 256) or that has ``sor``, and a codeword
  that opens a read without ``sor`` or with ``index`` other than 0.
* The ``index`` and ``tag`` of a sector are those of the codeword in which its
  header starts, as given on the port.
* A header is held by the codeword in which its first byte lies. This decides
  where the lane resumes after a damaged header or a chain fault.
* A header is only a pad when the raw flag is set and the length is 0.
* A first codeword of a read with offset field 0xFFFF is passed over with no
  error, as after a pad.
* An offset field out of range in a codeword that a record crosses, or in the
  codeword where the next header lands, is a chain fault like any value other
  than 0xFFFF. The resume then reaches that codeword and counts the extra
  header error for its field, so the pair counts two.
* A sector that is not delivered takes no part in matching. Its request is
  answered later by a following sector of the read or by the end of the read.
* The end of a read answers requests of its port and tag in queue order and
  passes over requests of other tags, which stay open. The request marked
  ``last`` counts as already answered when a sector of that read answered it.
* The model waits for requests like the lane, so requests given after the
  codewords still pair. A sector or an end of read that still waits at
  ``finish()`` raises ``InputError``, because the lane would hang on that
  input.
* A read without ``eor`` at ``finish()`` is not walked.

Registers

* ``STATUS`` is modelled only at rest, as 0x0000_0003.
* The response to a write carries all 32 data bits as written, also for
  ``ROUTE`` and for counters.
"""

from dataclasses import dataclass

CODEWORD_BYTES = 4096
WORD_BYTES = 16
CODEWORD_WORDS = CODEWORD_BYTES // WORD_BYTES
STREAM_BYTES = CODEWORD_BYTES - 2
HEADER_BYTES = 8
RECORD_OVERHEAD = 12
MAX_LENGTH = 4096
NO_HEADER = 0xFFFF
PAGE_CODEWORDS = 4
MAX_READ_CODEWORDS = 256

OK = 0
CRC_ERROR = 1
LBA_ERROR = 2
NOT_FOUND = 3
STATUS_NAMES = ("OK", "CRC_ERROR", "LBA_ERROR", "NOT_FOUND")

RING_OK = 0
RING_CORE_RESET = 1
RING_NO_REG = 2

TOP_ID = 0x50504B00
LANE_ID_BASE = 0x50504C00
ROUTE_RESET = 0x000000E4
STATUS_IDLE = 0x00000003

LANE_COUNTERS = (
    "PACK_SECTORS",
    "PACK_DESC_ERRORS",
    "UNPACK_SECTORS",
    "UNPACK_HEADER_ERRORS",
    "UNPACK_CRC_ERRORS",
    "UNPACK_LBA_ERRORS",
    "UNPACK_NOT_FOUND",
    "UNPACK_UNREQUESTED",
)

TOP_REGISTERS = {0x00: "ID", 0x01: "ROUTE", 0x02: "RX_ORDER_ERRORS", 0x03: "SCRATCH"}
LANE_REGISTERS = {
    0x00: "ID",
    0x01: "STATUS",
    0x02: "PACK_SECTORS",
    0x03: "PACK_DESC_ERRORS",
    0x04: "UNPACK_SECTORS",
    0x05: "UNPACK_HEADER_ERRORS",
    0x06: "UNPACK_CRC_ERRORS",
    0x07: "UNPACK_LBA_ERRORS",
    0x08: "UNPACK_NOT_FOUND",
    0x09: "UNPACK_UNREQUESTED",
    0x0A: "SCRATCH",
}


class InputError(ValueError):
    """Input that breaks the host rules, so that the lane would wait for ever."""


# CRCs

def crc8(data, init=0):
    """CRC-8, polynomial 0x07, no reflection, no final inversion."""
    crc = init & 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def _crc32c_table():
    table = []
    for n in range(256):
        crc = n
        for _ in range(8):
            crc = (crc >> 1) ^ 0x82F63B78 if crc & 1 else crc >> 1
        table.append(crc)
    return table


_CRC32C_TABLE = _crc32c_table()


def crc32c(data, init=0xFFFFFFFF):
    """CRC-32C, reflected polynomial 0x82F63B78, final inversion.

    ``init`` is the register value before the first byte. To continue a CRC
    over more bytes, pass the previous result inverted.
    """
    crc = init & 0xFFFFFFFF
    table = _CRC32C_TABLE
    for byte in data:
        crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def record_crc(lba48, payload):
    """Record CRC: CRC-32C of the six LBA bytes, least significant first, then the payload."""
    return crc32c(bytes(payload), crc32c((lba48 & 0xFFFFFFFFFFFF).to_bytes(6, "little")) ^ 0xFFFFFFFF)


# Formats

def descriptor(lba, length, raw=False, flush=False):
    """Pack the 64-bit descriptor. Fields are masked to their widths, not checked."""
    return ((lba & 0xFFFFFFFFFFFF)
            | (length & 0x1FFF) << 48
            | int(bool(raw)) << 61
            | int(bool(flush)) << 62)


def decode_descriptor(value):
    """Return (lba, length, raw, flush) of a descriptor."""
    return (value & 0xFFFFFFFFFFFF,
            (value >> 48) & 0x1FFF,
            bool(value >> 61 & 1),
            bool(value >> 62 & 1))


def descriptor_is_bad(length, raw):
    """True for length 0, length over 4,096, or raw with a length other than 4,096."""
    return length == 0 or length > MAX_LENGTH or (raw and length != MAX_LENGTH)


def transfer_beat_count(length, flush=False):
    """Beats of a transfer: 1 for a flush, max(1, ceil(length/16)) otherwise."""
    if flush:
        return 1
    return max(1, -(-length // WORD_BYTES))


def header_bytes(length, raw, lba):
    """The 8-byte header of a sector (or of a pad for length 0 with raw)."""
    head = bytes([
        length & 0xFF,
        (length >> 8) & 0x1F | int(bool(raw)) << 7,
    ]) + (lba & 0xFFFFFFFF).to_bytes(4, "little") + b"\x00"
    return head + bytes([crc8(head)])


PAD_HEADER = header_bytes(0, True, 0)


def record_bytes(lba, payload, raw=False):
    """Header, payload and record CRC of one good sector."""
    payload = bytes(payload)
    crc = record_crc(lba, payload)
    return header_bytes(len(payload), raw, lba) + payload + crc.to_bytes(4, "little")


def parse_header(head):
    """Return (length, raw, lba32, damaged, pad) of 8 header bytes."""
    length = head[0] | (head[1] & 0x1F) << 8
    raw = bool(head[1] & 0x80)
    lba32 = int.from_bytes(head[2:6], "little")
    damaged = (crc8(head[:7]) != head[7]
               or (length == 0 and not raw)
               or length > MAX_LENGTH
               or (raw and length not in (0, MAX_LENGTH)))
    pad = not damaged and raw and length == 0
    return length, raw, lba32, damaged, pad


def offset_field(codeword):
    """Offset field of a codeword (bytes 0 and 1)."""
    return codeword[0] | codeword[1] << 8


def words(codeword):
    """The 256 words of a codeword as 128-bit integers, byte 0 in bits 7:0."""
    return [int.from_bytes(codeword[i:i + WORD_BYTES], "little")
            for i in range(0, CODEWORD_BYTES, WORD_BYTES)]


def from_words(values):
    """Codeword bytes from 256 words given as 128-bit integers."""
    return b"".join(v.to_bytes(WORD_BYTES, "little") for v in values)


def locate(position):
    """(codeword number, byte address) of a lane stream position."""
    return position // STREAM_BYTES, 2 + position % STREAM_BYTES


# Corruption helpers

def flip_byte(codeword, address, mask=0x01):
    """Copy of a codeword with byte ``address`` XORed with ``mask``."""
    data = bytearray(codeword)
    data[address] ^= mask
    return bytes(data)


def set_byte(codeword, address, value):
    """Copy of a codeword with byte ``address`` set to ``value``."""
    data = bytearray(codeword)
    data[address] = value & 0xFF
    return bytes(data)


def set_offset(codeword, value):
    """Copy of a codeword with its offset field set to ``value``."""
    data = bytearray(codeword)
    data[0] = value & 0xFF
    data[1] = (value >> 8) & 0xFF
    return bytes(data)


def flip_stream_byte(codewords, position, mask=0x01):
    """Flip a byte of a lane stream given as a list of codewords (numbered from 0), in place."""
    number, address = locate(position)
    codewords[number] = flip_byte(codewords[number], address, mask)
    return number, address


def reheader(codeword, address, length=None, raw=None, lba=None):
    """Rewrite a header that lies wholly in one codeword, with a good CRC-8.

    Gives a header that passes the CRC-8 with a length or raw flag that the
    lane must still reject, or an LBA that differs from the record CRC.
    """
    data = bytearray(codeword)
    old_length, old_raw, old_lba, _, _ = parse_header(data[address:address + HEADER_BYTES])
    head = header_bytes(old_length if length is None else length,
                        old_raw if raw is None else raw,
                        old_lba if lba is None else lba)
    data[address:address + HEADER_BYTES] = head
    return bytes(data)


# Records of data

@dataclass
class Transfer:
    """One transfer on ``bf_pk``: descriptor fields and payload bytes."""
    lba: int = 0
    length: int = 0
    raw: bool = False
    flush: bool = False
    payload: bytes = b""

    def desc(self):
        return descriptor(self.lba, self.length, self.raw, self.flush)

    def beats(self):
        """List of (first, desc, data) beats, data as 16 bytes, zero past length."""
        count = transfer_beat_count(self.length, self.flush)
        body = bytes(self.payload).ljust(count * WORD_BYTES, b"\x00")
        return [(index == 0, self.desc(), body[index * WORD_BYTES:(index + 1) * WORD_BYTES])
                for index in range(count)]


@dataclass
class PackedCodeword:
    """A codeword put out by a lane packer."""
    data: bytes
    number: int
    page: int
    port: int
    lane: int = 0

    @property
    def offset(self):
        return offset_field(self.data)


@dataclass
class SectorPlace:
    """Where a good sector lies in its lane's stream.

    ``start`` is the stream position of its header and ``end`` the position
    after its CRC. ``codeword`` and ``address`` locate the header.
    """
    lba: int
    raw: bool
    payload: bytes
    start: int
    end: int

    @property
    def length(self):
        return len(self.payload)

    @property
    def codeword(self):
        return locate(self.start)[0]

    @property
    def address(self):
        return locate(self.start)[1]

    @property
    def last_codeword(self):
        return locate(self.end - 1)[0]

    def header_location(self, byte=0):
        """(codeword number, address) of header byte ``byte``."""
        return locate(self.start + byte)


@dataclass
class Request:
    """One request on ``bf_ur``."""
    lba: int
    port: int
    tag: int
    index: int
    last: bool = False


@dataclass
class Response:
    """One response on ``bf_up``."""
    lba: int
    port: int
    tag: int
    raw: bool
    status: int
    data: bytes = b""

    def beats(self):
        """List of (data, bytes, first, last) beats, data as a 128-bit integer.

        Bytes past ``bytes`` in a beat are given as 0 but are not defined.
        """
        if self.status == NOT_FOUND:
            return [(0, 0, True, True)]
        count = max(1, -(-len(self.data) // WORD_BYTES))
        result = []
        for index in range(count):
            chunk = self.data[index * WORD_BYTES:(index + 1) * WORD_BYTES]
            result.append((int.from_bytes(chunk, "little"), len(chunk), index == 0, index == count - 1))
        return result

    def __str__(self):
        return (f"lba=0x{self.lba:012x} port={self.port} tag={self.tag} raw={int(self.raw)} "
                f"{STATUS_NAMES[self.status]} bytes={len(self.data)}")


@dataclass
class ReadCodeword:
    """A codeword as a lane receives it from ``fs_rx``."""
    data: bytes
    port: int
    tag: int
    index: int
    sor: bool = False
    eor: bool = False

    @property
    def offset(self):
        return offset_field(self.data)


def make_read(codewords, port, tag, first_index=0):
    """Codeword bytes of one read as ReadCodeword entries, sor on the first and eor on the last.

    A read holds at most 256 codewords because ``index`` is 8 bits wide.
    """
    count = len(codewords)
    if count > MAX_READ_CODEWORDS:
        raise ValueError(f"read of {count} codewords is longer than {MAX_READ_CODEWORDS}")
    return [ReadCodeword(bytes(data), port, tag, (first_index + n) & 0xFF, n == 0, n == count - 1)
            for n, data in enumerate(codewords)]


def requests_for_read(sectors, first, count, port, tag):
    """Requests for the sectors that start and end within a read.

    The read holds lane codewords ``first`` to ``first + count - 1``. The last
    request has ``last``. The list is empty when no sector fits.
    """
    if count > MAX_READ_CODEWORDS:
        raise ValueError(f"read of {count} codewords is longer than {MAX_READ_CODEWORDS}")
    inside = [s for s in sectors
              if s.codeword >= first and s.last_codeword < first + count]
    requests = [Request(s.lba, port, tag, s.codeword - first) for s in inside]
    if requests:
        requests[-1].last = True
    return requests


def expected_responses(sectors, first, count, port, tag):
    """Responses for an undamaged read with requests from requests_for_read."""
    return [Response(s.lba, port, tag, s.raw, OK, s.payload)
            for s in sectors
            if s.codeword >= first and s.last_codeword < first + count]


# Lane packer

class LanePacker:
    """Pack side of one lane.

    Feed beats with ``beat()`` or whole transfers with ``transfer()``,
    ``flush()``, ``bad_transfer()`` and ``stray_beat()``. Complete codewords
    collect in ``codewords`` and good sectors in ``sectors``.
    """

    def __init__(self, lane=0, port=None):
        self.lane = lane
        self.port = lane if port is None else port
        self.reset()

    def reset(self):
        self.codewords = []
        self.sectors = []
        self.counters = {"PACK_SECTORS": 0, "PACK_DESC_ERRORS": 0}
        self.position = 0
        self._open = bytearray()
        self._first_header = None
        self._page_port = self.port
        self._transfer = None

    # Stream state

    @property
    def open_bytes(self):
        """Stream bytes in the open codeword (0 when none is open)."""
        return len(self._open)

    @property
    def bytes_left(self):
        """B of the flush rule: bytes left in the open codeword, 0 when none is open."""
        return STREAM_BYTES - len(self._open) if self._open else 0

    @property
    def idle(self):
        """True when no transfer is open."""
        return self._transfer is None

    def _write(self, data, header=False):
        data = bytes(data)
        while data:
            if not self._open and len(self.codewords) % PAGE_CODEWORDS == 0:
                self._page_port = self.port
            if header and self._first_header is None:
                self._first_header = 2 + len(self._open)
            header = False
            room = STREAM_BYTES - len(self._open)
            self._open += data[:room]
            self.position += min(room, len(data))
            data = data[room:]
            if len(self._open) == STREAM_BYTES:
                self._close()

    def _close(self):
        offset = NO_HEADER if self._first_header is None else self._first_header
        number = len(self.codewords)
        data = offset.to_bytes(2, "little") + bytes(self._open)
        self.codewords.append(PackedCodeword(data, number, number % PAGE_CODEWORDS, self._page_port, self.lane))
        self._open = bytearray()
        self._first_header = None

    def _sector(self, lba, raw, payload):
        start = self.position
        self._write(record_bytes(lba, payload, raw), header=True)
        self.sectors.append(SectorPlace(lba, raw, bytes(payload), start, self.position))
        self.counters["PACK_SECTORS"] += 1

    def _flush(self):
        left = self.bytes_left
        if left == 0:
            return
        self._write(PAD_HEADER, header=True)
        if left >= HEADER_BYTES:
            self._write(bytes(left - HEADER_BYTES))

    # Beat level

    def beat(self, first, desc, data=b""):
        """Take one ``bf_pk`` beat (data: up to 16 bytes)."""
        data = bytes(data).ljust(WORD_BYTES, b"\x00")[:WORD_BYTES]

        # Stray beat
        if self._transfer is None and not first:
            self.counters["PACK_DESC_ERRORS"] += 1
            return

        # Payload beat
        if self._transfer is not None:
            self._transfer["beats"] -= 1
            if self._transfer["good"]:
                self._transfer["payload"] += data
            if self._transfer["beats"] == 0:
                self._finish()
            return

        # First beat
        lba, length, raw, flush = decode_descriptor(desc)
        if flush:
            self._flush()
            return
        good = not descriptor_is_bad(length, raw)
        if not good:
            self.counters["PACK_DESC_ERRORS"] += 1
        self._transfer = {"lba": lba, "length": length, "raw": raw, "good": good,
                          "beats": transfer_beat_count(length), "payload": bytearray()}
        self._transfer["beats"] -= 1
        if good:
            self._transfer["payload"] += data
        if self._transfer["beats"] == 0:
            self._finish()

    def _finish(self):
        transfer = self._transfer
        self._transfer = None
        if transfer["good"]:
            self._sector(transfer["lba"], transfer["raw"], transfer["payload"][:transfer["length"]])

    # Transfer level

    def transfer(self, lba, length=None, raw=False, flush=False, payload=b""):
        """Offer one whole transfer. ``length`` defaults to the payload length."""
        if length is None:
            length = len(payload)
        for first, desc, data in Transfer(lba, length, raw, flush, payload).beats():
            self.beat(first, desc, data)

    def sector(self, lba, payload, raw=False):
        """Offer a good sector."""
        self.transfer(lba, len(payload), raw, False, payload)

    def flush(self):
        """Offer a flush transfer."""
        self.transfer(0, 0, False, True)

    def bad_transfer(self, lba, length, raw=False):
        """Offer a transfer with a bad descriptor and zero payload."""
        self.transfer(lba, length, raw, False, bytes(transfer_beat_count(length) * WORD_BYTES))

    def stray_beat(self, data=b""):
        """Offer a beat with ``first`` low while no transfer is open."""
        self.beat(False, 0, data)


# Lane unpacker

class LaneUnpacker:
    """Unpack side of one lane.

    Give requests with ``request()`` and codewords in the order that the lane
    receives them with ``codeword()``. Call ``finish()`` after the last input.
    Responses collect in ``responses`` in the order the lane produces them.
    """

    def __init__(self, lane=0):
        self.lane = lane
        self.reset()

    def reset(self):
        self.responses = []
        self.counters = {name: 0 for name in LANE_COUNTERS if name.startswith("UNPACK")}
        self.order_errors = 0
        self.queues = {port: [] for port in range(4)}
        self.events = []
        self.log = []
        self._read = []
        self._previous_index = None
        self._last_answered = set()

    # Input

    def request(self, request):
        """Queue one request, then answer what it unblocks."""
        self.queues[request.port].append(request)
        self._match(final=False)

    def requests(self, requests):
        for request in requests:
            self.request(request)

    def codeword(self, codeword):
        """Take one codeword. Returns True when it breaks read order."""
        error = False
        if not self._read:
            error = not codeword.sor or codeword.index != 0
        elif codeword.port != self._read[0].port:
            raise ValueError("codeword from another port while a read holds the lane")
        elif codeword.sor:
            error = True
            self._end_read()
        else:
            error = codeword.index != (self._previous_index + 1) & 0xFF
        if error:
            self.order_errors += 1
        self._previous_index = codeword.index
        self._read.append(codeword)
        if codeword.eor:
            self._end_read()
        return error

    def codewords(self, codewords):
        for codeword in codewords:
            self.codeword(codeword)

    def finish(self):
        """Check that nothing waits once no further request will come.

        Raises InputError when a sector or an end of read still waits for a
        request.
        """
        self._match(final=True)

    # Chain walk

    def _end_read(self):
        read = self._read
        self._read = []
        self._previous_index = None
        self._walk(read)
        self._match(final=False)

    def _header_error(self, where, why):
        self.counters["UNPACK_HEADER_ERRORS"] += 1
        self.log.append(f"header error in codeword {where}: {why}")

    def _walk(self, read):
        count = len(read)
        size = count * STREAM_BYTES
        stream = b"".join(c.data[2:] for c in read)
        offsets = [c.offset for c in read]

        # Find the next chain start from codeword ``first`` on
        def resume(first):
            for number in range(first, count):
                offset = offsets[number]
                if offset == NO_HEADER:
                    continue
                if offset < 2 or offset >= CODEWORD_BYTES:
                    self._header_error(number, f"offset field 0x{offset:04x} out of range")
                    continue
                return number * STREAM_BYTES + offset - 2
            return None

        position = resume(0)
        while position is not None and position < size:
            number = position // STREAM_BYTES

            # Drop a header past the read
            if position + HEADER_BYTES > size:
                self.log.append(f"header at codeword {number} runs past the read")
                break

            # Check the header
            length, raw, lba32, damaged, pad = parse_header(stream[position:position + HEADER_BYTES])
            if damaged:
                self._header_error(number, "damaged header")
                position = resume(number + 1)
                continue
            if pad:
                position = resume(number + 1)
                continue

            # Drop a record past the read
            end = position + length + RECORD_OVERHEAD
            if end > size:
                self.log.append(f"record at codeword {number} runs past the read")
                break

            # Compare the offset fields
            next_number = end // STREAM_BYTES
            crossed = [c for c in range(number + 1, next_number) if offsets[c] != NO_HEADER]
            if crossed:
                self._header_error(crossed[0], "record crosses a codeword with a header")
                position = resume(number + 1)
                continue
            entry = 2 + end % STREAM_BYTES
            if number < next_number < count and offsets[next_number] != entry:
                self._header_error(next_number, f"chain enters at {entry}, "
                                                f"offset field 0x{offsets[next_number]:04x}")
                position = resume(number + 1)
                continue

            # Hand the sector to matching
            payload = stream[position + HEADER_BYTES:end - 4]
            stored = int.from_bytes(stream[end - 4:end], "little")
            self.events.append(("sector", read[number].port, read[number].tag, read[number].index,
                                lba32, raw, payload, stored))
            position = end

        self.events.append(("end", read[0].port, read[0].tag))

    # Matching

    def _answer(self, request, status, raw=False, data=b""):
        response = Response(request.lba, request.port, request.tag, raw, status, bytes(data))
        self.responses.append(response)
        if status == NOT_FOUND:
            self.counters["UNPACK_NOT_FOUND"] += 1
        else:
            self.counters["UNPACK_SECTORS"] += 1
            if status == CRC_ERROR:
                self.counters["UNPACK_CRC_ERRORS"] += 1
            elif status == LBA_ERROR:
                self.counters["UNPACK_LBA_ERRORS"] += 1

    def _match(self, final):
        while self.events:
            event = self.events[0]
            if event[0] == "sector":
                done = self._match_sector(event, final)
            else:
                done = self._match_end(event, final)
            if not done:
                return
            self.events.pop(0)

    def _match_sector(self, event, final):
        _, port, tag, index, lba32, raw, payload, stored = event
        queue = self.queues[port]
        while True:
            if not queue:
                if final:
                    raise InputError(f"sector with LBA bits 31:0 0x{lba32:08x} (port {port}, tag {tag}, "
                                     f"index {index}) waits for a request")
                return False
            request = queue[0]
            if request.tag == tag and request.index < index:
                queue.pop(0)
                self._answer(request, NOT_FOUND)
                if request.last:
                    self._last_answered.add((port, tag))
                continue
            if request.tag == tag and request.index == index:
                queue.pop(0)
                if request.lba & 0xFFFFFFFF != lba32:
                    status = LBA_ERROR
                elif record_crc(request.lba, payload) != stored:
                    status = CRC_ERROR
                else:
                    status = OK
                self._answer(request, status, raw, payload)
                if request.last:
                    self._last_answered.add((port, tag))
                return True
            self.counters["UNPACK_UNREQUESTED"] += 1
            return True

    def _match_end(self, event, final):
        _, port, tag = event
        if (port, tag) in self._last_answered:
            self._last_answered.discard((port, tag))
            return True
        queue = self.queues[port]
        while True:
            place = next((n for n, request in enumerate(queue) if request.tag == tag), None)
            if place is None:
                if final:
                    raise InputError(f"end of a read on port {port} with tag {tag} waits for "
                                     f"the request marked last")
                return False
            request = queue.pop(place)
            self._answer(request, NOT_FOUND)
            if request.last:
                return True


def unpack(codewords, requests):
    """Run one lane's unpacker over all its codewords and requests.

    Returns (responses, counters, order_errors).
    """
    unpacker = LaneUnpacker()
    unpacker.requests(requests)
    unpacker.codewords(codewords)
    unpacker.finish()
    return unpacker.responses, dict(unpacker.counters), unpacker.order_errors


# Lane and top

class Lane:
    """One ``ppk_lane``: its packer, unpacker and ring node registers."""

    def __init__(self, lane=0, port=None):
        self.lane = lane
        self.pack = LanePacker(lane, port)
        self.unpack = LaneUnpacker(lane)
        self.scratch = 0
        self.cleared = {name: 0 for name in LANE_COUNTERS}

    def reset(self):
        self.pack.reset()
        self.unpack.reset()
        self.scratch = 0
        self.cleared = {name: 0 for name in LANE_COUNTERS}

    def counter(self, name):
        """Counter value as read over the ring, 16 bits, wrapping."""
        source = self.pack.counters if name.startswith("PACK") else self.unpack.counters
        return (source[name] - self.cleared[name]) & 0xFFFF

    def clear(self, name):
        source = self.pack.counters if name.startswith("PACK") else self.unpack.counters
        self.cleared[name] = source[name]

    def access(self, write, address, data=0):
        """Register access at this lane's node. Returns (status, data)."""
        name = LANE_REGISTERS.get(address)
        if name is None:
            return RING_NO_REG, 0
        if name == "ID":
            return (RING_NO_REG, 0) if write else (RING_OK, LANE_ID_BASE | self.lane)
        if name == "STATUS":
            return (RING_NO_REG, 0) if write else (RING_OK, STATUS_IDLE)
        if name == "SCRATCH":
            if write:
                self.scratch = data & 0xFFFFFFFF
                return RING_OK, data & 0xFFFFFFFF
            return RING_OK, self.scratch
        if write:
            self.clear(name)
            return RING_OK, data & 0xFFFFFFFF
        return RING_OK, self.counter(name)


class Top:
    """``serin_ppk``: four lanes, the route register and the register ring.

    Pack through ``lanes[i].pack``. Unpack through ``receive()``, which checks
    read order and passes the codeword on to the lane. Codewords of one lane
    must be given in the order that the lane is granted them.
    """

    def __init__(self):
        self.lanes = [Lane(lane) for lane in range(4)]
        self.core_in_reset = False
        self._reset_registers()

    def _reset_registers(self):
        self.route = ROUTE_RESET
        self.scratch = 0
        self.rx_order_errors = 0
        self._apply_route()

    def _apply_route(self):
        for lane in self.lanes:
            lane.pack.port = self.route_port(lane.lane)

    def route_port(self, lane):
        """Port that ROUTE names for a lane."""
        return (self.route >> (2 * lane)) & 3

    def reset_core(self):
        """Return every clk_core register and path to its reset value."""
        for lane in self.lanes:
            lane.reset()
        self._reset_registers()

    def receive(self, port, lane, tag, index, sor, eor, data):
        """Take one codeword from ``fs<port>_rx`` for ``lane``."""
        if self.lanes[lane].unpack.codeword(ReadCodeword(bytes(data), port, tag, index, sor, eor)):
            self.rx_order_errors += 1

    def request(self, lane, request):
        self.lanes[lane].unpack.request(request)

    def finish(self):
        for lane in self.lanes:
            lane.unpack.finish()

    def access(self, node, write, address, data=0):
        """Register access at a node. Returns (status, data)."""
        if self.core_in_reset:
            return RING_CORE_RESET, 0
        if 1 <= node <= 4:
            return self.lanes[node - 1].access(write, address, data)
        name = TOP_REGISTERS.get(address)
        if name is None:
            return RING_NO_REG, 0
        if name == "ID":
            return (RING_NO_REG, 0) if write else (RING_OK, TOP_ID)
        if name == "ROUTE":
            if write:
                self.route = data & 0xFF
                self._apply_route()
                return RING_OK, data & 0xFFFFFFFF
            return RING_OK, self.route
        if name == "SCRATCH":
            if write:
                self.scratch = data & 0xFFFFFFFF
                return RING_OK, data & 0xFFFFFFFF
            return RING_OK, self.scratch
        if write:
            self.rx_order_errors = 0
            return RING_OK, data & 0xFFFFFFFF
        return RING_OK, self.rx_order_errors & 0xFFFF

    def ring(self, frame):
        """The frame that leaves ``ring_out`` for a frame sent into ``ring_in``."""
        fields = parse_frame(frame)
        if fields["response"] or fields["node"] > 4 or fields["status"] != RING_OK:
            return bytes(frame)
        status, data = self.access(fields["node"], fields["write"], fields["address"], fields["data"])
        return ring_frame(fields["node"], fields["write"], fields["address"], data,
                          response=True, status=status)


# Register ring frames

def ring_frame(node, write, address, data=0, response=False, status=0):
    """The six bytes of a ring frame."""
    head = int(bool(response)) << 7 | (node & 7) << 4 | int(bool(write)) << 3 | (status & 7)
    return bytes([head, address & 0xFF]) + (data & 0xFFFFFFFF).to_bytes(4, "little")


def parse_frame(frame):
    """Fields of a six-byte ring frame."""
    return {
        "response": bool(frame[0] & 0x80),
        "node": (frame[0] >> 4) & 7,
        "write": bool(frame[0] & 0x08),
        "status": frame[0] & 7,
        "address": frame[1],
        "data": int.from_bytes(bytes(frame[2:6]), "little"),
    }
