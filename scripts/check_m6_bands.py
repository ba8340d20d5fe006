#!/usr/bin/env python3
"""Holds the routed tile to its reserved M6 bands: no signal wire, via, pin or strap of the tile on M6 inside them."""
import argparse
import os
import re
import subprocess
import sys

LAYER = "M6"
SHOWN = 10


def run_in_openroad(arguments):
    """odb exists only inside openroad's python, so the script starts itself there."""
    script = os.path.abspath(__file__)
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", script],
                            env=os.environ | {"CHECK_M6_BANDS_ARGS": "\t".join(arguments)}, text=True, capture_output=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "offender", "bands", "check_m6_bands"))]
    print("\n".join(lines))
    if not any(line.startswith("check_m6_bands: done") for line in lines):
        print(f"check_m6_bands: openroad did not finish\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
        return 1
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


def read_bands(settings):
    with open(settings) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?GRID_RESERVED_M6\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                try:
                    values = [float(value) for value in match.group(1).split()]
                except ValueError:
                    values = []
                if not values or len(values) % 2:
                    sys.exit(f"check_m6_bands: GRID_RESERVED_M6 in {settings} is not pairs of y values: {match.group(1)!r}")
                return list(zip(values[0::2], values[1::2]))
    sys.exit(f"check_m6_bands: {settings} sets no GRID_RESERVED_M6")


class Checker:
    def __init__(self, path, bands):
        import odb
        self.odb = odb
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        if database.getChip() is None:
            raise SystemExit(f"check_m6_bands: {path} holds no design")
        self.block = database.getChip().getBlock()
        self.scale = self.block.getDbUnitsPerMicron()
        self.bottom = self.block.getDieArea().yMin()
        self.bands = bands
        self.layer = database.getTech().findLayer(LAYER)
        if self.layer is None:
            raise SystemExit(f"check_m6_bands: the technology has no layer {LAYER}")

    def um(self, value):
        return value / self.scale

    def band_of(self, y_low, y_high):
        """The band that a shape from y_low to y_high in database units overlaps, or None."""
        low, high = self.um(y_low - self.bottom), self.um(y_high - self.bottom)
        for band in self.bands:
            if low < band[1] and high > band[0]:
                return band
        return None

    def describe(self, kind, net, x_low, y_low, x_high, y_high):
        return (f"{kind} of {net} at x {self.um(x_low):.3f} to {self.um(x_high):.3f}, "
                f"y {self.um(y_low):.3f} to {self.um(y_high):.3f} um")

    def via_boxes(self, shape):
        """The M6 boxes of a via in a wire, placed at the via's origin."""
        via = shape.getTechVia() or shape.getVia()
        outline = via.getBBox()
        x, y = shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin()
        for box in via.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                yield x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()

    def signal_shapes(self):
        """Kind, net name and box of every M6 shape of the signal nets' wiring, wires and vias."""
        odb = self.odb
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is not None:
                paths = odb.dbWirePathItr()
                paths.begin(wire)
                path = odb.dbWirePath()
                item = odb.dbWirePathShape()
                while paths.getNextPath(path):
                    while paths.getNextShape(item):
                        shape = item.shape
                        if shape.isVia():
                            for box in self.via_boxes(shape):
                                yield "via", net.getName(), box
                        elif shape.getTechLayer().getName() == LAYER:
                            yield "wire", net.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == LAYER:
                        yield "special wire", net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def supply_shapes(self):
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    layers = [box.getTechLayer()] if not box.isVia() else [
                        via_box.getTechLayer() for via_box in (box.getTechVia() or box.getBlockVia()).getBoxes()]
                    if any(layer is not None and layer.getName() == LAYER for layer in layers):
                        yield "strap or via", net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def pin_shapes(self):
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                        yield "pin", bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    def report(self, name, shapes):
        offenders = [(kind, net, box) for kind, net, box in shapes if self.band_of(box[1], box[3])]
        print(f"{'PASS' if not offenders else 'FAIL'} m6_bands/{name}: {len(offenders)} shapes on {LAYER} in the reserved bands")
        for kind, net, box in offenders[:SHOWN]:
            print(f"offender {self.describe(kind, net, *box)}")
        return len(offenders)

    def run(self):
        print("bands " + ", ".join(f"{low:.3f} to {high:.3f}" for low, high in self.bands) + f" um on {LAYER}")
        signal = list(self.signal_shapes())
        routed = sum(1 for net in self.block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
        print(f"{'PASS' if routed else 'FAIL'} m6_bands/routed: {routed} routed signal nets, {len(signal)} signal shapes on {LAYER}")
        inside = self.report("signal", signal)
        inside += self.report("pins", list(self.pin_shapes()))
        inside += self.report("supply", list(self.supply_shapes()))
        print(f"check_m6_bands: done, {inside} shapes in the bands" + ("" if routed else ", nothing routed"))


def main():
    if "CHECK_M6_BANDS_ARGS" in os.environ:
        database, settings = os.environ["CHECK_M6_BANDS_ARGS"].split("\t")
        Checker(database, read_bands(settings)).run()
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="the routed tile's .odb")
    parser.add_argument("--settings", default="flow/oitc_tile/settings.mk", help="the file that sets GRID_RESERVED_M6")
    args = parser.parse_args()
    for path in (args.database, args.settings):
        if not os.path.exists(path):
            sys.exit(f"check_m6_bands: FAIL, {path} does not exist")
    read_bands(args.settings)
    return run_in_openroad([args.database, args.settings])


if __name__ == "__main__":
    sys.exit(main())
