import argparse
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();,:]|[^\s{}();,:"]+', text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0
    root = Group("root", [])
    stack = [root]
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            value = stream[position + 2]
            stack[-1].attributes[word] = value.strip('"')
            position += 3
            continue
        if following == "(":
            end = stream.index(")", position)
            args = [item.strip('"') for item in stream[position + 2:end] if item != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        position += 1
    return root


# liberty boolean expressions
# operators: ! and postfix ' for not, * & or a space for and, + | for or, ^ for xor
def expression(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        word = take()
        if word == "!":
            value = "!" + parse_unary()
        elif word == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text!r}")
        elif word in ("0", "1"):
            value = "1'b" + word
        elif re.match(r"[A-Za-z_]", word):
            value = word
        else:
            raise ValueError(f"unexpected {word!r} in {text!r}")
        while peek() == "'":
            take()
            value = "!" + value
        return value

    result = parse_or()
    if position != len(words):
        raise ValueError(f"trailing words in {text!r}")
    return result


def cell_model(cell, delay):
    pins = [pin for pin in cell.find("pin") if pin.attributes.get("direction", "").strip('"') != "internal"]
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction", "").strip('"') == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction", "").strip('"') == "output"]
    if any(pin.attributes.get("direction", "").strip('"') == "inout" for pin in pins):
        raise ValueError("inout pin")
    if any("three_state" in pin.attributes for pin in outputs):
        raise ValueError("three-state output")

    name = cell.args[0]
    ports = [pin.args[0] for pin in pins]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in inputs:
        lines.append(f"  input {pin};")
    for pin in outputs:
        lines.append(f"  output {pin.args[0]};")

    storage = cell.find("ff") + cell.find("latch")
    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"clock gate type {gating}")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                        "clock_gate_out_pin"):
                if pin.attributes.get(key, "").strip('"') == "true":
                    role[key] = pin.args[0]
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin")
        gate_enable = f"{enable} | {test}" if test else enable
        lines.append("  reg enable_latch;")
        lines.append(f"  always @* if (!{clock}) enable_latch = {gate_enable};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {clock} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    # state changes a short delay after its clock, so that a register behind a deeper clock
    # branch still samples the old value of its neighbour in a zero-delay netlist
    for group in storage:
        state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = !{state};")
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        if clear and preset:
            raise ValueError("clear and preset together")
        if group.kind == "ff":
            lines.append(f"  wire clock_{state} = {expression(group.attributes['clocked_on'])};")
            lines.append(f"  wire next_{state} = {expression(group.attributes['next_state'])};")
            events = [f"posedge clock_{state}"]
            if clear:
                lines.append(f"  wire clear_{state} = {expression(clear)};")
                events.append(f"posedge clear_{state}")
            if preset:
                lines.append(f"  wire preset_{state} = {expression(preset)};")
                events.append(f"posedge preset_{state}")
            lines.append(f"  always @({' or '.join(events)})")
            if clear:
                lines.append(f"    if (clear_{state}) {state} <= #{delay} 1'b0;")
                lines.append(f"    else {state} <= #{delay} next_{state};")
            elif preset:
                lines.append(f"    if (preset_{state}) {state} <= #{delay} 1'b1;")
                lines.append(f"    else {state} <= #{delay} next_{state};")
            else:
                lines.append(f"    {state} <= #{delay} next_{state};")
        else:
            lines.append(f"  wire enable_{state} = {expression(group.attributes['enable'])};")
            lines.append(f"  wire data_{state} = {expression(group.attributes['data_in'])};")
            condition = ""
            if clear:
                lines.append(f"  wire clear_{state} = {expression(clear)};")
                condition = f"if (clear_{state}) {state} <= #{delay} 1'b0; else "
            if preset:
                lines.append(f"  wire preset_{state} = {expression(preset)};")
                condition = f"if (preset_{state}) {state} <= #{delay} 1'b1; else "
            lines.append(f"  always @* {condition}if (enable_{state}) {state} <= #{delay} data_{state};")

    for pin in outputs:
        function = pin.attributes.get("function")
        if function is None:
            raise ValueError(f"output {pin.args[0]} without a function")
        lines.append(f"  assign {pin.args[0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    names = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="zero-delay Verilog models of the used cells from their Liberty")
    parser.add_argument("liberty")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--delay", default="0.1", help="clock to output delay of state, in the time unit")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        library = parse(handle.read())
    cells = {cell.args[0]: cell for lib in library.find("library") for cell in lib.find("cell")}

    wanted = sorted(name for name in used_cells(args.netlist) if name in cells)
    models = []
    failures = []
    for name in wanted:
        try:
            models.append(cell_model(cells[name], args.delay))
        except (KeyError, ValueError) as error:
            failures.append(f"{name}: {error}")
    if failures:
        for failure in failures:
            print(f"cannot model {failure}", file=sys.stderr)
        sys.exit(1)

    with open(args.output, "w") as handle:
        handle.write(f"// generated by scripts/liberty_models.py from {args.liberty}\n")
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"{len(models)} cell models written to {args.output}")


if __name__ == "__main__":
    main()
