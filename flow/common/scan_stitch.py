import os
import sys

import odb

sys.path.insert(0, "flow/common")
from stage import open_design, save, setting

design = open_design()
block = design.getBlock()
database = design.getTech().getDB()
masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}
buffer = masters["BUFx2_ASAP7_75t_L"]
scale = block.getDbUnitsPerMicron()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    """The input port whose clock reaches the flop, through buffers, inverters and clock gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def ordered(flops):
    """Up the west half and down the east half, row band by row band, so the chain ends near its start."""
    flops = sorted(flops, key=lambda flop: centre(flop)[0])
    west, east = flops[:len(flops) // 2], flops[len(flops) // 2:]
    band = int(2.0 * scale)

    def snake(group, upward):
        group = sorted(group, key=lambda flop: (centre(flop)[1] // band, centre(flop)[0]))
        rows = {}
        for flop in group:
            rows.setdefault(centre(flop)[1] // band, []).append(flop)
        result = []
        for number, key in enumerate(sorted(rows, reverse=not upward)):
            result += rows[key] if number % 2 == 0 else rows[key][::-1]
        return result

    return snake(west, True) + snake(east, False)


def clock_gate(flop):
    """The clock gate whose output clocks the flop before the tree is built, or None."""
    source = driver(flop.findITerm("CLK").getNet())
    if source is not None and source.getInst().getMaster().getName().startswith("ICG"):
        return source.getInst().getName()
    return None


def ordered_by_gate(flops):
    """The flops of each clock gate together, gates west to east, each snaked as above.

    A shift path between two flops of one gate's branch sees that branch's skew only; a chain
    by location alone steps between branches at nearly every flop, and branches balanced at
    the slow corner part by up to 150 ps at the fast one (top-cts-03)."""
    gates = {}
    for flop in flops:
        gates.setdefault(clock_gate(flop), []).append(flop)
    by_x = sorted(gates.values(), key=lambda group: sum(centre(flop)[0] for flop in group) / len(group))
    return [flop for group in by_x for flop in ordered(group)]


def new_buffer(name, location):
    inst = odb.dbInst_create(block, buffer, name)
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")
    return inst


def port_location(bterm):
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin(), max(box.yMin(), block.getCoreArea().yMin()))


# scan flops by clock
flops = {}
for inst in block.getInsts():
    if inst.getMaster().isSequential() and inst.findITerm("SI") is not None:
        flops.setdefault(clock_root(inst), []).append(inst)

# SCAN_ORDER: 'location' (the default) or 'clock_gate'
scan_order = os.environ.get("SCAN_ORDER", "location")
if scan_order not in ("location", "clock_gate"):
    raise SystemExit(f"scan: SCAN_ORDER {scan_order} is neither location nor clock_gate")
order = ordered_by_gate if scan_order == "clock_gate" else ordered

chains = {}
for entry in setting("SCAN_CHAINS"):
    clock, numbers = entry.split(":")
    numbers = [int(number) for number in numbers.split(",")]
    group = flops.pop(clock, [])
    if len(group) < len(numbers):
        raise SystemExit(f"scan: {len(group)} scan flops on {clock} for {len(numbers)} chains")
    # chains side by side, west to east, of equal length
    group.sort(key=lambda flop: centre(flop)[0])
    size = -(-len(group) // len(numbers))
    for index, number in enumerate(numbers):
        chains[number] = order(group[index * size:(index + 1) * size])
if flops:
    raise SystemExit(f"scan: flops on clocks that no chain takes: {', '.join(str(clock) for clock in flops)}")

with open(os.path.join(os.environ["B"], "reports", "scan_chains.txt"), "w") as report:
    for number, chain in sorted(chains.items()):
        scan_in = block.findBTerm(f"scan_in[{number}]")
        scan_out = block.findBTerm(f"scan_out[{number}]")

        # scan_in through a buffer to the first flop
        net = odb.dbNet_create(block, f"scan_in_{number}_buffered")
        inbuf = new_buffer(f"scan_input{number}", port_location(scan_in))
        inbuf.findITerm("A").connect(scan_in.getNet())
        inbuf.findITerm("Y").connect(net)
        chain[0].findITerm("SI").connect(net)

        # each flop's QN into the next one's SI; SDFH has only QN, so the chain inverts at every flop
        for previous, flop in zip(chain, chain[1:]):
            output = previous.findITerm("QN")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, f"{previous.getName()}_scan"))
            flop.findITerm("SI").connect(output.getNet())

        # the last flop through a buffer to scan_out, which the RTL ties low
        last = chain[-1].findITerm("QN")
        if last.getNet() is None:
            last.connect(odb.dbNet_create(block, f"{chain[-1].getName()}_scan"))
        tied = scan_out.getNet()
        if tied is not None:
            tied.setDoNotTouch(False)
        scan_out.disconnect()
        if tied is not None and not list(tied.getBTerms()):
            for iterm in list(tied.getITerms()):
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("TIELO") and iterm.isOutputSignal():
                    odb.dbInst_destroy(inst)
            odb.dbNet_destroy(tied)
        elif tied is not None and tied.getName() == scan_out.getName():
            tied.rename(f"{scan_out.getName()}_tied")
        port_net = odb.dbNet_create(block, scan_out.getName())
        scan_out.connect(port_net)
        outbuf = new_buffer(f"scan_output{number}", port_location(scan_out))
        outbuf.findITerm("A").connect(last.getNet())
        outbuf.findITerm("Y").connect(port_net)
        port_net.setDoNotTouch(True)

        report.write(f"chain {number} flops {len(chain)} first {chain[0].getName()} last {chain[-1].getName()}\n")
        print(f"SCAN chain {number}: {len(chain)} flops")

design.evalTclString("global_connect")
save(design)
