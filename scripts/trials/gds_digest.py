#!/usr/bin/env python3
# ==============================================================
#  gds_digest.py | digest of a GDS stream without its dates
# ==============================================================
# Analysis script for run records. Prints, for each GDS file, an MD5
# digest over every record of the stream with the dates of the BGNLIB
# and BGNSTR records left out, the number of records and the number of
# records whose dates were left out. Two streams that differ only in
# when they were written give the same digest.
#
#   python3 scripts/trials/gds_digest.py A.gds [B.gds ...]
import hashlib
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    md5 = hashlib.md5()
    records = dated = 0
    i = 0
    while i < len(data):
        length = int.from_bytes(data[i:i + 2], "big")
        if length < 4:
            if data[i:].strip(b"\x00"):
                sys.exit(f"{path}: record of length {length} at byte {i}")
            break
        if i + length > len(data):
            sys.exit(f"{path}: record at byte {i} runs past the end")
        record = data[i:i + length]
        if record[2:4] in DATED:
            md5.update(record[:4])
            dated += 1
        else:
            md5.update(record)
        records += 1
        i += length
    if records == 0 or record[2:4] != b"\x04\x00":
        sys.exit(f"{path}: no ENDLIB record at the end")
    return md5.hexdigest(), records, dated


for path in sys.argv[1:] or sys.exit("usage: gds_digest.py A.gds [B.gds ...]"):
    print(path, *digest(path))
