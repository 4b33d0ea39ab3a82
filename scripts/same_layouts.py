#!/usr/bin/env python3
"""Compare a rebuilt layout with the one a sign-off run read.

A sign-off report (report.json) lists the SHA-256 of every input that the run read. For each input of the build
folder that is a database, netlist, DEF or GDS, the file of the same path under NEW (a fresh clone's root) must
have that checksum. A GDS carries the date of its writing in its header, so one whose bytes differ is compared
shape by shape (KLayout's LayoutDiff) with the file under REF, the root whose build the run read, which must
itself still have the report's checksum. Every compared file prints a line; a missing file, a checksum of REF
that no longer matches the report, or a difference fails.

Usage: $PYTHON_EXE scripts/same_layouts.py REPORT NEW REF
"""
import hashlib
import json
import os
import sys

LAYOUT_SUFFIXES = ('.odb', '.def', '.gds', '.v')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def same_gds(first, second):
    import klayout.db as db
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return db.LayoutDiff().compare(layouts[0], layouts[1], 0)


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    report_path, new_root, ref_root = sys.argv[1:]
    with open(report_path) as stream:
        report = json.load(stream)
    inputs = report.get('inputs')
    if not inputs:
        print(f'FAIL: same layouts: {report_path} lists no inputs')
        return 1
    compared = 0
    failed = 0
    for path, checksum in sorted(inputs.items()):
        if not path.startswith('build/') or not path.endswith(LAYOUT_SUFFIXES):
            continue
        compared += 1
        new = os.path.join(new_root, path)
        if not os.path.isfile(new):
            print(f'FAIL: {path}: missing under {new_root}')
            failed += 1
            continue
        if sha256(new) == checksum:
            print(f'same bytes: {path}')
            continue
        if not path.endswith('.gds'):
            print(f'FAIL: {path}: checksum differs from the sign-off run\'s')
            failed += 1
            continue
        ref = os.path.join(ref_root, path)
        if not os.path.isfile(ref) or sha256(ref) != checksum:
            print(f'FAIL: {path}: the file under {ref_root} is not the one the sign-off run read')
            failed += 1
            continue
        if same_gds(ref, new):
            print(f'same shapes: {path} (bytes differ, header date)')
        else:
            print(f'FAIL: {path}: shapes differ from the sign-off run\'s GDS')
            failed += 1
    if compared == 0:
        print(f'FAIL: same layouts: no layout input in {report_path}')
        return 1
    if failed:
        print(f'FAIL: same layouts: {failed} of {compared} files differ ({report.get("name")})')
        return 1
    print(f'PASS: same layouts: {compared} of {compared} files equal to those of the sign-off run ({report.get("name")})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
