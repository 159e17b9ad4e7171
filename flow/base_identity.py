import hashlib
import os
import sys
from pathlib import Path

# GDS records whose data are the dates of the library and of each structure
DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


class Failed(Exception):
    pass


def file_digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# Two builds of the same layout write the same GDS but for the dates, which are zeroed here.
def gds_digest(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise Failed(f"{path}: record of {length} bytes at offset {position}")
        if data[position + 2] in DATED:
            if length != 28:
                raise Failed(f"{path}: {DATED[data[position + 2]]} of {length} bytes at offset {position}")
            data[position + 4:position + 28] = bytes(24)
        position += length
        if data[position - length + 2] == 0x04:
            break
    else:
        raise Failed(f"{path} ends without ENDLIB")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def digest(kind, path):
    if not os.path.isfile(path):
        raise Failed(f"no {path}")
    return gds_digest(path) if kind == "gds-undated" else file_digest(path)


def read_record(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ("sha256", "gds-undated") or len(fields[2]) != 64:
            raise Failed(f"line {number} of {path} not understood: {line.strip()}")
        entries.append(tuple(fields))
    if not entries:
        raise Failed(f"{path} records no digest")
    return entries


def main():
    record_path, build, verdict_path = sys.argv[1:4]
    try:
        entries = read_record(record_path)
        differing = [name for name, kind, value in entries if digest(kind, os.path.join(build, name)) != value]
        names = ", ".join(name for name, _, _ in entries)
        if differing:
            line = (f"base-identity: FAIL, {len(differing)} of {len(entries)} files of {build} differ from release 1.3: "
                    f"{', '.join(differing)}")
        else:
            line = f"base-identity: pass, {len(entries)} files of {build} alike with release 1.3: {names}"
    except (Failed, OSError) as error:
        line = f"base-identity: FAIL, {error}"
    print(line)
    Path(verdict_path).write_text(line + "\n")
    sys.exit(0 if line.startswith("base-identity: pass") else 1)


if __name__ == "__main__":
    main()
