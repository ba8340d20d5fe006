import os

import odb


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise SystemExit(f"eco_touched: {path} holds no design")
    return database.getChip().getBlock()


def signatures(block):
    """Each signal net's pins, with the master, place and orientation of every cell on it."""
    result = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        pins = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pins.append((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(),
                         tuple(inst.getLocation()), inst.getOrient()))
        pins += [("PIN", bterm.getName(), "", (0, 0), "") for bterm in net.getBTerms()]
        result[net.getName()] = sorted(pins)
    return result


def cells(block):
    """Each cell's master, place and orientation, fill left out (the route session places it again)."""
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts() if not inst.getMaster().isFiller()}


routed_block = read(os.environ["ROUTED_DB"])
repaired_block = read(os.environ["IN_DB"])
routed = signatures(routed_block)
repaired = signatures(repaired_block)
touched = sorted(name for name, pins in repaired.items() if routed.get(name) != pins)

# The cells that are new, resized, moved or turned, counted for the log.
routed_cells = cells(routed_block)
changed = sum(1 for inst in repaired_block.getInsts() if not inst.getMaster().isFiller()
              and routed_cells.get(inst.getName()) != (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient()))

with open(os.environ["OUT_FILE"], "w") as out:
    out.write("".join(f"{name}\n" for name in touched))
print(f"eco_touched: {len(touched)} of {len(repaired)} signal nets changed since the route, "
      f"{changed} cells new, resized or moved")
