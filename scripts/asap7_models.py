import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]

# latch_posedge_precontrol: the enable is caught while the clock is low
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def kit_libraries(kit, groups=GROUPS, corner="SS"):
    """Run-time copies of the kit's Liberty files, unzipped, for every flavour."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    os.makedirs(kit, exist_ok=True)
    libraries = []
    for group in groups:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"models: no {group} {flavour} {corner} Liberty in {platform}")
            source = found[0]
            copy = os.path.join(kit, os.path.basename(source).removesuffix(".gz"))
            if not os.path.exists(copy) or os.path.getmtime(copy) < os.path.getmtime(source):
                opener = gzip.open if source.endswith(".gz") else open
                with opener(source, "rt") as inp, open(copy + ".part", "w") as out:
                    out.write(inp.read())
                os.replace(copy + ".part", copy)
            libraries.append(copy)
    return libraries


def cell_pins(libraries):
    """Pin directions and output functions of every Liberty cell: {cell: {pin: (direction, function)}}."""
    cells = {}
    cell = pin = None
    for library in libraries:
        with open(library) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    cells[cell] = {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    cells[cell][pin] = ["", ""]
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    cells[cell][pin][0] = match.group(1)
                    continue
                match = re.match(r"\s*(?:state_)?function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell][pin][1] = match.group(1).replace(" ", "")
    return {name: {pin: tuple(value) for pin, value in pins.items() if value[0] in ("input", "output")}
            for name, pins in cells.items()}


def write_models(path, kit, icg_only=False):
    """Cell models for simulation: Yosys reads the cells' functions from Liberty, and the clock gates are written here."""
    libraries = kit_libraries(kit, ["SEQ"] if icg_only else GROUPS)
    pins = cell_pins(libraries)
    icgs = sorted(name for name in pins if name.startswith("ICG"))
    with open(path + ".icg", "w") as out:
        for name in icgs:
            out.write(ICG_MODEL.format(name=name))
    if icg_only:
        os.replace(path + ".icg", path)
        return pins

    # read_liberty leaves out the clock gates, whose function is a statetable
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {path}.yosys"
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    result = subprocess.run(["yosys", "-q", "-p", script], env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"models: yosys failed\n{result.stderr[-2000:]}")
    with open(path, "w") as out:
        for part in (path + ".yosys", path + ".icg"):
            with open(part) as text:
                out.write(text.read())
            os.remove(part)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--kit", default="build/own_checks/kit")
    parser.add_argument("--icg-only", action="store_true")
    arguments = parser.parse_args()
    write_models(arguments.output, arguments.kit, arguments.icg_only)


if __name__ == "__main__":
    sys.exit(main())
