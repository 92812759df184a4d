#!/usr/bin/env python3
"""Runs the top-level testbench cases of one list and prints one line per case and the totals."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def read_cases(path, wanted):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 2:
                sys.exit(f"{path}:{number}: a case needs a name and its lists")
            name, lists, arguments = fields[0], fields[1].split(","), fields[2:]
            if wanted in lists:
                cases.append((name, arguments))
    return cases


def run_case(binary, name, arguments, out_dir, wall_limit):
    log_path = os.path.join(out_dir, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            completed = subprocess.run([binary, f"+case={name}"] + arguments, stdout=log, stderr=subprocess.STDOUT,
                                       timeout=wall_limit)
            code = completed.returncode
        except subprocess.TimeoutExpired:
            code = "wall-clock time-out"
    elapsed = time.time() - start
    with open(log_path) as log:
        text = log.read()
    match = re.search(r"^CASE (\S+): (PASS|FAIL) \((\d+) checks passed, (\d+) failed\)", text, re.M)
    if code != 0:
        return name, False, f"exit {code}", elapsed
    if not match or match.group(1) != name:
        return name, False, "no result line", elapsed
    simulated = re.search(r"\$finish at ([0-9.]+\s*\w+)", text)
    detail = f"{match.group(3)} checks passed, {match.group(4)} failed"
    if simulated:
        detail += f", {simulated.group(1)} simulated"
    latency = re.search(r"^LATENCY (\S+): (PASS|FAIL) \((.*)\)$", text, re.M)
    if latency and latency.group(1) == name:
        detail += f"; latency {latency.group(2)}: {latency.group(3)}"
    return name, match.group(2) == "PASS", detail, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "..", "tests", "cases", "tb", "cases.txt"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--wall-limit", type=float, default=3600.0)
    options = parser.parse_args()

    cases = read_cases(options.cases, options.list)
    if not cases:
        print(f"no case in list {options.list}")
        print("0 passed, 1 failed")
        return 1
    if not os.access(options.binary, os.X_OK):
        print(f"{options.binary} is not built")
        print(f"0 passed, {len(cases)} failed")
        return 1
    os.makedirs(options.out, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, options.binary, name, arguments, options.out, options.wall_limit)
                   for name, arguments in cases]
        for future in futures:
            name, passed, detail, elapsed = future.result()
            results.append(passed)
            print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}, {elapsed:.0f} s ({options.out}/{name}.log)",
                  flush=True)

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
