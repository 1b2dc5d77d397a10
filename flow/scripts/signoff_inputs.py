#!/usr/bin/env python3
"""Exit 0 only if every input that each sign-off report names still has the checksum
that the report recorded, so that the run's results belong to the files as they are."""
import hashlib
import json
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main(reports):
    stale = []
    for report in reports:
        try:
            inputs = json.load(open(report))["inputs"]
        except (OSError, ValueError, KeyError) as error:
            print(f"{report}: no sign-off inputs ({error})")
            return 1
        for path, recorded in sorted(inputs.items()):
            try:
                current = digest(path)
            except OSError:
                current = None
            if current != recorded:
                stale.append(f"{report}: {path} changed since the run")
    for line in stale:
        print(line)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]) if len(sys.argv) > 1 else 2)
