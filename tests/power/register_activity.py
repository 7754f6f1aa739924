import argparse
import functools
import re
import sys
from pathlib import Path

FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7_\w+$")
MACRO_CELL = re.compile(r"^(fakeregfile|fakeram)\w*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
INDEX = re.compile(r"\[(\d+)\]")
BENCH_SCOPE = "lcp_tb.dut"


class Failure(Exception):
    pass


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[plain_name(match.group(2))] = match.group(1)
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells


def register_name(instance):
    name = SUFFIX.sub("", instance)
    if name == instance and "$" in instance:
        raise Failure(f"unknown flip-flop suffix in {instance}")
    return name


def group_of(register):
    return INDEX.sub("[*]", register)


# rtl modules, their declarations and instances

class Rtl:
    def __init__(self, folder):
        self.text = {}
        self.module_of = functools.cache(self.find_module)
        self.unpacked = functools.cache(self.find_unpacked)
        for path in sorted(Path(folder).glob("*.sv")):
            source = path.read_text()
            source = re.sub(r"//[^\n]*", "", source)
            source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
            for match in re.finditer(r"^\s*module\s+(\w+)", source, re.M):
                self.text[match.group(1)] = module_text(source, match.start())
        if "lcp" not in self.text:
            raise Failure(f"{folder}: no module lcp")

    def find_module(self, scope):
        module = "lcp"
        for part in scope.split(".") if scope else []:
            name = INDEX.sub("", part)
            if name.startswith("g_"):
                continue
            match = re.search(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + re.escape(name) + r"\s*\(",
                              self.text[module])
            if not match or match.group(1) not in self.text:
                raise Failure(f"no module for instance {part} in {module}")
            module = match.group(1)
        return module

    def find_unpacked(self, module, signal):
        # the number of unpacked dimensions of a declared variable, or None when it is not declared
        pattern = (r"^\s*(?:\(\*.*?\*\)\s*)?(?:(?:input|output|inout)\s+)?(?:logic|reg|bit|wire|\w+_t)\b[^;=()]*?\b" +
                   re.escape(signal) + r"\b\s*((?:\[[^\]]*\]\s*)*)\s*[;,=)]")
        match = re.search(pattern, self.text[module], re.M)
        if not match:
            return None
        return match.group(1).count("[")


def module_text(source, start):
    end = source.find("endmodule", start)
    return source[start:end if end >= 0 else len(source)]


def split_register(register):
    scope, _, leaf = register.rpartition(".")
    signal = re.match(r"\w+", leaf).group(0)
    indices = [int(index) for index in INDEX.findall(leaf[len(signal):])]
    return scope, signal, indices


def resolve(rtl, registers):
    # map each register bit onto a dumped variable of the rtl and a bit of it
    bits = {}
    modules = {}
    errors = {}
    for register in registers:
        group = group_of(register)
        scope, signal, indices = split_register(register)
        module = rtl.module_of(scope)
        modules[group] = module
        depth = rtl.unpacked(module, signal)
        if depth is None:
            errors[group] = f"no rtl variable {signal} in {module}"
            continue
        if len(indices) not in (depth, depth + 1):
            errors[group] = f"{register} does not fit {depth} unpacked dimensions"
            continue
        word = ".".join(filter(None, [BENCH_SCOPE, scope, signal])) + "".join(f"[{i}]" for i in indices[:depth])
        bit = indices[depth] if len(indices) > depth else None
        bits[register] = (word, bit)
    return bits, modules, errors


def write_dump_module(path, words, probes):
    lines = ["module lcp_register_dump;", "  string file;", "", "  initial begin",
             '    if (!$value$plusargs("register_dump=%s", file))',
             '      $fatal(1, "no +register_dump file");',
             "    $dumpfile(file);"]
    for name in probes + sorted(words):
        lines.append(f"    $dumpvars(1, {name});")
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))



# load enables as written in the rtl

TOKEN = re.compile(r"'\w+|\w+|<=|>=|==|!=|&&|\|\||[()\[\]{};:]|\S")


def statement_end(tokens, position):
    depth = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return position + 1
        position += 1
    raise Failure("statement without end")


def bracketed(tokens, position):
    depth = 0
    start = position
    while True:
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                text = " ".join(tokens[start + 1:position])
                return re.sub(r"([(\[{'!~]) | (?=[)\]}:(\[])", r"\1", text), position + 1
        position += 1


def walk(tokens, position, conditions, found, signal):
    # one statement from position; found gets the condition list of each load of signal
    token = tokens[position]
    if token == "begin":
        position += 1
        if tokens[position] == ":":
            position += 2
        while tokens[position] != "end":
            position = walk(tokens, position, conditions, found, signal)
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            position += 2
        return position
    if token == "if":
        condition, position = bracketed(tokens, position + 1)
        position = walk(tokens, position, conditions + [condition], found, signal)
        if position < len(tokens) and tokens[position] == "else":
            position = walk(tokens, position + 1, conditions + [f"!({condition})"], found, signal)
        return position
    if token in ("case", "unique", "priority") :
        if token != "case":
            position += 1
        subject, position = bracketed(tokens, position + 1)
        while tokens[position] != "endcase":
            label_end = position
            while tokens[label_end] != ":":
                label_end += 1
            label = " ".join(tokens[position:label_end])
            position = walk(tokens, label_end + 1, conditions + [f"{subject} == {label}"], found, signal)
        return position + 1
    if token == "for":
        _, position = bracketed(tokens, position + 1)
        return walk(tokens, position, conditions, found, signal)
    end = statement_end(tokens, position)
    if token == signal and "<=" in tokens[position:end]:
        found.append(conditions)
    return end


RESET = re.compile(r"^!?\(?!?(\w+_)?rst(_n)?\)?$")
def asserts_reset(condition):
    condition = condition.replace(" ", "")
    return bool(re.fullmatch(r"(\w+_)?rst", condition) or re.fullmatch(r"!(\w+_)?rst_n", condition))


GATE = re.compile(r"\blcp_icg\s+(\w+)\s*\((.*?)\)\s*;", re.S)


def load_enable(text, signal):
    blocks = list(re.finditer(r"always_ff\s*@\s*\(\s*(?:posedge|negedge)\s+([\w\[\]\.]+)[^)]*\)", text))
    loads = []
    for number, block in enumerate(blocks):
        end = blocks[number + 1].start() if number + 1 < len(blocks) else len(text)
        body = text[block.end():end]
        if not re.search(r"\b" + re.escape(signal) + r"\b[^;]*?<=", body):
            continue
        tokens = TOKEN.findall(body)
        found = []
        walk(tokens, 0, [], found, signal)
        for conditions in found:
            if any(asserts_reset(condition) for condition in conditions):
                continue
            loads.append((block.group(1), [condition for condition in conditions
                                           if not RESET.match(condition.replace(" ", ""))]))
    if not loads:
        source = re.search(r"assign\s+" + re.escape(signal) + r"\b[^=]*=\s*(\w+)\s*;", text)
        if source and source.group(1) != signal:
            return load_enable(text, source.group(1))
        return "not found"
    parts = []
    for clock, conditions in loads:
        part = " && ".join(dict.fromkeys(conditions)) or "every cycle"
        clock_name = re.sub(r"\[.*", "", clock)
        for gate in GATE.finditer(text):
            if re.search(r"\.gated_clk\s*\(\s*" + re.escape(clock_name) + r"\b", gate.group(2)):
                enable = re.search(r"\.enable\s*\((.*?)\)\s*,", gate.group(2), re.S)
                part = f"gate {gate.group(1)} ({' '.join(enable.group(1).split())}); {part}"
        parts.append(part)
    parts = list(dict.fromkeys(parts))
    if len(parts) > 3:
        return f"{len(parts)} branches of a case or if chain"
    return " | ".join(parts)


PROBES = ["core_clk", "core_rst_n", "dfi0_rddata_valid", "host_rd_valid", "host_rd_ready", "sch_req_valid",
          "sch_req_ready", "sch_req_write"]


def flip_flops(netlist):
    return {name: cell for name, cell in read_instances(netlist).items() if FLOP_CELL.match(cell)}


def make_dump(arguments):
    registers = [register_name(name) for name in flip_flops(arguments.netlist)]
    bits, _, errors = resolve(Rtl(arguments.rtl), registers)
    words = {word for word, _ in bits.values()}
    write_dump_module(arguments.out, words, [f"{BENCH_SCOPE}.{probe}" for probe in PROBES])
    for group, error in sorted(errors.items()):
        print(f"register_activity: {group}: {error}", file=sys.stderr)
    print(f"{len(registers)} flip-flops, {len(words)} dumped words, {len(errors)} groups without rtl variable")



# figures of the workload run

def read_figures(path):
    figures = {}
    passed = False
    with open(path) as log:
        for line in log:
            if line.startswith("FIGURE "):
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"{path}: unparsed line {line.strip()}")
                figures[fields[1]] = float(fields[2])
            passed |= line.strip() == "BENCH PASS"
    if not passed:
        raise Failure(f"{path}: no BENCH PASS")
    for name in ("reorder_start_ns", "reorder_end_ns", "held_start_ns", "held_end_ns"):
        if name not in figures:
            raise Failure(f"{path}: no FIGURE {name}")
    return figures


# value changes of the dump

def read_header(dump):
    variables = {}
    scopes = []
    scale = None
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            if fields[-1] != "$end" or len(fields) not in (6, 7):
                raise Failure(f"unparsed dump line {line.strip()}")
            width = int(fields[2])
            msb, lsb = width - 1, 0
            if len(fields) == 7:
                bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", fields[5])
                if not bounds:
                    raise Failure(f"unparsed dump line {line.strip()}")
                msb = int(bounds.group(1))
                lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
            path = ".".join(scopes + [fields[4]])
            variables[path] = (fields[3], width, msb, lsb)
        elif fields[0] == "$timescale":
            unit = "".join(fields[1:-1]) if fields[-1] == "$end" else next(dump).strip()
            scale = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6}.get(unit.replace(" ", ""))
        elif fields[0] == "$enddefinitions":
            if scale is None:
                raise Failure("dump without a known timescale")
            return variables, scale
    raise Failure("dump without definitions")


def expand(value, width):
    if len(value) >= width:
        return value[-width:]
    return (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value


class Activity:
    def __init__(self, groups, phases):
        self.keeps = {phase: [0] * len(groups) for phase in phases}
        self.edges = dict.fromkeys(phases, 0)
        self.high = {phase: {} for phase in phases}


def measure_dump(path, bits, group_index, phases):
    with open(path) as dump:
        variables, scale = read_header(dump)
        probe = {name: variables[f"{BENCH_SCOPE}.{name}"][0] for name in PROBES
                 if f"{BENCH_SCOPE}.{name}" in variables}
        if len(probe) != len(PROBES):
            raise Failure(f"{path}: probes missing from the dump")

        # bits of each dumped variable that belong to a group
        watched = {}
        width = {}
        for register, (word, bit) in bits.items():
            if word not in variables:
                raise Failure(f"{path}: {word} not dumped")
            code, size, msb, lsb = variables[word]
            if bit is None:
                positions = range(size)
            elif min(msb, lsb) <= bit <= max(msb, lsb):
                positions = [msb - bit if msb >= lsb else bit - msb]
            else:
                raise Failure(f"{register}: bit outside {word} [{msb}:{lsb}]")
            width[code] = size
            slots = watched.setdefault(code, {})
            slots.setdefault(group_index[group_of(register)], set()).update(positions)
        for (code, size, _, _) in variables.values():
            width.setdefault(code, size)

        value = {code: "x" * size for code, size in width.items()}
        before = {}
        edges = []
        activity = Activity(group_index, [name for name, _, _ in phases])
        first_line = None
        first_read = None
        time = 0.0
        block = []

        def finish_block():
            nonlocal first_line, first_read
            clock = probe["core_clk"]
            rising = any(code == clock and new == "1" for code, new in block) and value[clock] != "1"
            if rising:
                changed = set()
                for code, old in before.items():
                    new = value[code]
                    if new == old:
                        continue
                    for group, positions in watched.get(code, {}).items():
                        if group not in changed and any(old[i] != new[i] for i in positions):
                            changed.add(group)
                before.clear()
                if edges:
                    close_edge(edges[-1], changed)
                sampled = {name: value[code] for name, code in probe.items()}
                edges.append((time, sampled))
                if first_line is None and sampled["host_rd_valid"] == "1" and sampled["core_rst_n"] == "1":
                    first_line = time
                if (first_read is None and sampled["sch_req_valid"] == "1" and sampled["sch_req_ready"] == "1"
                        and sampled["sch_req_write"] == "0"):
                    first_read = time
            for code, new in block:
                if code not in width:
                    raise Failure(f"{path}: change of an undeclared variable {code} at {time:.3f} ns")
                if code not in before:
                    before[code] = value[code]
                value[code] = expand(new, width[code])
            block.clear()

        def close_edge(edge, changed):
            edge_time, sampled = edge
            for name, start, end in phase_bounds():
                if start is not None and start <= edge_time < end:
                    activity.edges[name] += 1
                    keeps = activity.keeps[name]
                    for group in range(len(keeps)):
                        if group not in changed:
                            keeps[group] += 1
                    for probe_name in ("dfi0_rddata_valid", "host_rd_valid"):
                        if sampled[probe_name] == "1":
                            activity.high[name][probe_name] = activity.high[name].get(probe_name, 0) + 1

        def phase_bounds():
            for name, start, end in phases:
                yield name, (start if start is not None else first_line), end

        for line in dump:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                finish_block()
                time = int(line[1:]) * scale
            elif head in "01xzXZ":
                block.append((line[1:].strip(), head.lower()))
            elif head in "bB":
                fields = line[1:].split()
                if len(fields) != 2:
                    raise Failure(f"{path}: unparsed line {line.strip()}")
                block.append((fields[1], fields[0].lower()))
            elif line.startswith("$"):
                continue
            else:
                raise Failure(f"{path}: unparsed line {line.strip()}")
        finish_block()
    if first_line is None:
        raise Failure(f"{path}: no host line in the run")
    return activity, first_line, first_read, time



# power of the routed design

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_\w+$")
CLOCK_CELLS = ("u_clocks.u_mux_or.", "u_clocks.u_test_mux.")


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                rows[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line") from None
    return rows


def clock_tree(netlist):
    # buffers and inverters found by walking back from every clock pin, plus the clock multiplexer
    instances = {}
    driver = {}
    text = Path(netlist).read_text()
    for match in STATEMENT.finditer(text):
        cell, name = match.group(1), plain_name(match.group(2))
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    sinks = []
    for name, (cell, pins) in instances.items():
        if FLOP_CELL.match(cell) or cell.startswith("ICG"):
            sinks.append(pins.get("CLK"))
        elif MACRO_CELL.match(cell):
            sinks += [net for pin, net in pins.items() if "clk" in pin.lower()]
    tree = set()
    pending = [net for net in sinks if net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        cell, pins = instances[name]
        if cell.startswith("ICG"):
            pending.append(pins.get("CLK"))
        elif CLOCK_PASS.match(cell) or name.startswith(CLOCK_CELLS):
            tree.add(name)
            pending += [net for pin, net in pins.items() if pin not in ("Y", "GCLK")]
    if not tree:
        raise Failure(f"{netlist}: no clock tree found")
    return tree


def kind_of(name, cell, tree):
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if MACRO_CELL.match(cell):
        return "macros"
    if name.startswith(("clkbuf", "clkload")) or name in tree:
        return "clock tree"
    return "rest"


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def measure(arguments):
    rtl = Rtl(arguments.rtl)
    registers = sorted(register_name(name) for name in flip_flops(arguments.synthesized))
    groups = sorted({group_of(register) for register in registers})
    group_index = {group: number for number, group in enumerate(groups)}
    size = dict.fromkeys(groups, 0)
    for register in registers:
        size[group_of(register)] += 1
    bits, modules, errors = resolve(rtl, registers)
    bits = {register: place for register, place in bits.items() if group_of(register) not in errors}

    # phases and activity
    figures = read_figures(arguments.log)
    phases = [("first", None, figures["reorder_start_ns"]),
              ("reordered", figures["reorder_start_ns"], figures["reorder_end_ns"]),
              ("held", figures["held_start_ns"], figures["held_end_ns"])]
    activity, first_line, first_read, last_time = measure_dump(arguments.dump, bits, group_index, phases)

    # internal power of the flip-flops, by the routed netlist's names
    power = read_power(arguments.power)
    routed = flip_flops(arguments.routed)
    internal = dict.fromkeys(groups, 0.0)
    for instance in routed:
        group = group_of(register_name(instance))
        if instance not in power:
            raise Failure(f"{arguments.power}: no row for {instance}")
        if group not in internal:
            errors[group] = "flip-flop of the routed netlist only"
            internal[group] = 0.0
            size[group] = 0
            modules[group] = "?"
            groups.append(group)
        internal[group] += power[instance][1]
    flop_internal = sum(internal.values())

    # totals by kind
    tree = clock_tree(arguments.routed)
    totals = {}
    for name, (cell, *values) in power.items():
        kind = kind_of(name, cell, tree)
        entry = totals.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for column, number in enumerate(values):
            entry[column + 1] += number
    unlisted = set(routed) - set(power)
    if unlisted:
        raise Failure(f"{len(unlisted)} flip-flops without power rows")

    # table of groups
    names = [name for name, _, _ in phases]
    with open(arguments.out, "w") as table:
        table.write("\t".join(["group", "module", "flip_flops", "keep_first", "keep_reordered", "keep_held",
                               "internal_held_mw", "internal_share", "load_enable"]) + "\n")
        for group in sorted(groups, key=lambda name: (-size[name], name)):
            number = group_index.get(group)
            if group in errors:
                keeps = ["error: " + errors[group]] * 3
            else:
                keeps = [f"{activity.keeps[name][number] / activity.edges[name]:.4f}" for name in names]
            _, signal, _ = split_register(group.replace("[*]", "[0]"))
            module = modules[group]
            enable = load_enable(rtl.text[module], signal) if module in rtl.text else "not found"
            table.write("\t".join([group, module, str(size[group]), *keeps, milliwatts(internal[group]),
                                   f"{internal[group] / flop_internal:.4f}", enable]) + "\n")

    with open(Path(arguments.out).with_suffix(".kinds.tsv"), "w") as table:
        table.write("kind\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for kind in ("flip-flops", "clock tree", "clock gates", "macros", "rest"):
            count, *values = totals.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
            table.write("\t".join([kind, str(count), *(milliwatts(value) for value in values)]) + "\n")

    with open(Path(arguments.out).with_suffix(".phases.tsv"), "w") as table:
        table.write("phase\tstart_ns\tend_ns\tcore_clk_edges\tdfi0_rddata_valid\thost_rd_valid\n")
        for name, start, end in phases:
            start = first_line if start is None else start
            high = activity.high[name]
            table.write(f"{name}\t{start:.3f}\t{end:.3f}\t{activity.edges[name]}\t"
                        f"{high.get('dfi0_rddata_valid', 0)}\t{high.get('host_rd_valid', 0)}\n")
    print(f"first host line {first_line:.3f} ns, first read request {first_read:.3f} ns, dump ends {last_time:.3f} ns")
    print(f"{len(groups)} groups, {len(registers)} flip-flops, {len(errors)} groups in error")
    for group, error in sorted(errors.items()):
        print(f"register_activity: {group}: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump")
    dump.add_argument("--netlist", required=True)
    dump.add_argument("--rtl", required=True)
    dump.add_argument("--out", required=True)
    dump.set_defaults(run=make_dump)
    run = commands.add_parser("measure")
    for option in ("--synthesized", "--routed", "--power", "--rtl", "--log", "--dump", "--out"):
        run.add_argument(option, required=True)
    run.set_defaults(run=measure)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (Failure, OSError) as error:
        print(f"register_activity: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
