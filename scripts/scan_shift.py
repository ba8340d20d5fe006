import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asap7_models
import netlist

TILE = "oitc_tile"
BANK = "fakeram7_256x256"
SHIFT_PERIOD_NS = 10


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read()[-1500:]
        fail(f"{command[0]} ended with {result.returncode}, see {log}\n{tail}")


def verilog_of(path, output, label):
    """A netlist for the path: a .v as it is, a database through OpenROAD's write_verilog."""
    if not os.path.exists(path):
        fail(f"no such database or netlist: {path}")
    if not path.endswith(".odb"):
        return path
    # the label keeps a top and a tile database of the same name apart
    netlist_path = os.path.join(output, f"{label}_{os.path.basename(path).removesuffix('.odb')}.v")
    script = os.path.join(output, f"write_{label}_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(netlist_path)}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script], netlist_path + ".log", 600)
    if not os.path.exists(netlist_path):
        fail(f"openroad wrote no netlist from {path}")
    return netlist_path


def design_ports():
    """Clock and reset ports of both levels, from their design descriptions."""
    clocks, resets = set(), {}
    for description in ("design.json", "designs/oitc_tile.json"):
        with open(description) as text:
            design = json.load(text)
        clocks |= {clock["port"] for clock in design["clocks"]}
        for reset in [design["reset"]] + design.get("more_resets", []):
            resets[reset["port"]] = reset["active"]
    return clocks, resets


class Chains:
    """Scan chains of one netlist module, traced from scan_in[n] along SI pins to scan_out[n]."""

    def __init__(self, module, cells, inner=None):
        self.module = module
        self.cells = cells
        self.inner = inner
        self.traced = {}
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for index, net in enumerate(reversed(bits)):
                    net = self.net(net)
                    pin_name = pin if len(bits) == 1 and cell in cells else f"{pin}[{index}]"
                    if self.direction(cell, pin) == "input":
                        self.loads.setdefault(net, []).append((cell, name, pin_name))
                    else:
                        self.outputs[(name, pin_name)] = net

    def net(self, name):
        for _ in range(16):
            if name not in self.alias:
                return name
            name = self.alias[name]
        return name

    def direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell].get(pin, ("", ""))[0]
        if cell == TILE and self.inner is not None:
            return self.inner.module.directions.get(pin, "")
        return "input" if pin in ("scan_in",) else "other"

    def passing(self, cell):
        """None for a cell that a chain cannot pass, else True for an inverter and False for a buffer."""
        pins = self.cells.get(cell)
        if not pins:
            return None
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0][1].strip("()")
        if function == inputs[0]:
            return False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return True
        return None

    def next_stops(self, net):
        """Scan inputs, tile chain inputs and scan outputs reached from a net through buffers and inverters."""
        stops = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for cell, name, pin in self.loads.get(net, []):
                if pin == "SI":
                    stops.append(("flop", (cell, name), inverted))
                elif cell == TILE and pin.startswith("scan_in["):
                    stops.append(("tile", (name, pin), inverted))
                else:
                    passing = self.passing(cell)
                    if passing is not None:
                        output = self.outputs.get((name, [p for p, (d, _) in self.cells[cell].items() if d == "output"][0]))
                        if output is not None:
                            queue.append((output, inverted ^ passing))
        return stops

    def trace(self, number):
        """Length, inversion and path of chain number; a broken or forked chain stops the run."""
        if number not in self.traced:
            self.traced[number] = self.follow(number)
        return self.traced[number]

    def follow(self, number):
        net = self.net(f"scan_in[{number}]")
        length = 0
        inverted = False
        path = []
        for _ in range(len(self.module.instances) + 2):
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = path[-1] if path else f"scan_in[{number}]"
                described = ", ".join(str(stop[1]) for stop in stops) or "nothing"
                fail(f"chain {number}: after {where} the chain reaches {described}")
            kind, target, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                if target != f"scan_out[{number}]":
                    fail(f"chain {number} ends at {target}")
                return length, inverted, path
            if kind == "flop":
                cell, name = target
                output = [pin for pin, (direction, _) in self.cells[cell].items() if direction == "output"]
                if len(output) != 1 or output[0] not in ("Q", "QN"):
                    fail(f"chain {number}: scan flop {name} ({cell}) has outputs {output}")
                net = self.outputs.get((name, output[0]))
                if net is None:
                    fail(f"chain {number}: scan flop {name} drives nothing")
                length += 1
                inverted ^= output[0] == "QN"
                path.append(name)
            else:
                name, pin = target
                if self.inner is None:
                    return None
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_inverted, _ = self.inner.trace(inner)
                length += inner_length
                inverted ^= inner_inverted
                path.append(f"{name}.chain{inner}")
                net = self.outputs.get((name, f"scan_out[{inner}]"))
                if net is None:
                    fail(f"chain {number}: {name} scan_out[{inner}] drives nothing")
        fail(f"chain {number} loops")


def bank_model(output):
    """The bench's bank model without its fault-injection counter, whose package assignment Icarus cannot compile."""
    with open("tb/models/fakeram7_256x256.sv") as text:
        source = text.read()
    source, count = re.subn(r"\n\s*fakeram7_fault::instances\s*=[^;]*;", "", source)
    if count != 1:
        fail("the bank model's fault-injection counter has changed; update bank_model in scripts/scan_shift.py")
    path = os.path.join(output, "fakeram7_256x256.sv")
    with open(path, "w") as out:
        out.write(source)
    return ["tb/models/fakeram7_fault.sv", path]


def harness(path, samples, module, numbers, patterns, cycles, clocks, resets):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;", "  integer cycle;", "  integer sample_file;"]
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        declared = f"[{width - 1}:0] " if port in module.ranges else ""
        direction = module.directions[port]
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif port in clocks:
            lines.append(f"  wire {port} = clock;")
        else:
            if port in resets:
                value = "1'b1" if resets[port] == "low" else "1'b0"
            elif port in ("scan_en", "test_mode"):
                value = "1'b1"
            elif port == "mbist_en":
                value = "1'b0"
            else:
                # functional inputs stay unknown, so a shift that depends on them shows as X
                value = f"{{{width}{{1'bx}}}}"
            lines.append(f"  reg {declared}{port} = {value};")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    for number in numbers:
        lines.append(f"  reg [0:{len(patterns[number]) - 1}] pattern{number} = {len(patterns[number])}'b{patterns[number]};")
    lines += [f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;",
              "  initial begin",
              f"    sample_file = $fopen(\"{os.path.abspath(samples)}\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              "      $fdisplay(sample_file, \"%b\", scan_out);"]
    for number in numbers:
        size = len(patterns[number])
        lines.append(f"      scan_in[{number}] = cycle < {size} ? pattern{number}[cycle] : 1'bx;")
    lines += ["    end", "    $fclose(sample_file);", "    $finish;", "  end", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or netlist (.v) of oitc_tile or oitc_top")
    parser.add_argument("--tile", help="database or netlist of the tile placed at the top; without it the top uses the tile's RTL")
    parser.add_argument("--out", help="work folder; build/own_checks/scan_NAME by default")
    parser.add_argument("--bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    started = time.time()
    for name in ("design", "tile", "out"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if arguments.out is None:
        folder = os.path.basename(os.path.dirname(os.path.abspath(arguments.design)))
        arguments.out = os.path.join("build/own_checks", f"scan_{folder}_{os.path.basename(arguments.design).rsplit('.', 1)[0]}")
    os.makedirs(arguments.out, exist_ok=True)
    tools = ["yosys", "iverilog", "vvp"] + (["openroad"] if arguments.design.endswith(".odb") or str(arguments.tile).endswith(".odb") else [])
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        fail(f"no {', '.join(missing)} on the path")

    models = os.path.join(arguments.out, "asap7_cells.v")
    cells = asap7_models.write_models(models, "build/own_checks/kit")

    design_path = verilog_of(arguments.design, arguments.out, "design")
    modules = netlist.read(design_path)
    if len(modules) != 1:
        fail(f"{design_path} holds {len(modules)} modules, expected one flat level")
    module = next(iter(modules.values()))
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        fail(f"{module.name} has no scan_in and scan_out buses")

    sources = [models, design_path]
    inner = None
    used = {cell for cell, _, _ in module.instances}
    if TILE in used:
        if arguments.tile:
            tile_path = verilog_of(arguments.tile, arguments.out, "tile")
            tile_modules = netlist.read(tile_path)
            if TILE not in tile_modules:
                fail(f"{tile_path} holds no {TILE}")
            inner = Chains(tile_modules[TILE], cells)
            used |= {cell for cell, _, _ in tile_modules[TILE].instances}
            sources.append(tile_path)
            tile_kind = f"netlist {tile_path}"
        else:
            with open("designs/oitc_tile.json") as text:
                sources += json.load(text)["files"]
            tile_kind = "RTL"
        print(f"SCAN tile instances: {tile_kind}")
    if BANK in used:
        sources = bank_model(arguments.out) + sources

    # cells that carry no pins (taps, fillers) get an empty module
    connected = {cell for cell, _, pins in module.instances if pins}
    if inner:
        connected |= {cell for cell, _, pins in inner.module.instances if pins}
    stubs = sorted(cell for cell in used - set(cells) - {TILE, BANK} if cell not in connected)
    unknown = sorted(cell for cell in used - set(cells) - {TILE, BANK} if cell in connected)
    if unknown:
        fail(f"no model for the cells {', '.join(unknown)}")
    stub_path = os.path.join(arguments.out, "physical_cells.v")
    with open(stub_path, "w") as out:
        out.writelines(f"module {cell} ();\nendmodule\n" for cell in stubs)
    sources.append(stub_path)

    # chains and their expected behaviour
    chains = Chains(module, cells, inner)
    width = len(module.bits("scan_in"))
    traced = {}
    skipped = []
    for number in range(width):
        result = chains.trace(number)
        if result is None:
            skipped.append(number)
        else:
            traced[number] = result
    if not traced:
        fail("no chain could be traced")
    generator = random.Random(arguments.seed)
    patterns = {number: "".join(generator.choice("01") for _ in range(arguments.bits)) for number in traced}
    cycles = max(length for length, _, _ in traced.values()) + arguments.bits + 2

    # simulation
    clocks, resets = design_ports()
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    samples_path = os.path.join(arguments.out, "samples.txt")
    harness(bench, samples_path, module, sorted(traced), patterns, cycles, clocks, resets)
    binary = os.path.join(arguments.out, "scan_shift.vvp")
    compile_started = time.time()
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench] + sources,
        os.path.join(arguments.out, "compile.log"), arguments.timeout)
    simulate_started = time.time()
    if os.path.exists(samples_path):
        os.remove(samples_path)
    run(["vvp", "-n", os.path.abspath(binary)], os.path.join(arguments.out, "simulate.log"), arguments.timeout)
    finished = time.time()
    if not os.path.exists(samples_path):
        fail("the simulation wrote no samples")
    with open(samples_path) as text:
        samples = [line.strip() for line in text if line.strip()]
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} cycles")

    # each chain returns its pattern exactly its length later, unknown before
    failures = 0
    report = []
    for number, (length, inverted, path) in sorted(traced.items()):
        column = [sample[width - 1 - number].lower() for sample in samples]
        expected = patterns[number]
        if inverted:
            expected = expected.translate(str.maketrans("01", "10"))
        early = [index for index in range(length) if column[index] not in "x"]
        returned = "".join(column[length:length + arguments.bits])
        good = not early and returned == expected
        if not good:
            failures += 1
            lag = next((shift for shift in range(cycles - arguments.bits + 1)
                        if "".join(column[shift:shift + arguments.bits]) == expected), None)
            detail = f"known value {column[early[0]]} in cycle {early[0]}, " if early else ""
            mismatch = next((index for index in range(arguments.bits) if returned[index:index + 1] != expected[index]), None)
            seen = f"seen after {lag} cycles" if lag is not None else "not seen"
            detail += f"first wrong bit {mismatch} of {arguments.bits}, pattern {seen}" if mismatch is not None \
                else "pattern returned"
        else:
            detail = "pass"
        line = f"chain {number}: {length} flops, {'inverting' if inverted else 'not inverting'}, {detail}"
        print(f"SCAN {line}")
        report.append(line)
    for number in skipped:
        line = f"chain {number}: through a tile given as RTL, not simulated"
        print(f"SCAN {line}")
        report.append(line)
    timing = (f"compile {simulate_started - compile_started:.1f} s, simulation {finished - simulate_started:.1f} s, "
              f"{cycles} cycles, total {finished - started:.1f} s")
    print(f"SCAN {timing}")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as out:
        out.write(f"design {arguments.design}\n" + "\n".join(report) + f"\n{timing}\n")
    if failures:
        fail(f"{failures} of {len(traced)} chains")
    print(f"SCAN PASS {len(traced)} chains of {module.name}" + (f", {len(skipped)} not simulated" if skipped else ""))


if __name__ == "__main__":
    main()
