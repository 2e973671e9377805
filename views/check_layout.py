import sys

import klayout.db as db

gds_path, die_width, die_height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])


def result(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL':5} {item}: {text}")


layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
result(tops == ["iqc"], "gds_top", f"top cells {', '.join(tops) or 'none'}")

# The outline counts from the origin, as in the database.
if tops:
    box = layout.top_cells()[0].dbbox()
    inside = box.left >= -0.001 and box.bottom >= -0.001
    fits = box.right <= die_width + 0.001 and box.top <= die_height + 0.001
    result(inside and fits and box.width() > 0.99 * die_width and box.height() > 0.99 * die_height, "gds_size",
           f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
           f"die {die_width:.3f} x {die_height:.3f} um")
