"""Simulation runner for the project's own checks"""

import os
import shlex
import subprocess
import threading


def run_simulation(command, log_path, prefix, timeout_s):
    """Run a simulation, echo the testbench's own progress lines, and return a list of failures.

    A run passes only when the command exits 0 in time and the testbench printed
    'PREFIX: PASS' and no line starting with 'PREFIX: FAIL'.
    """
    words = shlex.split(command)
    print(f"{prefix}: running {command}", flush=True)
    failures = []
    try:
        process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)
    except OSError as error:
        return [f"cannot start {words[0]}: {error.strerror}"]

    timer = threading.Timer(timeout_s, lambda: os.killpg(process.pid, 9))
    timer.start()
    passed = False
    failed_lines = 0
    with open(log_path, "w", encoding="utf-8") as log:
        for line in process.stdout:
            log.write(line)
            if line.startswith(f"{prefix}:"):
                print(line, end="", flush=True)
                if line.strip() == f"{prefix}: PASS":
                    passed = True
                elif line.startswith(f"{prefix}: FAIL"):
                    failed_lines += 1
    code = process.wait()
    timed_out = not timer.is_alive() and code < 0
    timer.cancel()

    if timed_out:
        failures.append(f"no result within {timeout_s} s")
    elif code != 0:
        failures.append(f"the simulator exited with {code}, see {log_path}")
    if failed_lines:
        failures.append(f"{failed_lines} failure lines, see {log_path}")
    if not passed:
        failures.append(f"the testbench did not report a pass, see {log_path}")
    return failures
