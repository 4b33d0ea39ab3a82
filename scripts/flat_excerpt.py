#!/usr/bin/env python3
import argparse
import os
import re
import sys

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
LEVELS = ["top"] + PARTITIONS
GROUPS = ["smp_in", "smp_out", "soft", "handshake", "settings_valid", "ring", "part_id", "scan", "scan_ring"]
MODES = ["func", "shift"]
GROUP_TITLES = {
    "smp_in": "Sample chain in",
    "smp_out": "Sample chain out",
    "soft": "Soft output",
    "handshake": "Result and idle handshake",
    "settings_valid": "Settings valid",
    "ring": "Register ring",
    "part_id": "Partition number strap",
    "scan": "Scan chains 0 to 6",
    "scan_ring": "Scan chain 7",
}
NUMBER = r"(-?[0-9]+\.[0-9]+)"


class ExcerptError(Exception):
    pass


def run_name(corner, mode):
    return corner if mode == "func" else f"{corner}_{mode}"


def run_label(corner, mode):
    return corner if mode == "func" else f"{corner} {mode}"


def parse_slack(text):
    if text.endswith("no path"):
        return None
    return float(text.split()[1])


def parse_log(path, corner, mode):
    label = re.escape(run_label(corner, mode))
    with open(path) as stream:
        lines = stream.read().splitlines()

    # REQUIRED LINES
    patterns = {
        "taps": rf"^flat: {label} taps (.+)$",
        "tap_spread": rf"^flat: {label} tap spread {NUMBER} ns$",
        "insertion": rf"^flat: {label} insertion delay {NUMBER} ns late, at (\S+)$",
        "block_skew": rf"^flat: {label} block skew {NUMBER} ns over ([0-9]+) flops$",
        "window": rf"^flat: {label} latency window {NUMBER} ns, from (\S+) to (\S+)$",
        "mean_latency": rf"^flat: {label} top register mean latency from clk pin {NUMBER} ns \(([0-9]+) flops\)$",
        "worst_setup": rf"^flat: {label} worst setup slack {NUMBER} ns$",
        "worst_hold": rf"^flat: {label} worst hold slack {NUMBER} ns$",
    }
    for level in LEVELS:
        patterns[f"skew {level}"] = (rf"^flat: {label} {level} ([0-9]+) flops, arrival {NUMBER} to {NUMBER} ns, "
                                     rf"mean {NUMBER} ns, below the tap {NUMBER} ns mean, skew {NUMBER} ns$")
    found = {}
    for line in lines:
        for name, pattern in patterns.items():
            match = re.match(pattern, line)
            if match and name not in found:
                found[name] = match.groups()
    missing = [name for name in patterns if name not in found]
    if missing:
        raise ExcerptError(f"{path}: no line for {', '.join(missing)}")

    taps = {}
    for item in found["taps"][0].split(", "):
        match = re.fullmatch(rf"(\S+) {NUMBER} ns", item)
        if not match:
            raise ExcerptError(f"{path}: cannot read the tap arrival '{item}'")
        taps[match.group(1)] = float(match.group(2))
    if sorted(taps) != sorted(LEVELS):
        raise ExcerptError(f"{path}: taps {', '.join(taps)}, expected {', '.join(LEVELS)}")

    # PORT GROUPS
    ports = {}
    port_pattern = rf"^flat: {label} port (\S+) (\S+) (no path|(setup {NUMBER} ns|setup no path), " \
                   rf"(hold {NUMBER} ns|hold no path))$"
    for line in lines:
        if not re.match(rf"^flat: {label} port (?!reference )", line):
            continue
        match = re.match(port_pattern, line)
        if not match:
            raise ExcerptError(f"{path}: cannot read '{line}'")
        instance, group = match.group(1), match.group(2)
        if match.group(3) == "no path":
            ports[(instance, group)] = (None, None)
        else:
            ports[(instance, group)] = (parse_slack(match.group(4)), parse_slack(match.group(6)))
    absent = [f"{instance} {group}" for instance in PARTITIONS for group in GROUPS
              if (instance, group) not in ports]
    if absent:
        raise ExcerptError(f"{path}: no port group line for {', '.join(absent)}")

    verdicts = [line for line in lines if re.match(r"^(PASS|FAIL): ", line)]
    if not any(line.startswith(f"PASS: {run_label(corner, mode)} flat setup") or
               line.startswith(f"FAIL: {run_label(corner, mode)} flat setup") for line in verdicts):
        raise ExcerptError(f"{path}: no verdict on the flat setup slack")

    skews = {level: [float(value) for value in found[f"skew {level}"][1:]] for level in LEVELS}
    return {
        "taps": taps,
        "tap_spread": float(found["tap_spread"][0]),
        "insertion": (float(found["insertion"][0]), found["insertion"][1]),
        "skews": skews,
        "block_skew": float(found["block_skew"][0]),
        "window": (float(found["window"][0]), found["window"][1], found["window"][2]),
        "mean_latency": float(found["mean_latency"][0]),
        "worst": (float(found["worst_setup"][0]), float(found["worst_hold"][0])),
        "ports": ports,
        "verdicts": verdicts,
    }


def parse_paths(path):
    paths = {}
    if not os.path.exists(path):
        raise ExcerptError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    heading = "Worst paths through the partition ports"
    if heading not in text:
        raise ExcerptError(f"{path}: no section '{heading}'")
    section = text.split(heading, 1)[1].splitlines()[1:]
    if not any(line.startswith("Searched in ") for line in section):
        raise ExcerptError(f"{path}: the section '{heading}' does not end")
    for line in section:
        if line.startswith("Searched in "):
            break
        fields = line.split()
        if len(fields) != 6:
            raise ExcerptError(f"{path}: cannot read '{line}'")
        instance, group, check, slack, start, end = fields
        paths[(instance, group, check)] = (float(slack), start, end)
    return paths


def read_folder(folder, runs):
    summary = os.path.join(folder, "summary.txt")
    if not os.path.exists(summary):
        raise ExcerptError(f"{summary} is missing")
    with open(summary) as stream:
        summary_lines = set(stream.read().splitlines())
    results = {}
    for corner, mode in runs:
        log = os.path.join(folder, run_name(corner, mode) + ".log")
        if not os.path.exists(log):
            raise ExcerptError(f"{log} is missing")
        result = parse_log(log, corner, mode)
        result["paths"] = parse_paths(os.path.join(folder, run_name(corner, mode) + ".rpt"))
        unlisted = [line for line in result["verdicts"] if line not in summary_lines]
        if unlisted:
            raise ExcerptError(f"{summary} lacks '{unlisted[0]}' of {log}")
        results[(corner, mode)] = result
    return results


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def figure(value):
    return "no path" if value is None else f"{value:.3f}"


def worst_over(result, group, index):
    values = [(result["ports"][(instance, group)][index], instance) for instance in PARTITIONS
              if result["ports"][(instance, group)][index] is not None]
    return min(values) if values else (None, None)


def excerpt(results, folder, title):
    lines = [f".. Generated by scripts/flat_excerpt.py from the flat timing run in {folder}; do not edit it by hand.",
             "", title, "=" * len(title), "", f"Flat timing of both levels from {folder}. Figures in ns.", ""]

    # CLOCK
    header = ["Corner and mode"] + [f"Tap {level}" for level in LEVELS] + ["Tap spread", "Insertion"]
    rows = [[run_label(*key)] + [f"{result['taps'][level]:.3f}" for level in LEVELS] +
            [f"{result['tap_spread']:.3f}", f"{result['insertion'][0]:.3f}"] for key, result in results.items()]
    lines += ["Clock arrivals", "-" * 14, ""] + table(header, rows)

    header = ["Corner and mode"] + [f"Skew {level}" for level in LEVELS] + \
        ["Block skew", "Latency window", "Top register mean latency"]
    rows = [[run_label(*key)] + [f"{result['skews'][level][4]:.3f}" for level in LEVELS] +
            [f"{result['block_skew']:.3f}", f"{result['window'][0]:.3f}", f"{result['mean_latency']:.3f}"]
            for key, result in results.items()]
    lines += table(header, rows)

    # BOUNDARY PATHS
    lines += ["Paths through the partition ports", "-" * 33, "",
              "Worst setup and hold slack over the four partition instances.", ""]
    header = ["Port group"] + [f"{run_label(*key)} setup / hold" for key in results]
    rows = []
    for group in GROUPS:
        row = [GROUP_TITLES[group]]
        for result in results.values():
            row.append(" / ".join(figure(worst_over(result, group, index)[0]) for index in (0, 1)))
        rows.append(row)
    lines += table(header, rows)

    for key, result in results.items():
        for index, check in ((0, "setup"), (1, "hold")):
            candidates = [(result["ports"][(instance, group)][index], instance, group)
                          for instance in PARTITIONS for group in GROUPS
                          if result["ports"][(instance, group)][index] is not None]
            if not candidates:
                continue
            slack, instance, group = min(candidates)
            path = result["paths"].get((instance, group, check))
            if path is None:
                raise ExcerptError(f"{run_name(*key)}.rpt: no {check} path for {instance} {group}")
            lines.append(f"- {run_label(*key)}, worst boundary {check} {slack:.3f} ns through ``{instance}`` "
                         f"({GROUP_TITLES[group].lower()}), from ``{path[1]}`` to ``{path[2]}``")
    lines.append("")

    # VERDICTS
    lines += ["Verdicts", "-" * 8, "", "::", ""]
    for result in results.values():
        lines += [f"   {line}" for line in result["verdicts"]]
    lines.append("")
    return lines


def slack_include(results, folder, layouts, corners, target="budgets-slack"):
    lines = [
        f".. Generated by scripts/flat_excerpt.py from the flat timing run in {folder}.",
        f".. Regenerate it with make {target} and do not edit it by hand.",
        "",
        f"Flat timing of the {layouts}, worst slack in ns through each placed partition's ports. "
        "A run that was not made is marked as such.",
        "",
    ]
    for mode in ("func", "shift"):
        header = ["Port group", "Instance"]
        for corner in corners:
            header += [f"{corner} setup", f"{corner} hold"]
        rows = []
        for group in GROUPS:
            for instance in PARTITIONS:
                row = [GROUP_TITLES[group] if instance == PARTITIONS[0] else "", f"``{instance}``"]
                for corner in corners:
                    result = results.get((corner, mode))
                    if result is None:
                        row += ["not run", "not run"]
                    else:
                        row += [figure(value) for value in result["ports"][(instance, group)]]
                rows.append(row)
        lines += [f"Mode {mode}:", ""] + table(header, rows)
    return lines


STREAM_SIDES = [("s_axis", "in"), ("s_axis", "out"), ("m_axis", "in"), ("m_axis", "out")]


def parse_stream_ports(path, corner, mode):
    """The stream port slacks against the top's register mean latency, and against the clk pin (information)."""
    label = re.escape(run_label(corner, mode))
    with open(path) as stream:
        lines = stream.read().splitlines()
    ports = {}
    for bus, side in STREAM_SIDES:
        for reference, pattern in (
                ("mean", rf"^flat: {label} {bus} {side} ports from the top register mean latency "
                         rf"\({NUMBER} ns\): setup {NUMBER} ns, hold {NUMBER} ns$"),
                ("pin", rf"^flat: {label} {bus} {side} ports against the clk pin \({NUMBER} ns\): "
                        rf"setup {NUMBER} ns, hold {NUMBER} ns \(information\)$")):
            matches = [re.match(pattern, line) for line in lines]
            matches = [match for match in matches if match]
            if not matches:
                raise ExcerptError(f"{path}: no line for the {bus} {side} ports against the "
                                   f"{'top register mean latency' if reference == 'mean' else 'clk pin'}")
            budget, setup, hold = (float(value) for value in matches[0].groups())
            ports[(bus, side, reference)] = (budget, setup, hold)
    return ports


def integration_include(results, stream_ports, folder, layouts, corners, target="integration-timing"):
    lines = [
        f".. Generated by scripts/flat_excerpt.py from the flat timing run in {folder}.",
        f".. Regenerate it with make {target} and do not edit it by hand.",
        "",
        f"Clock figures from flat timing of the {layouts}, mode func:",
        "",
    ]
    header = ["Corner", "H-tree to the taps", "Insertion delay (latest register)", "Mean latency of the top's registers"]
    rows = []
    for corner in corners:
        result = results[(corner, "func")]
        taps = result["taps"].values()
        rows.append([corner, f"{min(taps):.3f} to {max(taps):.3f} ns", f"{result['insertion'][0]:.3f} ns",
                     f"{result['mean_latency']:.3f} ns"])
    lines += table(header, rows, [25, 25, 25, 25])
    lines += [".. end of the clock figures", ""]

    lines += ["The port slacks from flat timing, with the ports against that reference (clock uncertainty "
              "included), mode func:", ""]
    header = ["Corner", "Ports", "Setup, in", "Hold, in", "Setup, out", "Hold, out"]
    rows = []
    for corner in corners:
        ports = stream_ports[(corner, "func")]
        for bus in ("s_axis", "m_axis"):
            row = [corner, f"``{bus}_*``"]
            for side in ("in", "out"):
                _, setup, hold = ports[(bus, side, "mean")]
                row += [f"{setup:.3f} ns", f"{hold:.3f} ns"]
            rows.append(row)
    lines += table(header, rows, [16, 28, 14, 14, 14, 14])

    # A neighbour register clocked late by t takes t from the block's input setup and output hold slack; one
    # clocked early takes it from the input hold and output setup slack.
    lines += ["The allowed error of the neighbours' register clock against the reference follows from it: early, "
              "the smaller of the input hold and output setup slack; late, the smaller of the input setup and "
              "output hold slack.", ""]
    header = ["Corner", "Channelizer early", "Channelizer late", "Decoder early", "Decoder late"]
    rows = []
    for corner in corners:
        ports = stream_ports[(corner, "func")]
        row = [corner]
        for bus in ("s_axis", "m_axis"):
            _, in_setup, in_hold = ports[(bus, "in", "mean")]
            _, out_setup, out_hold = ports[(bus, "out", "mean")]
            row += [f"{min(in_hold, out_setup):.3f} ns", f"{min(in_setup, out_hold):.3f} ns"]
        rows.append(row)
    lines += table(header, rows, [20, 20, 20, 20, 20])

    lines += ["Against an ideal ``clk`` edge at the port, for information only (mode func):", ""]
    header = ["Corner", "Ports", "Setup, in", "Hold, in", "Setup, out", "Hold, out"]
    rows = []
    for corner in corners:
        ports = stream_ports[(corner, "func")]
        for bus in ("s_axis", "m_axis"):
            row = [corner, f"``{bus}_*``"]
            for side in ("in", "out"):
                _, setup, hold = ports[(bus, side, "pin")]
                row += [f"{setup:.3f} ns", f"{hold:.3f} ns"]
            rows.append(row)
    lines += table(header, rows, [16, 28, 14, 14, 14, 14])

    # Tap arrivals for the H-tree notes.
    lines += [".. start of the tap arrivals", ""]
    header = ["Corner"] + [f"``{level}``" if level != "top" else "top" for level in PARTITIONS + ["top"]] + ["Spread"]
    rows = []
    for corner in corners:
        result = results[(corner, "func")]
        rows.append([corner] + [f"{result['taps'][level]:.3f} ns" for level in PARTITIONS + ["top"]] +
                    [f"{result['tap_spread'] * 1000:.0f} ps"])
    lines += table(header, rows, [22, 13, 13, 13, 13, 13, 13])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--runs", default="slow fast typ slow_shift fast_shift typ_shift",
                        help="logs to read, each named corner or corner_mode")
    parser.add_argument("--output")
    parser.add_argument("--slack-table")
    parser.add_argument("--integration-table")
    parser.add_argument("--integration-corners", default="slow typ fast")
    parser.add_argument("--layouts", default="layouts")
    parser.add_argument("--make-target", default="integration-timing")
    parser.add_argument("--slack-target", default="budgets-slack")
    parser.add_argument("--table-corners", default="slow fast")
    parser.add_argument("--title", default="Flat timing")
    arguments = parser.parse_args()

    runs = []
    for name in arguments.runs.split():
        corner, _, mode = name.partition("_")
        mode = mode or "func"
        if mode not in MODES:
            parser.error(f"unknown mode in {name}")
        runs.append((corner, mode))

    folder = os.path.normpath(arguments.folder)
    try:
        results = read_folder(arguments.folder, runs)
        outputs = []
        if arguments.output:
            outputs.append((arguments.output, excerpt(results, folder, arguments.title)))
        if arguments.slack_table:
            corners = arguments.table_corners.split()
            outputs.append((arguments.slack_table, slack_include(results, folder, arguments.layouts, corners,
                                                                  arguments.slack_target)))
        if arguments.integration_table:
            corners = arguments.integration_corners.split()
            missing = [corner for corner in corners if (corner, "func") not in results]
            if missing:
                raise ExcerptError(f"no func run read for {', '.join(missing)}")
            stream_ports = {(corner, "func"): parse_stream_ports(
                os.path.join(arguments.folder, run_name(corner, "func") + ".log"), corner, "func")
                for corner in corners}
            outputs.append((arguments.integration_table,
                            integration_include(results, stream_ports, folder, arguments.layouts, corners,
                                                target=arguments.make_target)))
        for path, lines in outputs:
            with open(path, "w") as stream:
                stream.write("\n".join(lines))
    except (ExcerptError, OSError) as error:
        print(f"flat excerpt: {error}", file=sys.stderr)
        return 1
    print(f"flat excerpt: {len(results)} runs read from {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
