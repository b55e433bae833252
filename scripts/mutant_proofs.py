#!/usr/bin/env python3
"""Proves surviving mutants equivalent to the RTL, one SymbiYosys run per case in formal/mutants/cases.toml."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "formal", "mutants", "cases.toml")
ICG_MODEL = "formal/mutants/icg_model.sv"
TOOLS = ["yosys", "sby", "yices-smt2"]
FIELDS = {"name", "source", "line", "module", "original", "mutated", "harness", "top", "files", "depth",
          "seconds", "expect"}


class CaseError(Exception):
    pass


def check_tools():
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        raise SystemExit("mutant proofs: missing tools: " + ", ".join(missing))
    probe = subprocess.run(["yosys", "-q", "-p", "help read_slang"], capture_output=True, text=True)
    if probe.returncode != 0:
        raise SystemExit("mutant proofs: this Yosys has no read_slang")


def load_cases():
    with open(CASES, "rb") as handle:
        cases = tomllib.load(handle)["case"]
    for case in cases:
        unknown = set(case) - FIELDS
        missing = FIELDS - set(case)
        if unknown or missing:
            raise SystemExit("%s: case %s: unknown %s, missing %s" % (CASES, case.get("name"), sorted(unknown),
                                                                        sorted(missing)))
        if case["expect"] not in ("proved", "counterexample"):
            raise SystemExit("%s: case %s: expect must be proved or counterexample" % (CASES, case["name"]))
    return cases


# Mutated copy

def write_mutant(case, work):
    with open(os.path.join(ROOT, case["source"])) as handle:
        lines = handle.read().split("\n")
    # The report names the first line of a statement, which may run on over several lines
    first = case["line"] - 1
    last = first
    while last < len(lines) - 1 and ";" not in lines[last]:
        last += 1
    places = [i for i in range(first, min(last + 1, len(lines))) if case["original"] in lines[i]]
    if len(places) != 1 or lines[places[0]].count(case["original"]) != 1:
        raise CaseError("the statement at %s:%d does not hold '%s' exactly once" % (case["source"], case["line"],
                                                                                  case["original"]))
    lines[places[0]] = lines[places[0]].replace(case["original"], case["mutated"])

    header = re.compile(r"^module\s+%s\b" % re.escape(case["module"]))
    headers = [i for i, line in enumerate(lines) if header.match(line)]
    if len(headers) != 1:
        raise CaseError("%s: module %s not declared exactly once" % (case["source"], case["module"]))
    lines[headers[0]] = header.sub("module %s_mutant" % case["module"], lines[headers[0]])

    name = os.path.basename(case["source"]).replace(".sv", "_mutant.sv")
    with open(os.path.join(work, name), "w") as handle:
        handle.write("\n".join(lines))
    return name


def write_sby(case, work, mutant):
    sources = [ICG_MODEL] + case["files"] + [case["harness"]]
    for path in sources:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CaseError("missing file %s" % path)
        shutil.copy(os.path.join(ROOT, path), work)
    names = [os.path.basename(path) for path in sources[:-1]] + [mutant, os.path.basename(case["harness"])]
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write("[options]\nmode prove\ndepth %d\nmulticlock on\n\n" % case["depth"])
        handle.write("[engines]\nsmtbmc yices\n\n")
        handle.write("[script]\nread_slang %s --top %s\nprep -top %s\n\n" % (" ".join(names), case["top"],
                                                                             case["top"]))
        handle.write("[files]\n%s\n" % "\n".join(names))


# Proof run and verdict

def run_sby(case, work):
    log_path = os.path.join(work, "sby.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=case["seconds"])
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CaseError("time-out after %d s" % case["seconds"])
    seconds = time.monotonic() - start
    with open(log_path) as log:
        text = log.read()
    return text, process.returncode, seconds


def judge(case, text, returncode, seconds):
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if not done:
        raise CaseError("sby ended without a verdict (exit %d)" % returncode)
    status = done[-1][0]
    if case["expect"] == "proved":
        if status == "PASS" and returncode == 0 and "successful proof by k-induction" in text:
            return "proved by k-induction (depth %d, %.0f s)" % (case["depth"], seconds)
        raise CaseError("not proved: sby says %s" % status)
    failed = re.search(r"failed assertion (\S+) at *(\S*) step (\d+)", text)
    if status == "FAIL" and "counterexample trace [basecase]" in text and failed:
        where = failed.group(2) or failed.group(1)
        return "counterexample as expected, %s at step %s (%.0f s)" % (where, failed.group(3), seconds)
    raise CaseError("no counterexample: sby says %s" % status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("names", nargs="*", help="cases to run (default: all)")
    args = parser.parse_args()

    check_tools()
    cases = load_cases()
    if args.names:
        unknown = set(args.names) - {case["name"] for case in cases}
        if unknown:
            raise SystemExit("mutant proofs: unknown cases: " + ", ".join(sorted(unknown)))
        cases = [case for case in cases if case["name"] in args.names]

    results = []
    for case in cases:
        work = os.path.join(args.build, case["name"])
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        try:
            mutant = write_mutant(case, work)
            write_sby(case, work, mutant)
            verdict = "PASS  %s: %s" % (case["name"], judge(case, *run_sby(case, work)))
        except CaseError as error:
            verdict = "FAIL  %s: %s (%s)" % (case["name"], error, os.path.relpath(work, ROOT))
        print(verdict, flush=True)
        results.append(verdict)

    failed = [line for line in results if line.startswith("FAIL")]
    print("mutant proofs: %d of %d cases as expected" % (len(results) - len(failed), len(results)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
