#!/usr/bin/env python3
"""Compare the link's 8b/10b and CRC-16 functions with independent references."""
import binascii
import sys

from encdec8b10b import EncDec8B10B

K_CODES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def main(path):
    encoded = {}
    decoded = {}
    crcs = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "enc":
                k, rd, value, rd_out, code = map(int, fields[1:])
                encoded[(k, rd, value)] = (rd_out, code)
            elif fields[0] == "dec":
                rd, code, rd_out, value, k, code_error, disparity_error = map(int, fields[1:])
                decoded[(rd, code)] = (rd_out, value, k, code_error, disparity_error)
            elif fields[0] == "crc":
                crcs.append((int(fields[1]), int(fields[2])))
    if len(encoded) != 1024 or len(decoded) != 2048 or len(crcs) != 64:
        print(f"FAIL: table incomplete ({len(encoded)} encodings, {len(decoded)} decodings, "
              f"{len(crcs)} CRCs)")
        return 1

    failures = []
    legal = {0: set(), 1: set()}
    for rd in (0, 1):
        for k in (0, 1):
            for value in (K_CODES if k else range(256)):
                rd_ref, code_ref = EncDec8B10B.enc_8b10b(value, rd, k)
                rd_out, code = encoded[(k, rd, value)]
                if (rd_out, code) != (rd_ref, code_ref):
                    failures.append(f"encode k={k} rd={rd} {value:02x}: {code:03x}/{rd_out} "
                                    f"expected {code_ref:03x}/{rd_ref}")
                legal[rd].add(code)
                got = decoded[(rd, code)]
                if got != (rd_ref, value, k, 0, 0):
                    failures.append(f"decode rd={rd} {code:03x}: {got} expected "
                                    f"{(rd_ref, value, k, 0, 0)}")

    # the package's decoder accepts some characters outside the standard (K19.7 for one), so
    # validity is judged against the union of the encoder tables instead
    for (rd, code), (rd_out, value, k, code_error, disparity_error) in decoded.items():
        valid_ref = code in legal[0] or code in legal[1]
        if code_error == valid_ref:
            failures.append(f"validity rd={rd} {code:03x}: code_error={code_error}")
        if valid_ref:
            try:
                k_ref, value_ref = EncDec8B10B.dec_8b10b(code)
            except Exception:
                failures.append(f"encoder output {code:03x} is no 8b/10b character")
                continue
            if (value, k) != (value_ref, k_ref):
                failures.append(f"value rd={rd} {code:03x}: {value:02x}/{k} "
                                f"expected {value_ref:02x}/{k_ref}")
        clean = not code_error and not disparity_error
        if clean != (code in legal[rd]):
            failures.append(f"disparity rd={rd} {code:03x}: clean={clean}")

    # binascii.crc_hqx with preset 0xFFFF is CRC-16/CCITT-FALSE (check value 0x29B1)
    if binascii.crc_hqx(b"123456789", 0xFFFF) != 0x29B1:
        failures.append("crc_hqx reference is not CRC-16/CCITT-FALSE")
    for fields, crc in crcs:
        reference = binascii.crc_hqx(fields.to_bytes(6, "little"), 0xFFFF)
        if crc != reference:
            failures.append(f"crc16 {fields:012x}: {crc:04x} expected {reference:04x}")

    for failure in failures[:20]:
        print("FAIL:", failure)
    print(f"8b/10b table: {len(failures)} mismatches over {len(encoded)} encodings "
          f"and {len(decoded)} decodings, {len(crcs)} CRC-16 values")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
