import re

# Each operator changes one line. A site is the span of the line that the operator rewrites,
# with the text that replaces it. When a line has been rewritten since the draw, the same
# operator is applied again to the matching span of the new line (see rederive).

CODE_OPERATORS = ["invert_condition", "swap_comparison", "constant_off_by_one", "negate_signal",
                  "zero_signal"]
OPERATORS = {
    "rtl": CODE_OPERATORS + ["drop_reset_term", "swap_concat"],
    "model": list(CODE_OPERATORS),
    "constraints": ["change_frequency", "change_locate", "change_io_type", "drop_constraint"],
    "flow": ["change_seed", "change_clock_target", "drop_constraint"],
}
DROP_OPERATORS = {"drop_reset_term", "drop_constraint"}
FREQUENCY_FACTOR = 0.9
IO_TYPE_SWAP = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}

SV_KEYWORDS = set("""
always always_comb always_ff always_latch and assign automatic begin bit break byte case casex
casez const continue default do else end endcase endfunction endgenerate endmodule endpackage
endtask enum for foreach function generate genvar if import inout input int integer localparam
logic longint module negedge or output package parameter posedge reg return shortint signed
string struct task type typedef union unique unique0 unsigned var void while wire
""".split())
CPP_KEYWORDS = set("""
alignas auto bool break case catch char class const constexpr continue default delete do double
else enum explicit extern false float for friend if inline int long namespace new noexcept
nullptr operator private protected public return short signed sizeof static static_cast struct
switch template this throw true try typedef typename union unsigned using virtual void volatile
while size_t uint8_t uint16_t uint32_t uint64_t int8_t int16_t int32_t int64_t std
""".split())

SV_SKIP = re.compile(r"\b(assert|assume|cover|initial|final)\b|\$(display|error|fatal|warning|info|finish|stop|write)\b")
CPP_SKIP = re.compile(r"\b(assert|static_assert|throw|cerr|cout|printf|fprintf|snprintf)\b")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>
        \d[\d_]*\s*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+
      | '[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+
      | '[01xXzZ](?![\w'])
      | 0[xX][0-9a-fA-F']+[uUlL]*
      | \d[\d_']*(?:\.\d+)?[uUlLfF]*)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<operator>===|!==|<<<|>>>|<<=|>>=|==|!=|<=|>=|&&|\|\||<<|>>|->|::|\+\+|--|\+=|-=|\*=|/=|&=|\|=|\^=|\S)
""", re.X)

COMPARISON = {"==": "!=", "!=": "==", "<": "<=", "<=": "<", ">": ">=", ">=": ">"}
BINARY = {"+", "-", "*", "/", "%", "&", "|", "^", "<<", ">>", "<<<", ">>>", "&&", "||",
          "==", "!=", "<", "<=", ">", ">="}


class OperatorError(Exception):
    pass


class Token:
    def __init__(self, kind, text, start):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = start + len(text)

    def __repr__(self):
        return f"{self.kind}:{self.text}"


def file_kind(path):
    if path.endswith((".sv", ".svh", ".v")):
        return "rtl"
    if path.endswith((".cpp", ".hpp", ".h", ".cc")):
        return "model"
    if path.endswith((".lpf", ".pins")):
        return "constraints"
    return "flow"


def comment_marker(kind):
    return "//" if kind in ("rtl", "model") else "#"


def tokenize(line, kind):
    marker = comment_marker(kind)
    tokens = []
    position = 0
    while position < len(line):
        if line.startswith(marker, position):
            break
        match = TOKEN.match(line, position)
        if match.lastgroup != "space":
            tokens.append(Token(match.lastgroup, match.group(), position))
        position = match.end()
    return tokens


def spaced(line, token):
    before = token.start == 0 or line[token.start - 1].isspace()
    after = token.end >= len(line) or line[token.end].isspace()
    return before and after


def closing(tokens, index, opening="(", closer=")"):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text == opening:
            depth += 1
        elif tokens[position].text == closer:
            depth -= 1
            if depth == 0:
                return position
    return None


def site(operator, line, start, end, replacement, **extra):
    entry = {"operator": operator, "start": start, "end": end, "original": line[start:end],
             "replacement": replacement}
    entry.update(extra)
    return entry


# CONSTANTS

def parse_constant(text):
    body = text.replace("_", "").replace(" ", "")
    match = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F]+)", body)
    if match:
        width = int(match.group(1)) if match.group(1) else None
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        return {"style": "sv", "width": width, "signed": match.group(2), "radix": match.group(3),
                "base": base, "value": int(match.group(4), base), "digits": len(match.group(4))}
    match = re.fullmatch(r"0([xX])([0-9a-fA-F']+)([uUlL]*)", text)
    if match:
        digits = match.group(2).replace("'", "")
        return {"style": "hex", "x": match.group(1), "value": int(digits, 16), "digits": len(digits),
                "suffix": match.group(3), "width": None}
    match = re.fullmatch(r"(\d[\d_']*)([uUlL]*)", text)
    if match:
        return {"style": "decimal", "value": int(re.sub(r"[_']", "", match.group(1))),
                "suffix": match.group(2), "width": None}
    return None


def format_digits(value, base, digits):
    text = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "X")}[base]
    return text.rjust(digits, "0") if base != 10 else text


def shifted_constant(text, delta=None):
    constant = parse_constant(text)
    if constant is None:
        return None, None
    value = constant["value"]
    limit = (1 << constant["width"]) if constant["width"] else None
    if delta is None:
        delta = 1 if limit is None or value + 1 < limit else -1
    value += delta
    if value < 0 or (limit is not None and value >= limit):
        return None, None
    if constant["style"] == "sv":
        width = str(constant["width"]) if constant["width"] else ""
        digits = format_digits(value, constant["base"], constant["digits"])
        return f"{width}'{constant['signed']}{constant['radix']}{digits}", delta
    if constant["style"] == "hex":
        return f"0{constant['x']}{format_digits(value, 16, constant['digits'])}{constant['suffix']}", delta
    return f"{value}{constant['suffix']}", delta


def scaled_number(text, factor):
    try:
        value = float(text)
    except ValueError:
        return None
    scaled = value * factor
    if abs(scaled - round(scaled)) < 1e-6:
        return str(int(round(scaled)))
    return f"{scaled:.3f}".rstrip("0").rstrip(".")


# CODE LINES

def assignment_split(tokens, kind):
    # Index of the assignment operator of a simple statement line, or None
    if not tokens or tokens[-1].text not in (";",):
        return None
    first = tokens[0].text
    if kind == "rtl":
        if first in SV_KEYWORDS and first != "assign":
            return None
        start = 1 if first == "assign" else 0
    else:
        start = 0
        if first in ("return",):
            return 0
    depth = 0
    for index in range(start, len(tokens)):
        text = tokens[index].text
        if text in "([{":
            depth += 1
        elif text in ")]}":
            depth -= 1
        elif depth == 0 and text in ("=", "<=", "+=", "-=", "|=", "&=", "^=", "<<=", ">>="):
            if kind == "rtl" and text not in ("=", "<="):
                return None
            return index
    return None


def operand_sites(tokens, begin, end, kind, constants, line):
    # Operands of an expression: a name with its .member, ->member and [index] chain
    operands = []
    index = begin
    while index < end:
        token = tokens[index]
        previous = tokens[index - 1].text if index > 0 else ""
        if (token.kind != "name" or token.text in SV_KEYWORDS or token.text in CPP_KEYWORDS
                or token.text in constants or token.text.upper() == token.text
                or token.text.startswith("$") or previous in (".", "->", "::", "'")
                or (kind == "model" and re.fullmatch(r"k[A-Z]\w*", token.text))):
            index += 1
            continue
        last = index
        while last + 1 < end:
            following = tokens[last + 1].text
            if following in (".", "->") and last + 2 < end and tokens[last + 2].kind == "name":
                last += 2
            elif following == "[":
                close = closing(tokens, last + 1, "[", "]")
                if close is None or close >= end:
                    break
                last = close
            else:
                break
        following = tokens[last + 1].text if last + 1 < len(tokens) else ""
        if following in ("(", "::", "'") or (kind == "model" and following == "<"
                                             and tokens[last + 1].start == tokens[last].end):
            index = last + 1
            continue
        before = tokens[index - 1].text if index > 0 else ""
        operands.append((index, last, before, following))
        index = last + 1
    return operands


def declared_constants(text, kind):
    names = set()
    if kind == "rtl":
        for match in re.finditer(r"\b(?:localparam|parameter)\b([^;]*)", text):
            names.update(re.findall(r"(\w+)\s*=", match.group(1)))
        for match in re.finditer(r"\benum\b[^{]*\{([^}]*)\}", text):
            names.update(re.findall(r"[A-Za-z_]\w*", match.group(1)))
    else:
        names.update(re.findall(r"\bconstexpr\b[^=;]*?\b(\w+)\s*=", text))
    return names


def condition_spans(tokens, kind):
    keywords = ("if",) if kind == "rtl" else ("if", "while")
    spans = []
    for index, token in enumerate(tokens):
        if token.text in keywords and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            close = closing(tokens, index + 1)
            if close is not None and close > index + 2:
                spans.append((index + 2, close - 1))
    return spans


def in_range_brackets(tokens, index):
    # Inside [a:b] of a declaration or part select
    depth = 0
    for position in range(index - 1, -1, -1):
        text = tokens[position].text
        if text == "]":
            depth += 1
        elif text == "[":
            if depth == 0:
                close = closing(tokens, position, "[", "]")
                inner = tokens[position + 1:close] if close else tokens[position + 1:]
                return any(t.text in (":", "+:", "-:") for t in inner)
            depth -= 1
    return False


def in_template(tokens, index):
    depth = 0
    for position in range(index):
        token = tokens[position]
        if (token.text == "<" and position > 0 and tokens[position - 1].kind == "name"
                and tokens[position - 1].end == token.start):
            depth += 1
        elif token.text == ">" and depth > 0:
            depth -= 1
    return depth > 0


def array_size(tokens, index):
    # The N of a declaration "Type name[N]"
    return (0 < index < len(tokens) - 1 and index >= 3 and tokens[index - 1].text == "["
            and tokens[index + 1].text == "]" and tokens[index - 2].kind == "name"
            and (tokens[index - 3].kind == "name" or tokens[index - 3].text == ">"))


def code_sites(line, kind, context):
    stripped = line.strip()
    if not stripped or stripped.startswith(("//", "/*", "*", "`", "#")):
        return []
    if (SV_SKIP if kind == "rtl" else CPP_SKIP).search(line):
        return []
    tokens = tokenize(line, kind)
    if not tokens:
        return []
    sites = []
    constants = context.get("constants", set())

    # Conditions
    conditions = condition_spans(tokens, kind)
    for first, last in conditions:
        start, end = tokens[first].start, tokens[last].end
        sites.append(site("invert_condition", line, start, end, f"!({line[start:end]})"))

    # Comparisons
    depth = 0
    for index, token in enumerate(tokens):
        if token.text == "(":
            depth += 1
        elif token.text == ")":
            depth -= 1
        if token.text not in COMPARISON or not spaced(line, token):
            continue
        if kind == "rtl" and token.text == "<=" and depth == 0:
            continue
        if kind == "model" and in_template(tokens, index):
            continue
        sites.append(site("swap_comparison", line, token.start, token.end, COMPARISON[token.text]))

    # Constants
    if tokens[0].text not in ("case", "default") and not line.rstrip().endswith(":"):
        for index, token in enumerate(tokens):
            if token.kind != "number" or "." in token.text or re.fullmatch(r"'[01xXzZ]", token.text):
                continue
            if re.search(r"[xXzZ?]", token.text.split("'")[-1][1:]) and "'" in token.text:
                continue
            if kind == "rtl" and in_range_brackets(tokens, index):
                continue
            if kind == "model" and (in_template(tokens, index) or array_size(tokens, index)):
                continue
            replacement, delta = shifted_constant(token.text)
            if replacement is not None:
                sites.append(site("constant_off_by_one", line, token.start, token.end, replacement,
                                  delta=delta))

    # Operands of an assignment or a condition
    split = assignment_split(tokens, kind)
    regions = []
    if split is not None:
        regions.append((split + 1, len(tokens) - 1, False))
    if kind == "model":
        regions += [(first, last + 1, True) for first, last in conditions]
    for begin, end, in_condition in regions:
        for first, last, before, following in operand_sites(tokens, begin, end, kind, constants, line):
            start, stop = tokens[first].start, tokens[last].end
            text = line[start:stop]
            if kind == "model" and not in_condition and before not in BINARY and following not in BINARY:
                continue
            if kind == "rtl":
                prefix = "~"
            else:
                logical = in_condition or before in ("&&", "||", "!") or following in ("&&", "||")
                prefix = "!" if logical else "~"
            sites.append(site("negate_signal", line, start, stop, f"{prefix}{text}", prefix=prefix))
            if not (kind == "model" and in_condition):
                zero = "'0" if kind == "rtl" else "0"
                sites.append(site("zero_signal", line, start, stop, zero))

    # Concatenations
    if kind == "rtl" and not any(t.text in ("enum", "struct", "union") for t in tokens):
        for index, token in enumerate(tokens):
            if token.text != "{" or (index > 0 and tokens[index - 1].text == "'"):
                continue
            close = closing(tokens, index, "{", "}")
            if close is None or close == index + 1 or tokens[index + 2].text == "{":
                continue
            elements = []
            depth = 0
            first = index + 1
            for position in range(index + 1, close + 1):
                text = tokens[position].text
                if text in "([{" and position < close:
                    depth += 1
                elif text in ")]}" and position < close:
                    depth -= 1
                elif (text == "," and depth == 0) or position == close:
                    if position == first:
                        break
                    elements.append((tokens[first].start, tokens[position - 1].end))
                    first = position + 1
            for (a_start, a_end), (b_start, b_end) in zip(elements, elements[1:]):
                if line[a_start:a_end] == line[b_start:b_end]:
                    continue
                swapped = line[b_start:b_end] + line[a_end:b_start] + line[a_start:a_end]
                sites.append(site("swap_concat", line, a_start, b_end, swapped))
                break

    # Reset terms
    if kind == "rtl" and context.get("in_reset") and split is not None and tokens[0].text != "assign":
        sites.append(site("drop_reset_term", line, 0, len(line), None))
    return sites


def reset_lines(lines):
    # Statement lines directly inside an if (reset) begin ... end branch
    result = set()
    index = 0
    while index < len(lines):
        texts = [t.text for t in tokenize(lines[index], "rtl")]
        reset = False
        if len(texts) >= 5 and texts[-1] == "begin" and texts[-2] == ")" and "if" in texts:
            position = texts.index("if")
            condition = texts[position + 2:-2] if texts[position + 1] == "(" else []
            if len(condition) == 1:
                reset = re.search(r"(reset|rst)$", condition[0]) is not None
            elif len(condition) == 2 and condition[0] in ("!", "~"):
                reset = re.search(r"(reset|rst)_n$", condition[1]) is not None
        if not reset:
            index += 1
            continue
        depth = 1
        previous_complete = True
        inner = index + 1
        while inner < len(lines) and depth > 0:
            inner_tokens = [t.text for t in tokenize(lines[inner], "rtl")]
            if inner_tokens:
                if depth == 1 and previous_complete and not any(
                        t in ("begin", "case", "fork", "end", "endcase", "join") for t in inner_tokens):
                    result.add(inner)
                for text in inner_tokens:
                    if text in ("begin", "case", "fork"):
                        depth += 1
                    elif text in ("end", "endcase", "join"):
                        depth -= 1
                        if depth == 0:
                            break
                previous_complete = inner_tokens[-1] in (";", "begin", "end")
            inner += 1
        index = inner
    return result


def block_comment_lines(lines, kind):
    skipped = set()
    inside = False
    for index, line in enumerate(lines):
        text = line.split(comment_marker(kind))[0] if not inside else line
        if inside:
            skipped.add(index)
            if "*/" in line:
                inside = False
            continue
        if "/*" in text:
            skipped.add(index)
            inside = "*/" not in text[text.index("/*"):]
    return skipped


def ifdef_lines(lines):
    skipped = set()
    depth = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith(("`ifdef", "`ifndef")):
            depth += 1
        if depth:
            skipped.add(index)
        if stripped.startswith("`endif"):
            depth = max(0, depth - 1)
    return skipped


# CONSTRAINTS AND FLOW LINES

def constraint_sites(line, path, context):
    sites = []
    stripped = line.strip()
    if not stripped or stripped.startswith("#"):
        return sites
    if path.endswith(".lpf"):
        match = re.fullmatch(r'\s*FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+([0-9.]+)\s+MHZ\s*;\s*', line)
        if match:
            new = scaled_number(match.group(2), FREQUENCY_FACTOR)
            sites.append(site("change_frequency", line, match.start(2), match.end(2), new,
                              factor=FREQUENCY_FACTOR))
        match = re.fullmatch(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([A-Z]+\d+)"\s*;\s*', line)
        if match and context.get("free_ball"):
            ball = context["free_ball"](match.group(1))
            if ball:
                sites.append(site("change_locate", line, match.start(1), match.end(1), ball))
        match = re.search(r"\bIO_TYPE=(\w+)", line)
        if match and match.group(1) in IO_TYPE_SWAP:
            sites.append(site("change_io_type", line, match.start(1), match.end(1),
                              IO_TYPE_SWAP[match.group(1)]))
        if re.match(r"\s*(FREQUENCY|LOCATE|IOBUF)\b", line):
            sites.append(site("drop_constraint", line, 0, len(line), None))
    elif path.endswith(".pins"):
        fields = list(re.finditer(r"\S+", line))
        words = [f.group() for f in fields]
        if words[0] == "frequency" and len(words) == 4:
            new = scaled_number(words[3], FREQUENCY_FACTOR)
            if new:
                sites.append(site("change_frequency", line, fields[3].start(), fields[3].end(), new,
                                  factor=FREQUENCY_FACTOR))
            sites.append(site("drop_constraint", line, 0, len(line), None))
        elif words[0] == "pin" and len(words) >= 4:
            ball = context["free_ball"](words[2]) if context.get("free_ball") else None
            if ball:
                sites.append(site("change_locate", line, fields[2].start(), fields[2].end(), ball))
            sites.append(site("drop_constraint", line, 0, len(line), None))
        elif words[0] == "port" and len(words) >= 5:
            if words[4] in IO_TYPE_SWAP:
                sites.append(site("change_io_type", line, fields[4].start(), fields[4].end(),
                                  IO_TYPE_SWAP[words[4]]))
            sites.append(site("drop_constraint", line, 0, len(line), None))
    return sites


def flow_sites(line, path, context):
    sites = []
    if path.endswith("seed"):
        match = re.fullmatch(r"\s*(\d+)\s*", line)
        if match:
            sites.append(site("change_seed", line, match.start(1), match.end(1),
                              str(int(match.group(1)) + 1)))
        return sites
    match = re.search(r"--clock\s+\w+=([0-9.]+)", line)
    if match and not line.lstrip().startswith("#"):
        new = scaled_number(match.group(1), FREQUENCY_FACTOR)
        sites.append(site("change_clock_target", line, match.start(1), match.end(1), new,
                          factor=FREQUENCY_FACTOR))
        sites.append(site("drop_constraint", line, 0, len(line), None))
    return sites


def line_sites(path, lines, context=None):
    # Every site of every operator, per line index
    context = dict(context or {})
    kind = file_kind(path)
    result = {}
    if kind in ("rtl", "model"):
        context["constants"] = declared_constants("\n".join(lines), kind)
        skipped = block_comment_lines(lines, kind)
        if kind == "rtl":
            skipped |= ifdef_lines(lines)
            resets = reset_lines(lines)
        else:
            resets = set()
        for index, line in enumerate(lines):
            if index in skipped:
                continue
            context["in_reset"] = index in resets
            found = code_sites(line, kind, context)
            if found:
                result[index] = found
    else:
        for index, line in enumerate(lines):
            found = (constraint_sites if kind == "constraints" else flow_sites)(line, path, context)
            if found:
                result[index] = found
    return result


# REAPPLY

def apply_site(line, entry):
    if entry["operator"] in DROP_OPERATORS:
        return None
    return line[:entry["start"]] + entry["replacement"] + line[entry["end"]:]


def rederive(entry, text, kind):
    # Replacement for the span text of a rewritten line, by the row's operator
    operator = entry["operator"]
    if text == entry["original"]:
        return entry["replacement"]
    if operator == "swap_comparison":
        raise OperatorError(f"operator '{entry['original']}' became '{text}'")
    if operator == "invert_condition":
        return f"!({text})"
    if operator == "constant_off_by_one":
        replacement, _ = shifted_constant(text, entry.get("delta"))
        if replacement is None:
            raise OperatorError(f"'{text}' is not a constant that can move by {entry.get('delta')}")
        return replacement
    if operator == "negate_signal":
        return entry["prefix"] + text
    if operator == "zero_signal":
        return entry["replacement"]
    if operator == "swap_concat":
        tokens = tokenize(text, kind)
        depth = 0
        for token in tokens:
            if token.text in "([{":
                depth += 1
            elif token.text in ")]}":
                depth -= 1
            elif token.text == "," and depth == 0:
                left, right = text[:token.start].rstrip(), text[token.end:].lstrip()
                separator = text[len(left):len(text) - len(right)]
                return right + separator + left
        raise OperatorError(f"no two elements to swap in '{text}'")
    if operator in ("change_frequency", "change_clock_target"):
        replacement = scaled_number(text, entry["factor"])
        if replacement is None:
            raise OperatorError(f"'{text}' is not a number")
        return replacement
    if operator in ("change_locate", "change_io_type", "change_seed"):
        if text == entry["replacement"]:
            raise OperatorError(f"the line already holds '{text}'")
        return entry["replacement"]
    raise OperatorError(f"unknown operator {operator}")
