import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

# Plain python3 has no odb module: run again inside openroad, which has it.
if odb is None:
    parser = argparse.ArgumentParser(description="Floorplan, utilization, pin sides and scan chains of a database.")
    parser.add_argument("database", nargs="?", default="build/flow/place.odb")
    parser.add_argument("--revision", choices=("base", "eco"), default="base",
                        help="the revision whose pin sides apply: the ECO's out_* pins lie in the southern third")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.database):
        sys.exit(f"FAIL no database {arguments.database}")
    environment = dict(os.environ, CHECK_FLOORPLAN_DB=os.path.abspath(arguments.database),
                       CHECK_FLOORPLAN_REVISION=arguments.revision)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                            env=environment)
    sys.exit(result.returncode)

MACROS = {
    "u_rx_window": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "R0"),
    "u_delay128": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "R0"),
    "u_delay64": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "R0"),
    "u_eq_spectrum": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "R0"),
    "u_dec_spectrum": ("RM_IHPSG13_1P_256x64_c2_bm_bist", "R0"),
    "u_rx_spectrum0": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "MX"),
    "u_rx_spectrum1": ("RM_IHPSG13_1P_256x32_c2_bm_bist", "MX"),
    "u_ff_taps": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "MX"),
    "u_fb_taps": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "MX"),
}
# the edge that carries the signal pins, by orientation
PIN_EDGE = {"R0": "south", "MX": "north", "R90": "east", "R270": "west"}
UTILIZATION_LIMIT = 0.62
CHANNEL_MIN = 40.0
HALO_X = 4.8
HALO_Y = 3.78
SCAN_MASTERS = re.compile(r"sg13g2_sdf")
# the third of the east edge, counted from the south, that carries the out_* pins
OUTPUT_THIRD = {"base": 1, "eco": 0}

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


revision = os.environ.get("CHECK_FLOORPLAN_REVISION", "base")
print(f"database {os.environ['CHECK_FLOORPLAN_DB']}, {revision} revision")
output_third = OUTPUT_THIRD[revision]
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CHECK_FLOORPLAN_DB"])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def microns(value):
    return value / unit


def box_of(shape):
    return (microns(shape.xMin()), microns(shape.yMin()), microns(shape.xMax()), microns(shape.yMax()))


die = box_of(block.getDieArea())
core = box_of(block.getCoreArea())

# macros by wrapper instance, master and orientation
macro_boxes = {}
for wrapper, (master, orient) in MACROS.items():
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and inst.getName().startswith(wrapper + ".")]
    if len(found) != 1:
        check(f"macro {wrapper}", False, f"{len(found)} instances of {master}")
        continue
    inst = found[0]
    box = box_of(inst.getBBox())
    macro_boxes[wrapper] = (box, orient)
    inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
    check(f"macro {wrapper}", inst.getOrient() == orient and inside and inst.isFixed(),
          f"{inst.getOrient()} at ({box[0]:.2f}, {box[1]:.2f}), {'fixed' if inst.isFixed() else 'not fixed'},"
          f" {'inside' if inside else 'outside'} the core")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


names = list(macro_boxes)
clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
           if overlap(macro_boxes[a][0], macro_boxes[b][0])]
check("macro overlap", not clashes, f"{len(clashes)} overlapping pairs {clashes}")


# channels where signal pins face signal pins
def facing_gap(a, b):
    (box_a, orient_a), (box_b, orient_b) = macro_boxes[a], macro_boxes[b]
    edge_a, edge_b = PIN_EDGE[orient_a], PIN_EDGE[orient_b]
    pairs = {("north", "south"): (box_b[1] - box_a[3], 0), ("south", "north"): (box_a[1] - box_b[3], 0),
             ("east", "west"): (box_b[0] - box_a[2], 1), ("west", "east"): (box_a[0] - box_b[2], 1)}
    if (edge_a, edge_b) not in pairs:
        return None
    gap, axis = pairs[(edge_a, edge_b)]
    if gap < 0:
        return None
    if axis == 0 and not (box_a[0] < box_b[2] and box_b[0] < box_a[2]):
        return None
    if axis == 1 and not (box_a[1] < box_b[3] and box_b[1] < box_a[3]):
        return None
    return gap


gaps = [(a, b, facing_gap(a, b)) for i, a in enumerate(names) for b in names[i + 1:]]
gaps = [(a, b, gap) for a, b, gap in gaps if gap is not None]
narrow = [(a, b, round(gap, 2)) for a, b, gap in gaps if gap < CHANNEL_MIN]
check("pin channels", not narrow,
      f"{len(gaps)} facing pairs, narrowest {min((g for _, _, g in gaps), default=0):.1f} um, under {CHANNEL_MIN} um: {narrow}")

# utilization and keep-outs
core_area = (core[2] - core[0]) * (core[3] - core[1])
macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b, _ in macro_boxes.values())
cell_area = 0.0
intruders = []
unplaced = 0
halos = [(b[0] - HALO_X, b[1] - HALO_Y, b[2] + HALO_X, b[3] + HALO_Y) for b, _ in macro_boxes.values()]
north_gap = None
if "u_rx_window" in macro_boxes and "u_delay128" in macro_boxes:
    west, east = macro_boxes["u_rx_window"][0], macro_boxes["u_delay128"][0]
    north_gap = (west[2], west[1], east[0], core[3])
keep_outs = halos + ([north_gap] if north_gap else [])
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    box = box_of(inst.getBBox())
    if master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
    if any(overlap(box, k) for k in keep_outs):
        intruders.append(inst.getName())
utilization = (cell_area + macro_area) / core_area
free_utilization = cell_area / (core_area - macro_area)
check("utilization", utilization <= UTILIZATION_LIMIT and unplaced == 0,
      f"{utilization:.3f} of the core ({free_utilization:.3f} of the area outside macros), limit {UTILIZATION_LIMIT},"
      f" {unplaced} unplaced cells, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
check("keep-outs", not intruders, f"{len(intruders)} cells in macro halos or the pin gap {intruders[:5]}")


# pins by edge
def pin_place(bterm):
    pins = bterm.getBPins()
    if not pins or str(bterm.getFirstPinPlacementStatus()).upper() in ("NONE", "UNPLACED"):
        return None
    box = box_of(pins[0].getBBox())
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    edge = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
               key=lambda item: item[1])[0]
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    return edge, x, y, layer


height = die[3] - die[1]
rules = [
    (re.compile(r"sym_"), "west", lambda x, y: die[1] + height / 3 <= y <= die[1] + 2 * height / 3),
    (re.compile(r"out_"), "east",
     lambda x, y: die[1] + output_third * height / 3 <= y <= die[1] + (output_third + 1) * height / 3),
    (re.compile(r"(clk|rst_n|ring_clk|ring_rst_n|ring_in_|ring_out_)"), "north",
     lambda x, y: north_gap is not None and north_gap[0] <= x <= north_gap[2]),
    (re.compile(r"(scan_|test_mode)"), "south", lambda x, y: True),
]
misplaced = []
count = 0
output_heights = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    count += 1
    name = bterm.getName()
    place = pin_place(bterm)
    rule = next((r for r in rules if r[0].match(name)), None)
    if place is None or rule is None:
        misplaced.append(f"{name} unplaced or unplanned")
        continue
    edge, x, y, layer = place
    if name.startswith("out_"):
        output_heights.append(y)
    if edge != rule[1] or not rule[2](x, y) or layer not in ("Metal2", "Metal3"):
        misplaced.append(f"{name} {edge} ({x:.1f}, {y:.1f}) {layer}")
output_span = f"{min(output_heights):.1f} to {max(output_heights):.1f} um" if output_heights else "none placed"
check("pin sides", not misplaced, f"{count} signal pins, out_* at y {output_span} of {height:.1f} um,"
      f" misplaced {misplaced[:6]}")


# scan chains, traced through buffers from scan_in to scan_out
def loads(net):
    return [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, pin_name):
    found = []
    for iterm in loads(net):
        if iterm.getMTerm().getName() == pin_name:
            found.append(iterm)
        elif iterm.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            found.extend(through_buffers(iterm.getInst().findITerm("X").getNet(), pin_name))
    return found


def reaches_port(net, port, depth=0):
    if net is None or depth > 8:
        return False
    if any(b.getName() == port for b in net.getBTerms()):
        return True
    for iterm in loads(net):
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            if reaches_port(iterm.getInst().findITerm("X").getNet(), port, depth + 1):
                return True
    return False


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        upstream = cell.findITerm("CLK") or cell.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


scan_registers = {inst.getName(): inst for inst in block.getInsts() if SCAN_MASTERS.match(inst.getMaster().getName())}
enable = block.findBTerm("scan_en")
enabled = {i.getInst().getName() for i in through_buffers(enable.getNet(), "SCE")} if enable and enable.getNet() else set()
check("scan enable", set(scan_registers) <= enabled,
      f"{len(enabled & set(scan_registers))} of {len(scan_registers)} scan registers on scan_en")

chained = set()
for chain in range(8):
    port_in = block.findBTerm(f"scan_in[{chain}]")
    members = []
    problem = ""
    heads = through_buffers(port_in.getNet(), "SCD") if port_in and port_in.getNet() else []
    if len(heads) != 1:
        problem = f"scan_in reaches {len(heads)} scan inputs"
    else:
        inst = heads[0].getInst()
        while inst is not None and len(members) <= len(scan_registers):
            members.append(inst)
            following = [i for i in through_buffers(inst.findITerm("Q").getNet(), "SCD")]
            if len(following) > 1:
                problem = f"{inst.getName()} feeds {len(following)} scan inputs"
                break
            inst = following[0].getInst() if following else None
        if not problem and not reaches_port(members[-1].findITerm("Q").getNet(), f"scan_out[{chain}]"):
            problem = f"last register {members[-1].getName()} does not reach scan_out[{chain}]"
    clock = "ring_clk" if chain == 7 else "clk"
    wrong = [m.getName() for m in members if clock_source(m) != clock]
    tail = members[-1].getName() if members else ""
    if "first_stage" in tail:
        problem = problem or f"ends on a synchronizer's first stage {tail}"
    repeated = chained & {m.getName() for m in members}
    chained |= {m.getName() for m in members}
    check(f"scan chain {chain}", members and not problem and not wrong and not repeated,
          f"{len(members)} registers on {clock}{', ' + problem if problem else ''}"
          f"{', other clock: ' + str(wrong[:3]) if wrong else ''}{', repeated' if repeated else ''}")
missing = set(scan_registers) - chained
plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
check("scan coverage", not missing and not plain,
      f"{len(chained)} of {len(scan_registers)} scan registers chained, {len(plain)} registers without scan")

# clock gates kept from the RTL, each driving registers
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_slgcp_1"]
idle = [gate.getName() for gate in gates if not loads(gate.findITerm("GCLK").getNet())]
check("clock gates", len(gates) >= 4 and not idle, f"{len(gates)} sg13g2_slgcp_1, without loads {idle}")

# routing layers and supply
tech = database.getTech()
top_layer = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else None
layer_name = tech.findRoutingLayer(top_layer).getName() if top_layer and top_layer > 0 else "not recorded"
check("routing layers", layer_name in ("Metal5", "not recorded"), f"top signal layer {layer_name}")
supply_layers = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    layers = set()
    pins = set()
    if net:
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    pins.add(shape.getTechLayer().getName())
    supply_layers[net_name] = (sorted(layers), sorted(pins))
grid_ok = all("TopMetal2" not in layers and {"Metal1", "Metal5", "TopMetal1"} <= set(layers) and pins == ["TopMetal1"]
              for layers, pins in supply_layers.values())
check("supply grid", grid_ok, f"straps and pins {supply_layers}")

print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} failing checks {failures}")
sys.exit(1 if failures else 0)
