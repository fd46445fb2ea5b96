"""Shared parts of the project's check scripts."""

import json
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Tally:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, what, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        word = "PASS" if ok else "FAIL"
        print(f"{word} {what}" + (f": {detail}" if detail else ""), flush=True)
        return ok

    def note(self, text):
        print(f"{self.name}: {text}", flush=True)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def design_files(level):
    with open(ROOT / "designs" / f"{level}.json") as stream:
        design = json.load(stream)
    return [ROOT / name for name in design["files"]], design


def simulation(template, top, files, *extra):
    """The simulator's command line from the template that the tools' make include sets."""
    try:
        command = template.format(top=top, files=files)
    except (KeyError, IndexError) as error:
        raise ValueError(f"simulator template {template!r}: no field {error}")
    words = shlex.split(command)
    for options in extra:
        words += shlex.split(options)
    return words


def run(command, log, timeout, cwd=None, echo=None):
    """Run a command, keep its output in log and print the lines that echo() picks.

    Returns the exit code, or None after a time-out."""
    if isinstance(command, str):
        command = shlex.split(command)
    command = [str(part) for part in command]
    print(f"running {' '.join(command)}", flush=True)
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, cwd=cwd, errors="replace")
    expired = threading.Event()

    def expire():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, expire)
    timer.start()
    with open(log, "w") as stream:
        for line in process.stdout:
            stream.write(line)
            if echo and echo(line):
                print("  " + line.rstrip(), flush=True)
    process.wait()
    timer.cancel()
    if expired.is_set():
        print(f"time-out after {timeout} s (log {log})", flush=True)
        return None
    print(f"exit {process.returncode} after {time.time() - start:.0f} s (log {log})", flush=True)
    return process.returncode


def stop(tally, what, detail):
    """Fail a check that cannot go on, and end the script."""
    tally.check(what, False, detail)
    sys.exit(tally.close())
