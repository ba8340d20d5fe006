# Top closing ECO, threshold pass: the swaps that flow/oitc_top/close_vt.tcl chose, made on the routed
# database by the database's own master swap, which keeps every wire. Each swapped cell must have the
# master that the list names before, and one of the same width, height and name but for its flavour
# suffix after; each net on a swapped cell must keep the wire that it had.
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
db = odb.read_db(db, os.environ["IN_DB"])
block = db.getChip().getBlock()


def base(name):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", name)


swaps = [line.split() for line in open(os.environ["SWAPS"]) if line.strip()]
wired = {}
for inst_name, old, new in swaps:
    inst = block.findInst(inst_name)
    if inst is None:
        sys.exit(f"close_vt_apply: no cell {inst_name}")
    master = db.findMaster(new)
    if master is None:
        sys.exit(f"close_vt_apply: no master {new}")
    now = inst.getMaster()
    if now.getName() != old:
        sys.exit(f"close_vt_apply: {inst_name} is {now.getName()}, not {old}")
    if base(old) != base(new) or (now.getWidth(), now.getHeight()) != (master.getWidth(), master.getHeight()):
        sys.exit(f"close_vt_apply: {old} to {new} is not a threshold swap")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            wired[net.getName()] = net.getWire() is not None
    if not inst.swapMaster(master):
        sys.exit(f"close_vt_apply: {inst_name} could not take {new}")

lost = [name for name, had in wired.items() if had and block.findNet(name).getWire() is None]
if lost:
    sys.exit(f"close_vt_apply: {len(lost)} nets lost their wire: {' '.join(lost[:5])}")
print(f"close_vt_apply: {len(swaps)} threshold swaps made; {sum(wired.values())} nets on the swapped cells keep their wires")
odb.write_db(db, os.environ["OUT_DB"])
