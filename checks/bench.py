# ============================================================================
# bench.py  Simulator runs of the checks' own benches
# ============================================================================
"""Run a bench on a netlist and return its exit status and log."""

import os
import shlex
import subprocess

CHECKS = os.path.dirname(os.path.abspath(__file__))


def run_bench(command, sources, plusargs, work, log_name, seconds=900, folder=None):
    """The simulator command gets the sources and plusargs added, and runs in the work folder or the one given."""
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    arguments = shlex.split(command) + [os.path.abspath(source) for source in sources] + list(plusargs)
    log_path = os.path.join(work, log_name)
    with open(log_path, "w") as log:
        result = subprocess.run(arguments, cwd=folder or work, stdout=log, stderr=subprocess.STDOUT,
                                timeout=seconds)
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text, log_path


def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1] if lines else ""
