"""Give the reset of a cgra_reg_port copy an early and a late branch.

Run as: python3 tb/port_reset/split_reset.py --variant NAME PORT_SV OUT_SV
"""

import argparse
import re
import sys

RESET = "cfg_rst_n"
LATE_DELAY_PS = 40

# bits on the late branch, by target
VARIANTS = {
    "split": {"request": None, "reg_ack": None, "request_address": (7, 0), "request_data": (15, 0)},
    "held_early": {"request": None, "reg_ack": None},
    "no_split": {},
}

HANDSHAKE = ("request", "reg_ack")
HELD = ("request_write", "request_address", "request_data")


def fail(message):
    sys.exit(f"split_reset: {message}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def widths(code):
    found = {}
    for match in re.finditer(r"\blogic\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?)\s*[;,)]", code):
        high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                continue
            if high is None:
                found[name] = 1
            elif int(low) != 0:
                fail(f"{name} does not start at bit 0")
            else:
                found[name] = int(high) + 1
    return found


def statement_end(code, position):
    # a begin-end body or a single statement, which must not have an else
    word = re.compile(r"\b(begin|end)\b|;")
    depth = 0
    match = re.match(r"\s*begin\b", code[position:])
    if not match:
        end = code.index(";", position) + 1
        if re.match(r"\s*else\b", code[end:]):
            fail("an always_ff body with if-else and no begin-end is not handled")
        return end
    for token in word.finditer(code, position):
        if token.group(1) == "begin":
            depth += 1
        elif token.group(1) == "end":
            depth -= 1
            if depth == 0:
                return token.end()
    fail("unbalanced begin-end in an always_ff block")


def flop_blocks(code):
    blocks = []
    for match in re.finditer(r"\balways_ff\s*@\s*\([^)]*\)", code):
        blocks.append((match.start(), statement_end(code, match.end())))
    return blocks


def targets(block):
    # every <= must be a nonblocking assignment to a plain name or a bit select
    names = []
    found = re.findall(r"(?:^|[;\n]|\bbegin\b|\belse\b|\))\s*(\w+)\s*(?:\[[^\]]*\])?\s*<=", block)
    if len(found) != block.count("<="):
        fail("an always_ff block has a <= that is not a plain assignment")
    for name in found:
        if name not in names:
            names.append(name)
    return names


def late_bits(variant, name, width):
    if name not in VARIANTS[variant]:
        return set()
    span = VARIANTS[variant][name]
    if span is None:
        return set(range(width))
    high, low = span
    if high >= width:
        fail(f"{name} has {width} bits, fewer than the late range")
    return set(range(low, high + 1))


def runs(width, late):
    # contiguous bit ranges, highest first, with their branch
    result = []
    for bit in range(width - 1, -1, -1):
        branch = "late" if bit in late else "early"
        if result and result[-1][0] == branch:
            result[-1][2] = bit
        else:
            result.append([branch, bit, bit])
    return result


def rename_targets(block, names, suffix):
    pattern = r"((?:^|[;\n]|\bbegin\b|\belse\b|\))\s*)(" + "|".join(names) + r")\b(\s*(?:\[[^\]]*\])?\s*<=)"
    return re.sub(pattern, lambda match: match.group(1) + match.group(2) + suffix + match.group(3), block)


def with_branch(text, branch):
    return re.sub(rf"\b{RESET}\b", f"reset_{branch}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True, choices=sorted(VARIANTS))
    parser.add_argument("port")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        code = strip_comments(open(args.port).read())
    except OSError as error:
        fail(str(error))

    header = re.search(r"\bmodule\s+cgra_reg_port\s*\((.*?)\);", code, flags=re.S)
    if not header:
        fail(f"no cgra_reg_port module header in {args.port}")
    if not re.search(rf"\binput\s+logic\s+{RESET}\b", header.group(1)):
        fail(f"{RESET} is not a one-bit input of the port")
    if code.count("endmodule") != 1:
        fail("the file must hold the port module alone")
    width = widths(code)

    body_start = header.end()
    blocks = flop_blocks(code)
    pieces = []
    declarations = []
    last = body_start
    assigned = {}
    report = []

    for start, end in blocks:
        # reset reads between flop blocks: only submodule reset pins are handled
        between = code[last:start]
        pins = len(re.findall(rf"\.\w+\s*\(\s*{RESET}\s*\)", between))
        if len(re.findall(rf"\b{RESET}\b", between)) != pins:
            fail(f"{RESET} is read outside a flip-flop, which cannot be given a branch")
        pieces.append(with_branch(between, "early"))

        block = code[start:end]
        names = targets(block)
        if not names:
            fail("an always_ff block assigns nothing")
        for name in names:
            if name not in width:
                fail(f"no declaration found for {name}")
            if name in assigned:
                fail(f"{name} is assigned in more than one always_ff block")
            assigned[name] = block
        label = " ".join(names)

        if not re.search(rf"\b{RESET}\b", block):
            pieces.append(block)
            report.append(f"{label}: reads no reset")
        else:
            late = {name: late_bits(args.variant, name, width[name]) for name in names}
            all_late = all(len(late[name]) == width[name] for name in names)
            all_early = all(not late[name] for name in names)
            if all_late or all_early:
                branch = "late" if all_late else "early"
                pieces.append(with_branch(block, branch))
                report.append(f"{label}: {branch}")
            else:
                # one copy per branch, each bit taken from the copy of its own branch
                for branch in ("early", "late"):
                    pieces.append(with_branch(rename_targets(block, names, "_" + branch), branch))
                    pieces.append("\n\n  ")
                for name in names:
                    size = f"[{width[name] - 1}:0] " if width[name] > 1 else ""
                    declarations.append(f"  logic {size}{name}_early;\n  logic {size}{name}_late;\n")
                    parts = [
                        f"{name}_{branch}" + (f"[{high}:{low}]" if width[name] > 1 else "")
                        for branch, high, low in runs(width[name], late[name])
                    ]
                    pieces.append(f"\n  assign {name} = {{{', '.join(parts)}}};\n")
                    spans = [f"[{high}:{low}] {branch}" for branch, high, low in runs(width[name], late[name])]
                    report.append(f"{name}: {', '.join(spans)}")
        last = end

    tail = code[last:]
    if re.search(rf"\b{RESET}\b", tail):
        fail(f"{RESET} is read after the last flip-flop block")
    pieces.append(tail)

    # the handshake must read the reset, and the held transfer must be found
    for name in HANDSHAKE:
        if name not in assigned:
            fail(f"no flip-flop block assigns {name}")
        if not re.search(rf"\b{RESET}\b", assigned[name]):
            fail(f"the {name} flip-flop does not read {RESET}")
    for name in HELD:
        if name not in assigned:
            fail(f"no flip-flop block assigns {name}")

    branches = (
        "\n  wire reset_early;\n  wire reset_late;\n\n"
        f"  assign reset_early = {RESET};\n"
        f"  assign #{LATE_DELAY_PS} reset_late = {RESET};\n"
    )
    text = "`timescale 1ps/1ps\n\n" + code[:body_start] + branches + "".join(declarations) + "".join(pieces)
    with open(args.output, "w") as handle:
        handle.write(text)
    for line in report:
        print(f"{args.variant} {line}")


if __name__ == "__main__":
    main()
