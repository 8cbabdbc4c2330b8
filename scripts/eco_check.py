"""The ECO's own checks on two layout snapshots (scripts/eco_snapshot.tcl), the base's and the ECO's.

    python3 scripts/eco_check.py count|clock|registers|pins BASE.txt ECO.txt [--table doc/integration.rst]

count: instances added, resized or moved against the base, at most 3% of the base's instances without fill.
clock: every clock cell keeps its master and place, no clock cell is added, and every clock load keeps its net.
registers: registers, clock gates and SRAMs keep their places, except the out_* port registers.
pins: the out_* pins lie on the east edge in the southern third, on Metal3, in the order and at the places of the
ECO's table in the integration guide.
"""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
DIODE = "sg13g2_antennanp"


class Snapshot:
    def __init__(self, path):
        self.insts = {}
        self.clock_nets = {}
        self.clock_loads = {}
        self.pins = {}
        self.port_registers = {}
        self.die = self.core = None
        self.units = None
        ended = False
        text = Path(path).read_text().splitlines()
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "units" and len(words) == 2:
                self.units = int(words[1])
            elif key in ("die", "core") and len(words) == 5:
                setattr(self, key, tuple(int(w) for w in words[1:]))
            elif key == "inst" and len(words) == 7:
                name, master, kind, x, y, orient = words[1:]
                self.insts[name] = (master, kind, int(x), int(y), orient)
            elif key == "clock_net" and len(words) == 3:
                self.clock_nets[words[1]] = words[2]
            elif key == "clock_load" and len(words) == 4:
                self.clock_loads[(words[1], words[2])] = words[3]
            elif key == "pin" and len(words) == 7:
                self.pins.setdefault(words[1], []).append((words[2], *(int(w) for w in words[3:])))
            elif key == "port_register" and len(words) == 3:
                self.port_registers[words[1]] = words[2]
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
        if not ended or self.units is None or self.die is None or self.core is None:
            raise ValueError(f"{path}: snapshot is incomplete")

    def um(self, value):
        return value / self.units


def disturbed(base, eco):
    """Instances other than fill that the ECO added, resized or moved, and those it removed."""
    added, resized, moved, removed = [], [], [], []
    for name, (master, kind, x, y, orient) in eco.insts.items():
        if kind == "fill":
            continue
        if name not in base.insts:
            added.append(name)
            continue
        base_master, _, bx, by, borient = base.insts[name]
        if master != base_master:
            resized.append(name)
        if (x, y, orient) != (bx, by, borient):
            moved.append(name)
    for name, (master, kind, *_rest) in base.insts.items():
        if kind != "fill" and name not in eco.insts:
            removed.append(name)
    return added, resized, moved, removed


def check_count(base, eco, args):
    added, resized, moved, removed = disturbed(base, eco)
    total = sum(1 for item in base.insts.values() if item[1] != "fill")
    names = set(added) | set(resized) | set(moved)
    pct = 100.0 * len(names) / total
    for label, items in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        for name in sorted(items):
            master = (eco.insts.get(name) or base.insts[name])[0]
            print(f"  {label} {name} {master}")
    print(f"instances without fill in the base: {total}")
    print(f"added {len(added)}, resized {len(resized)}, moved {len(moved)}, removed {len(removed)}")
    print(f"disturbed {len(names)} of {total}: {pct:.3f}% (limit {LIMIT_PCT}%)")
    failures = []
    if pct > LIMIT_PCT:
        failures.append(f"{pct:.3f}% of the instances disturbed, above {LIMIT_PCT}%")
    if removed:
        failures.append(f"{len(removed)} instances removed")
    return failures


def clock_cells(snapshot):
    return {driver for driver in snapshot.clock_nets.values() if driver != "-"}


def check_clock(base, eco, args):
    failures = []
    cells = clock_cells(base)
    for name in sorted(cells):
        if name not in eco.insts:
            failures.append(f"clock cell {name} removed")
            continue
        master, _, x, y, orient = base.insts[name]
        now = eco.insts[name]
        if now[0] != master:
            failures.append(f"clock cell {name} resized from {master} to {now[0]}")
        if (now[2], now[3], now[4]) != (x, y, orient):
            failures.append(f"clock cell {name} moved from {base.um(x)} {base.um(y)} to {eco.um(now[2])} {eco.um(now[3])}")
    for name in sorted(clock_cells(eco) - cells):
        failures.append(f"clock cell {name} ({eco.insts[name][0]}) added")
    for net in sorted(set(eco.clock_nets) - set(base.clock_nets)):
        failures.append(f"clock net {net} added")
    for (inst, pin), net in sorted(base.clock_loads.items()):
        now = eco.clock_loads.get((inst, pin))
        if now != net:
            failures.append(f"clock load {inst}/{pin} moved from {net} to {now or 'no clock net'}")
    diodes = 0
    for (inst, pin), net in sorted(eco.clock_loads.items()):
        if (inst, pin) in base.clock_loads:
            continue
        if eco.insts[inst][0] == DIODE:
            diodes += 1
            print(f"  note: antenna diode {inst} on {net}")
            continue
        failures.append(f"clock load {inst}/{pin} added on {net}")
    print(f"clock cells {len(cells)}, clock nets {len(base.clock_nets)}, clock loads {len(base.clock_loads)}, "
          f"antenna diodes added on clock nets {diodes}")
    return failures


def check_registers(base, eco, args):
    failures = []
    allowed = {name for name in eco.port_registers.values() if name != "-"}
    if len(allowed) != len(eco.port_registers) or not allowed:
        failures.append("an out_* pin has no port register")
    held = 0
    moved_ports = 0
    for name, (master, kind, x, y, orient) in sorted(base.insts.items()):
        if kind not in ("register", "macro"):
            continue
        now = eco.insts.get(name)
        if now is None:
            failures.append(f"{kind} {name} removed")
            continue
        if (now[2], now[3], now[4]) == (x, y, orient):
            held += 1
            continue
        if name in allowed:
            moved_ports += 1
            continue
        failures.append(f"{kind} {name} moved from {base.um(x)} {base.um(y)} to {eco.um(now[2])} {eco.um(now[3])}")
    print(f"registers, clock gates and macros in place {held}, port registers moved {moved_ports} of {len(allowed)}")
    return failures


def read_table(path):
    """The rows of the ECO's pin table: bit order, port, layer, pitch and centre, south to north."""
    text = Path(path).read_text()
    match = re.search(r"^ECO revision\n~+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no section 'ECO revision'")
    rows = []
    for line in match.group(1).splitlines():
        row = re.match(r"^   \* -(?: (.*))?$", line)
        cell = re.match(r"^     -(?: (.*))?$", line)
        if row:
            rows.append([(row.group(1) or "").strip()])
        elif cell and rows:
            rows[-1].append((cell.group(1) or "").strip())
        elif line.strip() and not line.startswith(("..", "   :")) and rows:
            raise ValueError(f"{path}: unparsed table line: {line}")
    if not rows:
        raise ValueError(f"{path}: no table under 'ECO revision'")
    header, body = rows[0], rows[1:]
    if header[:2] != ["Bit", "Port"] or len(body) == 0:
        raise ValueError(f"{path}: the ECO table's header is {header}")
    table = []
    for cells in body:
        if len(cells) != 5:
            raise ValueError(f"{path}: unparsed row {cells}")
        bit, port, layer, pitch, centre = cells
        table.append((int(bit), port.strip("`"), layer, pitch, float(centre)))
    return table


def check_pins(base, eco, args):
    failures = []
    table = read_table(args.table)
    die_x0, die_y0, die_x1, die_y1 = eco.die
    boundary = die_y0 + (die_y1 - die_y0) / 3.0
    track = round(0.42 * eco.units)
    names = set(eco.pins)
    if {row[1] for row in table} != names:
        failures.append(f"the table names {len(table)} ports and the layout {len(names)}: "
                        f"{sorted({row[1] for row in table} ^ names)}")
    if [row[0] for row in table] != list(range(len(table))):
        failures.append("the table's bit order does not run from 0 upwards")
    centres = []
    for bit, port, layer, pitch, centre in table:
        shapes = eco.pins.get(port, [])
        if len(shapes) != 1:
            failures.append(f"{port} has {len(shapes)} shapes")
            continue
        shape_layer, x0, y0, x1, y1 = shapes[0]
        y = (y0 + y1) / 2
        centres.append((y, bit, port))
        if shape_layer != layer or layer != "Metal3":
            failures.append(f"{port} on {shape_layer}, the table says {layer}")
        if x1 != die_x1:
            failures.append(f"{port} at x {eco.um(x1)}, not on the east edge at {eco.um(die_x1)}")
        if y1 > boundary or y0 < die_y0:
            failures.append(f"{port} at y {eco.um(y)}, outside the southern third below {eco.um(boundary):.2f}")
        if abs(y - centre * eco.units) > 1:
            failures.append(f"{port} at y {eco.um(y)}, the table says {centre}")
        if y % track:
            failures.append(f"{port} at y {eco.um(y)}, off the Metal3 tracks")
    ordered = [port for _, _, port in sorted(centres)]
    expected = [row[1] for row in table]
    if ordered != expected:
        failures.append("the pins south to north are not in the table's order")
    for (a, _, first), (b, _, second) in zip(sorted(centres), sorted(centres)[1:]):
        if (b - a) % track:
            failures.append(f"{first} to {second} is {eco.um(b - a)} um, no whole number of tracks")
    print(f"out_* pins {len(centres)}, south to north from {eco.um(min(centres)[0]) if centres else '-'} "
          f"to {eco.um(max(centres)[0]) if centres else '-'} um, southern third below {eco.um(boundary):.2f} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("check", choices=["count", "clock", "registers", "pins"])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--table", default=str(Path(__file__).resolve().parent.parent / "doc" / "integration.rst"))
    args = parser.parse_args()
    label = f"ECO {args.check.upper()}"
    try:
        base = Snapshot(args.base)
        eco = Snapshot(args.eco)
        failures = {"count": check_count, "clock": check_clock, "registers": check_registers,
                    "pins": check_pins}[args.check](base, eco, args)
    except (OSError, ValueError) as error:
        print(f"{label} FAIL {error}")
        return 1
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"{label} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
