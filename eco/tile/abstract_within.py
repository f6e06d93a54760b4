#!/usr/bin/env python3
"""The ECO's tile abstract against release 1.1's.

Release 1.1's top keeps its wires, which are legal against release 1.1's
tile abstract, so the ECO's tile abstract must offer the top no less room:
the same macro name, size and pins (names, directions, layers and shapes),
and on every layer obstructions that lie inside release 1.1's obstruction
on that layer (eco/tile/bands.tcl keeps the new wires there).

  abstract_within.py NEW.lef OLD.lef      exit 0 when NEW lies within OLD
  abstract_within.py --grow UM IN OUT     writes IN with every obstruction
                                          grown by UM at its lower edge, the
                                          bad input of make eco-tile-abstract-fail

A LEF that cannot be read (no macro, more than one, a line of the OBS
section that is not a LAYER or a RECT, no obstruction) is an error.
"""
import re
import sys


def parse(path):
    with open(path) as f:
        text = f.read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise SystemExit(f"abstract: {path} holds {len(macros)} macros, not one")
    name = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"abstract: no SIZE in {path}")
    obs = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
    if not obs:
        raise SystemExit(f"abstract: no OBS section in {path}")
    rects = {}
    layer = None
    for line in obs.group(1).split("\n"):
        m = re.match(r"^\s*LAYER\s+(\S+)\s*;\s*$", line)
        if m:
            layer = m.group(1)
            continue
        m = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if m and layer is not None:
            rects.setdefault(layer, []).append(tuple(float(v) for v in m.groups()))
            continue
        if line.strip():
            raise SystemExit(f"abstract: unparsed line in the OBS section of {path}: {line.strip()}")
    if not rects:
        raise SystemExit(f"abstract: no obstruction in {path}")
    # Everything from the first PIN to the OBS section: pins as written.
    pins_start = text.find("\n  PIN ")
    if pins_start < 0:
        raise SystemExit(f"abstract: no PIN in {path}")
    pins = text[pins_start:obs.start()]
    return name, size.groups(), pins, rects


def inside(rect, boxes):
    x1, y1, x2, y2 = rect
    return any(bx1 <= x1 and by1 <= y1 and x2 <= bx2 and y2 <= by2 for bx1, by1, bx2, by2 in boxes)


def check(new_path, old_path):
    new_name, new_size, new_pins, new_rects = parse(new_path)
    old_name, old_size, old_pins, old_rects = parse(old_path)
    faults = []
    if new_name != old_name:
        faults.append(f"macro {new_name}, release 1.1's is {old_name}")
    if new_size != old_size:
        faults.append(f"size {' by '.join(new_size)}, release 1.1's is {' by '.join(old_size)}")
    if new_pins != old_pins:
        faults.append("pins differ from release 1.1's")
    for layer, rects in sorted(new_rects.items()):
        for rect in rects:
            if not inside(rect, old_rects.get(layer, [])):
                faults.append(f"obstruction {' '.join(f'{v:g}' for v in rect)} on {layer} "
                              f"is not inside release 1.1's ({'; '.join(' '.join(f'{v:g}' for v in r) for r in old_rects.get(layer, [])) or 'none'})")
    count = sum(len(r) for r in new_rects.values())
    if faults:
        for fault in faults:
            print(f"abstract: FAIL {fault}")
        return 1
    print(f"abstract: PASS {new_path}: macro {new_name}, size and pins as release 1.1's, "
          f"{count} obstructions on {len(new_rects)} layers inside release 1.1's")
    return 0


def grow(um, in_path, out_path):
    with open(in_path) as f:
        text = f.read()
    obs = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\s*\n", text, re.S)
    if not obs:
        raise SystemExit(f"abstract: no OBS section in {in_path}")

    def lower(m):
        x1, y1, x2, y2 = (float(v) for v in m.groups())
        return f"RECT  {x1:g} {max(0.0, y1 - um):g} {x2:g} {y2:g} ;"

    body, n = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", lower, obs.group(1))
    if n == 0:
        raise SystemExit(f"abstract: no obstruction in {in_path}")
    with open(out_path, "w") as f:
        f.write(text[:obs.start(1)] + body + text[obs.end(1):])
    print(f"abstract: {n} obstructions of {in_path} grown by {um:g} um into {out_path}")
    return 0


if __name__ == "__main__":
    args = sys.argv[1:]
    if len(args) == 4 and args[0] == "--grow":
        sys.exit(grow(float(args[1]), args[2], args[3]))
    if len(args) == 2:
        sys.exit(check(*args))
    raise SystemExit(__doc__)
