#!/usr/bin/env python3
import sys


def read_stream(path):
    beats = []
    with open(path) as log:
        for line in log:
            if line.startswith("RSP "):
                beats.append(line.split())
    return beats


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_streams.py OLD_LOG NEW_LOG")
    old_path, new_path = sys.argv[1], sys.argv[2]
    old, new = read_stream(old_path), read_stream(new_path)

    # an empty stream means the run printed nothing to compare
    if not old or not new:
        print(f"FAIL: empty response stream ({old_path}: {len(old)}, {new_path}: {len(new)})")
        return 1

    for index, (a, b) in enumerate(zip(old, new)):
        if a != b:
            print(f"FAIL: beat {index} differs")
            print(f"  {old_path}: {' '.join(a)}")
            print(f"  {new_path}: {' '.join(b)}")
            return 1
    if len(old) != len(new):
        print(f"FAIL: {len(old)} beats against {len(new)}")
        return 1

    print(f"PASS: {len(old)} response beats equal, cycle for cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
