import argparse
import os
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def kit_layers():
    """The kit's drawing layers, {name: (layer, datatype)}."""
    layers = {}
    for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
        name, source = entry.findtext("name", ""), entry.findtext("source", "")
        if name.endswith(".drawing") and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            layers[name[: -len(".drawing")]] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description="A one-gate layout for the antenna check.")
    parser.add_argument("gds", help="the GDS to write")
    parser.add_argument("--good", action="store_true", help="a short Metal2 wire that passes")
    arguments = parser.parse_args()

    layers = kit_layers()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("twill_fde")

    def box(name, left, bottom, right, top_edge):
        layer = layout.layer(*layers[name])
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))

    # The deck takes any GatPoly over Activ for a gate, so the NMOS gate needs no implant or well.
    box("Activ", 0.0, 0.0, 0.6, 1.0)
    box("GatPoly", 0.235, -0.18, 0.365, 1.3)
    box("GatPoly", 0.1, 1.3, 0.5, 1.7)

    # poly to metal2 on field
    box("Cont", 0.22, 1.42, 0.38, 1.58)
    box("Metal1", 0.15, 1.35, 0.45, 1.65)
    box("Via1", 0.205, 1.405, 0.395, 1.595)

    length = 10.0 if arguments.good else 500.0
    box("Metal2", 0.1, 1.4, 0.1 + length, 1.6)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.gds)), exist_ok=True)
    layout.write(arguments.gds)


if __name__ == "__main__":
    main()
