#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

SIGNOFF = "build/signoff/pct_evr_counter_clear"
RESULTS = "build/flow/results/ihp-sg13g2/pct_evr/counter_clear"

UNITS = [
    ("plane0", "hit ingest, plane 0", r"^g_plane\[0\]\."),
    ("plane1", "hit ingest, plane 1", r"^g_plane\[1\]\."),
    ("plane2", "hit ingest, plane 2", r"^g_plane\[2\]\."),
    ("plane3", "hit ingest, plane 3", r"^g_plane\[3\]\."),
    ("range_fifo", "range FIFO", r"^u_range_fifo\."),
    ("coincidence", "coincidence builder", r"^u_coincidence\."),
    ("pair_former", "pair former", r"^u_track_scorer\.u_pair_former\."),
    ("score_min", "score minimum", r"^u_track_scorer\.u_score_min\."),
    ("lanes", "score lanes", r"^u_track_scorer\."),
    ("wepl", "WEPL converter", r"^u_wepl_conv\."),
    ("readout", "readout", r"^u_binner\.u_readout\."),
    ("binner", "binner and result FIFOs", r"^u_binner\."),
    ("registers", "CSR and APB bridge", r"^u_(csr|apb_bridge)\."),
    ("passthrough", "pass-through", r"^u_passthrough\."),
    ("clocking", "clock mux and resets",
     r"^u_(clock_mux|ts_root|osc_root|core_root|pclk_root|clk_pt_root|core_reset|apb_reset|request_reset"
     r"|pt_reset|switch_guard|age_timer)[._]"),
]
UNIT_KEYS = [key for key, _, _ in UNITS]
UNIT_LABEL = {key: label for key, label, _ in UNITS}
UNIT_LABEL.update({"clock_tree": "clock tree", "physical": "fill, taps and diodes", "unassigned": "unassigned"})
UNIT_PATTERN = [(key, re.compile(pattern)) for key, _, pattern in UNITS]

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "Z", "A_DOUT", "B_DOUT", "LO", "HI"}
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_(dll|dlh|sdl)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_TREE = re.compile(r"^(core_trunk|core_tree|clock_leaf|clkbuf|clkload|htree)")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def unit_of(name):
    for key, pattern in UNIT_PATTERN:
        if pattern.search(name):
            return key
    return ""


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# INPUTS

def read_power(path):
    power = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power figure")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not the sum of its parts")
            power[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open_input(path) as handle:
        lines = handle.read().split("\n")
    # The file ends with the loop that applies the table, which is not data.
    tail = len(lines)
    for number, line in enumerate(lines):
        if line.startswith("foreach "):
            tail = number
            break
    if tail == len(lines):
        fail(f"{path}: no closing loop, the file looks truncated")
    for number, line in enumerate(lines[:tail], 1):
        if not line:
            continue
        match = entry.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    with open_input(path) as handle:
        text = handle.read()
    if not re.search(r"^endmodule", text, re.M):
        fail(f"{path}: no endmodule, the netlist looks truncated")
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    cells = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.split()[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        match = statement.match(chunk + ";")
        if not match:
            fail(f"{path}: unparsed statement: {chunk[:80]}")
        master, name, pins_text = match.groups()
        pins = {}
        for pin, nets in connection.findall(pins_text):
            nets = nets.strip("{} \n")
            pins[pin] = [net.strip() for net in nets.split(",") if net.strip()] if nets else []
        cells[name.replace("\\", "")] = (master, pins)
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_liberty_caps(paths):
    caps = {}
    for path in paths:
        unit = 1.0
        stack = []
        with open_input(path) as handle:
            for line in handle:
                line = line.split("/*")[0].strip()
                unit_match = re.match(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", line)
                if unit_match:
                    unit = {"pf": 1e-12, "ff": 1e-15}[unit_match.group(1).lower()]
                group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                if group:
                    stack.append(group.groups())
                elif "{" in line:
                    stack.append(("", ""))
                cap = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", line)
                if cap and len(stack) >= 3 and stack[-1][0] == "pin" and stack[-2][0] == "cell":
                    caps[(stack[-2][1], stack[-1][1])] = float(cap.group(1)) * unit
                elif cap and len(stack) >= 4 and stack[-1][0] == "pin" and stack[-2][0] == "bus":
                    caps[(stack[-3][1], stack[-2][1])] = float(cap.group(1)) * unit
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
    if not caps:
        fail("no pin capacitance in the Liberty files")
    return caps


def read_duty(path):
    cycles = {}
    duty = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "DUTY_CYCLES":
                cycles[fields[1]] = int(fields[2])
            elif len(fields) == 4 and fields[0] == "DUTY":
                duty[fields[2]] = (fields[1], int(fields[3]))
            else:
                fail(f"{path}:{number}: unparsed line")
    if "core" not in cycles or not duty:
        fail(f"{path}: no core cycle count or no groups")
    return cycles, duty


def read_enables(path):
    with open_input(path) as handle:
        try:
            design = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    module = design["modules"].get("pct_evr")
    if module is None:
        fail(f"{path}: no module pct_evr")
    aliases = collections.defaultdict(list)
    for name, net in sorted(module["netnames"].items()):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    drivers = {}
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell

    def named(bit):
        names = [name for name in aliases.get(bit, []) if not name.startswith("$")]
        return names[0] if names else None

    def label(bit):
        name = named(bit)
        if name:
            return re.sub(r"\[2\]$", "", name) if name.startswith("u_binner.u_readout.fetch_valid") else name
        cell = drivers.get(bit)
        if cell is None:
            return None
        operator = {"$ne": "|", "$reduce_or": "|", "$logic_or": "|", "$or": "|",
                    "$logic_and": "&", "$reduce_and": "&", "$and": "&"}.get(cell["type"])
        if operator is None:
            return None
        inputs = [named(bit) for bit in cell["connections"]["A"]]
        inputs += [named(bit) for bit in cell["connections"].get("B", []) if cell["type"] not in ("$ne",)]
        if not inputs or None in inputs:
            return None
        first = inputs[0]
        scope = first.rsplit(".", 1)[0] + "." if "." in first else ""
        return first + "".join(operator + (name[len(scope):] if name.startswith(scope) else name)
                               for name in inputs[1:])

    groups = {}
    for cell_name, cell in sorted(module["cells"].items()):
        if not re.match(r"^\$(a|s|al)?dffe$", cell["type"]):
            continue
        enable = cell["connections"]["EN"][0]
        register = next((name for name in aliases.get(cell["connections"]["Q"][0], []) if not name.startswith("$")), "?")
        key = label(enable) or "(no name) " + re.sub(r"\[\d+\]$", "", register)
        group = groups.setdefault(key, {"bits": [], "polarity": cell["parameters"].get("EN_POLARITY")})
        for bit in cell["connections"]["Q"]:
            group["bits"].append(aliases.get(bit, []))
    if not groups:
        fail(f"{path}: no enable-muxed registers")
    return groups


# CLASSIFICATION

def classify(name, master):
    if PHYSICAL.match(master) or name.startswith("TAP_") or name.startswith("PHY_"):
        return "physical"
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if name.startswith("core_trunk"):
        return "trunk"
    if name.startswith("core_tree"):
        return "upper tree"
    if name.startswith("clock_leaf"):
        return "leaf"
    if CLOCK_TREE.match(name):
        return "other clock roots"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if FLOP.match(master):
        return "register"
    if LATCH.match(master):
        return "latches"
    if name.startswith("hold"):
        return "hold cells"
    if re.match(r"^(place|fanout|wire|rebuffer|split)", name):
        return "repair buffers"
    if re.match(r"^(input|output|place_port|eco_port|place_clk)", name):
        return "port buffers"
    if master.startswith("sg13g2_tie"):
        return "ties"
    return "logic"


def flop_register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser(description="workload power of the routed block, broken down")
    parser.add_argument("--power", default=f"{SIGNOFF}/power/instances.tsv")
    parser.add_argument("--activity", default=f"{SIGNOFF}/activity/activity.tcl")
    parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--report", default=f"{SIGNOFF}/report.json")
    parser.add_argument("--liberty", nargs="+", default=[
        "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"{SIGNOFF}/power/macro0.lib", f"{SIGNOFF}/power/macro1.lib", f"{SIGNOFF}/power/macro2.lib"])
    parser.add_argument("--enables", default="build/power/enables.json")
    parser.add_argument("--duty", default="build/power/duty.txt")
    parser.add_argument("--voltage", type=float, default=1.2)
    options = parser.parse_args()

    power = read_power(options.power)
    activity = read_activity(options.activity)
    cells = read_netlist(options.netlist)
    caps = read_liberty_caps(options.liberty)
    cycles, duty = read_duty(options.duty)
    enable_groups = read_enables(options.enables)
    with open_input(options.report) as handle:
        report = json.load(handle).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "workload_ns"):
        if key not in report:
            fail(f"{options.report}: no figure {key}")

    # NETLIST AGAINST POWER TABLE
    missing = sorted(name for name, (master, _) in cells.items() if name not in power and not PHYSICAL.match(master))
    if missing:
        fail(f"{len(missing)} netlist cells have no power, first {missing[0]}")
    total_w = sum(internal + switching + leakage for _, internal, switching, leakage in power.values())
    if abs(total_w * 1e3 - report["power_mw"]) > 1e-3:
        fail(f"instances add up to {total_w * 1e3:.3f} mW, the report says {report['power_mw']:.3f} mW")
    for name, (master, _, _, _) in sorted(power.items()):
        if name not in cells:
            cells[name] = (master, {})

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or re.match(r"^[AB]_DOUT", pin):
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))

    kind = {name: classify(name, master) for name, (master, _) in cells.items()}

    # CLOCK PATHS OF THE REGISTERS
    def clock_root(net):
        levels = []
        while net in drivers:
            name, _ = drivers[net]
            levels.append(kind[name])
            if kind[name] == "clock gates":
                return name, levels
            master, pins = cells[name]
            if kind[name] in ("trunk", "upper tree", "leaf", "other clock roots") or \
                    re.match(r"^sg13g2_(buf|inv|clkbuf|clkinv)", master):
                if "A" not in pins:
                    break
                net = pins["A"][0]
                continue
            return name, levels
        return None, levels

    registers = sorted(name for name in cells if kind[name] == "register")
    register_gate = {}
    for name in registers:
        gate, _ = clock_root(cells[name][1]["CLK"][0])
        register_gate[name] = gate if gate and kind[gate] == "clock gates" else None

    def gate_group(name):
        return re.sub(r"\.u_cell(_clone_\d+)?$", "", name)

    # GROUP TABLE
    volts2 = options.voltage ** 2
    rows = collections.OrderedDict()

    def add(row, internal=0.0, switching=0.0, leakage=0.0, count=1):
        entry = rows.setdefault(row, [0, 0.0, 0.0, 0.0])
        entry[0] += count
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    for row in ["clock trunk buffers", "upper tree buffers", "leaf buffers", "other clock roots (PCLK, CLK_PT, mux flops)",
                "clock gates and clones", "register clock pins, ungated", "register clock pins, gated",
                "SRAM clock pins", "registers, ungated", "registers, gated", "latches", "combinational logic",
                "hold cells", "repair buffers", "port buffers", "ties"]:
        rows[row] = [0, 0.0, 0.0, 0.0]
    tree_row = {"trunk": "clock trunk buffers", "upper tree": "upper tree buffers", "leaf": "leaf buffers",
                "other clock roots": "other clock roots (PCLK, CLK_PT, mux flops)", "clock gates": "clock gates and clones"}

    # Clock pins of registers and SRAMs are charged by whatever drives them, so their share
    # of the driver's switching power is moved to rows of their own.
    moved = collections.defaultdict(float)
    pin_rows = collections.defaultdict(float)
    for name, (master, pins) in sorted(cells.items()):
        for pin in ("CLK", "A_CLK", "B_CLK"):
            if pin not in pins or kind[name] not in ("register", "sram"):
                continue
            rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
            cap = caps.get((master, pin))
            if cap is None:
                fail(f"no capacitance for {master} pin {pin}")
            watts = 0.5 * cap * volts2 * rate
            driver = drivers.get(pins[pin][0], (None, None))[0]
            if driver is None:
                continue
            moved[driver] += watts
            if kind[name] == "sram":
                pin_rows["SRAM clock pins"] += watts
            elif register_gate[name]:
                pin_rows["register clock pins, gated"] += watts
            else:
                pin_rows["register clock pins, ungated"] += watts

    srams = collections.Counter()
    for name, (master, internal, switching, leakage) in sorted(power.items()):
        group = kind.get(name) or classify(name, master)
        switching_left = switching - moved.get(name, 0.0)
        if group in tree_row:
            add(tree_row[group], internal, switching_left, leakage)
        elif group == "register":
            add("registers, gated" if register_gate[name] else "registers, ungated", internal, switching_left, leakage)
        elif group == "sram":
            add(f"SRAM {master}", internal, switching_left, leakage)
            srams[master] += 1
        elif group == "logic":
            add("combinational logic", internal, switching_left, leakage)
        elif group == "physical":
            add("fill, taps and diodes", internal, switching_left, leakage)
        else:
            add(group, internal, switching_left, leakage)
        if moved.get(name, 0.0) > switching * 1.001 + 1e-12:
            fail(f"{name}: clock pins take more than its switching power")
    for row, watts in pin_rows.items():
        add(row, 0.0, watts, 0.0, count=0)

    total = [sum(entry[index] for entry in rows.values()) for index in range(4)]
    print(f"# power of {options.power}, {total_w * 1e3:.3f} mW (report.json: {report['power_mw']:.3f} mW,"
          f" clock {report['clock_power_mw']:.3f} mW)")
    print()
    print("## by group (mW)")
    print(f"{'group':46s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for row, (count, internal, switching, leakage) in rows.items():
        if count == 0 and internal == 0 and switching == 0:
            continue
        watts = internal + switching + leakage
        print(f"{row:46s} {count:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:8.4f}"
              f" {watts * 1e3:8.3f} {100 * watts / total_w:5.1f}%")
    print(f"{'total':46s} {total[0]:6d} {total[1] * 1e3:9.3f} {total[2] * 1e3:9.3f} {total[3] * 1e3:8.4f}"
          f" {(total[1] + total[2] + total[3]) * 1e3:8.3f}")
    clock_rows = [row for row in rows if row in tree_row.values() or "clock pins" in row]
    clock_w = sum(sum(rows[row][1:]) for row in clock_rows)
    print(f"clock network (tree, gates and clock pins) {clock_w * 1e3:.3f} mW; leakage of all cells {total[3] * 1e3:.4f} mW")
    print()

    # CLOCK TREE BY LEVEL
    sink_count = collections.Counter()
    for name in cells:
        if kind[name] in tree_row:
            pins = cells[name][1]
            for pin in ("X", "Y", "GCLK"):
                for net in pins.get(pin, []):
                    sink_count[name] += len(sinks[net])
    print("## clock tree buffers (mW)")
    print(f"{'level':46s} {'cells':>6s} {'sinks':>6s} {'internal':>9s} {'wire sw.':>9s} {'pin sw.':>9s}")
    for group in ["trunk", "upper tree", "leaf", "other clock roots", "clock gates"]:
        names = [name for name in cells if kind[name] == group]
        internal = sum(power[name][1] for name in names)
        pin_watts = sum(moved.get(name, 0.0) for name in names)
        wire = sum(power[name][2] for name in names) - pin_watts
        print(f"{tree_row[group]:46s} {len(names):6d} {sum(sink_count[name] for name in names):6d}"
              f" {internal * 1e3:9.3f} {wire * 1e3:9.3f} {pin_watts * 1e3:9.3f}")
    depth = collections.Counter()
    for name in registers:
        _, levels = clock_root(cells[name][1]["CLK"][0])
        buffers = sum(1 for level in levels if level in ("trunk", "upper tree", "leaf"))
        depth[("gated" if register_gate[name] else "ungated", buffers)] += 1
    print("registers by buffers between them and their gate or the mux: "
          + ", ".join(f"{state} {levels}: {count}" for (state, levels), count in sorted(depth.items())))
    print()

    # UNITS BY NAME AND CONNECTIVITY
    unit = {}
    pending = []
    for name in sorted(cells):
        group = kind[name]
        if group == "physical":
            unit[name] = "physical"
        elif group in ("trunk", "upper tree", "leaf", "other clock roots"):
            unit[name] = "clock_tree"
        else:
            unit[name] = unit_of(name)
            if not unit[name]:
                pending.append(name)
    named_count = len(cells) - len(pending)

    def vote(name, direction):
        tally = collections.Counter()
        master, pins = cells[name]
        for pin, nets in pins.items():
            is_output = pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
            if is_output != (direction == "sinks"):
                continue
            for net in nets:
                others = sinks[net] if direction == "sinks" else [drivers[net]] if net in drivers else []
                for other, _ in others:
                    key = unit.get(other, "")
                    if key in UNIT_KEYS:
                        tally[key] += 1
        if not tally:
            return ""
        best = max(tally.values())
        return next(key for key in UNIT_KEYS if tally[key] == best)

    rounds = collections.Counter()
    for direction in ("sinks", "drivers"):
        while pending:
            decided = [(name, vote(name, direction)) for name in pending]
            decided = [(name, key) for name, key in decided if key]
            if not decided:
                break
            for name, key in decided:
                unit[name] = key
            done = {name for name, _ in decided}
            pending = [name for name in pending if name not in done]
            rounds[direction] += 1
    for name in pending:
        unit[name] = "unassigned"
    unassigned_w = sum(sum(power[name][1:]) for name in pending)

    unit_rows = collections.OrderedDict((key, [0, 0.0, 0.0, 0.0, 0]) for key in UNIT_KEYS + ["clock_tree", "unassigned"])
    for name, (master, internal, switching, leakage) in sorted(power.items()):
        key = unit.get(name, "physical")
        if key == "physical":
            continue
        entry = unit_rows[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        if kind[name] == "register":
            entry[4] += 1
    print("## by unit (mW)")
    print(f"{'unit':28s} {'cells':>6s} {'flops':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
    for key, (count, internal, switching, leakage, flops) in unit_rows.items():
        watts = internal + switching + leakage
        print(f"{UNIT_LABEL[key]:28s} {count:6d} {flops:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f}"
              f" {leakage * 1e3:8.4f} {watts * 1e3:8.3f} {100 * watts / total_w:5.1f}%")
    physical_w = sum(sum(power[name][1:]) for name in power if unit.get(name, "physical") == "physical")
    print(f"{'fill, taps and diodes':28s} {'':6s} {'':6s} {'':9s} {'':9s} {'':8s} {physical_w * 1e3:8.3f}")
    print(f"{named_count} cells by name; the rest by connectivity, {rounds['sinks']} rounds towards the cells they drive"
          f" and {rounds['drivers']} towards their drivers; {len(pending)} cells ({unassigned_w * 1e3:.3f} mW) unassigned")
    print()

    # CENSUS
    flop_names = {flop_register_name(name): name for name in registers}
    muxed = {}
    unmatched = collections.Counter()
    for key, group in sorted(enable_groups.items()):
        for aliases in group["bits"]:
            found = next((flop_names[alias] for alias in aliases if alias in flop_names), None)
            if found is None:
                unmatched[key] += 1
            else:
                muxed[found] = key
    census = collections.OrderedDict((key, collections.Counter()) for key in UNIT_KEYS)
    for name in registers:
        key = unit[name]
        census.setdefault(key, collections.Counter())
        census[key]["flops"] += 1
        if register_gate[name]:
            census[key]["gated"] += 1
            if name in muxed:
                census[key]["gated and enable-muxed"] += 1
        elif name in muxed:
            census[key]["enable-muxed"] += 1
        else:
            census[key]["free-running"] += 1
        if "$_DFFE_" in name:
            census[key]["netlist DFFE"] += 1
    print("## register census")
    print(f"{'unit':28s} {'flops':>6s} {'gated':>6s} {'muxed':>6s} {'free':>6s} {'both':>6s} {'DFFE':>6s}")
    sums = collections.Counter()
    for key, counts in census.items():
        sums.update(counts)
        print(f"{UNIT_LABEL[key]:28s} {counts['flops']:6d} {counts['gated']:6d} {counts['enable-muxed']:6d}"
              f" {counts['free-running']:6d} {counts['gated and enable-muxed']:6d} {counts['netlist DFFE']:6d}")
    print(f"{'total':28s} {sums['flops']:6d} {sums['gated']:6d} {sums['enable-muxed']:6d} {sums['free-running']:6d}"
          f" {sums['gated and enable-muxed']:6d} {sums['netlist DFFE']:6d}")
    rtl_bits = sum(len(group["bits"]) for group in enable_groups.values())
    print(f"RTL enable-muxed bits {rtl_bits}, {rtl_bits - sum(unmatched.values())} found in the netlist by name"
          f" ({sum(unmatched.values())} not found, removed or merged by synthesis)")
    print()

    # PER FLOP AVERAGES
    core_rate = activity.get("clock_leaf_87.A", (0.0, 0.0))[0]
    leaf_of = {}
    for name in registers:
        leaf_of[name] = drivers.get(cells[name][1]["CLK"][0], (None, None))[0]
    leaf_sinks = collections.Counter(leaf_of.values())

    def flop_cost(name):
        internal = power[name][1]
        pin = 0.5 * caps[(cells[name][0], "CLK")] * volts2 * activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        leaf = leaf_of[name]
        share = 0.0
        if leaf and kind[leaf] == "leaf":
            share = (sum(power[leaf][1:3]) - moved.get(leaf, 0.0)) / sink_count[leaf]
        return internal, pin, share

    classes = collections.OrderedDict((state, [0, 0.0, 0.0, 0.0]) for state in ("free-running", "enable-muxed", "gated"))
    for name in registers:
        state = "gated" if register_gate[name] else "enable-muxed" if name in muxed else "free-running"
        internal, pin, share = flop_cost(name)
        entry = classes[state]
        entry[0] += 1
        entry[1] += internal
        entry[2] += pin
        entry[3] += share
    print("## average per register (uW): internal, its clock pin, its share of the leaf buffer (wire and internal)")
    for state, (count, internal, pin, share) in classes.items():
        print(f"{state:14s} {count:6d} {internal / count * 1e6:8.3f} {pin / count * 1e6:8.3f} {share / count * 1e6:8.3f}")

    # Internal power against clock and output rates gives each flop's energy per clock edge.
    sum_xx = sum_xy = sum_yy = sum_xz = sum_yz = 0.0
    for name in registers:
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        output = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        internal = power[name][1]
        sum_xx += clock * clock
        sum_xy += clock * output
        sum_yy += output * output
        sum_xz += clock * internal
        sum_yz += output * internal
    determinant = sum_xx * sum_yy - sum_xy * sum_xy
    per_clock = (sum_xz * sum_yy - sum_yz * sum_xy) / determinant
    per_output = (sum_yz * sum_xx - sum_xz * sum_xy) / determinant
    print(f"fit over all registers: {per_clock * 1e15:.2f} fJ per clock transition, {per_output * 1e15:.2f} fJ per output"
          f" transition; core clock {core_rate / 2e6:.2f} MHz")
    gates = sorted(name for name in cells if kind[name] == "clock gates")
    gate_w = sum(sum(power[name][1:]) for name in gates)
    gated_flops = sum(1 for name in registers if register_gate[name])
    print(f"clock gates: {len(gates)} cells, {gate_w / len(gates) * 1e6:.3f} uW each, {gated_flops / len(gates):.1f}"
          f" registers each")
    print()

    # ENABLE DUTY OF GATED GROUPS
    core = cycles["core"]
    print(f"## clock-gated groups on the workload ({core} core cycles out of reset in the duty run)")
    print(f"{'gate':52s} {'cells':>5s} {'flops':>6s} {'GATE':>7s} {'GCLK/CLK':>9s} {'mW':>7s}")
    by_gate = collections.OrderedDict()
    for gate in gates:
        entry = by_gate.setdefault(gate_group(gate), [0, 0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += sum(1 for name in registers if register_gate[name] == gate)
        entry[2] += activity.get(f"{gate}.GATE", (0.0, 0.0))[1]
        clock = activity.get(f"{gate}.CLK", (0.0, 0.0))[0]
        entry[3] += activity.get(f"{gate}.GCLK", (0.0, 0.0))[0] / clock if clock else 0.0
        flops_w = sum(sum(power[name][1:]) for name in registers if register_gate[name] == gate)
        entry[4] += sum(power[gate][1:]) + flops_w
    for group, (count, flops, gate_duty, ratio, watts, _) in by_gate.items():
        print(f"{group:52s} {count:5d} {flops:6d} {gate_duty / count:7.4f} {ratio / count:9.4f} {watts * 1e3:7.3f}")
    print()

    # ENABLE DUTY OF ENABLE-MUXED GROUPS
    # A gated flop keeps its data power and pays for a share of a gate clone at today's fan-out.
    clock_part = per_clock * core_rate + (classes["enable-muxed"][2] + classes["enable-muxed"][3]) / classes["enable-muxed"][0]
    gate_share = gate_w / gated_flops
    print("## enable-muxed groups on the workload")
    print(f"gating estimate per flop: {clock_part * 1e6:.3f} uW of clock x (1 - duty) less {gate_share * 1e6:.3f} uW of gate")
    print(f"{'enable':64s} {'unit':22s} {'flops':>6s} {'duty':>7s} {'mW':>7s} {'gated':>7s}")
    group_flops = collections.defaultdict(list)
    for name, key in muxed.items():
        if not register_gate[name]:
            group_flops[key].append(name)
    unmeasured = [0, 0]
    savings = 0.0
    for key in sorted(group_flops, key=lambda key: (-len(group_flops[key]), key)):
        names = group_flops[key]
        units = collections.Counter(unit[name] for name in names)
        home = units.most_common(1)[0][0]
        watts = sum(sum(flop_cost(name)) for name in names)
        if key in duty:
            clock, count = duty[key]
            text = f"{count / cycles[clock]:7.4f}"
            clocked = sum(per_clock * activity.get(f"{name}.CLK", (0.0, 0.0))[0] + sum(flop_cost(name)[1:])
                          for name in names)
            saving = clocked * (1 - count / cycles[clock]) - len(names) * gate_share
            text += f" {watts * 1e3:7.3f} {saving * 1e3:7.3f}"
            savings += saving
        else:
            text = f"{'-':>7s} {watts * 1e3:7.3f} {'-':>7s}"
            unmeasured[0] += 1
            unmeasured[1] += len(names)
        print(f"{key[:64]:64s} {UNIT_LABEL[home][:22]:22s} {len(names):6d} {text}")
    print(f"{unmeasured[0]} groups ({unmeasured[1]} flops) have no enable in the duty run;"
          f" mW is the registers' internal power, their clock pins and their share of the leaf buffers;"
          f" gating the measured groups would save {savings * 1e3:.3f} mW")
    print()

    # SRAM ACCESSES
    histories = duty.get("u_binner.pop_accept", (None, 0))[1]
    hits = sum(duty.get(f"g_plane[{plane}].u_hit_ingest.u_age_marks.write_word", (None, 0))[1] for plane in range(4))
    drain_reads = duty.get("u_binner.u_readout.fetch_valid", (None, 0))[1]
    clears = duty.get("u_binner.clearing", (None, 0))[1]
    window_ns = report["workload_ns"]
    activity_cycles = core_rate / 2 * window_ns * 1e-9
    print(f"## SRAM accesses on the workload ({activity_cycles:.0f} core cycles in the activity window;"
          f" {histories} histories, {hits} hits, {drain_reads} drain reads, {clears} clear cycles in the duty run)")
    print(f"{'macro':44s} {'port':4s} {'MEN':>7s} {'WEN':>7s} {'REN':>7s} {'writes':>7s} {'reads':>7s}"
          f" {'per hist.':>9s} {'mW':>7s}")
    for name in sorted(name for name in cells if kind[name] == "sram"):
        ports = ["A", "B"] if "B_MEN" in cells[name][1] else ["A"]
        for port in ports:
            men = activity.get(f"{name}.{port}_MEN", (0.0, 0.0))[1]
            wen = activity.get(f"{name}.{port}_WEN", (0.0, 0.0))[1]
            ren = activity.get(f"{name}.{port}_REN", (0.0, 0.0))[1]
            writes = wen * activity_cycles
            reads = ren * activity_cycles
            watts = sum(power[name][1:]) if port == ports[0] else 0.0
            print(f"{name[:44]:44s} {port:4s} {men:7.4f} {wen:7.4f} {ren:7.4f} {writes:7.0f} {reads:7.0f}"
                  f" {(writes + reads) / histories:9.3f} {watts * 1e3:7.3f}")
    print("needed per the function: each plane FIFO one write and one read per hit on its plane, the table one read"
          " per history, the banks one read and one write per history plus one read and one clearing write per word"
          " drained")


main()
