import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_DECKS = f"{PDK}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
# The flow's antenna check sees the SRAM macros only as LEF abstracts, without their gates and inner metal, and the
# kit's deck on the GDS protects a whole net once any diode or driver sits on it. The first three edits make each
# layer's ratio count a diode or driver only when the metal up to that layer joins it. The last lets the copy in the
# work folder find the kit's rule values.
EDITS = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    's/{ var =>/{ "d" => diode, var =>/',
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
    f"s|^ *script_dir = .*|script_dir = '{KIT_DECKS}'|",
]
# The strict deck approximates the route's joins, so a ratio may stand up to 10% over its rule's limit, 220 for the
# metal ratio of 200.
MARGIN = 1.1
# the property holding each rule's ratio as the kit's deck names them, for the cumulative rules by layer
RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
# The size and well rules for diodes carry no ratio, so any marker of theirs fails.
SINGLE_RULES = {"Ant.a": ("GatPoly", "ratio"), "Ant.c": ("Cont", "ratio"), "Ant.g": ("Activ", None),
                "Ant.h": ("Activ", None), "Ant.i": ("Activ", None)}


def fail(reason):
    print(f"ANTENNA FAIL {reason}")
    sys.exit(1)


def plural(count):
    return "" if count == 1 else "s"


def write_deck(deck):
    source = os.path.join(KIT_DECKS, "antenna.drc")
    if not os.path.exists(source):
        fail(f"no antenna deck {source}")
    with open(source) as text:
        original = text.read()
    # Each edit must change the kit's deck, or the run would silently be the kit's lenient check.
    for edit in EDITS:
        result = subprocess.run(["sed", "-e", edit, source], capture_output=True, text=True)
        if result.returncode or result.stdout == original:
            fail(f"the edit {edit} does not apply to {source}")
    with open(deck, "w") as out:
        result = subprocess.run(["sed", "-e", "; ".join(EDITS[:3]), "-e", EDITS[3], source], stdout=out)
    if result.returncode:
        fail(f"sed could not write {deck}")


def location(values):
    """The middle of an item's shapes, and the item's untagged values."""
    shapes = [value for value in values if not value.startswith(("[#", "float:", "string:", "text:"))]
    points = [(float(x), float(y)) for value in shapes for x, y in re.findall(r"(-?\d+\.?\d*),(-?\d+\.?\d*)", value)]
    shape = " ".join(value for value in values if not value.startswith("[#")) or "no shape"
    if not points:
        return "-", shape
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return f"{(min(xs) + max(xs)) / 2:.3f},{(min(ys) + max(ys)) / 2:.3f}", shape


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report {report}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        fail(f"{report} is no KLayout report database")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "")
        number = re.search(r"[=:] *(\d+(?:\.\d+)?)\.? *$", category.findtext("description", ""))
        if number:
            limits[name] = float(number.group(1))
    markers = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        properties = {}
        for value in values:
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if tagged:
                properties[tagged.group(1)] = float(tagged.group(2))
        markers.append((rule, values, properties, limits.get(rule)))
    return markers


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a final GDS with the kit's KLayout deck.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="twill_fde")
    parser.add_argument("--work", help="work folder, build/antenna/<GDS name> by default")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    gds = os.path.abspath(arguments.gds)
    if not os.path.isfile(gds):
        fail(f"no GDS {arguments.gds}")
    name = os.path.splitext(os.path.basename(gds))[0]
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "antenna", name))
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict.drc")
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "klayout.log")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)

    print(f"strict antenna deck on {arguments.gds}, top cell {arguments.top}, {arguments.threads} threads")
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    print(f"klayout took {time.time() - start:.0f} s, log {log}")
    if result.returncode:
        with open(log) as text:
            sys.stdout.write("".join(text.readlines()[-20:]))
        fail(f"klayout stopped with exit code {result.returncode}")
    if not os.path.exists(report):
        fail(f"klayout wrote no report {report}")

    failing = standing = unreadable = 0
    places = set()
    for rule, values, properties, limit in read_report(report):
        family, _, layer = rule.partition("_")
        if layer:
            ratio_name = RATIOS.get(layer)
        else:
            layer, ratio_name = SINGLE_RULES.get(family, ("-", None))
        where, shape = location(values)
        places.add(shape)
        ratio = properties.get(ratio_name)
        if ratio is None or limit is None:
            unreadable += 1
            print(f"{rule:16} {layer:10} at {where} um  no ratio in the report, the item holds {shape}  FAIL")
            continue
        if ratio > limit * MARGIN:
            failing += 1
            verdict = "FAIL"
        else:
            standing += 1
            verdict = "stands"
        print(f"{rule:16} {layer:10} at {where} um  ratio {ratio:.1f} limit {limit:g}  {verdict}")

    count = failing + standing + unreadable
    summary = (f"{count} marker{plural(count)} at {len(places)} place{plural(len(places))}, {failing} failing, "
               f"{standing} standing, {unreadable} without a ratio")
    if failing or unreadable:
        fail(summary)
    print(f"ANTENNA PASS {summary}")


if __name__ == "__main__":
    main()
