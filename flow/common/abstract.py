"""Cuts an OpenROAD abstract to its routing layers and opens the reserved bands of a layer for the level above."""
import os
import re
import sys

raw, out, layer_list = sys.argv[1], sys.argv[2], sys.argv[3]
keep = set(layer_list.split())
band_layer, *values = os.environ.get("VIEWS_OPEN_BANDS", "").split()
bands = list(zip(map(float, values[0::2]), map(float, values[1::2])))

text = open(raw).read()
numbers = r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)"

# supply pins on the band layer stay open, so that the level above can land its vias on them
supply_pins = []
for body in re.findall(r"\n\s*PIN \S+(.*?)\n\s*END \S+", text, re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)*)", body):
            if layer == band_layer:
                supply_pins += [tuple(map(float, rect)) for rect in re.findall(numbers, rects)]


def subtract(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = [(x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, max(y1, hy1), hx1, min(y2, hy2)), (hx2, max(y1, hy1), x2, min(y2, hy2))]
    return [piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6]


result = []
in_obs = False
layer = None
for line in text.split("\n"):
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
    elif in_obs and stripped == "END":
        in_obs = False
    if in_obs and stripped.startswith("LAYER"):
        layer = stripped.split()[1]
        if layer not in keep:
            continue
    elif in_obs and stripped.startswith("RECT"):
        if layer not in keep:
            continue
        if layer == band_layer:
            rect = tuple(map(float, re.search(numbers, stripped).groups()))
            pieces = [rect]
            holes = [(rect[0], low, rect[2], high) for low, high in bands] + supply_pins
            for hole in holes:
                pieces = [part for piece in pieces for part in subtract(piece, hole)]
            indent = line[:len(line) - len(line.lstrip())]
            result += [f"{indent}RECT {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in pieces]
            continue
    result.append(line)

# a layer left with no rectangle would leave an empty LAYER statement
text = re.sub(r"\n\s*LAYER \S+ ;(?=\n\s*(LAYER|END))", "", "\n".join(result))
open(out, "w").write(text)
