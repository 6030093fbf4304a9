# ------------------------------------------------------------------------------
# mask_compare.py
# Layers that differ between two engine layouts
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/mask_compare.py -rd base=A.gds -rd eco=B.gds
#         -rd out=FILE.tsv [-rd jobs=4] [-rd tech=asap7.lyt] [-rd expect="M2 V1"]
# or:     $PYTHON_EXE scripts/mask_compare.py base=A.gds eco=B.gds out=FILE.tsv ...
#
# Every layer and datatype that either layout holds is flattened over the
# whole top cell, merged, and the two are compared by XOR in database units.
# A layer is made again when the XOR is not empty, however small its area.
# Texts are counted among the shapes but make no mask. With expect, the run
# fails unless the layers made again are exactly those named (a name of the
# kit's layer map, such as M2, or a layer/datatype, such as 20/0).

import multiprocessing
import os
import re
import sys
import time

# Settings
if "base" in globals():
    import pya as db

    settings = {name: globals()[name] for name in ("base", "eco", "out", "tech", "expect", "jobs") if name in globals()}
else:
    import klayout.db as db

    settings = dict(argument.split("=", 1) for argument in sys.argv[1:])


def fail(message):
    print(f"masks: FAIL {message}")
    sys.exit(1)


for name in ("base", "eco", "out"):
    if name not in settings:
        fail(f"no {name}= given")
for name in ("base", "eco"):
    if not os.path.isfile(settings[name]):
        fail(f"cannot read {name} {settings[name]}")
tech = settings.get("tech") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                            "platforms", "asap7", "KLayout", "asap7.lyt")

# Layer names of the kit
# The technology's layer map gives names such as M2 and M2.PIN, and the
# layer properties name the rest, such as "LISD drawing".
names = {}
try:
    with open(tech) as stream:
        text = stream.read()
    for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(entry[1]), int(entry[2])), entry[0])
    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    if properties:
        with open(os.path.join(os.path.dirname(tech), properties.group(1))) as stream:
            for label, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>\s*<source>(\d+)/(\d+)@",
                                                     stream.read()):
                names.setdefault((int(layer), int(datatype)), label.strip())
except OSError as error:
    fail(f"cannot read the layer names: {error}")


# Layouts
def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


started = time.time()
base, base_top = read(settings["base"])
eco, eco_top = read(settings["eco"])
if base.dbu != eco.dbu:
    fail(f"database units differ: {base.dbu} and {eco.dbu}")
if base_top.name != eco_top.name:
    print(f"masks: note: top cells {base_top.name} and {eco_top.name}")


def layer_set(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


base_layers = layer_set(base)
eco_layers = layer_set(eco)


# Flat shapes of one layer
def flatten(layout, top, layers, key):
    if key not in layers:
        return db.Region(), 0
    region = db.Region(top.begin_shapes_rec(layers[key]))
    texts = db.Texts(top.begin_shapes_rec(layers[key])).count()
    return region, region.count() + texts


# Comparison of one layer
square = base.dbu * base.dbu


def compare(key):
    base_region, base_shapes = flatten(base, base_top, base_layers, key)
    eco_region, eco_shapes = flatten(eco, eco_top, eco_layers, key)
    base_region.merge()
    eco_region.merge()
    difference = base_region ^ eco_region
    return {
        "name": names.get(key, "-"),
        "layer": f"{key[0]}/{key[1]}",
        "base_shapes": base_shapes,
        "base_area": base_region.area() * square,
        "eco_shapes": eco_shapes,
        "eco_area": eco_region.area() * square,
        "xor_area": difference.area() * square,
        "made_again": "no" if difference.is_empty() else "yes",
    }


# Layers side by side
# The workers are forked after both layouts are read, so that each shares
# them instead of reading its own copy. The busiest layers go first.
load = {key: sum(flatten(layout, top, layers, key)[1]
                 for layout, top, layers in ((base, base_top, base_layers), (eco, eco_top, eco_layers)))
        for key in set(base_layers) | set(eco_layers)}
keys = sorted(key for key in load if load[key] > 0)
jobs = max(1, int(settings.get("jobs", 1)))
results = {}
with multiprocessing.get_context("fork").Pool(jobs) as pool:
    for row in pool.imap_unordered(compare, sorted(keys, key=lambda key: -load[key])):
        results[row["layer"]] = row
        print(f"masks: {row['name']:<16} {row['layer']:<7} {row['made_again']:<3} "
              f"{time.time() - started:7.1f} s", flush=True)
rows = [results[f"{key[0]}/{key[1]}"] for key in keys]

# Table
columns = ["name", "layer", "base_shapes", "base_area", "eco_shapes", "eco_area", "xor_area", "made_again"]
with open(settings["out"], "w") as stream:
    stream.write(f"# scripts/mask_compare.py: base {settings['base']}, eco {settings['eco']}, "
                 f"top {base_top.name}, areas in um2, database unit {base.dbu} um\n")
    stream.write("\t".join(columns[:-1] + ["made again"]) + "\n")
    for row in rows:
        stream.write("\t".join(f"{row[column]:.6f}" if column.endswith("area") else str(row[column])
                               for column in columns) + "\n")

made_again = [row for row in rows if row["made_again"] == "yes"]
listed = ", ".join(f"{row['name']} {row['layer']}" for row in made_again) or "none"
print(f"masks: {len(made_again)} of {len(rows)} layers made again ({listed}), "
      f"{time.time() - started:.0f} s, table {settings['out']}")

# Expected layers
if "expect" in settings:
    expected = set(settings["expect"].split())
    found = {row["layer"] for row in made_again} | {row["name"] for row in made_again}
    unexpected = [f"{row['name']} {row['layer']}" for row in made_again
                  if row["layer"] not in expected and row["name"] not in expected]
    missing = sorted(name for name in expected if name not in found)
    if unexpected or missing:
        fail(f"made again but not expected: {', '.join(unexpected) or 'none'}; "
             f"expected but unchanged: {', '.join(missing) or 'none'}")
    print(f"masks: PASS made again as expected: {listed}")
