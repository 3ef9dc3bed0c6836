import difflib
import os

import operators

CONTEXT_LINES = 2
LINE_MINIMUM = 0.7       # the line itself must match at least this well
SCORE_MINIMUM = 0.75     # line and context together
MARGIN = 0.05            # over the next best candidate
LINE_WEIGHT = 0.75


class LocateError(Exception):
    pass


class ApplyError(LocateError):
    pass


def neighbours(lines, index, step, count):
    found = []
    position = index + step
    while 0 <= position < len(lines) and len(found) < count:
        if lines[position].strip():
            found.append(lines[position].strip())
        position += step
    return found


def context_of(lines, index, count=CONTEXT_LINES):
    return neighbours(lines, index, -1, count), neighbours(lines, index, 1, count)


def ratio(first, second):
    return difflib.SequenceMatcher(None, first, second, autojunk=False).ratio()


def context_score(lines, index, before, after):
    scores = []
    for recorded, step in ((before, -1), (after, 1)):
        if recorded:
            found = neighbours(lines, index, step, len(recorded))
            scores.append(ratio("\n".join(recorded), "\n".join(found)))
    return sum(scores) / len(scores) if scores else 1.0


def candidates(lines, anchor):
    # (score, line score, context score, index), best first
    target = anchor["text"].strip()
    scored = []
    for index, line in enumerate(lines):
        text = line.strip()
        if not text:
            continue
        matcher = difflib.SequenceMatcher(None, target, text, autojunk=False)
        if matcher.real_quick_ratio() < LINE_MINIMUM or matcher.quick_ratio() < LINE_MINIMUM:
            continue
        line_score = matcher.ratio()
        if line_score < LINE_MINIMUM:
            continue
        context = context_score(lines, index, anchor["before"], anchor["after"])
        scored.append((LINE_WEIGHT * line_score + (1 - LINE_WEIGHT) * context, line_score, context, index))
    scored.sort(key=lambda entry: (-entry[0], entry[3]))
    return scored


def locate(lines, anchor):
    # Index of the anchored line; exact text first, then the best fuzzy match
    scored = candidates(lines, anchor)
    if not scored:
        raise LocateError("no line resembles the anchor")
    best = scored[0]
    exact = [entry for entry in scored if lines[entry[3]] == anchor["text"]]
    if exact:
        if len(exact) == 1 or exact[0][2] > exact[1][2]:
            return exact[0][3], "exact"
        raise LocateError(f"the anchor line occurs at lines {exact[0][3] + 1} and {exact[1][3] + 1} "
                          "with equally good context")
    if best[0] < SCORE_MINIMUM:
        raise LocateError(f"best match is line {best[3] + 1} at {best[0]:.2f} "
                          f"(line {best[1]:.2f}, context {best[2]:.2f}), below {SCORE_MINIMUM}")
    if len(scored) > 1 and best[0] - scored[1][0] < MARGIN:
        raise LocateError(f"lines {best[3] + 1} and {scored[1][3] + 1} match about equally "
                          f"({best[0]:.2f} and {scored[1][0]:.2f})")
    how = "moved" if lines[best[3]].strip() == anchor["text"].strip() else "rewritten"
    return best[3], how


def map_position(old_tokens, new_tokens, index):
    matcher = difflib.SequenceMatcher(None, [t.text for t in old_tokens], [t.text for t in new_tokens],
                                      autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if old_start <= index < old_end:
            if tag == "equal" or (tag == "replace" and old_end - old_start == new_end - new_start):
                return new_start + index - old_start
            return None
    return None


def respan(anchor_text, new_text, entry, kind):
    # The span of the new line that corresponds to the row's span in the anchor line
    old_tokens = operators.tokenize(anchor_text, kind)
    new_tokens = operators.tokenize(new_text, kind)
    covered = [i for i, t in enumerate(old_tokens) if t.start < entry["end"] and t.end > entry["start"]]
    if not covered:
        raise ApplyError("the fault's span holds no token")
    first = map_position(old_tokens, new_tokens, covered[0])
    last = map_position(old_tokens, new_tokens, covered[-1])
    if first is None or last is None or last < first:
        raise ApplyError("the fault's tokens have no counterpart in the rewritten line")
    head = entry["start"] - old_tokens[covered[0]].start
    tail = old_tokens[covered[-1]].end - entry["end"]
    start = new_tokens[first].start + head
    end = new_tokens[last].end - tail
    if head and new_tokens[first].text != old_tokens[covered[0]].text:
        raise ApplyError("the fault starts inside a token that was rewritten")
    if tail and new_tokens[last].text != old_tokens[covered[-1]].text:
        raise ApplyError("the fault ends inside a token that was rewritten")
    return start, end


def faulted_line(row, line, kind):
    # The new text of the located line (None to delete it)
    fault = row["fault"]
    if fault["operator"] in operators.DROP_OPERATORS:
        return None
    if line == row["anchor"]["text"]:
        return row["replacement"]
    start, end = respan(row["anchor"]["text"], line, fault, kind)
    try:
        replacement = operators.rederive(fault, line[start:end], kind)
    except operators.OperatorError as error:
        raise ApplyError(f"{fault['operator']}: {error}")
    return line[:start] + replacement + line[end:]


def find_moved(root, row, files):
    # A file that no longer exists: look for the exact anchor line, with context, in other files
    suffix = os.path.splitext(row["file"])[1]
    found = []
    for path in files:
        if not path.endswith(suffix) or path == row["file"]:
            continue
        try:
            with open(os.path.join(root, path), encoding="utf-8") as handle:
                lines = handle.read().split("\n")
        except (OSError, UnicodeDecodeError):
            continue
        for index, line in enumerate(lines):
            if line.strip() == row["anchor"]["text"].strip():
                score = context_score(lines, index, row["anchor"]["before"], row["anchor"]["after"])
                if score >= SCORE_MINIMUM:
                    found.append((path, score))
    if len(found) != 1:
        return None
    return found[0][0]


def plant(root, row, files=()):
    # Applies the row's fault in the tree at root; returns a note of how the line was found
    path = row["file"]
    note = ""
    if not os.path.exists(os.path.join(root, path)):
        moved = find_moved(root, row, files)
        if moved is None:
            raise LocateError(f"{path} does not exist and the line was not found elsewhere")
        note = f"file moved to {moved}, "
        path = moved
    full = os.path.join(root, path)
    with open(full, encoding="utf-8") as handle:
        text = handle.read()
    lines = text.split("\n")
    index, how = locate(lines, row["anchor"])
    new = faulted_line(row, lines[index], operators.file_kind(path))
    if new == lines[index]:
        raise ApplyError(f"the fault leaves line {index + 1} unchanged")
    if new is None:
        del lines[index]
    else:
        lines[index] = new
    with open(full, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    return f"{note}{path}:{index + 1} {how}"
