#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_views.py : one timing view of a block for func and shift
# ----------------------------------------------------------------------------
import argparse
import re
import sys

TOLERANCE_PS = 0.05
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TEMPLATE = re.compile(r"\btemplate_(\d+)\b")


def block_end(text, start):
    """Index just past the brace that closes the one opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def read_view(path):
    """Templates, the text around the cell's pins, and each pin's text and timing groups."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((template_\d+)\)\s*", text):
        templates[match.group(1)] = text[match.end():block_end(text, match.end())]
    cells = [match.start() for match in re.finditer(r'\n\s*cell\s*\("', text)]
    if len(cells) != 1:
        sys.exit(f"merge_views: {path} holds {len(cells)} cells, not 1")
    pins = {}
    order = []
    for match in re.finditer(r'\n(\s*)pin\("([^"]+)"\)\s*', text):
        if match.start() < cells[0]:
            continue
        end = block_end(text, match.end())
        body = text[match.start():end]
        groups = []
        for group in re.finditer(r"\n\s*timing\(\)\s*", body):
            groups.append((group.start(), block_end(body, group.end())))
        pins[match.group(2)] = (match.start(), end, body, groups)
        order.append(match.group(2))
    if not pins:
        sys.exit(f"merge_views: {path} holds no pin")
    return text, templates, pins, order


def arc_key(group):
    related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    return (related.group(1) if related else "", kind.group(1) if kind else "combinational")


def shape(group, templates):
    """A timing group with its templates written out and its numbers apart."""
    resolved = TEMPLATE.sub(lambda match: "(" + templates["template_" + match.group(1)] + ")", group)
    numbers = [float(value) for value in NUMBER.findall(resolved)]
    return NUMBER.sub("#", resolved), numbers


def same(groups, other, templates, other_templates):
    if len(groups) != len(other):
        return False
    for first, second in zip(groups, other):
        first_text, first_numbers = shape(first, templates)
        second_text, second_numbers = shape(second, other_templates)
        if first_text != second_text or len(first_numbers) != len(second_numbers):
            return False
        if any(abs(a - b) > TOLERANCE_PS for a, b in zip(first_numbers, second_numbers)):
            return False
    return True


def conditioned(group, condition):
    """The group with a when condition after its opening brace."""
    opening = group.index("{") + 1
    indent = re.match(r"\n(\s*)", group[opening:]).group(1)
    return group[:opening] + f'\n{indent}when : "{condition}";' + group[opening:]


def arcs_by_key(body, groups):
    found = {}
    for start, end in groups:
        found.setdefault(arc_key(body[start:end]), []).append(body[start:end])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, help="view written with the mode pin at 0")
    parser.add_argument("--shift", required=True, help="view written with the mode pin at 1")
    parser.add_argument("--mode-pin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="list of the arcs that differ between the modes")
    args = parser.parse_args()

    func_text, func_templates, func_pins, func_order = read_view(args.func)
    _, shift_templates, shift_pins, shift_order = read_view(args.shift)
    if sorted(func_order) != sorted(shift_order):
        sys.exit("merge_views: the views have different pins")
    if args.mode_pin not in func_pins:
        sys.exit(f"merge_views: no pin {args.mode_pin}")

    # Arcs of both modes
    # An arc that the two views give alike stays unconditional. Every other
    # arc of a pin and related pin is kept from each view under that view's
    # value of the mode pin, with the shift view's templates renamed.
    used = set()
    merged_pins = {}
    rows = []
    for name in func_order:
        func_start, func_end, func_body, func_groups = func_pins[name]
        _, _, shift_body, shift_groups = shift_pins[name]
        func_arcs = arcs_by_key(func_body, func_groups)
        shift_arcs = arcs_by_key(shift_body, shift_groups)
        keep = []
        for key in list(func_arcs) + [key for key in shift_arcs if key not in func_arcs]:
            func_side = func_arcs.get(key, [])
            shift_side = shift_arcs.get(key, [])
            if same(func_side, shift_side, func_templates, shift_templates):
                keep += func_side
                continue
            keep += [conditioned(group, "!" + args.mode_pin) for group in func_side]
            for group in shift_side:
                used.update(TEMPLATE.findall(group))
                keep.append(conditioned(TEMPLATE.sub(r"shift_template_\1", group), args.mode_pin))
            rows.append(f"{name}\t{key[0] or '-'}\t{key[1]}\t{len(func_side)}\t{len(shift_side)}")
        head = func_body[:func_groups[0][0]] if func_groups else func_body[:func_body.rindex("}")]
        tail = func_body[func_groups[-1][1]:] if func_groups else func_body[func_body.rindex("}"):]
        merged_pins[name] = head + "".join(keep) + tail

    # Library
    out = []
    cursor = 0
    for name in sorted(func_order, key=lambda pin: func_pins[pin][0]):
        start, end = func_pins[name][:2]
        out.append(func_text[cursor:start])
        out.append(merged_pins[name])
        cursor = end
    out.append(func_text[cursor:])
    text = "".join(out)
    extra = "".join(f"  lu_table_template(shift_template_{number}) " + shift_templates[f"template_{number}"] + "\n"
                    for number in sorted(used, key=int))
    first = text.index("  lu_table_template(")
    text = text[:first] + extra + text[first:]
    with open(args.out, "w") as view:
        view.write(text)

    if args.report:
        with open(args.report, "w") as report:
            report.write("pin\trelated_pin\ttiming_type\tfunc_groups\tshift_groups\n")
            report.write("".join(row + "\n" for row in rows))
    print(f"merge_views: {args.out}: {len(rows)} arcs differ between the modes and carry "
          f"when {args.mode_pin} or !{args.mode_pin}")


if __name__ == "__main__":
    main()
