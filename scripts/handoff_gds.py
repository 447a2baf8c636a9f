"""GDS of the hand-off in KLayout: instance counts, and the partition as merged into the block"""

import collections

import pya


class GdsError(Exception):
    pass


def read(path):
    layout = pya.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise GdsError(f"KLayout cannot read {path}: {error}")
    return layout


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise GdsError(f"{path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
    return tops[0]


def members(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


def placed_counts(layout, cell):
    """How many times each cell is placed under cell, through every level of the hierarchy."""
    memo = {}

    def below(index):
        if index not in memo:
            counts = collections.Counter()
            for instance in layout.cell(index).each_inst():
                times = members(instance)
                counts[layout.cell(instance.cell_index).name] += times
                for name, count in below(instance.cell_index).items():
                    counts[name] += times * count
            memo[index] = counts
        return memo[index]

    return below(cell.cell_index())


def direct_counts(layout, cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += members(instance)
    return counts


def bbox_um(layout, cell):
    box = cell.bbox()
    return [box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu]


def is_empty(cell):
    return cell.is_empty()


def _layers(layout):
    return {layout.get_info(index).to_s(): index for index in layout.layer_indexes()}


def _shapes(layout, cell):
    """Multiset of the cell's own shapes, by layer name."""
    found = collections.Counter()
    for name, index in _layers(layout).items():
        for shape in cell.shapes(index).each():
            found[(name, shape.to_s())] += 1
    return found


def _instances(layout, cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[(layout.cell(instance.cell_index).name, instance.cplx_trans.to_s(), instance.na, instance.nb,
               instance.a.to_s(), instance.b.to_s())] += 1
    return found


def compare_subtree(merged, partition, name):
    """Compare the cell name and every cell under it in two layouts.

    The named cell must hold the same shapes and instances in both. A cell
    under it must hold the same distinct shapes in both; a cell that holds
    each shape twice in the merged layout is counted as doubled.
    Returns a dict: cells, doubled (names), differing (names).
    """
    if not merged.has_cell(name) or not partition.has_cell(name):
        raise GdsError(f"no cell {name} in both layouts")
    root_a = merged.cell(name)
    root_b = partition.cell(name)
    cells_a = {merged.cell(index).name for index in root_a.called_cells()}
    cells_b = {partition.cell(index).name for index in root_b.called_cells()}
    differing = sorted(cells_a ^ cells_b)
    if _shapes(merged, root_a) != _shapes(partition, root_b) or \
            _instances(merged, root_a) != _instances(partition, root_b):
        differing.append(name)
    doubled = []
    for cell_name in sorted(cells_a & cells_b):
        shapes_a = _shapes(merged, merged.cell(cell_name))
        shapes_b = _shapes(partition, partition.cell(cell_name))
        if set(shapes_a) != set(shapes_b) or \
                _instances(merged, merged.cell(cell_name)) != _instances(partition, partition.cell(cell_name)):
            differing.append(cell_name)
        elif shapes_a != shapes_b:
            if all(shapes_a[key] == 2 * shapes_b[key] for key in shapes_b):
                doubled.append(cell_name)
            else:
                differing.append(cell_name)
    return {"cells": len(cells_a | {name}), "doubled": doubled, "differing": differing}
