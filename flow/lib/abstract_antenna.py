import os
import re
import sys

import odb


# PIN AREAS
# write_abstract_lef gives a block's pins no antenna values, so the level above cannot judge the wires that reach
# them. Each pin takes the gate area and the diffusion area (drivers and diodes) of its net inside the level.
def pin_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diff = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            model = mterm.getDefaultAntennaModel()
            if model is not None and iterm.isInputSignal():
                gate += sum(area for area, _ in model.getGateArea())
            diff += sum(area for area, _ in mterm.getDiffArea())
        areas[bterm.getName()] = (bterm.getIoType(), gate, diff)
    return areas


def main():
    database = odb.dbDatabase.create()
    database = odb.read_db(database, os.environ["ANTENNA_ODB"])
    block = database.getChip().getBlock()
    areas = pin_areas(block)

    text = open(os.environ["ANTENNA_LEF_IN"]).read()
    if "ANTENNA" in text:
        sys.exit("abstract_antenna: the abstract already holds antenna values")
    written = set()

    def add_areas(match):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND)", body):
            return match.group(0)
        if name not in areas:
            sys.exit(f"abstract_antenna: pin {name} has no net in the database")
        direction, gate, diff = areas[name]
        lines = []
        if diff > 0:
            lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;\n")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;\n")
        if direction == "INPUT" and gate == 0:
            sys.exit(f"abstract_antenna: input {name} reaches no gate")
        head, port, tail = body.partition("    PORT\n")
        if not port:
            sys.exit(f"abstract_antenna: pin {name} has no PORT")
        written.add(name)
        return f"  PIN {name}\n{head}{''.join(lines)}{port}{tail}  END {name}\n"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", add_areas, text, flags=re.S | re.M)
    missing = sorted(set(areas) - written)
    if missing:
        sys.exit(f"abstract_antenna: {len(missing)} pins of the database are not in the abstract: {missing[:5]}")
    with open(os.environ["ANTENNA_LEF_OUT"], "w") as stream:
        stream.write(text)

    inputs = [areas[name] for name in written if areas[name][0] == "INPUT"]
    outputs = [areas[name] for name in written if areas[name][0] == "OUTPUT"]
    print(f"abstract_antenna: {len(written)} pins, {len(inputs)} inputs with gate area "
          f"{min(a[1] for a in inputs):.4f} to {max(a[1] for a in inputs):.4f} um2, "
          f"{sum(1 for a in inputs if a[2] > 0)} of them with diodes; {len(outputs)} outputs with diffusion area "
          f"{min(a[2] for a in outputs):.4f} to {max(a[2] for a in outputs):.4f} um2")


main()
