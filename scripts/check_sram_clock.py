#!/usr/bin/env python3
"""SRAM clock arrival check of the speed grade (release 1.4).

The plan clocks each SRAM port no later than the earliest register that takes its outputs. Reads the
'sram clock:' lines that flow/grade125/sram_clock.tcl writes into each level's final_groups.rpt and fails when
any port's clock pin arrives after its earliest output register, when a report has no port line, or when a line
cannot be read. The verdict line of the Tcl script, where there is one, must agree.
"""
import re
import sys

PORT = re.compile(r"^sram clock: (\S+) ([AB]_CLK) (-?\d+\.\d+) ns, output registers (-?\d+\.\d+) to (-?\d+\.\d+) ns "
                  r"\((\d+)\), pin minus earliest ([+-]\d+\.\d+) ns$")
VERDICT = re.compile(r"^sram clock: (PASS|FAIL) (\S+): ")

if len(sys.argv) < 2:
    sys.exit("FAIL: sram clock: no report named")
failed = False
for path in sys.argv[1:]:
    try:
        lines = [line.rstrip("\n") for line in open(path) if line.startswith("sram clock:")]
    except OSError as error:
        print(f"FAIL: sram clock: cannot read {path}: {error}")
        failed = True
        continue
    ports = 0
    late = []
    verdicts = []
    for line in lines:
        match = PORT.match(line)
        if match:
            ports += 1
            if float(match.group(7)) > 0.0:
                late.append(f"{match.group(1)} {match.group(2)} {match.group(7)} ns")
            continue
        match = VERDICT.match(line)
        if match:
            verdicts.append(match.group(1))
            continue
        print(f"FAIL: sram clock: unread line in {path}: {line}")
        failed = True
    if ports == 0:
        print(f"FAIL: sram clock: no SRAM port in {path}")
        failed = True
        continue
    own = "FAIL" if late else "PASS"
    if any(verdict != own for verdict in verdicts):
        print(f"FAIL: sram clock: {path} says {', '.join(verdicts)} where its port lines give {own}")
        failed = True
    if late:
        print(f"FAIL: sram clock: {path}: {len(late)} of {ports} SRAM ports clocked after their earliest output "
              f"register: {'; '.join(late)}")
        failed = True
    else:
        print(f"PASS: sram clock: {path}: {ports} of {ports} SRAM ports clocked no later than their earliest output register")
sys.exit(1 if failed else 0)
