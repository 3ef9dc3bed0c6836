import json
import os
import re
import subprocess

import operators

STATUSES = ("active", "equivalent", "retired")
RETIRE_REASONS = ("does not build", "logic deleted")
FIELDS = ("id", "file", "kind", "anchor", "fault", "replacement", "check", "build", "regenerate",
          "status", "reason", "drawn")
FIXED = ("id", "kind", "drawn")      # never change once committed


class TableError(Exception):
    pass


def load(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return parse(handle.read(), path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")


def parse(text, name):
    try:
        data = json.loads(text)
    except ValueError as error:
        raise TableError(f"{name}: not valid JSON ({error})")
    if not isinstance(data, dict) or not isinstance(data.get("faults"), list):
        raise TableError(f"{name}: expected an object with a 'faults' list")
    errors = []
    seen = set()
    for number, row in enumerate(data["faults"], 1):
        errors += [f"{name}: row {number}: {e}" for e in row_errors(row)]
        if isinstance(row, dict):
            if row.get("id") in seen:
                errors.append(f"{name}: row {number}: id {row.get('id')} used twice")
            seen.add(row.get("id"))
    if errors:
        raise TableError("\n".join(errors))
    return data


def row_errors(row):
    if not isinstance(row, dict):
        return ["not an object"]
    errors = [f"no field '{field}'" for field in FIELDS if field not in row]
    if errors:
        return errors
    if not re.fullmatch(r"P\d{3,}", str(row["id"])):
        errors.append(f"id '{row['id']}' is not P followed by digits")
    if row["kind"] not in operators.OPERATORS:
        errors.append(f"kind '{row['kind']}' unknown")
    elif row["fault"].get("operator") not in operators.OPERATORS[row["kind"]]:
        errors.append(f"operator '{row['fault'].get('operator')}' is not one of the {row['kind']} operators")
    anchor = row["anchor"]
    if not (isinstance(anchor, dict) and isinstance(anchor.get("text"), str)
            and isinstance(anchor.get("before"), list) and isinstance(anchor.get("after"), list)):
        errors.append("anchor needs text, before and after")
    for field in ("start", "end", "original", "replacement"):
        if field not in row["fault"]:
            errors.append(f"fault has no '{field}'")
    if not isinstance(row["check"], str) or not row["check"] or row["check"] == "plant-check":
        errors.append(f"check '{row['check']}' is not a make target of its own")
    for field in ("build", "regenerate"):
        if not isinstance(row[field], list) or not all(isinstance(goal, str) for goal in row[field]):
            errors.append(f"{field} must be a list of make goals")
    status, reason = row["status"], row["reason"]
    if status not in STATUSES:
        errors.append(f"status '{status}' is not one of {', '.join(STATUSES)}")
    elif status == "equivalent" and len(str(reason).split()) < 5:
        errors.append("an equivalent fault needs the argument for its equivalence as the reason")
    elif status == "retired" and not str(reason).startswith(RETIRE_REASONS):
        errors.append(f"a retired row's reason must begin with '{RETIRE_REASONS[0]}' or '{RETIRE_REASONS[1]}'")
    if not errors and isinstance(anchor, dict) and row["fault"]["operator"] not in operators.DROP_OPERATORS:
        expected = operators.apply_site(anchor["text"], row["fault"])
        if expected != row["replacement"]:
            errors.append("replacement does not follow from the anchor line and the fault")
    return errors


def save(path, data):
    text = json.dumps(data, indent=2, ensure_ascii=False) + "\n"
    parse(text, path)
    temporary = path + ".new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(temporary, path)


# HISTORY

def git(root, *arguments):
    result = subprocess.run(["git", "-C", root, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise TableError(f"git {' '.join(arguments)}: {result.stderr.strip() or 'failed'}")
    return result.stdout


def committed_versions(root, relative):
    # The table at HEAD and at every earlier commit that changed it, newest first
    commits = git(root, "log", "--format=%H", "--", relative).split()
    versions = []
    for commit in commits:
        try:
            text = git(root, "show", f"{commit}:{relative}")
        except TableError:
            continue
        versions.append((commit[:12], parse(text, f"{relative} at {commit[:12]}")))
    return versions


def history_errors(current, versions):
    # Rows are only ever added: every committed row stays, with its identity unchanged
    errors = []
    rows = {row["id"]: row for row in current["faults"]}
    for commit, data in versions:
        for old in data["faults"]:
            new = rows.get(old["id"])
            if new is None:
                errors.append(f"{old['id']} (committed in {commit}) has been removed from the table")
                continue
            for field in FIXED:
                if new[field] != old[field]:
                    errors.append(f"{old['id']}: field '{field}' differs from the version in {commit}")
            if new["fault"]["operator"] != old["fault"]["operator"]:
                errors.append(f"{old['id']}: operator differs from the version in {commit}")
            if old["status"] != "active" and new["status"] == "active":
                errors.append(f"{old['id']}: was {old['status']} in {commit}, active again")
    return errors


def uncommitted_rows(current, head):
    # Active rows absent from the committed table or changed since
    committed = {row["id"]: row for row in head["faults"]} if head else {}
    return [row["id"] for row in current["faults"]
            if row["status"] == "active" and committed.get(row["id"]) != row]
