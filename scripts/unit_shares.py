import collections
import os
import re
import sys

# Each unit's part of the synthesized netlist, for the specification's section Sizes and margins.
#   python3 scripts/unit_shares.py build/flow/results/ihp-sg13g2/twill_fde/base/1_2_yosys.v
# A flop belongs to the unit in its name. Any other logic cell belongs to the units whose register, clock gate or
# macro inputs it reaches before the next register, split evenly where it reaches several. Buffers and tie cells are
# left out, as sign-off's size check leaves them out.

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACROS = ("u_rx_window", "u_delay128", "u_delay64", "u_eq_spectrum", "u_dec_spectrum", "u_rx_spectrum0",
          "u_rx_spectrum1", "u_ff_taps", "u_fb_taps")
GROUPS = {"top": "top port registers and reset synchronizers", "u_core_reset": "top port registers and reset "
          "synchronizers", "u_ring_reset": "top port registers and reset synchronizers"}
GROUPS.update({macro: "logic at the SRAM macro pins" for macro in MACROS})

if len(sys.argv) != 2 or not os.path.exists(sys.argv[1]):
    sys.exit("UNIT SHARES FAIL: give the synthesized netlist")
netlist = open(sys.argv[1]).read()
library = open(os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib").read()
area = {m.group(1): float(m.group(2))
        for m in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)', library)}


def is_output(pin):
    return pin in OUTPUTS or pin.startswith(("A_DOUT", "B_DOUT"))


def sequential(master):
    return master.startswith(("sg13g2_dfrbpq", "sg13g2_slgcp", "RM_"))


def left_out(master):
    return master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_tie"))


def unit_of(name):
    match = re.match(r"(u_[a-z0-9_]+)(\.|$)", name)
    unit = match.group(1) if match else "top"
    return GROUPS.get(unit, unit)


# instances and the nets on their pins
cells = {}
driver = {}
for master, name, body in re.findall(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
    name = name.lstrip("\\")
    pins = []
    for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        for net in nets.strip().strip("{}").split(","):
            pins.append((pin, net.strip().lstrip("\\").replace(" ", "")))
    cells[name] = (master, pins)
    for pin, net in pins:
        if is_output(pin):
            driver[net] = name
if not cells:
    sys.exit("UNIT SHARES FAIL: no cells read from " + sys.argv[1])

# trace back from every register, clock gate and macro input to the previous register
reach = collections.defaultdict(set)
for name, (master, pins) in cells.items():
    if not sequential(master):
        continue
    unit = unit_of(name)
    seen = set()
    stack = [net for pin, net in pins if not is_output(pin)]
    while stack:
        cell = driver.get(stack.pop())
        if cell is None or cell in seen or sequential(cells[cell][0]):
            continue
        seen.add(cell)
        reach[cell].add(unit)
        stack.extend(net for pin, net in cells[cell][1] if not is_output(pin))

# shares
count = collections.Counter()
flops = collections.Counter()
unit_area = collections.Counter()
shared = 0
unreached = 0
for name, (master, pins) in cells.items():
    if master.startswith("RM_") or left_out(master):
        continue
    if sequential(master):
        units = {unit_of(name)}
        flops[unit_of(name)] += master.startswith("sg13g2_dfrbpq")
    else:
        units = reach.get(name, set())
        shared += len(units) > 1
        unreached += not units
    for unit in units:
        count[unit] += 1 / len(units)
        unit_area[unit] += area[master] / len(units)
logic = sum(1 for master, pins in cells.values() if not master.startswith("RM_") and not left_out(master))

print(f"{'unit':44s} {'cells':>8s} {'flops':>6s} {'area um2':>10s} {'share':>6s}")
for unit, value in count.most_common():
    print(f"{unit:44s} {value:8,.0f} {flops[unit]:6,d} {unit_area[unit]:10,.0f} {100 * value / logic:5.1f}%")
print(f"{'total':44s} {logic:8,d} {sum(flops.values()):6,d} {sum(unit_area.values()):10,.0f}")
print(f"{shared} cells reach several units; {unreached} reach no register")
if unreached:
    sys.exit("UNIT SHARES FAIL: cells that reach no register are left out of every unit")
