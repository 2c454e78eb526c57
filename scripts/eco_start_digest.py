"""Digests of a layout's final netlist, DEF and GDS, to hold the start of the release 1.4 ECO to release 1.3.

  eco_start_digest.py write DIGEST_FILE FINAL_DIR [LABEL]
                                                    writes the digests of FINAL_DIR/revelry_sce.{v,def,gds};
                                                    LABEL says in the file's header what build that is
  eco_start_digest.py check DIGEST_FILE FINAL_DIR   recomputes them and fails on any difference, naming the file

What each digest covers:
  revelry_sce.v    the whole file (the netlist writer puts no date or tool version in it)
  revelry_sce.def  the whole file: the DEF writer puts no date or tool-version line in it (no HISTORY, no
                   comment lines; VERSION 5.8 is the DEF syntax). Should a DEF hold a HISTORY or comment line,
                   the script stops with an error rather than hash or strip it silently.
  revelry_sce.gds  the stream with its dates set to zero: the modification and access times (twelve 2-byte
                   values) of the BGNLIB record and of every BGNSTR record, which the GDS writer sets to the time
                   of writing. Every other byte is hashed as written.

Exit 0: every digest equal (check) or the file written (write); 1: a digest differs; 2: a file that cannot be
read or parsed, or a digest file with an unreadable line (a check that cannot run fails).
"""

import hashlib
import os
import re
import struct
import sys

FILES = ("revelry_sce.v", "revelry_sce.def", "revelry_sce.gds")
METHOD = {"revelry_sce.v": "whole", "revelry_sce.def": "whole", "revelry_sce.gds": "gds-dates-zero"}

# GDSII record types whose data are two dates (year, month, day, hour, minute, second, twice)
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


class Unreadable(Exception):
    pass


def digest_whole(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def digest_def(path):
    """The whole DEF; a HISTORY or comment line, where a writer would put a date, stops the script."""
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, 1):
            if re.match(rb"\s*(#|HISTORY\b)", line):
                raise Unreadable(f"{path}:{number}: a HISTORY or comment line, which this digest does not cover: "
                                 f"{line.strip()[:80].decode(errors='replace')}")
    return digest_whole(path)


def digest_gds(path):
    """The stream with the dates of BGNLIB and every BGNSTR set to zero; counts of each returned too."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    libraries = 0
    structures = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise Unreadable(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise Unreadable(f"{path}: record of length {length} at byte {offset}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise Unreadable(f"{path}: date record of length {length}, not 28, at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    # After ENDLIB a writer may pad the stream to a block size with zero bytes
    if not ended or any(data[offset:]):
        raise Unreadable(f"{path}: no ENDLIB record, or data after it")
    if libraries != 1:
        raise Unreadable(f"{path}: {libraries} BGNLIB records, not 1")
    return hashlib.sha256(data).hexdigest(), structures


def digests(final_dir):
    found = {}
    for name in FILES:
        path = os.path.join(final_dir, name)
        if not os.path.isfile(path):
            raise Unreadable(f"no file {path}")
        if name.endswith(".gds"):
            found[name], structures = digest_gds(path)
            print(f"eco_start_digest: {path}: {structures} structures, dates of BGNLIB and BGNSTR set to zero")
        elif name.endswith(".def"):
            found[name] = digest_def(path)
        else:
            found[name] = digest_whole(path)
    return found


def read_digest_file(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no digest file {path}")
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if (len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) or fields[1] not in FILES
                    or fields[2] != METHOD[fields[1]] or fields[1] in expected):
                raise Unreadable(f"{path}:{number}: unreadable line '{line}'")
            expected[fields[1]] = fields[0]
    missing = [name for name in FILES if name not in expected]
    if missing:
        raise Unreadable(f"{path}: no digest of {', '.join(missing)}")
    return expected


def write(digest_file, final_dir, label):
    found = digests(final_dir)
    with open(digest_file, "w") as handle:
        handle.write("# Generated by scripts/eco_start_digest.py (make eco-start-digest), do not edit.\n")
        handle.write(f"# Release 1.3's final netlist, DEF and GDS: {os.path.normpath(final_dir)}")
        handle.write(f", {label}.\n" if label else ".\n")
        handle.write("# sha256, file, what is hashed: whole = the file as written; gds-dates-zero = the stream\n")
        handle.write("# with the dates of BGNLIB and every BGNSTR set to zero. The DEF holds no date or tool-version\n")
        handle.write("# line, so it is hashed whole. make eco-start-check holds an ECO's start to these.\n")
        for name in FILES:
            handle.write(f"{found[name]}  {name}  {METHOD[name]}\n")
    for name in FILES:
        print(f"eco_start_digest: {name} {found[name]}")
    print(f"eco_start_digest: wrote {digest_file}")
    return 0


def check(digest_file, final_dir):
    expected = read_digest_file(digest_file)
    found = digests(final_dir)
    differ = 0
    for name in FILES:
        if found[name] == expected[name]:
            print(f"eco_start_digest: {name} equal ({METHOD[name]}) {found[name]}")
        else:
            print(f"eco_start_digest: FAIL {name} differs ({METHOD[name]}): {found[name]} in {final_dir},"
                  f" {expected[name]} in {digest_file}")
            differ += 1
    if differ:
        print(f"eco_start_digest: FAIL, {differ} of {len(FILES)} files differ from release 1.3")
        return 1
    print(f"eco_start_digest: PASS, {final_dir} equals release 1.3 ({len(FILES)} files)")
    return 0


def main(argv):
    if len(argv) not in (4, 5) or argv[1] not in ("write", "check") or (argv[1] == "check" and len(argv) == 5):
        print(__doc__.split("\n\n")[0])
        print("eco_start_digest: FAIL, usage: eco_start_digest.py write DIGEST_FILE FINAL_DIR [LABEL]"
              " | check DIGEST_FILE FINAL_DIR")
        return 2
    try:
        return write(argv[2], argv[3], argv[4] if len(argv) == 5 else "") if argv[1] == "write" else check(argv[2], argv[3])
    except (Unreadable, OSError) as error:
        print(f"eco_start_digest: FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
