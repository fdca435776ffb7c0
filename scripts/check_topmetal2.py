import os
import sys

import klayout.db as db

LAYER_NAME = "TopMetal2"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def map_layers(map_path, name=LAYER_NAME):
    """(layer, datatype) pairs of one layer in a kit layer map."""
    pairs = set()
    with open(map_path) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and (fields[0] == name or fields[1] == f"{name}/PIN"):
                pairs.add((int(fields[2]), int(fields[3])))
    return pairs


def default_map():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")


def main():
    gds_path = os.environ.get("CHECK_GDS", "")
    map_path = os.environ.get("CHECK_LAYER_MAP", "") or default_map()
    if not os.path.isfile(map_path):
        fail(f"no layer map at {map_path}")
    pairs = map_layers(map_path)
    if not pairs:
        fail(f"{map_path} names no {LAYER_NAME}")
    # Any datatype on TopMetal2's layer number counts, not only those in the map.
    numbers = sorted({layer for layer, _ in pairs})
    print(f"{LAYER_NAME} is GDS layer {', '.join(map(str, numbers))} in {map_path} "
          f"(datatypes {', '.join(str(datatype) for _, datatype in sorted(pairs))})")
    if not gds_path or not os.path.isfile(gds_path):
        fail(f"no GDS at '{gds_path}' (CHECK_GDS)")

    layout = db.Layout()
    layout.read(gds_path)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                box = db.Box()
                for shape in cell.shapes(index).each():
                    box += shape.bbox()
                box = box.to_dtype(layout.dbu)
                found.append((info.layer, info.datatype, cell.name, count, box))

    print(f"GDS {gds_path}, {layout.cells()} cells")
    for layer, datatype, cell, count, box in found:
        print(f"FAIL: {count} shapes on {LAYER_NAME} {layer}/{datatype} in cell {cell}, within {box}")
    if found:
        print(f"check_topmetal2: {len(found)} failures in {gds_path}")
        sys.exit(1)
    print(f"ok:   nothing on {LAYER_NAME} in any cell")
    print(f"check_topmetal2: all targets met in {gds_path}")


if __name__ == "__main__":
    # A crash must not look like the expected failure, which exits 1.
    try:
        main()
    except Exception as error:
        print(f"FAIL: check_topmetal2 stopped: {error!r}")
        sys.exit(2)
