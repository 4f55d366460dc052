#!/usr/bin/env python3
import math
import re
import sys

ROW = 0.27
SITE = 0.054
GRID = 0.432
CHANNEL = 6.0
CHANNEL_MAX = 10.0
CAP = 16.416
HALO = 2.0
# crossing wires may take half the M4 and M6 tracks of the spine, the rest serves local
# wiring, slice pin access and repeaters
CROSSING_SHARE = 0.5
SLICES_PER_ROW = 4

# power straps above the slices, shared with pdn.tcl
M6_STRAP = (0.288, 0.096, 5.4)
M7_STRAP = (0.544, 10.8, 2.0)

EDGE_PIN_PITCH = 0.192
SOUTH_PIN_PITCH = 0.256


def read_macro(path, name):
    text = open(path).read()
    body = text[text.index(f"MACRO {name}"):text.index(f"END {name}\n")]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    widths = {}
    for pin in re.findall(r"^\s*PIN\s+(\S+)", body, re.M):
        base = pin.split("[")[0]
        widths[base] = widths.get(base, 0) + 1
    return float(size.group(1)), float(size.group(2)), widths


def layer_pitches(path):
    text = open(path).read()
    pitches = {}
    for layer, body in re.findall(r"^LAYER (M\d)\n(.*?)^END \1", text, re.M | re.S):
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if pitch:
            pitches[layer] = float(pitch.group(1))
    return pitches


def top_ports(path):
    text = open(path).read()
    start = re.search(r"^module\s+qm_top\b", text, re.M).start()
    header = text[text.index("(", start):text.index(";", start)]
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s*)?([\w$]+)\s*;", body, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    for name in re.findall(r"[\w$]+", header):
        if name not in ports and name not in ("input", "output", "wire"):
            raise SystemExit(f"port {name} of qm_top has no declaration")
    return ports


def bits(name, width, low=0, count=None):
    count = width if count is None else count
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(low, low + count)]


def snap(value, step):
    return round(round(value / step) * step, 4)


def main():
    if len(sys.argv) != 7:
        raise SystemExit("usage: floorplan.py SLICE_LEF TECH_LEF NETLIST PLAN_TCL SIZES_TCL REPORT")
    slice_lef, tech_lef, netlist, out_tcl, out_sizes, out_report = sys.argv[1:7]
    slice_width, slice_height, slice_pins = read_macro(slice_lef, "qm_slice")
    pitches = layer_pitches(tech_lef)
    ports = top_ports(netlist)
    report = []

    # east-west wires across the spine centre
    lanes = ports["enq_valid"][1]
    half = SLICES_PER_ROW
    enqueue = lanes * slice_pins["enq_data"] + half * lanes + half
    occupancy = half * (2 * (slice_pins["occ_enq_valid"] + slice_pins["occ_enq_port"] + slice_pins["occ_enq_bytes"])
                        + slice_pins["poisoned_ports"])
    requests = half * (slice_pins["deq_req_valid"] + slice_pins["deq_req_queue"] + slice_pins["deq_req_ready"])
    responses = half * (slice_pins["deq_rsp_valid"] + slice_pins["deq_rsp_data"])
    registers = (2 * half + slice_pins["reg_req_write"] + slice_pins["reg_req_address"] + slice_pins["reg_req_wdata"]
                 + half * (slice_pins["reg_rsp_valid"] + slice_pins["reg_rsp_rdata"] + slice_pins["reg_rsp_error"]))
    errors = (half * (slice_pins["ecc_event_valid"] + slice_pins["ecc_event_uncorrectable"] + slice_pins["ecc_event_memory"]
                      + slice_pins["ecc_event_address"] + slice_pins["ecc_inject_valid"])
              + slice_pins["ecc_inject_memory"] + slice_pins["ecc_inject_double"])
    resets = half * (slice_pins["rst_n"] + slice_pins["rst_done"])
    flows = [("enqueue broadcast, write enables and credits of the east slices", enqueue),
             ("occupancy events of the east slices", occupancy),
             ("dequeue requests to the west slices", requests),
             ("dequeue responses of the west slices", responses),
             ("register requests and responses of one half", registers),
             ("error events and injection of one half", errors),
             ("reset and reset done of one half", resets)]
    crossing = sum(count for _, count in flows)
    m6_power = 2 * (M6_STRAP[0] + 2 * 0.04) / M6_STRAP[2]
    tracks_per_um = 1 / pitches["M4"] + (1 - m6_power) / pitches["M6"]
    spine_rows = math.ceil(crossing / (CROSSING_SHARE * tracks_per_um) / ROW)
    spine = round(spine_rows * ROW, 4)
    report.append("spine sizing")
    for name, count in flows:
        report.append(f"  {count:5d}  {name}")
    report.append(f"  {crossing:5d}  wires across the centre")
    report.append(f"  {tracks_per_um:.2f} tracks of M4 and M6 per um after power straps, {CROSSING_SHARE:.0%} for crossings")
    report.append(f"  spine {spine:.3f} um ({spine_rows} rows)")

    # outline
    slice_rows = round(slice_height / ROW)
    if abs(slice_rows * ROW - slice_height) > 1e-3:
        raise SystemExit(f"slice height {slice_height} is no whole number of rows")
    # slice origins on the M5 track pitch, so that every slice pin lies on a track of the top
    track = pitches["M5"]
    step = round(math.ceil(round((slice_width + CHANNEL) / track, 6)) * track, 4)
    channel = round(step - slice_width, 4)
    if channel > CHANNEL_MAX:
        raise SystemExit(f"channel {channel} um is over {CHANNEL_MAX} um")
    slice_x = [round(CAP + column * step, 4) for column in range(SLICES_PER_ROW)]
    east = slice_x[-1] + slice_width
    die_width = snap(math.ceil((east + CAP) / GRID) * GRID, 0.001)
    lower_y = 0.0
    spine_low = slice_height
    spine_high = round(slice_height + spine, 4)
    die_height = round(2 * slice_height + spine, 4)
    report.append(f"die {die_width:.3f} x {die_height:.3f} um, slices {slice_width:.3f} x {slice_height:.3f} um")
    report.append(f"west cap {slice_x[0]:.3f} um, east cap {die_width - east:.3f} um, channels {channel:.3f} um")

    tcl = []
    tcl.append(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} -core_area {{0 0 {die_width} {die_height}}} -site asap7sc7p5t")
    tcl.append("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
    tcl.append("")
    tcl.append("# slices, upper row as drawn, lower row mirrored so every pin faces the spine")
    for index in range(2 * SLICES_PER_ROW):
        column = index % SLICES_PER_ROW
        upper = index < SLICES_PER_ROW
        y = spine_high if upper else lower_y
        orient = "R0" if upper else "MX"
        tcl.append(f"place_macro -macro_name [get_full_name [get_cells u_slice_{index}]] -location {{{slice_x[column]} {y}}} -orientation {orient} -exact")
    tcl.append("foreach slice [get_cells -filter \"ref_name == qm_slice\"] {")
    tcl.append("  [[ord::get_db_block] findInst [get_full_name $slice]] setPlacementStatus FIRM")
    tcl.append("}")
    tcl.append("")

    tcl.append("# channels between slices hold no cells")
    blockages = []
    for column in range(SLICES_PER_ROW - 1):
        x0 = slice_x[column] + slice_width
        x1 = slice_x[column + 1]
        blockages.append((x0, 0.0, x1, spine_low))
        blockages.append((x0, spine_high, x1, die_height))
    for x0, y0, x1, y1 in blockages:
        tcl.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")
    tcl.append("")

    # pins
    def m7_free(x):
        width, pitch, offset = M7_STRAP
        for start in (offset, offset + pitch / 2):
            local = (x - start) % pitch
            if local > pitch - 0.3 or local < width + 0.3:
                return False
        return True

    placements = []

    def edge_column(names, centre, edge_x, layer):
        track = pitches[layer]
        span = (len(names) - 1) * EDGE_PIN_PITCH
        y = snap(centre + span / 2 - 0.012, track) + 0.012
        for name in names:
            placements.append((name, layer, edge_x, round(y, 4)))
            y -= EDGE_PIN_PITCH

    def south_row(names, centre):
        track = pitches["M7"]
        need = len(names)
        x = snap(centre - need * SOUTH_PIN_PITCH / 2 - 0.016, track) + 0.016
        for name in names:
            while not m7_free(x):
                x += track
            placements.append((name, "M7", round(x, 4), 0.2))
            x += SOUTH_PIN_PITCH

    def lane(name, index, lane_width):
        return bits(name, ports[name][1], index * lane_width, lane_width)

    occupancy_width = ports["occ_data"][1] // 8
    enqueue_width = ports["enq_data"][1] // lanes
    west = []
    for index in range(4):
        west += lane("occ_valid", index, 1) + lane("occ_ready", index, 1) + lane("occ_data", index, occupancy_width)
    for index in range(lanes):
        west += lane("enq_valid", index, 1) + lane("enq_ready", index, 1) + lane("enq_data", index, enqueue_width)
    for index in range(4, 8):
        west += lane("occ_valid", index, 1) + lane("occ_ready", index, 1) + lane("occ_data", index, occupancy_width)
    spine_centre = (spine_low + spine_high) / 2
    edge_column(west, spine_centre, 0.2, "M4")

    queue_width = ports["deq_req_queue"][1] // 8
    response_width = ports["deq_rsp_data"][1] // 8
    east_pins = []
    for index in range(8):
        east_pins += (lane("deq_req_valid", index, 1) + lane("deq_req_ready", index, 1)
                      + lane("deq_req_queue", index, queue_width) + lane("deq_rsp_valid", index, 1)
                      + lane("deq_rsp_ready", index, 1) + lane("deq_rsp_data", index, response_width))
    edge_column(east_pins, spine_centre, die_width - 0.2, "M4")

    # slice chains at their column, top chains, clocks, resets and the axi slave at the centre
    top_chains = ports["scan_in"][1] - 2 * SLICES_PER_ROW * slice_pins["scan_in"]
    chain = slice_pins["scan_in"]
    for column in range(SLICES_PER_ROW):
        names = []
        for index in (column, column + SLICES_PER_ROW):
            low = top_chains + chain * index
            names += bits("scan_in", ports["scan_in"][1], low, chain) + bits("scan_out", ports["scan_out"][1], low, chain)
        south_row(names, slice_x[column] + slice_width / 2)
    axi_order = ["s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wready", "s_axi_wdata",
                 "s_axi_wstrb", "s_axi_bvalid", "s_axi_bready", "s_axi_bresp", "s_axi_arvalid", "s_axi_arready",
                 "s_axi_araddr", "s_axi_rvalid", "s_axi_rready", "s_axi_rdata", "s_axi_rresp"]
    centre = ["cfg_rst_n", "cfg_clk"]
    for name in axi_order:
        centre += bits(name, ports[name][1])
    centre += ["core_clk", "core_rst_n", "scan_en"]
    centre += bits("scan_in", ports["scan_in"][1], 0, top_chains) + bits("scan_out", ports["scan_out"][1], 0, top_chains)
    south_row(centre, die_width / 2)

    placed = {name for name, *_ in placements}
    every = set()
    for name, (direction, width) in ports.items():
        every.update(bits(name, width))
    if placed != every:
        raise SystemExit(f"pins without a place: {sorted(every - placed)[:10]}, unknown: {sorted(placed - every)[:10]}")
    tcl.append("# pins, west and east edges on M4, south edge on M7 between the power straps")
    for name, layer, x, y in placements:
        size = "{0.032 0.4}" if layer == "M7" else "{0.4 0.024}"
        tcl.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {size} -force_to_die_boundary")
    tcl.append("")

    open(out_tcl, "w").write("\n".join(tcl) + "\n")

    tcl = []
    tcl.append(f"set ::spine_box {{0 {spine_low:.3f} {die_width:.3f} {spine_high:.3f}}}")
    tcl.append(f"set ::slice_halo {HALO}")
    tcl.append(f"set ::channel_halo {channel / 2:.3f}")
    tcl.append(f"set ::m6_strap {{{' '.join(str(value) for value in M6_STRAP)}}}")
    tcl.append(f"set ::m7_strap {{{' '.join(str(value) for value in M7_STRAP)}}}")
    open(out_sizes, "w").write("\n".join(tcl) + "\n")
    report.append(f"pins: {len(west)} west, {len(east_pins)} east, {len(placements) - len(west) - len(east_pins)} south")
    open(out_report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
