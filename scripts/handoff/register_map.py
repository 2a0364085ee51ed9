#!/usr/bin/env python3
import argparse
import re
import sys


class Mismatch(Exception):
    pass


def need(match, what):
    if match is None:
        raise Mismatch(f"cannot find {what}")
    return match


# reading the RTL

def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def number(text, parameters=None):
    text = text.strip()
    match = re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F_]+)", text)
    if match:
        base = {"b": 2, "d": 10, "h": 16}[match.group(2)]
        width = int(match.group(1)) if match.group(1) else None
        return width, int(match.group(3).replace("_", ""), base)
    if text in ("'0", "'1"):
        return None, int(text[1])
    match = re.fullmatch(r"(\d+)'\((\w+)\)", text)
    if match and parameters and match.group(2) in parameters:
        return int(match.group(1)), parameters[match.group(2)]
    if re.fullmatch(r"\d+", text):
        return None, int(text)
    return None


def declarations(text):
    widths = {}
    pattern = r"(?:input|output|localparam)?\s*logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for msb, lsb, name in re.findall(pattern, text):
        widths[name] = int(msb) - int(lsb) + 1 if msb else 1
    return widths


def localparams(text):
    found = {}
    for msb, lsb, name, value in re.findall(r"localparam\s+logic\s*\[(\d+):(\d+)\]\s+(\w+)\s*=\s*([^;]+);", text):
        parsed = number(value)
        if parsed is not None:
            found[name] = (int(msb) - int(lsb) + 1, parsed[1])
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        found[name] = (32, int(value))
    return found


def split_top(text, separators):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "({[":
            depth += 1
        elif character in ")}]":
            depth -= 1
        if depth == 0 and character in separators:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    parts.append(current.strip())
    return parts


def width_of(item, widths, parameters):
    parsed = number(item, parameters)
    if parsed is not None:
        if parsed[0] is None:
            raise Mismatch(f"unsized constant {item} in a concatenation")
        return parsed[0]
    match = re.fullmatch(r"\{(\d+)\{(.+)\}\}", item)
    if match:
        return int(match.group(1)) * width_of(match.group(2), widths, parameters)
    operands = split_top(item, "&|^")
    if len(operands) > 1:
        return max(width_of(operand, widths, parameters) for operand in operands)
    match = re.fullmatch(r"~?(\w+)(?:\[(\d+)(?::(\d+))?\])?", item)
    if not match or match.group(1) not in widths:
        raise Mismatch(f"no width for {item}")
    name, msb, lsb = match.groups()
    if lsb is not None:
        return int(msb) - int(lsb) + 1
    if msb is not None:
        return widths.get(name + "[]", 1)
    return widths[name]


def fields_of(expression, widths, parameters, fill=None):
    """Fields of an expression as (lsb, msb, source), least significant first."""
    expression = expression.strip()
    if expression == "'0" and fill:
        return [(0, fill - 1, f"{fill}'d0")]
    if expression.startswith("{") and expression.endswith("}") and not re.fullmatch(r"\{\d+\{.+\}\}", expression):
        items = split_top(expression[1:-1], ",")
    else:
        items = [expression]
    fields = []
    lsb = 0
    for item in reversed(items):
        width = width_of(item, widths, parameters)
        fields.append((lsb, lsb + width - 1, item))
        lsb += width
    return fields


def constant(item, parameters):
    parsed = number(item, parameters)
    return None if parsed is None else parsed[1]


def source_name(item):
    match = re.match(r"~?(\w+(?:\[\d+(?::\d+)?\])?)", item)
    return match.group(1)


def bits(lsb, msb):
    return str(lsb) if lsb == msb else f"{msb}:{lsb}"


def field_name(lsb, msb):
    return f"bit {lsb}" if lsb == msb else f"bits {msb}:{lsb}"


# the TAP

def read_tap(path):
    text = strip_comments(open(path).read())
    widths = declarations(text)
    parameters = localparams(text)
    values = {name: value for name, (_, value) in parameters.items()}

    instructions = {name[3:]: parameters[name] for name in parameters if name.startswith("IR_")}
    if not instructions:
        raise Mismatch(f"no IR_ codes in {path}")
    ir_length = widths["ir"]
    for name, (width, _) in instructions.items():
        if width != ir_length:
            raise Mismatch(f"code of {name} is {width} bits, the instruction register {ir_length}")
    capture = number(need(re.search(r"CAPTURE_IR:\s*ir_shift\s*<=\s*([^;]+);", text), "the IR capture").group(1))[1]
    reset = need(re.search(r"TEST_LOGIC_RESET:\s*ir\s*<=\s*IR_(\w+);", text), "the IR reset value").group(1)
    selects = dict((select, name) for select, name in
                   re.findall(r"assign\s+(select_\w+)\s*=\s*ir\s*==\s*IR_(\w+)\s*;", text))

    def branches(state):
        block = need(re.search(rf"state\s*==\s*{state}\)\s*begin(.*?)\n    end", text, re.S), f"the {state} block")
        found = {}
        for select, expression in re.findall(r"(?:if\s*\((\w+)\)|else)\s*begin\s*dr_shift\s*<=\s*([^;]+);",
                                             block.group(1)):
            found[selects[select] if select else "BYPASS"] = expression
        return found

    captures = branches("CAPTURE_DR")
    shifts = branches("SHIFT_DR")
    lengths = {}
    for name in list(instructions) + ["BYPASS"]:
        shift = shifts.get(name, shifts["BYPASS"])
        fields = fields_of(shift, widths, values)
        entry = [field for field in fields if field[2] == "tdi"]
        if len(entry) != 1:
            raise Mismatch(f"the shift of {name} has no single tdi entry")
        lengths[name] = entry[0][0] + 1

    registers = {}
    for name in list(instructions) + ["BYPASS"]:
        fields = []
        for lsb, msb, item in fields_of(captures.get(name, captures["BYPASS"]), widths, values, widths["dr_shift"]):
            if lsb >= lengths[name]:
                continue
            value = constant(item, values)
            if item in values:
                value = values[item]
            fields.append((lsb, min(msb, lengths[name] - 1), "capture",
                           f"0x{value:x}" if value is not None else source_name(item)))
        registers[name] = fields
    for select, target, bit in re.findall(r"if\s*\((select_\w+)\)\s*begin\s*(\w+)\s*<=\s*dr_shift\[(\d+)\];", text):
        registers[selects[select]].append((int(bit), int(bit), "update", target))

    used = {value for _, value in instructions.values()}
    bypass_codes = [code for code in range(2 ** ir_length) if code not in used]
    # the version comes from the revision cells, chosen by the VERSION parameter
    if "IDCODE" in values:
        idcode = values["IDCODE"]
    else:
        need(re.search(r"assign\s+idcode\s*=\s*\{\s*version\s*,\s*PART_NUMBER\s*,\s*MANUFACTURER\s*,\s*1'b1\s*\}\s*;",
                       text), "the IDCODE's fields")
        need(re.search(r"\.VERSION\s*\(\s*VERSION\s*\)", text), "the revision cells' version")
        idcode = (values["VERSION"] << 28) | (values["PART_NUMBER"] << 12) | (values["MANUFACTURER"] << 1) | 1
    return {
        "ir_length": ir_length, "ir_capture": capture, "ir_reset": reset, "instructions": instructions,
        "bypass_codes": bypass_codes, "lengths": lengths, "registers": registers, "idcode": idcode,
        "version": idcode >> 28, "part": (idcode >> 12) & 0xFFFF, "manufacturer": (idcode >> 1) & 0x7FF,
    }


# the BIST controller and the fail bits

def read_bist(path, top_path):
    text = strip_comments(open(path).read())
    parameters = localparams(text)
    widths = declarations(text)
    constants = {}
    for name in ("STOP_TIMEOUT", "SETTLE_CYCLES", "RESULT_CYCLES", "RELEASE_CYCLES"):
        if name not in parameters:
            raise Mismatch(f"no {name} in {path}")
        constants[name] = parameters[name][1]

    # March elements with a single operation take one cycle an address, the others two
    single = re.findall(r"\d+'d(\d+)", need(re.search(r"assign\s+element_single\s*=\s*([^;]+);", text),
                                              "the single-operation elements").group(1))
    last = need(re.search(r"assign\s+march_last\s*=\s*element\s*==\s*\d+'d(\d+)\s*&&\s*address\s*==\s*\d+'d(\d+)",
                          text), "the last March step")
    elements = int(last.group(1)) + 1
    addresses = int(last.group(2)) + 1
    if addresses != 2 ** widths["address"]:
        raise Mismatch("the March does not cover every address")
    march_cycles = addresses * (2 * elements - len(single))

    # fail bits and the instances that drive them
    width_match = need(re.search(r"input\s+logic\s*\[(\d+):(\d+)\]\s*partition_fail\s*\[", text),
                       "the partition fail bits")
    widths["partition_fail[]"] = int(width_match.group(1)) - int(width_match.group(2)) + 1
    view = need(re.search(r"fail_view\s*<=\s*([^;]+);", text), "the fail bit order").group(1)
    fail_bits = fields_of(view, widths, {})

    top = strip_comments(open(top_path).read())
    owners = {}
    for module, instance, body in re.findall(r"(\w+)\s+(u_\w+)\s*\((.*?)\);", top, re.S):
        match = re.search(r"\.bist_fail\s*\(\s*([\w\[\]]+)\s*\)", body)
        if match:
            owners[match.group(1)] = (instance, module)
    layout = []
    for lsb, msb, item in fail_bits:
        if item not in owners:
            raise Mismatch(f"no instance drives fail bits {item}")
        layout.append((lsb, msb, item, *owners[item]))
    return constants, march_cycles, layout


# the AXI registers

def read_axi(path):
    text = strip_comments(open(path).read())
    widths = declarations(text)
    parameters = {name: int(value) for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", text)}
    words = localparams(text)
    values = dict(parameters)
    value_fields = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[\d+:\d+\]\s+(\w+_VALUE)\s*=\s*([^;]+);", text):
        fields = fields_of(value, widths, parameters)
        total = 0
        for lsb, _, item in fields:
            total |= constant(item, parameters) << lsb
        values[name] = total
        widths[name] = fields[-1][1] + 1
        value_fields[name] = fields
    writable = set(re.findall(r"aw_word\s*==\s*WORD_(\w+)", need(re.search(r"assign\s+write_allowed\s*=([^;]+);", text),
                                                                       "the writable registers").group(1)))
    reads = dict(re.findall(r"WORD_(\w+):\s*read_value\s*=\s*([^;]+);", text))
    write_fields = {}
    for word, target, _, bit in re.findall(
            r"if\s*\(aw_word\s*==\s*WORD_(\w+)\)\s*begin\s*(\w+)\s*<=\s*w_strb\[(\d+)\]\s*&\s*w_data\[(\d+)\];", text):
        write_fields.setdefault(word, []).append((int(bit), int(bit), "write", target))
    for word, target in re.findall(r"if\s*\(aw_word\s*==\s*WORD_(\w+)\)\s*begin\s*for\s*\([^)]*\)\s*begin"
                                   r"[^<]*?(\w+)\[[^\]]*\+:\s*\d+\]\s*<=\s*w_data", text, re.S):
        write_fields.setdefault(word, []).append((0, widths[target] - 1, "write", target))

    registers = []
    for name, (_, word) in sorted(((name[5:], value) for name, value in words.items() if name.startswith("WORD_")),
                                  key=lambda entry: entry[1][1]):
        fields = []
        if name in reads:
            expression = reads[name].strip()
            found = value_fields.get(expression) or fields_of(expression, widths, values)
            for lsb, msb, item in found:
                value = values.get(item, constant(item, parameters))
                fields.append((lsb, msb, "read", f"0x{value:x}" if value is not None else source_name(item)))
        fields += write_fields.get(name, [])
        value = values.get(f"{name}_VALUE")
        registers.append((word * 4, name, "RW" if name in writable else "RO", value, fields))
    return registers


# the interface document

def sections(path):
    found = {}
    title = None
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"[=\-~]{3,}", lines[index + 1]) and line.strip():
            title = line.strip()
            found[title] = []
        elif title is not None and not re.fullmatch(r"[=\-~]{3,}", line):
            found[title].append(line)
    return {title: "\n".join(body) for title, body in found.items()}


def list_table(text):
    rows = []
    inside = False
    for line in text.splitlines():
        if line.startswith(".. list-table::"):
            inside = True
            continue
        if not inside or not line.strip() or line.strip().startswith(":"):
            continue
        if not line.startswith(" "):
            break
        match = re.match(r"\s*(\* )?- (.*)$", line)
        if match and match.group(1):
            rows.append([match.group(2).strip()])
        elif match:
            rows[-1].append(match.group(2).strip())
        else:
            rows[-1][-1] += " " + line.strip()
    return rows[1:]


def plain(text):
    return re.sub(r"\s+", " ", text.replace("``", "")).strip()


def doc_value(text):
    return int(text.replace(",", ""), 0)


def doc_fields(content):
    fields = []
    for part in re.split(r",\s*(?=bits? \d)|;", plain(content)):
        match = re.match(r"\s*bits? (\d+)(?::(\d+))? ([^:]+)", part)
        if match:
            msb, lsb, label = match.groups()
            fields.append((int(lsb) if lsb else int(msb), int(msb), label.strip()))
    return fields


def check(document, tap, bist, march_cycles, fail_layout, registers):
    parts = sections(document)
    for title in ("TAP", "Registers", "BIST run"):
        if title not in parts:
            raise Mismatch(f"no section {title} in {document}")
    problems = []

    def compare(what, expected, found):
        if expected != found:
            problems.append(f"{what}: the RTL gives {expected}, the document {found}")

    # instruction register
    tap_text = plain(parts["TAP"])
    match = need(re.search(r"instruction register is (\d+) bits and captures (0b[01]+)", tap_text),
                 "the instruction register's length and capture value in the document")
    compare("IR length", tap["ir_length"], int(match.group(1)))
    compare("IR capture", tap["ir_capture"], int(match.group(2), 0))

    rows = {plain(row[0]): [plain(cell) for cell in row[1:]] for row in list_table(parts["TAP"])}
    for name in list(tap["instructions"]) + ["BYPASS"]:
        if name not in rows:
            problems.append(f"instruction {name} is not in the document's TAP table")
            continue
        code_text, register_text = rows[name][0], rows[name][1]
        codes = [int(code, 0) for code in re.findall(r"0b[01]+", code_text)]
        if name == "BYPASS":
            if not set(codes) <= set(tap["bypass_codes"]) or "every unused code" not in code_text:
                problems.append(f"BYPASS: the RTL gives every code outside the table, the document {code_text}")
        else:
            compare(f"code of {name}", f"0b{tap['instructions'][name][1]:0{tap['ir_length']}b}",
                    " ".join(f"0b{code:0{tap['ir_length']}b}" for code in codes))
        compare(f"{name} is the default after reset", name == tap["ir_reset"], "default after reset" in code_text)
        length = need(re.match(r"(\d+) bits?", register_text), f"the length of {name} in the document")
        compare(f"length of the {name} register", tap["lengths"][name], int(length.group(1)))
        for value in re.findall(r"0x[0-9a-fA-F]+", register_text):
            compare(f"value of {name}", f"0x{tap['idcode']:08x}", f"0x{int(value, 0):08x}")
    for name in rows:
        if name not in tap["instructions"] and name != "BYPASS":
            problems.append(f"instruction {name} is in the document but not in the RTL")

    match = need(re.search(r"version (\d+), part number (0x[0-9a-fA-F]+) and a manufacturer field of (\w+)", tap_text),
                 "the IDCODE fields in the document")
    compare("IDCODE version", tap["version"], int(match.group(1), 0))
    compare("IDCODE part number", tap["part"], int(match.group(2), 0))
    compare("IDCODE manufacturer", tap["manufacturer"], int(match.group(3), 0))

    # BIST data register, from the sentence that lists its capture
    match = need(re.search(r"BIST data register captures (.*?)\.", tap_text), "the BIST register's fields")
    documented = {}
    for label, first, second in re.findall(r"(\w+(?: \w+)*?) in bits? (\d+)(?: to (\d+))?", match.group(1)):
        documented[tuple(sorted((int(first), int(second or first))))] = label
    captured = {(lsb, msb): source for lsb, msb, access, source in tap["registers"]["BIST"] if access == "capture"}
    compare("BIST register fields", sorted(captured), sorted(documented))
    for (lsb, msb), source in captured.items():
        label = documented.get((lsb, msb))
        if label is None:
            continue
        # the TAP's names: bist_ and held_ prefixes, _seen (synchronized) and _view (shown) suffixes
        short = re.sub(r"^(bist_)?(held_)?|_(seen|view)$", "", source)
        if source.startswith("0x"):
            compare(f"BIST register {field_name(lsb, msb)}", source, f"0x{int(label.split()[-1], 0):x}")
        elif short not in label and not (short == "result" and "fail" in label):
            problems.append(f"BIST register {field_name(lsb, msb)}: the RTL gives {source}, the document {label}")

    # BIST timing
    bist_text = plain(parts["BIST run"])
    for name, phrase in (("STOP_TIMEOUT", r"within ([\d,]+) cycles"), ("SETTLE_CYCLES", r"then ([\d,]+) cycles more"),
                         ("RESULT_CYCLES", r"After ([\d,]+) cycles"), ("RELEASE_CYCLES", r"([\d,]+) cycles later")):
        match = need(re.search(phrase, bist_text), f"the document's figure for {name}")
        compare(name, bist[name], doc_value(match.group(1)))
    match = need(re.search(r"March C- runs on all (\d+) SRAMs at once for ([\d,]+) cycles", bist_text),
                 "the March length in the document")
    compare("SRAMs under test", fail_layout[-1][1] + 1, int(match.group(1)))
    compare("March cycles", march_cycles, doc_value(match.group(2)))

    # fail bits
    register_text = plain(parts["Registers"])
    match = need(re.search(r"n = (\d+)p \+ (\d+)t \+ k", register_text), "the SRAM numbering in the document")
    fifo = need(re.search(r"SRAM (\d+) \+ 2b \+ h of the client FIFO", register_text), "the FIFO's SRAM numbering")
    for lsb, msb, item, instance, module in fail_layout:
        index = re.search(r"\[(\d+)\]", item)
        expected = int(match.group(1)) * int(index.group(1)) if index else int(fifo.group(1))
        compare(f"first fail bit of {instance}", expected, lsb)

    # AXI registers
    rows = {int(row[0], 0): [plain(cell) for cell in row[1:]] for row in list_table(parts["Registers"])}
    for offset, name, access, value, fields in registers:
        if offset not in rows:
            problems.append(f"register {name} at 0x{offset:03x} is not in the document")
            continue
        documented_name, documented_access, content = rows[offset][:3]
        compare(f"name at 0x{offset:03x}", name, documented_name)
        compare(f"access of {name}", access, documented_access)
        if value is not None:
            values = [int(text, 0) for text in re.findall(r"0x[0-9a-fA-F]+", content)]
            compare(f"value of {name}", f"0x{value:08x}", " ".join(f"0x{found:08x}" for found in values[-1:]))
        own = {(lsb, msb): source for lsb, msb, _, source in fields}
        documented = doc_fields(content)
        for lsb, msb, label in documented:
            if (lsb, msb) not in own:
                problems.append(f"{name} {field_name(lsb, msb)} ({label}) matches no field in the RTL")
                continue
            source = own[(lsb, msb)]
            numbers = re.findall(r"\(([\d,]+)\)", label)
            identifier = label.replace(" ", "_").lower()
            fixed = re.fullmatch(r"reads? as (0x[0-9a-fA-F]+|\d+)", label)
            if fixed:
                compare(f"{name} {field_name(lsb, msb)}", source, f"0x{int(fixed.group(1), 0):x}")
            elif numbers:
                compare(f"{name} {field_name(lsb, msb)}", source, f"0x{doc_value(numbers[0]):x}")
            elif re.fullmatch(r"[a-z_][a-z0-9_]*", identifier) and identifier.count("_") <= 2:
                compare(f"{name} {field_name(lsb, msb)}", source, identifier)
        if documented:
            covered = {(lsb, msb) for lsb, msb, _ in documented}
            for (lsb, msb), source in own.items():
                if not source.startswith("0x") and (lsb, msb) not in covered:
                    problems.append(f"{name} {field_name(lsb, msb)} ({source}) is missing from the document")
    for offset, row in rows.items():
        if offset not in {register[0] for register in registers}:
            problems.append(f"register {row[0]} at 0x{offset:03x} is in the document but not in the RTL")
    return problems


def write_map(path, sources, tap, bist, march_cycles, fail_layout, registers):
    width = tap["ir_length"]

    def code(value):
        return f"0b{value:0{width}b}"

    with open(path, "w") as handle:
        handle.write(f"# generated from {', '.join(sources)}\n")
        handle.write(f"tap ir_length {width}\n")
        handle.write(f"tap ir_capture {code(tap['ir_capture'])}\n")
        handle.write(f"tap ir_reset {tap['ir_reset']}\n")
        handle.write(f"tap idcode 0x{tap['idcode']:08x} version {tap['version']} part 0x{tap['part']:04x} "
                     f"manufacturer 0x{tap['manufacturer']:03x}\n")
        for name, (_, value) in sorted(tap["instructions"].items(), key=lambda entry: entry[1][1]):
            handle.write(f"instruction {name} {code(value)}\n")
        for value in tap["bypass_codes"]:
            handle.write(f"instruction BYPASS {code(value)}\n")
        for name in list(tap["instructions"]) + ["BYPASS"]:
            handle.write(f"data_register {name} {tap['lengths'][name]}\n")
            for lsb, msb, access, source in tap["registers"][name]:
                handle.write(f"field {name} {bits(lsb, msb)} {access} {source}\n")
        for name, value in bist.items():
            handle.write(f"bist {name.lower()} {value}\n")
        handle.write(f"bist march_cycles {march_cycles}\n")
        for lsb, msb, item, instance, module in fail_layout:
            handle.write(f"bist fail_bits {bits(lsb, msb)} {instance} {module}\n")
        for offset, name, access, value, fields in registers:
            handle.write(f"register 0x{offset:03x} {name} {access}\n")
            for lsb, msb, kind, source in fields:
                handle.write(f"field {name} {bits(lsb, msb)} {kind} {source}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tap", required=True)
    parser.add_argument("--bist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--top", required=True, help="the top's RTL, for the owners of the fail bits")
    parser.add_argument("--document", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        tap = read_tap(arguments.tap)
        bist, march_cycles, fail_layout = read_bist(arguments.bist, arguments.top)
        registers = read_axi(arguments.registers)
        problems = check(arguments.document, tap, bist, march_cycles, fail_layout, registers)
    except (OSError, KeyError, ValueError, Mismatch) as error:
        print(f"FAIL register map: {error}")
        return 1
    for problem in problems:
        print(f"MISMATCH {problem}")
    if problems:
        print(f"FAIL register map: {len(problems)} differences between the RTL and the document")
        return 1

    write_map(arguments.output, [arguments.tap, arguments.bist, arguments.registers, arguments.top], tap, bist,
              march_cycles, fail_layout, registers)
    print(f"register map: {len(tap['instructions'])} instructions and BYPASS, {len(registers)} registers, "
          f"{len(fail_layout)} groups of fail bits, agreeing with the document")
    return 0


if __name__ == "__main__":
    sys.exit(main())
