import os
import sys

import odb

sys.path.insert(0, "flow/common")
from stage import open_design, save

design = open_design()
block = design.getBlock()
tech = design.getTech().getDB().getTech()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
tile_cell = os.environ["TILE_CELL"]
bank_cell = os.environ["BANK_CELL"]


def tile_of_group(group):
    net = block.findBTerm(f"frag{group}_ready").getNet()
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() == tile_cell:
            return iterm.getInst()
    raise SystemExit(f"pins: frag{group}_ready reaches no tile")


def bank_of(tile, side):
    for iterm in tile.findITerm(f"{side}_rdata[0]").getNet().getITerms():
        if iterm.getInst().getMaster().getName() == bank_cell:
            return iterm.getInst()
    raise SystemExit(f"pins: no bank on {tile.getName()}/{side}_rdata[0]")


# fragment ports
# Each fragN pin stands on the M7 track nearest above its tile pin, so the
# wire drops straight onto the tile's north edge.
m7 = tech.findLayer("M7")
tracks = block.findTrackGrid(m7).getGridX()
track_offset, track_pitch = tracks[0], tracks[1] - tracks[0]
half = m7.getWidth() // 2
pin_length = int(float(os.environ["PINS_LENGTH_UM"]) * scale)
for group in range(8):
    tile = tile_of_group(group)
    used = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith(f"frag{group}_"):
            continue
        found = [i for i in bterm.getNet().getITerms() if i.getInst() == tile]
        if len(found) != 1:
            raise SystemExit(f"pins: {bterm.getName()} reaches no pin of {tile.getName()}")
        box = found[0].getBBox()
        track = round(((box.xMin() + box.xMax()) // 2 - track_offset) / track_pitch)
        while track in used:
            track += 1
        used.add(track)
        x = track_offset + track * track_pitch
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, m7, x - half, die.yMax() - pin_length, x + half, die.yMax())

# south and west edges
# The output FIFO, the register file and the BIST control fill the control
# region, so the whole flush port, the BIST pins and the top's own scan chains
# sit under it. With the flush data under group 0 as well (top-grt-01), the
# output register spread along the south strip as far as group 1, and its
# inputs crossed tile 0 beside the group's chain bus. Each tile's four
# chains come out under that tile, by its scan pins. The core clock and the
# controls that fan out to every group (reset, scan enable, test mode) enter
# at the centre, where the balanced trunk starts. The AHB port with its clock
# and reset takes the west edge by the AHB slave.
corner = float(os.environ["PINS_CORNER_UM"])
height = die.yMax() / scale
control_east = bank_of(tile_of_group(0), "bank0").getBBox().xMin() / scale
centre = (die.xMin() + die.xMax()) / 2 / scale


def constrain(edge, low, high, ports):
    design.evalTclString(f"set_io_pin_constraint -region {edge}:{low:.3f}-{high:.3f} -pin_names [get_ports {{{ports}}}]")


# The flush port and the BIST pins end PINS_CONTROL_MARGIN_UM west of group 0's west bank. Ending at
# the bank, the flush data took the pins up to the bank's edge; ending 20 um short did not keep the
# FIFO out of the rows beside group 0 (top-place-pinA).
flush_east = control_east - float(os.environ["PINS_CONTROL_MARGIN_UM"])
constrain("bottom", corner, flush_east, "flush_* mbist_* "
          + " ".join(f"scan_in[{chain}] scan_out[{chain}]" for chain in range(32, 37)))
for group in range(8):
    box = tile_of_group(group).getBBox()
    constrain("bottom", box.xMin() / scale, box.xMax() / scale,
              " ".join(f"scan_in[{4 * group + chain}] scan_out[{4 * group + chain}]" for chain in range(4)))
constrain("bottom", centre - 4, centre + 4, "clk rst_n scan_en test_mode")
constrain("left", corner, height - corner, "ahb_* hclk hresetn")
design.evalTclString("place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks")

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit(f"pins: no edge for {', '.join(unplaced[:10])}")

with open(os.path.join(os.environ["B"], "reports", "pin_order.txt"), "w") as report:
    for bterm in sorted(block.getBTerms(), key=lambda b: (b.getBPins()[0].getBBox().yMin(), b.getBPins()[0].getBBox().xMin())):
        box = bterm.getBPins()[0].getBBox()
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        edge = ("WEST" if box.xMin() == die.xMin() else "EAST" if box.xMax() == die.xMax()
                else "SOUTH" if box.yMin() == die.yMin() else "NORTH")
        report.write(f"{edge:5} {layer} {(box.xMin() + box.xMax()) / 2 / scale:9.3f} "
                     f"{(box.yMin() + box.yMax()) / 2 / scale:8.3f} {bterm.getName()}\n")

# python's binding refuses FIXED
design.evalTclString("foreach bterm [[ord::get_db_block] getBTerms] { foreach pin [$bterm getBPins] { $pin setPlacementStatus FIXED } }")
print(f"PINS placed {sum(1 for _ in block.getBTerms())}")
save(design)
