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
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WRAPPER = "tests/lockstep/chenab_itx_lockstep.sv"
CURRENT_PREFIX = "current_"

# Planted faults, each an exact edit of the current top and the port it must show on
PORT_LIST_END = "\n);\n"
PLANTS = {
    "resid_valid_delay": {
        "port": "resid_valid",
        "edits": [
            (".resid_valid(resid_valid),", ".resid_valid(planted_resid_valid),"),
            (PORT_LIST_END, PORT_LIST_END + "\n  logic planted_resid_valid;\n\n"
                            "  always_ff @(posedge clk_core) begin\n"
                            "    if (!rst_core_n) begin\n"
                            "      resid_valid <= 1'b0;\n"
                            "    end else begin\n"
                            "      resid_valid <= planted_resid_valid;\n"
                            "    end\n"
                            "  end\n"),
        ],
    },
    "resid_data_flip": {
        "port": "resid_data",
        "edits": [
            (".resid_data(resid_data),", ".resid_data(planted_resid_data),"),
            (PORT_LIST_END, PORT_LIST_END + "\n  logic [63:0] planted_resid_data;\n\n"
                            "  assign resid_data = planted_resid_data ^ {63'd0, resid_valid};\n"),
        ],
    },
}

DIFFERENCE = re.compile(r"lockstep difference at ([0-9.]+) ns on (\w+):")
COMPARED = re.compile(r"lockstep: compared cycles: (.*)$")


PRINT_LOCK = threading.Lock()


def report(line):
    with PRINT_LOCK:
        print(line, flush=True)


def fail(message):
    sys.exit(f"FAIL lockstep: {message}")


def edit_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail(f"the plant's edit {old.strip()!r} matches {count} times in {where}, not once")
    return text.replace(old, new)


def prepare_current(design, work, plant):
    """Copy the current RTL, rename its top and plant a fault if asked"""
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
            if plant:
                for old, new in PLANTS[plant]["edits"]:
                    text = edit_once(text, old, new, path)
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


def read_log(log_path):
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    differences = [match.groups() for match in map(DIFFERENCE.search, lines) if match]
    compared = [match.group(1) for match in map(COMPARED.search, lines) if match]
    verdicts = [line for line in lines if line in ("LOCKSTEP PASS", "LOCKSTEP FAIL")]
    return lines, differences, compared, verdicts


def judge(log_path, code, timeout_s):
    """Return (passed, text) for a run"""
    if code is None:
        return False, f"no result within {timeout_s} s"
    lines, differences, compared, verdicts = read_log(log_path)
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


def judge_plant(log_path, code, timeout_s, port):
    """Return (caught, text) for a planted run, which must end with a first difference on its port"""
    if code is None:
        return False, f"no result within {timeout_s} s"
    _, differences, compared, verdicts = read_log(log_path)
    if not compared or verdicts != ["LOCKSTEP FAIL"] or not differences or code == 0:
        return False, f"no lockstep difference (simulator exit {code}), see {log_path}"
    first_time, first_port = differences[0]
    if first_port != port:
        return False, f"first difference at {first_time} ns on {first_port}, not {port}"
    return True, f"first difference at {first_time} ns on {first_port}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", required=True,
                        help="simulator command with {timescale}, {top}, {files} and {plusargs}")
    parser.add_argument("--design", default="design.json", help="design file that lists the current RTL")
    parser.add_argument("--reference", required=True, help="folder of the prefixed release 2.2 RTL")
    parser.add_argument("--models", nargs="+", required=True, help="macro and cell models")
    parser.add_argument("--work", required=True, help="folder for the copies, the file list and the logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="fault to plant in the current RTL")
    arguments = parser.parse_args()
    label = f"lockstep-bad {arguments.plant}" if arguments.plant else "lockstep"
    expected_port = PLANTS[arguments.plant]["port"] if arguments.plant else None

    # Read the design and its testbench
    design_path = os.path.join(ROOT, arguments.design)
    if not os.path.isfile(design_path):
        fail(f"design file {arguments.design} is missing")
    with open(design_path, encoding="utf-8") as handle:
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
    current = prepare_current(design, work, arguments.plant)
    reference = reference_files(os.path.join(ROOT, arguments.reference))
    sources = ([os.path.abspath(model) for model in arguments.models] + current + reference +
               [os.path.join(ROOT, WRAPPER)] + [os.path.join(ROOT, path) for path in bench["files"]])
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w", encoding="utf-8") as handle:
        handle.write("".join(f"+incdir+{os.path.join(ROOT, folder)}\n" for folder in bench["inc"]))
        handle.write("".join(source + "\n" for source in sources))
    print(f"{label}: {len(current)} current files of {arguments.design} and {len(reference)} release 2.2 files, "
          f"{len(bench['plusargs'])} runs, {arguments.jobs} side by side", flush=True)

    # Run every stimulus of the testbench
    def one_run(plusargs):
        name = run_name(plusargs)
        command = arguments.command.format(timescale=bench.get("timescale", "1ns/1ps"), top=bench["top"],
                                           files=file_list, plusargs=f"{plusargs} +period_ns={period_ns}")
        log_path = os.path.join(work, name.replace("=", "_").replace(",", "_") + ".log")
        report(f"{label}: {name} started")
        start = time.monotonic()
        code = simulate(command, log_path, arguments.timeout)
        if arguments.plant:
            passed, text = judge_plant(log_path, code, arguments.timeout, expected_port)
            verdict = "caught" if passed else "MISSED"
        else:
            passed, text = judge(log_path, code, arguments.timeout)
            verdict = "PASS" if passed else "FAIL"
        report(f"{label}: {name} {verdict} in {time.monotonic() - start:.1f} s, {text}")
        return name, passed

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(one_run, bench["plusargs"]))
    elapsed = time.monotonic() - start

    # Verdict
    failed = [name for name, passed in results if not passed]
    if arguments.plant:
        if failed:
            sys.exit(f"FAIL {label}: not caught on {expected_port} in {', '.join(failed)}")
        print(f"PASS {label}: caught on {expected_port} in {len(results)} of {len(results)} runs, {elapsed:.1f} s")
    else:
        if failed:
            sys.exit(f"FAIL {label}: {len(failed)} of {len(results)} runs failed: {', '.join(failed)}")
        print(f"PASS {label}: {len(results)} of {len(results)} runs in lockstep with release 2.2, {elapsed:.1f} s")


if __name__ == "__main__":
    main()
