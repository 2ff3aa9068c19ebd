#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def digest(settings, paths):
    hasher = hashlib.sha256(settings.encode())
    for name in sorted(set(paths)):
        path = pathlib.Path(name)
        hasher.update(name.encode())
        if path.is_dir():
            for item in sorted(path.rglob("*")):
                if item.is_file():
                    hasher.update(str(item).encode() + item.read_bytes())
        elif path.is_file():
            hasher.update(path.read_bytes())
        else:
            hasher.update(b"missing")
    return hasher.hexdigest()


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write"):
        sys.exit("usage: stamp.py check|write STAMP SETTINGS [INPUT ...]")
    action, stamp, settings, inputs = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3], sys.argv[4:]
    value = digest(settings, inputs)
    if action == "write":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value + "\n")
        return
    current = stamp.read_text().strip() if stamp.is_file() else ""
    sys.exit(0 if current == value else 1)


if __name__ == "__main__":
    main()
