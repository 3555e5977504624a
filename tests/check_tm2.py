import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build/orfs/results/ihp-sg13g2/ipoh_txf/base/6_final.gds"
TOPMETAL2 = 134
DRAWING = 0

# TM2.bR
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def main():
    path = str(sys.argv[1] if len(sys.argv) > 1 else DEFAULT_GDS)
    print(f"check_tm2: {path}")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"check_tm2: cannot read the GDS: {error}")
        print("TM2 FAIL")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"check_tm2: expected one top cell, found {len(layout.top_cells())}")
        print("TM2 FAIL")
        return 1
    top = layout.top_cells()[0]
    dbu = layout.dbu

    # SHAPE COUNT
    # Every datatype of layer 134 is counted, so pins, fill and blockages show too.
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOPMETAL2:
            continue
        count = db.Region(top.begin_shapes_rec(index)).count()
        print(f"TopMetal2 {info.layer}/{info.datatype}: {count} shapes")
        total += count
    print(f"TopMetal2 shapes in {top.name}: {total} (the block is planned with none)")

    # WIDE LINES AND THEIR NEIGHBOURS
    # Sizing down and up by half the width keeps the parts wider than 5 um, as the kit's deck does.
    # Shielding is off because each wide part lies on its own line, whose edges would shield every pair.
    drawing = layout.find_layer(TOPMETAL2, DRAWING)
    metal = db.Region() if drawing is None else db.Region(top.begin_shapes_rec(drawing))
    metal.merge()
    half = round(WIDTH_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    errors = metal.separation_check(
        other=wide,
        d=round(SPACE_UM / dbu),
        metrics=db.Region.Euclidian,
        min_projection=round(RUN_UM / dbu) + 1,
        shielded=False,
    )
    print(f"TM2.bR: space under {SPACE_UM} um to a line wider than {WIDTH_UM} um, run over {RUN_UM} um: "
          f"{wide.count()} wide shapes, {errors.count()} errors")
    for pair in list(errors.each())[:10]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, "
              f"space {pair.distance() * dbu:.3f} um")

    if errors.count() > 0:
        print("TM2 FAIL")
        return 1
    print("TM2 PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
