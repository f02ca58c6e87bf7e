# Serin-PPK reference model tests

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import ppk_model as m  # noqa: E402


def say(text):
    print(f"  {text}", flush=True)


def random_payload(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


def pack_sectors(lengths, seed=1, lba_base=0x1000):
    rng = random.Random(seed)
    packer = m.LanePacker()
    for number, length in enumerate(lengths):
        raw = length == m.MAX_LENGTH and number % 2 == 0
        packer.sector(lba_base + number, random_payload(rng, length), raw)
    packer.flush()
    return packer


def read_of(packer, first, count, port=0, tag=0):
    data = [c.data for c in packer.codewords[first:first + count]]
    return m.make_read(data, port, tag)


def run_read(codewords, requests):
    unpacker = m.LaneUnpacker()
    unpacker.requests(requests)
    unpacker.codewords(codewords)
    unpacker.finish()
    return unpacker


def summary(responses):
    return [(r.lba, r.port, r.tag, r.status) for r in responses]


# CRCs

def test_crc8_check_value():
    say("CRC-8 of '123456789' is 0xF4")
    assert m.crc8(b"123456789") == 0xF4


def test_crc32c_check_value():
    say("CRC-32C of '123456789' is 0xE3069283")
    assert m.crc32c(b"123456789") == 0xE3069283
    say("CRC-32C continues over split data")
    first = m.crc32c(b"12345")
    assert m.crc32c(b"6789", first ^ 0xFFFFFFFF) == 0xE3069283


def test_record_crc_covers_full_lba():
    say("record CRC is CRC-32C of six LBA bytes then payload")
    lba = 0x123456789ABC
    payload = b"\x11" * 40
    assert m.record_crc(lba, payload) == m.crc32c(lba.to_bytes(6, "little") + payload)
    say("record CRC changes with LBA bits 47:32")
    assert m.record_crc(lba, payload) != m.record_crc(lba ^ (1 << 40), payload)


# Formats

def test_header_layout():
    say("header of a 4,096-byte raw sector")
    head = m.header_bytes(4096, True, 0xAABBCCDD)
    assert head[:7] == bytes([0x00, 0x90, 0xDD, 0xCC, 0xBB, 0xAA, 0x00])
    assert head[7] == m.crc8(head[:7])
    say("pad header is raw, length 0, zero LBA")
    assert m.PAD_HEADER[:7] == bytes([0x00, 0x80, 0, 0, 0, 0, 0])
    say("descriptor fields round trip")
    desc = m.descriptor(0xFEDCBA987654, 4096, True, False)
    assert m.decode_descriptor(desc) == (0xFEDCBA987654, 4096, True, False)
    assert desc >> 63 == 0


def test_codeword_words_round_trip():
    say("codeword to 256 words and back")
    data = bytes(range(256)) * 16
    values = m.words(data)
    assert len(values) == 256
    assert values[0] & 0xFF == 0
    assert m.from_words(values) == data


# Pack

def test_pack_offsets_and_pages():
    say("pack 40 sectors of 700 bytes")
    packer = pack_sectors([700] * 40)
    stream = b"".join(c.data[2:] for c in packer.codewords)
    for codeword in packer.codewords:
        assert len(codeword.data) == m.CODEWORD_BYTES
        assert codeword.page == codeword.number % 4
    say("every offset field names the first header in its codeword")
    starts = {}
    for position in [s.start for s in packer.sectors] + [packer.sectors[-1].end]:
        number, address = m.locate(position)
        starts.setdefault(number, address)
    for codeword in packer.codewords:
        assert codeword.offset == starts.get(codeword.number, m.NO_HEADER)
    say("records lie back to back in the stream")
    position = 0
    for sector in packer.sectors:
        assert sector.start == position
        assert stream[sector.start:sector.end] == m.record_bytes(sector.lba, sector.payload, sector.raw)
        position = sector.end
    assert packer.counters == {"PACK_SECTORS": 40, "PACK_DESC_ERRORS": 0}


def test_raw_sector_leaves_codeword_without_header():
    say("raw record that covers a whole codeword gives offset 0xFFFF")
    packer = m.LanePacker()
    packer.sector(1, bytes(4085 - 12))
    packer.sector(2, bytes(4096), raw=True)
    packer.flush()
    offsets = [c.offset for c in packer.codewords]
    say(f"offsets {[hex(o) for o in offsets]}")
    assert offsets[0] == 2
    assert offsets[1] == m.NO_HEADER
    assert packer.sectors[1].codeword == 0
    assert packer.sectors[1].last_codeword == 2


@pytest.mark.parametrize("left", range(16))
def test_flush_at_remainder(left):
    say(f"flush with {left} bytes left in the open codeword")
    packer = m.LanePacker()
    packer.sector(0x10, bytes([0x5A]) * (m.STREAM_BYTES - m.RECORD_OVERHEAD - left))
    assert packer.bytes_left == left
    packer.flush()
    packer.sector(0x11, bytes([0xA5]) * 100)
    packer.flush()
    first, second = packer.codewords[0].data, packer.codewords[1].data

    if left == 0:
        say("nothing open, so the flush writes nothing")
        assert m.offset_field(second) == 2
        assert second[2:10] == m.header_bytes(100, False, 0x11)
    elif left >= 8:
        say("pad header then zero bytes close the codeword")
        assert first[m.CODEWORD_BYTES - left:m.CODEWORD_BYTES - left + 8] == m.PAD_HEADER
        assert first[m.CODEWORD_BYTES - left + 8:] == bytes(left - 8)
        assert m.offset_field(second) == 2
    else:
        say("pad header split over two codewords, next offset points past it")
        assert first[m.CODEWORD_BYTES - left:] == m.PAD_HEADER[:left]
        assert second[2:2 + 8 - left] == m.PAD_HEADER[left:]
        assert m.offset_field(second) == 2 + 8 - left
    assert m.offset_field(first) == 2

    say("flush right after a flush does nothing")
    count = len(packer.codewords)
    packer.flush()
    assert len(packer.codewords) == count

    say("both sectors come back OK")
    read = read_of(packer, 0, len(packer.codewords), port=2, tag=5)
    requests = m.requests_for_read(packer.sectors, 0, len(packer.codewords), 2, 5)
    unpacker = run_read(read, requests)
    assert [r.status for r in unpacker.responses] == [m.OK, m.OK]
    assert [r.data for r in unpacker.responses] == [s.payload for s in packer.sectors]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 0


def test_flush_at_reset_does_nothing():
    say("flush with no byte open after reset")
    packer = m.LanePacker()
    packer.flush()
    assert packer.codewords == [] and packer.position == 0


def test_second_flush_after_split_pad():
    say("flush in a codeword that holds only a pad tail writes another pad")
    packer = m.LanePacker()
    packer.sector(1, bytes(m.STREAM_BYTES - m.RECORD_OVERHEAD - 3))
    packer.flush()
    packer.flush()
    assert len(packer.codewords) == 2
    second = packer.codewords[1].data
    assert m.offset_field(second) == 2 + 5
    assert second[7:15] == m.PAD_HEADER


def test_bad_descriptors_and_stray_beats():
    packer = m.LanePacker()
    say("length 0, length 4,097 and raw with length 100 are bad")
    packer.bad_transfer(1, 0)
    packer.bad_transfer(2, 4097)
    packer.bad_transfer(3, 100, raw=True)
    say("two stray beats")
    packer.stray_beat(b"\xff" * 16)
    packer.stray_beat()
    assert packer.counters["PACK_DESC_ERRORS"] == 5
    assert packer.position == 0 and packer.idle
    say("bad transfer of 4,097 bytes takes 257 beats")
    assert m.transfer_beat_count(4097) == 257

    say("beat with first high inside a transfer is payload")
    payload = bytes(range(40))
    beats = m.Transfer(7, 40, payload=payload).beats()
    packer.beat(*beats[0])
    packer.beat(True, m.descriptor(99, 16), beats[1][2])
    packer.beat(*beats[2])
    assert packer.sectors[-1].lba == 7 and packer.sectors[-1].payload == payload
    assert packer.counters == {"PACK_SECTORS": 1, "PACK_DESC_ERRORS": 5}

    say("bytes past length in the last beat are ignored")
    packer.beat(True, m.descriptor(8, 3), b"abcXYZ")
    assert packer.sectors[-1].payload == b"abc"


def test_flush_is_never_bad():
    packer = m.LanePacker()
    packer.sector(1, bytes(500))
    say("flush with length 0, 5,000, raw with length 100, and bit 63 set")
    for desc in (m.descriptor(0, 0, flush=True), m.descriptor(7, 5000, flush=True),
                 m.descriptor(7, 100, raw=True, flush=True), m.descriptor(0, 0, flush=True) | 1 << 63):
        packer.beat(True, desc)
        assert packer.idle
    say("no descriptor error, and the first flush alone writes a pad")
    assert packer.counters == {"PACK_SECTORS": 1, "PACK_DESC_ERRORS": 0}
    assert len(packer.codewords) == 1
    assert packer.codewords[0].data[2 + 512:2 + 520] == m.PAD_HEADER
    assert m.transfer_beat_count(5000, flush=True) == 1


def test_page_port_follows_route_at_page_start():
    say("ROUTE change takes effect at the next page")
    top = m.Top()
    pack = top.lanes[1].pack
    for number in range(6):
        pack.sector(number, bytes(3000))
    assert all(c.port == 1 for c in pack.codewords)
    top.access(0, True, 0x01, 0xEC)
    for number in range(10):
        pack.sector(100 + number, bytes(3000))
    ports = [(c.page, c.port) for c in pack.codewords]
    say(f"page, port: {ports}")
    for codeword in pack.codewords:
        if codeword.number < 8:
            assert codeword.port == 1
        elif codeword.number >= 8:
            assert codeword.port == 3


# Unpack

def test_round_trip_random_sectors():
    rng = random.Random(7)
    lengths = [rng.choice([512, 1000, 2048, 3333, 4000, 4096]) for _ in range(120)]
    say(f"pack {len(lengths)} sectors from 512 bytes to raw")
    packer = pack_sectors(lengths, seed=8)
    total = len(packer.codewords)
    say(f"{total} codewords")

    say("unpack as reads of 1 to 9 codewords on four ports")
    unpacker = m.LaneUnpacker()
    expected = []
    first = 0
    tag = 0
    while first < total:
        count = min(rng.randint(1, 9), total - first)
        port = rng.randrange(4)
        requests = m.requests_for_read(packer.sectors, first, count, port, tag)
        if requests:
            unpacker.requests(requests)
            unpacker.codewords(read_of(packer, first, count, port, tag))
            expected += m.expected_responses(packer.sectors, first, count, port, tag)
        first += count
        tag = (tag + 1) % 16
    unpacker.finish()

    say(f"{len(expected)} responses, all OK with the packed data")
    assert len(unpacker.responses) == len(expected)
    for got, want in zip(unpacker.responses, expected):
        assert (got.lba, got.port, got.tag, got.raw, got.status) == (want.lba, want.port, want.tag, want.raw, m.OK)
        assert got.data == want.data
    assert unpacker.counters["UNPACK_SECTORS"] == len(expected)
    for name in ("UNPACK_HEADER_ERRORS", "UNPACK_CRC_ERRORS", "UNPACK_LBA_ERRORS",
                 "UNPACK_NOT_FOUND", "UNPACK_UNREQUESTED"):
        assert unpacker.counters[name] == 0
    assert unpacker.order_errors == 0

    say("response beats carry 16 bytes except the last")
    beats = unpacker.responses[0].beats()
    assert all(b[1] == 16 for b in beats[:-1]) and beats[0][2] and beats[-1][3]


def test_crc_and_lba_errors():
    packer = pack_sectors([600] * 6)
    requests = m.requests_for_read(packer.sectors, 0, 1, 0, 0)
    say("payload byte flipped gives CRC_ERROR")
    data = [packer.codewords[0].data]
    m.flip_stream_byte(data, packer.sectors[1].start + 20, 0x40)
    say("request LBA bits 31:0 differ gives LBA_ERROR")
    requests[2].lba ^= 0x1
    say("request LBA bits 47:32 differ gives CRC_ERROR")
    requests[3].lba ^= 1 << 33
    say("payload flipped and LBA bits 31:0 differ gives LBA_ERROR")
    m.flip_stream_byte(data, packer.sectors[4].start + 30, 0x02)
    requests[4].lba ^= 0x100
    unpacker = run_read(m.make_read(data, 0, 0), requests)
    assert [r.status for r in unpacker.responses] == [m.OK, m.CRC_ERROR, m.LBA_ERROR, m.CRC_ERROR,
                                                      m.LBA_ERROR, m.OK]
    assert unpacker.counters["UNPACK_SECTORS"] == 6
    assert unpacker.counters["UNPACK_CRC_ERRORS"] == 2
    assert unpacker.counters["UNPACK_LBA_ERRORS"] == 2
    assert unpacker.responses[2].lba == requests[2].lba


def test_damaged_header():
    packer = pack_sectors([1000] * 24)
    data = [c.data for c in packer.codewords[:5]]
    requests = m.requests_for_read(packer.sectors, 0, 5, 1, 9)
    in_two = [s for s in packer.sectors if s.codeword == 2]
    victim = in_two[1]
    say(f"flip CRC-8 byte of the second header in codeword 2 (sector 0x{victim.lba:x})")
    number, address = victim.header_location(7)
    data[number] = m.flip_byte(data[number], address, 0x80)
    unpacker = run_read(m.make_read(data, 1, 9), requests)

    say("sectors of codeword 2 from the damaged one on are NOT_FOUND, the rest OK")
    lost = {s.lba for s in in_two[1:]}
    for response in unpacker.responses:
        assert response.status == (m.NOT_FOUND if response.lba in lost else m.OK), str(response)
    assert len(unpacker.responses) == len(requests)
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1
    assert unpacker.counters["UNPACK_NOT_FOUND"] == len(lost)
    say("NOT_FOUND response is one beat with no data")
    missing = [r for r in unpacker.responses if r.status == m.NOT_FOUND][0]
    assert missing.beats() == [(0, 0, True, True)] and not missing.raw


@pytest.mark.parametrize("length,raw", [(0, False), (4097, False), (100, True), (4095, True)])
def test_bad_length_with_good_crc8(length, raw):
    say(f"header with length {length}, raw {int(raw)} and a good CRC-8 is damaged")
    packer = pack_sectors([800] * 12)
    data = [c.data for c in packer.codewords[:3]]
    requests = m.requests_for_read(packer.sectors, 0, 3, 0, 1)
    victim = [s for s in packer.sectors if s.codeword == 1][0]
    data[1] = m.reheader(data[1], victim.address, length=length, raw=raw)
    unpacker = run_read(m.make_read(data, 0, 1), requests)
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1
    lost = {s.lba for s in packer.sectors if s.codeword == 1}
    assert {r.lba for r in unpacker.responses if r.status == m.NOT_FOUND} == lost


def test_damaged_header_in_sector_over_three_codewords():
    say("damage the header of a raw record that spans three codewords")
    packer = m.LanePacker()
    packer.sector(1, bytes(4085 - 12))
    packer.sector(2, bytes(range(256)) * 16, raw=True)
    packer.sector(3, bytes(700))
    packer.sector(4, bytes(700))
    packer.flush()
    data = [c.data for c in packer.codewords]
    requests = m.requests_for_read(packer.sectors, 0, len(data), 3, 2)
    data[0] = m.flip_byte(data[0], packer.sectors[1].address + 1, 0x01)
    unpacker = run_read(m.make_read(data, 3, 2), requests)
    say("codeword 1 has no header, so the lane resumes in codeword 2")
    assert [r.status for r in unpacker.responses] == [m.OK, m.NOT_FOUND, m.OK, m.OK]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1


def test_wrong_offset_field_on_entry():
    packer = pack_sectors([1000] * 24)
    data = [c.data for c in packer.codewords[:5]]
    requests = m.requests_for_read(packer.sectors, 0, 5, 0, 3)
    in_three = [s for s in packer.sectors if s.codeword == 3]
    entering = [s for s in packer.sectors if s.codeword < 3 and m.locate(s.end)[0] == 3][0]
    say(f"point the offset field of codeword 3 at its second header (sector 0x{in_three[1].lba:x})")
    data[3] = m.set_offset(data[3], in_three[1].address)
    unpacker = run_read(m.make_read(data, 0, 3), requests)

    say(f"sector 0x{entering.lba:x}, whose next header lands elsewhere, is not delivered")
    say("the chain restarts at the second header of codeword 3")
    say("requests of codeword 3 pair by index, so each takes the next sector and gets LBA_ERROR")
    shifted = {q.lba: s for q, s in zip(in_three, in_three[1:])}
    assert len(unpacker.responses) == len(requests)
    for response in unpacker.responses:
        if response.lba in shifted:
            assert (response.status, response.data) == (m.LBA_ERROR, shifted[response.lba].payload)
        elif response.lba in (entering.lba, in_three[-1].lba):
            assert response.status == m.NOT_FOUND
        else:
            assert response.status == m.OK, str(response)
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1
    assert unpacker.counters["UNPACK_NOT_FOUND"] == 2
    assert unpacker.counters["UNPACK_LBA_ERRORS"] == len(shifted)


def raw_over_three_codewords(extra=0):
    packer = m.LanePacker()
    packer.sector(1, bytes(4085 - 12))
    packer.sector(2, bytes(4096), raw=True)
    for lba in range(3, 4 + extra):
        packer.sector(lba, bytes(700))
    packer.flush()
    assert packer.sectors[1].codeword == 0 and packer.sectors[1].last_codeword == 2
    return packer


def test_offset_field_in_crossed_codeword():
    packer = raw_over_three_codewords()
    data = [c.data for c in packer.codewords]
    requests = m.requests_for_read(packer.sectors, 0, len(data), 0, 0)

    say("give codeword 1, crossed by a raw record, an offset field at a pad")
    planted = m.set_offset(data[1], 100)
    planted = planted[:100] + m.PAD_HEADER + planted[108:]
    unpacker = run_read(m.make_read([data[0], planted] + data[2:], 0, 0), requests)
    say("the raw sector is lost and the lane resumes at the pad in codeword 1")
    assert [r.status for r in unpacker.responses] == [m.OK, m.NOT_FOUND, m.OK]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1

    say("with the field at byte 2 the lane resumes in zero payload, a damaged header")
    unpacker = run_read(m.make_read([data[0], m.set_offset(data[1], 2)] + data[2:], 0, 0), requests)
    assert [r.status for r in unpacker.responses] == [m.OK, m.NOT_FOUND, m.OK]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 2


def test_entry_fault_after_codeword_without_header():
    say("raw record from codeword 0 over codeword 1 (0xFFFF) into codeword 2")
    packer = raw_over_three_codewords(extra=2)
    data = [c.data for c in packer.codewords]
    requests = m.requests_for_read(packer.sectors, 0, len(data), 2, 6)
    assert packer.codewords[1].offset == m.NO_HEADER
    assert [s.codeword for s in packer.sectors[2:]] == [2, 2, 2]

    say("point the offset field of codeword 2 at sector 4 instead of sector 3")
    data[2] = m.set_offset(data[2], packer.sectors[3].address)
    unpacker = run_read(m.make_read(data, 2, 6), requests)
    say("the raw sector is lost, codeword 1 is passed over, the chain restarts in codeword 2")
    assert [(r.lba, r.status) for r in unpacker.responses] == [
        (1, m.OK), (2, m.NOT_FOUND), (3, m.LBA_ERROR), (4, m.LBA_ERROR), (5, m.NOT_FOUND)]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1


def test_tail_past_read():
    packer = pack_sectors([1500] * 12)
    first, count = 1, 2
    read = read_of(packer, first, count, 2, 4)
    requests = m.requests_for_read(packer.sectors, first, count, 2, 4)
    tails = [s for s in packer.sectors
             if first <= s.codeword < first + count and s.last_codeword >= first + count]
    say(f"read of codewords 1 and 2 ends inside sector 0x{tails[0].lba:x}")
    assert tails
    unpacker = run_read(read, requests)
    say("the tail gives no response and no error")
    assert [r.lba for r in unpacker.responses] == [q.lba for q in requests]
    assert all(r.status == m.OK for r in unpacker.responses)
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 0
    assert unpacker.counters["UNPACK_UNREQUESTED"] == 0


def test_no_header_codeword_at_read_start():
    packer = m.LanePacker()
    packer.sector(1, bytes(4085 - 12))
    packer.sector(2, bytes(4096), raw=True)
    packer.sector(3, bytes(500))
    packer.sector(4, bytes(500))
    packer.flush()
    assert packer.codewords[1].offset == m.NO_HEADER
    say("read starts at codeword 1, which holds only part of a raw record")
    read = read_of(packer, 1, 2, 1, 6)
    requests = m.requests_for_read(packer.sectors, 1, 2, 1, 6)
    assert [q.lba for q in requests] == [3, 4]
    assert [q.index for q in requests] == [1, 1]
    unpacker = run_read(read, requests)
    assert [(r.lba, r.status) for r in unpacker.responses] == [(3, m.OK), (4, m.OK)]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 0

    say("single-codeword read of a 0xFFFF codeword closes its request")
    unpacker = run_read(read_of(packer, 1, 1, 1, 7), [m.Request(9, 1, 7, 0, True)])
    assert [r.status for r in unpacker.responses] == [m.NOT_FOUND]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 0


def test_rewritten_lba_after_dropped_chain():
    say("LBA 0x77 written and then rewritten two codewords later")
    rng = random.Random(3)
    packer = m.LanePacker()
    lbas = [0x70, 0x71, 0x72, 0x73, 0x77, 0x74, 0x75, 0x76, 0x78, 0x79, 0x7A, 0x7B, 0x77, 0x7C, 0x7D, 0x7E]
    for lba in lbas:
        packer.sector(lba, random_payload(rng, 1000))
    packer.flush()
    copies = [s for s in packer.sectors if s.lba == 0x77]
    say(f"copies start in codewords {[s.codeword for s in copies]}")
    assert copies[0].codeword < copies[1].codeword
    data = [c.data for c in packer.codewords]
    requests = m.requests_for_read(packer.sectors, 0, len(data), 0, 11)

    say("damage the first copy: its request is NOT_FOUND, the second copy pairs with its own")
    damaged = list(data)
    number, address = copies[0].header_location(0)
    damaged[number] = m.flip_byte(damaged[number], address, 0x04)
    unpacker = run_read(m.make_read(damaged, 0, 11), requests)
    answers = [(r.lba, r.status, r.data) for r in unpacker.responses if r.lba == 0x77]
    assert answers[0][1] == m.NOT_FOUND
    assert answers[1] == (0x77, m.OK, copies[1].payload)

    say("damage the second copy: the first copy keeps its data")
    damaged = list(data)
    number, address = copies[1].header_location(0)
    damaged[number] = m.flip_byte(damaged[number], address, 0x04)
    unpacker = run_read(m.make_read(damaged, 0, 11), requests)
    answers = [(r.lba, r.status, r.data) for r in unpacker.responses if r.lba == 0x77]
    assert answers[0] == (0x77, m.OK, copies[0].payload)
    assert answers[1][1] == m.NOT_FOUND
    assert len(unpacker.responses) == len(requests)


def test_unrequested_sector():
    say("requests start at index 1, so the sectors of codeword 0 are unrequested")
    packer = pack_sectors([900] * 10)
    requests = [q for q in m.requests_for_read(packer.sectors, 0, 2, 0, 0) if q.index > 0]
    unpacker = run_read(read_of(packer, 0, 2), requests)
    in_zero = sum(1 for s in packer.sectors if s.codeword == 0)
    assert unpacker.counters["UNPACK_UNREQUESTED"] == in_zero
    assert [r.status for r in unpacker.responses] == [m.OK] * len(requests)


def test_requests_lost_at_end_of_read():
    packer = pack_sectors([1000] * 24)
    data = [c.data for c in packer.codewords[:3]]
    requests = m.requests_for_read(packer.sectors, 0, 3, 2, 8)
    last_three = [s for s in packer.sectors if s.last_codeword < 3][-3:]
    say("damage the third last sector of the read")
    number, address = last_three[0].header_location(3)
    data[number] = m.flip_byte(data[number], address, 0x10)
    say("add a request with an index past the read, marked last")
    requests[-1].last = False
    requests.append(m.Request(0xBEEF, 2, 8, 5, True))
    say("then a second read on the same port with tag 9")
    follow = m.requests_for_read(packer.sectors, 3, 2, 2, 9)
    unpacker = m.LaneUnpacker()
    unpacker.requests(requests + follow)
    unpacker.codewords(m.make_read(data, 2, 8))
    unpacker.codewords(read_of(packer, 3, 2, 2, 9))
    unpacker.finish()
    statuses = [(r.tag, r.lba, r.status) for r in unpacker.responses]
    lost = {s.lba for s in last_three} | {0xBEEF}
    say("requests of the damaged sector and after close NOT_FOUND at the end of the read")
    for tag, lba, status in statuses:
        assert status == (m.NOT_FOUND if tag == 8 and lba in lost else m.OK)
    assert len(statuses) == len(requests) + len(follow)
    assert unpacker.counters["UNPACK_NOT_FOUND"] == 4


def test_requests_arrive_after_codewords():
    say("the walk waits for requests given after the codewords")
    packer = pack_sectors([1200] * 8)
    requests = m.requests_for_read(packer.sectors, 0, 2, 1, 1)
    unpacker = m.LaneUnpacker()
    unpacker.codewords(read_of(packer, 0, 2, 1, 1))
    assert unpacker.responses == []
    for count, request in enumerate(requests, 1):
        unpacker.request(request)
        assert len(unpacker.responses) == count
    unpacker.finish()
    assert all(r.status == m.OK for r in unpacker.responses)


def test_read_order_errors():
    packer = pack_sectors([1000] * 24)
    indexes = [0, 1, 3, 4]
    top = m.Top()
    requests = m.requests_for_read(packer.sectors, 0, 4, 1, 2)
    for request in requests:
        request.index = indexes[request.index]
        top.request(0, request)
    say("indexes 0, 1, 3, 4 count one order error")
    for number, index in enumerate(indexes):
        top.receive(1, 0, 2, index, number == 0, number == 3, packer.codewords[number].data)
    top.finish()
    assert top.access(0, False, 0x02) == (m.RING_OK, 1)
    say("the codewords are still delivered and pair with the indexes given on the port")
    responses = top.lanes[0].unpack.responses
    assert len(responses) == len(requests)
    assert all(r.status == m.OK for r in responses)


@pytest.mark.parametrize("value", [0x0000, 0x0001, 0x1000, 0xFFFE])
def test_offset_field_out_of_range(value):
    packer = pack_sectors([1000] * 24)
    data = [c.data for c in packer.codewords[:4]]
    requests = m.requests_for_read(packer.sectors, 0, 4, 1, 2)
    say(f"offset field 0x{value:04x} in the first codeword of a read")
    data[0] = m.set_offset(data[0], value)
    unpacker = run_read(m.make_read(data, 1, 2), requests)
    say("one header error, and the chain starts at the offset field of codeword 1")
    lost = {s.lba for s in packer.sectors if s.codeword == 0}
    for response in unpacker.responses:
        assert response.status == (m.NOT_FOUND if response.lba in lost else m.OK), str(response)
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1

    say(f"offset field 0x{value:04x} in the codeword after a pad")
    packer = m.LanePacker()
    packer.sector(1, bytes(3000))
    packer.flush()
    for lba in range(2, 14):
        packer.sector(lba, bytes([lba]) * 1000)
    packer.flush()
    data = [c.data for c in packer.codewords[:3]]
    requests = m.requests_for_read(packer.sectors, 0, 3, 1, 3)
    data[1] = m.set_offset(data[1], value)
    unpacker = run_read(m.make_read(data, 1, 3), requests)
    lost = {s.lba for s in packer.sectors if s.codeword == 1}
    for response in unpacker.responses:
        assert response.status == (m.NOT_FOUND if response.lba in lost else m.OK), str(response)
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1

    say(f"offset field 0x{value:04x} in a codeword crossed by a raw record counts two")
    packer = raw_over_three_codewords()
    data = [c.data for c in packer.codewords]
    requests = m.requests_for_read(packer.sectors, 0, len(data), 1, 4)
    data[1] = m.set_offset(data[1], value)
    unpacker = run_read(m.make_read(data, 1, 4), requests)
    assert [r.status for r in unpacker.responses] == [m.OK, m.NOT_FOUND, m.OK]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 2


@pytest.mark.parametrize("value", [0x0002, 0x0001])
def test_tail_decided_before_offset_fields(value):
    packer = raw_over_three_codewords()
    say(f"read of codewords 0 and 1, codeword 1 crossed by a raw record, offset field 0x{value:04x}")
    data = [c.data for c in packer.codewords[:2]]
    data[1] = m.set_offset(data[1], value)
    requests = m.requests_for_read(packer.sectors, 0, 2, 3, 1)
    assert [q.lba for q in requests] == [1]
    unpacker = run_read(m.make_read(data, 3, 1), requests)
    say("the raw record runs past the read, so it is dropped with no error and no response")
    assert [(r.lba, r.status) for r in unpacker.responses] == [(1, m.OK)]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 0
    assert unpacker.counters["UNPACK_UNREQUESTED"] == 0

    say("header split over the end of a single-codeword read")
    packer = m.LanePacker()
    packer.sector(1, bytes(m.STREAM_BYTES - m.RECORD_OVERHEAD - 3))
    packer.sector(2, bytes(500))
    packer.flush()
    assert packer.sectors[1].header_location(7)[0] == 1
    data = [packer.codewords[0].data]
    requests = m.requests_for_read(packer.sectors, 0, 1, 3, 2)
    unpacker = run_read(m.make_read(data, 3, 2), requests)
    assert [(r.lba, r.status) for r in unpacker.responses] == [(1, m.OK)]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 0
    assert unpacker.counters["UNPACK_UNREQUESTED"] == 0


def test_sor_ends_open_read():
    packer = pack_sectors([1000] * 24)
    first = read_of(packer, 0, 2, 0, 1)
    first[-1].eor = False
    second = read_of(packer, 2, 2, 0, 2)
    first_requests = m.requests_for_read(packer.sectors, 0, 2, 0, 1)
    second_requests = m.requests_for_read(packer.sectors, 2, 2, 0, 2)
    crossing = [s for s in packer.sectors if s.codeword == 1 and s.last_codeword == 2]
    say(f"read of codewords 0 and 1 without eor, sector 0x{crossing[0].lba:x} runs into codeword 2")
    say("a sor codeword for codewords 2 and 3 follows")
    unpacker = m.LaneUnpacker()
    unpacker.requests(first_requests + second_requests)
    unpacker.codewords(first)
    say("the open read gives nothing before the sor codeword")
    assert unpacker.events == [] and unpacker.responses == []
    unpacker.codewords(second)
    unpacker.finish()
    say("the first read ends at codeword 1, the crossing sector is its tail")
    assert summary(unpacker.responses) == summary(
        m.expected_responses(packer.sectors, 0, 2, 0, 1) + m.expected_responses(packer.sectors, 2, 2, 0, 2))
    assert all(r.status == m.OK for r in unpacker.responses)
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 0
    assert unpacker.counters["UNPACK_UNREQUESTED"] == 0
    assert unpacker.order_errors == 1


def test_end_of_read_answers_own_port_and_tag():
    packer = pack_sectors([3000] * 4)
    single = packer.codewords[0].data
    wanted = packer.sectors[0]
    assert wanted.last_codeword == 0 and packer.sectors[1].codeword == 0

    say("port 0 holds a request with tag 4, then one with tag 5; port 1 one with tag 5")
    unpacker = m.LaneUnpacker()
    unpacker.request(m.Request(wanted.lba, 0, 4, 0, True))
    unpacker.request(m.Request(0xABC, 0, 5, 0, True))
    unpacker.request(m.Request(wanted.lba, 1, 5, 0, True))

    say("read with tag 5 on port 0: the sector meets tag 4 and is unrequested")
    unpacker.codewords(m.make_read([single], 0, 5))
    say("the end of that read answers only the tag 5 request of port 0")
    assert summary(unpacker.responses) == [(0xABC, 0, 5, m.NOT_FOUND)]
    assert unpacker.counters["UNPACK_UNREQUESTED"] == 1
    assert [q.tag for q in unpacker.queues[0]] == [4] and [q.tag for q in unpacker.queues[1]] == [5]

    say("reads with tag 4 on port 0 and tag 5 on port 1 then pair")
    unpacker.codewords(m.make_read([single], 0, 4))
    unpacker.codewords(m.make_read([single], 1, 5))
    unpacker.finish()
    assert summary(unpacker.responses[1:]) == [(wanted.lba, 0, 4, m.OK), (wanted.lba, 1, 5, m.OK)]
    assert unpacker.responses[1].data == wanted.payload


def test_end_of_read_waits_for_last_request():
    packer = pack_sectors([1000] * 8)
    data = [packer.codewords[0].data]
    requests = m.requests_for_read(packer.sectors, 0, 1, 2, 3)
    assert len(requests) == 4 and requests[-1].last
    say("damage the header of the last sector of a single-codeword read")
    number, address = packer.sectors[3].header_location(7)
    data[number] = m.flip_byte(data[number], address, 0x01)

    say("send every request but the one marked last")
    unpacker = m.LaneUnpacker()
    unpacker.requests(requests[:3])
    unpacker.codewords(m.make_read(data, 2, 3))
    assert [r.status for r in unpacker.responses] == [m.OK] * 3
    assert [e[0] for e in unpacker.events] == ["end"]
    say("finish() reports the waiting end of read as an input error")
    with pytest.raises(m.InputError):
        unpacker.finish()

    say("the request marked last arrives and is answered NOT_FOUND")
    unpacker.request(requests[3])
    unpacker.finish()
    assert summary(unpacker.responses[3:]) == [(requests[3].lba, 2, 3, m.NOT_FOUND)]
    assert unpacker.counters["UNPACK_HEADER_ERRORS"] == 1


def test_end_of_read_after_last_answered():
    packer = pack_sectors([1000] * 8)
    single = [packer.codewords[0].data]
    requests = m.requests_for_read(packer.sectors, 0, 1, 1, 7)
    say("the last sector pairs with the request marked last")
    unpacker = m.LaneUnpacker()
    unpacker.requests(requests)
    unpacker.codewords(m.make_read(single, 1, 7))
    say("the end of the read neither waits nor answers anything")
    assert unpacker.events == []
    assert [r.status for r in unpacker.responses] == [m.OK] * 4

    say("requests of a following read with the same tag, queued early, stay open")
    again = m.requests_for_read(packer.sectors, 0, 1, 1, 7)
    unpacker = m.LaneUnpacker()
    unpacker.requests(requests + again)
    unpacker.codewords(m.make_read(single, 1, 7))
    assert len(unpacker.queues[1]) == len(again)
    unpacker.codewords(m.make_read(single, 1, 7))
    unpacker.finish()
    assert [r.status for r in unpacker.responses] == [m.OK] * 8


def test_sector_waits_for_request():
    packer = pack_sectors([1200] * 8)
    requests = m.requests_for_read(packer.sectors, 0, 2, 1, 1)
    say("codewords with no request: the first sector waits")
    unpacker = m.LaneUnpacker()
    unpacker.codewords(read_of(packer, 0, 2, 1, 1))
    assert unpacker.events[0][0] == "sector" and unpacker.responses == []
    say("finish() reports it as an input error and counts nothing")
    with pytest.raises(m.InputError):
        unpacker.finish()
    assert unpacker.counters["UNPACK_UNREQUESTED"] == 0
    say("the requests then pair")
    unpacker.requests(requests)
    unpacker.finish()
    assert [r.status for r in unpacker.responses] == [m.OK] * len(requests)


# Registers

def test_registers_and_ring():
    top = m.Top()
    say("identifiers and reset values")
    assert top.access(0, False, 0x00) == (m.RING_OK, 0x50504B00)
    assert top.access(0, False, 0x01) == (m.RING_OK, 0xE4)
    for lane in range(4):
        assert top.access(1 + lane, False, 0x00) == (m.RING_OK, 0x50504C00 + lane)
        assert top.access(1 + lane, False, 0x01) == (m.RING_OK, 0x3)
    say("NO_REG for a missing register and a write to a read-only one")
    assert top.access(0, False, 0x04) == (m.RING_NO_REG, 0)
    assert top.access(2, True, 0x00, 5) == (m.RING_NO_REG, 0)
    say("ROUTE bits 31:8 read 0, scratch keeps all bits")
    top.access(0, True, 0x01, 0x12345678)
    assert top.access(0, False, 0x01) == (m.RING_OK, 0x78)
    top.access(3, True, 0x0A, 0xDEADBEEF)
    assert top.access(3, False, 0x0A) == (m.RING_OK, 0xDEADBEEF)

    say("counters wrap at 16 bits and clear on write")
    pack = top.lanes[0].pack
    for _ in range(65537):
        pack.counters["PACK_DESC_ERRORS"] += 1
    assert top.access(1, False, 0x03) == (m.RING_OK, 1)
    assert top.access(1, True, 0x03, 0x1234) == (m.RING_OK, 0x1234)
    assert top.access(1, False, 0x03) == (m.RING_OK, 0)

    say("frames: request answered, response and node 5 pass unchanged")
    reply = top.ring(m.ring_frame(0, False, 0x00))
    assert reply == bytes([0x80, 0x00, 0x00, 0x4B, 0x50, 0x50])
    frame = m.ring_frame(6, True, 0x01, 0xAA)
    assert top.ring(frame) == frame
    assert top.ring(reply) == reply

    say("a frame with bit 7 clear and a status is no request and passes unchanged")
    top.access(0, True, 0x03, 0x0BADF00D)
    frame = bytes.fromhex("090379563412")
    assert top.ring(frame) == frame
    assert top.access(0, False, 0x03) == (m.RING_OK, 0x0BADF00D)
    for node in range(5):
        for status in range(1, 8):
            frame = m.ring_frame(node, status % 2 == 0, 0x0A, 0x5EED, status=status)
            assert top.ring(frame) == frame

    say("clk_core reset answers CORE_RESET and restores reset values")
    top.core_in_reset = True
    assert m.parse_frame(top.ring(m.ring_frame(2, False, 0x00)))["status"] == m.RING_CORE_RESET
    top.reset_core()
    top.core_in_reset = False
    assert top.access(0, False, 0x01) == (m.RING_OK, 0xE4)
    assert top.access(3, False, 0x0A) == (m.RING_OK, 0)
