#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def used_cells(netlists, skipped):
    defined = set()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", re.M)
    for path in netlists:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M))
        for match in pattern.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connected = not match.group(3).lstrip().startswith(")")
            instances[master] = instances.get(master, False) or connected
    return {name: connected for name, connected in instances.items()
            if name not in defined and name not in skipped}


# The body of the group that opens at text[start], braces excluded.
def group_body(text, start):
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start + 1:brace.start()]
    raise ValueError("unbalanced braces")


def find_cells(liberty_files, wanted):
    found = {}
    header = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{")
    for path in liberty_files:
        if all(name in found for name in wanted):
            break
        text = read_text(path)
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = group_body(text, match.end() - 1)
    return found


def top_level_groups(body, kind):
    groups = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*{" % kind, body):
        depth = body.count("{", 0, match.start()) - body.count("}", 0, match.start())
        if depth == 0:
            groups.append((match.group(1), group_body(body, match.end() - 1)))
    return groups


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


# Liberty operators to Verilog. Implicit AND by juxtaposition and the
# postfix complement are not used by the kit and are refused.
def verilog_expression(function, cell):
    if re.search(r"'|[\w)]\s+[\w(!]", function):
        raise ValueError("%s: unsupported function syntax '%s'" % (cell, function))
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b1\b", "1'b1", re.sub(r"\b0\b", "1'b0", expression))


def cell_model(name, body):
    if top_level_groups(body, "statetable") or attribute(body, "clock_gating_integrated_cell"):
        raise ValueError("%s: latch or clock gate, give its model on the command line" % name)

    pins = []
    for pin_name, pin_body in top_level_groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin_name.strip().strip('"'), direction, attribute(pin_body, "function")))

    lines = ["module %s (" % name]
    ports = ["  %s wire %s" % (direction, pin) for pin, direction, _ in pins]
    lines.append(",\n".join(ports))
    lines.append(");")

    for state, ff_body in top_level_groups(body, "ff"):
        variables = [item.strip() for item in state.split(",")]
        clocked_on = attribute(ff_body, "clocked_on")
        next_state = attribute(ff_body, "next_state")
        if not re.fullmatch(r"[A-Za-z_]\w*", clocked_on or ""):
            raise ValueError("%s: clock '%s' is not a plain pin" % (name, clocked_on))
        lines.append("  reg %s;" % variables[0])
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        if clear is None and preset is None:
            lines.append("  always @(posedge %s) %s <= %s;" % (
                clocked_on, variables[0], verilog_expression(next_state, name)))
        else:
            # Asynchronous clear and preset, with clear_preset_var1 deciding
            # when both are active.
            both = {"L": "1'b0", "H": "1'b1", "N": variables[0], "T": "~" + variables[0]}
            lines.append("  wire clear_active = %s;" % verilog_expression(clear or "0", name))
            lines.append("  wire preset_active = %s;" % verilog_expression(preset or "0", name))
            lines.append("  always @(posedge %s or posedge clear_active or posedge preset_active)" % clocked_on)
            lines.append("    if (clear_active && preset_active) %s <= %s;" % (
                variables[0], both.get(attribute(ff_body, "clear_preset_var1"), "1'bx")))
            lines.append("    else if (clear_active) %s <= 1'b0;" % variables[0])
            lines.append("    else if (preset_active) %s <= 1'b1;" % variables[0])
            lines.append("    else %s <= %s;" % (variables[0], verilog_expression(next_state, name)))
        if len(variables) > 1:
            lines.append("  wire %s = ~%s;" % (variables[1], variables[0]))

    for pin, direction, function in pins:
        if direction == "output":
            if function is None:
                raise ValueError("%s: output %s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, verilog_expression(function, name)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = used_cells(arguments.netlist, set(arguments.skip))
    bodies = find_cells(arguments.liberty, sorted(cells))
    models = []
    errors = []
    for name in sorted(cells):
        if name in bodies:
            try:
                models.append(cell_model(name, bodies[name]))
            except ValueError as error:
                errors.append(str(error))
        elif not cells[name]:
            models.append("module %s;\nendmodule\n" % name)
        else:
            errors.append("%s: not found in the Liberty files" % name)

    if errors:
        for error in errors:
            print("liberty_models: %s" % error, file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(models))
    print("liberty_models: %d cell models in %s" % (len(models), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
