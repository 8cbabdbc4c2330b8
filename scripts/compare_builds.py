import hashlib
import os
import re
import subprocess
import sys

# Compares two builds of one commit stage by stage, for the run record of a reproduction.
#   python3 scripts/compare_builds.py FIRST/build SECOND/build [--through STAGE]
# A database counts as the same where its bytes are equal, or else where its content is: every instance with its
# master, site, orientation and status, every net with its pins, routing guides and wire length. The synthesized
# netlist is compared without its src attributes, which name the checkout's path, and the GDS without its dates.
# Exit status 1 if any stage differs or is missing.

STAGES = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
          "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts",
          "5_1_grt", "5_2_route", "6_final"]
VARIANTS = [("repair", "6_final"), ("eco", "6_final")]


def content(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    digest = hashlib.sha1()
    for inst in block.getInsts():
        x, y = inst.getLocation()
        digest.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()} "
                      f"{inst.getPlacementStatus()}\n".encode())
    for net in block.getNets():
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        guides = [f"{guide.getLayer().getName()}:{guide.getBox().xMin()},{guide.getBox().yMin()},"
                  f"{guide.getBox().xMax()},{guide.getBox().yMax()}" for guide in net.getGuides()]
        wire = net.getWire()
        length = wire.length() if wire is not None else 0
        digest.update(f"{net.getName()} {' '.join(pins)} {' '.join(guides)} {length}\n".encode())
    return digest.hexdigest()


# inside openroad: print the content digest of one database
if os.environ.get("COMPARE_DB"):
    print("content", content(os.environ["COMPARE_DB"]))
    sys.exit(0)


def gds_digest(path):
    # BGNLIB and BGNSTR records carry the time of writing: hash every record but their dates
    data = open(path, "rb").read()
    digest = hashlib.sha1()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        record = data[offset + 2]
        digest.update(data[offset:offset + 4] if record in (0x01, 0x05) else data[offset:offset + length])
        offset += length
    return digest.hexdigest()


def file_digest(path, strip_src=False):
    if path.endswith(".gds"):
        return gds_digest(path)
    data = open(path, "rb").read()
    if strip_src:
        data = re.sub(rb'\(\* src = "[^"]*" \*\)', b"", data)
    return hashlib.sha1(data).hexdigest()


def content_digest(path):
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                            env=dict(os.environ, COMPARE_DB=os.path.abspath(path)), capture_output=True, text=True)
    found = re.search(r"^content ([0-9a-f]+)$", result.stdout, re.M)
    if result.returncode or not found:
        return None
    return found.group(1)


arguments = sys.argv[1:]
through = None
if "--through" in arguments:
    index = arguments.index("--through")
    through = arguments[index + 1] if index + 1 < len(arguments) else ""
    del arguments[index:index + 2]
if len(arguments) != 2 or (through is not None and through not in STAGES):
    sys.exit("usage: compare_builds.py FIRST_BUILD SECOND_BUILD [--through STAGE]")
roots = [os.path.join(argument, "flow", "results", "ihp-sg13g2", "twill_fde") for argument in arguments]
stages = STAGES[:STAGES.index(through) + 1] if through else STAGES
items = [("synthesized netlist", "base/1_2_yosys.v")]
items += [(stage, f"base/{stage}.odb") for stage in stages]
if not through:
    items += [(f"{variant} {stage}", f"{variant}/{stage}.odb") for variant, stage in VARIANTS]
    items += [(f"{variant} GDS", f"{variant}/6_final.gds") for variant, stage in VARIANTS]

differing = 0
print(f"{'stage':28s} {'first':22s} {'second':22s} result")
for name, relative in items:
    paths = [os.path.join(root, relative) for root in roots]
    if not all(os.path.exists(path) for path in paths):
        print(f"{name:28s} {'':22s} {'':22s} MISSING")
        differing += 1
        continue
    netlist = relative.endswith(".v")
    digests = [file_digest(path, strip_src=netlist) for path in paths]
    result = "same bytes" + (" without src attributes" if netlist else " but dates" if relative.endswith(".gds") else "")
    if digests[0] != digests[1]:
        contents = [None] if netlist or relative.endswith(".gds") else [content_digest(path) for path in paths]
        if len(contents) == 2 and None not in contents and contents[0] == contents[1]:
            result = "same content, other bytes"
        else:
            result = "DIFFERENT"
            differing += 1
    print(f"{name:28s} {digests[0][:20]:22s} {digests[1][:20]:22s} {result}")

print(f"BUILDS {'DIFFER' if differing else 'MATCH'}: {differing} of {len(items)} stages differ or are missing")
sys.exit(1 if differing else 0)
