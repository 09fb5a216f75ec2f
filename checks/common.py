# ============================================================================
# common.py  Simulator runs, arguments and verdicts of the checks
# ============================================================================
"""Helpers shared by the sign-off checks."""

import argparse
import os
import shlex
import subprocess

CHECKS = os.path.dirname(os.path.abspath(__file__))


def check_arguments(description, self_test_help):
    """Arguments of a check that simulates a netlist in its own work folder."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--netlist", required=True, help="final netlist with stitched scan chains")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, to which the netlist, bench and plusargs are added")
    parser.add_argument("--work", required=True, help="folder for logs, copies and activity")
    parser.add_argument("--self-test", action="store_true", help=self_test_help)
    return parser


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


def broken_copy(text, work, name):
    """Write a faulty copy of a netlist for a self-test and return its path."""
    os.makedirs(work, exist_ok=True)
    path = os.path.abspath(os.path.join(work, name))
    with open(path, "w") as copy:
        copy.write(text)
    return path


def verdict(title, passed, self_test=False, note=""):
    """Print the closing line and return the exit status. In a self-test, passed means the fault was caught."""
    print("%s%s %s%s" % (title, " SELF-TEST" if self_test else "", "PASS" if passed else "FAIL", note))
    return 0 if passed else 1
