#!/usr/bin/env python3
"""Mutants of the saturation guard's RTL, each judged by the ECO bench's control run."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

BENCH_FAIL = re.compile(r"^BENCH (FAIL|MISMATCH)")
BENCH_PASS = re.compile(r"^BENCH PASS$")
SUMMARY = re.compile(r"^run \S+: \d+ valid blocks, 0 mismatches$")
CASE_START = re.compile(r"^case (\S+): \d+ lines")
CASE_DONE = re.compile(r"^case (\S+): done, 0 mismatches so far$")
FIRST_FAIL = re.compile(r"BENCH MISMATCH|BENCH FAIL|[Ee]rror|FATAL|[Ff]atal|[Aa]ssert")
DESIGN_PREFIX = "build/eco/guard/src/"
CASE_PREFIX = "guard_"
LINE_WIDTH = 110


class ListError(Exception):
    pass


def read_list(path):
    mutants = []
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                raise ListError(f"{path}:{number}: {len(fields)} fields, expected name, file, original, replacement")
            name, file, original, replacement = fields
            if name in names or name == "unmutated":
                raise ListError(f"{path}:{number}: name {name} is taken")
            if not original or original == replacement:
                raise ListError(f"{path}:{number}: {name} changes nothing in the text")
            names.add(name)
            mutants.append({"name": name, "file": file, "original": original, "replacement": replacement})
    if not mutants:
        raise ListError(f"{path}: no mutants")
    return mutants


def design_files(design, src, prefix):
    # the ECO's design names its files inside the project's own patched copy
    def local(path):
        if not path.startswith(prefix):
            raise ListError(f"design file {path} is not in the patched copy {prefix}")
        return os.path.join(src, path[len(prefix):])
    rtl = [local(path) for path in design["files"]]
    bench = [local(path) for path in design["bench"]["files"]]
    return rtl, bench


def prepare(work, src, prefix, mutant):
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(src, "rtl"), os.path.join(work, "rtl"))

    # the bench reads its cases from the project's path of the patched copy
    cases = os.path.join(work, prefix)
    os.makedirs(cases)
    os.symlink(os.path.abspath(os.path.join(src, "tests")), os.path.join(cases, "tests"))

    if mutant is None:
        return
    if not mutant["file"].startswith("rtl/"):
        raise ListError(f"{mutant['name']}: {mutant['file']} is not an RTL file of the patched copy")
    target = os.path.join(work, mutant["file"])
    if not os.path.isfile(target):
        raise ListError(f"{mutant['name']}: {mutant['file']} not found")
    with open(target) as handle:
        text = handle.read()
    found = text.count(mutant["original"])
    if found != 1:
        raise ListError(f"{mutant['name']}: original text found {found} times in {mutant['file']}")
    changed = text.replace(mutant["original"], mutant["replacement"])
    if changed == text:
        raise ListError(f"{mutant['name']}: the substitution leaves {mutant['file']} unchanged")
    with open(target, "w") as handle:
        handle.write(changed)


# A mutant is caught only on the bench's own verdict. A compile error, a crash, a time-out
# or a run without a verdict leaves it not judged, which fails the check like a survivor.
def judge(log, status, timed_out, baseline_cases):
    lines = log.splitlines()
    first = next((line.strip() for line in lines if FIRST_FAIL.search(line)), "")
    if timed_out:
        return "not judged", "time-out"
    for number, line in enumerate(lines):
        if BENCH_FAIL.match(line):
            case = ""
            for earlier in reversed(lines[:number]):
                if CASE_DONE.match(earlier) or CASE_START.match(earlier):
                    case = CASE_START.match(earlier).group(1) if CASE_START.match(earlier) else ""
                    break
            return "caught", f"{case + ': ' if case else ''}{line.strip()}"
    passed = status == 0 and any(BENCH_PASS.match(line) for line in lines) and any(SUMMARY.match(line) for line in lines)
    if not passed:
        return "not judged", first or (lines[-1].strip() if lines else f"exit {status}, empty log")
    cases = [match.group(1) for match in map(CASE_DONE.match, lines) if match]
    if baseline_cases is not None and cases != baseline_cases:
        return "not judged", f"bench passed after {len(cases)} of {len(baseline_cases)} cases"
    return "survived", ""


def run(name, mutant, args, rtl, bench, baseline_cases):
    work = os.path.join(args.out, name)
    try:
        prepare(work, args.src, args.prefix, mutant)
    except (ListError, OSError) as error:
        return {"name": name, "verdict": "not judged", "line": str(error), "seconds": 0.0, "cases": []}

    local_rtl = [os.path.join(work, os.path.relpath(path, args.src)) if path.startswith(os.path.join(args.src, "rtl") + os.sep)
                 else path for path in rtl]
    command = shlex.split(args.sim) + ["--top", args.top] + [os.path.abspath(path) for path in args.model + local_rtl + bench] \
        + [f"+test={args.test}"] + args.plusarg
    started = time.monotonic()
    timed_out = False
    with open(os.path.join(work, "sim.log"), "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status, timed_out = -1, True
    seconds = time.monotonic() - started
    with open(os.path.join(work, "sim.log"), errors="replace") as log:
        text = log.read().split("\n", 1)[-1]
    verdict, line = judge(text, status, timed_out, baseline_cases)
    cases = [match.group(1) for match in map(CASE_DONE.match, text.splitlines()) if match]
    return {"name": name, "verdict": verdict, "line": line, "seconds": seconds, "cases": cases}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True, help="mutants, tab-separated: name, file, original, replacement")
    parser.add_argument("--src", required=True, help="the patched copy (rtl, tb, tests)")
    parser.add_argument("--design", required=True, help="the ECO's design description, for the RTL and bench files")
    parser.add_argument("--model", action="append", default=[], help="a cell or macro model the RTL needs")
    parser.add_argument("--sim", required=True, help="the simulator's command, without files")
    parser.add_argument("--test", default="control")
    parser.add_argument("--plusarg", action="append", default=[], help="a further plusarg of the bench, such as +period_ns=0.888")
    parser.add_argument("--prefix", default=DESIGN_PREFIX,
                        help="the patched copy's path in the design description, where the bench also reads its cases")
    parser.add_argument("--cases", default=CASE_PREFIX, help="the start of the names of the cases that the unmutated run must pass")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=600.0)
    args = parser.parse_args()
    if not args.prefix.endswith("/"):
        args.prefix += "/"
    label = f"{args.cases.rstrip('_')} mutants"

    try:
        mutants = read_list(args.list)
        with open(args.design) as handle:
            design = json.load(handle)
        rtl, bench = design_files(design, args.src, args.prefix)
        args.top = design["bench"]["top"]
        for path in rtl + bench + args.model:
            if not os.path.isfile(path):
                raise ListError(f"{path} is missing")
    except (ListError, OSError, KeyError, ValueError) as error:
        print(f"{label}: FAIL {error}")
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    started = time.monotonic()

    baseline = run("unmutated", None, args, rtl, bench, None)
    own_cases = [case for case in baseline["cases"] if case.startswith(args.cases)]
    kind = args.cases.rstrip("_")
    print(f"unmutated: {baseline['verdict'] if baseline['verdict'] != 'survived' else 'passed'}, "
          f"{len(baseline['cases'])} cases, {len(own_cases)} {kind} cases, {baseline['seconds']:.0f} s")
    if baseline["verdict"] != "survived" or not own_cases:
        print(f"{label}: FAIL the unmutated copy does not pass the bench with its {kind} cases: {baseline['line']}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, mutant["name"], mutant, args, rtl, bench, baseline["cases"]) for mutant in mutants]
        results = [future.result() for future in futures]

    width = max(len(result["name"]) for result in results)
    print(f"{'mutant':<{width}}  {'verdict':<10}  first failing line")
    for result in results:
        print(f"{result['name']:<{width}}  {result['verdict']:<10}  {result['line'][:LINE_WIDTH]}")
    with open(os.path.join(args.out, "results.tsv"), "w") as handle:
        for result in results:
            handle.write(f"{result['name']}\t{result['verdict']}\t{result['line']}\n")

    counts = {verdict: sum(result["verdict"] == verdict for result in results)
              for verdict in ("caught", "survived", "not judged")}
    passed = counts["caught"] == len(results)
    print(f"{label}: {counts['caught']} caught, {counts['survived']} survived, {counts['not judged']} not judged "
          f"of {len(results)}, {time.monotonic() - started:.0f} s, {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
