"""Splice the wiring of the rerouted nets from the scratch session's DEF into the patched DEF."""
import sys


def net_entries(path):
    """The NETS section of a DEF: the lines before it, its entries by net name in order, and the lines after it."""
    with open(path) as stream:
        lines = stream.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            fields = line.split()
            if len(fields) < 2 or fields[0] != "-":
                raise SystemExit(f"func_eco_splice: {path}: unexpected line in NETS: {line.strip()}")
            current = fields[1]
            if current in entries:
                raise SystemExit(f"func_eco_splice: {path}: net {current} twice")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        raise SystemExit(f"func_eco_splice: {path}: net {current} has no end")
    return lines[:start + 1], entries, order, lines[end:]


def main():
    patched_path, routed_path, names_path, out_path = sys.argv[1:5]
    with open(names_path) as stream:
        names = [line.strip() for line in stream if line.strip()]
    head, entries, order, tail = net_entries(patched_path)
    _, routed, _, _ = net_entries(routed_path)

    for name in names:
        if name not in entries or name not in routed:
            raise SystemExit(f"func_eco_splice: net {name} is missing from {'the patched' if name not in entries else 'the routed'} DEF")
        # The pins must be the same in both. A held neighbour released by the router keeps its wiring in the
        # patched DEF, and that wiring is replaced like the rest.
        if entries[name][0].split("+ ROUTED")[0].rstrip(" ;\n") != routed[name][0].split("+ ROUTED")[0].rstrip(" ;\n"):
            raise SystemExit(f"func_eco_splice: net {name} has other pins in the routed DEF")
        if not any("ROUTED" in line for line in routed[name]):
            raise SystemExit(f"func_eco_splice: net {name} has no wiring in the routed DEF")
        entries[name] = routed[name]

    with open(out_path, "w") as stream:
        stream.writelines(head)
        for name in order:
            stream.writelines(entries[name])
        stream.writelines(tail)
    print(f"func_eco_splice: {len(names)} nets spliced into {out_path}")


if __name__ == "__main__":
    main()
