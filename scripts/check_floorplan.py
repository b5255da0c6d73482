#!/usr/bin/env python3
"""Floorplan and scan targets, held against the placed DEF and the flow's settings."""
import argparse
import copy
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.02
CORNER_REACH = 12.0
CHANNEL_RANGE = (6.0, 11.0)
POWER_LAYERS = {"M8", "M9"}
SIGNAL_TOP = 7

PIN_SIDES = {
    "notch_vertical": ["clk_a", "clk_b", "hclk", "scan_clk", "dp_rst_n", "lb_data*", "lb_valid"],
    "notch_horizontal": ["tdd_strobe", "tone_data*", "tone_valid"],
    "west": ["rf_chain*", "rf_lo_phase*", "rf_lb_en"],
    "south": ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn",
              "hreadyout", "hresp", "hrdata*", "irq", "coef_*"],
    "north_west_arm": ["test_mode", "scan_en", "scan_in*", "scan_out*"],
}
CORNER_PINS = ["clk_a", "clk_b", "hclk", "scan_clk", "dp_rst_n"]

# The rectangle: east edge toward the front end, clocks at its middle
EDGE_REACH = 0.75
AHB_PINS = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hreadyout", "hresp",
            "hrdata*", "irq"]
RECT_PIN_GROUPS = {
    "clock": ("east", CORNER_PINS),
    "loopback": ("east", ["lb_data*", "lb_valid"]),
    "strobe and tone": ("east", ["tdd_strobe", "tone_data*", "tone_valid"]),
    "AHB": ("south", AHB_PINS),
    "coefficient port": ("south", ["coef_*"]),
    "RF control": ("west", ["rf_chain*", "rf_lo_phase*", "rf_lb_en"]),
    "scan": ("west", ["test_mode", "scan_en", "scan_in*", "scan_out*"]),
}
CLOCK_DP_ROOT = "u_clocks.u_clock_mux.u_root"
SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")


def read_settings(paths):
    """The plain 'set name value' lines of the flow's settings, a later file overriding."""
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size and output pins of each LEF macro."""
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


def read_pin_centres(paths, masters):
    """Centre of each pin's shapes in the given LEF macros, from the macro's origin."""
    centres = {}
    for path in paths:
        macro = pin = None
        shapes = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro and words[0] == "PIN":
                pin, shapes = words[1], []
            elif macro and pin and words[0] == "RECT":
                shapes.append([float(word) for word in words[1:5]])
            elif macro and pin and words[0] == "END" and words[1:2] == [pin]:
                if shapes:
                    centres[(macro, pin)] = ((min(s[0] for s in shapes) + max(s[2] for s in shapes)) / 2,
                                             (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2)
                pin = None
    return centres


def statements(text):
    """DEF statements of one section, each from '-' to ';'."""
    return [s.strip() for s in re.split(r";\s*\n", text) if s.strip().startswith("-")]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\s*\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise SystemExit("check_floorplan: the DEF has no %s section" % name)
    return match.group(1)


def parse_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA(.*?);", text).group(1)
    design["die"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        pins[name] = {"layers": layers, "special": special,
                      "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None}
    design["pins"] = pins

    nets = {}
    for statement in statements(section(text, "NETS")):
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement)
        nets[name] = {"pins": connections, "layers": set(routed)}
    design["nets"] = nets

    special = {}
    for statement in statements(section(text, "SPECIALNETS")):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        special[name] = {"use": use.group(1) if use else "", "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))}
    design["special"] = special
    return design


def matches(name, patterns):
    base = re.sub(r"\\", "", name)
    for pattern in patterns:
        pattern = pattern.replace("\\", "")
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, base) or re.match(regex, re.sub(r"\[\d+\]$", "", base)):
            return True
    return False


def box(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Check:
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)


def check_utilization(design, settings, sizes, core, outline, result):
    """Placed area over the core against the target; returns the macros."""
    used = 0.0
    macros = {}
    for name, component in design["components"].items():
        if component["place"] is None:
            result.miss("placement: %s is not placed" % name)
            continue
        w, h = sizes[component["master"]]
        # Fill and decap cells only take up the free area
        if not component["master"].startswith(("FILLER", "DECAP")):
            used += w * h
        if component["master"].startswith(("fakeram", "fakeregfile")):
            macros[name] = component
    utilization = used / core
    target = float(settings["target_utilization"])
    print("utilization of %s: %.1f%% (cells, taps and macros %.0f um2 over the core's %.0f um2), target %.0f%% +- %.0f"
          % (outline, 100 * utilization, used, core, 100 * target, 100 * UTILIZATION_TOLERANCE))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        result.miss("utilization: %.1f%% is outside %.0f%% +- %.0f" % (100 * utilization, 100 * target, 100 * UTILIZATION_TOLERANCE))
    return macros


def check_keepouts(design, settings, sizes, macros, core_name, result, outside):
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    keepouts = []
    for name, component in macros.items():
        x0, y0, x1, y1 = box(component, sizes)
        keepouts.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
        if outside(x0, y0, x1, y1):
            result.miss("macro %s lies outside %s" % (name, core_name))
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["place"] is None:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for macro, kx0, ky0, kx1, ky1 in keepouts:
            if x0 < kx1 - 1e-6 and kx0 < x1 - 1e-6 and y0 < ky1 - 1e-6 and ky0 < y1 - 1e-6:
                intruders += 1
                if intruders <= 5:
                    result.miss("keep-out: %s lies within the halo of %s" % (name, macro))
    print("keep-outs: %d macros, %d cells inside a halo" % (len(macros), intruders))


def check(design, settings, sizes, outputs):
    result = Check()
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        result.miss("die: not an L of six corners: %s" % die)
        return result
    width, height = xs[-1], ys[-1]
    notch_x, notch_y = xs[1], ys[1]
    if (notch_x, height) not in die or (width, notch_y) not in die or (notch_x, notch_y) not in die:
        result.miss("die: the notch is not at the northeast corner")
    ratio = width / height
    if abs(ratio - float(settings["aspect_ratio"])) > 0.01:
        result.miss("die: aspect ratio %.3f, not %s" % (ratio, settings["aspect_ratio"]))

    # Utilization of the L core
    margin = float(settings["core_margin"])
    core = (width - 2 * margin) * (notch_y - 2 * margin) + (notch_x - 2 * margin) * (height - notch_y)
    macros = check_utilization(design, settings, sizes, core, "the L", result)

    # Keep-outs around the macros
    check_keepouts(design, settings, sizes, macros, "the L core", result,
                   lambda x0, y0, x1, y1: x0 < margin - 1e-6 or y0 < margin - 1e-6 or x1 > width - margin + 1e-6
                   or y1 > height - margin + 1e-6 or (x1 > notch_x - margin + 1e-6 and y1 > notch_y - margin + 1e-6))

    # Pin sides
    setback = float(settings["notch_pin_setback"])
    reach = setback + 0.6

    def side_of(x, y):
        if x <= reach:
            return "west"
        if y <= reach:
            return "south"
        if y >= height - reach and x < notch_x:
            return "north_west_arm"
        if abs(x - notch_x) <= reach and y > notch_y:
            return "notch_vertical"
        if abs(y - notch_y) <= reach and x > notch_x:
            return "notch_horizontal"
        if x >= width - reach:
            return "east"
        return "inside"

    placed_sides = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            result.miss("pin %s is not placed" % name)
            continue
        side = side_of(*pin["at"])
        placed_sides[name] = side
        wanted = [key for key, patterns in PIN_SIDES.items() if matches(name, patterns)]
        if not wanted:
            result.miss("pin %s has no side in the plan" % name)
        elif side != wanted[0]:
            result.miss("pin %s is on the %s edge, the plan puts it on the %s edge" % (name, side, wanted[0]))
        for layer in pin["layers"]:
            if int(layer[1:]) > SIGNAL_TOP:
                result.miss("pin %s is on %s, above the signal layers" % (name, layer))
    for name in CORNER_PINS:
        at = design["pins"].get(name, {}).get("at")
        if at and abs(at[0] - notch_x) + abs(at[1] - notch_y) > CORNER_REACH:
            result.miss("pin %s is %.1f um from the notch's inner corner" % (name, abs(at[0] - notch_x) + abs(at[1] - notch_y)))
    print("pins: %d signal pins on their sides" % len(placed_sides))

    check_banks_scan_layers(design, settings, sizes, outputs, macros, result)
    return result


def check_rectangle(design, settings, sizes, outputs, centres):
    result = Check()
    die = design["die"]
    if len(die) == 2:
        die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 4 or len(xs) != 2 or len(ys) != 2 or xs[0] != 0 or ys[0] != 0:
        result.miss("die: not a rectangle from the origin: %s" % design["die"])
        return result
    width, height = xs[1], ys[1]
    ratio = width / height
    print("die: %.3f x %.3f um, %.1f um2, aspect ratio %.3f" % (width, height, width * height, ratio))
    if abs(ratio - float(settings["aspect_ratio"])) > 0.01:
        result.miss("die: aspect ratio %.3f, not %s" % (ratio, settings["aspect_ratio"]))

    # Utilization of the rectangle's core
    margin = float(settings["core_margin"])
    core = (width - 2 * margin) * (height - 2 * margin)
    macros = check_utilization(design, settings, sizes, core, "the rectangle", result)

    # Keep-outs around the macros
    check_keepouts(design, settings, sizes, macros, "the core", result,
                   lambda x0, y0, x1, y1: x0 < margin - 1e-6 or y0 < margin - 1e-6 or x1 > width - margin + 1e-6
                   or y1 > height - margin + 1e-6)

    # Pin sides, then each group's place on its edge
    def side_of(x, y):
        if x <= EDGE_REACH:
            return "west"
        if y <= EDGE_REACH:
            return "south"
        if y >= height - EDGE_REACH:
            return "north"
        if x >= width - EDGE_REACH:
            return "east"
        return "inside"

    groups = dict((group, []) for group in RECT_PIN_GROUPS)
    placed = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            result.miss("pin %s is not placed" % name)
            continue
        wanted = [group for group, (_, patterns) in RECT_PIN_GROUPS.items() if matches(name, patterns)]
        side = side_of(*pin["at"])
        if not wanted:
            result.miss("pin %s has no side in the plan" % name)
        elif side != RECT_PIN_GROUPS[wanted[0]][0]:
            result.miss("pin %s is on the %s edge, the plan puts it on the %s edge" % (name, side, RECT_PIN_GROUPS[wanted[0]][0]))
        else:
            groups[wanted[0]].append(pin["at"])
            placed += 1
        for layer in pin["layers"]:
            if int(layer[1:]) > SIGNAL_TOP:
                result.miss("pin %s is on %s, above the signal layers" % (name, layer))
    for name in CORNER_PINS:
        at = design["pins"].get(name, {}).get("at")
        if at and abs(at[0] - width) + abs(at[1] - height / 2) > CORNER_REACH:
            result.miss("pin %s is %.1f um from the middle of the east edge" % (name, abs(at[0] - width) + abs(at[1] - height / 2)))

    def order(first, second, axis, text):
        if groups[first] and groups[second] and max(at[axis] for at in groups[first]) >= min(at[axis] for at in groups[second]):
            result.miss("pins: the %s pins are not all %s the %s pins" % (second, text, first))

    order("clock", "loopback", 1, "north of")
    order("strobe and tone", "clock", 1, "north of")
    order("AHB", "coefficient port", 0, "east of")
    order("RF control", "scan", 1, "north of")
    if groups["AHB"] and max(at[0] for at in groups["AHB"]) >= width / 2:
        result.miss("pins: the AHB pins reach past the south edge's west half")
    print("pins: %d signal pins on their sides, %s" % (placed, ", ".join("%d %s" % (len(at), group) for group, at in groups.items())))

    check_banks_scan_layers(design, settings, sizes, outputs, macros, result)
    check_sink_reach(design, settings, sizes, outputs, centres, result)
    return result


def clock_sinks(design, outputs):
    """Clock pins of the flops and macros that the clk_dp root reaches through the tree's cells."""
    pin_net, loads = {}, {}
    for net, info in design["nets"].items():
        for instance, pin in info["pins"]:
            pin_net[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    root = next((name for name in design["components"] if name.replace("\\", "") == CLOCK_DP_ROOT), None)
    if root is None:
        return None
    nets = [pin_net.get((root, pin)) for pin in outputs.get(design["components"][root]["master"], ())]
    sinks, seen = [], set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if master.startswith(("fakeram", "fakeregfile")) or (master.startswith(SEQUENTIAL) and pin == "CLK"):
                sinks.append((instance, pin))
            elif not master.startswith(SEQUENTIAL):
                nets.extend(pin_net.get((instance, output)) for output in outputs.get(master, ()))
    return sinks


def pin_place(component, centres, sizes, pin):
    """Die coordinates of a pin's centre, by the instance's orientation."""
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    px, py = centres[(component["master"], pin)]
    turned = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
              "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px)}
    dx, dy = turned[orientation]
    return x + dx, y + dy


def check_sink_reach(design, settings, sizes, outputs, centres, result):
    """Every clk_dp sink within the reach of the clk_a pin, rectilinear."""
    reach = float(settings["clock_sink_reach"])
    origin = design["pins"].get("clk_a", {}).get("at")
    sinks = clock_sinks(design, outputs)
    if origin is None or not sinks:
        result.miss("clock sinks: %s" % ("no placed clk_a pin" if origin is None else "the clk_dp root reaches no sink"))
        return
    distances = []
    for instance, pin in sinks:
        component = design["components"][instance]
        if component["place"] is None or (component["master"], pin) not in centres:
            result.miss("clock sinks: %s %s has no place or no pin shape" % (instance, pin))
            continue
        x, y = pin_place(component, centres, sizes, pin)
        distances.append((abs(x - origin[0]) + abs(y - origin[1]), instance, pin))
    distances.sort(reverse=True)
    beyond = [entry for entry in distances if entry[0] > reach + 1e-6]
    for distance, instance, pin in beyond[:5]:
        result.miss("clock sinks: %s %s is %.1f um from clk_a, beyond %.1f um" % (instance, pin, distance, reach))
    if distances:
        print("clock sinks: %d on clk_dp, farthest %.1f um from clk_a (%s %s), reach %.1f um, %d beyond"
              % (len(distances), distances[0][0], distances[0][1], distances[0][2], reach, len(beyond)))


def check_banks_scan_layers(design, settings, sizes, outputs, macros, result):
    # Capture banks turn their pins into a channel that a facing bank shares
    banks = {name: component for name, component in macros.items() if component["master"] == "fakeram_256x64"}
    faces = {}
    for name, component in banks.items():
        x0, y0, x1, y1 = box(component, sizes)
        orientation = component["place"][2]
        if orientation in ("N", "FS"):
            faces[name] = ("west", x0, y0)
        elif orientation in ("FN", "S"):
            faces[name] = ("east", x1, y0)
        else:
            result.miss("bank %s is turned %s, its pins leave the vertical channels" % (name, orientation))
    channels = 0
    for name, (direction, edge, y) in faces.items():
        partners = [other for other, (other_direction, other_edge, other_y) in faces.items()
                    if other != name and abs(other_y - y) < 1.0 and other_direction != direction
                    and CHANNEL_RANGE[0] <= (edge - other_edge if direction == "west" else other_edge - edge) <= CHANNEL_RANGE[1]]
        if len(banks) and not partners:
            result.miss("bank %s faces no channel shared with another bank" % name)
        if direction == "east" and partners:
            channels += 1
    if len(banks) != 12:
        result.miss("banks: %d capture banks, the plan has 12" % len(banks))
    print("banks: %d, in %d facing pairs" % (len(banks), channels))

    # Scan chains and their clock trees
    loads, drivers = {}, {}
    for net, info in design["nets"].items():
        for instance, pin in info["pins"]:
            if instance == "PIN":
                if pin.startswith("scan_out") or re.sub(r"\\", "", pin).startswith("scan_out"):
                    loads.setdefault(net, []).append(("PIN", pin))
                else:
                    drivers[net] = ("PIN", pin)
                continue
            master = design["components"][instance]["master"]
            if pin in outputs.get(master, set()):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    pin_net = {}
    for net, info in design["nets"].items():
        for instance, pin in info["pins"]:
            pin_net[(instance, pin)] = net

    def reached(net):
        """Loads of a net and of the buffers and inverters behind it."""
        found, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance != "PIN" and design["components"][instance]["master"].startswith(("BUF", "INV", "HB")):
                    nets.append(pin_net.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    roots = {"dp": "u_clocks.u_clock_mux.u_root", "fabric": "u_clocks.u_hclk_mux.u_root"}

    def tree_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver, pin = drivers.get(net, (None, None))
            if driver is None or driver == "PIN":
                return None
            for tree, root in roots.items():
                if re.sub(r"\\", "", driver) == root:
                    return tree
            master = design["components"][driver]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((driver, "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pin_net.get((driver, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    fabric_chains = {int(chain) for chain in settings["fabric_scan_chains"]}
    chained = set()
    chains_found = 0
    for chain in range(int(settings["scan_chains"])):
        start = "scan_in[%d]" % chain
        net = next((n for n, info in design["nets"].items() if ("PIN", start) in info["pins"]), None)
        if net is None:
            result.miss("chain %d: scan_in[%d] drives nothing" % (chain, chain))
            continue
        members = []
        while True:
            following = [instance for instance, pin in reached(net) if pin == "SI"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in chained or flop in members:
                result.miss("chain %d: %s is stitched twice" % (chain, flop))
                break
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        ends = [pin for instance, pin in reached(net) if instance == "PIN"]
        if ends != ["scan_out[%d]" % chain]:
            result.miss("chain %d: does not end on scan_out[%d] (%d flops, then %s)" % (chain, chain, len(members), ends or "nothing"))
        if not members:
            continue
        chains_found += 1
        chained.update(members)
        trees = {tree_of(flop) for flop in members}
        wanted = "fabric" if chain in fabric_chains else "dp"
        if trees != {wanted}:
            result.miss("chain %d: flops on the %s tree(s), the chain belongs to the %s tree"
                        % (chain, ", ".join(sorted(str(tree) for tree in trees)), wanted))
        if matches(members[-1], settings["synchronizer_first_stages"]):
            result.miss("chain %d ends on a synchronizer's first stage, %s" % (chain, members[-1]))
        for flop in members:
            if matches(flop, settings["unscanned"]):
                result.miss("chain %d holds %s, which stays unscanned" % (chain, flop))
    loose = scan_flops - chained
    if loose:
        result.miss("scan: %d scan flops in no chain, such as %s" % (len(loose), sorted(loose)[0]))
    print("scan: %d chains, %d flops stitched" % (chains_found, len(chained)))

    # Routing layers: signals on M7 at most, M8 and M9 for power alone
    top = settings["signal_layers"].split("-")[1]
    if int(top[1:]) > SIGNAL_TOP:
        result.miss("settings: signal routing reaches %s" % top)
    for net, info in design["nets"].items():
        high = {layer for layer in info["layers"] if int(layer[1:]) > SIGNAL_TOP}
        if high:
            result.miss("net %s is routed on %s" % (net, ", ".join(sorted(high))))
    for net, info in design["special"].items():
        if info["layers"] & POWER_LAYERS and info["use"] not in ("POWER", "GROUND"):
            result.miss("special net %s of use %s lies on M8 or M9" % (net, info["use"] or "none"))
    for layer in POWER_LAYERS:
        if not any(layer in info["layers"] for info in design["special"].values()):
            result.miss("power grid: nothing on %s" % layer)
    print("layers: signals up to %s, power on M8 and M9" % top)


def damaged_copies(design):
    """One damage a copy, each of which the check must catch."""
    copies = []

    bad = copy.deepcopy(design)
    pin = bad["pins"]["rf_lb_en"]
    pin["at"] = (pin["at"][0] + 60.0, 0.15)
    copies.append(("an RF control pin moved to the south edge", bad))

    bad = copy.deepcopy(design)
    bank = next(name for name, component in bad["components"].items() if component["master"] == "fakeram_256x64")
    x, y, orientation = bad["components"][bank]["place"]
    bad["components"][bank]["place"] = (x, y, "FN" if orientation == "N" else "N")
    copies.append(("a capture bank turned away from its channel", bad))

    bad = copy.deepcopy(design)
    bank = next(name for name, component in bad["components"].items() if component["master"] == "fakeram_256x64")
    x, y, _ = bad["components"][bank]["place"]
    cell = next(name for name, component in bad["components"].items() if component["master"].startswith("SDFH"))
    bad["components"][cell]["place"] = (x + 0.5, y + 20.0, "N")
    copies.append(("a flop placed inside a bank's keep-out", bad))

    bad = copy.deepcopy(design)
    net = next(name for name, info in bad["nets"].items() if len(info["pins"]) > 1)
    bad["nets"][net]["layers"].add("M8")
    copies.append(("a signal wire on M8", bad))

    bad = copy.deepcopy(design)
    for info in bad["nets"].values():
        if ("PIN", "scan_in[3]") in info["pins"]:
            info["pins"].remove(("PIN", "scan_in[3]"))
    copies.append(("scan chain 3 cut from its input", bad))

    bad = copy.deepcopy(design)
    fabric_flop = next(name for name in bad["components"] if "u_ahb" in name and bad["components"][name]["master"].startswith("SDFH"))
    dp_clock = next(net for net, info in bad["nets"].items()
                    if any(pin == "CLK" and bad["components"][instance]["master"].startswith("SDFH") and "u_ahb" not in instance
                           for instance, pin in info["pins"] if instance != "PIN"))
    for info in bad["nets"].values():
        if (fabric_flop, "CLK") in info["pins"]:
            info["pins"].remove((fabric_flop, "CLK"))
    bad["nets"][dp_clock]["pins"].append((fabric_flop, "CLK"))
    copies.append(("an hclk chain flop moved onto the clk_dp tree", bad))

    bad = copy.deepcopy(design)
    for index in range(8):
        bad["components"]["stray_bank_%d" % index] = {"master": "fakeram_256x64", "place": (150.0, 2.0, "N")}
    copies.append(("eight extra banks, which lift the utilization", bad))
    return copies


def damaged_pin_copies(design):
    """Pins of the rectangle moved off their edge or out of their group's order."""
    copies = []
    width, height = [max(values) for values in zip(*design["die"])]
    pins = design["pins"]

    def moved_pin(name, at, label):
        bad = copy.deepcopy(design)
        bad["pins"][name]["at"] = at
        copies.append((label, bad))

    clock_y = [pins[name]["at"][1] for name in CORNER_PINS]
    moved_pin("tdd_strobe", (width - 40.0, height - 0.15), "the strobe pin moved to the north edge")
    moved_pin("lb_valid", (width - 0.15, min(clock_y) - 20.0), "lb_valid moved south of the clock pins")
    moved_pin("clk_a", (width - 0.15, height - 8.0), "clk_a moved to the east edge's north end")
    coef_x = max(at["at"][0] for name, at in pins.items() if name.startswith("coef_"))
    moved_pin("hsel", (coef_x + 2.0, 0.15), "hsel moved east of the coefficient port")
    rf_y = min(at["at"][1] for name, at in pins.items() if name.startswith("rf_"))
    moved_pin("scan_en", (0.15, rf_y - 10.0), "scan_en moved south of the RF control pins")
    return copies


def damaged_reach_copies(design, outputs):
    height = max(y for _, y in design["die"])
    bad = copy.deepcopy(design)
    flop = next(instance for instance, pin in clock_sinks(bad, outputs) if pin == "CLK")
    bad["components"][flop]["place"] = (1.6, height - 3.0, "N")
    return [("a clk_dp flop in the northwest corner", bad)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="settings file; give each file that a level's settings source, in their order")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--outline", choices=("L", "rectangle"), default="L")
    parser.add_argument("--sink-reach-only", action="store_true",
                        help="check only that every clk_dp sink lies within clock_sink_reach of clk_a")
    parser.add_argument("--selftest", action="store_true",
                        help="damage copies of the DEF one way each; pass only if every copy fails")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [path for path in glob.glob(os.path.join(args.lef_dir, "*.lef"))
            if os.path.basename(path).startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile"))]
    sizes, outputs = read_lef(lefs)
    design = parse_def(args.def_file)

    # The rectangle and the reach measure from the sinks' pin shapes
    if args.outline == "rectangle" or args.sink_reach_only:
        centres = read_pin_centres(lefs, {component["master"] for component in design["components"].values()})

    def run(design):
        if args.sink_reach_only:
            result = Check()
            check_sink_reach(design, settings, sizes, outputs, centres, result)
            return result
        if args.outline == "rectangle":
            return check_rectangle(design, settings, sizes, outputs, centres)
        return check(design, settings, sizes, outputs)

    def damages(design):
        if args.sink_reach_only:
            return damaged_reach_copies(design, outputs)
        if args.outline == "rectangle":
            return damaged_copies(design) + damaged_pin_copies(design) + damaged_reach_copies(design, outputs)
        return damaged_copies(design)

    if not args.selftest:
        result = run(design)
        for text in result.misses:
            print("MISS " + text)
        print("check_floorplan: %s" % ("FAIL, %d misses" % len(result.misses) if result.misses else "PASS"))
        sys.exit(1 if result.misses else 0)

    failed = 0
    clean = run(design)
    if clean.misses:
        print("selftest: the undamaged DEF fails: %s" % clean.misses[0])
        failed += 1
    for label, bad in damages(design):
        result = run(bad)
        if result.misses:
            print("selftest: caught %s: %s" % (label, result.misses[0]))
        else:
            print("selftest: MISSED %s" % label)
            failed += 1
    print("check_floorplan selftest: %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
