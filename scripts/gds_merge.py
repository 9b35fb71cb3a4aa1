"""Streams a placed or routed DEF to GDS, with each cell's own layout in place of its LEF view."""

import argparse
import collections
import os
import re
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db


class MergeError(Exception):
    pass


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--tech", default=f"{flow_home}/platforms/asap7/KLayout/asap7.lyt",
                        help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file, technology LEF first; repeat for each")
    parser.add_argument("--layout", action="append", default=[],
                        help="GDS or OASIS file of cells or blocks; repeat for each, kit cells first")
    parser.add_argument("--abstract", default="",
                        help="regular expression of LEF macros that have no layout and are "
                             "drawn from their LEF as black boxes")
    return parser.parse_args()


def log(message):
    print(f"gds_merge: {message}", flush=True)


def require_files(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise MergeError("missing input files: " + ", ".join(missing))


# LEF and DEF scans
# The reader turns an unknown via or macro into a warning, so both are
# looked up here first and a miss stops the merge.
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
LEF_VIA = re.compile(r"^\s*VIA\s+([A-Za-z_]\S*)")
ROUTE_WORD = re.compile(r"\)\s+([^\s()+;*\-][^\s()+;]*)")
ROUTE_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}


def scan_lefs(paths):
    macro_files = {}
    vias = set()
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = LEF_MACRO.match(line)
                if match:
                    macro_files.setdefault(match.group(1), path)
                    continue
                match = LEF_VIA.match(line)
                if match:
                    vias.add(match.group(1))
    return macro_files, vias


def scan_def(path):
    design = None
    section = None
    masters = collections.Counter()
    pins = []
    defined_vias = set()
    used_vias = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design = words[1]
                elif head in ("COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section in ("NETS", "SPECIALNETS"):
                for word in ROUTE_WORD.findall(line):
                    if word not in ROUTE_KEYWORDS and not re.fullmatch(r"[-\d.]+", word):
                        used_vias.add(word)
            elif head == "-" and len(words) > 1:
                if section == "COMPONENTS":
                    masters[words[2]] += 1
                elif section == "PINS":
                    pins.append(words[1])
                elif section == "VIAS":
                    defined_vias.add(words[1])
    if design is None:
        raise MergeError(f"{path} has no DESIGN statement")
    return design, masters, pins, defined_vias, used_vias


# reader options
# The technology file's LEF paths are relative to wherever the DEF lies,
# and a LEF not found there loses vias with only a warning. The list is
# therefore replaced by the absolute paths given here, and no LEF is picked
# up from the DEF's folder.
def lefdef_options(tech_file, lef_files, via_prefix):
    technology = db.Technology()
    technology.load(str(tech_file))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.via_cellname_prefix = via_prefix
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return technology, options


def mapped_layers(options):
    pairs = set()
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        match = re.search(r":\s*(\d+)/(\d+)", line)
        if match:
            pairs.add((int(match.group(1)), int(match.group(2))))
    return pairs


def layer_index(layout, info):
    index = layout.find_layer(info)
    if index is None:
        index = layout.insert_layer(info)
    return index


def pin_purposes(layout, cell):
    """Yields (pin layer, label layer, drawing layer) indexes of each metal with pins."""
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != 251 or cell.shapes(index).is_empty():
            continue
        label = layer_index(layout, db.LayerInfo(info.layer, 2))
        drawing = layer_index(layout, db.LayerInfo(info.layer, 0))
        yield index, label, drawing


# Pin shapes are drawn on the metal itself too, so that wires from the
# level above and vias onto a macro's straps land on metal, and every label
# is repeated on the pin purpose, where the kit's own cells carry theirs.
def draw_pins(layout, cell):
    for pin, label, drawing in pin_purposes(layout, cell):
        shapes = cell.shapes(pin)
        cell.shapes(drawing).insert(db.Region(shapes).merged())
        for shape in cell.shapes(label).each(db.Shapes.STexts):
            shapes.insert(shape.text)


def label_names(layout, cell):
    names = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype in (2, 251):
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                names.add(shape.text_string)
    return names


def is_placeholder(cell):
    return cell.is_ghost_cell() or cell.is_empty()


# cell layouts
# Each file is read once on its own to find which placeholders it fills and
# whether any cell it shares with those already read differs from them, and
# then into the merged layout, where a cell that exists already is skipped.
def merge_layouts(layout, top, files):
    library = {}
    for path in files:
        started = time.time()
        source = db.Layout()
        source.read(str(path))
        if abs(source.dbu - layout.dbu) > 1e-12:
            raise MergeError(f"{path} has a database unit of {source.dbu}, not {layout.dbu}")
        wanted = {layout.cell(index).name for index in top.called_cells()
                  if is_placeholder(layout.cell(index))}
        filled = []
        for cell in source.each_cell():
            name = cell.name
            if name in wanted:
                filled.append(name)
            elif layout.has_cell(name) and not is_placeholder(layout.cell(name)):
                if name not in library:
                    raise MergeError(f"{path}: cell {name} clashes with a cell of the DEF")
                known = layout.cell(name)
                if known.bbox() != cell.bbox() or known.child_cells() != cell.child_cells():
                    raise MergeError(f"{path}: cell {name} differs from that of {library[name]}")
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(str(path), options)
        for cell in source.each_cell():
            library.setdefault(cell.name, path)
        log(f"{Path(path).name}: {len(filled)} cells placed, {time.time() - started:.1f} s")


# black boxes
def draw_abstracts(layout, top, pattern, macro_files, technology_file, lef_files):
    if not pattern:
        return []
    matcher = re.compile(pattern)
    drawn = []
    for index in list(top.called_cells()):
        cell = layout.cell(index)
        if not is_placeholder(cell) or not matcher.fullmatch(cell.name):
            continue
        if cell.name not in macro_files:
            raise MergeError(f"no LEF defines {cell.name}")
        _, options = lefdef_options(technology_file, lef_files[:1], "ABSTRACT_VIA_")
        options.lefdef_config.macro_resolution_mode = 1
        source = db.Layout()
        source.read(macro_files[cell.name], options)
        if not source.has_cell(cell.name):
            raise MergeError(f"{macro_files[cell.name]} gave no cell {cell.name}")
        cell.copy_shapes(source.cell(cell.name))
        cell.ghost_cell = False
        draw_pins(layout, cell)
        if cell.is_empty():
            raise MergeError(f"{macro_files[cell.name]} gave {cell.name} no shapes")
        drawn.append(cell.name)
    return drawn


def count_instances(layout, top):
    counts = collections.Counter()
    for instance in top.each_inst():
        counts[instance.cell.name] += instance.size()
    return counts


def merge(arguments):
    started = time.time()
    def_file = Path(arguments.def_file)
    require_files([def_file, arguments.tech, *arguments.lef, *arguments.layout])
    if not arguments.lef:
        raise MergeError("no LEF given")

    macro_files, lef_vias = scan_lefs(arguments.lef)
    design, masters, pins, def_vias, used_vias = scan_def(def_file)
    log(f"{def_file}: design {design}, {sum(masters.values())} components of "
        f"{len(masters)} masters, {len(pins)} pins, {len(used_vias)} vias used")

    # checks ahead of reading
    no_lef = sorted(set(masters) - set(macro_files))
    if no_lef:
        raise MergeError(f"no LEF for {len(no_lef)} masters: {' '.join(no_lef[:20])}")
    unresolved = sorted(used_vias - def_vias - lef_vias)
    if unresolved:
        raise MergeError(f"{len(unresolved)} unresolved vias: {' '.join(unresolved[:20])}")

    # DEF
    # Via cells take the design's name, since the lane and the top each
    # make vias of the same name and different shape.
    via_prefix = f"{design}_VIA_"
    technology, options = lefdef_options(arguments.tech, arguments.lef, via_prefix)
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(str(def_file), options)
    if not layout.has_cell(design):
        raise MergeError(f"the DEF read gave no cell {design}")
    top = layout.cell(design)
    log(f"DEF read, {time.time() - started:.1f} s")

    mapped = mapped_layers(options)
    unmapped = [str(layout.get_info(index)) for index in layout.layer_indexes()
                if (layout.get_info(index).layer, layout.get_info(index).datatype) not in mapped]
    if unmapped:
        raise MergeError(f"DEF shapes on layers outside the layer map: {' '.join(unmapped)}")

    empty_vias = [name for name in sorted(used_vias)
                  if not layout.has_cell(via_prefix + name) or layout.cell(via_prefix + name).is_empty()]
    if empty_vias:
        raise MergeError(f"{len(empty_vias)} vias have no geometry: {' '.join(empty_vias[:20])}")

    # cells, blocks and black boxes
    merge_layouts(layout, top, arguments.layout)
    drawn = draw_abstracts(layout, top, arguments.abstract, macro_files, arguments.tech, arguments.lef)
    if drawn:
        log(f"drawn from LEF as black boxes: {' '.join(sorted(drawn))}")
    missing = sorted({layout.cell(index).name for index in top.called_cells()
                      if is_placeholder(layout.cell(index))})
    if missing:
        raise MergeError(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # top pins
    draw_pins(layout, top)
    unlabelled = sorted(set(pins) - label_names(layout, top))
    if unlabelled:
        raise MergeError(f"{len(unlabelled)} pins have no label: {' '.join(unlabelled[:20])}")

    # unused library cells
    keep = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise MergeError(f"top cells after the merge: {' '.join(tops)}")

    # cell count
    placed = count_instances(layout, top)
    placed = collections.Counter({name: count for name, count in placed.items()
                                  if not name.startswith(via_prefix)})
    if placed != masters:
        differing = sorted(set(placed) | set(masters), key=lambda name: -abs(placed[name] - masters[name]))
        details = ", ".join(f"{name} {masters[name]} in DEF, {placed[name]} in GDS"
                            for name in differing[:10] if placed[name] != masters[name])
        raise MergeError(f"cell counts differ: {details}")
    log(f"cells: {sum(masters.values())} in the DEF, {sum(placed.values())} in the GDS, "
        f"{len(placed)} masters, all equal")

    # write
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".partial")
    layout.write(str(partial), save)
    partial.replace(output)
    log(f"wrote {output}, {output.stat().st_size / 1e6:.1f} MB, {time.time() - started:.1f} s")


def main():
    try:
        merge(parse_arguments())
    except (MergeError, OSError, RuntimeError) as error:
        print(f"gds_merge: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
