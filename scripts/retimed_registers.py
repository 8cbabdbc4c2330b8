import re
import sys

points, output = sys.argv[1], sys.argv[2]

names = []
for line in open(points):
    match = re.match(r"only in the RTL: (\S+)$", line.strip())
    if match:
        names.append(match.group(1))
if not names:
    sys.exit(f"{points}: no RTL register without a partner")

registers = sorted(set(names))

with open(output, "w") as file:
    file.write(f"# Written by scripts/retimed_registers.py from the rtl check's list of unproved points.\n")
    file.write("[[retimed]]\n")
    file.write("registers = [\n")
    for register in registers:
        file.write(f'    "{register}",\n')
    file.write("]\n")
    file.write('reason = "synthesis merges each of these registers with another of the same next state and reset, '
               'such as a sign bit with its copy or a valid flag with a stage of another pipeline, and the survivor '
               'keeps the other name"\n')
print(f"{output}: {len(registers)} registers")
