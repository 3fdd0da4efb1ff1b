# Hand-off layouts read back

import argparse
import re
import sys

import klayout.db as db

# The kit ships the fakeram as LEF and Liberty only, so its cell stays empty in every GDS.
EMPTY_ALLOWED = {"fakeram7_64x256"}
SLICE_COUNT = 8


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"KLayout cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has top cells {tops}, not {top_name} alone")
    print(f"Views: {path} read, {layout.cells()} cells, top cell {top_name}")
    return layout


def shape_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer).size()
        if shapes:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = shapes
    return counts


def check_empty_cells(layout, path):
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if name not in EMPTY_ALLOWED]
    if unexpected:
        fail(f"{path} has empty cells {unexpected}")
    for name in empty:
        print(f"Views: {path} keeps {name} as an empty cell, since the kit has no layout for it")


def lef_size(path):
    with open(path) as lef:
        match = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read())
    if not match:
        fail(f"{path} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("--slice-gds", required=True)
parser.add_argument("--top-gds", required=True)
parser.add_argument("--slice-lef", required=True)
args = parser.parse_args()

# Read the slice alone
slice_layout = load(args.slice_gds, "sf_slice")
slice_cell = slice_layout.cell("sf_slice")
slice_box = slice_cell.dbbox()
slice_shapes = shape_counts(slice_layout, slice_cell)
print(f"Views: sf_slice outline {slice_box.width():.3f} x {slice_box.height():.3f} um, "
      f"{sum(slice_shapes.values())} shapes on {len(slice_shapes)} layers in its own cell")
check_empty_cells(slice_layout, args.slice_gds)

# Hold the slice's layout to its abstract
width, height = lef_size(args.slice_lef)
if abs(slice_box.left) > 1e-3 or abs(slice_box.bottom) > 1e-3 \
        or abs(slice_box.width() - width) > 1e-3 or abs(slice_box.height() - height) > 1e-3:
    fail(f"sf_slice's GDS outline {slice_box} differs from its LEF size {width} x {height} um")
print(f"Views: sf_slice GDS outline matches the LEF size {width} x {height} um")

# Read the top and find the merged slices
top_layout = load(args.top_gds, "sf_top")
top_cell = top_layout.cell("sf_top")
top_box = top_cell.dbbox()
print(f"Views: sf_top outline {top_box.width():.3f} x {top_box.height():.3f} um")
merged = top_layout.cell("sf_slice")
if merged is None:
    fail(f"{args.top_gds} holds no sf_slice cell")
placements = [instance for instance in top_cell.each_inst() if instance.cell.name == "sf_slice"]
if len(placements) != SLICE_COUNT:
    fail(f"sf_top places {len(placements)} sf_slice cells, not {SLICE_COUNT}")
origins = sorted((instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x) for instance in placements)
print(f"Views: {len(placements)} sf_slice cells placed at (x, y) "
      + ", ".join(f"({x:.3f}, {y:.3f})" for y, x in origins) + " um")
check_empty_cells(top_layout, args.top_gds)

# Compare the merged slice with the slice's own GDS
# The merged cell must carry the slice's full layout, layer by layer, not an abstract or an empty stub.
merged_shapes = shape_counts(top_layout, merged)
if merged_shapes != slice_shapes:
    differing = sorted(set(merged_shapes.items()) ^ set(slice_shapes.items()))[:4]
    fail(f"the sf_slice cell in {args.top_gds} differs from {args.slice_gds}, for example {differing}")
if merged.dbbox() != slice_box:
    fail(f"the merged sf_slice outline {merged.dbbox()} differs from {slice_box}")
merged_children = sorted(cell.name for cell in (top_layout.cell(index) for index in merged.each_child_cell()))
slice_children = sorted(cell.name for cell in (slice_layout.cell(index) for index in slice_cell.each_child_cell()))
if merged_children != slice_children:
    fail("the merged sf_slice cell uses other child cells than the slice's own GDS")
print(f"Views: the merged sf_slice cell equals the slice's GDS on all {len(slice_shapes)} layers "
      f"and {len(slice_children)} child cells")
print(f"PASS: both GDS files read, {slice_layout.cells()} cells in sf_slice.gds and "
      f"{top_layout.cells()} in sf_top.gds, with {SLICE_COUNT} slices merged")
