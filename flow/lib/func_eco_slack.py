"""Worst extracted slack of a patched layout against the release, per mode and corner.

--equal fails where a figure differs from the release's by a picosecond or more; otherwise a negative figure
fails. Either way the slew, capacitance and fanout violations of a mode may not outnumber the release's.
"""
import argparse
import sys


def read_slack(folder):
    figures = {}
    for mode in ("func", "shift"):
        try:
            with open(f"{folder}/{mode}.slack") as stream:
                lines = [line.split() for line in stream if line.strip()]
        except OSError as error:
            raise SystemExit(f"func_eco_slack: FAIL: {error}")
        for fields in lines:
            figures[(fields[0], fields[1], "setup")] = float(fields[2])
            figures[(fields[0], fields[1], "hold")] = float(fields[3])
    if len(figures) != 8:
        raise SystemExit(f"func_eco_slack: FAIL: {folder} gives {len(figures)} figures, not 8")
    return figures


def read_rules(folder, mode):
    try:
        with open(f"{folder}/{mode}.drv") as stream:
            fields = stream.read().split()
    except OSError as error:
        raise SystemExit(f"func_eco_slack: FAIL: {error}")
    if len(fields) != 4:
        raise SystemExit(f"func_eco_slack: FAIL: {folder}/{mode}.drv holds {fields}")
    return [int(value) for value in fields[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("--equal", action="store_true")
    args = parser.parse_args()
    release = read_slack(args.release)
    patched = read_slack(args.patched)

    failed = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'release ns':>11} {'patched ns':>11} {'change ps':>10}")
    for key in sorted(release):
        change = (patched[key] - release[key]) * 1000
        miss = abs(change) >= 1.0 if args.equal else patched[key] < 0
        failed |= miss
        print(f"{key[0]:6} {key[1]:6} {key[2]:6} {release[key]:11.4f} {patched[key]:11.4f} {change:10.2f}"
              + ("  FAIL" if miss else ""))
    # Slew, capacitance and fanout violations may not grow.
    for mode in ("func", "shift"):
        before, after = (read_rules(folder, mode) for folder in (args.release, args.patched))
        grown = any(count > limit for count, limit in zip(after, before))
        failed |= grown
        print(f"{mode:6} slew, capacitance and fanout violations: release {' '.join(map(str, before))}, "
              f"patched {' '.join(map(str, after))}" + ("  FAIL" if grown else ""))
    if failed:
        print("func_eco_slack: FAIL: " + ("slack differs from the release" if args.equal else "negative slack")
              + " or more design rule violations")
        sys.exit(1)
    print("func_eco_slack: PASS: " + ("every figure is within a picosecond of the release's" if args.equal
                                       else "no setup or hold miss") + ", no more design rule violations")


if __name__ == "__main__":
    main()
