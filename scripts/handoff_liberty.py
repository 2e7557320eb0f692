"""Write the Liberty view of botley_mctf at one corner from the arcs that handoff_arcs.tcl measured.

usage: handoff_liberty.py CORNER FUNC_ARCS SHIFT_ARCS VERILOG OUTPUT
"""
import re
import sys

CORNERS = {
    "slow": {"process": 1.0, "voltage": 0.63, "temperature": 100.0},
    "typical": {"process": 1.0, "voltage": 0.70, "temperature": 25.0},
    "fast": {"process": 1.0, "voltage": 0.77, "temperature": 0.0},
}
AREA = 322.704 * 216.0
SUPPLIES = [("VDD", "primary_power"), ("VSS", "primary_ground"), ("VDDA", "primary_power"), ("VSSA", "primary_ground")]
CLOCK_INPUTS = {"ref_clk", "hclk", "scan_clk"}


def read_arcs(path):
    arcs = {"capacitance": {}, "setup": [], "hold": [], "delay": [], "clock": [], "loads": None, "block_clock": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind == "capacitance":
                arcs["capacitance"][words[1]] = float(words[2])
            elif kind in ("setup", "hold"):
                port, related, clock, edge, transition, value = words[1:7]
                arcs[kind].append((port, related, clock, edge, transition, float(value)))
            elif kind == "delay":
                port, related, clock, edge, side, transition, values = words[1:8]
                numbers = [float(value) for value in values.split(",")]
                arcs["delay"].append((port, related, clock, edge, side, transition, numbers[0::2], numbers[1::2]))
            elif kind == "clock":
                source, target, side, transition, delay, slew = words[1:7]
                arcs["clock"].append((source, target, side, transition, float(delay), float(slew)))
            elif kind == "block_clock":
                arcs["block_clock"][words[1]] = float(words[2])
            elif kind == "loads":
                arcs["loads"] = [float(value) for value in words[1].split(",")]
            elif kind not in ("mean", "reference"):
                sys.exit(f"handoff liberty: unknown line in {path}: {line.strip()}")
    return arcs


def module_ports(path):
    """Ports of botley_mctf in declaration order, with their bus ranges."""
    text = open(path).read()
    start = text.index("module botley_mctf")
    body = text[start:text.index(");", start)]
    names = [name.strip() for name in body[body.index("(") + 1:].split(",")]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text[start:], re.M):
        direction, msb, lsb, listed = match.groups()
        for name in listed.split(","):
            declarations.setdefault(name.strip(), (direction, msb, lsb))
        if match.start() > 200000:
            break
    ports = []
    for name in names:
        if name not in declarations:
            sys.exit(f"handoff liberty: no declaration of port {name}")
        direction, msb, lsb = declarations[name]
        ports.append((name, direction, None if msb is None else (int(msb), int(lsb))))
    return ports


def values(numbers):
    return ", ".join(f"{number:.4f}" for number in numbers)


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    corner, func_path, shift_path, verilog, output = sys.argv[1:]
    conditions = CORNERS[corner]
    func = read_arcs(func_path)
    shift = read_arcs(shift_path)
    loads = func["loads"]
    if not loads:
        sys.exit(f"handoff liberty: no loads line in {func_path}")

    # scan ports against scan_clk come from the shift arcs, everything else from func
    checks = [("setup", *arc) for arc in func["setup"]] + [("hold", *arc) for arc in func["hold"]]
    checks += [("setup", *arc) for arc in shift["setup"] if arc[2] == "scan_clk"]
    checks += [("hold", *arc) for arc in shift["hold"] if arc[2] == "scan_clk"]
    delays = [arc for arc in func["delay"] if arc[4] == "max"]
    delays += [arc for arc in shift["delay"] if arc[4] == "max" and arc[2] == "scan_clk"]
    capacitance = func["capacitance"]

    pin_timing = {}
    for kind, port, related, clock, edge, transition, value in checks:
        key = (related, f"{kind}_{'rising' if edge == 'rise' else 'falling'}")
        pin_timing.setdefault(port, {}).setdefault(key, {})[transition] = value
    for port, related, clock, edge, side, transition, times, slews in delays:
        if len(times) != len(loads):
            sys.exit(f"handoff liberty: {port} has {len(times)} delays for {len(loads)} loads")
        key = (related, "rising_edge" if edge == "rise" else "falling_edge")
        pin_timing.setdefault(port, {}).setdefault(key, {})[transition] = (times, slews)
    for source, target, side, transition, delay, slew in shift["clock"]:
        if side == "max":
            pin_timing.setdefault(target, {}).setdefault((source, "combinational"), {})[transition] = ([delay], [slew])

    lines = [
        f"library (botley_mctf_{corner}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  leakage_power_unit : \"1pW\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  capacitive_load_unit (1, ff);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1.0;",
        f"  nom_process : {conditions['process']};",
        f"  nom_voltage : {conditions['voltage']};",
        f"  nom_temperature : {conditions['temperature']};",
    ]
    for name, kind in SUPPLIES:
        level = 0.0 if kind == "primary_ground" else conditions["voltage"]
        lines.append(f"  voltage_map ({name}, {level});")
    lines += [
        "  lu_table_template (load) {",
        "    variable_1 : total_output_net_capacitance;",
        f"    index_1 (\"{values(loads)}\");",
        "  }",
    ]
    ports = module_ports(verilog)
    for name, direction, width in ports:
        if width:
            msb, lsb = width
            lines += [
                f"  type ({name}) {{",
                "    base_type : array;",
                "    data_type : bit;",
                f"    bit_width : {abs(msb - lsb) + 1};",
                f"    bit_from : {msb};",
                f"    bit_to : {lsb};",
                f"    downto : {'true' if msb >= lsb else 'false'};",
                "  }",
            ]

    lines += ["  cell (botley_mctf) {", f"    area : {AREA:.3f};", "    is_macro_cell : true;", "    dont_touch : true;",
              "    dont_use : true;", "    interface_timing : true;"]
    for name, kind in SUPPLIES:
        lines += [f"    pg_pin ({name}) {{", f"      voltage_name : {name};", f"      pg_type : {kind};", "    }"]

    def pin_lines(pin, direction, indent):
        pad = " " * indent
        text = [f"{pad}pin (\"{pin}\") {{", f"{pad}  direction : {direction};",
                f"{pad}  related_power_pin : VDD;", f"{pad}  related_ground_pin : VSS;"]
        if direction == "input":
            if pin in CLOCK_INPUTS:
                text.append(f"{pad}  clock : true;")
            text.append(f"{pad}  capacitance : {capacitance.get(pin, 0.0):.4f};")
        for (related, timing_type), transitions in sorted(pin_timing.get(pin, {}).items()):
            text += [f"{pad}  timing () {{", f"{pad}    related_pin : \"{related}\";", f"{pad}    timing_type : {timing_type};"]
            if timing_type.startswith(("setup", "hold")):
                for transition in ("rise", "fall"):
                    if transition in transitions:
                        text += [f"{pad}    {transition}_constraint (scalar) {{",
                                 f"{pad}      values (\"{transitions[transition]:.4f}\");", f"{pad}    }}"]
            else:
                if timing_type == "combinational":
                    text.append(f"{pad}    timing_sense : positive_unate;")
                for transition in ("rise", "fall"):
                    if transition not in transitions:
                        continue
                    times, slews = transitions[transition]
                    template = "load" if len(times) > 1 else "scalar"
                    index = [f"{pad}      index_1 (\"{values(loads)}\");"] if len(times) > 1 else []
                    text += [f"{pad}    cell_{transition} ({template}) {{", *index,
                             f"{pad}      values (\"{values(times)}\");", f"{pad}    }}",
                             f"{pad}    {transition}_transition ({template}) {{", *index,
                             f"{pad}      values (\"{values(slews)}\");", f"{pad}    }}"]
            text.append(f"{pad}  }}")
        text.append(f"{pad}}}")
        return text

    for name, direction, width in ports:
        if width is None:
            lines += pin_lines(name, direction, 4)
            continue
        msb, lsb = width
        lines += [f"    bus ({name}) {{", f"      bus_type : {name};", f"      direction : {direction};"]
        step = -1 if msb >= lsb else 1
        for bit in range(msb, lsb + step, step):
            lines += pin_lines(f"{name}[{bit}]", direction, 6)
        lines.append("    }")
    lines += ["  }", "}"]

    # every measured arc must have found its pin
    known = {name for name, direction, width in ports if width is None}
    known |= {f"{name}[{bit}]" for name, direction, width in ports if width
              for bit in range(min(width), max(width) + 1)}
    stray = sorted(set(pin_timing) - known)
    if stray:
        sys.exit(f"handoff liberty: arcs for pins that botley_mctf lacks: {stray[:5]}")

    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    arc_count = sum(len(groups) for groups in pin_timing.values())
    print(f"handoff liberty: {output}, {len(ports)} ports, {arc_count} timing groups")


if __name__ == "__main__":
    main()
