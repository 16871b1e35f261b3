#!/usr/bin/env python3
import hashlib
import pathlib
import sys


# The stamp is rewritten only when the content of its inputs changes, so that make follows content, not dates.
def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [INPUT | =WORD]...")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if item.startswith("="):
            continue
        path = pathlib.Path(item)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {item}")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
