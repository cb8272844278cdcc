#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192

# partition M5 straps in VDD and VSS pairs
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 2.16
STRAP_OFFSET = 1.5

# timing per corner: clock to output, output slope per fF, setup, hold, ps
CORNERS = {
    "slow": dict(voltage=0.63, temperature=100, clock_to_out=110.0, out_slope=1.6,
                 out_transition=22.0, transition_slope=2.4, setup=90.0, hold=5.0),
    "fast": dict(voltage=0.77, temperature=25, clock_to_out=48.0, out_slope=0.8,
                 out_transition=11.0, transition_slope=1.2, setup=40.0, hold=5.0),
}


def read_ports(table_path):
    pattern = re.compile(r"^``(\w+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s")
    ports = []
    for line in Path(table_path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name, msb, lsb, direction = match.groups()
            width = int(msb) - int(lsb) + 1 if msb is not None else 0
            ports.append((name, width, "input" if direction == "in" else "output"))
    if not ports:
        raise SystemExit(f"no port table found in {table_path}")
    return ports


def bits(name, width):
    if width == 0:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def snap(value, pitch, offset):
    return offset + round((value - offset) / pitch) * pitch


def strap_keepout(x):
    period_x = (x - STRAP_OFFSET) % STRAP_PITCH
    span = 2 * STRAP_WIDTH + STRAP_SPACING
    return -0.1 <= period_x <= span + 0.1 or period_x >= STRAP_PITCH - 0.1


def place_edge_bits(names, low, high, pitch, offset, taken):
    positions = {}
    step = (high - low) / len(names)
    for i, name in enumerate(names):
        position = snap(low + (i + 0.5) * step, pitch, offset)
        while round(position / pitch) in taken:
            position += pitch
        taken.add(round(position / pitch))
        positions[name] = position
    return positions


def plan_pins(ports, width, height):
    # feature bus: north and south edges on M5, bit i at the same x on both
    ft_positions = {}
    used = set()
    for i in range(256):
        x = snap((i + 0.5) * width / 256, M5_PITCH, M5_OFFSET)
        while strap_keepout(x) or round(x / M5_PITCH) in used:
            x += M5_PITCH
        used.add(round(x / M5_PITCH))
        ft_positions[i] = x

    # spine edge: clock at mid-height, the other groups above and below it
    east = [p for p in ports if p[0] not in ("ft_in", "ft_out", "clk")]
    above = [b for p in east if p[0].startswith(("ins_", "seq_", "st_", "qo_")) for b in bits(p[0], p[1])]
    below = [b for p in east if not p[0].startswith(("ins_", "seq_", "st_", "qo_")) for b in bits(p[0], p[1])]
    clock_y = snap(height / 2, M4_PITCH, M4_OFFSET)
    taken = {round(clock_y / M4_PITCH)}
    east_positions = {"clk": clock_y}
    east_positions.update(place_edge_bits(below, 1.0, clock_y - 1.0, M4_PITCH, M4_OFFSET, taken))
    east_positions.update(place_edge_bits(above[::-1], clock_y + 1.0, height - 1.0, M4_PITCH, M4_OFFSET, taken))
    return ft_positions, east_positions


def write_lef(path, ports, width, height, ft_positions, east_positions):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO rbb_slice",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN rbb_slice 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    def pin(name, direction, layer, rect, use="SIGNAL"):
        lines.extend([
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
            "    END",
            f"  END {name}",
        ])

    for name, bus_width, direction in ports:
        for bit in bits(name, bus_width):
            lef_direction = direction.upper()
            if name in ("ft_in", "ft_out"):
                x = ft_positions[int(bit.split("[")[1][:-1])]
                y0, y1 = (height - PIN_DEPTH, height) if name == "ft_in" else (0.0, PIN_DEPTH)
                pin(bit, lef_direction, "M5", (x - PIN_WIDTH / 2, y0, x + PIN_WIDTH / 2, y1))
            else:
                y = east_positions[bit]
                pin(bit, lef_direction, "M4", (width - PIN_DEPTH, y - PIN_WIDTH / 2, width, y + PIN_WIDTH / 2))

    for net, shift in (("VDD", 0.0), ("VSS", STRAP_WIDTH + STRAP_SPACING)):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;",
                      f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT"])
        x = STRAP_OFFSET + shift
        while x + STRAP_WIDTH < width:
            lines.append("      LAYER M5 ;")
            lines.append(f"        RECT {x:.3f} 0.000 {x + STRAP_WIDTH:.3f} {height:.3f} ;")
            x += STRAP_PITCH
        lines.extend(["    END", f"  END {net}"])

    # obstructions: everything below M5, M4 clear of the spine edge pins, M5
    # clear of the feature bus pin rows
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3"):
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;")
    lines.append("    LAYER M4 ;")
    lines.append(f"      RECT 0.000 0.000 {width - 2 * PIN_DEPTH:.3f} {height:.3f} ;")
    lines.append("    LAYER M5 ;")
    lines.append(f"      RECT 0.000 {2 * PIN_DEPTH:.3f} {width:.3f} {height - 2 * PIN_DEPTH:.3f} ;")
    lines.extend(["  END", "END rbb_slice", "", "END LIBRARY", ""])
    Path(path).write_text("\n".join(lines))


def write_liberty(path, corner, ports, width, height):
    c = CORNERS[corner]
    widths = sorted({w for _, w, _ in ports if w > 0})
    out = [
        f"library (rbb_slice_{corner}) {{",
        "  delay_model : table_lookup ;",
        "  capacitive_load_unit (1, ff) ;",
        '  current_unit : "1mA" ;',
        '  leakage_power_unit : "1pW" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        f"  voltage_map (VDD, {c['voltage']}) ;",
        "  voltage_map (VSS, 0) ;",
        f"  nom_process : 1 ;",
        f"  nom_temperature : {c['temperature']} ;",
        f"  nom_voltage : {c['voltage']} ;",
        "  input_threshold_pct_fall : 50 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  default_max_transition : 320 ;",
        "  lu_table_template (load_template) {",
        "    variable_1 : total_output_net_capacitance ;",
        '    index_1 ("1, 100") ;',
        "  }",
    ]
    for w in widths:
        out.extend([
            f"  type (bus_{w}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {w} ;",
            f"    bit_from : {w - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ])
    out.extend([
        "  cell (rbb_slice) {",
        f"    area : {width * height:.2f} ;",
        "    dont_use : true ;",
        "    dont_touch : true ;",
        "    interface_timing : true ;",
        '    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }',
        '    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }',
    ])

    def timing(direction):
        if direction == "output":
            delay = [c["clock_to_out"] + c["out_slope"], c["clock_to_out"] + 100 * c["out_slope"]]
            slew = [c["out_transition"] + c["transition_slope"], c["out_transition"] + 100 * c["transition_slope"]]
            table = lambda values: '        values ("{:.1f}, {:.1f}") ;'.format(*values)
            return [
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : rising_edge ;",
                "        cell_rise (load_template) {", table(delay), "        }",
                "        rise_transition (load_template) {", table(slew), "        }",
                "        cell_fall (load_template) {", table(delay), "        }",
                "        fall_transition (load_template) {", table(slew), "        }",
                "      }",
            ]
        lines = []
        for kind, value in (("setup_rising", c["setup"]), ("hold_rising", c["hold"])):
            lines.extend([
                "      timing () {",
                '        related_pin : "clk" ;',
                f"        timing_type : {kind} ;",
                f'        rise_constraint (scalar) {{ values ("{value:.1f}") ; }}',
                f'        fall_constraint (scalar) {{ values ("{value:.1f}") ; }}',
                "      }",
            ])
        return lines

    for name, bus_width, direction in ports:
        header = f"    pin ({name}) {{" if bus_width == 0 else f"    bus ({name}) {{"
        out.append(header)
        if bus_width:
            out.append(f"      bus_type : bus_{bus_width} ;")
        out.append(f"      direction : {direction} ;")
        if name == "clk":
            out.extend(["      clock : true ;", "      capacitance : 2.0 ;"])
        elif direction == "input":
            out.append("      capacitance : 0.6 ;")
            out.extend(timing("input"))
        else:
            out.append("      max_capacitance : 100 ;")
            out.extend(timing("output"))
        out.append("    }")
    out.extend(["  }", "}", ""])
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="slice interface document with the port table")
    parser.add_argument("--width", type=float, default=164.16)
    parser.add_argument("--height", type=float, default=82.08)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    ports = read_ports(args.ports)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ft_positions, east_positions = plan_pins(ports, args.width, args.height)
    write_lef(out / "rbb_slice.lef", ports, args.width, args.height, ft_positions, east_positions)
    for corner in CORNERS:
        write_liberty(out / f"rbb_slice_{corner}.lib", corner, ports, args.width, args.height)
    print(f"rbb_slice estimate {args.width} x {args.height} um, "
          f"{sum(max(w, 1) for _, w, _ in ports)} signal pins, written to {out}")


if __name__ == "__main__":
    main()
