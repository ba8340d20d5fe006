#!/usr/bin/env python3
"""Static IR drop per rail and tile instance from sign-off's ir outputs of both levels, as a table and as maps of the top."""
import argparse
import csv
import json
import math
import os
import subprocess
import sys
from pathlib import Path

RAILS = ["VDD", "VSS"]
SUPPLY_V = 0.7
LIMIT_PCT = 3.0
VIRUS_SCALE = 1.25
TOP_SHARE_PCT = 1.8
TILE_SHARE_PCT = 0.6
TILE_MASTER = "oitc_tile"
PIXELS_PER_UM = 2.0


def dump_outlines(database, out):
    """Die, tiles and banks of the top, written from inside openroad's python."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None:
        raise SystemExit(f"ir_report: {database} holds no design")
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    outlines = {"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale], "macros": []}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            outlines["macros"].append({"name": inst.getName().replace("\\", ""), "master": inst.getMaster().getName(),
                                       "box": [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]})
    Path(out).write_text(json.dumps(outlines))


def read_outlines(database, folder):
    out = folder / "outlines.json"
    script = os.path.abspath(__file__)
    result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", script],
                            env=os.environ | {"IR_REPORT_OUTLINES": f"{database}\t{out}"}, capture_output=True, text=True)
    if result.returncode or not out.exists():
        sys.exit(f"ir_report: FAIL, openroad could not read {database}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    outlines = json.loads(out.read_text())
    if not any(macro["master"] == TILE_MASTER for macro in outlines["macros"]):
        sys.exit(f"ir_report: FAIL, {database} places no {TILE_MASTER}")
    return outlines


def read_voltages(folder, rail):
    """Rows of NET.voltage.csv as (instance, x, y, drop in volts) against the rail's ideal level."""
    path = folder / f"{rail}.voltage.csv"
    if not path.exists():
        sys.exit(f"ir_report: FAIL, {path} does not exist")
    ideal = SUPPLY_V if rail == "VDD" else 0.0
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        wanted = {"Instance", "X location", "Y location", "Voltage"}
        if not wanted <= set(reader.fieldnames or []):
            sys.exit(f"ir_report: FAIL, {path} lacks the columns {sorted(wanted - set(reader.fieldnames or []))}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                rows.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), abs(volts - ideal)))
            except ValueError:
                sys.exit(f"ir_report: FAIL, {path} has a row that is not a number: {row}")
            # A VDD level above the supply or a ground below zero means another supply or a file of another net.
            if (rail == "VDD" and volts > SUPPLY_V + 1e-6) or (rail == "VSS" and volts < -1e-6):
                sys.exit(f"ir_report: FAIL, {path} holds {volts} V, outside 0 to {SUPPLY_V} V for {rail}")
    if not rows:
        sys.exit(f"ir_report: FAIL, {path} holds no rows")
    return rows


def signoff_figure(folder):
    """Sign-off's own ir_drop_mv from the report beside the ir folder, when there is one."""
    report = folder.parent / "report.json"
    if not report.exists():
        return None
    return json.loads(report.read_text()).get("figures", {}).get("ir_drop_mv")


def mv(volts):
    return 1e3 * volts


def pct(volts):
    return 100 * volts / SUPPLY_V


def table(args, outlines, top, tile):
    tiles = sorted(macro["name"] for macro in outlines["macros"] if macro["master"] == TILE_MASTER)
    limit_v = LIMIT_PCT / 100 * SUPPLY_V
    lines = [
        f"Static IR drop at the virus power: top from {args.top_ir}, tile from {args.tile_ir}.",
        f"The requirement is {LIMIT_PCT}% of {SUPPLY_V} V ({mv(limit_v):.1f} mV) per rail at {VIRUS_SCALE} times the virus power.",
        f"A static drop is linear in the load current, so each drop below is scaled by {VIRUS_SCALE} to that load.",
        f"The shares at the virus power are {TOP_SHARE_PCT}% ({mv(TOP_SHARE_PCT / 100 * SUPPLY_V):.1f} mV) for the top "
        f"and {TILE_SHARE_PCT}% ({mv(TILE_SHARE_PCT / 100 * SUPPLY_V):.1f} mV) for the tile.",
        "",
        "Worst drop of each level at the virus power",
        "",
        f"{'rail':5} {'level':9} {'mV':>7} {'%':>6} {'share %':>8}  where",
    ]
    failures = []
    worst = {}
    macros = {macro["name"] for macro in outlines["macros"]}
    for rail in RAILS:
        cells = [row for row in top[rail] if row[0] not in macros]
        for level, rows, share in (("top", top[rail], TOP_SHARE_PCT), ("top cells", cells, TOP_SHARE_PCT),
                                   ("tile", tile[rail], TILE_SHARE_PCT)):
            if not rows:
                sys.exit(f"ir_report: FAIL, no {level} rows for {rail}")
            instance, x, y, drop = max(rows, key=lambda row: row[3])
            worst[rail, level] = drop
            over = "  over its share" if pct(drop) > share else ""
            lines.append(f"{rail:5} {level:9} {mv(drop):7.2f} {pct(drop):6.3f} {share:8.2f}  {instance} ({x:g}, {y:g}){over}")
            if level != "top cells" and VIRUS_SCALE * drop > limit_v:
                failures.append(f"{rail} {level}: {mv(VIRUS_SCALE * drop):.2f} mV at {VIRUS_SCALE} times the virus power")
    lines.append("The top's rows include the drop at the supply pins of its tiles and banks, and the top cells' rows leave")
    lines.append("them out. A level over its share fails sign-off's own ir check. Here the requirement is judged, on the")
    lines.append("top's and the tile's worst drop and on the sum for each tile instance below.")
    for level, folder in (("top", args.top_ir), ("tile", args.tile_ir)):
        figure = signoff_figure(folder)
        if figure is not None:
            lines.append(f"Sign-off's own ir_drop_mv for the {level} is {figure:.2f}.")

    lines += ["", "Each tile instance: the top's drop at its supply pins plus the tile's own worst drop", "",
              f"{'rail':5} {'instance':18} {'top mV':>7} {'tile mV':>7} {'sum mV':>7} {'x' + str(VIRUS_SCALE) + ' mV':>9} {'limit mV':>8} {'margin mV':>9}"]
    for rail in RAILS:
        at_pins = {}
        for instance, _, _, drop in top[rail]:
            if instance in tiles:
                at_pins[instance] = max(drop, at_pins.get(instance, 0.0))
        missing = [name for name in tiles if name not in at_pins]
        if missing:
            sys.exit(f"ir_report: FAIL, {rail}.voltage.csv of the top has no row for {', '.join(missing)}")
        for name in tiles:
            total = at_pins[name] + worst[rail, "tile"]
            scaled = VIRUS_SCALE * total
            lines.append(f"{rail:5} {name:18} {mv(at_pins[name]):7.2f} {mv(worst[rail, 'tile']):7.2f} {mv(total):7.2f} "
                         f"{mv(scaled):9.2f} {mv(limit_v):8.2f} {mv(limit_v - scaled):9.2f}")
            if scaled > limit_v:
                failures.append(f"{rail} {name}: {mv(scaled):.2f} mV at {VIRUS_SCALE} times the virus power")
    lines += [""] + [f"over the limit: {failure}" for failure in failures]
    lines.append(f"ir_report: {'FAIL' if failures else 'PASS'}")
    return lines, not failures


def colour(fraction):
    """Blue through green and yellow to red; dark red above the scale."""
    if fraction > 1:
        return 0x800000
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            red, green, blue = (round(a + t * (b - a)) for a, b in zip(start, end))
            return (red << 16) | (green << 8) | blue
    return 0xdc1e1e


def draw_map(path, title, outlines, rows, scale_v):
    import klayout.db as kdb
    import klayout.lay as lay

    levels = 20
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir")
    fills = [layout.layer(100 + level, 0) for level in range(levels + 1)]
    die_layer, tile_layer, bank_layer, text_layer = (layout.layer(number, 0) for number in (1, 2, 3, 4))
    font = kdb.TextGenerator.default_generator()
    die = outlines["die"]

    def level_of(drop):
        return levels if drop > scale_v else round(drop / scale_v * (levels - 1))

    def write(text, x, y, height):
        cell.shapes(text_layer).insert(font.text(text, layout.dbu, height).moved(round(x / layout.dbu), round(y / layout.dbu)))

    # worst drop in each square micron of the top's own cells
    worst = {}
    macros = {macro["name"]: macro for macro in outlines["macros"]}
    macro_drop = {}
    for instance, x, y, drop in rows:
        if instance in macros:
            macro_drop[instance] = max(drop, macro_drop.get(instance, 0.0))
            continue
        key = (math.floor(x), math.floor(y))
        worst[key] = max(drop, worst.get(key, 0.0))
    for (column, row), drop in worst.items():
        cell.shapes(fills[level_of(drop)]).insert(kdb.DBox(column, row, column + 1, row + 1))

    # tiles and banks, each filled with the drop at its supply pins
    cell.shapes(die_layer).insert(kdb.DBox(*die))
    for name, macro in macros.items():
        box = kdb.DBox(*macro["box"])
        if name in macro_drop:
            cell.shapes(fills[level_of(macro_drop[name])]).insert(box)
        if macro["master"] == TILE_MASTER:
            cell.shapes(tile_layer).insert(box)
            drop = f"{mv(macro_drop[name]):.2f} mV" if name in macro_drop else "no row"
            write(name.split(".")[0], box.left + 3, box.center().y + 2, 5)
            write(drop, box.left + 3, box.center().y - 6, 5)
        else:
            cell.shapes(bank_layer).insert(box)

    # colour scale under the die
    step = 20.0
    base = die[1] - 16
    for level in range(levels + 1):
        cell.shapes(fills[level]).insert(kdb.DBox(die[0] + level * step, base, die[0] + (level + 1) * step, base + 6))
    for level, label in ((0, "0"), ((levels - 1) // 2, f"{mv(scale_v) / 2:.1f}"), (levels - 1, f"{mv(scale_v):.1f} mV")):
        write(label, die[0] + level * step, base - 8, 5)
    write(f"{title}, dark red above {mv(scale_v):.1f} mV", die[0] + (levels + 4) * step, base, 6)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    # later entries are drawn over earlier ones
    styles = [(fills[level], colour(level / (levels - 1)), 0) for level in range(levels + 1)]
    styles += [(bank_layer, 0x505a6e, 1), (tile_layer, 0x000000, 1), (die_layer, 0x000000, 1), (text_layer, 0x000000, 0)]
    for layer, shade, pattern in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = shade
        properties.frame_color = shade
        properties.dither_pattern = pattern
        properties.width = 2 if layer == tile_layer else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 4, die[1] - 28, die[2] + 4, die[3] + 4))
    view.save_image(str(path), int((die[2] - die[0] + 8) * PIXELS_PER_UM), int((die[3] - die[1] + 32) * PIXELS_PER_UM))


def main():
    if "IR_REPORT_OUTLINES" in os.environ:
        dump_outlines(*os.environ["IR_REPORT_OUTLINES"].split("\t"))
        return 0
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_ir", type=Path, help="the top's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("tile_ir", type=Path, help="the tile's ir folder")
    parser.add_argument("--top-odb", required=True, help="the top's database that the ir run read, for the outlines")
    parser.add_argument("--out", type=Path, default=Path("build/ir_report"))
    parser.add_argument("--name", default="virus", help="name of this run in file names and titles, such as before or after")
    parser.add_argument("--scale-mv", type=float, default=1e3 * TOP_SHARE_PCT / 100 * SUPPLY_V,
                        help="drop at the top of the colour scale; keep it fixed to compare maps")
    args = parser.parse_args()

    for path in (args.top_ir, args.tile_ir, Path(args.top_odb)):
        if not path.exists():
            sys.exit(f"ir_report: FAIL, {path} does not exist")
    args.out.mkdir(parents=True, exist_ok=True)
    top = {rail: read_voltages(args.top_ir, rail) for rail in RAILS}
    tile = {rail: read_voltages(args.tile_ir, rail) for rail in RAILS}
    outlines = read_outlines(args.top_odb, args.out)

    lines, good = table(args, outlines, top, tile)
    report = args.out / f"ir_{args.name}.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table in {report}")

    for rail in RAILS:
        image = args.out / f"ir_{args.name}_{rail}.png"
        title = f"{rail} drop at the virus power, {args.name}"
        draw_map(image, title, outlines, top[rail], args.scale_mv / 1e3)
        print(f"map in {image}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
