"""Merge the routed partition's GDS into the top's, and check the result."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's GDS from the flow")
parser.add_argument("--partition", required=True, help="the partition's own GDS")
parser.add_argument("--out", required=True, help="merged GDS to write")
parser.add_argument("--summary", required=True, help="report of the merge")
parser.add_argument("--faults", help="Python file run on the layouts before the check")
arguments = parser.parse_args()

TOP = "bassoon_tcb"
PARTITION = "tcb_port"
PARTITION_COUNT = 8

lines = []
misses = 0


def judge(what, figure, expected, passed):
    global misses
    if not passed:
        misses += 1
    lines.append(f"{what:<44}  {figure:>14}  {expected:>14}  {'PASS' if passed else 'FAIL'}")


def cell_contents(cell):
    """A cell's own shapes and instances as text, without properties."""
    layout = cell.layout()
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            kind = next(kind for kind in ("box", "path", "polygon", "simple_polygon", "text", "edge", "point")
                        if getattr(shape, "is_" + kind)())
            shapes.append(f"{info.layer}/{info.datatype} {kind} {getattr(shape, kind)}")
    instances = [f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} {instance.da} {instance.db}"
                 for instance in cell.each_inst()]
    return shapes, instances


def repeated_shapes(layout):
    """Names of the leaf cells, such as the kit's cells, that hold a shape twice."""
    repeated = []
    for cell in layout.each_cell():
        if cell.is_leaf():
            shapes = cell_contents(cell)[0]
            if len(set(shapes)) < len(shapes):
                repeated.append(cell.name)
    return sorted(repeated)


def differing_cells(first, second):
    """Names of the cells in first's tree whose contents differ in second."""
    differing = []
    seen = set()
    pairs = [(first, second)]
    while pairs:
        one, other = pairs.pop()
        if one.name in seen:
            continue
        seen.add(one.name)
        if other is None or [set(part) for part in cell_contents(one)] != [set(part) for part in cell_contents(other)]:
            differing.append(one.name)
            continue
        for index in one.each_child_cell():
            child = one.layout().cell(index)
            pairs.append((child, other.layout().cell(child.name)))
    return differing


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


top = read(arguments.top)
partition = read(arguments.partition)
if arguments.faults:
    exec(open(arguments.faults).read())

lines.append(f"{'figure':<44}  {'found':>14}  {'expected':>14}  verdict")
top_names = [cell.name for cell in top.top_cells()]
judge("top cell of the top's GDS", ",".join(top_names), TOP, top_names == [TOP])
partition_names = [cell.name for cell in partition.top_cells()]
judge("top cell of the partition's GDS", ",".join(partition_names), PARTITION, partition_names == [PARTITION])
if misses:
    print("\n".join(lines))
    sys.exit(1)

top_cell = top.cell(TOP)
placed = [instance for instance in top_cell.each_inst() if instance.cell.name == PARTITION]
judge("partition instances in the top", str(len(placed)), str(PARTITION_COUNT), len(placed) == PARTITION_COUNT)

# The flow's GDS step has already brought the partition in. Its copy must
# be the partition's own layout, or the top was built with another one.
own = partition.cell(PARTITION)
copy = top.cell(PARTITION)
if copy is None or copy.is_empty():
    judge("partition in the top's GDS before the merge", "empty", "layout", False)
else:
    differing = differing_cells(copy, own)
    judge("partition in the top's GDS before the merge", "different" if differing else "same", "same", not differing)
    if differing:
        lines.append(f"cells that differ: {len(differing)}, first {', '.join(sorted(differing)[:10])}")

# The flow's GDS step of the top draws the kit's cells twice over, which
# does no harm to the layout. It is noted, not judged.
repeated_before = len(repeated_shapes(top))

# Merge: the partition's own cells take the place of those of the same name
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
top.read(arguments.partition, options)
merged = top.cell(PARTITION)
own_shapes = sum(own.shapes(layer).size() for layer in partition.layer_indexes())
merged_shapes = sum(merged.shapes(layer).size() for layer in top.layer_indexes())
judge("shapes of the partition cell after the merge", str(merged_shapes), str(own_shapes),
      merged_shapes == own_shapes and own_shapes > 0)
judge("partition outline (um)", f"{merged.dbbox().width():.3f}x{merged.dbbox().height():.3f}",
      f"{own.dbbox().width():.3f}x{own.dbbox().height():.3f}", merged.dbbox() == own.dbbox())

lines.append(f"leaf cells that hold a shape twice: {repeated_before} in the top's GDS, {len(repeated_shapes(top))} after the merge")

# Cells without layout, which the kit gives as abstracts alone
empty = sorted({instance.cell.name for instance in top_cell.each_inst() if instance.cell.is_empty()})
lines.append(f"cells without layout, placed in the top: {', '.join(empty) if empty else 'none'}")

top.write(arguments.out)
if misses:
    lines.append(f"gds merge: FAIL, {misses} figures differ")
else:
    lines.append(f"gds merge: PASS, {len(placed)} partition instances in {arguments.out}")
with open(arguments.summary, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
