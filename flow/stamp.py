#!/usr/bin/env python3
# Content stamp for a flow stage

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for word in sys.argv[2:]:
        path = pathlib.Path(word)
        digest.update(word.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        elif word.startswith(("build/", "/", "rtl/", "flow/", "tools/", "constraints/")) and not path.exists():
            sys.exit(f"stamp: {word} is missing")
    value = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
