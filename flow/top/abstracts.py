# ----------------------------------------------------------------------------
# abstracts.py : placeholder LEF and Liberty for the partitions
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import pathlib

# Ideal-clock budget at the partition pins, ps
SETUP_PS = 200.0
CLOCK_TO_OUTPUT_PS = 200.0
OUTPUT_SLEW_PS = 20.0
INPUT_CAPACITANCE_FF = 1.0

# Track grid of the kit, um
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
STRAP_WIDTH = 0.12
STRAP_PITCH = 4.32
STRAP_OFFSET = 1.08


def snap(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def bit_names(name, port):
    bits = port["bits"]
    if len(bits) == 1:
        return [name]
    first = port.get("offset", 0)
    return [f"{name}[{first + i}]" for i in range(len(bits))]


def pin_groups(specs, ports):
    """Bits of each edge:from:to:names group, in the order the names are given."""
    bits = [(bit, port["direction"]) for name, port in ports.items() for bit in bit_names(name, port)]
    taken = set()
    groups = []
    for spec in specs:
        side, start, end, names = spec.split(":")
        members = []
        for pattern in names.split(","):
            literal = pattern.replace("[", "[[]")
            members += [(bit, direction) for bit, direction in bits
                        if bit not in taken and fnmatch.fnmatchcase(bit, literal)]
            taken.update(bit for bit, _ in members)
        groups.append((side[0].upper(), float(start), float(end), members))
    missing = [bit for bit, _ in bits if bit not in taken]
    if missing:
        raise SystemExit(f"pins without a side: {missing[:8]}")
    return groups


def place_pins(groups, width, height):
    pins = []
    for side, start, end, members in groups:
        length = width if side in "NS" else height
        pitch, offset = (M5_PITCH, M5_OFFSET) if side in "NS" else (M4_PITCH, M4_OFFSET)
        step = pitch * max(1, int((end - start) * length / len(members) / pitch))
        if step * len(members) > (end - start) * length:
            raise SystemExit(f"{len(members)} pins do not fit on edge {side}")
        for i, (bit, direction) in enumerate(members):
            centre = snap(start * length + (i + 0.5) * step, pitch, offset)
            if side == "S":
                rect = (centre - PIN_WIDTH / 2, 0.0, centre + PIN_WIDTH / 2, PIN_DEPTH)
            elif side == "N":
                rect = (centre - PIN_WIDTH / 2, height - PIN_DEPTH, centre + PIN_WIDTH / 2, height)
            elif side == "W":
                rect = (0.0, centre - PIN_WIDTH / 2, PIN_DEPTH, centre + PIN_WIDTH / 2)
            else:
                rect = (width - PIN_DEPTH, centre - PIN_WIDTH / 2, width, centre + PIN_WIDTH / 2)
            layer = "M5" if side in "NS" else "M4"
            pins.append((bit, direction, layer, rect))
    return pins


def write_lef(path, module, pins, width, height):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        f"MACRO {module}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {module} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for bit, direction, layer, rect in pins:
        lines += [
            f"  PIN {bit}",
            f"    DIRECTION {direction.upper()} ;",
            "    USE CLOCK ;" if bit == "clk" else "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
            "    END",
            f"  END {bit}",
        ]

    # Supply straps on M5, as the partition grid ends there
    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", STRAP_PITCH / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        x = STRAP_OFFSET + shift
        while x + STRAP_WIDTH < width - 1.0:
            lines += ["      LAYER M5 ;", f"        RECT {x:.3f} 1.000 {x + STRAP_WIDTH:.3f} {height - 1.0:.3f} ;"]
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    # Obstructions leave a thin band free at the edges for pin access
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    for layer in ("M4", "M5"):
        lines += [f"    LAYER {layer} ;",
                  f"      RECT {PIN_DEPTH + 0.1:.3f} {PIN_DEPTH + 0.1:.3f} "
                  f"{width - PIN_DEPTH - 0.1:.3f} {height - PIN_DEPTH - 0.1:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, module, ports, width, height, corner):
    voltage, temperature = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}[corner]
    lines = [
        f"library ({module}_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        f"  nom_process : 1.0 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        "  default_max_transition : 320 ;",
    ]
    widths = sorted({len(p["bits"]) for p in ports.values() if len(p["bits"]) > 1})
    for bits in widths:
        lines += [
            f"  type (bus_{bits}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {bits} ;",
            f"    bit_from : {bits - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [f"  cell ({module}) {{", f"    area : {width * height:.3f} ;", "    dont_use : true ;",
              "    dont_touch : true ;"]
    for name, port in ports.items():
        direction = port["direction"]
        body = [f"      direction : {direction} ;"]
        if name == "clk":
            body += ["      clock : true ;", f"      capacitance : {INPUT_CAPACITANCE_FF} ;"]
        elif direction == "input":
            body += [
                f"      capacitance : {INPUT_CAPACITANCE_FF} ;",
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : setup_rising ;",
                f'        rise_constraint (scalar) {{ values ("{SETUP_PS}") ; }}',
                f'        fall_constraint (scalar) {{ values ("{SETUP_PS}") ; }}',
                "      }",
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : hold_rising ;",
                '        rise_constraint (scalar) { values ("0.0") ; }',
                '        fall_constraint (scalar) { values ("0.0") ; }',
                "      }",
            ]
        else:
            body += [
                "      max_capacitance : 40 ;",
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : rising_edge ;",
                f'        cell_rise (scalar) {{ values ("{CLOCK_TO_OUTPUT_PS}") ; }}',
                f'        cell_fall (scalar) {{ values ("{CLOCK_TO_OUTPUT_PS}") ; }}',
                f'        rise_transition (scalar) {{ values ("{OUTPUT_SLEW_PS}") ; }}',
                f'        fall_transition (scalar) {{ values ("{OUTPUT_SLEW_PS}") ; }}',
                "      }",
            ]
        bits = len(port["bits"])
        if bits > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{bits} ;"] + body + ["    }"]
        else:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="yosys JSON holding the partition module")
    parser.add_argument("--module", required=True)
    parser.add_argument("--outline", required=True, nargs=2, type=float, help="width and height, um")
    parser.add_argument("--pins", required=True, nargs="+", help="edge:from:to:names groups")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = json.loads(pathlib.Path(args.ports).read_text())["modules"][args.module]["ports"]
    width, height = args.outline
    pins = place_pins(pin_groups(args.pins, ports), width, height)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{args.module}.lef", args.module, pins, width, height)
    for corner in args.corners.split():
        write_liberty(out / f"{args.module}.{corner}.lib", args.module, ports, width, height, corner)
    print(f"{args.module}: {width} x {height} um, {len(pins)} signal pins")


if __name__ == "__main__":
    main()
