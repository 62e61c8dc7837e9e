#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
GROUP = re.compile(r"^\s*(pin|ff|latch|statetable|bundle|bus)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[01]\b|[A-Za-z_][\w\[\]]*)")


class Unsupported(Exception):
    pass


# LIBERTY READING
def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_cells(path, wanted):
    """Pins, state groups and gating type of each wanted cell in one Liberty file."""
    cells = {}
    cell = None
    group = None
    depth = 0
    cell_depth = 0
    group_depth = 0
    with open_liberty(path) as handle:
        for line in handle:
            if cell is None:
                found = CELL.match(line)
                if found and found.group(1) in wanted:
                    cell = {"name": found.group(1), "pins": {}, "states": [], "gating": None}
                    cell_depth = depth
                depth += line.count("{") - line.count("}")
                continue

            found = GROUP.match(line)
            if found and group is None:
                kind, names = found.group(1), [name.strip(" \"") for name in found.group(2).split(",")]
                if kind in ("bundle", "bus"):
                    raise Unsupported(f"{cell['name']}: {kind} pins")
                group = {"kind": kind, "names": names, "attributes": {}}
                group_depth = depth
            elif group is not None and depth == group_depth + 1:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    group["attributes"].setdefault(attribute.group(1), attribute.group(2).strip())
            elif group is None and depth == cell_depth + 1:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                    cell["gating"] = attribute.group(2).strip()

            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                if group["kind"] == "pin":
                    cell["pins"][group["names"][0]] = group["attributes"]
                elif group["kind"] in ("ff", "latch", "statetable"):
                    cell["states"].append(group)
                group = None
            if depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
    return cells


# BOOLEAN FUNCTIONS
def expression(text, known):
    """Liberty function text as a Verilog expression over the known names."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise Unsupported(f"function '{text}' at '{text[position:]}'")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise Unsupported(f"function '{text}': unbalanced")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in known:
            value = known[token]
        else:
            raise Unsupported(f"function '{text}': unknown name {token}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"{value} ^ {primary()}"
        return value

    def product():
        value = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {exclusive()}"
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {product()}"
        return value

    result = alternatives()
    if index != len(tokens):
        raise Unsupported(f"function '{text}': trailing tokens")
    return result


# VERILOG MODULES
def module(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    known = {name: name for name in inputs}
    lines = [f"module {cell['name']} ("]
    ports = [f"    input  wire {name}" for name in inputs] + [f"    output wire {name}" for name in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # Tap, filler, decap and antenna cells have no output to model
    if not outputs:
        lines.append("endmodule\n")
        return "\n".join(lines)

    # The power tool takes activity by pin from the cells' ports in the dump,
    # so only the state and its helper nets are kept out of it.
    lines.append("    /* verilator tracing_off */")

    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol":
            raise Unsupported(f"{cell['name']}: clock gate {cell['gating']}")
        enables = [name for name in inputs if not pins[name].get("clock_gate_clock_pin") == "true"]
        clock = [name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"]
        if len(clock) != 1 or len(outputs) != 1:
            raise Unsupported(f"{cell['name']}: clock gate pins")
        state = next(name for name, pin in pins.items() if pin.get("direction") == "internal")
        lines.append(f"    reg {state};")
        lines.append(f"    always_latch if (!{clock[0]}) {state} = {' | '.join(enables)};")
        known[state] = state
        output = outputs[0]
        lines.append(f"    assign {output} = {expression(pins[output]['state_function'], known)};")
        lines.append("    /* verilator tracing_on */")
        lines.append("endmodule\n")
        return "\n".join(lines)

    for group in cell["states"]:
        if group["kind"] == "statetable":
            raise Unsupported(f"{cell['name']}: statetable outside a clock gate")
        state, inverse = group["names"][0], group["names"][1]
        attributes = group["attributes"]
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        known[state] = state
        known[inverse] = inverse
        clear = expression(attributes["clear"], known) if "clear" in attributes else None
        preset = expression(attributes["preset"], known) if "preset" in attributes else None
        both = attributes.get("clear_preset_var1", "L")
        both = {"L": "1'b0", "H": "1'b1"}.get(both)
        if both is None:
            raise Unsupported(f"{cell['name']}: clear_preset_var1 {attributes.get('clear_preset_var1')}")

        if group["kind"] == "ff":
            clock = expression(attributes["clocked_on"], known)
            data = expression(attributes["next_state"], known)
            events = ["posedge clock_edge"]
            lines.append(f"    wire clock_edge = {clock};")
            if clear:
                lines.append(f"    wire clear_level = {clear};")
                events.append("posedge clear_level")
            if preset:
                lines.append(f"    wire preset_level = {preset};")
                events.append("posedge preset_level")
            lines.append(f"    always @({' or '.join(events)})")
            branches = []
            if clear and preset:
                branches.append(f"if (clear_level && preset_level) {state} <= {both};")
            if clear:
                branches.append(f"if (clear_level) {state} <= 1'b0;")
            if preset:
                branches.append(f"if (preset_level) {state} <= 1'b1;")
            branches.append(f"{state} <= {data};")
            lines.append("        " + "\n        else ".join(branches))
        else:
            enable = expression(attributes["enable"], known)
            data = expression(attributes["data_in"], known)
            lines.append("    always_latch")
            branches = []
            if clear and preset:
                branches.append(f"if (({clear}) && ({preset})) {state} = {both};")
            if clear:
                branches.append(f"if ({clear}) {state} = 1'b0;")
            if preset:
                branches.append(f"if ({preset}) {state} = 1'b1;")
            branches.append(f"if ({enable}) {state} = {data};")
            lines.append("        " + "\n        else ".join(branches))

    for output in outputs:
        function = pins[output].get("function")
        if function is None:
            raise Unsupported(f"{cell['name']}: output {output} has no function")
        lines.append(f"    assign {output} = {expression(function, known)};")
    lines.append("    /* verilator tracing_on */")
    lines.append("endmodule\n")
    return "\n".join(lines)


# NETLIST CELLS
def netlist_cells(paths, pattern):
    used = set()
    instance = re.compile(r"^\s*(" + pattern + r")\s+\S+\s*\(", re.M)
    for path in paths:
        with open(path, errors="replace") as handle:
            used.update(instance.findall(handle.read()))
    return used


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the standard cells that a netlist uses, from Liberty functions.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file (.lib or .lib.gz), repeatable")
    parser.add_argument("--cells", default=r"\w+_ASAP7_75t_(?:L|SL|R|SRAM)", help="regular expression of cell names to model")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()

    wanted = netlist_cells(arguments.netlist, arguments.cells)
    if not wanted:
        sys.exit(f"cell_models: no cell matching {arguments.cells} in {' '.join(arguments.netlist)}")

    cells = {}
    try:
        for path in arguments.liberty:
            cells.update(read_cells(path, wanted - set(cells)))
        missing = sorted(wanted - set(cells))
        if missing:
            sys.exit(f"cell_models: no Liberty cell for {', '.join(missing)}")
        text = "\n".join(module(cells[name]) for name in sorted(cells))
    except (OSError, Unsupported, KeyError) as problem:
        sys.exit(f"cell_models: {problem}")
    with open(arguments.output, "w") as handle:
        handle.write("// Generated by scripts/power/cell_models.py from the kit's Liberty functions.\n")
        handle.write(text)
    print(f"cell_models: {len(cells)} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
