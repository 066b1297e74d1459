"""Lockstep runs against release 2.2"""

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

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WRAPPER = "tests/lockstep/chenab_itx_lockstep.sv"
CURRENT_PREFIX = "current_"

DIFFERENCE = re.compile(r"lockstep difference at ([0-9.]+) ns on (\w+):")
COMPARED = re.compile(r"lockstep: compared cycles: (.*)$")


def fail(message):
    sys.exit(f"FAIL lockstep: {message}")


def prepare_current(design, work):
    """Copy the current RTL and rename its top"""
    folder = os.path.join(work, "current")
    os.makedirs(folder)
    paths = []
    for path in design["files"]:
        with open(os.path.join(ROOT, path), encoding="utf-8") as handle:
            text = handle.read()
        if re.search(rf"^\s*module\s+{design['top']}\b", text, re.M):
            text, count = re.subn(rf"^(\s*module\s+){design['top']}\b", rf"\g<1>{CURRENT_PREFIX}{design['top']}",
                                  text, flags=re.M)
            if count != 1:
                fail(f"{path} defines {design['top']} {count} times")
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w", encoding="utf-8") as handle:
            handle.write(text)
        paths.append(copy)
    return paths


def reference_files(reference):
    list_path = os.path.join(reference, "files.txt")
    if not os.path.isfile(list_path):
        fail(f"{list_path} is missing, run make lockstep-src")
    with open(list_path, encoding="utf-8") as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    missing = [name for name in names if not os.path.isfile(os.path.join(reference, name))]
    if missing:
        fail(f"{reference} lacks {', '.join(missing)}")
    return [os.path.join(reference, name) for name in names]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(command, log_path, timeout_s):
    """Run one simulation into its log, return the exit code or None on a time-out"""
    with open(log_path, "w", encoding="utf-8") as log:
        try:
            process = subprocess.Popen(shlex.split(command), cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            log.write(f"cannot start the simulator: {error.strerror}\n")
            return -1
        try:
            return process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def judge(log_path, code, timeout_s):
    """Return (passed, text) for a run"""
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    differences = [match.groups() for match in map(DIFFERENCE.search, lines) if match]
    compared = [match.group(1) for match in map(COMPARED.search, lines) if match]
    verdicts = [line for line in lines if line in ("LOCKSTEP PASS", "LOCKSTEP FAIL")]

    if code is None:
        return False, f"no result within {timeout_s} s"
    if not compared or len(verdicts) != 1:
        return False, f"no lockstep summary (simulator exit {code}), see {log_path}"
    problems = []
    if code != 0:
        problems.append(f"simulator exit {code}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append("testbench did not pass")
    if differences:
        first_time, first_port = differences[0]
        problems.append(f"{len(differences)} differences printed, first at {first_time} ns on {first_port}")
    if verdicts[0] != "LOCKSTEP PASS":
        problems.append(f"{verdicts[0]}")
    if problems:
        return False, f"{', '.join(problems)}; see {log_path}"
    return True, f"compared {compared[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True,
                        help="simulator command with {timescale}, {top}, {files} and {plusargs}")
    parser.add_argument("--reference", required=True, help="folder of the prefixed release 2.2 RTL")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--work", required=True, help="folder for the copies, the file list and the logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    arguments = parser.parse_args()
    label = "lockstep"

    # Read the design and its testbench
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    for model in arguments.models:
        if not os.path.isfile(model):
            fail(f"model {model} is missing")

    # Copy the current RTL and list every source
    work = os.path.abspath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    current = prepare_current(design, work)
    reference = reference_files(os.path.join(ROOT, arguments.reference))
    sources = ([os.path.abspath(model) for model in arguments.models] + current + reference +
               [os.path.join(ROOT, WRAPPER)] + [os.path.join(ROOT, path) for path in bench["files"]])
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write("".join(f"+incdir+{os.path.join(ROOT, folder)}\n" for folder in bench["inc"]))
        handle.write("".join(source + "\n" for source in sources))
    print(f"{label}: {len(current)} current and {len(reference)} release 2.2 files, "
          f"{len(bench['plusargs'])} runs, {arguments.jobs} side by side", flush=True)

    # Run every stimulus of the testbench
    def one_run(plusargs):
        name = run_name(plusargs)
        command = arguments.command.format(timescale=bench.get("timescale", "1ns/1ps"), top=bench["top"],
                                           files=file_list, plusargs=f"{plusargs} +period_ns={period_ns}")
        log_path = os.path.join(work, name.replace("=", "_").replace(",", "_") + ".log")
        print(f"{label}: {name} started", flush=True)
        start = time.monotonic()
        code = simulate(command, log_path, arguments.timeout)
        passed, text = judge(log_path, code, arguments.timeout)
        verdict = "PASS" if passed else "FAIL"
        print(f"{label}: {name} {verdict} in {time.monotonic() - start:.1f} s, {text}", flush=True)
        return name, passed

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(one_run, bench["plusargs"]))
    elapsed = time.monotonic() - start

    # Verdict
    failed = [name for name, passed in results if not passed]
    if failed:
        sys.exit(f"FAIL {label}: {len(failed)} of {len(results)} runs failed: {', '.join(failed)}")
    print(f"PASS {label}: {len(results)} of {len(results)} runs in lockstep with release 2.2, {elapsed:.1f} s")


if __name__ == "__main__":
    main()
