#!/usr/bin/env python3
"""Simulation models of standard cells, written from the functions in their Liberty files.

The kit gives Verilog models for its RVT cells only. Every other cell that a netlist or the RTL
instantiates gets a model here, built from the cell's pin functions, ff, latch and statetable
groups. Cells that one of the --kit files already defines are left to that file.
"""

import argparse
import gzip
import itertools
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBRARY_GROUPS = [
    "asap7sc7p5t_AO_{vt}VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib",
]
CELL_NAME = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:L|R|SL))\s", re.M)
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty syntax

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+\[\]]+|[(){}:;,]', re.S)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text near {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    if token.startswith('"'):
        return re.sub(r"\\\s*\n", " ", token[1:-1])
    return token


def parse_group(tokens, index):
    """Parse the body of a group after its '{'; return (statements, next index)."""
    statements = []
    while tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            # a simple attribute may end at the line without its semicolon
            statements.append(("attribute", name, unquote(tokens[index + 1]), None))
            index += 2
            if tokens[index] == ";":
                index += 1
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(unquote(tokens[index]))
                index += 1
            index += 1
            if tokens[index] == "{":
                body, index = parse_group(tokens, index + 1)
                statements.append(("group", name, arguments, body))
            else:
                statements.append(("complex", name, arguments, None))
                if tokens[index] == ";":
                    index += 1
        else:
            raise LibertyError(f"unexpected {tokens[index]!r} after {name!r}")
    return statements, index + 1


def cell_blocks(text, wanted):
    """Yield (name, statements) for each cell of the text that is in wanted."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise LibertyError(f"cell {name} is not closed")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body, _ = parse_group(tokenize(text[match.end():position - 1] + "}"), 0)
        yield name, body


def attribute(statements, name, default=None):
    for kind, key, value, _ in statements:
        if kind == "attribute" and key == name:
            return value
    return default


def groups(statements, name):
    return [(arguments, body) for kind, key, arguments, body in statements
            if kind == "group" and key == name]


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(function):
    """Parse a Liberty function into a tree of ('not', x), ('and'|'or'|'xor', a, b), names and 0/1."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if not match:
            raise LibertyError(f"unreadable function {function!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            result = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            result = int(token)
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise LibertyError(f"unexpected {token!r} in {function!r}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = ("xor", result, primary())
        return result

    # juxtaposed terms are a product
    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = ("and", result, exclusive())
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = ("or", result, conjunction())
        return result

    tree = disjunction()
    if peek() is not None:
        raise LibertyError(f"trailing text in {function!r}")
    return tree


def to_verilog(function):
    operators = {"and": "&", "or": "|", "xor": "^"}

    def text(node):
        if isinstance(node, int):
            return f"1'b{node}"
        if isinstance(node, str):
            return node
        if node[0] == "not":
            return f"~{text(node[1])}"
        return f"({text(node[1])} {operators[node[0]]} {text(node[2])})"

    return text(parse_function(function))


def evaluate(function, values):
    """Value (0 or 1) of a Liberty function for the named values."""
    def value(node):
        if isinstance(node, int):
            return node
        if isinstance(node, str):
            if node not in values:
                raise LibertyError(f"{function!r} needs {node}")
            return values[node]
        if node[0] == "not":
            return 1 - value(node[1])
        left, right = value(node[1]), value(node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[node[0]]

    return value(parse_function(function))


# models

def ff_model(lines, arguments, body):
    state, complement = arguments
    clock = to_verilog(attribute(body, "clocked_on"))
    next_state = to_verilog(attribute(body, "next_state"))
    clear = attribute(body, "clear")
    preset = attribute(body, "preset")
    if attribute(body, "clocked_on_also"):
        raise LibertyError("clocked_on_also is not modelled")
    both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state}
    var1 = both[attribute(body, "clear_preset_var1", "X")]
    var2 = both[attribute(body, "clear_preset_var2", "X")]
    low = "1'b0"
    lines += [
        f"  reg {state};",
        f"  reg {complement};",
        "  reg last_clock;",
        f"  wire clock = {clock};",
        f"  wire next_state = {next_state};",
        f"  wire clear = {to_verilog(clear) if clear else low};",
        f"  wire preset = {to_verilog(preset) if preset else low};",
        "",
        "  always @(clock or clear or preset) begin",
        "    if (clear === 1'b1 && preset === 1'b1) begin",
        f"      {state} <= {var1};",
        f"      {complement} <= {var2};",
        "    end else if (clear === 1'b1) begin",
        f"      {state} <= 1'b0;",
        f"      {complement} <= 1'b1;",
        "    end else if (preset === 1'b1) begin",
        f"      {state} <= 1'b1;",
        f"      {complement} <= 1'b0;",
        "    end else if (clear !== 1'b0 || preset !== 1'b0) begin",
        f"      {state} <= 1'bx;",
        f"      {complement} <= 1'bx;",
        "    end else if (last_clock === 1'b0 && clock === 1'b1) begin",
        f"      {state} <= next_state;",
        f"      {complement} <= ~next_state;",
        "    end else if (last_clock !== clock && last_clock !== 1'b1 && clock !== 1'b0) begin",
        f"      {state} <= ({state} === next_state) ? {state} : 1'bx;",
        f"      {complement} <= ({state} === next_state) ? {complement} : 1'bx;",
        "    end",
        "    last_clock = clock;",
        "  end",
        "",
    ]


def latch_model(lines, arguments, body):
    state, complement = arguments
    enable = to_verilog(attribute(body, "enable"))
    data = to_verilog(attribute(body, "data_in"))
    if attribute(body, "clear") or attribute(body, "preset"):
        raise LibertyError("latch clear and preset are not modelled")
    lines += [
        f"  reg {state};",
        f"  wire {complement} = ~{state};",
        f"  wire enable = {enable};",
        f"  wire data = {data};",
        "",
        "  always @(enable or data) begin",
        "    if (enable === 1'b1) begin",
        f"      {state} <= data;",
        "    end else if (enable !== 1'b0) begin",
        f"      {state} <= ({state} === data) ? {state} : 1'bx;",
        "    end",
        "  end",
        "",
    ]


def statetable_model(lines, arguments, body):
    inputs = arguments[0].split()
    nodes = arguments[1].split()
    if len(nodes) != 1:
        raise LibertyError("statetable with more than one node")
    node = nodes[0]
    rows = []
    for row in attribute(body, "table").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise LibertyError(f"statetable row {row!r}")
        rows.append((fields[0], fields[1][0], fields[2][0]))

    def resolve(values):
        outcomes = set()
        for levels in itertools.product(*[("L", "H") if value == "X" else (value,) for value in values]):
            matched = [result for pattern, current, result in rows
                       if all(p in ("-", level) for p, level in zip(pattern, levels))]
            if len(matched) != 1 or matched[0] not in ("L", "H", "N"):
                return "X"
            outcomes.add(matched[0])
        if len(outcomes) == 1:
            return outcomes.pop()
        if outcomes in ({"L", "N"}, {"H", "N"}):
            return "hold or " + (outcomes - {"N"}).pop()
        return "X"

    lines += [f"  reg {node};", ""]
    lines.append(f"  always @({' or '.join(inputs)}) begin")
    first = True
    for values in itertools.product("LHX", repeat=len(inputs)):
        outcome = resolve(values)
        if outcome == "N":
            continue
        terms = []
        for name, value in zip(inputs, values):
            if value == "X":
                terms.append(f"{name} !== 1'b0 && {name} !== 1'b1")
            else:
                terms.append(f"{name} === 1'b{0 if value == 'L' else 1}")
        if outcome == "X":
            action = f"{node} <= 1'bx;"
        elif outcome.startswith("hold or "):
            level = "1'b0" if outcome.endswith("L") else "1'b1"
            action = f"{node} <= ({node} === {level}) ? {level} : 1'bx;"
        else:
            action = f"{node} <= 1'b{0 if outcome == 'L' else 1};"
        keyword = "if" if first else "end else if"
        lines.append(f"    {keyword} ({' && '.join(terms)}) begin")
        lines.append(f"      {action}")
        first = False
    if not first:
        lines.append("    end")
    lines += ["  end", ""]


def cell_model(name, body):
    pins = groups(body, "pin")
    inputs = []
    outputs = []
    for arguments, pin in pins:
        for pin_name in arguments:
            direction = attribute(pin, "direction")
            if direction == "input":
                inputs.append(pin_name)
            elif direction == "output":
                function = attribute(pin, "function") or attribute(pin, "state_function")
                if function is None:
                    raise LibertyError(f"{name}: output {pin_name} has no function")
                if attribute(pin, "three_state"):
                    raise LibertyError(f"{name}: three-state output {pin_name} is not modelled")
                outputs.append((pin_name, function))
            elif direction != "internal":
                raise LibertyError(f"{name}: pin {pin_name} has direction {direction}")
    if inputs and not outputs:
        raise LibertyError(f"{name}: inputs but no output")

    ports = [f"  input {pin}" for pin in inputs] + [f"  output {pin}" for pin, _ in outputs]
    lines = [f"module {name} (", ",\n".join(ports), ");", ""]
    for arguments, group in groups(body, "ff"):
        ff_model(lines, arguments, group)
    for arguments, group in groups(body, "latch"):
        latch_model(lines, arguments, group)
    for arguments, group in groups(body, "statetable"):
        statetable_model(lines, arguments, group)
    for pin, function in outputs:
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def read_cells(names, liberty_dir=LIBRARY_DIR):
    """Liberty statements of each named kit cell that the libraries hold."""
    cells = {}
    for vt in sorted({THRESHOLD.search(name).group(1) for name in names}):
        for group in LIBRARY_GROUPS:
            wanted = {name for name in names if name.endswith("_" + vt) and name not in cells}
            if not wanted:
                break
            path = os.path.join(liberty_dir, group.format(vt=vt))
            cells.update(cell_blocks(read_text(path), wanted))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sources", nargs="+", help="netlists or RTL that instantiate kit cells")
    parser.add_argument("--out", required=True, help="Verilog file of the models")
    parser.add_argument("--kit", action="append", default=[], help="kit Verilog whose cells are not modelled")
    parser.add_argument("--liberty-dir", default=LIBRARY_DIR)
    arguments = parser.parse_args()

    wanted = set()
    for source in arguments.sources:
        wanted.update(CELL_NAME.findall(read_text(source)))
    defined = set()
    for kit in arguments.kit:
        defined.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", read_text(kit), re.M))
    missing = wanted - defined

    cells = read_cells(missing, arguments.liberty_dir)
    models = {name: cell_model(name, body) for name, body in cells.items()}

    unknown = sorted(missing - set(models))
    if unknown:
        print(f"liberty_cells: no Liberty cell for {' '.join(unknown)}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        for name in sorted(models):
            handle.write(models[name])
            handle.write("\n")
    print(f"liberty_cells: {len(models)} models written, {len(wanted) - len(missing)} cells from the kit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LibertyError, OSError) as error:
        print(f"liberty_cells: {error}", file=sys.stderr)
        sys.exit(1)
