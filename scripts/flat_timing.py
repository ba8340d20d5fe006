#!/usr/bin/env python3
"""Flat timing of oitc_top with the eight tiles read as netlists, in every mode at the slow and fast corners."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift", "mbist"]
CORNERS = {"slow": "SS", "fast": "FF"}
BANK_LIB = "lib/NLDM/fakeram7_256x256.lib"
TIMEOUT_S = 3600


def kit_libraries(out, corner):
    """Run-time copies of the kit's Liberty for one corner, made by the flow's own rule."""
    make = ["make", "--no-print-directory", "-f", "flow/common/kit.mk", f"B={out}"]
    variable = {"SS": "SLOW_LIBS", "FF": "FAST_LIBS"}[corner]
    listed = subprocess.run(make + ["--eval", f"print: ; @echo $({variable})", "print"], capture_output=True, text=True)
    names = listed.stdout.split()
    if listed.returncode or not names:
        sys.exit(f"flat_timing: no Liberty list for {corner}\n{listed.stderr}")
    built = subprocess.run(make + names, capture_output=True, text=True)
    if built.returncode:
        sys.exit(f"flat_timing: the Liberty copies for {corner} were not made\n{built.stderr}")
    return [mend_clock_gates(Path(name)) for name in names]


def mend_clock_gates(path):
    # The kit's clock gates give their falling arc the condition (ENA) + (!ENA * SE). With scan_en held at 1
    # OpenSTA then disables the default arc and passes no rising edge, so the registers behind the gates go
    # untimed. The copy drops that condition.
    text = path.read_text()
    mended, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return path
    copy = path.with_name(path.stem + "_gates.lib")
    if not copy.exists() or copy.stat().st_mtime < path.stat().st_mtime:
        copy.write_text(mended)
    return copy


# The kept merge module's cells and nets reach the flat netlist as escaped names with a slash in them,
# which the netlist reader keeps escaped and the SPEF reader does not, so none of them was annotated.
# Run-time copies of the top's netlist and SPEF write that slash as SLASH_MARK instead.
SLASH_MARK = "__h__"


def without_slashes(netlist, spefs, folder):
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(netlist).read_text()
    mended = re.sub(r"\\\S+", lambda escaped: escaped.group(0).replace("/", SLASH_MARK), text)
    if not any("/" in escaped for escaped in re.findall(r"\\\S+", text)):
        return netlist, spefs
    copy = folder / Path(netlist).name
    copy.write_text(mended)
    copies = {}
    for corner, spef in spefs.items():
        if spef == "none":
            copies[corner] = spef
            continue
        lines = []
        in_map = False
        for line in Path(spef).read_text().splitlines(keepends=True):
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map and re.match(r"\*\d+ ", line):
                index, name = line.split(" ", 1)
                line = index + " " + name.replace("/", SLASH_MARK)
            lines.append(line)
        copies[corner] = str(folder / f"{corner}.spef")
        Path(copies[corner]).write_text("".join(lines))
    return str(copy), copies


def session(args, mode, corner, libraries):
    folder = args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    kit_corner = CORNERS[corner]
    spef = {level: "none" if directory == "none" else str(Path(directory) / f"{kit_corner}.spef")
            for level, directory in (("top", args.top_parasitics), ("tile", args.tile_parasitics))}
    spef["top"] = args.top_spefs[corner]
    environment = os.environ | {
        "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_OUT": str(folder), "FLAT_LIBS": " ".join(map(str, libraries)),
        "FLAT_TOP_NETLIST": args.top_netlist_read, "FLAT_TILE_NETLIST": args.tile_netlist,
        "FLAT_TOP_SPEF": spef["top"], "FLAT_TILE_SPEF": spef["tile"], "FLAT_CLOCKS": args.clocks,
    }
    log = folder / "session.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"]
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, "FAIL", [f"timed out after {TIMEOUT_S} s"], log
    lines = log.read_text(errors="replace").splitlines()
    figures = [line[len("FIGURE "):] for line in lines if line.startswith("FIGURE ")]
    notes = [line for line in lines if line.startswith(("FAIL", "INCOMPLETE"))]
    verdicts = {0: "PASS", 2: "INCOMPLETE"}
    verdict = verdicts.get(code, "FAIL")
    if verdict == "PASS" and not any(line == f"PASS {mode} {corner}" for line in lines):
        verdict, notes = "FAIL", notes + ["sta ended without a verdict"]
    if code not in (0, 1, 2):
        notes.append(f"sta stopped with status {code}: " + " | ".join(lines[-3:]))
    return mode, corner, verdict, figures + notes, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's CORNER.spef, or none")
    parser.add_argument("--tile-parasitics", required=True, help="folder of the tile's CORNER.spef, or none")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, default=Path("build/flat"))
    args = parser.parse_args()

    for path in (args.top_netlist, args.tile_netlist):
        if not os.path.exists(path):
            sys.exit(f"flat_timing: FAIL, {path} does not exist")
    bank = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7" / BANK_LIB
    libraries = {corner: kit_libraries(args.out, CORNERS[corner]) + [bank] for corner in args.corners}

    top_spefs = {corner: "none" if args.top_parasitics == "none" else str(Path(args.top_parasitics) / f"{CORNERS[corner]}.spef")
                 for corner in args.corners}
    for corner, spef in top_spefs.items():
        if spef != "none" and not os.path.exists(spef):
            sys.exit(f"flat_timing: FAIL, {spef} does not exist")
    args.top_netlist_read, args.top_spefs = without_slashes(args.top_netlist, top_spefs, args.out / "names")

    jobs = [(mode, corner) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job, libraries[job[1]]), jobs))

    lines = [f"flat timing of {args.top_netlist} with {args.tile_netlist}",
             f"parasitics: top {args.top_parasitics}, tile {args.tile_parasitics}; clocks {args.clocks}", ""]
    for mode, corner, verdict, notes, log in results:
        lines.append(f"{verdict:10s} {mode:6s} {corner:5s} {log}")
        lines += [f"    {note}" for note in notes]
    verdicts = {verdict for _, _, verdict, _, _ in results}
    final = "FAIL" if "FAIL" in verdicts else "INCOMPLETE" if "INCOMPLETE" in verdicts else "PASS"
    lines += ["", f"flat_timing: {final}"]
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return {"PASS": 0, "INCOMPLETE": 2}.get(final, 1)


if __name__ == "__main__":
    sys.exit(main())
