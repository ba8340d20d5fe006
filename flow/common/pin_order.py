"""Writes a block's pin order from its LEF abstract: each pin with its edge, layer and centre in um."""
import re
import sys

lef, out = sys.argv[1], sys.argv[2]
text = open(lef).read()
width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())

rows = []
for name, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER (\S+)", body).group(1)
    x1, y1, x2, y2 = map(float, re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body).groups())
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(distances, key=distances.get)
    rows.append((edge, layer, (x1 + x2) / 2, (y1 + y2) / 2, name))

order = {"north": 0, "east": 1, "south": 2, "west": 3}
# along each edge: west to east on the horizontal edges, south to north on the vertical ones
rows.sort(key=lambda row: (order[row[0]], row[2] if row[0] in ("north", "south") else row[3]))
with open(out, "w") as file:
    file.write("pin,edge,layer,x_um,y_um\n")
    for edge, layer, x, y, name in rows:
        file.write(f"{name},{edge},{layer},{x:.3f},{y:.3f}\n")
print(f"pin order: {len(rows)} pins in {out}")
