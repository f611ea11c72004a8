"""Routed length per metal layer and via count per cut layer of every signal net.

Runs in OpenROAD's Python: openroad -python wire_layers.py DATABASE OUTPUT
"""
import collections
import sys

import odb


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    raise SystemExit(f"correlation: FAIL via {via.getName()} has no cut layer")


def main():
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    cuts = {}
    nets = 0
    with open(sys.argv[2], "w") as output:
        cut_layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "CUT"]
        output.write("# cuts " + " ".join(cut_layers) + "\n")
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            amounts = collections.Counter()
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        if via.getName() not in cuts:
                            cuts[via.getName()] = cut_layer(via)
                        amounts[cuts[via.getName()]] += 1
                    else:
                        # a segment's box runs half a width past each end
                        span = max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
                        amounts[shape.getTechLayer().getName()] += span / microns
            output.write(net.getName() + "\t" + " ".join(f"{key}={value:g}" for key, value in sorted(amounts.items())) + "\n")
            nets += 1
    if nets == 0:
        raise SystemExit("correlation: FAIL no routed signal nets")
    print(f"correlation: layers of {nets} nets written")


main()
