# The masks that a metal-only revision must order, found by comparing its GDS with the base's by layer and datatype.
# Run as: klayout -zz -rd base=BASE.gds -rd revision=REV.gds -rd report=OUT.txt [-rd unnamed=L/D,...] -r flow/lib/mask_list.py
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                "Via1", "Via2", "Via3", "Via4", "TopVia1"}

lines = []


def finish(summary, status):
    lines.append(summary)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if globals().get("report"):
        with open(report, "w") as out:
            out.write(text)
    sys.exit(status)


def fail(message):
    finish(f"masks: FAIL {message}", 1)


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


def label(pair):
    return f"{'.'.join(names[pair])} {pair_text(pair)}" if pair in names else f"{pair_text(pair)} (unnamed)"


def layer_table(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer table {path}: {error}")
    for entry in root.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if source and "." in name:
            names.setdefault((int(source[1]), int(source[2])), tuple(name.rsplit(".", 1)))
    if not names:
        fail(f"the layer table {path} names no layer")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has top cells {tops}, not exactly one")
    return layout


def pairs_of(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


# flat count per pair from each cell's own shapes times its placements below the top
def flat_counts(layout):
    placements = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = placements.get(index, 0)
        if times:
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + times * instance.size()
    counts = {}
    for layer, pair in pairs_of(layout).items():
        counts[pair] = sum(times * layout.cell(index).shapes(layer).size() for index, times in placements.items())
    return counts


# pairs that a placement of each cell brings in through its subtree
def reached_pairs(layout):
    pairs = pairs_of(layout)
    reached = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        found = {pair for layer, pair in pairs.items() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            found |= reached[child]
        reached[index] = found
    return reached


for name in ("base", "revision", "report"):
    if not globals().get(name):
        fail(f"no {name} given")

if os.path.exists(base) and os.path.exists(revision) and os.path.samefile(base, revision):
    fail(f"base and revision are the same file {base}")

if not globals().get("lyp") and not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set, so the kit's layer table cannot be found")
table_path = globals().get("lyp") or os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
names = layer_table(table_path)

# pairs that the table does not name pass only when listed here, and then only if identical
accepted = set()
for entry in (globals().get("unnamed") or "").split(","):
    if entry.strip():
        match = re.fullmatch(r"(\d+)/(\d+)", entry.strip())
        if not match:
            fail(f"cannot read the unnamed pair {entry}")
        accepted.add((int(match[1]), int(match[2])))

base_layout = read(base)
revision_layout = read(revision)
base_top = base_layout.top_cell()
revision_top = revision_layout.top_cell()
if base_top.name != revision_top.name:
    fail(f"the top cells differ, {base_top.name} in the base and {revision_top.name} in the revision")
if abs(base_layout.dbu - revision_layout.dbu) > 1e-12:
    fail(f"the database units differ, {base_layout.dbu} and {revision_layout.dbu}")

base_counts = flat_counts(base_layout)
revision_counts = flat_counts(revision_layout)
base_reached = reached_pairs(base_layout)
revision_reached = reached_pairs(revision_layout)

# cell by cell comparison
changed = set()
problems = []
diff = pya.LayoutDiff()
state = {"layer": None, "cell": None, "details": 0}


# The comparison turns an error in a handler into a warning and goes on, so the error is recorded here. It also
# passes a handler only as many arguments as its signature names, so the wrapper names three and hands on the count.
def guarded(handler):
    count = handler.__code__.co_argcount

    def call(first=None, second=None, third=None):
        try:
            handler(*(first, second, third)[:count])
        except Exception as error:
            problems.append(f"the comparison's {handler.__name__} handler failed: {error!r}")
    return call


def begin_cell(cell):
    state["cell"] = cell.name


def begin_layer(layer):
    state["layer"] = (layer.layer, layer.datatype)


def shapes_differ():
    changed.add(state["layer"])


def begin_instances():
    state["details"] = 0


def instance_in_base_only(instance):
    state["details"] += 1
    changed.update(base_reached[instance.cell_index])


def instance_in_revision_only(instance):
    state["details"] += 1
    changed.update(revision_reached[instance.cell_index])


# the comparison gives the differing instances only in its verbose mode, so a difference without them is not trusted
def end_instances():
    if state["details"] == 0:
        problems.append(f"instances differ in {state['cell']} but none was reported")


def cell_in_base_only(cell):
    changed.update(base_reached[cell.cell_index()])


def cell_in_revision_only(cell):
    changed.update(revision_reached[cell.cell_index()])


def layer_in_one(layer):
    changed.add((layer.layer, layer.datatype))


def dbu_differs():
    problems.append("the database units differ")


diff.on_begin_cell(guarded(begin_cell))
diff.on_begin_layer(guarded(begin_layer))
for event in (diff.on_begin_polygon_differences, diff.on_begin_path_differences, diff.on_begin_box_differences,
              diff.on_begin_text_differences, diff.on_begin_edge_differences, diff.on_begin_edge_pair_differences,
              diff.on_per_layer_bbox_differs):
    event(guarded(shapes_differ))
diff.on_begin_inst_differences(guarded(begin_instances))
diff.on_instance_in_a_only(guarded(instance_in_base_only))
diff.on_instance_in_b_only(guarded(instance_in_revision_only))
diff.on_end_inst_differences(guarded(end_instances))
diff.on_cell_in_a_only(guarded(cell_in_base_only))
diff.on_cell_in_b_only(guarded(cell_in_revision_only))
diff.on_layer_in_a_only(guarded(layer_in_one))
diff.on_layer_in_b_only(guarded(layer_in_one))
diff.on_dbu_differs(guarded(dbu_differs))
diff.compare(base_top, revision_top, pya.LayoutDiff.Verbose | pya.LayoutDiff.NoLayerNames)

# report
lines.append(f"{'layer':<12}{'purpose':<10}{'gds':<9}{'status':<11}{'base':>11}{'revision':>11}")
pairs = sorted(set(base_counts) | set(revision_counts))
for pair in pairs:
    layer, purpose = names.get(pair, ("unnamed", "-"))
    status = "changed" if pair in changed else "identical"
    counts = (base_counts.get(pair, 0), revision_counts.get(pair, 0))
    lines.append(f"{layer:<12}{purpose:<10}{pair_text(pair):<9}{status:<11}{counts[0]:>11}{counts[1]:>11}")
    if pair not in names and pair not in accepted:
        problems.append(f"the kit's layer table does not name {pair_text(pair)}")
    if status == "changed" and layer not in METAL_LAYERS:
        problems.append(f"{label(pair)} changed, which a metal-only revision must leave identical")
    # equal content cannot give unequal counts, so this would be a fault of the comparison itself
    if status == "identical" and counts[0] != counts[1]:
        problems.append(f"{pair_text(pair)} counts as identical but holds {counts[0]} and {counts[1]} shapes")

masks = sorted({names.get(pair, ("unnamed",))[0] for pair in changed})
lines.append(f"masks to order: {' '.join(masks) if masks else 'none'}")
lines += [f"masks: FAIL {message}" for message in problems]

changed_names = ", ".join(label(pair) for pair in sorted(changed))
finish(f"masks: {len(changed)} {'layer' if len(changed) == 1 else 'layers'} changed"
       f"{f' ({changed_names})' if changed else ''}, "
       f"{len(pairs) - len(changed)} identical; {'rule broken' if problems else 'rule met'}", 1 if problems else 0)
