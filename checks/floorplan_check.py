#!/usr/bin/env python3
import argparse
import os
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYERS = [f"M{n}" for n in range(1, 10)]

LEVELS = {
    "qm_top": {
        "flow": "flow/top",
        "top_layer": "M7",
        "max_utilization": 0.60,
        "channel_max": 10.0,
        "slices": 8,
        "top_chains": 32,
        # reach of the port registers from their ports in um, derived from the port budgets
        "port_reach": [("enq_", 116.0), ("occ_", 116.0), ("deq_req_", 162.0), ("deq_rsp_", 139.0),
                       ("s_axi_", 370.0)],
        "pin_sides": [
            (r"(enq|occ)_", "west"),
            (r"deq_", "east"),
            (r"(s_axi_|core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_)", "south"),
        ],
    },
    "qm_slice": {
        "flow": "flow/slice",
        "top_layer": "M6",
        "max_utilization": 0.70,
        "aspect": (1.6, 0.05),
        "top_chains": 12,
        "pin_sides": [(r".", "south")],
        "pin_thirds": [(r"(enq_|occ_enq_)", 0), (r"(deq_|occ_deq_)", 2)],
        "macros": 9,
    },
}
# the 1.2 GHz grade keeps the released outline and pins; its port reaches follow from the 833 ps period
LEVELS["qm_top_1g2"] = dict(LEVELS["qm_top"], port_reach=[
    ("enq_", 82.0), ("occ_", 82.0), ("deq_req_", 128.0), ("deq_rsp_", 105.0), ("s_axi_", 302.0)])
LEVELS["qm_slice_1g2"] = dict(LEVELS["qm_slice"])
RELEASED = {"qm_top_1g2": "qm_top", "qm_slice_1g2": "qm_slice"}
MAX_CHAIN = 500
SYNC_FIRST = "stage_first"


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None}
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                macros[name]["class"] = words[1].rstrip(";")
    return macros


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(float, match.groups())
        rows.append((x / scale, y / scale, count_x * step_x / scale, max(count_y * step_y, 1) / scale))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "placed": place is not None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        shape = re.search(r"\+\s*LAYER\s+\S+\s*(\([^)]*\)\s*\([^)]*\))", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "shape": " ".join(shape.group(1).split()) if shape else None,
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
        }
    nets = {}
    routed_layers = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", item):
            routed_layers.add(layer)
    special_layers = {}
    for item in statements(text, "SPECIALNETS"):
        name = item.split()[1]
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", item))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "special_layers": special_layers}


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def footprint(component, lef):
    width, height = lef.get(component["master"], {}).get("size") or (0.0, 0.0)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def top_channels(design, lef):
    middle = (design["die"][1] + design["die"][3]) / 2
    rows = {True: [], False: []}
    for component in design["components"].values():
        if component["master"] == "qm_slice" and component["placed"]:
            box = footprint(component, lef)
            rows[box[1] >= middle].append(box)
    channels = []
    for members in rows.values():
        members.sort()
        for left, right in zip(members, members[1:]):
            if right[0] > left[2]:
                channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    return channels


def side_of(pin, die, tolerance=1.0):
    x, y = pin["x"], pin["y"]
    sides = []
    if abs(x - die[0]) <= tolerance:
        sides.append("west")
    if abs(x - die[2]) <= tolerance:
        sides.append("east")
    if abs(y - die[1]) <= tolerance:
        sides.append("south")
    if abs(y - die[3]) <= tolerance:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def check_flow_layers(flow, top_layer, problems):
    limit = LAYERS.index(top_layer)
    found = False
    if not os.path.isdir(flow):
        problems.append(f"flow folder {flow} is missing")
        return
    for name in sorted(os.listdir(flow)):
        if not name.endswith(".tcl"):
            continue
        for match in re.finditer(r"set_routing_layers\s+(.*)", open(os.path.join(flow, name)).read()):
            for low, high in re.findall(r"-(?:signal|clock)\s+(M\d)-(M\d)", match.group(1)):
                found = True
                if LAYERS.index(high) > limit:
                    problems.append(f"{flow}/{name} routes signals up to {high}, above {top_layer}")
    if not found:
        problems.append(f"{flow} sets no signal routing layers")


def next_scan_flops(net, loads, net_of, components):
    # repair may put buffers and inverters between two scan flops, and a chain of them from a far pin, so the
    # search passes through them
    found = []
    frontier = [net]
    visited = set()
    for _ in range(64):
        following = []
        for current in frontier:
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(inst)
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")) and (inst, "Y") in net_of:
                    following.append(net_of[(inst, "Y")])
        if found or not following:
            return found
        frontier = following
    return found


def check_scan(design, chains_expected, problems, figures):
    components, nets = design["components"], design["nets"]
    loads = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst in components:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
    flops = [name for name, c in components.items() if c["master"].startswith("SDFH")]
    figures["scan_flops"] = len(flops)
    lengths = []
    stitched = 0
    for index in range(chains_expected):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port)) or net_of.get(("PIN", f"scan_in\\[{index}\\]"))
        if net is None:
            problems.append(f"scan chain {index}: port {port} drives no net")
            continue
        length = 0
        last = None
        seen = set()
        while True:
            following = next_scan_flops(net, loads, net_of, components)
            if not following:
                break
            inst = following[0]
            if inst in seen:
                problems.append(f"scan chain {index} loops at {inst}")
                break
            seen.add(inst)
            length += 1
            last = inst
            net = net_of.get((inst, "QN"))
            if net is None:
                break
        if length == 0:
            problems.append(f"scan chain {index} is not stitched")
            continue
        stitched += 1
        lengths.append(length)
        if length > MAX_CHAIN:
            problems.append(f"scan chain {index} holds {length} flops, over {MAX_CHAIN}")
        if SYNC_FIRST in last:
            problems.append(f"scan chain {index} ends on the synchronizer stage {last}")
    figures["scan_chains"] = stitched
    figures["longest_chain"] = max(lengths) if lengths else 0
    if flops and sum(lengths) != len(flops):
        problems.append(f"{len(flops) - sum(lengths)} scan flops lie on no chain of this level")


def passes_through(master):
    return master.startswith(("BUF", "INV", "HB"))


def port_registers(port, design):
    # registers that take the port, or drive it, through buffers and inverters only
    components, nets = design["components"], design["nets"]
    net_of, loads, driver = {}, {}, {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN" or inst not in components:
                continue
            if pin in ("Y", "QN", "Q"):
                driver[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))
    start = net_of.get(("PIN", port))
    if start is None:
        return []
    found = []
    if design["pins"][port]["direction"] == "OUTPUT":
        net = start
        for _ in range(256):
            inst = driver.get(net)
            if inst is None:
                return []
            master = components[inst]["master"]
            if "DF" in master:
                return [inst]
            if not passes_through(master) or (inst, "A") not in net_of:
                return []
            net = net_of[(inst, "A")]
        return []
    frontier, seen = [start], set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if "DF" in master and pin == "D":
                found.append(inst)
            elif passes_through(master) and (inst, "Y") in net_of:
                frontier.append(net_of[(inst, "Y")])
    return found


def check_port_registers(design, reaches, problems, figures):
    count = 0
    worst = None
    for port, pin in sorted(design["pins"].items()):
        reach = next((distance for prefix, distance in reaches if port.startswith(prefix)), None)
        if reach is None or pin["x"] is None:
            continue
        for inst in port_registers(port, design):
            component = design["components"][inst]
            if not component["placed"]:
                continue
            count += 1
            distance = abs(component["x"] - pin["x"]) + abs(component["y"] - pin["y"])
            margin = reach - distance
            worst = margin if worst is None else min(worst, margin)
            if margin < 0:
                problems.append(f"port register {inst} of {port} stands {distance:.1f} um from its port, "
                                f"over its reach of {reach:.0f} um")
    figures["port_registers"] = count
    figures["port_reach_margin"] = round(worst, 1) if worst is not None else None


def check_same_outline_and_pins(design, released_path, problems, figures):
    if not os.path.isfile(released_path):
        problems.append(f"released layout {released_path} is missing")
        return
    released = read_def(released_path)
    if [round(v, 4) for v in design["die"]] != [round(v, 4) for v in released["die"]]:
        problems.append(f"die {design['die']} differs from the released {released['die']}")
    keys = ("direction", "layer", "shape", "x", "y")
    moved = []
    for name in sorted(set(design["pins"]) | set(released["pins"])):
        ours = design["pins"].get(name)
        theirs = released["pins"].get(name)
        if ours is None or theirs is None:
            moved.append(f"pin {name} is {'missing' if ours is None else 'not in the released layout'}")
        elif any(ours[key] != theirs[key] for key in keys):
            moved.append(f"pin {name} at {ours['layer']} ({ours['x']}, {ours['y']}) {ours['shape']}, "
                         f"released {theirs['layer']} ({theirs['x']}, {theirs['y']}) {theirs['shape']}")
    problems.extend(moved[:20])
    if len(moved) > 20:
        problems.append(f"and {len(moved) - 20} more pins differ from the released layout")
    figures["pins_as_released"] = len(design["pins"]) - len(moved)


def check_level(level, def_path, lef_paths, root, released_path=None):
    target = LEVELS[level]
    problems = []
    figures = {}
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            return [f"{path} is missing"], figures
    lef = read_lef(lef_paths)
    design = read_def(def_path)
    die = design["die"]
    components = design["components"]

    unplaced = [name for name, c in components.items() if not c["placed"]]
    if unplaced:
        problems.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in lef})
    if unknown:
        problems.append(f"no LEF size for {', '.join(unknown[:5])}")

    # utilization: slice over its core with the register files, top over the room that slices and channels leave
    rows = design["rows"]
    if rows:
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows))
    else:
        core = tuple(die)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocked = 0.0
    for component in components.values():
        size = lef.get(component["master"], {}).get("size")
        if not size or component["master"].startswith(("FILLER", "DECAP")):
            continue
        if lef[component["master"]]["class"] == "BLOCK":
            blocked += size[0] * size[1]
        else:
            cells += size[0] * size[1]
    if level.startswith("qm_top"):
        channel_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in top_channels(design, lef))
        utilization = cells / (core_area - blocked - channel_area)
    else:
        utilization = (cells + blocked) / core_area
    figures["utilization"] = round(utilization, 4)
    if utilization > target["max_utilization"]:
        problems.append(f"utilization {utilization:.1%} over {target['max_utilization']:.0%}")
    if "aspect" in target:
        ratio, tolerance = target["aspect"]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        figures["aspect"] = round(aspect, 3)
        if abs(aspect - ratio) > tolerance:
            problems.append(f"outline aspect {aspect:.2f}, planned {ratio}")

    # blocks, orientation and channels
    blocks = {name: c for name, c in components.items() if lef.get(c["master"], {}).get("class") == "BLOCK"}
    if level.startswith("qm_top"):
        slices = {name: c for name, c in blocks.items() if c["master"] == "qm_slice"}
        if len(slices) != target["slices"]:
            problems.append(f"{len(slices)} slices placed, planned {target['slices']}")
        middle = (die[1] + die[3]) / 2
        rows = {"upper": [], "lower": []}
        for name, component in slices.items():
            if not component["placed"]:
                continue
            box = footprint(component, lef)
            row = "upper" if box[1] >= middle else "lower"
            rows[row].append((box, name))
            index = int(re.search(r"(\d+)$", name).group(1))
            expected = "R0" if index < target["slices"] // 2 else "MX"
            orient = ORIENT.get(component["orient"], component["orient"])
            if orient != expected:
                problems.append(f"{name} is placed {orient}, planned {expected}")
            if (row == "upper") != (index < target["slices"] // 2):
                problems.append(f"{name} stands in the {row} row")
        channels = []
        for row, members in rows.items():
            members.sort()
            for (left, name), (right, other) in zip(members, members[1:]):
                gap = right[0] - left[2]
                if gap <= 0 or gap > target["channel_max"] + 1e-6:
                    problems.append(f"channel between {name} and {other} is {gap:.3f} um wide")
                channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
        figures["channels"] = len(channels)
        for name, component in components.items():
            if name in blocks or not component["placed"]:
                continue
            box = footprint(component, lef)
            for channel in channels:
                if overlap(box, channel):
                    problems.append(f"{name} ({component['master']}) lies in a channel between slices")
                    break
    else:
        macros = {name: c for name, c in components.items()
                  if lef.get(c["master"], {}).get("class") == "BLOCK" and c["master"].startswith("fakeregfile")}
        if len(macros) != target["macros"]:
            problems.append(f"{len(macros)} register files placed, planned {target['macros']}")
        middle = (die[0] + die[2]) / 2
        for name, component in macros.items():
            if not component["placed"]:
                continue
            box = footprint(component, lef)
            orient = ORIENT.get(component["orient"], component["orient"])
            if "tail_state" in name and (orient != "MY" or box[2] > middle):
                problems.append(f"{name} is {orient} at x {box[0]:.1f}, planned MY against the west edge")
            if "head_state" in name and (orient != "R0" or box[0] < middle):
                problems.append(f"{name} is {orient} at x {box[0]:.1f}, planned R0 against the east edge")
            if box[3] < (die[1] + die[3]) / 2:
                problems.append(f"{name} stands in the south half, planned against the north edge")

    # pins
    limit = LAYERS.index(target["top_layer"])
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            problems.append(f"pin {name} is unplaced")
            continue
        if pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > limit:
            problems.append(f"pin {name} is on {pin['layer']}, above {target['top_layer']}")
        side = side_of(pin, die)
        for pattern, wanted in target["pin_sides"]:
            if re.match(pattern, name):
                if side != wanted:
                    problems.append(f"pin {name} is on the {side} edge, planned {wanted}")
                break
        else:
            problems.append(f"pin {name} has no planned edge")
        for pattern, third in target.get("pin_thirds", []):
            if re.match(pattern, name):
                found = int(3 * (pin["x"] - die[0]) / (die[2] - die[0]))
                if found != third:
                    problems.append(f"pin {name} lies in third {found} of the edge, planned {third}")

    # routing layers
    check_flow_layers(os.path.join(root, target["flow"]), target["top_layer"], problems)
    for layer in sorted(design["routed_layers"]):
        if LAYERS.index(layer) > limit:
            problems.append(f"signal wires on {layer}, above {target['top_layer']}")
    for net, layers in design["special_layers"].items():
        high = [layer for layer in layers if LAYERS.index(layer) > limit]
        if high and (not level.startswith("qm_top") or net not in ("VDD", "VSS")):
            problems.append(f"net {net} has wires on {', '.join(sorted(high))}")

    if "port_reach" in target:
        check_port_registers(design, target["port_reach"], problems, figures)
    check_scan(design, target["top_chains"], problems, figures)
    if released_path:
        check_same_outline_and_pins(design, released_path, problems, figures)
    return problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), action="append")
    parser.add_argument("--def", dest="def_path", help="placed design, with --level")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for sizes, with --def")
    parser.add_argument("--root", default=".")
    parser.add_argument("--released", help="layout whose outline and pins a grade keeps, with --level")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    cells = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    registers = [f"{platform}/lef/fakeregfile_{size}.lef" for size in ("128x64", "64x64")]
    defaults = {}
    for level in LEVELS:
        slice_lef = os.path.join(args.root, f"build/{level.replace('qm_top', 'qm_slice')}/views/qm_slice.lef")
        lefs = cells + registers if level.startswith("qm_slice") else cells + [slice_lef]
        defaults[level] = (os.path.join(args.root, f"build/{level}/place.def"), lefs)
    failed = False
    for level in args.level or ["qm_slice", "qm_top"]:
        def_path, lefs = defaults[level]
        if args.def_path:
            def_path, lefs = args.def_path, args.lef or lefs
        released = args.released
        if level in RELEASED and not released:
            released = defaults[RELEASED[level]][0]
        problems, figures = check_level(level, def_path, lefs, args.root, released)
        summary = " ".join(f"{key}={value}" for key, value in figures.items())
        for problem in problems:
            print(f"{level}: FAIL {problem}")
        print(f"{level}: {'FAIL' if problems else 'PASS'} {summary}")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
