#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import anchor  # noqa: E402
import table  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
MAX_JOBS = 4
SETTING_KINDS = ("constraints", "flow")


class Job:
    def __init__(self, name, row=None, check=None, build=(), regenerate=()):
        self.name = name
        self.row = row
        self.check = row["check"] if row else check
        self.build = list(row["build"]) if row else list(build)
        self.regenerate = list(row["regenerate"]) if row else list(regenerate)
        self.result = None
        self.detail = ""
        self.seconds = 0.0

    def key(self):
        return (self.check, tuple(self.build), tuple(self.regenerate))


def listed_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-co", "--exclude-standard", "-z"],
                            capture_output=True)
    if result.returncode != 0:
        raise RuntimeError(f"git ls-files failed: {result.stderr.decode().strip()}")
    return [name for name in result.stdout.decode().split("\0") if name]


def copy_tree(root, files, destination):
    for name in files:
        source = os.path.join(root, name)
        if not os.path.lexists(source) or os.path.isdir(source):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)


def make_environment():
    environment = {k: v for k, v in os.environ.items()
                   if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKE_TERMOUT",
                                "MAKE_TERMERR")}
    environment.setdefault("TMPDIR", "/tmp")
    return environment


def run_make(tree, build, goal, log, timeout):
    goal = goal.replace("$(BUILD)", build)
    log.write(f"\n### make {goal}\n")
    log.flush()
    started = time.monotonic()
    process = subprocess.Popen(["make", "-C", tree, "--no-print-directory", f"BUILD={build}", goal],
                               stdout=log, stderr=subprocess.STDOUT, env=make_environment(),
                               start_new_session=True)
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        log.write(f"\n### timed out after {timeout} s\n")
        return None
    log.write(f"\n### exit {code} after {time.monotonic() - started:.0f} s\n")
    return code


def run_job(job, root, files, out, timeout):
    started = time.monotonic()
    folder = os.path.join(out, job.name)
    shutil.rmtree(folder, ignore_errors=True)
    tree = os.path.join(folder, "tree")
    build = os.path.join(folder, "build")
    os.makedirs(tree)
    os.makedirs(build)
    copy_tree(root, files, tree)
    with open(os.path.join(folder, "log.txt"), "w") as log:
        try:
            if job.row:
                try:
                    job.detail = anchor.plant(tree, job.row, files)
                except anchor.ApplyError as error:
                    job.result, job.detail = "cannot apply", str(error)
                    return job
                except anchor.LocateError as error:
                    job.result, job.detail = "cannot locate", str(error)
                    return job
                log.write(f"planted {job.row['fault']['operator']} at {job.detail}\n")
            for goal in job.regenerate + job.build:
                code = run_make(tree, build, goal, log, timeout)
                if code != 0:
                    job.result = "timed out" if code is None else "does not build"
                    job.detail = f"make {goal} " + ("timed out" if code is None else f"exit {code}")
                    job.detail += f", see {job.name}/log.txt"
                    return job
            code = run_make(tree, build, job.check, log, timeout)
            if code is None:
                job.result = "timed out"
            else:
                job.result = "fails" if code else "passes"
            return job
        except OSError as error:
            job.result, job.detail = "cannot run", str(error)
            return job
        finally:
            job.seconds = time.monotonic() - started


def verdict(job, baseline):
    # Line and pass flag of one row, once its baseline is known
    row = job.row
    where = f"{row['check']} {row['fault']['operator']} {job.detail or row['file']}"
    if job.result in ("fails", "passes") and baseline.result != "passes":
        return (f"{row['id']} cannot judge: {row['check']} {baseline.result} without the fault, "
                f"see {baseline.name}/log.txt"), False
    if job.result == "fails":
        return f"{row['id']} caught: {where} ({job.seconds:.0f} s)", True
    if job.result == "passes":
        return f"{row['id']} NOT CAUGHT: {where} ({job.seconds:.0f} s), see {job.name}/log.txt", False
    return f"{row['id']} {job.result}: {row['check']} {row['fault']['operator']} {row['file']}: {job.detail}", False


def table_errors(args, data, root):
    # Errors, and the rows that must not run because they are not committed
    errors = []
    active = [row for row in data["faults"] if row["status"] == "active"]
    if not args.ids:
        if len(active) < args.min_active:
            errors.append(f"{len(active)} active rows, at least {args.min_active} needed")
        settings = [row for row in active if row["kind"] in SETTING_KINDS]
        if len(settings) < args.min_settings:
            errors.append(f"{len(settings)} active rows in constraints or flow settings, "
                          f"at least {args.min_settings} needed")
    if args.uncommitted:
        return errors, set()
    relative = os.path.relpath(os.path.abspath(args.table), root)
    everything = {row["id"] for row in data["faults"]}
    if relative.startswith(".."):
        return errors + [f"{args.table} is outside the repository, so it cannot have been committed"], everything
    try:
        versions = table.committed_versions(root, relative)
        listed = subprocess.run(["git", "-C", root, "cat-file", "-e", f"HEAD:{relative}"],
                                capture_output=True).returncode == 0
        head = table.parse(table.git(root, "show", f"HEAD:{relative}"), f"{relative} at HEAD") if listed else None
    except table.TableError as error:
        return errors + [f"the committed table cannot be read: {error}"], everything
    uncommitted = table.uncommitted_rows(data, head)
    for name in uncommitted:
        errors.append(f"{name} is not committed as it stands, so it is not run; commit the table first")
    errors += table.history_errors(data, versions)
    return errors, set(uncommitted)


def main():
    parser = argparse.ArgumentParser(description="plant each active fault of the table in a copy and "
                                                 "check that its make target catches it")
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "planted", "faults.json"))
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "plant", "run"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each make goal")
    parser.add_argument("--ids", default="", help="comma-separated rows to run (no minimum counts)")
    parser.add_argument("--uncommitted", action="store_true",
                        help="run rows that are not committed yet (never in CI)")
    parser.add_argument("--min-active", type=int, default=3)
    parser.add_argument("--min-settings", type=int, default=1)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    jobs = max(1, min(args.jobs, MAX_JOBS))
    started = time.monotonic()
    try:
        data = table.load(args.table)
        errors, held = table_errors(args, data, root)
        files = listed_files(root)
    except (table.TableError, RuntimeError) as error:
        for line in str(error).splitlines():
            print(f"plant: {line}")
        print("0 passed, 1 failed")
        return 1
    for error in errors:
        print(f"plant: {error}")

    wanted = {name.strip() for name in args.ids.split(",") if name.strip()}
    unknown = wanted - {row["id"] for row in data["faults"]}
    for name in sorted(unknown):
        errors.append(f"no row {name}")
        print(f"plant: no row {name}")
    rows = [row for row in data["faults"] if not wanted or row["id"] in wanted]
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']} {row['status']}, not run: {row['reason']}")
    rows = [row for row in rows if row["status"] == "active" and row["id"] not in held]

    # Each distinct check also runs once without a fault, so that a failure means the fault
    row_jobs = [Job(row["id"], row) for row in rows]
    baselines = {}
    for job in row_jobs:
        if job.key() not in baselines:
            check, build, regenerate = job.key()
            baselines[job.key()] = Job(f"baseline-{len(baselines) + 1}-{check}", check=check,
                                       build=build, regenerate=regenerate)
    passed = 0
    failed = len(errors)
    os.makedirs(out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_job, job, root, files, out, args.timeout): job
                   for job in list(baselines.values()) + row_jobs}
        printed = set()
        finished = set()
        for future in concurrent.futures.as_completed(futures):
            finished.add(future.result().name)
            for job in row_jobs:
                baseline = baselines[job.key()]
                if job.name in printed or job.name not in finished:
                    continue
                if job.result in ("fails", "passes") and baseline.name not in finished:
                    continue
                line, good = verdict(job, baseline)
                print(line, flush=True)
                printed.add(job.name)
                passed += good
                failed += not good
    for baseline in baselines.values():
        if baseline.result != "passes":
            print(f"plant: {baseline.name}: {baseline.result} {baseline.detail}".rstrip())
    print(f"plant: {len(row_jobs)} rows and {len(baselines)} baselines in {time.monotonic() - started:.0f} s, "
          f"logs in {out}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(row_jobs) else 1


if __name__ == "__main__":
    sys.exit(main())
