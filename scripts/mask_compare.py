#!/usr/bin/env python3
# Mask comparison of a metal-only change

import os
import sys
import time

import klayout.db as db

# Layers that a metal-only change may draw on: V1 and M2 to M7 with their vias
# (GDS layer numbers of the kit's map, every datatype). Every other layer must
# give the same mask, with one exception on M1 drawing: a V1 via's landing on
# an M1 pin reaches up to 11 nm past the pin's end, so the landing of a new or
# removed via may differ, and nothing else. A landing is a shape of at most
# 36 nm a side within 18 nm of a V1 cut which differs.
CHANGED = {21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5",
           60: "M6", 65: "V6", 70: "M7"}
M1_DRAWING = (19, 0)
V1_DRAWING = (21, 0)
LANDING_UM = 0.036


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"mask_compare: FAIL no file {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


def region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    result = db.Region(layout.top_cell().begin_shapes_rec(index))
    result.merge()
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: mask_compare.py BASE.gds FINAL.gds REPORT")
    base = read(sys.argv[1])
    final = read(sys.argv[2])

    # Damage the final mask for the self-test: an M1 wire and a gate cut
    if os.environ.get("MASK_DAMAGE") == "1":
        centre = final.top_cell().bbox().center()
        for layer, datatype in (M1_DRAWING, (10, 0)):
            index = final.find_layer(layer, datatype)
            final.top_cell().shapes(index).insert(db.Box(centre.x, centre.y, centre.x + 400, centre.y + 72))
            print(f"mask_compare: damaged {layer}/{datatype} at ({centre.x * final.dbu:.3f}, "
                  f"{centre.y * final.dbu:.3f})")
    if base.top_cell().name != final.top_cell().name:
        sys.exit(f"mask_compare: FAIL top cells {base.top_cell().name} and {final.top_cell().name}")
    pairs = set()
    for layout in (base, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    print(f"mask_compare: {len(pairs)} layers in {sys.argv[1]} and {sys.argv[2]}")

    # Find the V1 cuts that differ, where M1 landings may differ
    if base.dbu != final.dbu:
        sys.exit(f"mask_compare: FAIL database units {base.dbu} and {final.dbu}")
    cuts = region(base, *V1_DRAWING) ^ region(final, *V1_DRAWING)
    landing = int(round(LANDING_UM / base.dbu))

    # XOR each layer of the two masks, merged
    rows = []
    failures = []
    landings = 0
    for layer, datatype in sorted(pairs):
        start = time.time()
        difference = region(base, layer, datatype) ^ region(final, layer, datatype)
        name = CHANGED.get(layer, "held")
        if (layer, datatype) == M1_DRAWING:
            name = "M1, V1 landings apart"
            pads = difference.interacting(cuts.sized(landing // 2)).with_bbox_width(0, landing + 1).with_bbox_height(0, landing + 1)
            landings = pads.count()
            print(f"mask_compare: {layer}/{datatype}: {landings} landings of V1 cuts that differ, "
                  f"{pads.area() * base.dbu * base.dbu:.4f} um2")
            difference = difference - pads
        area = difference.area() * base.dbu * base.dbu
        count = difference.count()
        held = layer not in CHANGED
        verdict = "ok"
        if held and count:
            box = difference.bbox()
            verdict = "FAIL"
            failures.append(f"{layer}/{datatype}: {count} shapes, {area:.4f} um2 differ near "
                            f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f})")
        rows.append((layer, datatype, name, count, area, verdict))
        print(f"mask_compare: {layer}/{datatype} {name}: {count} differing shapes, {area:.4f} um2, "
              f"{verdict} ({time.time() - start:.1f} s)")

    with open(sys.argv[3], "w") as handle:
        handle.write("Mask comparison\n===============\n\n")
        handle.write(f"Base ``{sys.argv[1]}``, final ``{sys.argv[2]}``. Each layer is merged and the two masks "
                     "are XORed; every layer but V1 and M2 to M7 must be equal, except the M1 landings of V1 "
                     f"cuts that differ ({landings} here).\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - GDS layer\n     - Layer\n     - Differing shapes\n     - Area (um2)\n     - Result\n")
        for layer, datatype, name, count, area, verdict in rows:
            handle.write(f"   * - {layer}/{datatype}\n     - {name}\n     - {count}\n     - {area:.4f}\n"
                         f"     - {verdict}\n")
    if failures:
        print("MASK FAIL " + "; ".join(failures))
        sys.exit(1)
    print(f"MASK PASS every layer but V1 and M2 to M7 is equal to the base, apart from {landings} M1 landings "
          "of V1 cuts that differ")


if __name__ == "__main__":
    main()
