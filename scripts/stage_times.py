#!/usr/bin/env python3
"""Wall time of each flow stage in a build area, from its log's birth and last change."""
import argparse
import datetime
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build area, e.g. build")
    args = parser.parse_args()

    folders = {"prf_bank": "flow/prf_bank", "prf_rename": "flow/prf_rename",
               "prf_bank_eco": "eco/prf_bank", "prf_top": "prf_top"}
    rows = []
    for level, folder in folders.items():
        path = os.path.join(args.build, folder)
        if not os.path.isdir(path):
            print(f"missing {path}", file=sys.stderr)
            return 1
        for name in os.listdir(path):
            if not name.endswith(".log"):
                continue
            file = os.path.join(path, name)
            born, changed = (int(value) for value in
                             subprocess.run(["stat", "-c", "%W %Y", file], capture_output=True, text=True,
                                            check=True).stdout.split())
            if born == 0:
                print(f"no birth time for {file}: the file system does not keep it", file=sys.stderr)
                return 1
            rows.append((born, level, name[:-4], changed - born))
    if not rows:
        print(f"no stage log under {args.build}", file=sys.stderr)
        return 1

    print(f"{'start':8} {'level':13} {'stage':22} {'minutes':>8}")
    for born, level, stage, seconds in sorted(rows):
        start = datetime.datetime.fromtimestamp(born).strftime("%H:%M:%S")
        print(f"{start:8} {level:13} {stage:22} {seconds / 60:8.1f}")
    for level in folders:
        total = sum(seconds for _, name, _, seconds in rows if name == level)
        print(f"total {level}: {total / 60:.1f} minutes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
