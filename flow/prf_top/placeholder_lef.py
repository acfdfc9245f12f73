#!/usr/bin/env python3
"""Writes a stand-in abstract of a partition until its own LEF exists."""

import argparse
import re

PIN_WIDTH = 0.024
PIN_DEPTH = 0.384
# Obstructions on a pin layer stop this far from the pins' edge, so that the
# top's router reaches every pin from outside the block.
PIN_CLEARANCE = 0.6
TRACKS = {"M4": (0.048, 0.012), "M5": (0.048, 0.012)}


def read_ports(path, module):
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if not start:
        raise SystemExit(f"placeholder_lef: no module {module} in {path}")
    body = text[start.end():text.index(");", start.end())]
    body = re.sub(r"//[^\n]*", "", body)
    ports = []
    for match in re.finditer(r"\b(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", body):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction))
        else:
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + 1)]
    return ports


def north_order(ports, lanes):
    # Lane buses west to east, bit by bit interleaved, the rest at the centre
    lane_pins = {}
    other = []
    for name, direction in ports:
        match = re.fullmatch(r"(rr_data|wr_data)\[(\d+)\]", name)
        if match:
            bit = int(match.group(2))
            lane_pins.setdefault(bit // 32, []).append((bit, match.group(1), name, direction))
        else:
            other.append((name, direction))
    ordered = []
    for lane in range(lanes):
        ordered += [(name, direction) for _, _, name, direction in sorted(lane_pins.get(lane, []))]
        if lane == lanes // 2 - 1 or not lane_pins:
            clock = [port for port in other if port[0] == "clk"]
            rest = [port for port in other if port[0] != "clk"]
            half = len(rest) // 2
            ordered += rest[:half] + clock + rest[half:]
        if not lane_pins:
            break
    return ordered


def on_track(value, layer):
    pitch, offset = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def pin_lines(name, direction, layer, rect):
    use = "CLOCK" if name == "clk" else "SIGNAL"
    return [
        f"  PIN {name}",
        f"    DIRECTION {direction.upper()} ;",
        f"    USE {use} ;",
        "    PORT",
        f"      LAYER {layer} ;",
        "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
        "    END",
        f"  END {name}",
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", required=True, help="SystemVerilog file with the module header")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--north", required=True, help="regular expression of the ports on the north edge")
    parser.add_argument("--north-span", type=float, help="width of the north pin row, centred (default: all)")
    parser.add_argument("--side-from", type=float, default=2.0, help="lowest side pin, um above the south edge")
    parser.add_argument("--side-pitch", type=float, default=0.288)
    parser.add_argument("--obs-top", default="M6", help="highest layer the partition routes on")
    parser.add_argument("--supply-layer", default="M6")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width, height = args.width, args.height
    ports = read_ports(args.ports, args.module)
    north = north_order([port for port in ports if re.search(args.north, port[0])], 16)
    sides = [port for port in ports if not re.search(args.north, port[0])]

    out = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {args.module}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {args.module} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
    ]

    # North edge, M5
    span = min(args.north_span or width, width) - 4.0
    tracks = int(span / TRACKS["M5"][0])
    step = max(2, tracks // (len(north) + 1))
    first = (tracks - step * (len(north) - 1)) // 2
    left = (width - span) / 2
    for index, (name, direction) in enumerate(north):
        x = on_track(left + (first + index * step) * TRACKS["M5"][0], "M5")
        out += pin_lines(name, direction, "M5", (x - PIN_WIDTH / 2, height - PIN_DEPTH, x + PIN_WIDTH / 2, height))

    # West and east edges, M4, from the south end up, the ports dealt alternately
    side_top = args.side_from
    for index, (name, direction) in enumerate(sides):
        y = on_track(args.side_from + (index // 2) * args.side_pitch, "M4")
        side_top = max(side_top, y + 1.0)
        if index % 2 == 0:
            rect = (0.0, y - PIN_WIDTH / 2, PIN_DEPTH, y + PIN_WIDTH / 2)
        else:
            rect = (width - PIN_DEPTH, y - PIN_WIDTH / 2, width, y + PIN_WIDTH / 2)
        out += pin_lines(name, direction, "M4", rect)

    # Supply straps as pins, VDD and VSS alternating
    if args.supply_layer == "M6":
        strap, pitch, offset = 0.288, 4.32, 1.504
    else:
        strap, pitch, offset = 0.12, 2.16, 1.50
    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", pitch / 2)):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {args.supply_layer} ;"]
        position = offset + shift
        if args.supply_layer == "M6":
            while position + strap < height - 1.0:
                out.append(f"        RECT 0.000 {position:.3f} {width:.3f} {position + strap:.3f} ;")
                position += pitch
        else:
            while position + strap < width - 1.0:
                out.append(f"        RECT {position:.3f} 0.000 {position + strap:.3f} {height - 1.0:.3f} ;")
                position += pitch
        out += ["    END", f"  END {net}"]

    # Obstructions on the partition's own layers only, clear of the pins
    out += ["  OBS"]
    for layer in range(1, int(args.obs_top[1:]) + 1):
        out.append(f"    LAYER M{layer} ;")
        if layer == 5:
            rects = [(0.0, 0.0, width, height - PIN_CLEARANCE)]
        elif layer == 4:
            rects = [(PIN_CLEARANCE, 0.0, width - PIN_CLEARANCE, height),
                     (0.0, side_top, PIN_CLEARANCE, height),
                     (width - PIN_CLEARANCE, side_top, width, height)]
        else:
            rects = [(0.0, 0.0, width, height)]
        out += ["      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect) for rect in rects]
    out += ["  END", f"END {args.module}", "", "END LIBRARY", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
