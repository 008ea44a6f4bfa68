#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LIMIT = "(limit every mutant killed)"

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="patched copy with rtl/ahe.f and tb/ahe_tb.f")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--seed", action="append", type=int, default=[], help="bench seed; a mutant must fail at each")
parser.add_argument("patches", nargs="*")
arguments = parser.parse_args()

command = os.environ.get("SIM_COMMAND", "")
root = Path.cwd()
source = Path(arguments.source)
work = Path(arguments.work)
lists = [Path("rtl/ahe.f"), Path("tb/ahe_tb.f")]


def targets(patch):
    names = re.findall(r"^\+\+\+ (\S+)", Path(patch).read_text(), re.MULTILINE)
    return [Path(*Path(name).parts[1:]) for name in names]


# copy, mutant and file lists
def prepare(name, patch):
    folder = root / work / name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)

    if patch:
        with open(patch) as text:
            applied = subprocess.run(["patch", "-d", str(folder), "-p1", "--forward", "--quiet",
                                      "--no-backup-if-mismatch"], stdin=text, capture_output=True, text=True)
        if applied.returncode != 0:
            return None, "the patch does not apply: " + (applied.stdout + applied.stderr).strip().splitlines()[0]
        changed = targets(patch)
        if not changed:
            return None, "the patch names no file"
        for path in changed:
            if (folder / path).read_bytes() == (source / path).read_bytes():
                return None, f"the patch leaves {path} as it was"
    else:
        changed = []

    # Every source must come from this folder, so that no mutant runs on the
    # unmutated files.
    prefixes = [str(source).rstrip("/") + "/", str(root / source) + "/", str(source.resolve()) + "/"]
    entries = []
    for list_path in lists:
        rewritten = []
        for line in (folder / list_path).read_text().splitlines():
            entry = line.strip()
            if not entry or entry.startswith(("//", "#")):
                rewritten.append(line)
                continue
            moved = [str(folder / entry[len(prefix):]) for prefix in prefixes if entry.startswith(prefix)]
            if not moved:
                return None, f"{entry} in {list_path} lies outside {source}"
            rewritten.append(moved[0])
            entries.append(moved[0])
        (folder / list_path).write_text("\n".join(rewritten) + "\n")
    for path in changed:
        if str(folder / path) not in entries:
            return None, f"{path} is in no file list"

    models = [str(root / model) for model in arguments.model]
    (folder / "files.f").write_text("\n".join(models + entries) + "\n")
    return folder, ""


def simulate(folder, seed):
    log = folder / f"run_seed{seed}.log"
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(["bash", "-c", f"{command} +seed={seed}"], cwd=folder, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    results = [line.strip() for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if line.startswith("FAIL ")]
    relative = os.path.relpath(log, root)
    started = [line.split() for line in lines if line.startswith("TEST ")]

    # only the bench's own failure kills a mutant
    if status is None:
        return "error", seconds, f"no result within {arguments.timeout} s, see {relative}"
    if started and (len(started[0]) < 4 or started[0][2] != "seed" or started[0][3] != str(seed)):
        return "error", seconds, f"the bench did not take seed {seed} ({' '.join(started[0])}), see {relative}"
    if "BENCH FAIL" in results:
        return "failed", seconds, failures[0] if failures else "BENCH FAIL"
    if results and results[-1] == "BENCH PASS" and status == 0:
        return "passed", seconds, "BENCH PASS"
    if not any(line.startswith("TEST ") for line in lines):
        errors = [line for line in lines if "error" in line.lower()]
        first = errors[0].strip() if errors else f"exit {status}"
        return "error", seconds, f"the bench did not start ({first}), see {relative}"
    return "error", seconds, f"no bench result, exit {status}, see {relative}"


# one copy a mutant, run at every seed
def run(name, patch):
    folder, problem = prepare(name, patch)
    if folder is None:
        return [("error", 0.0, problem)] * len(seeds)
    return [simulate(folder, seed) for seed in seeds]


def verdict(outcomes):
    kinds = [outcome for outcome, _, _ in outcomes]
    if "error" in kinds:
        return "error"
    return "killed" if all(kind == "failed" for kind in kinds) else "survived"


def show(label, outcomes):
    for seed, (outcome, seconds, detail) in zip(seeds, outcomes):
        print(f"  seed {seed:<4}{outcome:<8}{label:<30}{seconds:6.1f} s  {detail}", flush=True)


if not command:
    print(f"CHECK eco_mutants FAIL no simulator command SIM_COMMAND {LIMIT}")
    sys.exit(1)
if not arguments.patches:
    print(f"CHECK eco_mutants FAIL no mutants {LIMIT}")
    sys.exit(1)
seeds = arguments.seed or [1]
if len(set(seeds)) != len(seeds):
    print(f"CHECK eco_mutants FAIL a seed is given twice {LIMIT}")
    sys.exit(1)
work.mkdir(parents=True, exist_ok=True)

# unmutated copy first, which must pass at every seed
outcomes = run("unmutated", None)
show("unmutated", outcomes)
if any(outcome != "passed" for outcome, _, _ in outcomes):
    print(f"CHECK eco_mutants FAIL the unmutated copy does not pass the bench at every seed {LIMIT}")
    sys.exit(1)

# mutants
names = [Path(patch).stem for patch in arguments.patches]
if len(set(names)) != len(names):
    print(f"CHECK eco_mutants FAIL two mutants have one name {LIMIT}")
    sys.exit(1)
# a mutant is killed only when the bench fails at every seed
tally = {"killed": 0, "survived": 0, "error": 0}
start = time.monotonic()
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    for name, outcomes in zip(names, pool.map(run, names, arguments.patches)):
        result = verdict(outcomes)
        tally[result] += 1
        print(f"{result:<9}{name:<30}{sum(seconds for _, seconds, _ in outcomes):6.1f} s", flush=True)
        show(name, outcomes)
wall = time.monotonic() - start

total = len(names)
seed_list = ", ".join(str(seed) for seed in seeds)
summary = f"{tally['killed']} of {total} killed at seed{'s' if len(seeds) > 1 else ''} {seed_list}"
print(f"mutants: {total} at {len(seeds)} seed{'s' if len(seeds) > 1 else ''} in {wall:.1f} s, {arguments.jobs} at once")
if tally["killed"] == total:
    print(f"CHECK eco_mutants PASS {summary} {LIMIT}")
    sys.exit(0)
errors = f"{tally['error']} error" + ("" if tally["error"] == 1 else "s")
print(f"CHECK eco_mutants FAIL {summary}, {tally['survived']} survived, {errors} {LIMIT}")
sys.exit(1)
