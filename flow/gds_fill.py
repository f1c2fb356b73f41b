import multiprocessing
import re
import time

import pya

um = 1000
tile_size = 200 * um
workers = int(globals().get("threads", 4))
dense = globals().get("dense", "0") == "1"

# fill on datatype 22: keep-out from drawn shapes of the same layer, then (width, height, space)
# for each pass, the largest first, each in what the passes before it left
lower = [(3.6, 3.6, 0.9), (1.8, 1.8, 0.6), (1.0, 1.0, 0.6)]
upper = [(8.0, 8.0, 3.5), (5.0, 5.0, 3.5)]
metal2 = [(3.8, 3.8, 0.7), (1.8, 1.8, 0.6), (1.0, 3.0, 0.5), (1.0, 1.0, 0.5)]
# The compact derivative's denser core leaves less room for fill, and its Metal2 and
# GatPoly reached only 33.5% and 14.7% of the die with these settings, against minimum
# global densities of 35% and 15%. Its fill packs Metal2 at the filler's minimum space
# (0.42 um) and gives each Activ square a GatPoly bar of 3.0 um instead of 1.4 um.
if dense:
    metal2 = [(3.8, 3.8, 0.42), (1.8, 1.8, 0.42), (1.0, 3.0, 0.42), (1.0, 1.0, 0.42)]
# Below the heap's SRAMs the memories take no Metal3 fill, and with the divider queues'
# cells two 800 um windows of the released chip reached 24.5% and 24.7% of Metal3
# against the local minimum of 25%, so Metal3 fill is packed at the filler's minimum space.
metal3 = [(3.6, 3.6, 0.42), (1.8, 1.8, 0.42), (1.0, 1.0, 0.42)]
# With the divider queues the derivative's Metal2 reached 34.4% of the die (minimum 35%)
# and one 800 um window 24.8% of Metal3, so there its Metal2 and Metal3 fill stands
# 0.43 um from drawn metal, just above the rules' 0.42, instead of 0.5.
lower_halo = 0.43 if dense else 0.5
fills = {
    "Metal1": (8, 0.5, lower),
    "Metal2": (10, lower_halo, metal2),
    "Metal3": (30, lower_halo, metal3),
    "Metal4": (50, 0.5, lower),
    "Metal5": (67, 0.5, lower),
    "TopMetal1": (126, 3.2, upper),
    "TopMetal2": (134, 3.2, upper),
}

# Activ and GatPoly fill stays 1.5 um from every cell and from Activ, GatPoly, Cont,
# nSD:block, pSD, TRANS, SalBlock, NWell, nBuLay, PWell:block and ThickGateOx
front_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21), (44, 0)]
front_halo = 1.5

# no metal fill inside the pad ring's cells, nor below Metal5 inside the memories
ring_cells = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")
memory_cells = re.compile(r"RM_IHPSG13_")
memory_metals = {"Metal1", "Metal2", "Metal3", "Metal4"}
seal_margin = 5.0

start = time.time()
layout = pya.Layout()
layout.read(input_file)
top = layout.cell(top)


def box_um(left, bottom, right, top):
    return pya.Box(round(left * um), round(bottom * um), round(right * um), round(top * um))


def shapes_near(layers, box):
    region = pya.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(pya.RecursiveShapeIterator(layout, top, index, box, False))
    return region


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(box)
    return cell.cell_index()


# the routing obstructions of the DEF (the analog reserve) take no fill
excluded = pya.Region()
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_scale = um / int(line.split()[3])
        if line.startswith("END BLOCKAGES"):
            break
        found = re.match(r"\s*- LAYER \S+ RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if found:
            excluded.insert(pya.Box(*(round(int(value) * def_scale) for value in found.groups())))
excluded.merge()
print("fill: excluded " + ", ".join(str(part.bbox().to_dtype(1 / um)) for part in excluded.each()))

# inside the seal ring
seal = shapes_near([(39, 0)], top.bbox())
inside = (seal.holes() - seal).sized(-round(seal_margin * um)) - excluded

# cell outlines
outlines = {"all": pya.Region(), "ring": pya.Region(), "memory": pya.Region()}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name == "sealring":
        continue
    outlines["all"].insert(instance.bbox())
    if ring_cells.match(name):
        outlines["ring"].insert(instance.bbox())
    elif memory_cells.match(name):
        outlines["memory"].insert(instance.bbox())
for region in outlines.values():
    region.merge()

# Activ square and GatPoly bar side by side, so that no GatPoly fill crosses Activ fill
if dense:
    front_cell = fill_cell("fill_activ_gatpoly", [((1, 22), box_um(0.6, 0.8, 4.0, 4.2)), ((5, 22), box_um(4.4, 0.6, 7.4, 4.4))])
    front_footprint = box_um(0, 0, 8.0, 5.0)
else:
    front_cell = fill_cell("fill_activ_gatpoly", [((1, 22), box_um(0.6, 0.8, 4.0, 4.2)), ((5, 22), box_um(4.4, 0.8, 5.8, 4.2))])
    front_footprint = box_um(0, 0, 6.4, 5.0)
front_keep = round((front_halo - 0.6) * um)
front_outlines = outlines["all"].sized(front_keep)

passes = {}
for metal, (number, halo, steps) in fills.items():
    for width, height, space in steps:
        margin = space / 2
        name = f"fill_{metal}_{width:g}x{height:g}".replace(".", "p")
        shape = box_um(margin, margin, margin + width, margin + height)
        passes.setdefault(metal, []).append((fill_cell(name, [((number, 22), shape)]),
                                             box_um(0, 0, width + space, height + space), round((halo - margin) * um)))

die = top.bbox()
tiles = [pya.Box(x, y, min(x + tile_size, die.right), min(y + tile_size, die.top))
         for x in range(die.left, die.right, tile_size) for y in range(die.bottom, die.top, tile_size)]


def fill_tile(tile):
    scratch = layout.create_cell("fill_scratch")
    free = inside & pya.Region(tile)
    reach = pya.Region(tile.enlarged(10 * um))

    region = free - (front_outlines & reach)
    if not region.is_empty():
        region -= shapes_near(front_layers, tile.enlarged(2 * front_keep)).sized(front_keep)
        scratch.fill_region(region, front_cell, front_footprint, None, None, pya.Vector(), None)

    ring = outlines["ring"] & reach
    memory = outlines["memory"] & reach
    for metal, (number, halo, steps) in fills.items():
        region = free - ring
        if metal in memory_metals:
            region -= memory
        if region.is_empty():
            continue
        near = shapes_near([(number, 0), (number, 2), (number, 23)], tile.enlarged(round(2 * halo * um)))
        for cell_index, footprint, keep in passes[metal]:
            region -= near.sized(keep)
            parts, unfilled = pya.Region(), pya.Region()
            scratch.fill_region(region, cell_index, footprint, None, parts, pya.Vector(), unfilled)
            region = parts + unfilled

    placed = [(one.cell_index, one.trans.disp.x, one.trans.disp.y, one.a.x, one.a.y, one.b.x, one.b.y, one.na, one.nb)
              for one in (instance.cell_inst for instance in scratch.each_inst())]
    scratch.delete()
    return placed


# tiles are filled in forked copies of this process, which share the layout as read
tiles = [tile for tile in tiles if not (inside & pya.Region(tile)).is_empty()]
with multiprocessing.get_context("fork").Pool(workers) as pool:
    results = pool.map(fill_tile, tiles, chunksize=1)
count = 0
for placed in results:
    for cell_index, x, y, ax, ay, bx, by, na, nb in placed:
        top.insert(pya.CellInstArray(cell_index, pya.Trans(x, y), pya.Vector(ax, ay), pya.Vector(bx, by), na, nb))
        count += na * nb
print(f"fill: {count} fill cells in {len(tiles)} tiles, {time.time() - start:.0f} s")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"fill: wrote {output} in {time.time() - start:.0f} s")
