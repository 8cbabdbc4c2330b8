"""Writes one bad ECO snapshot for each of the ECO's own checks, from a good one.

    python3 tests/cases/eco_bad/make_bad.py ECO.txt OUT_DIR

count.txt moves 4% of the instances without fill; clock.txt resizes a clock cell and hangs a clock load on another
clock net; registers.txt moves a register that is no port register; pins.txt swaps two out_* pins and lifts one
into the middle third.
"""

import sys
from pathlib import Path


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    lines = source.read_text().splitlines()
    ports = {line.split()[2] for line in lines if line.startswith("port_register ")}
    cells = [i for i, line in enumerate(lines) if line.startswith("inst ") and line.split()[3] != "fill"]
    registers = [i for i in cells if lines[i].split()[3] == "register" and lines[i].split()[1] not in ports]
    drivers = {line.split()[2] for line in lines if line.startswith("clock_net ")} - {"-"}
    clock_nets = [line.split()[1] for line in lines if line.startswith("clock_net ")]
    pins = [i for i, line in enumerate(lines) if line.startswith("pin ")]

    def moved(line, dx=480):
        words = line.split()
        words[4] = str(int(words[4]) + dx)
        return " ".join(words)

    bad = list(lines)
    for i in cells[: len(cells) * 4 // 100 + 1]:
        bad[i] = moved(bad[i])
    (out / "count.txt").write_text("\n".join(bad) + "\n")

    bad = list(lines)
    driver = sorted(drivers)[0]
    for i, line in enumerate(bad):
        words = line.split()
        if words[0] == "inst" and words[1] == driver:
            words[2] = "sg13g2_buf_1" if words[2] != "sg13g2_buf_1" else "sg13g2_buf_2"
            bad[i] = " ".join(words)
    load = next(i for i, line in enumerate(bad) if line.startswith("clock_load "))
    words = bad[load].split()
    words[3] = next(net for net in clock_nets if net != words[3])
    bad[load] = " ".join(words)
    (out / "clock.txt").write_text("\n".join(bad) + "\n")

    bad = list(lines)
    bad[registers[0]] = moved(bad[registers[0]])
    (out / "registers.txt").write_text("\n".join(bad) + "\n")

    bad = list(lines)
    first, second = bad[pins[0]].split(), bad[pins[1]].split()
    first[4:7:2], second[4:7:2] = second[4:7:2], first[4:7:2]
    bad[pins[0]], bad[pins[1]] = " ".join(first), " ".join(second)
    third = bad[pins[2]].split()
    third[4], third[6] = str(int(third[4]) + 500000), str(int(third[6]) + 500000)
    bad[pins[2]] = " ".join(third)
    (out / "pins.txt").write_text("\n".join(bad) + "\n")


if __name__ == "__main__":
    main()
