#!/usr/bin/env python3
# Abstract readback against the layout

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
GDS_LAYERS = {f"M{i}": number for i, number in enumerate([19, 20, 30, 40, 50, 60, 70, 80, 90], start=1)}
GDS_PIN = 251
GDS_LABEL = 2
GDS_DIE = (235, 0)
SIGNAL_LAYERS = [f"M{i}" for i in range(1, 8)]
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}

DUMP_SCRIPT = r"""
read_db $::env(READBACK_DB)
set block [ord::get_db_block]
puts "BLOCK [$block getName] [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType] [$net isSpecial]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "BOX [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
"""

failures = []


def say(message):
    print(f"lef_readback: {message}", flush=True)


def problem(message):
    failures.append(message)
    say(f"FAIL {message}")


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


# Read the abstract, stopping at any line outside the subset that the views write
def read_lef(path, dbu):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    pin_name = None
    layer = None
    block = []
    to_dbu = lambda text: round(float(text) * dbu)
    with open(path) as stream:
        for number, raw in enumerate(stream, start=1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not line:
                continue
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and not block:
                continue
            if words[0] == "MACRO" and not block:
                macro["name"] = words[1]
                block.append("MACRO")
            elif block == ["MACRO"] and words[0] in ("CLASS", "FOREIGN", "ORIGIN"):
                if words[0] == "ORIGIN" and words[1:] != ["0", "0"]:
                    stop(f"line {number}: origin {' '.join(words[1:])}, expected 0 0")
            elif block == ["MACRO"] and words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif block == ["MACRO"] and words[0] == "PIN":
                pin_name = words[1]
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][pin_name] = pin
                block.append("PIN")
            elif block == ["MACRO", "PIN"] and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif block == ["MACRO", "PIN"] and words == ["PORT"]:
                block.append("PORT")
                layer = None
            elif block[-1:] == ["PORT"] or block[-1:] == ["OBS"]:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5 and layer:
                    rect = tuple(to_dbu(word) for word in words[1:])
                    if block[-1] == "PORT":
                        pin["shapes"].append((layer, rect))
                    else:
                        macro["obstructions"].append((layer, rect))
                elif words == ["END"]:
                    block.pop()
                else:
                    stop(f"line {number}: unreadable: {line}")
            elif block == ["MACRO"] and words == ["OBS"]:
                block.append("OBS")
                layer = None
            elif block == ["MACRO", "PIN"] and words == ["END", pin_name]:
                block.pop()
            elif block == ["MACRO"] and words[0] == "END" and words[1:] == [macro["name"]]:
                block.pop()
            elif not block and words == ["END", "LIBRARY"]:
                break
            else:
                stop(f"line {number}: unreadable: {line}")
    if macro["name"] is None or macro["size"] is None:
        stop(f"{path} has no MACRO with a SIZE")
    return macro


# Take ports, directions and edges from the port table of the interface document
def read_interface(path):
    ports = {}
    row = re.compile(r"^``(\w+)``\s+(in|out)\s+(\d+)\s+(west|east|south|north)\s")
    with open(path) as stream:
        for line in stream:
            match = row.match(line)
            if not match:
                continue
            name, direction, width, edge = match.group(1), match.group(2), int(match.group(3)), match.group(4)
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                ports[bit] = ("INPUT" if direction == "in" else "OUTPUT", edge)
    if not ports:
        stop(f"no port table in {path}")
    return ports


# List the ports and the die of the routed database through OpenROAD
def read_database(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_SCRIPT)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=dict(os.environ, READBACK_DB=path), capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    database = {"ports": {}, "die": None, "name": None, "dbu": None}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "BLOCK":
            database["name"], database["dbu"] = words[1], int(words[2])
        elif words[0] == "DIE":
            database["die"] = tuple(int(word) for word in words[1:5])
        elif words[0] == "PORT":
            database["ports"][words[1]] = {"direction": words[2], "use": words[3], "special": words[4] == "1",
                                           "shapes": []}
        elif words[0] == "BOX":
            database["ports"][words[1]]["shapes"].append((words[2], tuple(int(word) for word in words[3:7])))
    if result.returncode != 0 or database["die"] is None:
        stop(f"OpenROAD could not read {path} (exit {result.returncode}): {result.stderr.strip()[-300:]}")
    return database


# Read the top cell, die box and pin shapes of the layout
def read_gds(path, dbu):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu * dbu
    convert = lambda box: tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    gds = {"name": top.name, "die": [], "pins": {}}
    boxes = []
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        names = [name for name, number in GDS_LAYERS.items() if number == info.layer]
        for shape in top.shapes(index).each():
            if (info.layer, info.datatype) == GDS_DIE and shape.is_box():
                gds["die"].append(convert(shape.box))
            elif names and info.datatype == GDS_PIN and shape.is_box():
                boxes.append((names[0], convert(shape.box), str(shape.property(1))))
            elif names and info.datatype == GDS_LABEL and shape.is_text():
                point = (round(shape.text.x * scale), round(shape.text.y * scale))
                labels.append((names[0], point * 2, shape.text.string))

    # Name a pin shape by its label, else by its net, as on the supply straps
    # The flow gives each pin shape the name of its net, which differs where a port buffer sits.
    for layer, rect, net in boxes:
        names = {text for label_layer, point, text in labels if label_layer == layer and inside(point, rect)}
        name = names.pop() if len(names) == 1 else net
        gds["pins"].setdefault(name, []).append((layer, rect))
    return gds


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def touches(rect, edge, width, height):
    return {"west": rect[0] == 0, "east": rect[2] == width, "south": rect[1] == 0, "north": rect[3] == height}[edge]


def main():
    parser = argparse.ArgumentParser(description="Read the abstract back against the GDS and the database.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--config", default="signoff/jute_rsg.toml")
    arguments = parser.parse_args()
    for path in (arguments.lef, arguments.gds, arguments.db, arguments.interface, arguments.config):
        if not os.path.isfile(path):
            stop(f"cannot read {path}")

    # Read every source
    say(f"reading {arguments.db}")
    database = read_database(arguments.db)
    dbu = database["dbu"]
    say(f"reading {arguments.lef}")
    macro = read_lef(arguments.lef, dbu)
    say(f"reading {arguments.gds}")
    gds = read_gds(arguments.gds, dbu)
    interface = read_interface(arguments.interface)
    with open(arguments.config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if not sources:
        stop(f"no [power] sources in {arguments.config}")

    # Compare names and size
    width, height = macro["size"]
    die = database["die"]
    say(f"macro {macro['name']}, {width / dbu:g} x {height / dbu:g} um, {len(macro['pins'])} pins")
    if macro["name"] != database["name"] or macro["name"] != gds["name"]:
        problem(f"names differ: abstract {macro['name']}, database {database['name']}, layout {gds['name']}")
    if die != (0, 0, width, height):
        problem(f"size {width / dbu:g} x {height / dbu:g} um, the database's die is {[value / dbu for value in die]}")
    if gds["die"] != [(0, 0, width, height)]:
        problem(f"size {width / dbu:g} x {height / dbu:g} um, the layout's die boxes are {gds['die']}")

    signals = {name for name in macro["pins"] if name not in SUPPLY_USE}
    for label, names in (("database", {name for name, port in database["ports"].items() if not port["special"]}),
                         ("layout", set(gds["pins"]) - set(SUPPLY_USE)), ("interface document", set(interface))):
        for name in sorted(signals - names):
            problem(f"pin {name} is not in the {label}")
        for name in sorted(names - signals):
            problem(f"{label} port {name} is not in the abstract")

    # Compare each signal pin: direction, layer, shape and edge
    checked = 0
    for name in sorted(signals & set(database["ports"]) & set(gds["pins"]) & set(interface)):
        pin = macro["pins"][name]
        direction, edge = interface[name]
        shapes = sorted(pin["shapes"])
        if pin["direction"] != direction or database["ports"][name]["direction"] != direction:
            problem(f"pin {name}: direction {pin['direction']} in the abstract, {database['ports'][name]['direction']} "
                    f"in the database, {direction} in the interface document")
        if shapes != sorted(database["ports"][name]["shapes"]):
            problem(f"pin {name}: shape {shapes} in the abstract, {sorted(database['ports'][name]['shapes'])} in the database")
        if shapes != sorted(gds["pins"][name]):
            problem(f"pin {name}: shape {shapes} in the abstract, {sorted(gds['pins'][name])} in the layout")
        for layer, rect in shapes:
            if layer != EDGE_LAYERS[edge]:
                problem(f"pin {name}: on {layer}, pins of the {edge} edge are on {EDGE_LAYERS[edge]}")
            if not touches(rect, edge, width, height):
                problem(f"pin {name}: {[value / dbu for value in rect]} is off the {edge} edge")
        checked += 1
    say(f"{checked} signal pins compared with the layout, the database and the interface document")

    # Compare the supply pins with the mesh and the parent's feed points
    for net, use in SUPPLY_USE.items():
        pin = macro["pins"].get(net)
        if pin is None:
            problem(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            problem(f"pin {net}: USE {pin['use']}, expected {use}")
        straps = database["ports"].get(net, {}).get("shapes", [])
        drawn = gds["pins"].get(net, [])
        for layer, rect in pin["shapes"]:
            if layer != "M9":
                problem(f"pin {net}: shape on {layer}, supply pins are on M9")
            if not any(inside(rect, strap) for strap_layer, strap in straps if strap_layer == layer):
                problem(f"pin {net}: {[value / dbu for value in rect]} is on no {net} strap of the database")
            if not any(inside(rect, strap) for strap_layer, strap in drawn if strap_layer == layer):
                problem(f"pin {net}: {[value / dbu for value in rect]} is on no {net} pin shape of the layout")
        points = sources.get(net, [])
        if not points:
            problem(f"no feed points of {net} in {arguments.config}")
        fed = set()
        for layer, x, y in points:
            point = (round(x * dbu), round(y * dbu))
            windows = [index for index, (shape_layer, rect) in enumerate(pin["shapes"])
                       if shape_layer == layer and inside(point * 2, rect)]
            if not windows:
                problem(f"pin {net}: feed point {layer} {x} {y} lies outside every pin shape")
            fed.update(windows)
        for index, (layer, rect) in enumerate(pin["shapes"]):
            if index not in fed:
                problem(f"pin {net}: shape {[value / dbu for value in rect]} holds no feed point")
        say(f"{net}: {len(pin['shapes'])} pin shapes on M9 hold the {len(points)} feed points")

    # Check the obstructions
    covered = {layer for layer, rect in macro["obstructions"] if rect == (0, 0, width, height)}
    for layer in SIGNAL_LAYERS:
        if layer not in covered:
            problem(f"no obstruction over the whole block on {layer}")
    for layer, rect in macro["obstructions"]:
        if not inside(rect, (0, 0, width, height)):
            problem(f"obstruction on {layer} leaves the block: {[value / dbu for value in rect]}")
        for net in SUPPLY_USE:
            for pin_layer, pin_rect in macro["pins"].get(net, {"shapes": []})["shapes"]:
                if pin_layer == layer and overlap(rect, pin_rect):
                    problem(f"obstruction on {layer} covers pin {net} at {[value / dbu for value in pin_rect]}")
    say(f"obstructions on {', '.join(sorted({layer for layer, rect in macro['obstructions']}))}")

    if failures:
        say(f"FAIL, {len(failures)} differences")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
