import argparse
import importlib
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.dont_write_bytecode = True

CONFIG = "signoff/ipoh_txf_2_1.toml"
RUN_FOLDER = "build/signoff/ipoh_txf_2_1"
BUILD_FOLDER = "build/model/bench"
WORKLOAD = "+test=workload"
TIMEOUT_SECONDS = 600
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_VERILOG = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "verilog")
SRAM_VERILOG = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
DIGEST = re.compile(r"\bDIGEST\s+(\d+)\s+([0-9a-fA-F]{16})\b")
MINIMUM_FRAMES = 3


def kit_models(design):
    models = []
    for name in design.get("macros") or []:
        candidates = [os.path.join(KIT_VERILOG, name + ".v"), os.path.join(SRAM_VERILOG, name + ".v")]
        found = [path for path in candidates if os.path.exists(path)]
        if not found:
            raise SystemExit("MODEL CHECK FAIL: no simulation model for macro %s" % name)
        models.append(found[0])
    if models:
        models.append(os.path.join(SRAM_VERILOG, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    models.append(os.path.join(KIT_VERILOG, "sg13g2_stdcell.v"))
    return models


# The design description is the one that the sign-off configuration names, so that both check one bench
def read_design():
    with open(os.path.join(ROOT, CONFIG), "rb") as handle:
        config = tomllib.load(handle)
    path = config.get("design")
    if not path:
        raise SystemExit("MODEL CHECK FAIL: %s names no design" % CONFIG)
    with open(os.path.join(ROOT, path)) as handle:
        return path, json.load(handle)


def load_workload(design):
    sys.path.insert(0, os.path.join(ROOT, os.path.dirname(design["model"])))
    return importlib.import_module("workload")


def build_bench(design, design_path, plusargs):
    bench = design["bench"]
    if WORKLOAD not in bench.get("plusargs", []):
        raise SystemExit("MODEL CHECK FAIL: %s has no %s run" % (design_path, WORKLOAD))
    folder = os.path.join(ROOT, BUILD_FOLDER)
    os.makedirs(folder, exist_ok=True)

    # Same options as the sign-off bench build, so that the kit models read alike
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "4",
               "--Mdir", os.path.join(folder, "obj"), "--top-module", bench["top"]]
    for include in design.get("inc", []) + bench.get("inc", []):
        command.append("-I" + os.path.join(ROOT, include))
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        command.append("-D" + define)
    command += kit_models(design)
    command += [os.path.join(ROOT, path) for path in design["files"] + bench["files"]]

    print("building %s with Verilator in %s" % (bench["top"], BUILD_FOLDER))
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("MODEL CHECK FAIL: Verilator build failed, see %s/build.log" % BUILD_FOLDER)

    period = design["clocks"][0]["period_ns"]
    executable = os.path.join(folder, "obj", "V" + bench["top"])
    name = "_".join(["workload"] + [re.sub(r"[^0-9A-Za-z]+", "_", text).strip("_") for text in plusargs])
    path = os.path.join(folder, name + ".log")
    run = [WORKLOAD] + plusargs + ["+period_ns=%s" % period]
    print("running %s %s" % (os.path.relpath(executable, ROOT), " ".join(run)))
    with open(path, "w") as log:
        try:
            result = subprocess.run([executable] + run, cwd=ROOT,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            raise SystemExit("MODEL CHECK FAIL: workload run timed out after %d s" % TIMEOUT_SECONDS)
    if result.returncode != 0:
        print("workload run exited with %d" % result.returncode)
    return path


def read_digests(path):
    digests = {}
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    for line in lines:
        match = DIGEST.search(line)
        if match:
            number = int(match.group(1))
            if number in digests:
                raise SystemExit("MODEL CHECK FAIL: frame %d has two DIGEST lines in %s" % (number, path))
            digests[number] = int(match.group(2), 16)
    # Verilator's own report lines after $finish start with "- "
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else ""
    failed = any("BENCH FAIL" in line for line in printed)
    return digests, last, failed


def main():
    parser = argparse.ArgumentParser(
        description="Compares the frame digests of the testbench's sustained workload (+test=workload) with the "
                    "reference model. By default it builds the bench of the design that %s names with Verilator "
                    "under %s, with the options of the sign-off bench build, and runs the workload alone. --log "
                    "takes a log instead, for example the workload log of 'signoff run %s --only bench' under %s."
                    % (CONFIG, BUILD_FOLDER, CONFIG, RUN_FOLDER),
        epilog="Fails on any digest mismatch, a missing frame, fewer than three frames or a workload run that did "
               "not end in BENCH PASS. To see it fail: --corrupt, or --log on a copy of the log with one digest "
               "changed. Line AIS in frames 1 and 2: --plusargs +ais=1:2.")
    parser.add_argument("--log", help="compare this bench log instead of building and running the bench")
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of the model's first SPE word")
    parser.add_argument("--plusargs", nargs="+", default=[], metavar="PLUSARG",
                        help="added to the workload run and passed to the model's workload")
    arguments = parser.parse_args()

    design_path, design = read_design()
    workload = load_workload(design)

    path = arguments.log or build_bench(design, design_path, arguments.plusargs)
    print("bench log: %s" % os.path.relpath(path, ROOT))
    bench, last, failed = read_digests(path)
    failures = []

    # The frame after the last AIS frame carries B1 and B2 over it, so it is compared too
    ais = workload.ais_frames(arguments.plusargs)
    needed = max([MINIMUM_FRAMES] + [number + 2 for number in ais])
    if ais:
        print("line AIS in frames %s" % " ".join(str(number) for number in sorted(ais)))
    if len(bench) < needed:
        failures.append("bench printed %d DIGEST lines, at least %d needed" % (len(bench), needed))
    frames = max([needed] + [number + 1 for number in bench])
    for number in range(frames):
        if number not in bench:
            failures.append("frame %d: no DIGEST line from the bench" % number)

    frames_run = workload.workload_frames(frames, arguments.corrupt, arguments.plusargs)
    model = {frame.number: frame.digest() for frame in frames_run}
    for number in range(frames):
        if number in bench:
            verdict = "match" if bench[number] == model[number] else "MISMATCH"
            print("frame %d bench %016x model %016x %s" % (number, bench[number], model[number], verdict))
            if bench[number] != model[number]:
                failures.append("frame %d: digest differs" % number)

    if failed:
        failures.append("workload run printed BENCH FAIL")
    if last != "BENCH PASS":
        failures.append("workload run did not end in BENCH PASS (last line: %r)" % last)

    for failure in failures:
        print("  " + failure)
    print("MODEL CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
