#!/usr/bin/env python3
"""Write vectors.txt, the hand-computed vectors of the model's unit tests.

Computed without the model's code: zlib.crc32 for CRC-32, a bitwise loop for
CRC-16/CCITT-FALSE, a direct product with the H matrix columns read from
model/secded_tables.h for the Hsiao (72,64) code, and struct.pack for the
frames, following the field tables of the specification's formats section.
Run from the repository root: python3 tests/cases/model/gen_vectors.py
"""

import os
import random
import re
import struct
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vectors.txt")
MAC_PREFIX = 0x02524E00
SOURCE_MAC = 0x02524E0003FF


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) & 0xFFFF if crc & 0x8000 else (crc << 1) & 0xFFFF
    return crc


def hsiao_columns():
    text = open(os.path.join(ROOT, "model", "secded_tables.h")).read()
    body = re.search(r"columns64\[64\] = \{([^}]*)\}", text).group(1)
    columns = [int(v, 16) for v in re.findall(r"0x[0-9a-fA-F]+", body)]
    assert len(columns) == 64
    return columns


def hsiao_check(columns, data):
    check = 0
    for bit in range(64):
        if data >> bit & 1:
            check ^= columns[bit]
    return check


def transport_header(kind, flags, source, destination, incarnation, peer, sequence, tag, previous, age, length):
    return struct.pack(">BBHHBB", 0x10 | kind, flags, source, destination, incarnation, peer) + \
        sequence.to_bytes(3, "big") + b"\x00" + struct.pack(">HHHH", tag, previous, age, length)


def frame(kind, flags, source, destination, incarnation, peer, sequence, tag, previous, age, body):
    header = transport_header(kind, flags, source, destination, incarnation, peer, sequence, tag, previous, age,
                              len(body))
    message = header + body
    message += struct.pack("<I", zlib.crc32(message))
    message += bytes(max(0, 46 - len(message)))
    mac = struct.pack(">IH", MAC_PREFIX, destination) + SOURCE_MAC.to_bytes(6, "big") + struct.pack(">H", 0x88B5)
    whole = mac + message
    return whole + struct.pack("<I", zlib.crc32(whole))


def hexs(data):
    return data.hex()


def main():
    rng = random.Random(20240611)
    lines = []

    # crc-32
    samples = [b"123456789", b"", b"\x00", bytes(range(64)), bytes(rng.randrange(256) for _ in range(300))]
    for data in samples:
        lines.append(f"crc32 data={hexs(data) or '-'} expect={zlib.crc32(data):08x}")

    # crc-16 of credit words
    assert crc16(b"123456789") == 0x29B1
    for data in [b"123456789", bytes(6), bytes([0x34, 0x12, 0x07, 0xCD, 0xAB, 0x01])]:
        lines.append(f"crc16 data={hexs(data)} expect={crc16(data):04x}")

    # hsiao (72,64)
    columns = hsiao_columns()
    values = [0, 0xFFFFFFFFFFFFFFFF, 1, 0x8000000000000000, 0x0123456789ABCDEF] + \
        [rng.getrandbits(64) for _ in range(11)]
    for data in values:
        lines.append(f"secded64 data={data:016x} expect={hsiao_check(columns, data):02x}")
    for data in values[:4]:
        check = hsiao_check(columns, data)
        for bit in range(72):
            bad_data = data ^ (1 << bit) if bit < 64 else data
            bad_check = check ^ (1 << (bit - 64)) if bit >= 64 else check
            lines.append(f"secded64_single data={bad_data:016x} check={bad_check:02x} "
                         f"expect_data={data:016x} expect_check={check:02x}")
    for data in values[4:]:
        check = hsiao_check(columns, data)
        for _ in range(12):
            first, second = rng.sample(range(72), 2)
            word = (check << 64 | data) ^ (1 << first) ^ (1 << second)
            lines.append(f"secded64_double data={word & ((1 << 64) - 1):016x} check={word >> 64:02x}")

    # frames
    chunk_a = struct.pack("<IHBB", 0x00012345, 0, 13, 0x08 | 3)
    payload_a = bytes(rng.randrange(256) for _ in range(13)) + bytes(3)
    chunk_b = struct.pack("<IHBB", 0x00012346, 248, 8, 3)
    payload_b = bytes(rng.randrange(256) for _ in range(8))
    data_body = chunk_a + payload_a + chunk_b + payload_b
    cases = [
        ("data", 1, 0x80, 1023, 37, 3, 0, 1000, 812, 0, 17, data_body),
        ("data_retry", 1, 0x40, 1023, 513, 200, 0, 0xFFFFFF, 4095, 0, 65535, bytes(range(256))),
        ("ack", 2, 0, 37, 1023, 9, 0, 1000, 812, 0, 0, b""),
        ("credit", 3, 0x80, 37, 1023, 9, 0, 0, 1, 0, 0, struct.pack(">I", 0x000200)),
        ("assign", 4, 0, 37, 1023, 9, 0, 5, 2, 0, 0, struct.pack(">II", 0x00010000, 0x0001003F)),
        ("hello", 6, 0x20, 1023, 37, 4, 9, 0, 0, 0, 0, b""),
    ]
    for name, kind, flags, source, destination, incarnation, peer, sequence, tag, previous, age, body in cases:
        data = frame(kind, flags, source, destination, incarnation, peer, sequence, tag, previous, age, body)
        lines.append(f"frame name={name} type={kind} flags={flags} source={source} destination={destination} "
                     f"incarnation={incarnation} peer={peer} sequence={sequence} tag={tag} previous={previous} "
                     f"age={age} body={hexs(body) or '-'} prefix={MAC_PREFIX:08x} source_mac={SOURCE_MAC:012x} "
                     f"expect={hexs(data)}")

    # credit word, K characters written as 1xx
    for expected, replay, freed, status in [(0x1234, 7, 0xABCD, 1), (0, 0, 0, 0), (0xFFFF, 255, 0xFFFF, 3)]:
        data = struct.pack("<HBHB", expected, replay, freed, status)
        data += struct.pack("<H", crc16(data))
        symbols = ["15c"] + [f"{b:02x}" for b in data]
        lines.append(f"credit_word expected_seq={expected} replay_count={replay} freed_blocks={freed} "
                     f"status={status} expect={','.join(symbols)}")

    # fragment on the link lane
    for event, link_seq, length in [(0x00012345, 0x0102, 13), (7, 65535, 1), (0xFFFFFFFF, 0, 40)]:
        payload = bytes(rng.randrange(256) for _ in range(length))
        data = struct.pack("<IHH", event, length, link_seq) + payload
        data += struct.pack("<I", zlib.crc32(data))
        symbols = ["1fb"] + [f"{b:02x}" for b in data] + ["1fd"]
        lines.append(f"fragment event={event} link_seq={link_seq} payload={hexs(payload)} "
                     f"expect={','.join(symbols)}")

    with open(OUT, "w") as handle:
        handle.write("# generated by tests/cases/model/gen_vectors.py, do not edit\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors written to {os.path.relpath(OUT, ROOT)}")


if __name__ == "__main__":
    main()
