# ==============================================================================
# abstract.py
# Tile abstract: fill obstructions and keep-out note
# ==============================================================================
# Run as: python3 flow/fill/abstract.py LEF DEF

import re
import sys


def main(lef_path, def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    fills = re.search(r"^FILLS \d+ ;(.*?)^END FILLS", text, re.M | re.S)
    if not units or not fills:
        sys.exit(f"abstract: no UNITS or FILLS section in {def_path}")
    scale = float(units.group(1))

    # One obstruction per row of fill shapes
    rows = {}
    for layer, x0, y0, x1, y1 in re.findall(
            r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fills.group(1)):
        if layer != "TopMetal2":
            continue
        key = (int(y0), int(y1))
        low, high = rows.get(key, (int(x0), int(x1)))
        rows[key] = (min(low, int(x0)), max(high, int(x1)))
    if not rows:
        sys.exit(f"abstract: no TopMetal2 fill in {def_path}")

    lef = open(lef_path).read()
    if "LAYER TopMetal2 ;\n" in lef.split("  OBS\n")[-1]:
        sys.exit(f"abstract: {lef_path} already obstructs TopMetal2")
    lines = ["    LAYER TopMetal2 ;"]
    for (y0, y1), (x0, x1) in sorted(rows.items()):
        lines.append(f"     RECT  {x0 / scale:g} {y0 / scale:g} {x1 / scale:g} {y1 / scale:g} ;")
    marker = "  END\nEND vsa_tile"
    if lef.count(marker) != 1:
        sys.exit(f"abstract: no single OBS end in {lef_path}")
    lef = lef.replace(marker, "\n".join(lines) + "\n" + marker)

    # The chip's fill keeps out of the outline, as in the top's abstract
    note = ("# vsa_tile carries its own metal fill on Metal1 to TopMetal2 and Activ fill,\n"
            "# and meets the density rules alone: the chip's fill must keep out of its outline.\n")
    lef = note + lef
    open(lef_path, "w").write(lef)
    print(f"abstract: {len(rows)} TopMetal2 obstructions written to {lef_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: abstract.py LEF DEF")
    main(sys.argv[1], sys.argv[2])
