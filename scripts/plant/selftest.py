#!/usr/bin/env python3
import copy
import os
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import anchor  # noqa: E402
import operators  # noqa: E402
import table  # noqa: E402

FAILURES = []


def expect(condition, message):
    if not condition:
        FAILURES.append(message)


def raises(function, error, message):
    try:
        function()
    except error:
        return
    FAILURES.append(message)


def make_row(identifier, path, lines, index, operator, check, occurrence=0):
    kind = operators.file_kind(path)
    sites = [s for s in operators.line_sites(path, lines).get(index, []) if s["operator"] == operator]
    fault = sites[occurrence]
    before, after = anchor.context_of(lines, index)
    return {"id": identifier, "file": path, "kind": kind,
            "anchor": {"text": lines[index], "before": before, "after": after},
            "fault": fault, "replacement": operators.apply_site(lines[index], fault), "check": check,
            "build": [], "regenerate": [], "status": "active", "reason": "",
            "drawn": {"seed": 1, "attempt": 1, "commit": "none", "line": index + 1}}


# OPERATORS

RTL = """module toy (
  input  logic       clock,
  input  logic       reset,
  input  logic [7:0] count,
  output logic       full,
  output logic [7:0] word
);
  localparam int LIMIT = 8;
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      full <= 1'b0;
      word <= '0;
    end else begin
      full <= count >= 8'd12 && !reset;
      word <= {count[3:0], count[7:4]};
    end
endmodule""".split("\n")


def test_operators():
    sites = operators.line_sites("toy.sv", RTL)
    names = {index: {s["operator"] for s in found} for index, found in sites.items()}
    expect(names.get(9) == {"invert_condition"}, f"if (reset) line: {names.get(9)}")
    expect({"drop_reset_term", "constant_off_by_one"} <= names.get(10, set()), f"reset term: {names.get(10)}")
    expect("drop_reset_term" not in names.get(13, set()), "a term outside the reset branch is not a reset term")
    expect({"swap_comparison", "constant_off_by_one", "negate_signal", "zero_signal"} <= names.get(13, set()),
           f"comparison line: {names.get(13)}")
    expect("swap_concat" in names.get(14, set()), f"concatenation line: {names.get(14)}")
    expect(7 not in sites or "negate_signal" not in names[7], "parameters are not signals")
    comparison = [s for s in sites[13] if s["operator"] == "swap_comparison"][0]
    expect(operators.apply_site(RTL[13], comparison) == "      full <= count > 8'd12 && !reset;",
           "swap_comparison turns >= into >")
    concat = [s for s in sites[14] if s["operator"] == "swap_concat"][0]
    expect(operators.apply_site(RTL[14], concat) == "      word <= {count[7:4], count[3:0]};",
           "swap_concat swaps neighbours")
    expect(operators.shifted_constant("4'hF")[0] == "4'hE", "a full-width constant steps down")
    expect(operators.shifted_constant("32'hFFFF_FFFE")[0] == "32'hFFFFFFFF", "sized hex constant")
    expect(operators.shifted_constant("0x1Fu")[0] == "0x20u", "C++ hex constant keeps its suffix")
    code = ["  if (used + bits > kBodyBits) close(bank);", "  std::array<uint64_t, 64> words{};"]
    model = operators.line_sites("toy.cpp", code)
    expect(1 not in model, "template arguments are not constants")
    expect("swap_comparison" in {s["operator"] for s in model.get(0, [])}, "C++ comparison")
    lpf = ['LOCATE COMP "led[0]" SITE "AL28";', 'FREQUENCY NET "core_clk" 100 MHZ;']
    constraint = operators.line_sites("toy.lpf", lpf, {"free_ball": lambda ball: "AM30"})
    expect({s["operator"] for s in constraint[0]} == {"change_locate", "drop_constraint"}, "LOCATE line")
    frequency = [s for s in constraint[1] if s["operator"] == "change_frequency"][0]
    expect(frequency["replacement"] == "90", "frequency lowered by a tenth")


# LOCATE

def test_locate():
    row = make_row("P001", "toy.sv", RTL, 13, "swap_comparison", "check")
    expect(anchor.locate(RTL, row["anchor"]) == (13, "exact"), "exact line")

    moved = RTL[:2] + ["  // inserted", "", "  // lines"] + RTL[2:]
    expect(anchor.locate(moved, row["anchor"]) == (16, "exact"), "line moved by three")

    renamed = [line.replace("count", "level") for line in RTL]
    index, how = anchor.locate(renamed, row["anchor"])
    expect((index, how) == (13, "rewritten"), f"renamed signal found at {index} ({how})")
    new = anchor.faulted_line(row, renamed[index], "rtl")
    expect(new == "      full <= level > 8'd12 && !reset;", f"fault follows the rename: {new}")

    negate = make_row("P002", "toy.sv", RTL, 13, "negate_signal", "check")
    expect(anchor.faulted_line(negate, renamed[13], "rtl") == "      full <= ~level >= 8'd12 && !reset;",
           "negation follows the renamed signal")

    rewritten = list(RTL)
    rewritten[13] = "      full <= (count >= 8'd12) && !reset && !hold;"
    index, _ = anchor.locate(rewritten, row["anchor"])
    expect(anchor.faulted_line(row, rewritten[index], "rtl") ==
           "      full <= (count > 8'd12) && !reset && !hold;", "fault follows a light rewrite")

    gone = list(RTL)
    gone[13] = "      full <= fifo_level_q[7] | overflow;"
    raises(lambda: anchor.locate(gone, row["anchor"]), anchor.LocateError, "weak match must be refused")

    changed = list(RTL)
    changed[13] = "      full <= count == 8'd12 && !reset;"
    raises(lambda: anchor.faulted_line(row, changed[13], "rtl"), anchor.ApplyError,
           "a comparison that changed operator cannot take the same swap")

    twin = ["a <= b;", "x <= y;", "a <= b;", "x <= y;"]
    entry = {"text": "a <= b;", "before": [], "after": ["x <= y;"]}
    raises(lambda: anchor.locate(twin, entry), anchor.LocateError, "equal twins must be refused")


# TABLE

def test_table():
    row = make_row("P001", "toy.sv", RTL, 13, "swap_comparison", "check")
    expect(table.row_errors(row) == [], f"good row: {table.row_errors(row)}")
    bad = copy.deepcopy(row)
    bad["status"], bad["reason"] = "retired", "not caught"
    expect(table.row_errors(bad), "retiring for any reason but the two must be refused")
    bad["reason"] = "does not build: width error after the edit"
    expect(table.row_errors(bad) == [], "retired for not building")
    bad["status"], bad["reason"] = "equivalent", ""
    expect(table.row_errors(bad), "an equivalent row needs its argument")
    bad = copy.deepcopy(row)
    bad["replacement"] = "      full <= 1'b1;"
    expect(table.row_errors(bad), "a replacement that does not follow from the fault")

    old = {"faults": [row]}
    expect(table.history_errors({"faults": []}, [("abc", old)]), "a removed row must be refused")
    moved = copy.deepcopy(row)
    moved["file"] = "rtl/other.sv"
    expect(table.history_errors({"faults": [moved]}, [("abc", old)]) == [], "a row may follow its line")
    redrawn = copy.deepcopy(row)
    redrawn["drawn"]["line"] = 5
    expect(table.history_errors({"faults": [redrawn]}, [("abc", old)]), "the draw record never changes")
    expect(table.uncommitted_rows(old, None) == ["P001"], "no committed table")


# RUN

MAKEFILE = """caught-check:
\tgrep -q "count >= 8'd12" toy.sv

blind-check:
\ttrue
"""


def test_run(work):
    # A toy repository: one row caught, one missed, one that cannot be located, one not committed
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "toy.sv"), "w") as handle:
        handle.write("\n".join(RTL) + "\n")
    with open(os.path.join(work, "Makefile"), "w") as handle:
        handle.write(MAKEFILE)
    rows = [make_row("P001", "toy.sv", RTL, 13, "swap_comparison", "caught-check"),
            make_row("P002", "toy.sv", RTL, 14, "swap_concat", "blind-check"),
            make_row("P003", "toy.sv", RTL, 10, "drop_reset_term", "caught-check")]
    rows[2]["anchor"]["text"] = "      flag <= hold_q ^ level_q;"
    rows[2]["fault"] = {"operator": "drop_reset_term", "start": 0, "end": len(rows[2]["anchor"]["text"]),
                        "original": rows[2]["anchor"]["text"], "replacement": None}
    path = os.path.join(work, "faults.json")
    table.save(path, {"faults": rows})
    environment = dict(os.environ, GIT_AUTHOR_NAME="plant", GIT_AUTHOR_EMAIL="plant@localhost",
                       GIT_COMMITTER_NAME="plant", GIT_COMMITTER_EMAIL="plant@localhost")
    for command in (["init", "-q"], ["add", "-A"], ["commit", "-q", "-m", "toy"]):
        subprocess.run(["git", "-C", work, *command], check=True, env=environment, capture_output=True)
    late = make_row("P004", "toy.sv", RTL, 9, "invert_condition", "caught-check")
    table.save(path, {"faults": rows + [late]})

    result = subprocess.run([sys.executable, os.path.join(HERE, "run.py"), "--root", work, "--table", path,
                             "--out", os.path.join(work, "out"), "--min-active", "0", "--min-settings", "0",
                             "--timeout", "60"], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    expect(result.returncode == 1, f"run must fail, exit {result.returncode}")
    expect(any(line.startswith("P001 caught") for line in lines), "P001 caught")
    expect(any(line.startswith("P002 NOT CAUGHT") for line in lines), "P002 not caught")
    expect(any(line.startswith("P003 cannot locate") for line in lines), "P003 cannot be located")
    expect(any("P004 is not committed" in line for line in lines), "P004 is not committed")
    expect(lines and lines[-1] == "1 passed, 3 failed", f"summary: {lines[-1] if lines else ''}")
    with open(os.path.join(work, "toy.sv")) as handle:
        expect(handle.read().split("\n")[:-1] == RTL, "the working tree must be left alone")
    if FAILURES:
        print(result.stdout + result.stderr)


def main():
    work = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join("build", "plant", "selftest"))
    for test in (test_operators, test_locate, test_table, lambda: test_run(work)):
        try:
            test()
        except Exception as error:  # a crash is a failure, not a skip
            FAILURES.append(f"{getattr(test, '__name__', 'run')}: {type(error).__name__}: {error}")
    for failure in FAILURES:
        print(f"plant selftest: FAIL: {failure}")
    print(f"plant selftest: {'FAIL' if FAILURES else 'PASS'}")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
