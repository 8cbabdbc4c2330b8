import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBERTY = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{{}}_typ_1p20V_25C.lib"
CHAINS = 8
CHAIN_CLOCK = ["clk"] * 7 + ["ring_clk"]
# bits shifted beyond twice the longest chain in each segment
MARGIN = 64


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        with open(log) as text:
            sys.stdout.write("".join(text.readlines()[-20:]))
        sys.exit(f"SCAN FLUSH FAIL {command[0]} stopped, see {log}")


def write_netlist(odb, work):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"))
    return netlist


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_pins(body):
    """The pin connections of one instance, {pin: net text}, for scalar connections and concatenations alike."""
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        open_at = body.index("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        index = open_at
        escaped = False
        while True:
            character = body[index]
            if escaped:
                escaped = not character.isspace()
            elif character == "\\":
                escaped = True
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = (body[open_at + 1:index], open_at + 1, index)
        position = index + 1


def parse_netlist(path):
    """Instances as {name: (cell, {pin: net})}, and the assign aliases {left: right}."""
    with open(path) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    instances = {}
    aliases = {}
    for statement in source.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[name(left)] = name(right)
            continue
        cell, rest = statement.split(None, 1)
        if rest.startswith("\\"):
            instance, body = rest[1:].split(None, 1)
        else:
            instance, body = rest.split("(", 1)
            body = "(" + body
        instances[instance.strip()] = (cell, {pin: name(net) for pin, (net, _, _) in split_pins(body).items()})
    return instances, aliases


def module_pins(models):
    """{module: (inputs, outputs, sequential)} from Verilog models."""
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", models, re.M | re.S):
        text = match.group(0)
        inputs = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
        outputs = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M))
        found[match.group(1)] = (inputs, outputs, "always" in text)
    return found


def write_models(instances, work):
    """Cell models from the kit's Liberty, blackboxes for the macros, the bench's clock gate model."""
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"))
    clock_gate = os.path.join(BENCH, "sg13g2_slgcp_1.v")
    with open(cells) as text:
        models = text.read()
    # Yosys leaves the clock gate without a function (a statetable): the bench brings its own model
    models = re.sub(r"^module sg13g2_slgcp_1\(.*?^endmodule\n", "", models, flags=re.M | re.S)
    with open(clock_gate) as text:
        known = module_pins(models + text.read())
    files = [cells, clock_gate]
    with open(cells, "w") as out:
        out.write(models)

    used = {cell for cell, _ in instances.values()}
    macros = sorted(cell for cell in used - set(known) if os.path.exists(MACRO_LIBERTY.format(cell)))
    if macros:
        stubs = os.path.join(work, "macros.v")
        libraries = " ".join(MACRO_LIBERTY.format(cell) for cell in macros)
        run(["yosys", "-q", "-p", f"read_liberty -lib {libraries}; write_verilog -blackboxes -noattr {stubs}"],
            os.path.join(work, "macros.log"))
        files.append(stubs)
        with open(stubs) as text:
            known.update(module_pins(text.read()))

    # physical cells (fill, taps) carry no signal; anything else unknown cannot be simulated
    physical = os.path.join(work, "physical.v")
    with open(physical, "w") as out:
        for cell in sorted(used - set(known)):
            if any(pins for kind, pins in instances.values() if kind == cell):
                sys.exit(f"SCAN FLUSH FAIL no model for {cell}")
            out.write(f"module {cell}();\nendmodule\n")
            known[cell] = (set(), set(), False)
    files.append(physical)
    return files, known


# The expected lengths come from the netlist, not from the simulation, so that a chain that loses or gains a register
# fails the flush.
def trace_chains(instances, aliases, known):
    """Each chain's registers from scan_in to scan_out, with the parity of inversions on the way."""
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in known[cell][1]:
                drivers[net] = (instance, pin)
    chains = []
    failures = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        members = []
        inversions = 0
        seen = set()
        while net != f"scan_in[{chain}]":
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers or net in seen:
                failures.append(f"chain {chain}: the trace stops at net {net} after {len(members)} registers")
                break
            seen.add(net)
            instance, pin = drivers[net]
            cell, pins = instances[instance]
            if "SCD" in pins and pin == "Q":
                members.append(instance)
                net = pins["SCD"]
            elif set(pins) == {"A", pin} and re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                inversions += cell.startswith("sg13g2_inv")
                net = pins["A"]
            else:
                failures.append(f"chain {chain}: the trace meets {cell} {instance} at net {net}")
                break
        members.reverse()
        chains.append((members, inversions % 2))

    # every register belongs to exactly one chain
    chained = [member for members, _ in chains for member in members]
    registers = [instance for instance, (cell, pins) in instances.items()
                 if known[cell][2] and "GCLK" not in known[cell][1]]
    if len(set(chained)) != len(chained):
        failures.append("a register sits on two chains")
    missing = sorted(set(registers) - set(chained))
    if missing:
        failures.append(f"{len(missing)} of {len(registers)} registers are on no chain, e.g. {missing[0]}")
    return chains, failures, len(registers)


def break_chain(netlist, chains, chain, work):
    """A copy of the netlist with the scan input of the chain's middle register tied low."""
    members, _ = chains[chain]
    if not members:
        sys.exit(f"SCAN FLUSH FAIL chain {chain} has no register to cut")
    victim = members[len(members) // 2]
    with open(netlist) as text:
        source = text.read()
    start = re.search(r"\s\\?" + re.escape(victim) + r"\s*\(", source).end() - 1
    body = source[start:source.index(";", start)]
    _, begin, end = split_pins(body)["SCD"]
    source = source[:start + begin] + "1'b0" + source[start + end:]
    broken = os.path.join(work, "netlist_broken.v")
    with open(broken, "w") as out:
        out.write(source)
    print(f"chain {chain} cut: the scan input of {victim} (register {len(members) // 2 + 1} of {len(members)}) "
          "is tied low")
    return broken


def segments(chains):
    """Shift segments as (label, clk runs, ring_clk runs, cycles): both clocks, then each alone."""
    longest = {clock: max([len(members) for (members, _), owner in zip(chains, CHAIN_CLOCK) if owner == clock] or [0])
               for clock in ("clk", "ring_clk")}
    both = max(longest.values())
    return [("both clocks", True, True, 2 * both + MARGIN),
            ("clk alone", True, False, 2 * longest["clk"] + MARGIN),
            ("ring_clk alone", False, True, 2 * longest["ring_clk"] + MARGIN)]


def simulate(netlist, models, pattern, work, label, jobs):
    build = os.path.join(work, f"obj_{label}")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--top-module", "scan_flush_tb", "-j", str(jobs), "--Mdir", build, "-CFLAGS", "-O1",
         os.path.join(BENCH, "scan_flush_tb.sv"), *models, netlist], os.path.join(work, f"compile_{label}.log"))
    pattern_file = os.path.join(work, f"pattern_{label}.hex")
    result_file = os.path.join(work, f"result_{label}.hex")
    with open(pattern_file, "w") as out:
        for clk_pulse, ring_pulse, bits in pattern:
            out.write(f"{(clk_pulse << 9) | (ring_pulse << 8) | bits:03x}\n")
    if os.path.exists(result_file):
        os.remove(result_file)
    run([os.path.join(build, "Vscan_flush_tb"), f"+cycles={len(pattern)}", f"+pattern={pattern_file}",
         f"+result={result_file}"], os.path.join(work, f"simulation_{label}.log"))
    with open(result_file) as text:
        observed = [int(line, 16) for line in text if line.strip()]
    if len(observed) != len(pattern):
        sys.exit(f"SCAN FLUSH FAIL the simulation wrote {len(observed)} of {len(pattern)} cycles")
    return observed


def check_chain(chain, length, inversion, pattern, observed, plan):
    """Mismatches and compared bits against a shift register of the traced length, and the lag seen while both
    clocks run (None if the output follows the input at no lag)."""
    clock_bit = 0 if CHAIN_CLOCK[chain] == "clk" else 1
    state = [None] * length
    compared = 0
    mismatches = []
    for cycle, (cycle_pattern, out) in enumerate(zip(pattern, observed)):
        bit = (out >> chain) & 1
        expected = state[-1] if length else (cycle_pattern[2] >> chain) & 1
        if expected is not None:
            compared += 1
            if bit != expected ^ inversion:
                mismatches.append(cycle)
        if cycle_pattern[clock_bit] and length:
            state = [(cycle_pattern[2] >> chain) & 1] + state[:-1]

    cycles = plan[0][3]
    inputs = [(bits >> chain) & 1 for _, _, bits in pattern[:cycles]]
    outputs = [((out >> chain) & 1) ^ inversion for out in observed[:cycles]]
    lag = next((delay for delay in range(1, cycles - MARGIN)
                if outputs[delay:] == inputs[:cycles - delay]), None)
    return mismatches, compared, lag


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of the "
                                     "stitched netlist; each must return it at scan_out after its traced length.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", default=os.path.join(ROOT, "build", "flow", "final.odb"))
    source.add_argument("--netlist")
    parser.add_argument("--break", dest="cut", type=int, choices=range(CHAINS), metavar="CHAIN",
                        help="tie the scan input of the chain's middle register low; the flush must then fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_flush"))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        print(f"netlist {netlist}")
    else:
        if not os.path.exists(arguments.odb):
            sys.exit(f"SCAN FLUSH FAIL no database {arguments.odb}")
        print(f"database {os.path.abspath(arguments.odb)}")
        netlist = write_netlist(os.path.abspath(arguments.odb), arguments.work)

    instances, aliases = parse_netlist(netlist)
    models, known = write_models(instances, arguments.work)
    chains, failures, registers = trace_chains(instances, aliases, known)
    for failure in failures:
        print(failure)
    label = "intact"
    if arguments.cut is not None:
        netlist = break_chain(netlist, chains, arguments.cut, arguments.work)
        label = f"broken{arguments.cut}"

    generator = random.Random(arguments.seed)
    plan = segments(chains)
    pattern = [(int(clk_runs), int(ring_runs), generator.getrandbits(CHAINS))
               for _, clk_runs, ring_runs, cycles in plan for _ in range(cycles)]
    observed = simulate(netlist, models, pattern, arguments.work, label, arguments.jobs)

    print(f"{registers} registers; segments: " + ", ".join(f"{name} {cycles} cycles" for name, _, _, cycles in plan))
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'lag':>6} {'compared':>8} {'errors':>6}  result")
    for chain, (members, inversion) in enumerate(chains):
        mismatches, compared, lag = check_chain(chain, len(members), inversion, pattern, observed, plan)
        passed = not mismatches and lag == len(members) and compared > 2 * len(members)
        print(f"{chain:>5} {CHAIN_CLOCK[chain]:>8} {len(members):>6} {str(lag):>6} {compared:>8} {len(mismatches):>6}  "
              f"{'pass' if passed else 'FAIL'}{' (inverted)' if inversion else ''}")
        if mismatches:
            print(f"      first mismatch in cycle {mismatches[0]}")
        if not passed:
            failures.append(f"chain {chain}")
    if failures:
        print(f"SCAN FLUSH FAIL {len(failures)} failure(s)")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
