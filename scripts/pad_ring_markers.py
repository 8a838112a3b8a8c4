# DRC markers of the pad ring cut

import sys

import pya

# Given by klayout -rd
ring_file = ring  # noqa: F821
reference_file = reference  # noqa: F821
ring_report = ring_lyrdb  # noqa: F821
reference_report = reference_lyrdb  # noqa: F821
noted_prefix = noted  # noqa: F821
summary_file = summary  # noqa: F821


def fail(message):
    print(f"pad_ring_markers: ERROR {message}", flush=True)
    sys.exit(1)


def marker_box(value):
    """Return the bounding box of a marker's geometry, or None for a value without one."""
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def box_key(box):
    return (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def read_markers(path, layout, top_cell):
    """Return each marker of a report as (rule, box in the top cell's frame).

    A hierarchical report gives a marker in a cell's own frame; it is taken at every
    placement of that cell, so that none is missed, and counted once at each place.
    """
    database = pya.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    rules = {category.rdb_id(): category.name() for category in database.each_category()}
    if not rules:
        fail(f"{path} lists no rule")
    placements = {}
    markers = {}
    for item in database.each_item():
        boxes = [marker_box(value) for value in item.each_value()]
        boxes = [box for box in boxes if box is not None]
        if not boxes:
            fail(f"{path}: a {rules[item.category_id()]} marker has no geometry")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        name = database.cell_by_id(item.cell_id()).name()
        if name not in placements:
            placements[name] = cell_placements(layout, top_cell, name, path)
        for trans in placements[name]:
            placed = trans * box
            markers[(rules[item.category_id()], box_key(placed))] = placed
    return len(rules), [(rule, box) for (rule, _), box in markers.items()]


def cell_placements(layout, top_cell, name, path):
    """Return every transformation from a cell's frame to the top cell's frame."""
    if name == top_cell.name:
        return [pya.DCplxTrans()]
    cell = layout.cell(name)
    if cell is None:
        fail(f"{path} names cell {name}, which the layout does not hold")
    iterator = top_cell.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    found = []
    while not iterator.at_end():
        found.append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    if not found:
        fail(f"{path} names cell {name}, which is not placed under {top_cell.name}")
    return found


def pad_instances(top_cell, pad_names):
    """Return (cell name, transformation, box) of every pad cell placed in the top cell."""
    found = []
    for instance in top_cell.each_inst():
        child = instance.cell
        if child.name not in pad_names:
            continue
        for trans in instance.dcell_inst.each_cplx_trans():
            found.append((child.name, trans, trans * child.dbbox()))
    if not found:
        fail(f"{top_cell.name} holds no pad cell")
    return found


def read_layout(path, top_name):
    layout = pya.Layout()
    layout.read(path)
    top_cell = layout.cell(top_name)
    if top_cell is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top_cell


# Take each pad cell's own markers from the reference, in the cell's frame
# The reference places one of each kind of pad cell, so its cells name the kinds.
reference_layout, reference_top = read_layout(reference_file, "pad_reference")
pad_names = {instance.cell.name for instance in reference_top.each_inst()}
reference_count, reference_markers = read_markers(reference_report, reference_layout, reference_top)
reference_pads = pad_instances(reference_top, pad_names)
own = set()
for rule, box in reference_markers:
    for name, trans, pad_box in reference_pads:
        if pad_box.touches(box):
            own.add((rule, name, box_key(trans.inverted() * box)))
print(f"pad_ring_markers: {len(reference_markers)} markers of {len(reference_pads)} pad cells standing alone", flush=True)

# Sort the ring's markers: in or at a pad cell, the cell's own, noted, or outside the pad cells
ring_layout, ring_top = read_layout(ring_file, "pad_ring")
rule_count, markers = read_markers(ring_report, ring_layout, ring_top)
pads = pad_instances(ring_top, pad_names)
print(f"pad_ring_markers: {len(markers)} markers of {rule_count} rules, {len(pads)} pad cells in the ring", flush=True)
counted, owned, kept, outside = {}, {}, {}, {}
for rule, box in markers:
    touching = [(name, trans) for name, trans, pad_box in pads if pad_box.touches(box)]
    if not touching:
        target = outside
    elif rule.startswith(noted_prefix):
        target = kept
    elif any((rule, name, box_key(trans.inverted() * box)) in own for name, trans in touching):
        target = owned
    else:
        target = counted
    target[rule] = target.get(rule, 0) + 1

total = sum(counted.values())
lines = [f"{ring_report}: {rule_count} rules, {total} markers at the pad cells"]
lines += [f"  {rule}: {n}" for rule, n in sorted(counted.items())]
for title, table in (("each pad cell's own, as it stands alone", owned),
                     (f"{noted_prefix}, noted and not counted", kept),
                     ("outside the pad cells, read by the sign-off command", outside)):
    lines.append(f"{title}: {sum(table.values())} markers")
    lines += [f"  {rule}: {n}" for rule, n in sorted(table.items())]
lines.append(f"pad ring markers: {'PASS' if total == 0 else 'FAIL'}")
text = "\n".join(lines)
print(text, flush=True)
with open(summary_file, "w") as handle:
    handle.write(text + "\n")
sys.exit(0 if total == 0 else 1)
