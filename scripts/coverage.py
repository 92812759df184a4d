#!/usr/bin/env python3
"""Line coverage of the RTL by the unit testbenches and the top-level smoke cases, measured with Verilator."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

UNIT_FLAGS = ["-O2"]
TOP_FLAGS = ["-O3", "--output-split", "20000", "--output-split-cfuncs", "2000", "-Wno-TIMESCALEMOD",
             "--x-assign", "unique", "--x-initial", "unique",
             "-CFLAGS", f"-std=c++17 -O2 -I{ROOT}/model -I{ROOT}/tb/top"]

UNIT_PASS = [r"^PASS\b"]
UNIT_FAIL = [r"^ERROR", r"^FAIL"]
COUNT_PASS = [r"^[0-9]+ passed, 0 failed"]

COMMON = "rtl/common/"
SECDED = ["rtl/common/secded_pkg.sv", "rtl/common/secded_enc.sv", "rtl/common/secded_dec.sv"]
CRC = ["rtl/common/crc32_pkg.sv", "rtl/common/crc32_word.sv"]
EBR = [COMMON + name for name in ("ebr_tile.sv", "ebr_4kx4.sv", "ebr_2kx9.sv", "ebr_1kx18.sv", "ebr_512x36.sv")]
FIFO = ["rtl/common/tmr_vote.sv", "rtl/common/sync_bits.sv"] + EBR + \
    [COMMON + name for name in ("dc_fifo_write_copy.sv", "dc_fifo_read_copy.sv", "dc_fifo.sv")]
PULSE = ["rtl/common/tmr_vote.sv", "rtl/common/sync_bits.sv", "rtl/common/pulse_sync_source_copy.sv",
         "rtl/common/pulse_sync_destination_copy.sv", "rtl/common/pulse_sync.sv"]
ETH = ["rtl/nic_pkg.sv", "rtl/common/secded_pkg.sv", "rtl/common/crc32_pkg.sv", "rtl/common/tmr_vote.sv",
       "rtl/common/sync_bits.sv"] + [COMMON + name for name in (
           "ebr_tile.sv", "ebr_512x36.sv", "ebr_1kx18.sv", "ebr_2kx9.sv", "ebr_4kx4.sv", "dc_fifo_write_copy.sv",
           "dc_fifo_read_copy.sv", "dc_fifo.sv")] + ["rtl/eth/" + name for name in (
               "nic_eth_pkg.sv", "nic_eth_residue.sv", "nic_eth_tx_copy.sv", "nic_eth_tx.sv", "nic_eth_rx_copy.sv",
               "nic_eth_rx.sv", "nic_eth_core_copy.sv", "nic_eth_port.sv")]
TAG = ["rtl/nic_pkg.sv"] + SECDED + ["rtl/common/tmr_vote.sv", "rtl/common/sync_bits.sv"] + \
    [COMMON + name for name in ("ebr_tile.sv", "ebr_4kx4.sv", "ebr_2kx9.sv", "ebr_1kx18.sv", "ebr_512x36.sv",
                                "dc_fifo_write_copy.sv", "dc_fifo_read_copy.sv", "dc_fifo.sv")] + \
    ["rtl/tag/" + name for name in ("tag_pkg.sv", "tag_control_copy.sv", "tag_datapath.sv", "tag_engine.sv",
                                    "tag_unit.sv")]
GLUE = ["rtl/nic_pkg.sv", "rtl/common/secded_pkg.sv", "rtl/regs/regs_pkg.sv", "rtl/common/tmr_vote.sv",
        "rtl/common/sync_bits.sv", "rtl/common/secded_enc.sv", "rtl/common/secded_dec.sv", "rtl/common/ebr_tile.sv",
        "rtl/common/ebr_512x36.sv", "sim/prim/DP16KD.v"]
TOP_IO = ["rtl/common/tmr_vote.sv", "rtl/common/sync_bits.sv"] + ["rtl/top/" + name + ".sv" for name in (
    "nic_clocks", "nic_ddr_sync", "nic_ddr_sync_copy", "nic_io_link", "nic_io_rgmii", "nic_io_sram", "nic_reset_sync",
    "nic_reset_sync_copy", "nic_sram_pin_copy", "nic_top")] + \
    ["tb/unit/top/nic_core_loopback.sv", "tb/unit/top/tb_nic_top.sv"]


def file_list(path):
    with open(os.path.join(ROOT, path)) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def prim(*names):
    return ["sim/prim/" + name for name in names]


def fifo_build(name, *parameters):
    return dict(name=name, top="dc_fifo_tb", sources=prim("DP16KD.v") + FIFO + ["tb/unit/common/dc_fifo_tb.sv"],
                flags=list(parameters), runs=[dict(name=name, passing=UNIT_PASS, failing=UNIT_FAIL)])


def builds():
    all_prims = sorted("sim/prim/" + name for name in os.listdir(os.path.join(ROOT, "sim/prim"))
                       if name.endswith(".v"))
    top_prims = [name for name in all_prims if not name.endswith("/DELAYF.v")] + ["tb/top/tb_delayf.sv"]
    top_sources = top_prims + file_list("flow/rtl_files.f") + \
        ["tb/top/" + name for name in ("tb_dpi.sv", "tb_board_lane.sv", "tb_phy.sv", "tb_sram.sv", "tb_top.sv",
                                       "harness.cpp")] + \
        ["model/" + name for name in ("codec.cpp", "world.cpp", "nic.cpp", "farm.cpp", "nic_model_api.cpp")]
    top_runs = [dict(name=case, arguments=[f"+case={case}"] + arguments, passing=[rf"^CASE {case}: PASS "],
                     failing=[], limit=3600) for case, arguments in top_cases(("top_smoke", "top_spi_registers"))]
    return [
        dict(name="top", top="tb_top", sources=top_sources, options=TOP_FLAGS, runs=top_runs),
        dict(name="buf", top="tb_nic_buf",
             sources=prim("DP16KD.v", "ODDRX1F.v") + file_list("tb/unit/buf/files.f") +
             ["rtl/top/nic_sram_pin_copy.sv", "rtl/top/nic_io_sram.sv", "tb/unit/buf/zbt_sram.sv",
              "tb/unit/buf/tb_nic_buf.sv"],
             runs=[dict(name="buf", passing=[r"^PASS tb_nic_buf"], failing=UNIT_FAIL, limit=1800)]),
        dict(name="tag_engine", top="tb_tag_engine", sources=TAG + prim("DP16KD.v") + ["tb/unit/tag/tb_tag_engine.sv"],
             runs=[dict(name="tag_engine", passing=COUNT_PASS, failing=[], limit=900)]),
        dict(name="tag_unit", top="tb_tag_unit", sources=TAG + prim("DP16KD.v") + ["tb/unit/tag/tb_tag_unit.sv"],
             runs=[dict(name="tag_unit", passing=COUNT_PASS, failing=[], limit=900)]),
        # verilator drops pulses shorter than the delay of sim/prim/DELAYF.v, so the link takes the top level's model
        dict(name="link", top="nic_link_tb",
             sources=file_list("tb/unit/link/files.f") +
             prim("DP16KD.v", "IDDRX2F.v", "ODDRX2F.v", "CLKDIVF.v") + ["tb/top/tb_delayf.sv"] +
             ["rtl/top/nic_io_link.sv", "tb/unit/link/nic_link_tb.sv"], flags=["--timescale", "1ns/1ps"],
             runs=[dict(name="link", passing=[r"^PASS nic_link_tb"], failing=[r"FAIL"])]),
        dict(name="pkt", top="tb_nic_packetizer",
             sources=prim("DP16KD.v") + file_list("tb/unit/pkt/files.f") + ["tb/unit/pkt/tb_nic_packetizer.sv"],
             runs=[dict(name="pkt", passing=[r"^PASS tb_nic_packetizer"], failing=UNIT_FAIL)]),
        dict(name="filter", top="tb_nic_filter",
             sources=prim("DP16KD.v") + file_list("tb/unit/filter/files.f") + ["tb/unit/filter/tb_nic_filter.sv"],
             runs=[dict(name="filter", passing=[r"^PASS tb_nic_filter"], failing=UNIT_FAIL, limit=1200)]),
        dict(name="eth", top="tb_nic_eth_port", sources=prim("DP16KD.v") + ETH + ["tb/unit/eth/tb_nic_eth_port.sv"],
             runs=[dict(name="eth", passing=[r"^PASS tb_nic_eth_port"], failing=[])]),
        dict(name="regs", top="tb_nic_regs",
             sources=prim("DP16KD.v") + file_list("tb/unit/regs/files.f") +
             ["rtl/top/nic_reset_sync_copy.sv", "rtl/top/nic_reset_sync.sv", "tb/unit/regs/tb_nic_regs.sv"],
             runs=[dict(name="regs", passing=[r"^PASS tb_nic_regs"], failing=UNIT_FAIL)]),
        dict(name="glue_channel", top="tb_glue",
             sources=GLUE + ["rtl/common/dc_fifo_write_copy.sv", "rtl/common/dc_fifo_read_copy.sv",
                             "rtl/common/dc_fifo.sv", "rtl/top/nic_upset_channel.sv", "tb/unit/glue/tb_glue.sv"],
             runs=[dict(name="glue_channel", passing=COUNT_PASS, failing=[])]),
        dict(name="glue_counter_bank", top="tb_counter_bank",
             sources=GLUE + ["rtl/top/nic_counter_bank_copy.sv", "rtl/top/nic_counter_bank.sv",
                             "tb/unit/glue/tb_counter_bank.sv"],
             runs=[dict(name="glue_counter_bank", passing=COUNT_PASS, failing=[])]),
        dict(name="top_io", top="tb_nic_top", sources=all_prims + TOP_IO,
             runs=[dict(name="top_io", passing=COUNT_PASS, failing=[])]),
        dict(name="secded", top="secded_tb", sources=SECDED + ["tb/unit/common/secded_tb.sv"],
             runs=[dict(name="secded", passing=UNIT_PASS, failing=UNIT_FAIL)]),
        dict(name="crc32", top="crc32_tb", sources=CRC + ["tb/unit/common/crc32_tb.sv"],
             runs=[dict(name="crc32", passing=UNIT_PASS, failing=UNIT_FAIL)]),
        dict(name="ebr_noreg", top="ebr_tb", sources=prim("DP16KD.v") + EBR + ["tb/unit/common/ebr_tb.sv"],
             flags=["-GOUTPUT_REG=0"], runs=[dict(name="ebr_noreg", passing=UNIT_PASS, failing=UNIT_FAIL)]),
        dict(name="ebr_outreg", top="ebr_tb", sources=prim("DP16KD.v") + EBR + ["tb/unit/common/ebr_tb.sv"],
             flags=["-GOUTPUT_REG=1"], runs=[dict(name="ebr_outreg", passing=UNIT_PASS, failing=UNIT_FAIL)]),
        dict(name="pulse_sync", top="pulse_sync_tb", sources=PULSE + ["tb/unit/common/pulse_sync_tb.sv"],
             runs=[dict(name="pulse_sync", passing=UNIT_PASS, failing=UNIT_FAIL)]),
        fifo_build("fifo_512_commit", "-GCOMMIT=1"),
        fifo_build("fifo_1k", "-GDEPTH=1024", "-GCOMMIT=1", "-GOUTPUT_REG=1", "-GWRITE_PERIOD_PS=12500",
                   "-GREAD_PERIOD_PS=8000"),
        fifo_build("fifo_512_commit_upsets", "-GCOMMIT=1", "-GUPSETS=1"),
        fifo_build("fifo_512", "-GSEED=7"),
        fifo_build("fifo_2k", "-GDEPTH=2048", "-GWRITE_PERIOD_PS=8000", "-GREAD_PERIOD_PS=7999", "-GSEED=3"),
        fifo_build("fifo_4k", "-GDEPTH=4096", "-GCOMMIT=1", "-GOUTPUT_REG=1", "-GWORDS=12000", "-GSEED=5"),
        fifo_build("fifo_lutram", "-GEBR=0", "-GDEPTH=16", "-GWIDTH=20", "-GCOMMIT=1", "-GOUTPUT_REG=1", "-GSEED=11"),
        fifo_build("fifo_lutram_no_level", "-GEBR=0", "-GDEPTH=64", "-GCOMMIT=1", "-GLEVEL=0", "-GSEED=13"),
        fifo_build("fifo_512_plain_upsets", "-GUPSETS=1", "-GSEED=17"),
        fifo_build("fifo_1k_upsets", "-GDEPTH=1024", "-GCOMMIT=1", "-GOUTPUT_REG=1", "-GWRITE_PERIOD_PS=12500",
                   "-GREAD_PERIOD_PS=8000", "-GUPSETS=1"),
        fifo_build("fifo_lutram_upsets", "-GEBR=0", "-GDEPTH=16", "-GWIDTH=20", "-GCOMMIT=1", "-GOUTPUT_REG=1",
                   "-GUPSETS=1", "-GSEED=19"),
    ]


def top_cases(names):
    cases = {}
    with open(os.path.join(ROOT, "tests/cases/tb/cases.txt")) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) >= 2:
                cases[fields[0]] = fields[2:]
    missing = [name for name in names if name not in cases]
    if missing:
        sys.exit(f"coverage: {', '.join(missing)} not in tests/cases/tb/cases.txt")
    return [(name, cases[name]) for name in names]


def run_logged(command, log_path, cwd, limit):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


def build(spec, out):
    directory = os.path.join(out, spec["name"])
    os.makedirs(directory, exist_ok=True)
    binary = os.path.join(directory, "V" + spec["top"])
    stale = [binary, os.path.join(directory, "elaborated.txt")] + \
        [os.path.join(out, "data", run["name"] + suffix) for run in spec["runs"] for suffix in (".dat", ".status")]
    for path in stale:
        if os.path.exists(path):
            os.remove(path)
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "1", "--top-module", spec["top"], "--Mdir", os.path.join(directory, "obj"), "-o", binary] + \
        spec.get("options", UNIT_FLAGS) + spec.get("flags", []) + [os.path.join(out, "coverage.vlt")] + spec["sources"]
    start = time.time()
    code = run_logged(command, os.path.join(directory, "build.log"), ROOT, 7200)
    if code != 0 or not os.access(binary, os.X_OK):
        return False, f"exit {code}", time.time() - start

    # the files of the elaborated design, to tell a file without a counted line from a file that never ran
    tree = os.path.join(directory, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    command = ["verilator", "--json-only", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               spec["top"], "--Mdir", tree] + spec.get("options", UNIT_FLAGS) + spec.get("flags", []) + \
        [source for source in spec["sources"] if not source.endswith(".cpp")]
    code = run_logged(command, os.path.join(directory, "tree.log"), ROOT, 1800)
    if code != 0:
        return False, f"elaboration listing exit {code}", time.time() - start
    try:
        files = elaborated_files(os.path.join(tree, "V" + spec["top"]))
    except (OSError, ValueError, KeyError) as error:
        return False, f"elaboration listing not read: {error}", time.time() - start
    with open(os.path.join(directory, "elaborated.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(files)))
    shutil.rmtree(tree, ignore_errors=True)
    return True, f"built, {len(files)} source files elaborated", time.time() - start


def elaborated_files(prefix):
    with open(prefix + ".tree.meta.json") as handle:
        names = json.load(handle)["files"]
    with open(prefix + ".tree.json") as handle:
        text = handle.read()
    letters = set(re.findall(r'"type":"(?:MODULE|PACKAGE)","name":"[^"]*","addr":"[^"]*","loc":"([a-z]+),', text))
    if not letters:
        raise ValueError(f"no module in {prefix}.tree.json")
    files = set()
    for letter in letters:
        name = names[letter]["filename"]
        if not name.startswith("<"):
            files.add(os.path.normpath(os.path.relpath(name, ROOT) if os.path.isabs(name) else name))
    return files


def simulate(spec, run, out):
    directory = os.path.join(out, spec["name"])
    data = os.path.join(out, "data", run["name"] + ".dat")
    status = os.path.join(out, "data", run["name"] + ".status")
    log_path = os.path.join(directory, run["name"] + ".log")
    command = [os.path.join(directory, "V" + spec["top"])] + run.get("arguments", []) + \
        [f"+verilator+coverage+file+{data}"]
    start = time.time()
    code = run_logged(command, log_path, directory, run.get("limit", 3600))
    elapsed = time.time() - start
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    missing = [pattern for pattern in run["passing"] if not re.search(pattern, text, re.M)]
    found = [pattern for pattern in run["failing"] if re.search(pattern, text, re.M)]
    if code != 0:
        detail = f"exit {code}"
    elif missing:
        detail = f"no line matching {missing[0]}"
    elif found:
        detail = f"a line matches {found[0]}"
    else:
        detail = "passed"
    with open(status, "w") as handle:
        handle.write(detail + "\n")
    return detail == "passed", detail, elapsed


def write_config(out):
    # coverage is counted in the design only, so the testbenches and primitive models run uninstrumented
    with open(os.path.join(out, "coverage.vlt"), "w") as handle:
        handle.write("`verilator_config\n")
        for pattern in ("tb/*", "sim/*", "model/*"):
            handle.write(f'coverage_off -file "{pattern}"\n')


def execute(selected, out, jobs):
    # a run goes ahead of any waiting build, so the long top-level cases start as soon as their binary exists
    failures = []
    builds_waiting = list(selected)
    runs_waiting = []
    running = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        while builds_waiting or runs_waiting or running:
            while len(running) < jobs and (runs_waiting or builds_waiting):
                if runs_waiting:
                    spec, run = runs_waiting.pop(0)
                    running[pool.submit(simulate, spec, run, out)] = ("run", spec, run)
                else:
                    spec = builds_waiting.pop(0)
                    running[pool.submit(build, spec, out)] = ("build", spec, None)
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                kind, spec, run = running.pop(future)
                ok, detail, elapsed = future.result()
                name = spec["name"] if kind == "build" else run["name"]
                print(f"{'pass' if ok else 'FAIL'} {kind} {name}: {detail}, {elapsed:.0f} s", flush=True)
                if not ok:
                    log = os.path.join(out, spec["name"], "build.log" if kind == "build" else run["name"] + ".log")
                    failures.append(f"{kind} {name} failed ({detail}, log {log})")
                elif kind == "build":
                    runs_waiting += [(spec, item) for item in spec["runs"]]
    return failures


def merge(data_files, out, name):
    merged = os.path.join(out, name + ".dat")
    info = os.path.join(out, name + ".info")
    for path in (merged, info):
        if os.path.exists(path):
            os.remove(path)
    subprocess.run(["verilator_coverage", "--write", merged] + data_files, check=True, cwd=ROOT)
    subprocess.run(["verilator_coverage", "--write-info", info, merged], check=True, cwd=ROOT)
    annotate = os.path.join(out, name + "_annotated")
    shutil.rmtree(annotate, ignore_errors=True)
    subprocess.run(["verilator_coverage", "--annotate", annotate, "--annotate-min", "1", merged],
                   check=True, cwd=ROOT, stdout=subprocess.DEVNULL)
    return parse_info(info)


def parse_info(path):
    lines = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith("SF:"):
                name = text[3:]
                if os.path.isabs(name):
                    name = os.path.relpath(name, ROOT)
                current = lines.setdefault(os.path.normpath(name), {})
            elif text.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: DA before SF")
                line, count = text[3:].split(",")[:2]
                current[int(line)] = max(current.get(int(line), 0), int(count))
            elif text == "end_of_record":
                current = None
            elif not re.match(r"(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):", text):
                raise ValueError(f"{path}:{number}: unexpected line {text!r}")
    return lines


def report(files, every, passing, elaborated, out, target):
    rows = []
    no_line = []
    no_data = []
    for path in files:
        points = every.get(path)
        if points:
            passed = passing.get(path, {})
            rows.append((path, len(points), sum(1 for count in points.values() if count > 0),
                         sum(1 for count in passed.values() if count > 0)))
        else:
            (no_line if path in elaborated else no_data).append(path)
    total = sum(row[1] for row in rows)
    hit = sum(row[2] for row in rows)
    hit_passing = sum(row[3] for row in rows)
    percent = 100.0 * hit / total if total else 0.0
    percent_passing = 100.0 * hit_passing / total if total else 0.0
    text = ["file lines hit percent hit_by_passing_runs percent"]
    text += [f"{path} {count} {covered} {100.0 * covered / count:.1f} {passed} {100.0 * passed / count:.1f}"
             for path, count, covered, passed in rows]
    text.append(f"total {total} {hit} {percent:.1f} {hit_passing} {percent_passing:.1f}")
    text += [f"no counted line (elaborated, no line point in it): {path}" for path in no_line]
    text += [f"no coverage data (not elaborated by any run): {path}" for path in no_data]
    text.append("least covered:")
    missed = [row for row in rows if row[2] < row[1]]
    for path, count, covered, _ in sorted(missed, key=lambda row: (row[2] / row[1], -row[1]))[:12]:
        text.append(f"  {path} {count - covered} of {count} lines missed")

    # verilator 5.046 never counts a case arm whose body is a return, even when it runs
    return_arms = 0
    for path, _, _, _ in rows:
        with open(os.path.join(ROOT, path), errors="replace") as handle:
            source = handle.read().splitlines()
        for line, count in every[path].items():
            if count == 0 and line <= len(source) and re.match(r"^[^/]*:\s*return\b", source[line - 1]):
                return_arms += 1
    text.append(f"missed lines that are case arms holding only a return: {return_arms}")
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    failures = [f"no coverage data for {path}" for path in no_data]
    if not rows:
        failures.append("no file of the list has a counted line")
    elif percent_passing < target:
        failures.append(f"line coverage by the passing runs {percent_passing:.1f} % is below the target "
                        f"of {target:g} %")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rtl-list", default="flow/rtl_files.f")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--only", help="comma-separated build names, for a partial measurement")
    parser.add_argument("--report-only", action="store_true", help="merge the data of an earlier run again")
    options = parser.parse_args()

    for tool in ("verilator", "verilator_coverage"):
        if shutil.which(tool) is None:
            print(f"coverage: {tool} not found")
            return 1
    out = os.path.abspath(options.out)
    os.makedirs(os.path.join(out, "data"), exist_ok=True)
    write_config(out)

    selected = builds()
    if options.only:
        names = options.only.split(",")
        unknown = [name for name in names if name not in {spec["name"] for spec in selected}]
        if unknown:
            print(f"coverage: unknown build {', '.join(unknown)}")
            return 1
        selected = [spec for spec in selected if spec["name"] in names]
    for spec in selected:
        for source in spec["sources"]:
            if not os.path.exists(os.path.join(ROOT, source)):
                print(f"coverage: {source} of build {spec['name']} does not exist")
                return 1

    failures = [] if options.report_only else execute(selected, out, options.jobs)

    # a run that failed still counts in the first figure, the second takes only the runs that passed
    every = []
    passing = []
    elaborated = set()
    for spec in selected:
        for run in spec["runs"]:
            path = os.path.join(out, "data", run["name"] + ".dat")
            if not os.path.exists(path):
                failures.append(f"coverage file of {run['name']} is missing ({path})")
                continue
            with open(path, errors="replace") as handle:
                text = handle.read().splitlines()
            if not text or not text[0].startswith("# SystemC::Coverage"):
                failures.append(f"coverage file of {run['name']} is not a verilator coverage file ({path})")
                continue
            unparsed = [number for number, line in enumerate(text, 1)
                        if not line.startswith("#") and not re.match(r"^C '.*' [0-9]+$", line)]
            if unparsed:
                failures.append(f"coverage file of {run['name']} has {len(unparsed)} unparsed lines, "
                                f"the first at line {unparsed[0]} ({path})")
                continue
            every.append(path)
            status = os.path.join(out, "data", run["name"] + ".status")
            if os.path.exists(status):
                with open(status) as handle:
                    detail = handle.read().strip()
            else:
                detail = "no status written"
            if detail == "passed":
                passing.append(path)
            elif options.report_only:
                failures.append(f"run {run['name']} failed ({detail})")
            listing = os.path.join(out, spec["name"], "elaborated.txt")
            if os.path.exists(listing):
                with open(listing) as handle:
                    elaborated.update(line.strip() for line in handle if line.strip())
            else:
                failures.append(f"elaboration listing of {spec['name']} is missing ({listing})")

    if every:
        try:
            lines_every = merge(every, out, "merged")
            lines_passing = merge(passing, out, "merged_passing") if passing else {}
        except (subprocess.CalledProcessError, ValueError) as error:
            failures.append(f"merge failed: {error}")
        else:
            files = [os.path.normpath(path) for path in file_list(options.rtl_list)]
            absent = [path for path in files if not os.path.exists(os.path.join(ROOT, path))]
            failures += [f"{path} of {options.rtl_list} does not exist" for path in absent]
            failures += report([path for path in files if path not in absent], lines_every, lines_passing,
                               elaborated, out, options.target)
    else:
        failures.append("no coverage data at all")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"coverage: {'FAIL' if failures else 'PASS'}, {len(failures)} problems, report {out}/report.txt")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
