#!/usr/bin/env python3

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--set", nargs="*", default=[], dest="values")
    args = parser.parse_args()

    digest = hashlib.sha256()
    lines = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit("stage input missing: %s" % name)
        content = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append("%s %s" % (content, name))
    for value in args.values:
        lines.append("value %s" % value)
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    # the file keeps its date while the inputs keep their content, so make restarts on content alone
    output = Path(args.output)
    if output.is_file() and output.read_text() == text:
        return
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
