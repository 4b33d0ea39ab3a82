"""Compare the wiring of a patched layout's DEF with the release DEF, net by net.

Prints the nets whose wiring differs, and fails unless they are exactly the nets that were meant to be rerouted.
With --routed, a rerouted net may keep the release wiring where the routing session drew it so. With
--same-cells the components, pins and special nets must also be the same.
"""
import argparse
import re
import sys

from func_eco_splice import net_entries


def section(path, name):
    with open(path) as stream:
        lines = stream.readlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        raise SystemExit(f"func_eco_compare: {path} has no {name} section")
    return lines[start:end + 1]


def components(path):
    """Each component's master and placement, by name."""
    cells = {}
    entry = ""
    for line in section(path, "COMPONENTS")[1:-1]:
        entry += line
        if not line.rstrip().endswith(";"):
            continue
        fields = entry.split()
        placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        cells[fields[1]] = (fields[2], placement.groups() if placement else None)
        entry = ""
    return cells


def cell_figures(release_path, patched_path):
    """Cells added, removed, resized and moved, fillers counted apart."""
    release = components(release_path)
    patched = components(patched_path)

    def is_filler(master):
        return master.startswith("sg13g2_fill_")

    figures = {
        "cells_added": sorted(name for name in set(patched) - set(release) if not is_filler(patched[name][0])),
        "cells_removed": sorted(name for name in set(release) - set(patched) if not is_filler(release[name][0])),
        "fillers_added": sorted(name for name in set(patched) - set(release) if is_filler(patched[name][0])),
        "fillers_removed": sorted(name for name in set(release) - set(patched) if is_filler(release[name][0])),
        "cells_resized": sorted(name for name in set(release) & set(patched) if release[name][0] != patched[name][0]),
        "cells_moved": sorted(name for name in set(release) & set(patched) if release[name][1] != patched[name][1]),
    }
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("rerouted", help="file of the nets meant to be rerouted, one a line")
    parser.add_argument("--same-cells", action="store_true")
    parser.add_argument("--routed", action="append", default=[],
                        help="DEF written by a routing session, whose wiring the rerouted nets must carry; a later "
                             "one takes the place of an earlier one")
    args = parser.parse_args()

    with open(args.rerouted) as stream:
        rerouted = {line.strip() for line in stream if line.strip()}
    _, release, _, _ = net_entries(args.release)
    _, patched, _, _ = net_entries(args.patched)

    differing = set()
    for name, lines in patched.items():
        if name not in release or release[name] != lines:
            differing.add(name)
    removed = set(release) - set(patched)
    print(f"func_eco_compare: {len(rerouted)} nets meant to be rerouted, {len(differing)} nets whose wiring differs "
          f"from the release, {len(removed)} release nets gone")

    failed = False
    for name in sorted(differing - rerouted):
        print(f"func_eco_compare: FAIL: {name} differs but was not meant to be rerouted")
        failed = True
    # A rerouted net may come back exactly as it was. It counts as rerouted only if its wiring is the one that the
    # scratch session wrote. A session lists every other net without wiring, since it held them as special nets, so
    # a later session replaces only the nets that it routed.
    if args.routed:
        scratch = {}
        for path in args.routed:
            scratch.update((name, lines) for name, lines in net_entries(path)[1].items()
                           if any("+ ROUTED" in line for line in lines))
        for name in sorted(rerouted):
            if name not in scratch or scratch[name] != patched.get(name):
                print(f"func_eco_compare: FAIL: {name} does not carry the wiring of the routing session")
                failed = True
        identical = sorted(rerouted - differing)
        print(f"func_eco_compare: {len(identical)} rerouted nets came back with the release wiring: {identical}")
    else:
        for name in sorted(rerouted - differing):
            print(f"func_eco_compare: FAIL: {name} was meant to be rerouted but has the release wiring")
            failed = True
    figures = cell_figures(args.release, args.patched)
    print("func_eco_compare: " + ", ".join(f"{key} {len(value)}" for key, value in figures.items())
          + f", nets_rerouted {len(differing)}")
    for key in ("cells_added", "cells_removed"):
        if figures[key]:
            print(f"func_eco_compare: {key}: {' '.join(figures[key])}")
    for key in ("cells_resized", "cells_moved"):
        if figures[key]:
            print(f"func_eco_compare: FAIL: {key}: {' '.join(figures[key][:20])}")
            failed = True
    if args.same_cells:
        for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
            if section(args.release, name) != section(args.patched, name):
                print(f"func_eco_compare: FAIL: the {name} section differs from the release")
                failed = True
        if removed:
            print(f"func_eco_compare: FAIL: nets gone: {sorted(removed)[:10]}")
            failed = True
    if failed:
        sys.exit(1)
    print("func_eco_compare: PASS: only the rerouted nets differ from the release, and each carries the wiring of "
          "the routing session")


if __name__ == "__main__":
    main()
