#!/usr/bin/env python3
import argparse
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
MACRO_SPACING = 0.1


def snap_down(value, pitch, offset=0.0):
    return round((int((value - offset) / pitch + 1e-6) * pitch) + offset, 3)


def snap_up(value, pitch, offset=0.0):
    steps = (value - offset) / pitch
    whole = int(steps)
    if steps - whole > 1e-6:
        whole += 1
    return round(whole * pitch + offset, 3)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def ports_of(netlist, top):
    text = open(netlist).read()
    body = text[text.index(f"module {top}"):]
    body = body[:body.index(");", body.index("(")) + 2 + body[body.index(");"):].index("endmodule")]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", body, re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = range(low, high + 1)
            ports.extend(f"{name}[{bit}]" for bit in bits)
        else:
            ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=float, default=1.08)
    parser.add_argument("--channel", type=float, default=8.0)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="qm_slice")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    # outline on the row and site grid
    die_width = snap_up(args.die[0], SITE_WIDTH)
    die_height = snap_up(args.die[1], ROW_HEIGHT)
    core_left = snap_up(args.margin, SITE_WIDTH)
    core_bottom = snap_up(args.margin, ROW_HEIGHT)
    core_right = snap_down(die_width - args.margin, SITE_WIDTH)
    core_top = core_bottom + snap_down(die_height - args.margin - core_bottom, ROW_HEIGHT)
    core_top = round(core_top, 3)

    sizes = macro_sizes(args.lef)
    narrow, narrow_height = sizes["fakeregfile_64x64"]
    wide, wide_height = sizes["fakeregfile_128x64"]

    # columns west to east against the north edge; pin edge of each (the macro's own pins are west at R0)
    columns = [
        (["u_tail_state_0", "u_tail_state_1"], "fakeregfile_64x64", "MY"),
        (["u_descriptor_lo"], "fakeregfile_128x64", "R0"),
        (["u_descriptor_hi"], "fakeregfile_128x64", "MY"),
        (["u_next_pointer"], "fakeregfile_64x64", "R0"),
        (["u_length_lo"], "fakeregfile_128x64", "R0"),
        (["u_length_hi"], "fakeregfile_128x64", "MY"),
        (["u_head_state_0", "u_head_state_1"], "fakeregfile_64x64", "R0"),
    ]
    # back-to-back and stacked macros stand apart by more than the m1 to m4 spacing; every other gap is a pin channel
    abutted = {(1, 2), (4, 5)}
    widths = [sizes[master][0] for _, master, _ in columns]
    gaps = len(columns) - 1 - len(abutted)
    channel = (core_right - core_left - sum(widths) - len(abutted) * MACRO_SPACING) / gaps
    if channel < args.channel:
        raise SystemExit(f"pin channels of {channel:.2f} um are under {args.channel} um")

    lines = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width} {die_height}}} "
        f"-core_area {{{core_left} {core_bottom} {core_right} {core_top}}}",
    ]
    with open(args.outline, "w") as out:
        out.write("\n".join(lines) + "\n")

    lines = [
        "proc macro_named {role} {",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[string match fakeregfile_* [[$inst getMaster] getName]] && [string match *${role}.* [$inst getName]]} {",
        "      return [$inst getName]",
        "    }",
        "  }",
        "  error \"no register file for $role\"",
        "}",
        "",
    ]
    x = core_left
    for number, (roles, master, orientation) in enumerate(columns):
        width, height = sizes[master]
        if number == len(columns) - 1:
            left = snap_down(core_right - width, SITE_WIDTH)
        else:
            left = snap_up(x, SITE_WIDTH)
        top = core_top
        for role in roles:
            # origin on the m4 pitch puts the pins on tracks; the sliver left above is too thin for a row
            bottom = snap_down(top - height, M4_PITCH)
            lines.append(f"place_macro -macro_name [macro_named {role}] -location {{{left} {bottom}}} "
                         f"-orientation {orientation}")
            top = bottom - MACRO_SPACING
        x = left + width + (MACRO_SPACING if (number, number + 1) in abutted else channel)
    with open(args.macros, "w") as out:
        out.write("\n".join(lines) + "\n")

    # pins on the south edge in data-flow order on m5, enqueue west, dequeue east
    ports = ports_of(args.netlist, args.top)
    groups = [
        [p for p in ports if re.match(r"(enq_|occ_enq_)", p)],
        [p for p in ports if not re.match(r"(enq_|occ_enq_|deq_|occ_deq_)", p)],
        [p for p in ports if re.match(r"(deq_|occ_deq_)", p)],
    ]
    lines = []
    third = (core_right - core_left) / 3
    for number, group in enumerate(groups):
        start = core_left + number * third + 1.0
        step = (third - 2.0) / max(len(group), 1)
        for index, port in enumerate(group):
            position = snap_down(start + (index + 0.5) * step, M5_PITCH, M5_OFFSET)
            lines.append(f"place_pin -pin_name {{{port}}} -layer M5 -location {{{position} 0}} "
                         f"-pin_size {{0.024 0.192}} -force_to_die_boundary")
    with open(args.pins, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"die {die_width} x {die_height} um, core {core_left} {core_bottom} {core_right} {core_top}, "
          f"pin channels {channel:.2f} um")


if __name__ == "__main__":
    main()
